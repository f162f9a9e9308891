BENCH_JOBS ?= 2
LATENCY_DIR := build/bench-latency
LATENCY_BENCH := $(LATENCY_DIR)/obj/darter_latency_tb

# the sign-off bench reaches nothing inside the design, so the latency taps get a build of their own
bench_json = python3 -c 'import glob, json, sys; bench = json.load(open("designs/darter.json")); $(1)'
LATENCY_SOURCES := $(shell $(call bench_json,print(" ".join(f for g in bench["files"] for f in sorted(glob.glob(g))))))
LATENCY_SOURCES += $(sort $(wildcard rtl/macros/*.sv)) $(sort $(wildcard tb/*.sv)) tb/inside/icg_cell.sv \
	tb/inside/darter_latency_tb.sv
LATENCY_PERIOD := $(shell $(call bench_json,print("{:g}".format(bench["clocks"][0]["period_ns"]))))

.PHONY: bench-latency bench-latency-bad

$(LATENCY_BENCH): $(LATENCY_SOURCES) mk/bench.mk
	@mkdir -p $(LATENCY_DIR)
	@echo "bench-latency: build"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
		-Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
		--top-module darter_latency_tb -j $(BENCH_JOBS) --Mdir $(LATENCY_DIR)/obj -o darter_latency_tb \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" $(LATENCY_SOURCES) > $(LATENCY_DIR)/build.log 2>&1 \
		|| { grep '%Error' $(LATENCY_DIR)/build.log | head -n 20; exit 1; }

# every run of the sign-off bench, with the pin-to-write latency checked on every lane
bench-latency: $(LATENCY_BENCH)
	@status=0; \
	for args in $$($(call bench_json,print(" ".join(run.replace(" ", ",") for run in bench["bench"]["plusargs"])))); do \
		name=$$(echo "$$args" | tr -d '+' | tr '=' '-' | tr ',' '_'); \
		$(LATENCY_BENCH) +verilator+seed+1 $$(echo "$$args" | tr ',' ' ') +period_ns=$(LATENCY_PERIOD) \
			> $(LATENCY_DIR)/$$name.log 2>&1; \
		if grep -q '^BENCH PASS' $(LATENCY_DIR)/$$name.log && ! grep -q 'BENCH FAIL' $(LATENCY_DIR)/$$name.log; then \
			echo "$$name: pass"; \
		else \
			echo "$$name: FAIL"; grep 'BENCH FAIL' $(LATENCY_DIR)/$$name.log | head -n 5; status=1; \
		fi; \
		grep '^LATENCY' $(LATENCY_DIR)/$$name.log; \
	done; \
	exit $$status

# the same bench must fail when it expects the write one edge late
bench-latency-bad: $(LATENCY_BENCH)
	@$(LATENCY_BENCH) +verilator+seed+1 $$(cat tests/cases/latency_shift.args) +period_ns=$(LATENCY_PERIOD) \
		> $(LATENCY_DIR)/latency_shift.log 2>&1; \
	grep '^BENCH FAIL' $(LATENCY_DIR)/latency_shift.log | head -n 3; \
	if grep -q '^BENCH FAIL .*latency: event' $(LATENCY_DIR)/latency_shift.log \
		&& ! grep -q '^BENCH PASS' $(LATENCY_DIR)/latency_shift.log; then \
		echo "bench-latency-bad: the bench failed as it must"; \
	else \
		echo "bench-latency-bad: the bench passed a write expected one edge late"; exit 1; \
	fi

# leave the default goal to the files that follow
.DEFAULT_GOAL :=
