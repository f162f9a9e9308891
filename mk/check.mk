NUM_THREADS ?= 4

# landing checks in lanes that run side by side; the steps of a lane run in order
LANES ?= function-darter function-slc function-rec \
	slc-gpl,early-slc,check-floorplan-slc,check-floorplan-slc-bad \
	early-rec,early-darter bench-latency,bench-latency-bad
CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test early-slc early-rec early-darter check-floorplan-slc check-floorplan-slc-bad
test:
	LANES="$(LANES)" CHECKS="$(CHECKS)" tests/run.sh

# each early run on what the landing checks build: the slice placed globally, the other levels synthesised
early-slc: build/slc/3_gpl.odb
	tests/early.sh slc build/slc/3_gpl.odb

early-rec: synth-rec
	tests/early.sh rec build/rec/1_synth.v

early-darter: synth-darter
	tests/early.sh darter build/darter/1_synth.v

check-floorplan-slc: build/slc/3_gpl.odb
	FLOORPLAN_LEVELS=slc FLOORPLAN_DB_slc=build/slc/3_gpl.odb openroad -no_init -exit tests/check_floorplan.tcl

# the same check must fail on the slice's settings with routing raised to M6
check-floorplan-slc-bad: build/slc/3_gpl.odb
	@mkdir -p build/test
	@cat flow/slc/setup.tcl flow/slc/floorplan.tcl | sed -f tests/cases/slc_layer_m6.sed > build/test/slc_layer_m6.tcl
	@grep -q '^set max_layer M6$$' build/test/slc_layer_m6.tcl || { echo "the bad case did not apply"; exit 1; }
	@FLOORPLAN_LEVELS=slc FLOORPLAN_DB_slc=build/slc/3_gpl.odb FLOORPLAN_SETTINGS_slc=build/test/slc_layer_m6.tcl \
		openroad -no_init -exit tests/check_floorplan.tcl > build/test/slc_layer_m6.log 2>&1; \
	status=$$?; grep '^FAULT' build/test/slc_layer_m6.log; \
	if [ $$status -ne 0 ] && grep -q '^FAULT slc: routing reaches M6' build/test/slc_layer_m6.log; then \
		echo "check-floorplan-slc-bad: the check failed as it must"; \
	else \
		echo "check-floorplan-slc-bad: the check passed a slice routed on M6"; exit 1; \
	fi
