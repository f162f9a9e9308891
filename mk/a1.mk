A1 := build/a1
A1_BASE ?= build
A1_ROOT := $(A1)/root
A1_THREADS ?= 2
A1_OPENROAD := openroad -no_init -exit -threads $(A1_THREADS)
A1_SIGNOFF_STEPS := a1-slc a1-rec a1-darter signoff-slc-a1 signoff-rec-a1 signoff-darter-a1 a1-checks

# With A1_BASE left at build, make brings A0 up to date before A1 is made from it.
ifeq ($(A1_BASE),build)
a1_top_base := gds-darter
endif

.PHONY: a1-rtl a1-slc a1-rec a1-darter a1-views a1-timing a1-checks a1-checks-bad model-a1

# patched copies of the RTL, the testbench and the pipeline model
$(A1)/stamps/rtl: $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv model/*.m eco/*.patch)) FORCE
	$(call stamp)

$(A1)/rtl.sums: $(A1)/stamps/rtl
	@echo "a1: patched RTL"
	@rm -rf $(A1)/rtl $(A1)/tb $(A1)/model
	@cp -r rtl $(A1)/rtl
	@cp -r tb $(A1)/tb
	@cp -r model $(A1)/model
	@for patch in eco/*.patch; do \
	  patch -p1 -s --no-backup-if-mismatch -d $(A1) < $$patch || { echo "a1: $$patch does not apply"; exit 1; }; \
	done
	@find $(A1)/rtl $(A1)/tb $(A1)/model -type f | sort | xargs sha1sum > $@

a1-rtl: $(A1)/rtl.sums

# The frozen flow scripts read and write build/<level> and read rtl/ from where they run. They
# run unchanged in a folder whose build/ is build/a1 and whose rtl/ is the patched copy.
$(A1_ROOT)/links:
	@mkdir -p $(A1_ROOT)
	@ln -sfn $(abspath $(A1)) $(A1_ROOT)/build
	@ln -sfn $(CURDIR)/flow $(A1_ROOT)/flow
	@ln -sfn $(CURDIR)/designs $(A1_ROOT)/designs
	@ln -sfn ../rtl $(A1_ROOT)/rtl
	@touch $@

# a1 stage: level, log name, command run in the A1 folder
define a1_stage
	@mkdir -p $(A1)/$(1)/logs
	@echo "a1 $(1): $(2)"
	@start=$$(date +%s); \
	  ( cd $(A1_ROOT) && $(3) ) > $(A1)/$(1)/logs/$(2).log 2>&1 \
	    || { tail -n 30 $(A1)/$(1)/logs/$(2).log; exit 1; }; \
	  echo "$(2) $$(( $$(date +%s) - start )) s" > $(A1)/$(1)/logs/$(2).time
endef

define a1_block_rules
$(A1)/stamps/synth-$(1): $(A1)/rtl.sums designs/$(1).json flow/lib/synth.tcl flow/lib/settings.tcl \
    flow/$(1)/setup.tcl FORCE
	$$(call stamp,$(SYNTH_PARAMETERS))

# the A0 synthesis script on the patched copy, which gives the netlist that A1 is proved against
$(A1)/$(1)/1_synth.v: $(A1)/stamps/synth-$(1) | $(A1_ROOT)/links
	$$(call a1_stage,$(1),1_synth,BLOCK=$(1) SYNTH_OUT=build/$(1)/1_synth.v TMPDIR=/tmp yosys -q -c flow/lib/synth.tcl)

$(A1)/stamps/eco-$(1): $(A1_BASE)/$(1)/final.odb flow/a1/eco.tcl flow/a1/$(1).tcl flow/a1/route.tcl flow/a1/patches.py flow/a1/wiring.py flow/lib/reroute.tcl \
    flow/a1/check.tcl flow/a1/eco.sh flow/lib/settings.tcl flow/lib/open.tcl flow/$(1)/setup.tcl FORCE
	$$(call stamp,$(A1_BASE))

# spares reconnected on the A0 database, the touched nets routed with every other net held as
# fixed wiring, their wiring encoded onto the A0 database with the same reconnection, and the
# router's checker run around them, in rounds until no violation is left (flow/a1/eco.sh)
$(A1)/$(1)/final.odb: $(A1)/stamps/eco-$(1) | $(A1_ROOT)/links
	$$(call a1_stage,$(1),eco_rounds,A1_BASE=$(abspath $(A1_BASE)) A1_THREADS=$(A1_THREADS) flow/a1/eco.sh $(1))

$(A1)/$(1)/final.def $(A1)/$(1)/$(1).v $(A1)/$(1)/spares_used.txt: $(A1)/$(1)/final.odb

# the A0 synthesis netlist with the same mapping, each spare made under the name the layout took
$(A1)/stamps/synth_mapped-$(1): $(A1)/$(1)/final.odb $(A1_BASE)/$(1)/1_synth.v FORCE
	$$(call stamp)

$(A1)/$(1)/1_synth_mapped.v: $(A1)/stamps/synth_mapped-$(1)
	$$(call a1_stage,$(1),synth_mapped,BLOCK=$(1) A1_STEP=synth A1_BASE=$(abspath $(A1_BASE)) A1_OUT=build/$(1) \
	  $(A1_OPENROAD) flow/a1/$(1).tcl)

$(A1)/stamps/gds-$(1): $(A1)/$(1)/final.odb flow/lib/stream.py FORCE
	$$(call stamp)

$(A1)/$(1)/final.gds: $(A1)/stamps/gds-$(1)
	$$(call a1_stage,$(1),gds,klayout -zz -rd block=$(1) -r flow/lib/stream.py)

# views as A0 writes them, one corner a session
$(A1)/stamps/abstract-$(1): $(A1)/$(1)/final.odb flow/lib/abstract.tcl flow/$(1)/func.sdc FORCE
	$$(call stamp)

$(A1)/$(1)/$(1)_ss.lib: $(A1)/stamps/abstract-$(1)
	$$(call a1_stage,$(1),abstract_ss,BLOCK=$(1) CORNER=SS $(A1_OPENROAD) flow/lib/abstract.tcl)

$(A1)/$(1)/$(1)_tt.lib: $(A1)/stamps/abstract-$(1)
	$$(call a1_stage,$(1),abstract_tt,BLOCK=$(1) CORNER=TT $(A1_OPENROAD) flow/lib/abstract.tcl)

$(A1)/$(1)/$(1)_ff.lib: $(A1)/stamps/abstract-$(1)
	$$(call a1_stage,$(1),abstract_ff,BLOCK=$(1) CORNER=FF $(A1_OPENROAD) flow/lib/abstract.tcl)

$(A1)/$(1)/$(1).lef $(A1)/$(1)/$(1)_ss.spef $(A1)/$(1)/$(1)_ss.clocks: $(A1)/$(1)/$(1)_ss.lib
$(A1)/$(1)/$(1)_tt.spef $(A1)/$(1)/$(1)_tt.clocks: $(A1)/$(1)/$(1)_tt.lib
$(A1)/$(1)/$(1)_ff.spef $(A1)/$(1)/$(1)_ff.clocks: $(A1)/$(1)/$(1)_ff.lib

$(A1)/stamps/report_func-$(1): $(A1)/$(1)/final.odb flow/lib/final_report.tcl flow/$(1)/func.sdc FORCE
	$$(call stamp)

$(A1)/stamps/report_shift-$(1): $(A1)/$(1)/final.odb flow/lib/final_report.tcl flow/$(1)/shift.sdc FORCE
	$$(call stamp)

$(A1)/$(1)/reports/final.func.metrics: $(A1)/stamps/report_func-$(1)
	$$(call a1_stage,$(1),report_func,BLOCK=$(1) MODE=func $(A1_OPENROAD) flow/lib/final_report.tcl)

$(A1)/$(1)/reports/final.shift.metrics: $(A1)/stamps/report_shift-$(1)
	$$(call a1_stage,$(1),report_shift,BLOCK=$(1) MODE=shift $(A1_OPENROAD) flow/lib/final_report.tcl)

$(A1)/$(1)/$(1).func.sdc: $(A1)/$(1)/reports/final.func.metrics
$(A1)/$(1)/$(1).shift.sdc: $(A1)/$(1)/reports/final.shift.metrics

# the paths through the change at SS, on the A0 database and on the A1 database
$(A1)/stamps/timing_a0-$(1): $(A1_BASE)/$(1)/final.odb flow/a1/timing.tcl FORCE
	$$(call stamp)

$(A1)/stamps/timing_a1-$(1): $(A1)/$(1)/final.odb flow/a1/timing.tcl FORCE
	$$(call stamp)

$(A1)/timing/$(1)-a0/summary.txt: $(A1)/stamps/timing_a0-$(1)
	@mkdir -p $(A1)/timing $(A1)/$(1)/logs
	A1_DB=$(A1_BASE)/$(1)/final.odb A1_REPORTS=$(A1)/timing/$(1)-a0 BLOCK=$(1) $(A1_OPENROAD) flow/a1/timing.tcl \
	  > $(A1)/$(1)/logs/timing_a0.log 2>&1 || { tail -n 30 $(A1)/$(1)/logs/timing_a0.log; exit 1; }

$(A1)/timing/$(1)-a1/summary.txt: $(A1)/stamps/timing_a1-$(1)
	@mkdir -p $(A1)/timing $(A1)/$(1)/logs
	A1_DB=$(A1)/$(1)/final.odb A1_REPORTS=$(A1)/timing/$(1)-a1 BLOCK=$(1) $(A1_OPENROAD) flow/a1/timing.tcl \
	  > $(A1)/$(1)/logs/timing_a1.log 2>&1 || { tail -n 30 $(A1)/$(1)/logs/timing_a1.log; exit 1; }

.PHONY: a1-$(1)-views a1-$(1)-timing
a1-$(1): $(A1)/$(1)/1_synth.v $(A1)/$(1)/1_synth_mapped.v $(A1)/$(1)/final.gds $(A1)/$(1)/$(1).v a1-$(1)-views
a1-$(1)-views: $(A1)/$(1)/$(1)_ss.lib $(A1)/$(1)/$(1)_tt.lib $(A1)/$(1)/$(1)_ff.lib \
    $(A1)/$(1)/reports/final.func.metrics $(A1)/$(1)/reports/final.shift.metrics
a1-$(1)-timing: $(A1)/timing/$(1)-a0/summary.txt $(A1)/timing/$(1)-a1/summary.txt
	@for revision in a0 a1; do echo "$(1) $$$$revision:"; sed 's/^/  /' $(A1)/timing/$(1)-$$$$revision/summary.txt; done
endef

$(foreach block,slc rec,$(eval $(call a1_block_rules,$(block))))

# The top database does not change. Its A1 is the A0 database streamed again with the A1
# partitions' layouts, and timed again on their views.
a1_views := SLC_LEF=build/darter/views/slc.lef SLC_LIB=build/slc/slc_ss.lib \
	REC_LEF=build/darter/views/rec.lef REC_LIB=build/rec/rec_ss.lib
a1_view_files := $(foreach block,slc rec,$(foreach file,$(block).lef $(block)_ss.lib $(block)_tt.lib $(block)_ff.lib,$(A1)/$(block)/$(file)))

$(A1)/stamps/darter: $(a1_view_files) $(A1)/slc/final.gds $(A1)/rec/final.gds flow/a1/darter.tcl \
    flow/darter/access_pins.tcl flow/darter/stream.py flow/darter/final_report.tcl flow/darter/func.sdc \
    flow/darter/shift.sdc FORCE | $(a1_top_base)
	$(call stamp,$(A1_BASE) $$(sha1sum $(A1_BASE)/darter/final.odb $(A1_BASE)/darter/darter.v))

# The A0 top is brought up to date first, and the stamp follows the content of its database, so
# that the phony target of the A0 top does not make the A1 top again on every make.
$(A1)/darter/final.gds: $(A1)/stamps/darter | $(a1_top_base) $(A1_ROOT)/links
	@mkdir -p $(A1)/darter/views
	@cp $(A1_BASE)/darter/final.odb $(A1)/darter/final.odb
	@cp $(A1_BASE)/darter/darter.v $(A1)/darter/darter.v
	$(call a1_stage,darter,views,tclsh flow/darter/access_pins.tcl build/slc/slc.lef build/darter/views/slc.lef && \
	  tclsh flow/darter/access_pins.tcl build/rec/rec.lef build/darter/views/rec.lef)
	$(call a1_stage,darter,def,BLOCK=darter A1_BASE=$(abspath $(A1_BASE)) A1_OUT=build/darter \
	  $(A1_OPENROAD) flow/a1/darter.tcl)
	$(call a1_stage,darter,gds,klayout -zz -rd slc_lef=build/darter/views/slc.lef \
	  -rd rec_lef=build/darter/views/rec.lef -r flow/darter/stream.py)

$(A1)/darter/reports/final.func.metrics $(A1)/darter/reports/final.shift.metrics: $(A1)/darter/final.gds
	$(call a1_stage,darter,report_func,$(a1_views) MODE=func NUM_THREADS=$(A1_THREADS) $(A1_OPENROAD) flow/darter/final_report.tcl)
	$(call a1_stage,darter,report_shift,$(a1_views) MODE=shift NUM_THREADS=$(A1_THREADS) $(A1_OPENROAD) flow/darter/final_report.tcl)

$(A1)/darter/darter.func.sdc $(A1)/darter/darter.shift.sdc $(A1)/darter/darter_ss.spef \
    $(A1)/darter/darter_ff.spef: $(A1)/darter/reports/final.func.metrics

# views of the A1 top on the A1 partitions' views, one corner a session
$(A1)/stamps/darter-abstract: $(A1)/stamps/darter flow/darter/abstract.tcl flow/darter/setup.tcl \
    flow/darter/settings.tcl flow/lib/settings.tcl flow/lib/open.tcl FORCE
	$(call stamp)

$(A1)/darter/darter_ss.lib: $(A1)/stamps/darter-abstract | $(A1)/darter/final.gds
	$(call a1_stage,darter,abstract_ss,$(a1_views) CORNER=SS NUM_THREADS=$(A1_THREADS) $(A1_OPENROAD) flow/darter/abstract.tcl)

$(A1)/darter/darter_tt.lib: $(A1)/stamps/darter-abstract | $(A1)/darter/final.gds
	$(call a1_stage,darter,abstract_tt,$(a1_views) CORNER=TT NUM_THREADS=$(A1_THREADS) $(A1_OPENROAD) flow/darter/abstract.tcl)

$(A1)/darter/darter_ff.lib: $(A1)/stamps/darter-abstract | $(A1)/darter/final.gds
	$(call a1_stage,darter,abstract_ff,$(a1_views) CORNER=FF NUM_THREADS=$(A1_THREADS) $(A1_OPENROAD) flow/darter/abstract.tcl)

$(A1)/darter/darter.lef: $(A1)/darter/darter_ss.lib
$(A1)/darter/darter_tt.spef: $(A1)/darter/darter_tt.lib

.PHONY: a1-darter-views
a1-darter: $(A1)/darter/final.gds $(A1)/darter/reports/final.func.metrics
a1-darter-views: $(A1)/darter/darter_ss.lib $(A1)/darter/darter_tt.lib $(A1)/darter/darter_ff.lib \
    $(A1)/darter/reports/final.func.metrics

a1-views: a1-slc-views a1-rec-views a1-darter-views
a1-timing: a1-slc-timing a1-rec-timing

# sign-off of A1 at each level, on the A1 databases made from A1_BASE
.PHONY: signoff-slc-a1 signoff-rec-a1 signoff-darter-a1
signoff-slc-a1: a1-slc
	signoff run signoff/slc-a1.toml -D base=$(A1_BASE) --out $(A1)/signoff/slc-a1 --record

signoff-rec-a1: a1-rec
	signoff run signoff/rec-a1.toml -D base=$(A1_BASE) --out $(A1)/signoff/rec-a1 --record

signoff-darter-a1: a1-darter
	signoff run signoff/darter-a1.toml -D base=$(A1_BASE) --out $(A1)/signoff/darter-a1 --record

# the pipeline model with the A1 rule, outside CI as make model is
model-a1: $(A1)/rtl.sums
	@mkdir -p $(A1)/model-run
	command -v rumur > /dev/null || apt-get install -y rumur || (apt-get update && apt-get install -y rumur)
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection stuck --colour off \
	  --output $(A1)/model-run/pipeline.c $(A1)/model/pipeline.m
	gcc -O2 -mcx16 -o $(A1)/model-run/pipeline $(A1)/model-run/pipeline.c -lpthread
	$(A1)/model-run/pipeline > $(A1)/model-run/pipeline.log 2>&1 || { tail -n 300 $(A1)/model-run/pipeline.log; exit 1; }
	sed -n '/^Status:/,$$p' $(A1)/model-run/pipeline.log

# the A1 bench's slots run on the patched RTL, and on copies with a fault of noslot_seen
A1_BENCH := $(A1)/bench
A1_BENCH_CASES := no_clear no_reset
a1_bench_files = $(shell python3 -c 'import glob, json; d = json.load(open("designs/darter-a1.json")); \
	print(" ".join(f for g in d["files"] + ["$(A1)/rtl/macros/*.sv"] + d["bench"]["files"] + ["$(A1)/tb/inside/icg_cell.sv"] for f in sorted(glob.glob(g))))')
a1_verilator := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --top-module darter_tb -j 2 \
	-o darter_tb -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"
a1_slots_run := +verilator+seed+1 +test=slots +rule=a1 +period_ns=1

.PHONY: a1-bench-slots a1-bench-slots-bad

a1-bench-slots: $(A1)/rtl.sums
	@mkdir -p $(A1_BENCH)/a1
	@$(a1_verilator) --Mdir $(A1_BENCH)/a1/obj $(a1_bench_files) > $(A1_BENCH)/a1/build.log 2>&1 \
	  || { grep '%Error' $(A1_BENCH)/a1/build.log | head -n 20; exit 1; }
	@$(A1_BENCH)/a1/obj/darter_tb $(a1_slots_run) > $(A1_BENCH)/a1/slots.log 2>&1; \
	grep '^BENCH' $(A1_BENCH)/a1/slots.log; grep -q '^BENCH PASS' $(A1_BENCH)/a1/slots.log

# each case must fail the same run on a STATUS read
a1-bench-slots-bad: $(A1)/rtl.sums
	@status=0; for case in $(A1_BENCH_CASES); do \
	  folder=$(A1_BENCH)/$$case; \
	  rm -rf $$folder/rtl; mkdir -p $$folder; cp -r $(A1)/rtl $$folder/rtl; \
	  sed -i -f tests/cases/a1_noslot_seen_$$case.sed $$folder/rtl/rec/rec_registers.sv; \
	  if cmp -s $(A1)/rtl/rec/rec_registers.sv $$folder/rtl/rec/rec_registers.sv; then \
	    echo "$@: case $$case did not apply"; status=1; continue; \
	  fi; \
	  $(a1_verilator) --Mdir $$folder/obj $$(echo $(a1_bench_files) | sed "s#$(A1)/rtl/#$$folder/rtl/#g") \
	    > $$folder/build.log 2>&1 || { grep '%Error' $$folder/build.log | head -n 20; status=1; continue; }; \
	  $$folder/obj/darter_tb $(a1_slots_run) > $$folder/slots.log 2>&1; \
	  grep -m 1 'STATUS.noslot_seen' $$folder/slots.log; \
	  if grep -q 'STATUS.noslot_seen is' $$folder/slots.log && ! grep -q '^BENCH PASS' $$folder/slots.log; then \
	    echo "$@: $$case failed as it must"; \
	  else \
	    echo "$@: the bench passed the RTL with $$case"; status=1; \
	  fi; \
	done; exit $$status

# own checks of A1: base layers against A0, the size of each change, the spare-cell map
A1_PYTHON := $(or $(PYTHON_EXE),python3)
A1_CHECKS := $(A1)/checks
A1_LEVELS := slc rec darter

.PHONY: a1-base-layers a1-gates a1-spare-map a1-base-layers-bad a1-gates-bad a1-spare-map-bad

a1-checks:
	@status=0; for target in a1-base-layers a1-gates a1-spare-map; do \
	  $(MAKE) --no-print-directory $$target A1_BASE=$(A1_BASE) || status=1; \
	done; exit $$status

a1-checks-bad:
	@status=0; for target in a1-base-layers-bad a1-gates-bad a1-spare-map-bad; do \
	  $(MAKE) --no-print-directory $$target A1_BASE=$(A1_BASE) || status=1; \
	done; exit $$status

# every layer below M1 of the A0 and A1 GDS, the top merged with its partitions
a1-base-layers: $(A1)/slc/final.gds $(A1)/rec/final.gds $(A1)/darter/final.gds
	@mkdir -p $(A1_CHECKS)
	@status=0; for level in $(A1_LEVELS); do \
	  $(A1_PYTHON) scripts/a1/base_layers.py $$level $(A1_BASE)/$$level/final.gds $(A1)/$$level/final.gds \
	    > $(A1_CHECKS)/base_layers.$$level.log 2>&1 || status=1; \
	  grep -h '^CHECKED\|^FAULT\|^DIFF' $(A1_CHECKS)/base_layers.$$level.log || tail -n 20 $(A1_CHECKS)/base_layers.$$level.log; \
	done; [ $$status -eq 0 ] || { echo "$@ failed"; exit 1; }

# the same comparison must fail on a copy of the A1 slice with one cell moved by a site
a1-base-layers-bad: $(A1)/slc/final.gds
	@mkdir -p $(A1_CHECKS)
	@$(A1_PYTHON) tests/cases/a1_cell_moved.py $(A1)/slc/final.gds $(A1_CHECKS)/slc_cell_moved.gds \
	  > $(A1_CHECKS)/slc_cell_moved.case.log 2>&1 || { cat $(A1_CHECKS)/slc_cell_moved.case.log; echo "$@: the case did not apply"; exit 1; }
	@$(A1_PYTHON) scripts/a1/base_layers.py slc $(A1_BASE)/slc/final.gds $(A1_CHECKS)/slc_cell_moved.gds \
	  > $(A1_CHECKS)/slc_cell_moved.log 2>&1; \
	status=$$?; grep '^FAULT' $(A1_CHECKS)/slc_cell_moved.log; \
	if [ $$status -ne 0 ] && grep -qE '^FAULT slc: [0-9]+ shapes differ below M1' $(A1_CHECKS)/slc_cell_moved.log; then \
	  echo "$@: the check failed as it must"; \
	else \
	  echo "$@: the check passed a slice with a moved cell"; exit 1; \
	fi

# the spares that each change uses, and no cell added, removed or swapped; change 1 under 30 gates a slice
a1-gates: $(A1)/slc/slc.v $(A1)/rec/rec.v
	@mkdir -p $(A1_CHECKS)
	@status=0; for level in slc rec; do \
	  limit=$$( [ $$level = slc ] && echo 30 ); \
	  python3 scripts/a1/gates.py $$level $(A1_BASE)/$$level/$$level.v $(A1)/$$level/$$level.v $$limit \
	    > $(A1_CHECKS)/gates.$$level.log 2>&1 || status=1; \
	  grep -h '^CHECKED\|^FAULT\|^SPARE\|^REWIRED' $(A1_CHECKS)/gates.$$level.log || tail -n 20 $(A1_CHECKS)/gates.$$level.log; \
	done; [ $$status -eq 0 ] || { echo "$@ failed"; exit 1; }

# the same count must fail on a slice netlist with 30 more spare NAND2 driving nets
a1-gates-bad: $(A1)/slc/slc.v
	@mkdir -p $(A1_CHECKS)
	@sed -f tests/cases/a1_thirty_spares.sed $(A1)/slc/slc.v > $(A1_CHECKS)/slc_thirty_spares.v
	@[ $$(grep -c 'extra_' $(A1_CHECKS)/slc_thirty_spares.v) -eq 30 ] || { echo "$@: the case did not apply"; exit 1; }
	@python3 scripts/a1/gates.py slc $(A1_BASE)/slc/slc.v $(A1_CHECKS)/slc_thirty_spares.v 30 \
	  > $(A1_CHECKS)/slc_thirty_spares.log 2>&1; \
	status=$$?; grep '^FAULT' $(A1_CHECKS)/slc_thirty_spares.log; \
	if [ $$status -ne 0 ] && grep -qE '^FAULT slc: [0-9]+ gates, not under 30' $(A1_CHECKS)/slc_thirty_spares.log; then \
	  echo "$@: the check failed as it must"; \
	else \
	  echo "$@: the check passed a slice change of 30 gates or more"; exit 1; \
	fi

# the A0 map of each level from its own database, and the A1 map with every used spare marked
# kept, since make would delete a pattern rule's stamp as an intermediate file
.PRECIOUS: $(A1)/stamps/map-a0-% $(A1)/stamps/map-a1-%
$(A1)/stamps/map-a0-%: $(A1_BASE)/%/final.odb scripts/spares.tcl scripts/level.tcl FORCE
	$(call stamp)

$(A1)/stamps/map-a1-%: $(A1)/%/final.odb scripts/spares.tcl scripts/level.tcl FORCE
	$(call stamp)

$(A1)/maps/%/a0/spares.csv: $(A1)/stamps/map-a0-%
	@mkdir -p $(@D)
	@LEVEL=$* TARGETS_DB_$*=$(A1_BASE)/$*/final.odb TARGETS_OUT_$*=$(@D) $(TARGETS_OPENROAD) scripts/spares.tcl \
	  > $(@D)/spares.log 2>&1 || { grep -h '^CHECKED\|^FAULT' $(@D)/spares.log || tail -n 20 $(@D)/spares.log; exit 1; }

$(A1)/maps/%/a1/spares.csv: $(A1)/stamps/map-a1-%
	@mkdir -p $(@D)
	@LEVEL=$* TARGETS_DB_$*=$(A1)/$*/final.odb TARGETS_OUT_$*=$(@D) $(TARGETS_OPENROAD) scripts/spares.tcl \
	  > $(@D)/spares.log 2>&1 || { grep -h '^CHECKED\|^FAULT' $(@D)/spares.log || tail -n 20 $(@D)/spares.log; exit 1; }

a1-spare-map: $(A1)/maps/slc/a1/spares.csv $(A1)/maps/rec/a1/spares.csv $(A1)/maps/slc/a0/spares.csv $(A1)/maps/rec/a0/spares.csv
	@mkdir -p $(A1_CHECKS)
	@status=0; for level in slc rec; do \
	  grep -h '^CHECKED\|^FAULT' $(A1)/maps/$$level/a1/spares.log; \
	  python3 scripts/a1/spare_map.py $$level $(A1)/maps/$$level/a1/spares.csv $(A1_BASE)/$$level/$$level.v \
	    $(A1)/$$level/$$level.v $(A1)/maps/$$level/a1/spares_a1.csv > $(A1_CHECKS)/spare_map.$$level.log 2>&1 || status=1; \
	  grep -h '^CHECKED\|^FAULT' $(A1_CHECKS)/spare_map.$$level.log || tail -n 20 $(A1_CHECKS)/spare_map.$$level.log; \
	done; [ $$status -eq 0 ] || { echo "$@ failed"; exit 1; }

# the same map must fail when the inverter rows, among them the spares that change 1 uses, are lost
a1-spare-map-bad: $(A1)/maps/slc/a1/spares.csv
	@mkdir -p $(A1_CHECKS)
	@sed -f tests/cases/a1_map_without_inverters.sed $(A1)/maps/slc/a1/spares.csv > $(A1_CHECKS)/slc_map_without_inverters.csv
	@python3 scripts/a1/spare_map.py slc $(A1_CHECKS)/slc_map_without_inverters.csv $(A1_BASE)/slc/slc.v $(A1)/slc/slc.v \
	  $(A1_CHECKS)/slc_map_without_inverters_a1.csv > $(A1_CHECKS)/slc_map_without_inverters.log 2>&1; \
	status=$$?; grep '^FAULT' $(A1_CHECKS)/slc_map_without_inverters.log | head -n 3; \
	if [ $$status -ne 0 ] && grep -qE '^FAULT slc: used spare spare_[a-z0-9_]+_INVx2_[0-9]+ has no row' $(A1_CHECKS)/slc_map_without_inverters.log; then \
	  echo "$@: the check failed as it must"; \
	else \
	  echo "$@: the check passed a map without the used inverters"; exit 1; \
	fi

# A0 views of a copied base, written beside its databases as the A0 flow writes them in build/
ifneq ($(A1_BASE),build)
A0_ROOT := $(A1)/a0root

$(A0_ROOT)/links:
	@mkdir -p $(A0_ROOT)
	@ln -sfn $(abspath $(A1_BASE)) $(A0_ROOT)/build
	@ln -sfn $(CURDIR)/flow $(A0_ROOT)/flow
	@touch $@

define a0_view_rules
$(A1_BASE)/$(1)/$(1)_$(2).lib: $(A1_BASE)/$(1)/final.odb | $(A0_ROOT)/links
	@echo "a0 $(1): abstract_$(2)"
	@( cd $(A0_ROOT) && BLOCK=$(1) CORNER=$(shell echo $(2) | tr a-z A-Z) $(A1_OPENROAD) flow/lib/abstract.tcl ) \
	  > $(A1_BASE)/$(1)/abstract_$(2).log 2>&1 || { tail -n 30 $(A1_BASE)/$(1)/abstract_$(2).log; exit 1; }
endef
$(foreach block,slc rec,$(foreach corner,ss tt ff,$(eval $(call a0_view_rules,$(block),$(corner)))))

define a0_sdc_rules
$(A1_BASE)/$(1)/$(1).$(2).sdc: $(A1_BASE)/$(1)/final.odb | $(A0_ROOT)/links
	@echo "a0 $(1): report_$(2)"
	@( cd $(A0_ROOT) && BLOCK=$(1) MODE=$(2) $(A1_OPENROAD) flow/lib/final_report.tcl ) \
	  > $(A1_BASE)/$(1)/report_$(2).log 2>&1 || { tail -n 30 $(A1_BASE)/$(1)/report_$(2).log; exit 1; }
endef
$(foreach block,slc rec,$(foreach mode,func shift,$(eval $(call a0_sdc_rules,$(block),$(mode)))))

# the top on the base's own partition views
a0_top_views := SLC_LEF=build/darter/views/slc.lef SLC_LIB=build/slc/slc_ss.lib \
	REC_LEF=build/darter/views/rec.lef REC_LIB=build/rec/rec_ss.lib

define a0_top_view_rules
$(A1_BASE)/darter/darter_$(1).lib: $(A1_BASE)/darter/final.odb $(A1_BASE)/slc/slc_$(1).lib $(A1_BASE)/rec/rec_$(1).lib \
    | $(A0_ROOT)/links
	@echo "a0 darter: abstract_$(1)"
	@( cd $(A0_ROOT) && $(a0_top_views) CORNER=$(shell echo $(1) | tr a-z A-Z) NUM_THREADS=$(A1_THREADS) \
	  $(A1_OPENROAD) flow/darter/abstract.tcl ) > $(A1_BASE)/darter/abstract_$(1).log 2>&1 \
	  || { tail -n 30 $(A1_BASE)/darter/abstract_$(1).log; exit 1; }
endef
$(foreach corner,ss tt ff,$(eval $(call a0_top_view_rules,$(corner))))

define a0_top_sdc_rules
$(A1_BASE)/darter/darter.$(1).sdc: $(A1_BASE)/darter/final.odb $(foreach block,slc rec,$(foreach corner,ss ff,$(A1_BASE)/$(block)/$(block)_$(corner).lib)) \
    | $(A0_ROOT)/links
	@echo "a0 darter: report_$(1)"
	@( cd $(A0_ROOT) && $(a0_top_views) MODE=$(1) NUM_THREADS=$(A1_THREADS) $(A1_OPENROAD) flow/darter/final_report.tcl ) \
	  > $(A1_BASE)/darter/report_$(1).log 2>&1 || { tail -n 30 $(A1_BASE)/darter/report_$(1).log; exit 1; }
endef
$(foreach mode,func shift,$(eval $(call a0_top_sdc_rules,$(mode))))
$(A1_BASE)/%.lef: $(A1_BASE)/%_ss.lib ;
endif

# hand-off of both revisions in one folder
HANDOFF := build/handoff
handoff_views = $(foreach level,slc rec darter,$(1)/$(level)/$(level).lef \
	$(foreach corner,ss tt ff,$(1)/$(level)/$(level)_$(corner).lib) $(foreach mode,func shift,$(1)/$(level)/$(level).$(mode).sdc))

.PHONY: handoff
handoff: a1-slc a1-rec a1-darter a1-spare-map $(call handoff_views,$(A1_BASE)) $(call handoff_views,$(A1)) $(a1_top_base)
	@rm -rf $(HANDOFF)
	@for revision in a0 a1; do \
	  source=$$( [ $$revision = a0 ] && echo $(A1_BASE) || echo $(A1) ); \
	  target=$(HANDOFF)/$$revision; \
	  mkdir -p $$target/gds $$target/netlist $$target/lef $$target/lib $$target/spef $$target/sdc $$target/spares; \
	  for level in slc rec darter; do \
	    cp $$source/$$level/final.gds $$target/gds/$$level.gds || exit 1; \
	    cp $$source/$$level/$$level.v $$target/netlist/ && cp $$source/$$level/$$level.lef $$target/lef/ || exit 1; \
	    for corner in ss tt ff; do \
	      cp $$source/$$level/$${level}_$$corner.lib $$target/lib/ && cp $$source/$$level/$${level}_$$corner.spef $$target/spef/ || exit 1; \
	    done; \
	    cp $$source/$$level/$$level.func.sdc $$source/$$level/$$level.shift.sdc $$target/sdc/ || exit 1; \
	  done; \
	done
	@for level in slc rec; do \
	  cp $(A1)/maps/$$level/a0/spares.csv $(HANDOFF)/a0/spares/$$level.csv && \
	  cp $(A1)/maps/$$level/a1/spares_a1.csv $(HANDOFF)/a1/spares/$$level.csv || exit 1; \
	done
	@mkdir -p $(HANDOFF)/a1/eco
	@cp eco/*.patch flow/a1/* $(HANDOFF)/a1/eco/
	@cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | xargs sha1sum > MANIFEST
	@echo "handoff: $$(grep -c . $(HANDOFF)/MANIFEST) files in $(HANDOFF)"
	@$(MAKE) --no-print-directory handoff-sdc

# Each handed-off SDC is read by sta alone, on its level's netlist and the PDK's Liberty at SS, with the
# partitions' views at the top. Any error or warning while it is read fails.
HANDOFF_CHECKS := build/handoff-checks
HANDOFF_REVISIONS ?= a0 a1
HANDOFF_LEVELS ?= slc rec darter
handoff_sta := sta -no_init -no_splash -exit

.PHONY: handoff-sdc handoff-sdc-bad
handoff-sdc:
	@mkdir -p $(HANDOFF_CHECKS)
	@status=0; for revision in $(HANDOFF_REVISIONS); do \
	  folder=$(HANDOFF)/$$revision; \
	  for level in $(HANDOFF_LEVELS); do \
	    views=""; \
	    [ $$level = darter ] && views="$$folder/lib/slc_ss.lib $$folder/lib/rec_ss.lib"; \
	    for mode in func shift; do \
	      log=$(HANDOFF_CHECKS)/sdc.$$revision.$$level.$$mode.log; \
	      SDC_LEVEL=$$level SDC_FILE=$$folder/sdc/$$level.$$mode.sdc SDC_NETLIST=$$folder/netlist/$$level.v \
	        SDC_VIEWS="$$views" $(handoff_sta) scripts/handoff/sdc_alone.tcl > $$log 2>&1 || status=1; \
	      grep -h '^CHECKED\|^FAULT' $$log || { tail -n 5 $$log; status=1; }; \
	    done; \
	  done; \
	done; [ $$status -eq 0 ] || { echo "$@ failed"; exit 1; }

# the same reading must fail on the slice's constraints with the sign-off helper sourced again
handoff-sdc-bad:
	@mkdir -p $(HANDOFF_CHECKS)
	@sed -f tests/cases/sdc_sources_helper.sed $(HANDOFF)/a0/sdc/slc.func.sdc > $(HANDOFF_CHECKS)/slc_sources_helper.sdc
	@grep -q '^source /opt/signoff/sdc.tcl' $(HANDOFF_CHECKS)/slc_sources_helper.sdc || { echo "$@: the case did not apply"; exit 1; }
	@SDC_LEVEL=slc SDC_FILE=$(HANDOFF_CHECKS)/slc_sources_helper.sdc SDC_NETLIST=$(HANDOFF)/a0/netlist/slc.v SDC_VIEWS= \
	  $(handoff_sta) scripts/handoff/sdc_alone.tcl > $(HANDOFF_CHECKS)/slc_sources_helper.log 2>&1; \
	status=$$?; grep '^FAULT' $(HANDOFF_CHECKS)/slc_sources_helper.log; \
	if [ $$status -ne 0 ] && grep -q '^FAULT slc: .*sources /opt/signoff/sdc.tcl' $(HANDOFF_CHECKS)/slc_sources_helper.log; then \
	  echo "$@: the check failed as it must"; \
	else \
	  echo "$@: the check passed an SDC that sources the sign-off helper"; exit 1; \
	fi
