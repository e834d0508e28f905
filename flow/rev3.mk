# Vigevano-QM third stepping on the respin layout

REV3_RESULTS = $(FLOW_BUILD)/results/vqm/rev3
REV3_LOGS = $(FLOW_BUILD)/logs/vqm/rev3
REV3_REPORTS = $(FLOW_BUILD)/reports/vqm/rev3
REV3_VIEWS = $(FLOW_BUILD)/views_rev3

# Run the stock flow's final steps on the third stepping's variant
REV3_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=rev3 \
  RESULTS_DIR=$(REV3_RESULTS) LOG_DIR=$(REV3_LOGS) REPORTS_DIR=$(REV3_REPORTS) \
  OBJECTS_DIR=$(FLOW_BUILD)/objects/vqm/rev3 OPENROAD_EXE=$(LAYOUT_TOOL_PATH) NUM_CORES=$(RESPIN_THREADS)

.PHONY: rev3 rev3-views

rev3: $(REV3_RESULTS)/6_final.gds

# Window end sent again after a late step, and revision 0x03, from spare cells on the respin layout
$(eval $(call stage_stamp,rev3_resend,ACCEPT_ROUTE_VIOLATIONS=$(ACCEPT_ROUTE_VIOLATIONS) $(ECO_ROUTE_ARGS) REACH=$$(REV3_SPARE_REACH),flow/rev3_resend.tcl flow/respin_edits.tcl))

$(REV3_RESULTS)/6_eco_resend.odb: $(RESPIN_RESULTS)/6_final.def $(STAMPS)/rev3_resend.sha256
	@echo "flow: third stepping, window-end resend and revision"
	mkdir -p $(REV3_RESULTS) $(REV3_LOGS) $(REV3_REPORTS)
	REV3_START=$(RESPIN_RESULTS)/6_final.odb REV3_RESULT=$@ REV3_CELLS=$(REV3_REPORTS)/resend.cells \
	  RESPIN_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" SPARE_REACH=$(REV3_SPARE_REACH) \
	  $(LAYOUT_TOOL) -exit -threads $(RESPIN_THREADS) flow/rev3_resend.tcl > $(REV3_LOGS)/6_eco_resend.log 2>&1 \
	  || { tail -20 $(REV3_LOGS)/6_eco_resend.log; rm -f $@; exit 1; }
	grep "rev3:\|respin:" $(REV3_LOGS)/6_eco_resend.log
	sh tools/route_violations.sh $(REV3_LOGS)/6_eco_resend.log $(REV3_REPORTS)/resend_violations.txt
	test "$(ACCEPT_ROUTE_VIOLATIONS)" = 1 || grep -qx "route_violations 0" $(REV3_REPORTS)/resend_violations.txt \
	  || { rm -f $@; echo "flow: the third stepping's route has violations"; exit 1; }

# Metal fill made again on the edited layout, by the base's stage and rules
$(REV3_RESULTS)/6_1_fill.odb: $(REV3_RESULTS)/6_eco_resend.odb $(STAMPS)/fill.sha256
	@echo "flow: third stepping, metal fill"
	rm -f $@
	DESIGN_ODB=$< FILL_RULES="$(FILL_RULES)" FILL_RESULT=$@ \
	  $(LAYOUT_TOOL) -exit -threads $(RESPIN_THREADS) flow/metal_fill.tcl > $(REV3_LOGS)/6_1_fill.log 2>&1 \
	  || { tail -20 $(REV3_LOGS)/6_1_fill.log; rm -f $@; exit 1; }
	grep "metal fill" $(REV3_LOGS)/6_1_fill.log
	cp $(FLOW_RESULTS)/6_final.sdc $(REV3_RESULTS)/6_1_fill.sdc

# Final report with extraction, the final DEF and netlist, and the merged GDS
$(REV3_RESULTS)/6_final.def: $(REV3_RESULTS)/6_1_fill.odb
	rm -f $(REV3_RESULTS)/6_final.*
	cp $(REV3_RESULTS)/6_1_fill.sdc $(REV3_RESULTS)/6_final.sdc
	$(REV3_FLOW) do-6_report

$(REV3_RESULTS)/6_final.odb $(REV3_RESULTS)/6_final.v: $(REV3_RESULTS)/6_final.def ;

$(REV3_RESULTS)/6_final.gds: $(REV3_RESULTS)/6_final.def flow/nofill_marks.py
	$(REV3_FLOW) do-gds
	$(PYTHON_EXE) flow/nofill_marks.py $@

# Hand-off views of the third stepping, by the base's recipes on its results
rev3-views: $(REV3_VIEWS)/views.done

$(REV3_VIEWS)/views.done: $(REV3_RESULTS)/6_final.def $(REV3_RESULTS)/6_final.gds $(STAMPS)/views.sha256
	rm -rf $(REV3_VIEWS)
	$(MAKE) --no-print-directory views FLOW_RESULTS=$(REV3_RESULTS) VIEWS=$(REV3_VIEWS) FLOW_THREADS=$(RESPIN_THREADS) \
	  -o $(REV3_RESULTS)/6_final.def -o $(REV3_RESULTS)/6_final.gds
	touch $@
