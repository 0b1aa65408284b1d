#!/usr/bin/env bash
# The strict antenna check (signoff/checks/antenna_gds.py) on three small
# layouts from tests/cases/antenna_layouts.py: it must fail on the gate
# without a diode and on the gate whose diode joins only through Metal2, and
# pass on the gate whose diode joins on Metal1.
set -uo pipefail
cd "$(dirname "$0")/../.."
work=${ANTENNA_WORK:-build/scripts/antenna_cases}
rm -rf "$work"
mkdir -p "$work"
"${PYTHON_EXE:-python3}" tests/cases/antenna_layouts.py "$work" || { echo "ANTENNA CASES FAIL: the cases were not written"; exit 1; }

passed=0
failed=0
# A failing case must fail on its markers, not on an error of the check
for entry in unprotected:1 late_diode:1 protected:0; do
  case=${entry%%:*}
  want=${entry##*:}
  python3 signoff/checks/antenna_gds.py --gds "$work/$case.gds" --top antenna_case --work "$work/$case" \
    --threads 2 --timeout 300 > "$work/$case.log" 2>&1
  got=$?
  verdict=$(grep -E '^ANTENNA (PASS|FAIL)' "$work/$case.log" | tail -1)
  if [[ $want -eq 1 ]]; then
    pattern='^ANTENNA FAIL: [0-9]+ markers on 1 gates'
  else
    pattern='^ANTENNA PASS'
  fi
  if [[ $got -eq $want && $verdict =~ $pattern ]]; then
    passed=$((passed + 1))
    echo "antenna case $case: as expected, $verdict"
  else
    failed=$((failed + 1))
    echo "antenna case $case: exit $got, wanted $want: ${verdict:-no verdict}"
  fi
done
if [[ $failed -eq 0 ]]; then
  echo "ANTENNA CASES PASS: $passed of 3 as expected"
else
  echo "ANTENNA CASES FAIL: $failed of 3 not as expected"
  exit 1
fi
