# every area of the build keeps its targets in mk/
include $(sort $(wildcard mk/*.mk))

.PHONY: help
help:
	@echo "targets: test model synth place signoff"
