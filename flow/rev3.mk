# Vigevano-QM third stepping on the respin layout

REV3_RESULTS = $(FLOW_BUILD)/results/vqm/rev3
REV3_LOGS = $(FLOW_BUILD)/logs/vqm/rev3
REV3_REPORTS = $(FLOW_BUILD)/reports/vqm/rev3
REV3_VIEWS = $(FLOW_BUILD)/views_rev3
REV3_SPARE_LIMIT = 30
REV3_ALL_SPARE_LIMIT = 36
REV3_SPARE_LISTS = $(RESPIN_REPORTS)/overhead.cells $(RESPIN_REPORTS)/refusal_flag.cells $(REV3_REPORTS)/resend.cells

# Run the stock flow's final steps on the third stepping's variant
REV3_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=rev3 \
  RESULTS_DIR=$(REV3_RESULTS) LOG_DIR=$(REV3_LOGS) REPORTS_DIR=$(REV3_REPORTS) \
  OBJECTS_DIR=$(FLOW_BUILD)/objects/vqm/rev3 OPENROAD_EXE=$(LAYOUT_TOOL_PATH) NUM_CORES=$(RESPIN_THREADS)

.PHONY: rev3 rev3-views rev3-xor rev3-spares rev3-spares-probe rev3-scan-shift rev3-fourstate rev3-density rev3-path-groups rev3-checks rev3-timing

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
	DESIGN_ODB=$< FILL_RULES="$(FILL_RULES)" FILL_COLUMN_RULES="$(FILL_COLUMN_RULES)" FILL_RESULT=$@ \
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

# Layer-by-layer XOR of the third stepping against the base below Metal1
rev3-xor: $(REV3_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.gds
	$(PYTHON_EXE) flow/check_respin_xor.py $(FLOW_RESULTS)/6_final.gds $(REV3_RESULTS)/6_final.gds $(KIT_LAYERS) \
	  $(REV3_REPORTS)/xor.txt $(RESPIN_THREADS)

# Spare gates and flops in use: the change alone, then all three changes together
# The change alone leaves out the spares that the respin's lists hold. Its limit is the requirement's
# bar for one stepping. All three together may use the respin's 7 and the resend's 28.
rev3-spares: $(REV3_RESULTS)/6_final.def
	DESIGN_ODB=$(REV3_RESULTS)/6_final.odb SPARE_LIMIT=$(REV3_SPARE_LIMIT) SPARE_LISTS=$(REV3_REPORTS)/resend.cells \
	  SPARE_EARLIER="$(RESPIN_REPORTS)/overhead.cells $(RESPIN_REPORTS)/refusal_flag.cells" \
	  $(LAYOUT_TOOL) -exit flow/check_respin_spares.tcl > $(REV3_LOGS)/spares.log 2>&1 \
	  || { grep "check respin spares" $(REV3_LOGS)/spares.log; exit 1; }
	grep "check respin spares" $(REV3_LOGS)/spares.log
	DESIGN_ODB=$(REV3_RESULTS)/6_final.odb SPARE_LIMIT=$(REV3_ALL_SPARE_LIMIT) SPARE_LISTS="$(REV3_SPARE_LISTS)" \
	  $(LAYOUT_TOOL) -exit flow/check_respin_spares.tcl > $(REV3_LOGS)/spares_all.log 2>&1 \
	  || { grep "check respin spares" $(REV3_LOGS)/spares_all.log; exit 1; }
	grep "check respin spares" $(REV3_LOGS)/spares_all.log

# The change-alone count with one gate missing from the change's list, which it must fail
rev3-spares-probe: $(REV3_RESULTS)/6_final.def
	grep -v " tie$$" $(REV3_REPORTS)/resend.cells | sed '$$d' > $(REV3_REPORTS)/resend_short.cells
	if DESIGN_ODB=$(REV3_RESULTS)/6_final.odb SPARE_LIMIT=$(REV3_SPARE_LIMIT) SPARE_LISTS=$(REV3_REPORTS)/resend_short.cells \
	  SPARE_EARLIER="$(RESPIN_REPORTS)/overhead.cells $(RESPIN_REPORTS)/refusal_flag.cells" \
	  $(LAYOUT_TOOL) -exit flow/check_respin_spares.tcl > $(REV3_LOGS)/spares_probe.log 2>&1; then \
	  grep "check respin spares" $(REV3_LOGS)/spares_probe.log; echo "rev3: the spare count passed a list with a gate missing"; exit 1; \
	fi
	grep "check respin spares" $(REV3_LOGS)/spares_probe.log
	@echo "rev3: the spare count fails on a list with a gate missing, as it must"

# Shift through every chain of the third stepping's routed netlist
rev3-scan-shift: $(REV3_RESULTS)/6_final.def
	$(MAKE) --no-print-directory scan-shift SCAN_STAGE=6_final FLOW_RESULTS=$(REV3_RESULTS) CHECKS_BUILD=build/scan_rev3 \
	  -o $(REV3_RESULTS)/6_final.odb

# Reset the third stepping's RTL from X
rev3-fourstate: rev3-rtl
	@files=$$(python3 -c "import json; print(' '.join(json.load(open('$(REV3_DESIGN)'))['files']))"); \
	$(MAKE) --no-print-directory fourstate RTL_FILES="$$files" CHECKS_BUILD=build/scan_rev3 FOURSTATE_DEFINES=+define+VQM_REVISION=3

# Density over the third stepping's own area
rev3-density: $(REV3_RESULTS)/6_final.gds
	$(call density_table,$<)

# Worst slack of each path group of the third stepping's views, at zero like the base's
rev3-path-groups: $(REV3_VIEWS)/views.done
	$(MAKE) --no-print-directory path-groups FLOW_RESULTS=$(REV3_RESULTS) VIEWS=$(REV3_VIEWS) \
	  FLOW_CHECKS=$(FLOW_BUILD)/checks_rev3 PATH_GROUP_REPORT=$(REV3_REPORTS)/path_groups.txt FLOW_THREADS=$(RESPIN_THREADS) \
	  -o $(REV3_RESULTS)/6_final.def -o $(REV3_RESULTS)/6_final.gds

# Every check of the third stepping of the project's own
rev3-checks: rev3-xor rev3-spares rev3-scan-shift rev3-fourstate rev3-density rev3-path-groups

# Slow-corner timing through every cell that the change touches, on the respin and on the third stepping
rev3-timing: $(REV3_RESULTS)/6_final.def
	sed -n 's#.*respin: \(.*\)/[A-Za-z0-9_]* from .*#\1#p' $(REV3_LOGS)/6_eco_resend.log | sort -u > $(REV3_REPORTS)/timing_cells.txt
	for variant in respin rev3; do \
	  DESIGN_ODB=$(FLOW_BUILD)/results/vqm/$$variant/6_final.odb SPEF_FILE=$(FLOW_BUILD)/results/vqm/$$variant/6_final.spef \
	    SDC_FILE=$(FLOW_BUILD)/results/vqm/$$variant/6_final.sdc LIB_FILES="$(SLOW_LIBS)" \
	    CELL_LIST=$(REV3_REPORTS)/timing_cells.txt REPORT_FILE=$(REV3_REPORTS)/timing_$$variant.txt \
	    $(LAYOUT_TOOL) -exit -threads $(RESPIN_THREADS) flow/respin_timing.tcl > $(REV3_LOGS)/timing_$$variant.log 2>&1 \
	    || { tail -20 $(REV3_LOGS)/timing_$$variant.log; exit 1; }; \
	  echo "rev3 timing: $$variant"; cat $(REV3_REPORTS)/timing_$$variant.txt; \
	done
