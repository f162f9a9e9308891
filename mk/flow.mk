NUM_THREADS ?= 4
OPENROAD := openroad -no_init -exit -threads $(NUM_THREADS)
FLOW_LIB := flow/lib/settings.tcl flow/lib/open.tcl
REROUTE_FILES := flow/lib/reroute.tcl flow/a1/route.tcl flow/a1/patches.py flow/a1/wiring.py

.PHONY: FORCE
FORCE:

# A stamp holds the hash of its prerequisites and settings and is rewritten only when
# that hash changes, so a stage reruns on a change of content, never of date alone.
define stamp
	@mkdir -p $(@D)
	@hash=$$( { sha1sum $(filter-out FORCE,$^); echo "$(1)"; } | sha1sum | cut -c1-40 ); \
	  [ -f $@ ] && [ "$$(cat $@)" = "$$hash" ] || echo "$$hash" > $@
endef

# openroad stage: block, script, log name, settings
define openroad_stage
	@mkdir -p build/$(1)/logs
	@echo "$(1): $(3)"
	@start=$$(date +%s); \
	  BLOCK=$(1) $(4) $(OPENROAD) $(2) > build/$(1)/logs/$(3).log 2>&1 \
	    || { tail -n 30 build/$(1)/logs/$(3).log; exit 1; }; \
	  echo "$(3) $$(( $$(date +%s) - start )) s" > build/$(1)/logs/$(3).time
endef

define block_rules
build/$(1)/stamps/synth: designs/$(1).json $(wildcard rtl/common/*.sv rtl/$(1)/*.sv) \
    flow/lib/synth.tcl flow/lib/settings.tcl flow/$(1)/setup.tcl FORCE
	$$(call stamp,$(SYNTH_PARAMETERS))

build/$(1)/1_synth.v: build/$(1)/stamps/synth
	@mkdir -p build/$(1)/logs
	@echo "$(1): 1_synth"
	@start=$$$$(date +%s); \
	  BLOCK=$(1) SYNTH_OUT=$$@ TMPDIR=/tmp yosys -q -l build/$(1)/logs/1_synth.log -c flow/lib/synth.tcl \
	    || { tail -n 30 build/$(1)/logs/1_synth.log; exit 1; }; \
	  echo "1_synth $$$$(( $$$$(date +%s) - start )) s" > build/$(1)/logs/1_synth.time

build/$(1)/stamps/floorplan: build/$(1)/1_synth.v $(FLOW_LIB) flow/lib/floorplan.tcl flow/lib/scan.tcl \
    flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl FORCE
	$$(call stamp,$(NUM_THREADS))

build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan
	$$(call openroad_stage,$(1),flow/$(1)/floorplan.tcl,2_floorplan)

build/$(1)/stamps/pdn: build/$(1)/2_floorplan.odb $(FLOW_LIB) flow/$(1)/setup.tcl flow/$(1)/pdn.tcl FORCE
	$$(call stamp,$(NUM_THREADS))

build/$(1)/2_pdn.odb: build/$(1)/stamps/pdn
	$$(call openroad_stage,$(1),flow/$(1)/pdn.tcl,2_pdn)

build/$(1)/stamps/global_place: build/$(1)/2_pdn.odb $(FLOW_LIB) flow/lib/scan.tcl flow/lib/spares.tcl \
    flow/$(1)/setup.tcl flow/$(1)/global_place.tcl flow/$(1)/func.sdc FORCE
	$$(call stamp,$(NUM_THREADS))

build/$(1)/3_gpl.odb: build/$(1)/stamps/global_place
	$$(call openroad_stage,$(1),flow/$(1)/global_place.tcl,3_gpl)

build/$(1)/stamps/place: build/$(1)/3_gpl.odb $(FLOW_LIB) flow/lib/report.tcl \
    flow/lib/place.tcl flow/$(1)/setup.tcl flow/$(1)/timing_groups.tcl flow/$(1)/func.sdc FORCE
	$$(call stamp,$(NUM_THREADS))

build/$(1)/3_place.odb: build/$(1)/stamps/place
	$$(call openroad_stage,$(1),flow/lib/place.tcl,3_place)

build/$(1)/stamps/cts: build/$(1)/3_place.odb $(FLOW_LIB) flow/lib/report.tcl flow/lib/clock.tcl flow/lib/tree.tcl \
    flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/timing_groups.tcl flow/$(1)/func.sdc FORCE
	$$(call stamp,$(NUM_THREADS))

build/$(1)/4_cts.odb: build/$(1)/stamps/cts
	$$(call openroad_stage,$(1),flow/$(1)/clock.tcl,4_cts)

build/$(1)/stamps/global_route: build/$(1)/4_cts.odb $(FLOW_LIB) flow/lib/report.tcl flow/lib/global_route.tcl \
    flow/$(1)/setup.tcl flow/$(1)/timing_groups.tcl flow/$(1)/func.sdc FORCE
	$$(call stamp,$(NUM_THREADS))

build/$(1)/5_grt.odb: build/$(1)/stamps/global_route
	$$(call openroad_stage,$(1),flow/lib/global_route.tcl,5_grt)

build/$(1)/stamps/detail_route: build/$(1)/5_grt.odb $(FLOW_LIB) flow/lib/detail_route.tcl flow/$(1)/setup.tcl FORCE
	$$(call stamp,$(NUM_THREADS))

build/$(1)/5_route.odb: build/$(1)/stamps/detail_route
	$$(call openroad_stage,$(1),flow/lib/detail_route.tcl,5_route)

build/$(1)/stamps/eco: build/$(1)/5_route.odb $(FLOW_LIB) flow/lib/report.tcl flow/lib/eco.tcl flow/lib/extract.tcl \
    flow/$(1)/setup.tcl flow/$(1)/timing_groups.tcl flow/$(1)/func.sdc FORCE
	$$(call stamp,$(NUM_THREADS))

build/$(1)/5_eco.odb: build/$(1)/stamps/eco
	$$(call openroad_stage,$(1),flow/lib/extract.tcl,5_extract,STAGE=5_route SPEF=build/$(1)/reports/5_eco.spef)
	$$(call openroad_stage,$(1),flow/lib/eco.tcl,5_eco,ECO_SPEF=build/$(1)/reports/5_eco.spef)

build/$(1)/stamps/eco_route: build/$(1)/5_eco.odb $(FLOW_LIB) $(REROUTE_FILES) flow/lib/report.tcl flow/lib/eco_route.tcl \
    $(wildcard flow/$(1)/eco_route.tcl) flow/$(1)/setup.tcl flow/$(1)/timing_groups.tcl flow/$(1)/func.sdc flow/$(1)/shift.sdc FORCE
	$$(call stamp,$(NUM_THREADS))

build/$(1)/5_fix.odb: build/$(1)/stamps/eco_route
	$$(call openroad_stage,$(1),flow/lib/eco_route.tcl,5_fix,ECO_SPEF=build/$(1)/reports/5_eco.spef)

build/$(1)/stamps/finish: build/$(1)/5_fix.odb $(FLOW_LIB) flow/lib/finish.tcl flow/$(1)/setup.tcl FORCE
	$$(call stamp,$(NUM_THREADS))

build/$(1)/final.odb: build/$(1)/stamps/finish
	$$(call openroad_stage,$(1),flow/lib/finish.tcl,6_final)

build/$(1)/final.def build/$(1)/$(1).v: build/$(1)/final.odb

# the stream reruns when the database or the script changes content, not date
build/$(1)/stamps/gds: build/$(1)/final.odb flow/lib/stream.py FORCE
	$$(call stamp)

build/$(1)/final.gds: build/$(1)/stamps/gds
	@echo "$(1): 6_gds"
	@klayout -zz -rd block=$(1) -r flow/lib/stream.py > build/$(1)/logs/6_gds.log 2>&1 \
	  || { tail -n 30 build/$(1)/logs/6_gds.log; exit 1; }

build/$(1)/stamps/final_report: build/$(1)/final.odb $(FLOW_LIB) flow/lib/report.tcl flow/lib/final_report.tcl \
    flow/$(1)/timing_groups.tcl flow/$(1)/func.sdc flow/$(1)/shift.sdc FORCE
	$$(call stamp,$(NUM_THREADS))

build/$(1)/reports/final.func.metrics: build/$(1)/stamps/final_report
	$$(call openroad_stage,$(1),flow/lib/final_report.tcl,6_report_func,MODE=func)

build/$(1)/reports/final.shift.metrics: build/$(1)/stamps/final_report
	$$(call openroad_stage,$(1),flow/lib/final_report.tcl,6_report_shift,MODE=shift)

build/$(1)/$(1).func.sdc: build/$(1)/reports/final.func.metrics
build/$(1)/$(1).shift.sdc: build/$(1)/reports/final.shift.metrics

build/$(1)/stamps/abstract: build/$(1)/final.odb $(FLOW_LIB) flow/lib/abstract.tcl flow/$(1)/func.sdc FORCE
	$$(call stamp,$(NUM_THREADS))

# each view in a session of its own, since with several corners loaded every view
# takes the slow corner's clock-to-output
build/$(1)/$(1)_ss.lib: build/$(1)/stamps/abstract
	$$(call openroad_stage,$(1),flow/lib/abstract.tcl,7_abstract_ss,CORNER=SS)

build/$(1)/$(1)_tt.lib: build/$(1)/stamps/abstract
	$$(call openroad_stage,$(1),flow/lib/abstract.tcl,7_abstract_tt,CORNER=TT)

build/$(1)/$(1)_ff.lib: build/$(1)/stamps/abstract
	$$(call openroad_stage,$(1),flow/lib/abstract.tcl,7_abstract_ff,CORNER=FF)

build/$(1)/$(1).lef build/$(1)/$(1)_ss.clocks build/$(1)/$(1)_ss.early: build/$(1)/$(1)_ss.lib
build/$(1)/$(1)_tt.clocks build/$(1)/$(1)_tt.early: build/$(1)/$(1)_tt.lib
build/$(1)/$(1)_ff.clocks build/$(1)/$(1)_ff.early: build/$(1)/$(1)_ff.lib

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) gpl-$(1) place-$(1) cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1) \
    gds-$(1) report-$(1) abstract-$(1) views-$(1) signoff-$(1) check-$(1)-gpl image-$(1)
synth-$(1): build/$(1)/1_synth.v
floorplan-$(1): build/$(1)/2_floorplan.odb
pdn-$(1): build/$(1)/2_pdn.odb
gpl-$(1): build/$(1)/3_gpl.odb
place-$(1): build/$(1)/3_place.odb
cts-$(1): build/$(1)/4_cts.odb
grt-$(1): build/$(1)/5_grt.odb
route-$(1): build/$(1)/5_route.odb
eco-$(1): build/$(1)/5_fix.odb
final-$(1): build/$(1)/final.odb
gds-$(1): build/$(1)/final.gds
report-$(1): build/$(1)/reports/final.func.metrics build/$(1)/reports/final.shift.metrics
abstract-$(1): build/$(1)/$(1).lef build/$(1)/$(1)_ss.lib build/$(1)/$(1)_tt.lib build/$(1)/$(1)_ff.lib
views-$(1): abstract-$(1) gds-$(1) build/$(1)/$(1).v report-$(1)

signoff-$(1): views-$(1)
	signoff run signoff/$(1).toml --out build/signoff/$(1) --record

check-$(1)-gpl: build/$(1)/3_gpl.odb
	@mkdir -p build/$(1)/logs
	@for mode in func shift; do \
	  BLOCK=$(1) STAGE=3_gpl MODE=$$$$mode $(OPENROAD) flow/lib/check.tcl > build/$(1)/logs/check_$$$$mode.log 2>&1; \
	  status=$$$$?; grep -h "^FAULT\|^note:\|^check " build/$(1)/logs/check_$$$$mode.log; \
	  [ $$$$status -eq 0 ] || exit 1; \
	done

image-$(1): build/$(1)/$$(IMAGE_STAGE).odb
	@BLOCK=$(1) STAGE=$$(IMAGE_STAGE) $(OPENROAD) flow/lib/picture.tcl | tail -n 1
endef

IMAGE_STAGE ?= final

$(foreach block,slc rec,$(eval $(call block_rules,$(block))))

.PHONY: slc-gpl
slc-gpl: check-slc-gpl
