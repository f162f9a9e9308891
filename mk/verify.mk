# The project's own checks beside sign-off. They read the final netlists, or with VERIFY_DEV=1
# the placed copies that verify-dev-netlists takes into build/scan/dev.
VERIFY_DEV ?= 0
ifeq ($(VERIFY_DEV),1)
verify_netlist = build/scan/dev/$(1).v
else
verify_netlist = build/$(1)/$(1).v
endif

.PHONY: verify verify-bad verify-dev-netlists scan scan-slc scan-rec scan-darter scan-slc-bad
.PHONY: fourstate fourstate-rtl fourstate-netlist fourstate-bad

verify: scan fourstate flat-timing

verify-bad: scan-slc-bad fourstate-bad flat-timing-bad flat-boundary-bad flat-gated-bad

verify-dev-netlists:
	@mkdir -p build/scan/dev
	cp build/slc/3_place.v build/scan/dev/slc.v
	cp build/rec/3_place.v build/scan/dev/rec.v
	cp build/darter/4_place.v build/scan/dev/darter.v
	cp build/darter/1_synth.v build/scan/dev/darter_synth.v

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

# four-state simulation of the top through reset, on RTL and on the synthesized top with the partitions' netlists
fourstate: fourstate-rtl fourstate-netlist

fourstate-rtl:
	scripts/fourstate/run.sh rtl build/fourstate/rtl

fourstate-netlist:
	FOURSTATE_TOP=$(if $(filter 1,$(VERIFY_DEV)),build/scan/dev/darter_synth.v,build/darter/1_synth.v) \
	FOURSTATE_SLC=$(call verify_netlist,slc) FOURSTATE_REC=$(call verify_netlist,rec) \
		scripts/fourstate/run.sh netlist build/fourstate/netlist

# the RTL run must fail when the error log's overflow count loses its reset
fourstate-bad:
	@mkdir -p build/fourstate
	@scripts/fourstate/run.sh rtl build/fourstate/rtl-bad rtl/rec/rec_log.sv tests/cases/fourstate_overflow_no_reset.sed \
		> build/fourstate/rtl-bad.log 2>&1; \
	status=$$?; grep '^FAULT\|^FOURSTATE' build/fourstate/rtl-bad.log; \
	if [ $$status -ne 0 ] && grep -q '^FAULT err_irq: unknown' build/fourstate/rtl-bad.log; then \
		echo "fourstate-bad: the check failed as it must"; \
	else \
		echo "fourstate-bad: the check passed an interrupt with no reset behind it"; exit 1; \
	fi

# flat timing across the hierarchy, setup and hold at SS and FF in both modes, one corner a session
.PHONY: flat-timing flat-func-ss flat-func-ff flat-shift-ss flat-shift-ff flat-timing-bad flat-boundary-bad flat-gated-bad
flat_sessions := flat-func-ss flat-func-ff flat-shift-ss flat-shift-ff

flat-timing:
	@mkdir -p build/flat
	@status=0; \
	for session in func:SS func:FF shift:SS shift:FF; do \
		FLAT_DEV=$(VERIFY_DEV) scripts/flat/run.sh $${session%:*} $${session#*:} build/flat || status=1; \
	done; \
	cat build/flat/func_ss.txt build/flat/func_ff.txt build/flat/shift_ss.txt build/flat/shift_ff.txt \
		> build/flat/summary.txt 2>/dev/null; \
	exit $$status

$(flat_sessions): flat-%:
	FLAT_DEV=$(VERIFY_DEV) scripts/flat/run.sh $(word 1,$(subst -, ,$*)) \
		$(if $(filter ss,$(word 2,$(subst -, ,$*))),SS,FF) build/flat

# the func session at SS must fail on constraints that clock clk at 200 ps
flat-timing-bad:
	@mkdir -p build/flat/bad
	@sed -f tests/cases/flat_func_clock_200.sed flow/darter/func.sdc > build/flat/bad/func.sdc
	@grep -q -- '-period 200 ' build/flat/bad/func.sdc || { echo "the bad case did not apply"; exit 1; }
	@FLAT_DEV=$(VERIFY_DEV) FLAT_SDC=build/flat/bad/func.sdc scripts/flat/run.sh func SS build/flat/bad \
		> build/flat/bad.log 2>&1; \
	status=$$?; grep '^FAULT' build/flat/bad.log; \
	if [ $$status -ne 0 ] && grep -q '^FAULT func SS setup slack -' build/flat/bad.log; then \
		echo "flat-timing-bad: the check failed as it must"; \
	else \
		echo "flat-timing-bad: the check did not fail on the negative setup slack"; exit 1; \
	fi

# the func session at FF must fail when the stitched file misses the net of one REC output
flat-boundary-bad:
	@mkdir -p build/flat/bad_boundary
	@python3 scripts/flat/stitch.py build/darter/darter_ff.spef $(foreach inst,u_slc0 u_slc1 u_slc2 u_slc3,$(inst)=build/slc/slc_ff.spef) \
		u_rec=build/rec/rec_ff.spef > build/flat/bad_boundary/stitched.spef
	@sed -f tests/cases/flat_boundary_drop_net.sed build/flat/bad_boundary/stitched.spef > build/flat/bad_boundary/boundary.spef
	@! cmp -s build/flat/bad_boundary/stitched.spef build/flat/bad_boundary/boundary.spef || { echo "the bad case did not apply"; exit 1; }
	@FLAT_BOUNDARY=build/flat/bad_boundary/boundary.spef scripts/flat/run.sh func FF build/flat/bad_boundary \
		> build/flat/bad_boundary.log 2>&1; \
	status=$$?; grep '^FAULT' build/flat/bad_boundary.log; \
	if [ $$status -ne 0 ] && grep -q '^FAULT 1 drivers reach only part of their loads' build/flat/bad_boundary.log; then \
		echo "flat-boundary-bad: the check failed as it must"; \
	else \
		echo "flat-boundary-bad: the check passed a net with the wire of one side only"; exit 1; \
	fi

# the shift session at FF must fail on slices whose first scan flops sit behind a clock gate on a late leaf
flat-gated-bad:
	@mkdir -p build/flat/bad_gated
	@FLAT_NETLISTS=tests/cases/flat_gated_late_leaf scripts/flat/run.sh shift FF build/flat/bad_gated \
		> build/flat/bad_gated.log 2>&1; \
	status=$$?; grep '^FAULT' build/flat/bad_gated.log; \
	if [ $$status -ne 0 ] && grep -q '^FAULT shift FF hold slack -' build/flat/bad_gated.log; then \
		echo "flat-gated-bad: the check failed as it must"; \
	else \
		echo "flat-gated-bad: the check passed a hold miss into registers behind a clock gate"; exit 1; \
	fi
