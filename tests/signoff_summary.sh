#!/bin/sh
# Summary of a sign-off run
# Usage: sh tests/signoff_summary.sh PARTS_DIR OVERFLOW_REPORT VIEWS_DIR OVERFLOW_LIMIT
parts=$1
overflow_report=$2
views=$3
overflow_limit=$4
failed=0
view_files="vqm.gds vqm.lef vqm.v vqm_slow.lib vqm_typ.lib vqm_fast.lib vqm_slow.spef vqm_typ.spef vqm_fast.spef vqm_func.sdc vqm_shift.sdc"

# Give a part's outcome from its recorded exit status; a part without one did not run
outcome() {
  if [ "$(cat "$parts/$1.status" 2>/dev/null)" = 0 ]; then
    echo PASS
  else
    echo FAIL
  fi
}

# Build, with the global-route overflow in tracks against its limit
# The build lets an overflowing route through to reach a verdict, so the limit is judged here.
built=$(outcome built)
overflow=$(sed -n 's/^overflow_tracks //p' "$overflow_report" 2>/dev/null)
if [ -z "$overflow" ] || [ -z "$overflow_limit" ]; then
  overflow="not measured against a limit"
  built=FAIL
elif [ "$overflow" -gt "$overflow_limit" ]; then
  overflow="$overflow tracks, over the limit of $overflow_limit"
  built=FAIL
else
  overflow="$overflow tracks"
fi
missed=""
for view in $view_files; do
  [ -s "$views/$view" ] || missed="$missed $view"
done
echo "signoff summary: built         $built, global-route overflow $overflow${missed:+, views not made:$missed}"
[ "$built" = PASS ] || failed=1

# Sign-off verdict, its last line
verdict=$(grep "^SIGNOFF " "$parts/sign-off.log" 2>/dev/null | tail -1)
echo "signoff summary: sign-off      ${verdict:-no verdict}"
case "$verdict" in
  "SIGNOFF PASS"*) ;;
  *) failed=1 ;;
esac

# Own checks
for part in check-routed scan-shift fourstate density path-groups; do
  result=$(outcome "$part")
  printf 'signoff summary: %-13s %s\n' "$part" "$result"
  [ "$result" = PASS ] || failed=1
done

# Each later stepping: its build and views, its sign-off verdict and its own checks
# A stepping's views lie beside the base's, in the folder of the same name with _NAME.
for stepping in respin; do
  built=$(outcome $stepping-built)
  missed=""
  for view in $view_files; do
    [ -s "${views}_$stepping/$view" ] || missed="$missed $view"
  done
  [ -z "$missed" ] || built=FAIL
  printf 'signoff summary: %-13s %s\n' "$stepping built" "$built${missed:+, views not made:$missed}"
  [ "$built" = PASS ] || failed=1
  verdict=$(grep "^SIGNOFF " "$parts/$stepping-sign-off.log" 2>/dev/null | tail -1)
  printf 'signoff summary: %-13s %s\n' "$stepping" "${verdict:-no verdict}"
  case "$verdict" in
    "SIGNOFF PASS"*) ;;
    *) failed=1 ;;
  esac
  result=$(outcome $stepping-checks)
  printf 'signoff summary: %-13s %s\n' "$stepping-checks" "$result"
  [ "$result" = PASS ] || failed=1
done

# Verdict of the whole run
if [ "$failed" -ne 0 ]; then
  echo "signoff summary: FAIL, logs in $parts"
  exit 1
fi
echo "signoff summary: PASS"
