# Vigevano-QM metal-only respin on the base layout

RESPIN_RESULTS = $(FLOW_BUILD)/results/vqm/respin
RESPIN_LOGS = $(FLOW_BUILD)/logs/vqm/respin
RESPIN_REPORTS = $(FLOW_BUILD)/reports/vqm/respin
RESPIN_VIEWS = $(FLOW_BUILD)/views_respin
RESPIN_THREADS = 4
RESPIN_SPARE_LIMIT = 30
RESPIN_DESIGN = build/respin/design.json
KIT_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

# Run the stock flow's final steps on the respin variant
RESPIN_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) FLOW_VARIANT=respin \
  RESULTS_DIR=$(RESPIN_RESULTS) LOG_DIR=$(RESPIN_LOGS) REPORTS_DIR=$(RESPIN_REPORTS) \
  OBJECTS_DIR=$(FLOW_BUILD)/objects/vqm/respin OPENROAD_EXE=$(LAYOUT_TOOL_PATH) NUM_CORES=$(RESPIN_THREADS)

.PHONY: respin respin-synth respin-views respin-xor respin-xor-probe respin-spares respin-density respin-path-groups respin-checks respin-timing

respin: $(RESPIN_RESULTS)/6_final.gds

# First change: guard-band overhead 20 bytes and revision 0x02, by tie rewiring
$(eval $(call stage_stamp,respin_overhead,ACCEPT_ROUTE_VIOLATIONS=$(ACCEPT_ROUTE_VIOLATIONS) $(ECO_ROUTE_ARGS),flow/respin_overhead.tcl flow/respin_edits.tcl))

$(RESPIN_RESULTS)/6_eco_overhead.odb: $(FLOW_RESULTS)/6_final.def $(STAMPS)/respin_overhead.sha256
	@echo "flow: respin, guard-band overhead and revision"
	mkdir -p $(RESPIN_RESULTS) $(RESPIN_LOGS) $(RESPIN_REPORTS)
	RESPIN_START=$(FLOW_RESULTS)/6_final.odb RESPIN_RESULT=$@ RESPIN_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" RESPIN_CELLS=$(RESPIN_REPORTS)/overhead.cells \
	  $(LAYOUT_TOOL) -exit -threads $(RESPIN_THREADS) flow/respin_overhead.tcl > $(RESPIN_LOGS)/6_eco_overhead.log 2>&1 \
	  || { tail -20 $(RESPIN_LOGS)/6_eco_overhead.log; rm -f $@; exit 1; }
	grep "respin:" $(RESPIN_LOGS)/6_eco_overhead.log
	sh tools/route_violations.sh $(RESPIN_LOGS)/6_eco_overhead.log $(RESPIN_REPORTS)/overhead_violations.txt
	test "$(ACCEPT_ROUTE_VIOLATIONS)" = 1 || grep -qx "route_violations 0" $(RESPIN_REPORTS)/overhead_violations.txt \
	  || { rm -f $@; echo "flow: the respin route has violations"; exit 1; }

# Second change: sticky refusal flag from spare cells
# The flag's status write strobe is read from the base's synthesized netlist where the layout lost it.
$(eval $(call stage_stamp,respin_refusal_flag,ACCEPT_ROUTE_VIOLATIONS=$(ACCEPT_ROUTE_VIOLATIONS) $(ECO_ROUTE_ARGS),flow/respin_refusal_flag.tcl flow/respin_edits.tcl))

$(RESPIN_RESULTS)/6_eco_refusal_flag.odb: $(RESPIN_RESULTS)/6_eco_overhead.odb $(STAMPS)/respin_refusal_flag.sha256
	@echo "flow: respin, refusal flag"
	RESPIN_START=$< RESPIN_RESULT=$@ RESPIN_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" RESPIN_CELLS=$(RESPIN_REPORTS)/refusal_flag.cells \
	  RESPIN_SYNTH_NETLIST=$(FLOW_NETLIST) \
	  $(LAYOUT_TOOL) -exit -threads $(RESPIN_THREADS) flow/respin_refusal_flag.tcl > $(RESPIN_LOGS)/6_eco_refusal_flag.log 2>&1 \
	  || { tail -20 $(RESPIN_LOGS)/6_eco_refusal_flag.log; rm -f $@; exit 1; }
	grep "respin:" $(RESPIN_LOGS)/6_eco_refusal_flag.log
	sh tools/route_violations.sh $(RESPIN_LOGS)/6_eco_refusal_flag.log $(RESPIN_REPORTS)/refusal_flag_violations.txt
	test "$(ACCEPT_ROUTE_VIOLATIONS)" = 1 || grep -qx "route_violations 0" $(RESPIN_REPORTS)/refusal_flag_violations.txt \
	  || { rm -f $@; echo "flow: the respin route has violations"; exit 1; }

# Metal fill made again on the respin's routed layout, by the base's stage and rules
$(RESPIN_RESULTS)/6_1_fill.odb: $(RESPIN_RESULTS)/6_eco_refusal_flag.odb $(STAMPS)/fill.sha256
	@echo "flow: respin, metal fill"
	rm -f $@
	DESIGN_ODB=$< FILL_RULES="$(FILL_RULES)" FILL_COLUMN_RULES="$(FILL_COLUMN_RULES)" FILL_RESULT=$@ \
	  $(LAYOUT_TOOL) -exit -threads $(RESPIN_THREADS) flow/metal_fill.tcl > $(RESPIN_LOGS)/6_1_fill.log 2>&1 \
	  || { tail -20 $(RESPIN_LOGS)/6_1_fill.log; rm -f $@; exit 1; }
	grep "metal fill" $(RESPIN_LOGS)/6_1_fill.log
	cp $(FLOW_RESULTS)/6_final.sdc $(RESPIN_RESULTS)/6_1_fill.sdc

# Final report with extraction, the final DEF and netlist, and the merged GDS
$(RESPIN_RESULTS)/6_final.def: $(RESPIN_RESULTS)/6_1_fill.odb
	rm -f $(RESPIN_RESULTS)/6_final.*
	cp $(RESPIN_RESULTS)/6_1_fill.sdc $(RESPIN_RESULTS)/6_final.sdc
	$(RESPIN_FLOW) do-6_report

$(RESPIN_RESULTS)/6_final.odb $(RESPIN_RESULTS)/6_final.v: $(RESPIN_RESULTS)/6_final.def ;

$(RESPIN_RESULTS)/6_final.gds: $(RESPIN_RESULTS)/6_final.def flow/nofill_marks.py
	$(RESPIN_FLOW) do-gds
	$(PYTHON_EXE) flow/nofill_marks.py $@

# Synthesis of the patched RTL, the reference of the respin's equivalence checks
RESPIN_SYNTH = $(FLOW_BUILD)/synth_respin
respin-synth: respin-rtl
	@files=$$(python3 -c "import json; print(' '.join(json.load(open('$(RESPIN_DESIGN)'))['files']))"); \
	{ echo "QUEUES_PER_PORT=$(QUEUES_PER_PORT) $(SYNTH_TOOL)"; sha256sum $$files constraints/vqm_func.sdc tools/synth.tcl; } \
	  > $(RESPIN_SYNTH).sha256.new; \
	if cmp -s $(RESPIN_SYNTH).sha256.new $(RESPIN_SYNTH).sha256 && test -s $(RESPIN_RESULTS)/1_synth.v; then \
	  rm $(RESPIN_SYNTH).sha256.new; echo "flow: respin synthesis is up to date"; \
	else \
	  echo "flow: synthesis of the respin RTL"; \
	  FLOW_THREADS=$(RESPIN_THREADS) $(SYNTH_TOOL) tools/synth.tcl $(RESPIN_SYNTH) $(QUEUES_PER_PORT) constraints/vqm_func.sdc $$files \
	    > $(RESPIN_SYNTH).log 2>&1 || { tail -20 $(RESPIN_SYNTH).log; exit 1; }; \
	  mkdir -p $(RESPIN_RESULTS); cp $(RESPIN_SYNTH)/vqm.v $(RESPIN_RESULTS)/1_synth.v; \
	  mv $(RESPIN_SYNTH).sha256.new $(RESPIN_SYNTH).sha256; \
	fi

# Hand-off views of the respin, by the base's recipes on the respin's results
# The respin's final files are made above, so the inner make takes them as they are; the views are
# made afresh whenever those or the view scripts change.
respin-views: $(RESPIN_VIEWS)/views.done

$(RESPIN_VIEWS)/views.done: $(RESPIN_RESULTS)/6_final.def $(RESPIN_RESULTS)/6_final.gds $(STAMPS)/views.sha256
	rm -rf $(RESPIN_VIEWS)
	$(MAKE) --no-print-directory views FLOW_RESULTS=$(RESPIN_RESULTS) VIEWS=$(RESPIN_VIEWS) FLOW_THREADS=$(RESPIN_THREADS) \
	  -o $(RESPIN_RESULTS)/6_final.def -o $(RESPIN_RESULTS)/6_final.gds
	touch $@

# Layer-by-layer XOR of the respin against the base below Metal1
respin-xor: $(RESPIN_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.gds
	$(PYTHON_EXE) flow/check_respin_xor.py $(FLOW_RESULTS)/6_final.gds $(RESPIN_RESULTS)/6_final.gds $(KIT_LAYERS) \
	  $(RESPIN_REPORTS)/xor.txt $(RESPIN_THREADS)

# The same XOR on a respin GDS with one cell moved, which it must fail
respin-xor-probe: $(RESPIN_RESULTS)/6_final.gds $(FLOW_RESULTS)/6_final.gds
	$(PYTHON_EXE) tests/cases/moved_cell.py $(RESPIN_RESULTS)/6_final.gds $(RESPIN_RESULTS)/moved_cell.gds
	if $(PYTHON_EXE) flow/check_respin_xor.py $(FLOW_RESULTS)/6_final.gds $(RESPIN_RESULTS)/moved_cell.gds $(KIT_LAYERS) \
	  $(RESPIN_REPORTS)/xor_moved_cell.txt $(RESPIN_THREADS); then \
	  echo "respin: the XOR passed a GDS with a moved cell"; exit 1; \
	fi
	@echo "respin: the XOR fails on a GDS with a moved cell, as it must"

# Spare gates and flops that the changes use, under the limit
respin-spares: $(RESPIN_RESULTS)/6_final.def
	DESIGN_ODB=$(RESPIN_RESULTS)/6_final.odb SPARE_LIMIT=$(RESPIN_SPARE_LIMIT) \
	  SPARE_LISTS="$(RESPIN_REPORTS)/overhead.cells $(RESPIN_REPORTS)/refusal_flag.cells" \
	  $(LAYOUT_TOOL) -exit flow/check_respin_spares.tcl > $(RESPIN_LOGS)/spares.log 2>&1 \
	  || { grep "check respin spares" $(RESPIN_LOGS)/spares.log; exit 1; }
	grep "check respin spares" $(RESPIN_LOGS)/spares.log

# Density over the respin's own area
respin-density: $(RESPIN_RESULTS)/6_final.gds
	$(call density_table,$<)

# Worst slack of each path group of the respin's views, at zero like the base's
respin-path-groups: $(RESPIN_VIEWS)/views.done
	$(MAKE) --no-print-directory path-groups FLOW_RESULTS=$(RESPIN_RESULTS) VIEWS=$(RESPIN_VIEWS) \
	  FLOW_CHECKS=$(FLOW_BUILD)/checks_respin PATH_GROUP_REPORT=$(RESPIN_REPORTS)/path_groups.txt FLOW_THREADS=$(RESPIN_THREADS) \
	  -o $(RESPIN_RESULTS)/6_final.def -o $(RESPIN_RESULTS)/6_final.gds

# Every respin check of the project's own
respin-checks: respin-xor respin-spares respin-density respin-path-groups

# Slow-corner timing through every cell that the changes touch, on the base and on the respin
respin-timing: $(RESPIN_RESULTS)/6_final.def
	sed -n 's#.*respin: \(.*\)/[A-Za-z0-9_]* from .*#\1#p' $(RESPIN_LOGS)/6_eco_*.log | sort -u > $(RESPIN_REPORTS)/timing_cells.txt
	for variant in base respin; do \
	  DESIGN_ODB=$(FLOW_BUILD)/results/vqm/$$variant/6_final.odb SPEF_FILE=$(FLOW_BUILD)/results/vqm/$$variant/6_final.spef \
	    SDC_FILE=$(FLOW_BUILD)/results/vqm/$$variant/6_final.sdc LIB_FILES="$(SLOW_LIBS)" \
	    CELL_LIST=$(RESPIN_REPORTS)/timing_cells.txt REPORT_FILE=$(RESPIN_REPORTS)/timing_$$variant.txt \
	    $(LAYOUT_TOOL) -exit -threads $(RESPIN_THREADS) flow/respin_timing.tcl > $(RESPIN_LOGS)/timing_$$variant.log 2>&1 \
	    || { tail -20 $(RESPIN_LOGS)/timing_$$variant.log; exit 1; }; \
	  echo "respin timing: $$variant"; cat $(RESPIN_REPORTS)/timing_$$variant.txt; \
	done
