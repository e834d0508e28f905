# Vigevano-QM build

include tools/tools.mk
include flow/flow.mk
include flow/correlation.mk
include flow/respin.mk
include tests/checks.mk
include eco/eco.mk

# design.json runs schedules, read_ahead, the gate cases and the cut window ends in one run, since its
# bench list holds twelve runs at most
BENCH_TESTS = workload latency multicast drops gates registers resets bist schedules queues guard_overhead refusal_flag \
  read_ahead short_entries gate_wrap tod_step gate_rewrite past_base resend_twice resend_step_back resend_port_off resend_all_ports
BENCH_MISSES = tod_step_inside
BENCH_BUILD = build/bench
BENCH_THREADS = 4
SIGNOFF = signoff
SIGNOFF_CONFIG = signoff/vqm.toml

.PHONY: all lint bench bench-misses check check-function signoff signoff-parts

all: views respin-views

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
	  grep "^BENCH" $(BENCH_BUILD)/$$test.log | tail -1 | grep -qx "BENCH PASS" || { tail -20 $(BENCH_BUILD)/$$test.log; exit 1; }; \
	  grep "^FIGURE" $(BENCH_BUILD)/$$test.log || true; \
	done

$(BENCH_BUILD)/Vvqm_tb: $(RTL_FILES) tb/vqm_tb.sv tb/vqm_model.sv tb/gate_update_monitor.sv tests/models/kit_cells.sv tests/cases/vqm_bench.f
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module vqm_tb -Mdir $(BENCH_BUILD) -j $(BENCH_THREADS) -f tests/cases/vqm_bench.f

# Bench runs that fail on the frozen RTL, listed in signoff/pending
ifeq ($(strip $(BENCH_MISSES)),)
bench-misses:
	@echo "bench misses: none listed, nothing to run"
else
bench-misses: $(BENCH_BUILD)/Vvqm_tb
	status=0; for test in $(BENCH_MISSES); do \
	  echo "bench miss: $$test"; \
	  $(BENCH_BUILD)/Vvqm_tb +test=$$test +period_ns=11.111 > $(BENCH_BUILD)/$$test.log 2>&1; \
	  grep "^BENCH" $(BENCH_BUILD)/$$test.log | tail -1; \
	  grep "^BENCH" $(BENCH_BUILD)/$$test.log | tail -1 | grep -qx "BENCH PASS" || status=1; \
	done; exit $$status
endif

# Sign-off checks that need only the sources
# The mutants rerun the bench for each mutant, so they get more jobs than a bench build.
FUNCTION_JOBS = 8
check-function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(FUNCTION_JOBS)

# Every check of a landing
check: check-function flow-ci scan-shift fourstate traffic path-groups-probe correlation-probe

# The whole sign-off
# The build goes through detailed-route violations, so that the sign-off's routing check judges the
# route, and the summary judges the global-route overflow against its limit. Every part runs whatever the
# parts before it gave. The summary lists them all and fails unless the build, the sign-off (SIGNOFF PASS)
# and every own check pass.
SIGNOFF_PARTS = build/signoff-parts

# Give SIGNOFF_ARGS=--record after a change that moves the main figures, so that every revision's
# run writes its rows of runs/signoff.csv
SIGNOFF_ARGS =
signoff:
	rm -rf $(SIGNOFF_PARTS) $(VIEWS)
	mkdir -p $(SIGNOFF_PARTS)
	-$(MAKE) --no-print-directory signoff-parts
	sh tests/signoff_summary.sh $(SIGNOFF_PARTS) $(OVERFLOW_REPORT) $(VIEWS) $(OVERFLOW_LIMIT)

# Run each part with its log and exit status
define signoff_part
	@echo "signoff: $(1)"
	@{ $(2); echo $$? > $(SIGNOFF_PARTS)/$(1).status; } 2>&1 | tee $(SIGNOFF_PARTS)/$(1).log
endef

signoff-parts:
	$(call signoff_part,built,$(MAKE) --no-print-directory -k views ACCEPT_ROUTE_VIOLATIONS=1)
	$(call signoff_part,sign-off,$(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS))
	$(call signoff_part,check-routed,$(MAKE) --no-print-directory check-routed ACCEPT_ROUTE_VIOLATIONS=1)
	$(call signoff_part,scan-shift,$(MAKE) --no-print-directory scan-shift SCAN_STAGE=6_final ACCEPT_ROUTE_VIOLATIONS=1)
	$(call signoff_part,fourstate,$(MAKE) --no-print-directory fourstate)
	$(call signoff_part,density,$(MAKE) --no-print-directory density ACCEPT_ROUTE_VIOLATIONS=1)
	$(call signoff_part,path-groups,$(MAKE) --no-print-directory path-groups ACCEPT_ROUTE_VIOLATIONS=1)
	$(call signoff_part,respin-built,rm -rf $(RESPIN_VIEWS) && $(MAKE) --no-print-directory respin-views respin-synth ACCEPT_ROUTE_VIOLATIONS=1)
	$(call signoff_part,respin-sign-off,$(SIGNOFF) run signoff/vqm_respin.toml $(SIGNOFF_ARGS))
	$(call signoff_part,respin-checks,$(MAKE) --no-print-directory respin-checks ACCEPT_ROUTE_VIOLATIONS=1)
