#!/bin/sh
# Equivalence of the placed netlist with the RTL
# Usage: tools/equivalence.sh PLACED_ODB STAGES_DIR QUEUES_PER_PORT|default "LIBERTY FILES" RTL FILES..
set -e
odb=$1
stages=$2
queues=$3
libs=$4
shift 4

# Work in the real folder, with the inputs one folder below: the checker refuses links and inputs beside the job
mkdir -p build/flow/eq
work=$(realpath build/flow/eq)
rm -rf "$work/in"
mkdir -p "$work/in"

# Reference from the RTL at the synthesized queue count, without the chain outputs that the RTL ties low
echo "equivalence: reference from the RTL"
lib_args=""
for lib in $libs; do
  lib_args="$lib_args --lib $lib"
done
parameters=""
if [ "$queues" != default ]; then
  parameters="-G QUEUES_PER_PORT=$queues"
fi
gatesyn ref --top vqm $parameters $lib_args --remove-port scan_out -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"

# Placed netlist, likewise without the chain outputs
echo "equivalence: placed netlist"
DESIGN_ODB=$(realpath "$odb") NETLIST_FILE="$work/in/placed.v" laypnr -exit tools/eq_netlist.tcl > "$work/netlist.log" 2>&1
cp -r "$stages" "$work/in/stages"

# Job with the Liberty files of this run
liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done)
sed "s|LIBERTY_FILES|${liberty%, }|" tools/equivalence.yaml > "$work/job.yaml"

echo "equivalence: proving"
cd "$work"
eqcheck --config job.yaml
