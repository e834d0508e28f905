# Vigevano-QM project checks

CHECKS_BUILD = build/scan
CHECKS_THREADS = 4

.PHONY: scan-shift fourstate

# Placed netlist with its chains
SCAN_NETLIST = $(CHECKS_BUILD)/vqm_placed.v
CHAIN_REPORT = $(FLOW_BUILD)/logs/vqm/base/3_3_place_gp.log

$(SCAN_NETLIST): $(FLOW_RESULTS)/3_place.odb flow/scan_netlist.tcl
	mkdir -p $(CHECKS_BUILD)
	DESIGN_ODB=$< NETLIST_FILE=$@ $(LAYOUT_TOOL) -exit -threads $(CHECKS_THREADS) flow/scan_netlist.tcl \
	  > $(CHECKS_BUILD)/netlist.log 2>&1 || { tail -20 $(CHECKS_BUILD)/netlist.log; rm -f $@; exit 1; }
	grep "scan netlist" $(CHECKS_BUILD)/netlist.log

# Shift a sequence through every chain of the placed netlist
scan-shift: $(SCAN_NETLIST) tests/scan/scan_shift.sh tests/scan/scan_shift_tb.sv tests/models/kit_cells.sv
	bash tests/scan/scan_shift.sh $(SCAN_NETLIST) $(CHAIN_REPORT) $(CHECKS_BUILD)/shift $(CHECKS_THREADS) "$(SLOW_LIBS)"
