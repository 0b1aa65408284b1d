#!/usr/bin/env bash
# The strict antenna check (signoff/checks/antenna_gds.py) on three small
# layouts from tests/cases/antenna_layouts.py: it must fail on the gate
# without a diode and on the gate whose diode joins only through Metal2, and
# pass on the gate whose diode joins on Metal1. Then the routing stages' check
# of the SRAM inputs (flow/antenna_joins.py) on three small DEFs in
# tests/cases/antenna_joins_*.def: it must list the input whose diode the wires join
# only on Metal5 (exit 1), pass the one joined on Metal2 (exit 0) and stop on
# the DEF that it cannot read (exit 2).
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
lef=${FLOW_HOME:?}/platforms/ihp-sg13g2/lef
sram_lef=${PDK_ROOT:?}/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
for entry in late_join:1 early_join:0 unreadable:2; do
  case=${entry%%:*}
  want=${entry##*:}
  python3 flow/antenna_joins.py --def tests/cases/antenna_joins_$case.def --tech-lef "$lef/sg13g2_tech.lef" \
    --lef "$lef/sg13g2_stdcell.lef" --lef "$sram_lef" --flag 150 \
    --report "$work/joins_$case.txt" --flagged "$work/joins_$case.flagged" > "$work/joins_$case.log" 2>&1
  got=$?
  listed=none
  [[ -f $work/joins_$case.flagged ]] && listed=$(wc -l < "$work/joins_$case.flagged")
  if [[ $got -eq $want && ( $want -eq 2 || $listed -eq $want ) ]]; then
    passed=$((passed + 1))
    echo "antenna joins case $case: as expected, exit $got, $(tail -1 "$work/joins_$case.log")"
  else
    failed=$((failed + 1))
    echo "antenna joins case $case: exit $got and $listed listed, wanted $want: $(tail -1 "$work/joins_$case.log")"
  fi
done
if [[ $failed -eq 0 ]]; then
  echo "ANTENNA CASES PASS: $passed of 6 as expected"
else
  echo "ANTENNA CASES FAIL: $failed of 6 not as expected"
  exit 1
fi
