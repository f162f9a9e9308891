TARGETS_OPENROAD := openroad -threads 2 -no_init -exit
TARGETS_LOG := build/targets-log
TARGETS_TEST := build/targets-test
TARGET_CHECKS := target-slvt target-utilization target-channels target-outline target-spares target-clock-tree target-ir
TARGET_CASES := $(addsuffix -bad,$(TARGET_CHECKS))

# one session for each level: levels, script, and the interpreter if not openroad
define target_levels
	@mkdir -p $(TARGETS_LOG)
	@status=0; for level in $(1); do \
	  log=$(TARGETS_LOG)/$(basename $(notdir $(2))).$$level.log; \
	  LEVEL=$$level $(or $(3),$(TARGETS_OPENROAD)) $(2) > $$log 2>&1 || status=1; \
	  grep -h '^CHECKED\|^FAULT' $$log || tail -n 20 $$log; \
	done; \
	[ $$status -eq 0 ] || { echo "$@ failed"; exit 1; }
endef

# A case script damages a copy of the level's database, and the check must then fail with a line
# that matches the pattern: case script, level, check script, pattern, and the database if not the final one.
define target_case
	@mkdir -p $(TARGETS_TEST)
	@name=$(basename $(notdir $(1))); \
	  CASE_DB=$(or $(5),$(TARGETS_DB_$(2)),build/$(2)/final.odb) CASE_OUT=$(TARGETS_TEST)/$$name.odb \
	    $(TARGETS_OPENROAD) $(1) > $(TARGETS_TEST)/$$name.case.log 2>&1 \
	    || { tail -n 20 $(TARGETS_TEST)/$$name.case.log; echo "$@: the case did not apply"; exit 1; }; \
	  LEVEL=$(2) TARGETS_DB_$(2)=$(TARGETS_TEST)/$$name.odb TARGETS_OUT_$(2)=$(TARGETS_TEST)/$$name \
	    $(TARGETS_OPENROAD) $(3) > $(TARGETS_TEST)/$$name.log 2>&1; \
	  status=$$?; grep '^FAULT' $(TARGETS_TEST)/$$name.log; \
	  if [ $$status -ne 0 ] && grep -qE '^FAULT $(2): $(4)' $(TARGETS_TEST)/$$name.log; then \
	    echo "$@: the check failed as it must"; \
	  else \
	    echo "$@: the check did not fail as it must"; exit 1; \
	  fi
endef

.PHONY: targets targets-bad $(TARGET_CHECKS) $(TARGET_CASES)

# every check runs, and the first failure does not stop the others
targets:
	@status=0; for target in $(TARGET_CHECKS); do $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

targets-bad:
	@status=0; for target in $(TARGET_CASES); do $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

target-slvt:
	$(call target_levels,slc rec darter,scripts/slvt_share.tcl)

target-slvt-bad:
	$(call target_case,tests/cases/slvt_third.tcl,slc,scripts/slvt_share.tcl,SLVT on .* more than 25%)

target-utilization:
	$(call target_levels,slc rec,scripts/utilization.tcl)

target-utilization-bad:
	$(call target_case,tests/cases/utilization_wide_core.tcl,slc,scripts/utilization.tcl,utilization [0-9.]+%.* outside 56% within 2 points)

# the newest top database serves until the final one exists
TARGETS_TOP_DB = $(or $(TARGETS_DB_darter),$(wildcard build/darter/final.odb),$(shell ls -t build/darter/*.odb 2> /dev/null | head -n 1))

target-channels:
	$(call target_levels,darter,scripts/channels.tcl)

target-channels-bad:
	$(call target_case,tests/cases/channels_rec_east.tcl,darter,scripts/channels.tcl,channel 12\.[0-9]+ um wide.* wider than 10 um,$(TARGETS_TOP_DB))

target-outline:
	$(call target_levels,darter,scripts/outline.tcl)

target-outline-bad:
	$(call target_case,tests/cases/outline_wide.tcl,darter,scripts/outline.tcl,outline .* aspect ratio of [0-9.]+. outside,$(TARGETS_TOP_DB))

# writes each level's spare-cell map, build/<level>/spares.csv
target-spares:
	$(call target_levels,slc rec darter,scripts/spares.tcl)

target-spares-bad:
	$(call target_case,tests/cases/spares_pool0_away.tcl,slc,scripts/spares.tcl,spare_pool0_.* of the pool0 cluster is [0-9.]+ um from its stage)

# a record, not a bound: build/<level>/reports/clock_tree.txt, which fails only when a clock reaches no register
target-clock-tree:
	$(call target_levels,slc rec darter,scripts/clock_tree.tcl)

target-clock-tree-bad:
	$(call target_case,tests/cases/clock_cut.tcl,slc,scripts/clock_tree.tcl,clk reaches no register)

# The summed drop is read from each level's own signoff run, build/signoff/<level>/report.json.
target-ir:
	$(call target_levels,darter,scripts/ir_sum.tcl,tclsh)

# hand-written reports in which the rec's VSS drop was not measured
target-ir-bad:
	@mkdir -p $(TARGETS_TEST)
	@LEVEL=darter $(foreach part,darter slc rec,TARGETS_REPORT_$(part)=tests/cases/ir_no_vss/$(part).json) \
	  tclsh scripts/ir_sum.tcl > $(TARGETS_TEST)/ir_no_vss.log 2>&1; \
	status=$$?; grep '^FAULT' $(TARGETS_TEST)/ir_no_vss.log; \
	if [ $$status -ne 0 ] && grep -qE '^FAULT darter: the VSS drop of rec was not measured' $(TARGETS_TEST)/ir_no_vss.log; then \
	  echo "$@: the check failed as it must"; \
	else \
	  echo "$@: the check did not fail as it must"; exit 1; \
	fi
