# Vigevano-QM respin: the base sources with the ECO patches

RESPIN_BUILD = build/respin
# Order matters: the bench patches expect both RTL changes
RESPIN_PATCHES = eco/overhead.patch eco/refusal_flag.patch eco/overhead_bench.patch eco/refusal_flag_bench.patch
RESPIN_FLAG_SOURCES = tests/models/kit_cells.sv $(RESPIN_BUILD)/rtl/eco_const.sv $(RESPIN_BUILD)/rtl/clock_gate.sv \
  $(RESPIN_BUILD)/rtl/sync_bit.sv $(RESPIN_BUILD)/rtl/register_file.sv $(RESPIN_BUILD)/tb/refusal_flag_tb.sv

.PHONY: respin-rtl respin-bench respin-bench-misses

# Patched copy of rtl/ and tb/, its bench list and design description
# Always redone, so that a patch that no longer applies to the base stops every respin target.
respin-rtl:
	sh eco/respin_sources.sh $(RESPIN_BUILD) $(RESPIN_PATCHES)

# Compiler options of the patched benches
ECO_BENCH_OPTIONS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style

# Stamp of a patched bench's inputs: its options, the compiler's version and the content of its sources
# The stamp follows the patches on every call but is rewritten only when a line changes, so the bench
# is compiled again only then, and a patch that no longer applies still stops the bench.
# Arguments: stamp, step that writes the sources, options, source files
define eco_bench_stamp
$(1): $(2)
	@mkdir -p $$(dir $$@)
	@{ echo "$(3)"; verilator --version; sha256sum $(4); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco: inputs of $$(@D) changed"; fi
endef

# Each bench reads the files that its bench list names, listed in bench_files by the sources script
$(eval $(call eco_bench_stamp,$(RESPIN_BUILD)/bench/inputs.sha256,respin-rtl,$(ECO_BENCH_OPTIONS) --top-module vqm_tb,\
  $(RESPIN_BUILD)/vqm_bench.f $$$$(cat $(RESPIN_BUILD)/bench_files)))
$(eval $(call eco_bench_stamp,$(RESPIN_BUILD)/flag/inputs.sha256,respin-rtl,$(ECO_BENCH_OPTIONS) --top-module refusal_flag_tb,\
  $(RESPIN_FLAG_SOURCES)))

$(RESPIN_BUILD)/bench/Vvqm_tb: $(RESPIN_BUILD)/bench/inputs.sha256
	verilator $(ECO_BENCH_OPTIONS) --top-module vqm_tb -Mdir $(RESPIN_BUILD)/bench -j $(BENCH_THREADS) \
	  -f $(RESPIN_BUILD)/vqm_bench.f

$(RESPIN_BUILD)/flag/Vrefusal_flag_tb: $(RESPIN_BUILD)/flag/inputs.sha256
	verilator $(ECO_BENCH_OPTIONS) --top-module refusal_flag_tb -Mdir $(RESPIN_BUILD)/flag -j $(BENCH_THREADS) \
	  $(RESPIN_FLAG_SOURCES)

# Every bench run on the respin, then the refusal flag against clearing writes clock by clock
respin-bench: $(RESPIN_BUILD)/bench/Vvqm_tb $(RESPIN_BUILD)/flag/Vrefusal_flag_tb
	for test in $(BENCH_TESTS); do \
	  echo "respin bench: $$test"; \
	  $(RESPIN_BUILD)/bench/Vvqm_tb +test=$$test +period_ns=11.111 > $(RESPIN_BUILD)/bench/$$test.log 2>&1; \
	  grep "^BENCH" $(RESPIN_BUILD)/bench/$$test.log | tail -1 | grep -qx "BENCH PASS" || { tail -20 $(RESPIN_BUILD)/bench/$$test.log; exit 1; }; \
	  grep "^FIGURE" $(RESPIN_BUILD)/bench/$$test.log || true; \
	done
	echo "respin bench: refusal flag"
	$(RESPIN_BUILD)/flag/Vrefusal_flag_tb > $(RESPIN_BUILD)/flag/refusal_flag.log 2>&1; \
	  grep "^BENCH" $(RESPIN_BUILD)/flag/refusal_flag.log | tail -1 | grep -qx "BENCH PASS" || { tail -30 $(RESPIN_BUILD)/flag/refusal_flag.log; exit 1; }

# Bench misses of the base on the respin, which has them too (exits non-zero while they fail)
respin-bench-misses: $(RESPIN_BUILD)/bench/Vvqm_tb
	status=0; for test in $(BENCH_MISSES); do \
	  echo "respin bench miss: $$test"; \
	  $(RESPIN_BUILD)/bench/Vvqm_tb +test=$$test +period_ns=11.111 > $(RESPIN_BUILD)/bench/$$test.log 2>&1; \
	  grep "^BENCH" $(RESPIN_BUILD)/bench/$$test.log | tail -1; \
	  grep "^BENCH" $(RESPIN_BUILD)/bench/$$test.log | tail -1 | grep -qx "BENCH PASS" || status=1; \
	done; exit $$status
