# The project's own checks beside sign-off. They read the final netlists, or with VERIFY_DEV=1
# the placed copies that verify-dev-netlists takes into build/scan/dev.
VERIFY_DEV ?= 0
ifeq ($(VERIFY_DEV),1)
verify_netlist = build/scan/dev/$(1).v
else
verify_netlist = build/$(1)/$(1).v
endif

.PHONY: verify-dev-netlists scan scan-slc scan-rec scan-darter scan-slc-bad

verify-dev-netlists:
	@mkdir -p build/scan/dev
	cp build/slc/3_place.v build/scan/dev/slc.v
	cp build/rec/3_place.v build/scan/dev/rec.v
	cp build/darter/4_place.v build/scan/dev/darter.v

# scan shift through every chain
scan: scan-slc scan-rec scan-darter

scan-slc:
	scripts/scan/run.sh slc build/scan/slc $(call verify_netlist,slc)

scan-rec:
	scripts/scan/run.sh rec build/scan/rec $(call verify_netlist,rec)

scan-darter:
	scripts/scan/run.sh darter build/scan/darter $(call verify_netlist,darter) \
		$(call verify_netlist,slc) $(call verify_netlist,rec)

# the same run must fail on a slice whose first scan flop has its enable tied low
scan-slc-bad:
	@mkdir -p build/scan/slc-bad
	@sed -f tests/cases/scan_slc_enable_cut.sed $(call verify_netlist,slc) > build/scan/slc-bad/slc.v
	@grep -q "SE(1'b0)" build/scan/slc-bad/slc.v || { echo "the bad case did not apply"; exit 1; }
	@scripts/scan/run.sh slc build/scan/slc-bad build/scan/slc-bad/slc.v > build/scan/slc-bad.log 2>&1; \
	status=$$?; grep '^FAULT' build/scan/slc-bad.log; \
	if [ $$status -ne 0 ] && grep -q '^FAULT slc: chain [0-9]* of [0-9]* flops: [1-9][0-9]* mismatches' build/scan/slc-bad.log; then \
		echo "scan-slc-bad: the check failed as it must"; \
	else \
		echo "scan-slc-bad: the check passed a slice with a flop that does not shift"; exit 1; \
	fi
