# Flow timing against the sign-off's, endpoint by endpoint

.PHONY: correlation correlation-probe

# The sign-off's output folder and the routed layout that it signed off
SIGNOFF_OUT ?= build/signoff/vqm
CORRELATION_ODB ?= $(FLOW_RESULTS)/6_final.odb
CORRELATION = $(FLOW_BUILD)/correlation
CORRELATION_THREADS = 4
CORRELATION_LIMIT = 0.03
CORRELATION_LIBS_slow = $(VIEW_LIBS_slow)
CORRELATION_LIBS_fast = $(VIEW_LIBS_fast)
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_fast = fast_1p32V_m40C

# Parasitics with the metal fill left out, as the sign-off extracts, and counted, as the hand-off views
$(CORRELATION)/parasitics_unfilled_%.spef: $(CORRELATION_ODB) flow/corner_parasitics.tcl $(TIMING_SCRIPTS)
	mkdir -p $(CORRELATION)
	DESIGN_ODB=$(CORRELATION_ODB) CORNER=$* VIEW_FILE=$(abspath $@) TECH_LEF=$(KIT_TECH_LEF) RCX_RULES=$(KIT_RCX_RULES) LEAVE_OUT_FILL=1 \
	  $(LAYOUT_TOOL) -exit -threads $(CORRELATION_THREADS) flow/corner_parasitics.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; rm -f $@; exit 1; }

$(CORRELATION)/parasitics_filled_%.spef: $(CORRELATION_ODB) flow/corner_parasitics.tcl $(TIMING_SCRIPTS)
	mkdir -p $(CORRELATION)
	DESIGN_ODB=$(CORRELATION_ODB) CORNER=$* VIEW_FILE=$(abspath $@) TECH_LEF=$(KIT_TECH_LEF) RCX_RULES=$(KIT_RCX_RULES) \
	  $(LAYOUT_TOOL) -exit -threads $(CORRELATION_THREADS) flow/corner_parasitics.tcl > $(basename $@).log 2>&1 \
	  || { tail -20 $(basename $@).log; rm -f $@; exit 1; }

# Every endpoint's worst slack of one reading, mode and corner
# Each session holds one corner and reads the project's constraints, as the sign-off does.
define correlation_slacks
$(CORRELATION)/slacks_$(1)_$(2)_$(3).tsv: $(CORRELATION)/parasitics_$(1)_$(3).spef constraints/vqm_$(2).sdc \
  flow/endpoint_slacks.tcl flow/corner_timing.tcl flow/timing_settings.tcl flow/path_group_rule.tcl tools/layout_timing.tcl
	DESIGN_ODB=$(CORRELATION_ODB) LIB_FILES="$(CORRELATION_LIBS_$(3))" SPEF_FILE=$$< SDC_FILE=constraints/vqm_$(2).sdc \
	  REPORT_FILE=$$@ $(LAYOUT_TOOL) -exit -threads $(CORRELATION_THREADS) flow/endpoint_slacks.tcl > $$(basename $$@).log 2>&1 \
	  || { tail -20 $$(basename $$@).log; rm -f $$@; exit 1; }
	grep "endpoint slacks" $$(basename $$@).log
endef
$(foreach reading,unfilled filled,$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(eval $(call correlation_slacks,$(reading),$(mode),$(corner))))))

# Arguments of the table for one reading
correlation_modes = $(foreach mode,func shift,--mode $(mode) \
  $(SIGNOFF_OUT)/timing/$(mode)/$(SIGNOFF_CORNER_slow)/sta.tsv $(CORRELATION)/slacks_$(1)_$(mode)_slow.tsv \
  $(SIGNOFF_OUT)/timing/$(mode)/$(SIGNOFF_CORNER_fast)/sta.tsv $(CORRELATION)/slacks_$(1)_$(mode)_fast.tsv)

# Compare both readings with the sign-off
# Without the fill the flow must agree within the limit on every listed endpoint. With it, what
# remains is the fill, which the sign-off leaves out.
correlation: $(foreach reading,unfilled filled,$(foreach mode,func shift,$(foreach corner,slow fast,\
  $(CORRELATION)/slacks_$(reading)_$(mode)_$(corner).tsv)))
	@echo "correlation: fill left out, as the sign-off extracts"
	python3 flow/correlation.py --limit $(CORRELATION_LIMIT) $(call correlation_modes,unfilled) \
	  > $(CORRELATION)/unfilled.txt || { cat $(CORRELATION)/unfilled.txt; exit 1; }
	cat $(CORRELATION)/unfilled.txt
	@echo "correlation: fill counted, as in the hand-off views"
	python3 flow/correlation.py $(call correlation_modes,filled) \
	  > $(CORRELATION)/filled.txt || { cat $(CORRELATION)/filled.txt; exit 1; }
	cat $(CORRELATION)/filled.txt

# The same on a cut-short file and on a file that lacks an endpoint, which it must refuse
correlation-probe:
	mkdir -p $(FLOW_CHECKS)
	if python3 flow/correlation.py --mode func tests/cases/signoff_slacks.tsv tests/cases/truncated_slacks.tsv \
	  tests/cases/signoff_slacks.tsv tests/cases/truncated_slacks.tsv 2> $(FLOW_CHECKS)/correlation_probe.log; then \
	  echo "correlation: passed a cut-short file"; exit 1; \
	fi
	grep "no end line, the file is cut short" $(FLOW_CHECKS)/correlation_probe.log
	if python3 flow/correlation.py --mode func tests/cases/signoff_slacks.tsv tests/cases/missing_endpoint_slacks.tsv \
	  tests/cases/signoff_slacks.tsv tests/cases/missing_endpoint_slacks.tsv 2> $(FLOW_CHECKS)/correlation_probe.log; then \
	  echo "correlation: passed a file without one endpoint"; exit 1; \
	fi
	grep "endpoints missing on the flow side" $(FLOW_CHECKS)/correlation_probe.log
	@echo "correlation: refused a cut-short file and a missing endpoint, as it must"
