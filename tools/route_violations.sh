#!/bin/sh
# Detailed-route violations from the router's log
# Usage: sh tools/route_violations.sh ROUTE_LOG REPORT
log=$1
report=$2

# Take the count of the router's last iteration
count=$(sed -n 's/.*Number of violations = \([0-9]*\).*/\1/p' "$log" | tail -1)
if [ -z "$count" ]; then
  echo "flow: no detailed-route violation count found in $log"
  exit 1
fi

# Write the report and show it
echo "route_violations $count" > "$report"
echo "flow: the detailed route leaves $count violations"
