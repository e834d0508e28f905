#!/bin/bash
# Traffic bench cases
# Usage: bash tests/traffic/run_traffic.sh BUILD_DIR THREADS "CASES" SOURCES..
build=$1
threads=$2
cases=$3
shift 3
mkdir -p "$build"
failed=""

# Run each case in its own simulation, so that one that hangs or fails leaves the others their verdict
for name in $cases; do
  echo "traffic: case $name"
  start=$(date +%s)
  bash tools/simulate.sh "$build/$name.log" traffic_tb "$threads" "$@" +case="$name"
  status=$?
  grep -E "^(traffic|TRAFFIC)" "$build/$name.log" | grep -v "^traffic: case " | sed 's/^/  /'

  # Pass only on a clean exit with the bench's own verdict
  if [ "$status" -eq 0 ] && grep -qx "TRAFFIC PASS $name" "$build/$name.log"; then
    echo "traffic: case $name passed in $(( $(date +%s) - start )) s"
  else
    echo "traffic: case $name failed, exit status $status, log $build/$name.log"
    failed="$failed $name"
  fi
done

if [ -n "$failed" ]; then
  echo "TRAFFIC FAIL:$failed"
  exit 1
fi
echo "TRAFFIC PASS"
