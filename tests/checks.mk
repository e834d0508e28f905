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

# Traffic bench on the RTL of design.json, or on another tree's files (TRAFFIC_RTL="..")
TRAFFIC_RTL = $(RTL_FILES)
TRAFFIC_CASES = free_cells random cut_window line_rate_mix
TRAFFIC_BUILD = build/traffic
TRAFFIC_SOURCES = $(SRAM_MODELS) tests/models/kit_cells.sv $(TRAFFIC_RTL) tests/traffic/traffic_tb.sv

.PHONY: traffic traffic-verilator

# Run each traffic case in the simulator
traffic: $(TRAFFIC_SOURCES) tests/traffic/run_traffic.sh tools/simulate.sh
	SIM_TOOL=$(SIM_TOOL) bash tests/traffic/run_traffic.sh $(TRAFFIC_BUILD) $(CHECKS_THREADS) "$(TRAFFIC_CASES)" $(TRAFFIC_SOURCES)

# Build the traffic bench in Verilator and run each case
traffic-verilator: $(TRAFFIC_SOURCES)
	mkdir -p $(TRAFFIC_BUILD)/verilator
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	  --top-module traffic_tb -Mdir $(TRAFFIC_BUILD)/verilator -j $(CHECKS_THREADS) $(TRAFFIC_SOURCES) \
	  > $(TRAFFIC_BUILD)/verilator/build.log 2>&1 || { tail -20 $(TRAFFIC_BUILD)/verilator/build.log; exit 1; }
	status=0; for name in $(TRAFFIC_CASES); do \
	  $(TRAFFIC_BUILD)/verilator/Vtraffic_tb +case=$$name > $(TRAFFIC_BUILD)/verilator/$$name.log 2>&1; \
	  grep -m 10 "FAIL" $(TRAFFIC_BUILD)/verilator/$$name.log; \
	  grep -qx "TRAFFIC PASS $$name" $(TRAFFIC_BUILD)/verilator/$$name.log && echo "traffic: case $$name passed" || { echo "traffic: case $$name failed"; status=1; }; \
	done; exit $$status
