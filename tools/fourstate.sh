#!/bin/bash
# Four-state simulation of a bench
# Usage: bash tools/fourstate.sh BUILD_DIR TOP THREADS SOURCES..
set -e -o pipefail
build=$1
top=$2
threads=$3
shift 3
simulator=${SIM_TOOL:-poppy}
mkdir -p "$build"

# Compile and run at once, in four states from X, with the macro models' functional view
echo "fourstate: $simulator sim, top $top, $# sources"
status=0
timeout 300 "$simulator" sim --top "$top" --timescale 1ns/1ps +define+FUNCTIONAL --seed 1 \
  --threads "$threads" --build-threads "$threads" "$@" 2>&1 | tee "$build/$top.log" || status=$?

# Pass only on a clean exit with the bench's own verdict
if [ "$status" -ne 0 ] || ! grep -qx "FOURSTATE PASS" "$build/$top.log"; then
  echo "fourstate: failed, exit status $status, log $build/$top.log"
  exit 1
fi
