#!/bin/bash
# Scan shift simulation of a netlist
# Usage: bash tests/scan/scan_shift.sh NETLIST CHAIN_REPORT BUILD_DIR THREADS "CELL_LIBERTY MACRO_LIBERTY.."
set -e -o pipefail
netlist=$1
report=$2
build=$3
threads=$4
libs=$5
mkdir -p "$build"

# Read the chain lengths that the stitching reported
echo "scan shift: chain lengths from $report"
lengths=$(sed -n 's/.*scan chains: chain \([0-9]*\) on [a-z_]*, \([0-9]*\) flops.*/\1 \2/p' "$report")
if [ "$(echo "$lengths" | wc -l)" -ne 9 ]; then
  echo "scan shift: the report does not give nine chains"
  echo "SCAN SHIFT FAIL"
  exit 1
fi
plusargs=$(echo "$lengths" | while read -r chain length; do printf "+chain%s=%s " "$chain" "$length"; done)
echo "scan shift: $plusargs"

# Check that the chains hold every scan flop of the netlist
flops=$(grep -c "^ *sg13g2_sdf[a-z0-9_]* " "$netlist" || true)
chained=$(echo "$lengths" | awk '{ sum += $2 } END { print sum }')
echo "scan shift: $flops scan flops in the netlist, $chained on the chains"
if [ "$flops" -ne "$chained" ]; then
  echo "SCAN SHIFT FAIL"
  exit 1
fi

# Write cell models from the Liberty, with the clock gate and tie cells left to the project's models
set -- $libs
cell_lib=$1
shift
echo "scan shift: cell models from $cell_lib"
yosys -q -p "read_liberty -ignore_miss_func $cell_lib; delete sg13g2_tiehi sg13g2_tielo; write_verilog -noattr $build/cells.v"
macro_reads=""
for lib in "$@"; do
  macro_reads="$macro_reads read_liberty -lib $lib;"
done
yosys -q -p "$macro_reads write_verilog -noattr -blackboxes $build/macros.v"

# Build the bench with the netlist
# The optimizer is held low, because the netlist is large and the run is short.
echo "scan shift: building"
rm -rf "$build/obj"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique --top-module scan_shift_tb -Mdir "$build/obj" -j "$threads" \
  -CFLAGS -O0 "$build/cells.v" "$build/macros.v" tests/models/kit_cells.sv "$netlist" tests/scan/scan_shift_tb.sv \
  > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "SCAN SHIFT FAIL"; exit 1; }

# Shift from a random start state
echo "scan shift: running"
timeout 120 "$build/obj/Vscan_shift_tb" +verilator+rand+reset+2 +verilator+seed+1 $plusargs 2>&1 | tee "$build/run.log"
grep -qx "SCAN SHIFT PASS" "$build/run.log"
