# Third stepping sources, bench and synthesis

# Third stepping: the respin with the window end sent again when a later scan extends it
REV3_BUILD = build/rev3
REV3_PATCHES = $(RESPIN_PATCHES) eco/resend.patch eco/resend_bench.patch
REV3_DESIGN = $(REV3_BUILD)/design.json
REV3_FLAG_SOURCES = tests/models/kit_cells.sv $(REV3_BUILD)/rtl/eco_const.sv $(REV3_BUILD)/rtl/clock_gate.sv \
  $(REV3_BUILD)/rtl/sync_bit.sv $(REV3_BUILD)/rtl/register_file.sv $(REV3_BUILD)/tb/refusal_flag_tb.sv

.PHONY: rev3-rtl rev3-bench rev3-synth rev3-spare-reach

# Patched copy of rtl/ and tb/, its bench list and design description
rev3-rtl:
	sh eco/respin_sources.sh $(REV3_BUILD) $(REV3_PATCHES)

$(eval $(call eco_bench_stamp,$(REV3_BUILD)/bench/inputs.sha256,rev3-rtl,$(ECO_BENCH_OPTIONS) --top-module vqm_tb,\
  $(REV3_BUILD)/vqm_bench.f $$$$(cat $(REV3_BUILD)/bench_files)))
$(eval $(call eco_bench_stamp,$(REV3_BUILD)/flag/inputs.sha256,rev3-rtl,$(ECO_BENCH_OPTIONS) --top-module refusal_flag_tb,\
  $(REV3_FLAG_SOURCES)))

$(REV3_BUILD)/bench/Vvqm_tb: $(REV3_BUILD)/bench/inputs.sha256
	verilator $(ECO_BENCH_OPTIONS) --top-module vqm_tb -Mdir $(REV3_BUILD)/bench -j $(BENCH_THREADS) \
	  -f $(REV3_BUILD)/vqm_bench.f

$(REV3_BUILD)/flag/Vrefusal_flag_tb: $(REV3_BUILD)/flag/inputs.sha256
	verilator $(ECO_BENCH_OPTIONS) --top-module refusal_flag_tb -Mdir $(REV3_BUILD)/flag -j $(BENCH_THREADS) \
	  $(REV3_FLAG_SOURCES)

# Every bench run and every bench miss of the base on the third stepping, then the refusal flag
rev3-bench: $(REV3_BUILD)/bench/Vvqm_tb $(REV3_BUILD)/flag/Vrefusal_flag_tb
	for test in $(BENCH_TESTS) $(BENCH_MISSES); do \
	  echo "rev3 bench: $$test"; \
	  $(REV3_BUILD)/bench/Vvqm_tb +test=$$test +period_ns=11.111 > $(REV3_BUILD)/bench/$$test.log 2>&1; \
	  grep "^BENCH" $(REV3_BUILD)/bench/$$test.log | tail -1 | grep -qx "BENCH PASS" || { tail -20 $(REV3_BUILD)/bench/$$test.log; exit 1; }; \
	  grep "^FIGURE" $(REV3_BUILD)/bench/$$test.log || true; \
	done
	echo "rev3 bench: refusal flag"
	$(REV3_BUILD)/flag/Vrefusal_flag_tb > $(REV3_BUILD)/flag/refusal_flag.log 2>&1; \
	  grep "^BENCH" $(REV3_BUILD)/flag/refusal_flag.log | tail -1 | grep -qx "BENCH PASS" || { tail -30 $(REV3_BUILD)/flag/refusal_flag.log; exit 1; }

# Synthesis of the third stepping's RTL, the reference of its equivalence checks
REV3_SYNTH = $(FLOW_BUILD)/synth_rev3
REV3_SYNTH_RESULT = $(FLOW_BUILD)/results/vqm/rev3/1_synth.v
rev3-synth: rev3-rtl
	@files=$$(python3 -c "import json; print(' '.join(json.load(open('$(REV3_DESIGN)'))['files']))"); \
	{ echo "QUEUES_PER_PORT=$(QUEUES_PER_PORT) $(SYNTH_TOOL)"; sha256sum $$files constraints/vqm_func.sdc tools/synth.tcl; } \
	  > $(REV3_SYNTH).sha256.new; \
	if cmp -s $(REV3_SYNTH).sha256.new $(REV3_SYNTH).sha256 && test -s $(REV3_SYNTH_RESULT); then \
	  rm $(REV3_SYNTH).sha256.new; echo "flow: synthesis of the third stepping is up to date"; \
	else \
	  echo "flow: synthesis of the third stepping's RTL"; \
	  mkdir -p $(FLOW_BUILD); \
	  FLOW_THREADS=$(RESPIN_THREADS) $(SYNTH_TOOL) tools/synth.tcl $(REV3_SYNTH) $(QUEUES_PER_PORT) constraints/vqm_func.sdc $$files \
	    > $(REV3_SYNTH).log 2>&1 || { tail -20 $(REV3_SYNTH).log; exit 1; }; \
	  mkdir -p $(dir $(REV3_SYNTH_RESULT)); cp $(REV3_SYNTH)/vqm.v $(REV3_SYNTH_RESULT); \
	  mv $(REV3_SYNTH).sha256.new $(REV3_SYNTH).sha256; \
	fi

# Free spare groups in reach of each port's logic on the respin layout, for the third stepping
REV3_SPARE_REACH = 140
rev3-spare-reach: $(RESPIN_RESULTS)/6_final.def
	mkdir -p $(REV3_BUILD)
	DESIGN_ODB=$(RESPIN_RESULTS)/6_final.odb SPARE_REACH=$(REV3_SPARE_REACH) REPORT_FILE=$(REV3_BUILD)/spare_reach.txt \
	  $(LAYOUT_TOOL) -exit flow/rev3_spare_reach.tcl > $(REV3_BUILD)/spare_reach.log 2>&1 \
	  || { tail -20 $(REV3_BUILD)/spare_reach.log; exit 1; }
	grep "rev3 spares" $(REV3_BUILD)/spare_reach.log
