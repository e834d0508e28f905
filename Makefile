# Vigevano-QM build

include tools/tools.mk
include flow/flow.mk
include tests/checks.mk

BENCH_TESTS = workload latency multicast drops gates registers resets bist
BENCH_BUILD = build/bench
BENCH_THREADS = 4
SIGNOFF = signoff
SIGNOFF_CONFIG = signoff/vqm.toml

.PHONY: all lint bench check check-function signoff

all: views

# Lint of the RTL with the kit's macro models
lint:
	mkdir -p $(BENCH_BUILD)
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module vqm \
	  -f tests/cases/vqm_bench.f --timing -Wno-fatal 2>&1 | grep -v "tb/" | tee $(BENCH_BUILD)/lint.log

# Every bench run in Verilator
bench: $(BENCH_BUILD)/Vvqm_tb
	for test in $(BENCH_TESTS); do \
	  echo "bench: $$test"; \
	  $(BENCH_BUILD)/Vvqm_tb +test=$$test +period_ns=11.111 > $(BENCH_BUILD)/$$test.log 2>&1; \
	  tail -1 $(BENCH_BUILD)/$$test.log | grep -qx "BENCH PASS" || { tail -20 $(BENCH_BUILD)/$$test.log; exit 1; }; \
	  grep "^FIGURE" $(BENCH_BUILD)/$$test.log || true; \
	done

$(BENCH_BUILD)/Vvqm_tb: $(RTL_FILES) tb/vqm_tb.sv tb/vqm_model.sv tests/models/kit_cells.sv tests/cases/vqm_bench.f
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module vqm_tb -Mdir $(BENCH_BUILD) -j $(BENCH_THREADS) -f tests/cases/vqm_bench.f

# Sign-off checks that need only the sources
check-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(BENCH_THREADS)

# Every check of a landing
check: check-function flow-ci scan-shift fourstate

# The whole sign-off
signoff:
	$(SIGNOFF) run $(SIGNOFF_CONFIG)
