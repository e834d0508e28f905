#!/bin/bash
# One simulator run of a bench
# Usage: bash tools/simulate.sh LOG TOP THREADS ARGS..
set -o pipefail
log=$1
top=$2
threads=$3
shift 3
simulator=${SIM_TOOL:-poppy}
mkdir -p "$(dirname "$log")"

# Compile and run at once, with the macro models' functional view
# The simulator's exit status is passed on, so 1 means a $error, a $fatal or a failed assertion.
timeout 300 "$simulator" sim --top "$top" --timescale 1ns/1ps +define+FUNCTIONAL --seed 1 \
  --threads "$threads" --build-threads "$threads" "$@" > "$log" 2>&1
status=$?
if [ "$status" -eq 124 ]; then
  echo "simulate: $top stopped after 300 s" >> "$log"
fi
exit "$status"
