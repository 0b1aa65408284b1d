#!/usr/bin/env bash
# Four-state simulation after reset in Icarus, on the RTL or on a netlist
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-}
design_json=${DESIGN_JSON:-design.json}
work=${FOURSTATE_WORK:-${CHECKS_BUILD:-build/scripts}/fourstate}
cycles=${FOURSTATE_CYCLES:-1000}

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3; do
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
for file in "${models[@]}"; do
  [[ -f $file ]] || fail "no $file"
done

[[ -f $design_json ]] || fail "no $design_json"

# Defines of the design file, a table or a list of NAME=VALUE
define_words=$(python3 -c '
import json, sys
defines = json.load(open(sys.argv[1])).get("defines") or {}
words = [f"{name}={value}" for name, value in defines.items()] if isinstance(defines, dict) else defines
print("\n".join(f"-D{word}" for word in words))
' "$design_json") || fail "cannot read the defines of $design_json"
defines=()
if [[ -n $define_words ]]; then
  mapfile -t defines <<< "$define_words"
fi

if [[ -z $netlist ]]; then
  name=rtl
  mapfile -t design < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
else
  [[ -f $netlist ]] || fail "no $netlist"
  name=$(basename "$netlist" .v)
  design=("$netlist")
fi
(( ${#design[@]} > 0 )) || fail "$design_json lists no RTL"
for file in "${design[@]}"; do
  [[ -f $file ]] || fail "no $file"
done
mkdir -p "$work/$name"

# Flops need a clock-to-Q delay in Icarus (see cell_models.sh)
cells=$work/sg13g2_stdcell_q.v
tests/gate/cell_models.sh "$cells" > "$work/models.log" 2>&1 || fail "no cell models ($(cat "$work/models.log"))"

iverilog -g2012 -DFUNCTIONAL "${defines[@]}" -s fourstate_tb -o "$work/$name/sim.vvp" \
  tests/fourstate/fourstate_tb.sv "${design[@]}" "$cells" "${models[@]}" \
  > "$work/$name/build.log" 2>&1 || fail "the bench did not build on $name (see $work/$name/build.log)"

timeout 1500 vvp -n "$work/$name/sim.vvp" +cycles="$cycles" > "$work/$name/run.log" 2>&1 \
  || fail "the simulation of $name stopped (see $work/$name/run.log)"
grep '^FOURSTATE' "$work/$name/run.log" || true

# Every line the bench prints about an output is a failure, and so is a
# failed assertion of the RTL
if grep -q '^ERROR' "$work/$name/run.log"; then
  fail "an assertion failed on $name (see $work/$name/run.log)"
fi
grep -q '^FOURSTATE PASS' "$work/$name/run.log" || fail "$name has unknown control outputs (see $work/$name/run.log)"
(( $(grep -c '^FOURSTATE' "$work/$name/run.log") == 1 )) || fail "$name printed more than its pass"
