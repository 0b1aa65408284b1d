#!/usr/bin/env bash
# BIST, SAMPLE/PRELOAD and EXTEST through the TAP pins of a netlist, in Icarus
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/flow/final.v}
bsdl=${2:-bsdl/stylus.bsd}
work=${GATE_WORK:-build/scripts/gate}

fail() {
  echo "GATE FAIL: $*"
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
for file in "$netlist" "$bsdl" "${models[@]}"; do
  [[ -f $file ]] || fail "no $file"
done
mkdir -p "$work"

plusargs=$(python3 tests/gate/bsdl_table.py "$bsdl" "$work/boundary.hex" 2>&1) || fail "$plusargs"

cells=$work/sg13g2_stdcell_q.v
tests/gate/cell_models.sh "$cells" > "$work/models.log" 2>&1 || fail "no cell models ($(cat "$work/models.log"))"

iverilog -g2012 -DFUNCTIONAL -s gate_tb -o "$work/sim.vvp" \
  tests/gate/gate_tb.sv "$netlist" "$cells" "${models[@]}" \
  > "$work/build.log" 2>&1 || fail "the bench did not build (see $work/build.log)"

# shellcheck disable=SC2086
timeout 1500 vvp -n "$work/sim.vvp" +table="$work/boundary.hex" $plusargs > "$work/run.log" 2>&1 \
  || fail "the simulation stopped (see $work/run.log)"
grep '^GATE' "$work/run.log" || true

grep -q '^GATE PASS' "$work/run.log" || fail "see $work/run.log"
if grep -q '^GATE \(ERROR\|FAIL\)' "$work/run.log"; then
  fail "see $work/run.log"
fi
