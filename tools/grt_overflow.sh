#!/bin/sh
# Global-route overflow from the router's log
# Usage: sh tools/grt_overflow.sh GRT_LOG REPORT
log=$1
report=$2

# Main route: the total of the router's last final congestion table
main=$(awk '/Final congestion report/ { table = 1 } table && /^Total/ { total = $NF; table = 0 } END { print total }' "$log")

# End of stage: the congestion report of the stage's last global route, if that route left congestion
# Each route names its report file, and the router writes it only when congestion remains.
last=$(sed -n 's/^global_route .*-congestion_report_file \([^ ]*\).*/\1/p' "$log" | tail -1)
written=$(awk -v file="$last" '$0 ~ /^global_route / && index($0, file) { seen = 1; wrote = 0 } seen && $1 == "wrote" && $2 == file { wrote = 1 } END { print wrote + 0 }' "$log")
if [ -z "$main" ] || [ -z "$last" ]; then
  echo "flow: no global-route overflow found in $log"
  exit 1
fi
if [ "$written" -eq 1 ]; then
  if [ ! -r "$last" ]; then
    echo "flow: cannot read the congestion report $last"
    exit 1
  fi
  stage=$(sed -n 's/.*congestion:\([0-9]*\).*/\1/p' "$last" | awk '{ sum += $1 } END { print sum + 0 }')
else
  stage=0
fi

# Write the report and show it
{
  echo "overflow_tracks $stage"
  echo "overflow_main_route_tracks $main"
  echo "congestion_report $last"
} > "$report"
echo "flow: global-route overflow $stage tracks at the end of the stage, $main tracks after the main route"
