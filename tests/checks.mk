# Vigevano-QM project checks

CHECKS_BUILD = build/scan
CHECKS_THREADS = 4

.PHONY: scan-shift fourstate

# Netlist with its chains, of the placement or of another stage (SCAN_STAGE=6_final)
SCAN_STAGE = 3_place
SCAN_NETLIST = $(CHECKS_BUILD)/vqm_$(SCAN_STAGE).v
CHAIN_REPORT = $(FLOW_BUILD)/logs/vqm/base/3_3_place_gp.log

$(SCAN_NETLIST): $(FLOW_RESULTS)/$(SCAN_STAGE).odb flow/scan_netlist.tcl
	mkdir -p $(CHECKS_BUILD)
	DESIGN_ODB=$< NETLIST_FILE=$@ $(LAYOUT_TOOL) -exit -threads $(CHECKS_THREADS) flow/scan_netlist.tcl \
	  > $(CHECKS_BUILD)/netlist.log 2>&1 || { tail -20 $(CHECKS_BUILD)/netlist.log; rm -f $@; exit 1; }
	grep "scan netlist" $(CHECKS_BUILD)/netlist.log

# Shift a sequence through every chain of the netlist
scan-shift: $(SCAN_NETLIST) tests/scan/scan_shift.sh tests/scan/scan_shift_tb.sv tests/models/kit_cells.sv
	bash tests/scan/scan_shift.sh $(SCAN_NETLIST) $(CHAIN_REPORT) $(CHECKS_BUILD)/shift_$(SCAN_STAGE) $(CHECKS_THREADS) "$(SLOW_LIBS)"

# Kit models of the macros, read with their functional view
SRAM_MODELS = $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v)
FOURSTATE_DEFINES =
FOURSTATE_SOURCES = $(SRAM_MODELS) tests/models/kit_cells.sv $(RTL_FILES) tests/fourstate/fourstate_tb.sv

# Reset the RTL from X and check that no control output stays unknown
fourstate: $(FOURSTATE_SOURCES)
	SIM_TOOL=$(SIM_TOOL) bash tools/fourstate.sh $(CHECKS_BUILD)/fourstate fourstate_tb $(CHECKS_THREADS) $(FOURSTATE_DEFINES) $(FOURSTATE_SOURCES)
