#!/usr/bin/env bash
# Pen workload against BIST on all macros: the sign-off's power workload must be the heavier
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/flow/final.v}
database=${2:-build/flow/final.odb}
config=${3:-signoff/stylus.toml}
work=${POWER_WORK:-build/scripts/power}
stream=tests/cases/workload/afe.hex

fail() {
  echo "POWER FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3 openroad; do
  command -v "$tool" > /dev/null || fail "$tool is not on this machine"
done

platform=$FLOW_HOME/platforms/ihp-sg13g2/verilog
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$platform/sg13g2_io.v"
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for file in "$netlist" "$database" "$config" "$stream" bsdl/stylus.bsd "${models[@]}"; do
  [[ -f $file ]] || fail "no $file"
done
mkdir -p "$work"

# The run that the sign-off's power check simulates: [power] of the
# configuration, or of the files that it includes (paths from the project's
# root), the configuration's own table first
configured=$(python3 tests/gate/power_workload.py "$config" 2>&1) || fail "$configured"
case $configured in
  *workload*) heavier=workload ;;
  *bist*) heavier=bist ;;
  *) fail "the [power] workload '$configured' is neither the pen workload nor BIST" ;;
esac

plusargs=$(python3 tests/gate/bsdl_table.py bsdl/stylus.bsd "$work/boundary.hex" 2>&1) || fail "$plusargs"
cells=$work/sg13g2_stdcell_q.v
tests/gate/cell_models.sh "$cells" > "$work/models.log" 2>&1 || fail "no cell models ($(cat "$work/models.log"))"
iverilog -g2012 -DFUNCTIONAL -s power_tb -o "$work/sim.vvp" \
  tests/gate/power_tb.sv "$netlist" "$cells" "${models[@]}" \
  > "$work/build.log" 2>&1 || fail "the bench did not build (see $work/build.log)"

# Both simulations at once, then each dump turned into toggle rates
runs=()
for activity in workload bist; do
  # shellcheck disable=SC2086
  timeout 1500 vvp -n "$work/sim.vvp" +activity=$activity +vcd="$work/$activity.vcd" \
    +stream="$stream" $plusargs > "$work/$activity.log" 2>&1 &
  runs+=($!)
done
stopped=0
for run in "${runs[@]}"; do
  wait "$run" || stopped=1
done
(( stopped == 0 )) || fail "a simulation stopped (see $work/workload.log and $work/bist.log)"
for activity in workload bist; do
  window=$(sed -n "s/^POWER $activity dumped \([0-9.]*\) ns$/\1/p" "$work/$activity.log")
  [[ -n $window ]] || fail "the $activity run dumped nothing (see $work/$activity.log)"
  python3 tests/gate/vcd_activity.py "$work/$activity.vcd" "$window" "$work/$activity.activity" \
    || fail "cannot read the dump of the $activity run"
  rm -f "$work/$activity.vcd"
done

CHECK_DB=$database CHECK_WORK=$work \
  CHECK_ACTIVITIES="workload $work/workload.activity bist $work/bist.activity" \
  timeout 1500 openroad -no_init -exit signoff/checks/power_compare.tcl > "$work/compare.log" 2>&1 \
  || fail "$(grep '^POWER FAIL' "$work/compare.log" || echo "the power analysis stopped (see $work/compare.log)")"
grep '^POWER' "$work/compare.log"

workload_mw=$(sed -n 's/^POWER workload \([0-9.]*\) mW.*/\1/p' "$work/compare.log")
bist_mw=$(sed -n 's/^POWER bist \([0-9.]*\) mW.*/\1/p' "$work/compare.log")
[[ -n $workload_mw && -n $bist_mw ]] || fail "no power figures in $work/compare.log"
found=$(awk -v workload="$workload_mw" -v bist="$bist_mw" 'BEGIN {print (workload >= bist) ? "workload" : "bist"}')
if [[ $found != "$heavier" ]]; then
  fail "the $found activity is the heavier (pen workload $workload_mw mW, BIST $bist_mw mW), but [power] runs '$configured'"
fi
echo "POWER PASS: [power] runs '$configured', the heavier (pen workload $workload_mw mW, BIST $bist_mw mW)"
