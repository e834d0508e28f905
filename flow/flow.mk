# Vigevano-QM synthesis and layout targets

FLOW_ROOT := $(abspath .)
FLOW_BUILD = $(FLOW_ROOT)/build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/vqm/base
FLOW_NETLIST = $(FLOW_RESULTS)/1_synth.v
# Thread counts
# Placement up to the global route gives the same result only at the same thread count, so it keeps
# its own. The layout of the present base was synthesized at 8 threads, placed at 4 and routed at 14.
SYNTH_THREADS = 8
PLACE_THREADS = 4
FLOW_THREADS = 14
FLOW_CHECKS = $(FLOW_BUILD)/checks
include flow/views.mk

# Liberty and scripts of every timing of the routed layout
# The sign-off times the standard cells with the platform's Liberty (revision 0.1.3), where the layout
# up to the repair on the routed wires reads the kit's own copy (0.1.4). That copy reads core paths up
# to 0.28 ns slower at the slow corner, which leaves the layout room. The ECO, the hand-off views and
# every check of the routed layout take the sign-off's cells, and OpenROAD's extraction with the
# sign-off's settings (runs/correlation.rst).
SIGNOFF_CELL_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
TIMING_SCRIPTS = flow/timing_settings.tcl flow/rcx_extraction.tcl flow/rcx_parasitics.tcl flow/extraction.tcl tools/layout_timing.tcl
KIT_TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
KIT_RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
QUEUES_PER_PORT ?= default

# Run the stock flow on the project's netlist
# The copied netlist and constraints count as old, so the stock flow never synthesizes again.
STOCK_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_BUILD) \
  RESULTS_DIR=$(FLOW_RESULTS) LOG_DIR=$(FLOW_BUILD)/logs/vqm/base \
  REPORTS_DIR=$(FLOW_BUILD)/reports/vqm/base OBJECTS_DIR=$(FLOW_BUILD)/objects/vqm/base \
  OPENROAD_EXE=$(LAYOUT_TOOL_PATH) NUM_CORES=$(FLOW_THREADS) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: synth synth-sizes floorplan place cts grt track-blockage feed-points route eco fill final gds views view-transitions view-transitions-probe density density-map path-groups path-groups-probe check-clock check-placed check-floorplan check-routed equivalence placed-timing placed-congestion placed-image routed-image early flow-ci

# Content stamps of the stages
# The build folder can outlive a checkout, so a stage is redone when the content of its inputs or its
# settings change, whatever the file dates. A stamp is rewritten only when its content changes.
STAMPS = $(FLOW_BUILD)/stamps
.PHONY: FORCE
FORCE:

define stage_stamp
$(STAMPS)/$(1).sha256: FORCE
	@mkdir -p $(STAMPS)
	@{ echo "$(2)"; sha256sum $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "flow: inputs of $(1) changed"; fi
endef

# Synthesis, redone when the sources or the queue count change
synth: $(FLOW_NETLIST)

$(eval $(call stage_stamp,synth,QUEUES_PER_PORT=$(QUEUES_PER_PORT) $(SYNTH_TOOL),$(RTL_FILES) constraints/vqm_func.sdc tools/synth.tcl))

$(FLOW_NETLIST): $(STAMPS)/synth.sha256
	@echo "flow: synthesis, QUEUES_PER_PORT $(QUEUES_PER_PORT)"
	FLOW_THREADS=$(SYNTH_THREADS) $(SYNTH_TOOL) tools/synth.tcl $(FLOW_BUILD)/synth $(QUEUES_PER_PORT) constraints/vqm_func.sdc $(RTL_FILES)
	mkdir -p $(FLOW_RESULTS)
	rm -f $(FLOW_RESULTS)/1_synth.* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_*
	cp $(FLOW_BUILD)/synth/vqm.v $@
	cp $@ $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/vqm_func.sdc $(FLOW_RESULTS)/1_2_yosys.sdc

# Cell counts at each queue count
synth-sizes:
	mkdir -p $(FLOW_BUILD)/sizes
	for queues in 4 5 6 7 8; do \
	  echo "flow: synthesis at QUEUES_PER_PORT $$queues"; \
	  $(SYNTH_TOOL) tools/synth.tcl $(FLOW_BUILD)/sizes/q$$queues $$queues constraints/vqm_func.sdc $(RTL_FILES) \
	    > $(FLOW_BUILD)/sizes/q$$queues.log 2>&1 || exit 1; \
	  cat $(FLOW_BUILD)/sizes/q$$queues/size.txt; \
	done

# Floorplan and placement, redone when a setting or hook changes
FLOW_HOOKS = flow/config.mk flow/views.mk flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/tracks.tcl \
  flow/fastroute.tcl flow/rows.tcl flow/pdn.tcl flow/spares.tcl flow/scan_chains.tcl flow/port_buffers.tcl

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

place: $(FLOW_RESULTS)/3_place.odb

$(eval $(call stage_stamp,floorplan,$(FLOW_HOME) $(LAYOUT_TOOL_PATH),$(FLOW_HOOKS)))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_NETLIST) $(STAMPS)/floorplan.sha256
	$(STOCK_FLOW) NUM_CORES=$(PLACE_THREADS) do-1_synth do-floorplan

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb
	$(STOCK_FLOW) NUM_CORES=$(PLACE_THREADS) do-place

# Clock tree, with the constraints read again behind it
cts: $(FLOW_RESULTS)/4_cts.odb

$(eval $(call stage_stamp,cts,,flow/post_cts.tcl flow/macro_clocks.tcl flow/shift_mode.tcl constraints/vqm_shift.sdc))

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/cts.sha256
	$(STOCK_FLOW) NUM_CORES=$(PLACE_THREADS) do-cts

# Global route, which stops when its overflow passes the limit
# The router's capacity already leaves out the tracks that the grid, the via stacks, the macros and the
# keep-out close, so no layer keeps a reserve and the overflow foretells the detailed route. The main
# line routed clean at 44 tracks, and an earlier floorplan that left 57,402 violations stood at 3,677,
# so the limit of 500 tracks lies between them with room on both sides (runs/grt_reserves.rst). The
# router finishes with the overflow so that it can be counted. ACCEPT_ROUTE_VIOLATIONS=1 lets an
# overflowing global route and a detailed route with violations through to the GDS, for a diagnostic
# run only.
ACCEPT_ROUTE_VIOLATIONS ?= 0
OVERFLOW_LIMIT = 500
GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export GLOBAL_ROUTE_ARGS

grt: $(FLOW_RESULTS)/5_1_grt.odb

# Route again when the limit or ACCEPT_ROUTE_VIOLATIONS changes, so that an accepted overflow never passes a later gate
# The overflow in tracks at the end of the stage is written to a report, and the stage fails above the limit.
OVERFLOW_REPORT = $(FLOW_BUILD)/reports/vqm/base/grt_overflow.txt
$(eval $(call stage_stamp,grt,ACCEPT_ROUTE_VIOLATIONS=$(ACCEPT_ROUTE_VIOLATIONS) OVERFLOW_LIMIT=$(OVERFLOW_LIMIT) $(GLOBAL_ROUTE_ARGS),flow/global_route.tcl flow/shift_mode.tcl constraints/vqm_shift.sdc))

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/grt.sha256
	rm -f $(OVERFLOW_REPORT)
	$(STOCK_FLOW) NUM_CORES=$(PLACE_THREADS) do-5_1_grt
	sh tools/grt_overflow.sh $(FLOW_BUILD)/logs/vqm/base/5_1_grt.log $(OVERFLOW_REPORT)
	test "$(ACCEPT_ROUTE_VIOLATIONS)" = 1 || awk -v limit=$(OVERFLOW_LIMIT) \
	  '$$1 == "overflow_tracks" { seen = 1; over = $$2 > limit } END { exit !(seen && !over) }' $(OVERFLOW_REPORT) \
	  || { rm -f $@; echo "flow: the global-route overflow is over the limit of $(OVERFLOW_LIMIT) tracks"; exit 1; }

# Blocked routing tracks by layer, cause and area, which the layer reserves are judged against
track-blockage: $(FLOW_RESULTS)/5_1_grt.odb
	DESIGN_ODB=$< REPORT_FILE=$(FLOW_BUILD)/reports/vqm/base/track_blockage.txt \
	  $(LAYOUT_TOOL) -exit flow/track_blockage.tcl > $(FLOW_BUILD)/logs/vqm/base/track_blockage.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/vqm/base/track_blockage.log; exit 1; }
	column -t $(FLOW_BUILD)/reports/vqm/base/track_blockage.txt

# Detailed route with antenna repair and the repair on extracted wires
# The route stops on any violation that the router leaves, unless ACCEPT_ROUTE_VIOLATIONS=1.
route: $(FLOW_RESULTS)/5_route.odb

VIOLATION_REPORT = $(FLOW_BUILD)/reports/vqm/base/route_violations.txt
$(eval $(call stage_stamp,route,ACCEPT_ROUTE_VIOLATIONS=$(ACCEPT_ROUTE_VIOLATIONS),flow/post_route.tcl flow/extraction.tcl))

$(FLOW_RESULTS)/5_2_route_repair.odb: $(FLOW_RESULTS)/5_1_grt.odb $(STAMPS)/route.sha256
	rm -f $(VIOLATION_REPORT)
	$(STOCK_FLOW) do-5_2_route
	sh tools/route_violations.sh $(FLOW_BUILD)/logs/vqm/base/5_2_route.log $(VIOLATION_REPORT)
	test "$(ACCEPT_ROUTE_VIOLATIONS)" = 1 || grep -qx "route_violations 0" $(VIOLATION_REPORT) \
	  || { rm -f $(FLOW_RESULTS)/5_2_route.odb; echo "flow: the detailed route has violations"; exit 1; }
	mv $(FLOW_RESULTS)/5_2_route.odb $@

# Fill cells in the routed layout
# The repair on extracted wires is the last change before the metal fill, and the ECO follows the fill.
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_2_route_repair.odb
	cp $< $@

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route.odb
	$(STOCK_FLOW) do-5_3_fillcell do-5_route do-5_route.sdc

# Metal fill on Metal1 to TopMetal1 by the kit's fill rules, around the PLL keep-out
# The fill lies in the database, so that the GDS is streamed from it and the routing trace sees it.
# TopMetal2 stays the chip's.
fill: $(FLOW_RESULTS)/6_0_fill.odb

FILL_RULES = flow/fill_strips.json flow/fill_squares.json
FILL_COLUMN_RULES = flow/fill_column_strips.json flow/fill_column_squares.json
FILL_SCRIPTS = flow/metal_fill.tcl flow/fill_layers.tcl
export FILL_RULES FILL_COLUMN_RULES
$(eval $(call stage_stamp,fill,,$(FILL_SCRIPTS) $(FILL_RULES) $(FILL_COLUMN_RULES)))

$(FLOW_RESULTS)/6_0_fill.odb: $(FLOW_RESULTS)/5_route.odb $(STAMPS)/fill.sha256
	@echo "flow: metal fill"
	rm -f $@
	DESIGN_ODB=$< FILL_RESULT=$@ \
	  $(LAYOUT_TOOL) -exit -threads $(FLOW_THREADS) flow/metal_fill.tcl > $(FLOW_BUILD)/logs/vqm/base/6_0_fill.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/logs/vqm/base/6_0_fill.log; rm -f $@; exit 1; }
	grep "metal fill" $(FLOW_BUILD)/logs/vqm/base/6_0_fill.log

# ECO on the filled layout, timed as the sign-off times it but with the fill counted
# The BIST distribution of a flop that keeps less than BIST_TREE_SLACK is built anew. Cells that drive
# a pin within LIMIT_MARGIN percent of its slew or capacitance limit are made larger, so that the fill
# laid again behind a later step cannot push such a pin over, and setup is repaired to ECO_SETUP_MARGIN
# and hold to ECO_HOLD_MARGIN, in rounds. Hold takes one HOLD_DELAY_CELL on each late pin.
# The margins leave room for the respin and the third stepping, whose changes moved no path group by
# more than 0.007 ns. The ECO lays the fill again behind each step and is held to no route violation
# like the route above.
eco: $(FLOW_RESULTS)/6_1_fill.odb

ECO_LOG = $(FLOW_BUILD)/logs/vqm/base/6_1_eco.log
ECO_REPORT = $(FLOW_BUILD)/reports/vqm/base/eco.txt
ECO_SETUP_MARGIN = 0.05
ECO_HOLD_MARGIN = 0.01
ECO_ROUNDS = 2
BIST_TREE_SLACK = 1.0
BIST_TRUNK_CELL = sg13g2_buf_16
BIST_MACRO_CELL = sg13g2_buf_4
BIST_GROUP_REACH = 600
HOLD_DELAY_CELL = sg13g2_buf_1
HOLD_SETUP_ROOM = 1.0
FILL_REACH = 20
LIMIT_MARGIN = 3
LIMIT_MOVE = 20
CLOCK_REACH = 300
CLOCK_WIRE = 800
ECO_SETTINGS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUNDS=$(ECO_ROUNDS) \
  BIST_TREE_SLACK=$(BIST_TREE_SLACK) BIST_TRUNK_CELL=$(BIST_TRUNK_CELL) BIST_MACRO_CELL=$(BIST_MACRO_CELL) BIST_GROUP_REACH=$(BIST_GROUP_REACH) \
  HOLD_DELAY_CELL=$(HOLD_DELAY_CELL) HOLD_SETUP_ROOM=$(HOLD_SETUP_ROOM) FILL_REACH=$(FILL_REACH) \
  LIMIT_MARGIN=$(LIMIT_MARGIN) LIMIT_MOVE=$(LIMIT_MOVE) CLOCK_REACH=$(CLOCK_REACH) CLOCK_WIRE=$(CLOCK_WIRE)
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ROUNDS BIST_TREE_SLACK BIST_TRUNK_CELL BIST_MACRO_CELL BIST_GROUP_REACH \
  HOLD_DELAY_CELL HOLD_SETUP_ROOM FILL_REACH LIMIT_MARGIN LIMIT_MOVE CLOCK_REACH CLOCK_WIRE
$(eval $(call stage_stamp,eco,$(ECO_SETTINGS) ACCEPT_ROUTE_VIOLATIONS=$(ACCEPT_ROUTE_VIOLATIONS) $(SIGNOFF_CELL_LIB),flow/eco.tcl \
  $(FILL_SCRIPTS) $(FILL_RULES) $(FILL_COLUMN_RULES) $(TIMING_SCRIPTS) flow/corner_parasitics.tcl flow/corner_constraints.tcl \
  flow/config.mk constraints/vqm_func.sdc constraints/vqm_shift.sdc))

# Constraints of each mode at one corner of the filled layout, for the ECO's scenes
ECO_CONSTRAINTS = $(FLOW_BUILD)/objects/vqm/base/eco_constraints
define eco_constraints
	DESIGN_ODB=$(FLOW_RESULTS)/6_0_fill.odb CORNER=$(1) VIEW_FILE=$(ECO_CONSTRAINTS)/vqm_$(1).spef \
	  TECH_LEF=$(KIT_TECH_LEF) RCX_RULES=$(KIT_RCX_RULES) \
	  $(LAYOUT_TOOL) -exit -threads $(FLOW_THREADS) flow/corner_parasitics.tcl > $(ECO_CONSTRAINTS)/vqm_$(1)_spef.log 2>&1 \
	  || { tail -20 $(ECO_CONSTRAINTS)/vqm_$(1)_spef.log; exit 1; }
	for mode in func shift; do \
	  DESIGN_ODB=$(FLOW_RESULTS)/6_0_fill.odb LIB_FILES="$(VIEW_LIBS_$(1))" SPEF_FILE=$(ECO_CONSTRAINTS)/vqm_$(1).spef \
	    SDC_FILE=constraints/vqm_$$mode.sdc VIEW_FILE=$(ECO_CONSTRAINTS)/vqm_$${mode}_$(1).sdc \
	    $(LAYOUT_TOOL) -exit -threads $(FLOW_THREADS) flow/corner_constraints.tcl > $(ECO_CONSTRAINTS)/vqm_$${mode}_$(1).log 2>&1 \
	    || { tail -20 $(ECO_CONSTRAINTS)/vqm_$${mode}_$(1).log; exit 1; }; \
	done
endef

$(FLOW_RESULTS)/6_1_fill.odb: $(FLOW_RESULTS)/6_0_fill.odb $(STAMPS)/eco.sha256
	@echo "flow: ECO on the filled layout"
	rm -rf $@ $(ECO_REPORT) $(ECO_CONSTRAINTS)
	mkdir -p $(ECO_CONSTRAINTS)
	$(call eco_constraints,slow)
	$(call eco_constraints,fast)
	ECO_REPORT=$(ECO_REPORT) ECO_CONSTRAINTS=$(ECO_CONSTRAINTS) $(STOCK_FLOW) run RUN_SCRIPT=$(FLOW_ROOT)/flow/eco.tcl \
	  RUN_LOG_NAME_STEM=6_1_eco SLOW_LIB_FILES="$(VIEW_LIBS_slow)" FAST_LIB_FILES="$(VIEW_LIBS_fast)" > /dev/null
	test -s $@ || { tail -20 $(ECO_LOG); echo "flow: the ECO wrote no layout"; exit 1; }
	grep "eco:" $(ECO_LOG)
	test "$(ACCEPT_ROUTE_VIOLATIONS)" = 1 || grep -q "eco: route violations 0$$" $(ECO_LOG) \
	  || { rm -f $@; echo "flow: the ECO route has violations"; exit 1; }
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc

# Final report with extraction, the final DEF and netlist, and the merged GDS
# Extraction refuses a layout with shorts. With ACCEPT_ROUTE_VIOLATIONS=1 the build then goes on to the GDS
# with the database, DEF and netlist that the report wrote ahead of extraction, and without a SPEF.
final: $(FLOW_RESULTS)/6_final.def

$(eval $(call stage_stamp,final,,flow/final_names.tcl flow/extraction.tcl))

$(FLOW_RESULTS)/6_final.def: $(FLOW_RESULTS)/6_1_fill.odb $(STAMPS)/final.sha256
	rm -f $(FLOW_RESULTS)/6_final.*
	$(STOCK_FLOW) do-6_final.sdc do-6_report || { test "$(ACCEPT_ROUTE_VIOLATIONS)" = 1 && test -s $(FLOW_RESULTS)/6_final.odb \
	  && test -s $@ && test -s $(FLOW_RESULTS)/6_final.v \
	  && echo "flow: the final report failed after writing the layout, so there is no SPEF (ACCEPT_ROUTE_VIOLATIONS=1)"; }

$(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.v: $(FLOW_RESULTS)/6_final.def ;

gds: $(FLOW_RESULTS)/6_final.gds

# The GDS carries no-fill marks over the die less the keep-out, so that the chip's fill leaves the
# block's own fill and cells alone
$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.def flow/nofill_marks.py
	$(STOCK_FLOW) do-gds
	$(PYTHON_EXE) flow/nofill_marks.py $@

# Hand-off views: GDS, abstract LEF, netlist, and the Liberty and SPEF of each corner, constraints of each mode
# Each corner's SPEF is extracted with the kit's rules, their capacitance scaled as sign-off scales it.
# Each corner's timing view is written in a session of its own, from its own SPEF, since with several
# corners loaded the fast view takes the slow clock-to-output.
VIEWS = $(FLOW_BUILD)/views
VIEW_CORNERS = slow typ fast
VIEW_MODES = func shift
VIEW_LIBS_slow = $(SIGNOFF_CELL_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(filter-out %/sg13g2_stdcell_slow_1p08V_125C.lib,$(SLOW_LIBS))
VIEW_LIBS_typ = $(SIGNOFF_CELL_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(filter-out %/sg13g2_stdcell_typ_1p20V_25C.lib,$(TYP_LIBS))
VIEW_LIBS_fast = $(SIGNOFF_CELL_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter-out %/sg13g2_stdcell_fast_1p32V_m40C.lib,$(FAST_LIBS))
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/vqm_$(corner).spef)
VIEW_FILES = $(addprefix $(VIEWS)/vqm,.gds .lef .v $(foreach corner,$(VIEW_CORNERS),_$(corner).spef _$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),_$(mode).sdc))

views: $(VIEW_FILES)

$(VIEWS)/vqm.gds: $(FLOW_RESULTS)/6_final.gds
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/vqm.v: $(FLOW_RESULTS)/6_final.def
	mkdir -p $(VIEWS)
	test -s $(FLOW_RESULTS)/6_final.v || { echo "flow: the final report wrote no 6_final.v"; exit 1; }
	cp $(FLOW_RESULTS)/6_final.v $@

$(eval $(call stage_stamp,views,$(SIGNOFF_CELL_LIB),flow/timing_view.tcl flow/abstract_view.tcl flow/views.mk flow/corner_parasitics.tcl \
  flow/mode_constraints.tcl $(TIMING_SCRIPTS)))

$(VIEWS)/vqm_%.spef: $(FLOW_RESULTS)/6_final.def $(STAMPS)/views.sha256
	@echo "flow: parasitics at the $* corner"
	mkdir -p $(VIEWS)
	DESIGN_ODB=$(FLOW_RESULTS)/6_final.odb CORNER=$* VIEW_FILE=$@ TECH_LEF=$(KIT_TECH_LEF) RCX_RULES=$(KIT_RCX_RULES) \
	  $(LAYOUT_TOOL) -exit -threads $(FLOW_THREADS) flow/corner_parasitics.tcl > $(VIEWS)/vqm_$*_spef.log 2>&1 \
	  || { tail -20 $(VIEWS)/vqm_$*_spef.log; rm -f $@; exit 1; }
	grep "corner parasitics" $(VIEWS)/vqm_$*_spef.log

# Hand-off constraints of each mode, read on the routed layout behind the tree
# vqm_func.sdc and vqm_shift.sdc are the files for the chip. The timing views are written from
# 6_views.sdc, the functional file less its set_driving_cell lines, which name the slow library and
# would count a driver into every arc of the model.
$(VIEWS)/vqm_%.sdc: constraints/vqm_%.sdc $(VIEW_SPEFS) $(FLOW_RESULTS)/6_final.def $(STAMPS)/views.sha256
	@echo "flow: constraints of the $* mode"
	DESIGN_ODB=$(FLOW_RESULTS)/6_final.odb SDC_FILE=$< VIEW_FILE=$@ \
	  SLOW_LIB_FILES="$(VIEW_LIBS_slow)" TYP_LIB_FILES="$(VIEW_LIBS_typ)" FAST_LIB_FILES="$(VIEW_LIBS_fast)" \
	  SLOW_SPEF=$(VIEWS)/vqm_slow.spef TYP_SPEF=$(VIEWS)/vqm_typ.spef FAST_SPEF=$(VIEWS)/vqm_fast.spef \
	  $(LAYOUT_TOOL) -exit -threads $(FLOW_THREADS) flow/mode_constraints.tcl > $(VIEWS)/vqm_$*_sdc.log 2>&1 \
	  || { tail -20 $(VIEWS)/vqm_$*_sdc.log; rm -f $@; exit 1; }
	grep "mode constraints" $(VIEWS)/vqm_$*_sdc.log

$(FLOW_RESULTS)/6_views.sdc: $(VIEWS)/vqm_func.sdc
	grep -v "^set_driving_cell" $< > $@

$(VIEWS)/vqm_%.lib: $(FLOW_RESULTS)/6_views.sdc $(VIEWS)/vqm_%.spef $(STAMPS)/views.sha256
	@echo "flow: timing view at the $* corner"
	DESIGN_ODB=$(FLOW_RESULTS)/6_final.odb SDC_FILE=$< SPEF_FILE=$(VIEWS)/vqm_$*.spef \
	  LIB_FILES="$(VIEW_LIBS_$*)" CORNER=$* VIEW_FILE=$@ \
	  $(LAYOUT_TOOL) -exit -threads $(FLOW_THREADS) flow/timing_view.tcl > $(VIEWS)/vqm_$*.log 2>&1 \
	  || { tail -20 $(VIEWS)/vqm_$*.log; rm -f $@; exit 1; }

$(VIEWS)/vqm.lef: $(FLOW_RESULTS)/6_final.def $(STAMPS)/views.sha256
	@echo "flow: abstract view"
	mkdir -p $(VIEWS)
	DESIGN_ODB=$(FLOW_RESULTS)/6_final.odb VIEW_FILE=$@ \
	  $(LAYOUT_TOOL) -exit -threads $(FLOW_THREADS) flow/abstract_view.tcl > $(VIEWS)/vqm_lef.log 2>&1 \
	  || { tail -20 $(VIEWS)/vqm_lef.log; rm -f $@; exit 1; }
	grep "abstract view" $(VIEWS)/vqm_lef.log

# Worst output transition of each port group in the three timing views, at the constraints' output load
VIEW_OUTPUT_LOAD = 0.010
view-transitions:
	python3 flow/output_transitions.py $(VIEW_OUTPUT_LOAD) $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/vqm_$(corner).lib)

# The same on a view that lacks one output's transition table, which it must refuse
view-transitions-probe:
	mkdir -p $(FLOW_CHECKS)
	if python3 flow/output_transitions.py $(VIEW_OUTPUT_LOAD) tests/cases/missing_transition.lib \
	  2> $(FLOW_CHECKS)/transitions_probe.log; then \
	  echo "output transitions: passed a view without a transition table"; exit 1; \
	fi
	grep "reg_ack has no transition table" $(FLOW_CHECKS)/transitions_probe.log
	@echo "output transitions: refused a view without a transition table, as it must"

# Density of each layer of the GDS over the die, and in 800 um windows over the block's own area
# The first table holds the die to the kit's rules, which the chip's fill settles. The second gives
# each window over the die less the keep-out in steps of 200 um, on the block's part of it alone, and
# fails on any Metal1 to Metal5 window outside the kit's window limits, since the no-fill marks keep
# the chip's fill off the block (doc/integration.rst). DENSITY_GDS gives another revision's GDS.
DENSITY_GDS = $(FLOW_RESULTS)/6_final.gds
DENSITY_THREADS = 4
define density_table
	$(PYTHON_EXE) flow/density_table.py $(1) $(DENSITY_THREADS) $(dir $(1))density_windows.json > $(dir $(1))density.txt \
	  || { cat $(dir $(1))density.txt; exit 1; }
	cat $(dir $(1))density.txt
endef

density: $(DENSITY_GDS)
	$(call density_table,$(DENSITY_GDS))

# Picture of Metal2 density near the keep-out corner in 25 um tiles, a panel for each GDS given
DENSITY_MAP_GDS = $(FLOW_RESULTS)/6_final.gds
DENSITY_MAP_AREA = 1195.36 0 2595.36 1000 25
density-map: $(DENSITY_MAP_GDS)
	$(PYTHON_EXE) flow/density_map.py 10/0 10/22 $(DENSITY_MAP_AREA) $(FLOW_BUILD)/metal2_corner.ppm $(DENSITY_MAP_GDS)
	convert $(FLOW_BUILD)/metal2_corner.ppm $(FLOW_BUILD)/metal2_corner.png

# Worst setup and hold of each path group at every corner and mode, on the hand-off views
# The views' parasitics come from the filled layout, so they count the metal fill. Each of the eight
# lines of a corner and mode (setup and hold of four groups) must meet zero slack.
PATH_GROUP_FILES = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(FLOW_CHECKS)/path_groups_$(mode)_$(corner).txt))
PATH_GROUP_REPORT = $(FLOW_BUILD)/reports/vqm/base/path_groups.txt

path-groups: $(PATH_GROUP_FILES)
	cat $^ > $(PATH_GROUP_REPORT)
	cat $(PATH_GROUP_REPORT)
	awk -v expected=$$(( 8 * $(words $(PATH_GROUP_FILES)) )) -f flow/check_path_groups.awk $(PATH_GROUP_REPORT)

# The same check on a report with a miss and on one cut short, which it must fail
# The report with a miss is release 1.4's at the slow corner in func, with the BIST write at -0.094 ns.
path-groups-probe:
	if awk -v expected=8 -f flow/check_path_groups.awk tests/cases/path_groups_miss.txt; then \
	  echo "path groups: passed a report with a miss"; exit 1; \
	fi
	if head -5 tests/cases/path_groups_miss.txt | sed 's/-0.094/ 0.094/' | awk -v expected=8 -f flow/check_path_groups.awk; then \
	  echo "path groups: passed a report cut short"; exit 1; \
	fi
	@echo "path groups: refused a miss and a report cut short, as it must"

$(FLOW_CHECKS)/path_groups_%.txt: $(VIEW_FILES) flow/path_groups.tcl flow/corner_timing.tcl flow/path_group_rule.tcl $(TIMING_SCRIPTS)
	mkdir -p $(FLOW_CHECKS)
	DESIGN_ODB=$(FLOW_RESULTS)/6_final.odb LIB_FILES="$(VIEW_LIBS_$(word 2,$(subst _, ,$*)))" \
	  SPEF_FILE=$(VIEWS)/vqm_$(word 2,$(subst _, ,$*)).spef SDC_FILE=$(VIEWS)/vqm_$(word 1,$(subst _, ,$*)).sdc \
	  MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) REPORT_FILE=$@ \
	  $(LAYOUT_TOOL) -exit -threads $(FLOW_THREADS) flow/path_groups.tcl > $(FLOW_CHECKS)/path_groups_$*.log 2>&1 \
	  || { tail -20 $(FLOW_CHECKS)/path_groups_$*.log; rm -f $@; exit 1; }

# Feed points of the chip's TopMetal2 straps on the block's TopMetal1 straps, for the sign-off's power sources
# The chip's grid is stated in doc/integration.rst. Copy the written table into the [power] table of signoff/vqm.toml.
FEED_STRAP_PITCH = 300
FEED_STRAP_WIDTH = 10
FEED_VDD_OFFSET = 150
feed-points: $(FLOW_RESULTS)/2_floorplan.odb
	DESIGN_ODB=$< STRAP_PITCH=$(FEED_STRAP_PITCH) STRAP_WIDTH=$(FEED_STRAP_WIDTH) VDD_OFFSET=$(FEED_VDD_OFFSET) \
	  FEED_FILE=$(FLOW_BUILD)/feed_points.toml $(LAYOUT_TOOL) -exit flow/feed_points.tcl
	@echo "flow: feed points written to $(FLOW_BUILD)/feed_points.toml"

# Passed checks are kept until a check script, its settings or the design's sources change in content
CHECK_INPUTS = flow/check_clock.tcl flow/check_placed.tcl flow/check_floorplan.tcl flow/layout_checks.tcl flow/config.mk \
  constraints/vqm_func.sdc constraints/vqm_shift.sdc tools/equivalence.sh tools/equivalence.yaml tools/eq_netlist.tcl
$(eval $(call stage_stamp,checks,QUEUES_PER_PORT=$(QUEUES_PER_PORT),$(CHECK_INPUTS) $(RTL_FILES)))

# Clock tree checks: SRAM clocks ahead of their capture flops, spare flops on leaves, fanout
check-clock: $(FLOW_CHECKS)/clock.ok

$(FLOW_CHECKS)/clock.ok: $(FLOW_RESULTS)/4_cts.odb $(STAMPS)/checks.sha256
	mkdir -p $(FLOW_CHECKS)
	DESIGN_ODB=$< LIB_FILES="$(SLOW_LIBS)" SDC_FILE=$(FLOW_RESULTS)/4_cts.sdc \
	  $(LAYOUT_TOOL) -exit -threads $(FLOW_THREADS) flow/check_clock.tcl > $(FLOW_CHECKS)/clock.log 2>&1 \
	  || { grep "check clock" $(FLOW_CHECKS)/clock.log; exit 1; }
	grep "check clock" $(FLOW_CHECKS)/clock.log
	touch $@

# Checks after placement
check-placed: $(FLOW_CHECKS)/placed.ok

$(FLOW_CHECKS)/placed.ok: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/checks.sha256
	mkdir -p $(FLOW_CHECKS)
	for mode in func shift; do \
	  DESIGN_ODB=$< LIB_FILES="$(SLOW_LIBS)" SDC_FILE=$(FLOW_ROOT)/constraints/vqm_$$mode.sdc CHECK_DIR=$(FLOW_CHECKS) \
	    $(LAYOUT_TOOL) -exit -threads $(FLOW_THREADS) flow/check_placed.tcl > $(FLOW_CHECKS)/placed_$$mode.log 2>&1 \
	    || { tail -40 $(FLOW_CHECKS)/placed_$$mode.log; exit 1; }; \
	  tail -1 $(FLOW_CHECKS)/placed_$$mode.log; \
	done
	touch $@

check-floorplan: $(FLOW_CHECKS)/floorplan.ok

$(FLOW_CHECKS)/floorplan.ok: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/checks.sha256
	mkdir -p $(FLOW_CHECKS)
	DESIGN_ODB=$< OUTLINE_FILE=$(FLOW_BUILD)/reports/vqm/base/outline.txt FLOW_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	  $(LAYOUT_TOOL) -exit flow/check_floorplan.tcl > $(FLOW_CHECKS)/floorplan.log 2>&1 \
	  || { grep "check floorplan" $(FLOW_CHECKS)/floorplan.log | tail -40; exit 1; }
	grep "check floorplan" $(FLOW_CHECKS)/floorplan.log
	touch $@

# Layout targets of the routed design, run afresh every time
# The output transition budget is the one that the constraints set on every output (doc/plan.rst),
# read at the slow corner with the specified load on sign-off's extraction.
OUTPUT_TRANSITION_BUDGET = 1.0
check-routed: $(FLOW_RESULTS)/6_final.def
	mkdir -p $(FLOW_CHECKS)
	DESIGN_ODB=$(FLOW_RESULTS)/6_final.odb OUTLINE_FILE=$(FLOW_BUILD)/reports/vqm/base/outline.txt \
	  $(LAYOUT_TOOL) -exit -threads $(FLOW_THREADS) flow/check_routed.tcl > $(FLOW_CHECKS)/routed.log 2>&1 \
	  || { grep "check routed" $(FLOW_CHECKS)/routed.log | tail -40; exit 1; }
	grep "check routed" $(FLOW_CHECKS)/routed.log
	DESIGN_ODB=$(FLOW_RESULTS)/6_final.odb SDC_FILE=$(FLOW_ROOT)/constraints/vqm_func.sdc LIB_FILES="$(VIEW_LIBS_slow)" \
	  TECH_LEF=$(KIT_TECH_LEF) RCX_RULES=$(KIT_RCX_RULES) CHECK_DIR=$(FLOW_CHECKS) TRANSITION_BUDGET=$(OUTPUT_TRANSITION_BUDGET) \
	  $(LAYOUT_TOOL) -exit -threads $(FLOW_THREADS) flow/check_output_transition.tcl > $(FLOW_CHECKS)/routed_transition.log 2>&1 \
	  || { grep "check routed" $(FLOW_CHECKS)/routed_transition.log | tail -40; exit 1; }
	grep "check routed" $(FLOW_CHECKS)/routed_transition.log

# Equivalence of the placed netlist with the RTL
equivalence: $(FLOW_CHECKS)/equivalence.ok

$(FLOW_CHECKS)/equivalence.ok: $(FLOW_RESULTS)/3_place.odb $(STAMPS)/checks.sha256
	mkdir -p $(FLOW_CHECKS)
	sh tools/equivalence.sh $< $(FLOW_BUILD)/synth/stages $(QUEUES_PER_PORT) "$(SLOW_LIBS)" $(RTL_FILES)
	touch $@

# Early sign-off of the placed design
early: $(FLOW_RESULTS)/3_place.def
	signoff run signoff/vqm.toml --early $<

# Flow of every landing
flow-ci: check-placed check-floorplan equivalence early

# Slow-corner timing of the placed design
placed-timing: $(FLOW_RESULTS)/3_place.odb
	DESIGN_ODB=$< LIB_FILES="$(SLOW_LIBS)" SDC_FILE=$(FLOW_ROOT)/constraints/vqm_func.sdc \
	  REPORT_FILE=$(FLOW_BUILD)/reports/vqm/base/placed_timing.txt \
	  $(LAYOUT_TOOL) -exit -threads $(FLOW_THREADS) flow/report_timing.tcl

# Global route of the placed design, for its overflow
placed-congestion: $(FLOW_RESULTS)/3_place.odb
	DESIGN_ODB=$< LIB_FILES="$(SLOW_LIBS)" REPORT_FILE=$(FLOW_BUILD)/reports/vqm/base/placed_congestion.rpt \
	  $(LAYOUT_TOOL) -exit -threads $(FLOW_THREADS) flow/report_congestion.tcl \
	  > $(FLOW_BUILD)/logs/vqm/base/placed_congestion.log 2>&1
	grep -i "overflow" $(FLOW_BUILD)/logs/vqm/base/placed_congestion.log | tail -12

# Layout picture from the placed DEF
placed-image: $(FLOW_RESULTS)/3_place.def
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  SC_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef ADDITIONAL_LEFS="$(MACRO_LEFS)" \
	  DEF_FILE=$< IMAGE_FILE=$(FLOW_BUILD)/vqm_placed_full.png openroad -exit -no_init flow/image.tcl
	convert $(FLOW_BUILD)/vqm_placed_full.png -resize 720x -colors 32 $(FLOW_BUILD)/vqm_placed.png

$(FLOW_RESULTS)/3_place.def: $(FLOW_RESULTS)/3_place.odb
	RESULTS_DIR=$(FLOW_RESULTS) STAGE=3_place $(LAYOUT_TOOL) -exit flow/write_def.tcl

# Layout picture from the final DEF, with its wires
routed-image: $(FLOW_RESULTS)/6_final.def
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
	  SC_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef ADDITIONAL_LEFS="$(MACRO_LEFS)" \
	  DEF_FILE=$< IMAGE_FILE=$(FLOW_BUILD)/vqm_routed_full.png IMAGE_WIRES=1 openroad -exit -no_init flow/image.tcl
	convert $(FLOW_BUILD)/vqm_routed_full.png -resize 720x -colors 32 $(FLOW_BUILD)/vqm_routed.png
