NUM_THREADS ?= 4

# landing checks, in the order that tests/run.sh runs them
TESTS ?= function-darter function-slc function-rec

.PHONY: test
test:
	TESTS="$(TESTS)" CHECKS="$(CHECKS)" tests/run.sh

CHECKS ?= lock,design,bench
