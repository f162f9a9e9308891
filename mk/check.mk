NUM_THREADS ?= 4

# landing checks in lanes that run side by side; the steps of a lane run in order
LANES ?= function-darter function-slc function-rec \
	slc-gpl,early-slc,check-floorplan-slc \
	early-rec,early-darter,check-floorplan-bad
CHECKS ?= lock,design,bench

.PHONY: test early-slc early-rec early-darter check-floorplan-slc
test:
	LANES="$(LANES)" CHECKS="$(CHECKS)" tests/run.sh

# each early run on what the landing checks build: the slice placed globally, the other levels synthesised
early-slc: slc-gpl
	tests/early.sh slc build/slc/3_gpl.odb

early-rec: synth-rec
	tests/early.sh rec build/rec/1_synth.v

early-darter: synth-darter
	tests/early.sh darter build/darter/1_synth.v

check-floorplan-slc: slc-gpl
	FLOORPLAN_LEVELS=slc FLOORPLAN_DB_slc=build/slc/3_gpl.odb openroad -no_init -exit tests/check_floorplan.tcl
