NUM_THREADS ?= 4
DARTER := build/darter
STAGE := flow/darter/stage.sh

# The top is built on the partitions' final views alone. Each stage hashes the views that it reads, and
# make builds the partitions first, so that a stage can never run on views older than the partitions.
darter_views := SLC_LEF=$(DARTER)/views/slc.lef SLC_LIB=build/slc/slc_ss.lib \
	REC_LEF=$(DARTER)/views/rec.lef REC_LIB=build/rec/rec_ss.lib
darter_view_files := $(foreach file,slc.lef slc_ss.lib slc_tt.lib slc_ff.lib slc_ss.clocks slc_ff.clocks slc_ss.early slc_ff.early,build/slc/$(file)) \
	$(foreach file,rec.lef rec_ss.lib rec_tt.lib rec_ff.lib rec_ss.clocks rec_ff.clocks rec_ss.early rec_ff.early,build/rec/$(file))

darter_rtl := $(sort $(wildcard rtl/common/*.sv rtl/slc/*.sv rtl/rec/*.sv rtl/top/*.sv)) rtl/darter.sv
darter_lib := flow/lib/settings.tcl flow/lib/open.tcl
darter_setup := flow/darter/setup.tcl flow/darter/settings.tcl $(darter_lib)
# the top may take more threads than the partitions, which run side by side with other work
TOP_THREADS ?= $(NUM_THREADS)
darter_openroad = env $(darter_views) NUM_THREADS=$(TOP_THREADS) openroad -threads $(TOP_THREADS) -no_init -exit

.PHONY: synth-darter floorplan-darter pdn-darter place-darter

synth-darter:
	@mkdir -p $(DARTER)
	@$(STAGE) $(DARTER)/1_synth.stamp designs/darter.json $(darter_rtl) flow/darter/synth.tcl $(darter_lib) -- \
		sh -c 'TMPDIR=/tmp yosys -c flow/darter/synth.tcl > $(DARTER)/1_synth.log 2>&1 || { tail -20 $(DARTER)/1_synth.log; exit 1; }'

floorplan-darter: synth-darter $(darter_view_files)
	@$(STAGE) $(DARTER)/2_floorplan.stamp $(DARTER)/1_synth.v $(darter_view_files) $(darter_setup) \
		flow/darter/floorplan.tcl flow/darter/regions.tcl flow/lib/scan.tcl flow/darter/func.sdc flow/darter/access_pins.tcl -- \
		sh -c 'tclsh flow/darter/access_pins.tcl build/slc/slc.lef $(DARTER)/views/slc.lef > $(DARTER)/2_floorplan.log && \
			tclsh flow/darter/access_pins.tcl build/rec/rec.lef $(DARTER)/views/rec.lef >> $(DARTER)/2_floorplan.log && \
			$(darter_openroad) flow/darter/floorplan.tcl >> $(DARTER)/2_floorplan.log 2>&1 || { tail -20 $(DARTER)/2_floorplan.log; exit 1; }'

pdn-darter: floorplan-darter
	@$(STAGE) $(DARTER)/3_pdn.stamp $(DARTER)/2_floorplan.odb $(darter_setup) flow/darter/pdn.tcl -- \
		sh -c '$(darter_openroad) flow/darter/pdn.tcl > $(DARTER)/3_pdn.log 2>&1 || { tail -20 $(DARTER)/3_pdn.log; exit 1; }'

place-darter: pdn-darter $(darter_view_files)
	@$(STAGE) $(DARTER)/4_place.stamp $(DARTER)/3_pdn.odb $(darter_view_files) $(darter_setup) \
		flow/darter/place.tcl flow/darter/scan_stitch.tcl flow/lib/scan.tcl flow/lib/spares.tcl flow/darter/func.sdc -- \
		sh -c '$(darter_openroad) flow/darter/place.tcl > $(DARTER)/4_place.log 2>&1 || { tail -20 $(DARTER)/4_place.log; exit 1; }'

.PHONY: check-floorplan check-floorplan-bad

check-floorplan:
	openroad -no_init -exit tests/check_floorplan.tcl

# The check must fail on a settings file that routes the top on M8.
check-floorplan-bad:
	@FLOORPLAN_LEVELS=darter FLOORPLAN_SETTINGS_darter=tests/cases/darter_layer_m8.tcl \
		openroad -no_init -exit tests/check_floorplan.tcl > $(DARTER)/check_floorplan_bad.log 2>&1; \
	status=$$?; grep '^FAULT' $(DARTER)/check_floorplan_bad.log; \
	if [ $$status -ne 0 ] && grep -q '^FAULT darter: routing reaches M8' $(DARTER)/check_floorplan_bad.log; then \
		echo "check-floorplan-bad: the check failed as it must"; \
	else \
		echo "check-floorplan-bad: the check passed a top routed on M8"; exit 1; \
	fi

.PHONY: groute-darter
groute-darter: place-darter
	@$(STAGE) $(DARTER)/5_groute.stamp $(DARTER)/4_place.odb $(darter_view_files) $(darter_setup) \
		flow/darter/groute.tcl flow/darter/func.sdc -- \
		sh -c '$(darter_openroad) flow/darter/groute.tcl > $(DARTER)/5_groute.log 2>&1 || { tail -20 $(DARTER)/5_groute.log; exit 1; }'

darter_report := flow/darter/report.tcl flow/darter/timing_groups.tcl flow/lib/report.tcl

.PHONY: cts-darter
cts-darter: place-darter $(darter_view_files)
	@$(STAGE) $(DARTER)/5_cts.stamp $(DARTER)/4_place.odb $(darter_view_files) $(darter_setup) $(darter_report) \
		flow/darter/clock.tcl flow/lib/tree.tcl flow/darter/func.sdc flow/darter/shift.sdc -- \
		sh -c '$(darter_openroad) flow/darter/clock.tcl > $(DARTER)/5_cts.log 2>&1 || { tail -20 $(DARTER)/5_cts.log; exit 1; }'

.PHONY: grt-darter route-darter final-darter gds-darter report-darter
grt-darter: cts-darter $(darter_view_files)
	@$(STAGE) $(DARTER)/6_grt.stamp $(DARTER)/5_cts.odb $(darter_view_files) $(darter_setup) $(darter_report) \
		flow/darter/global_route.tcl flow/darter/func.sdc flow/darter/shift.sdc -- \
		sh -c '$(darter_openroad) flow/darter/global_route.tcl > $(DARTER)/6_grt.log 2>&1 || { tail -20 $(DARTER)/6_grt.log; exit 1; }'

route-darter: grt-darter
	@$(STAGE) $(DARTER)/7_route.stamp $(DARTER)/6_grt.odb $(darter_setup) flow/lib/report.tcl flow/darter/detail_route.tcl -- \
		sh -c '$(darter_openroad) flow/darter/detail_route.tcl > $(DARTER)/7_route.log 2>&1 || { tail -20 $(DARTER)/7_route.log; exit 1; }'

# buffers for the hold and slew misses of the routed top, with their nets routed again
.PHONY: eco-darter
eco-darter: route-darter $(darter_view_files)
	@$(STAGE) $(DARTER)/7_eco.stamp $(DARTER)/7_route.odb $(darter_view_files) $(darter_setup) $(darter_report) \
		flow/darter/eco.tcl flow/lib/extract.tcl flow/darter/func.sdc flow/darter/shift.sdc $(REROUTE_FILES) -- \
		sh -c '$(darter_openroad) flow/darter/eco.tcl > $(DARTER)/7_eco.log 2>&1 || { tail -20 $(DARTER)/7_eco.log; exit 1; }'

# a second round on the parasitics of the first round's result, whose full reroute moves every wire
.PHONY: eco-fix-darter
eco-fix-darter: eco-darter $(darter_view_files)
	@$(STAGE) $(DARTER)/7_fix.stamp $(DARTER)/7_eco.odb $(darter_view_files) $(darter_setup) $(darter_report) \
		flow/darter/eco_fix.tcl flow/lib/extract.tcl flow/darter/func.sdc flow/darter/shift.sdc $(REROUTE_FILES) -- \
		sh -c '$(darter_openroad) flow/darter/eco_fix.tcl > $(DARTER)/7_fix.log 2>&1 || { tail -20 $(DARTER)/7_fix.log; exit 1; }'

final-darter: eco-fix-darter
	@$(STAGE) $(DARTER)/final.stamp $(DARTER)/7_fix.odb $(darter_setup) flow/darter/finish.tcl -- \
		sh -c '$(darter_openroad) flow/darter/finish.tcl > $(DARTER)/final.log 2>&1 || { tail -20 $(DARTER)/final.log; exit 1; }'

# Each block instance takes its partition's own layout, so the stage waits for both partitions' GDS.
gds-darter: final-darter build/slc/final.gds build/rec/final.gds
	@$(STAGE) $(DARTER)/final_gds.stamp $(DARTER)/final.def $(DARTER)/views/slc.lef $(DARTER)/views/rec.lef \
		build/slc/final.gds build/rec/final.gds flow/darter/stream.py -- \
		sh -c 'klayout -zz -rd slc_lef=$(DARTER)/views/slc.lef -rd rec_lef=$(DARTER)/views/rec.lef -r flow/darter/stream.py \
			> $(DARTER)/final_gds.log 2>&1 || { tail -20 $(DARTER)/final_gds.log; exit 1; }'

report-darter: final-darter $(darter_view_files)
	@for mode in func shift; do \
		$(STAGE) $(DARTER)/final_$$mode.stamp $(DARTER)/final.odb $(darter_view_files) $(darter_setup) $(darter_report) \
			flow/darter/final_report.tcl flow/darter/$$mode.sdc -- \
			sh -c "MODE=$$mode $(darter_openroad) flow/darter/final_report.tcl > $(DARTER)/final_$$mode.log 2>&1 \
				|| { tail -20 $(DARTER)/final_$$mode.log; exit 1; }" || exit 1; \
	done

# views for chip integration, each corner in a session of its own since with several loaded the fast view
# takes the slow delays
.PHONY: abstract-darter views-darter
abstract-darter: final-darter $(darter_view_files)
	@for corner in SS TT FF; do \
		name=$$(echo $$corner | tr A-Z a-z); \
		$(STAGE) $(DARTER)/abstract_$$name.stamp $(DARTER)/final.odb $(darter_view_files) $(darter_setup) \
			flow/darter/abstract.tcl flow/darter/func.sdc -- \
			sh -c "CORNER=$$corner $(darter_openroad) flow/darter/abstract.tcl > $(DARTER)/abstract_$$name.log 2>&1 \
				|| { tail -20 $(DARTER)/abstract_$$name.log; exit 1; }" || exit 1; \
	done

views-darter: gds-darter report-darter abstract-darter

$(DARTER)/darter.lef $(DARTER)/darter_ss.lib $(DARTER)/darter_tt.lib $(DARTER)/darter_ff.lib \
    $(DARTER)/darter_tt.spef: abstract-darter
$(DARTER)/darter.func.sdc $(DARTER)/darter.shift.sdc $(DARTER)/darter_ss.spef $(DARTER)/darter_ff.spef: report-darter

.PHONY: image-darter
image-darter:
	@BLOCK=darter STAGE=$(IMAGE_STAGE) openroad -no_init -exit flow/lib/picture.tcl | tail -n 1
