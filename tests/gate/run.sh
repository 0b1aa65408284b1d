#!/usr/bin/env bash
# IDCODE, BYPASS, BIST, SAMPLE/PRELOAD and EXTEST through the TAP pins of a netlist, in Icarus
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

simulate() {
  local name=$1
  local design=$2
  shift 2
  iverilog -g2012 -DFUNCTIONAL -s gate_tb -o "$work/$name.vvp" \
    tests/gate/gate_tb.sv "$design" "$cells" "${models[@]}" \
    > "$work/$name.build.log" 2>&1 || fail "the bench did not build on $design (see $work/$name.build.log)"

  # shellcheck disable=SC2086
  timeout 1500 vvp -n "$work/$name.vvp" +table="$work/boundary.hex" $plusargs "$@" > "$work/$name.log" 2>&1 \
    || fail "the simulation of $design stopped (see $work/$name.log)"
  grep '^GATE' "$work/$name.log" || true

  grep -q '^GATE PASS' "$work/$name.log" || fail "see $work/$name.log"
  if grep -q '^GATE \(ERROR\|FAIL\)' "$work/$name.log"; then
    fail "see $work/$name.log"
  fi
}

# A netlist from a metal-only ECO may have version bits moved already:
# GATE_NETLIST_FLIPS lists them (for example "1" or "0 2"), and the netlist
# must read the BSDL's IDCODE with those bits inverted.
netlist_flips=0
for bit in ${GATE_NETLIST_FLIPS:-}; do
  [[ $bit =~ ^[0-3]$ ]] || fail "GATE_NETLIST_FLIPS names no version bit: $bit"
  netlist_flips=$((netlist_flips | (1 << bit)))
done

simulate netlist "$netlist" +version_flips="$netlist_flips"

# Metal revision
# A copy of the netlist has one version bit moved to its other tie cell and
# must read the IDCODE with exactly that bit inverted. This shows that the
# version comes from the ties and not from a constant in the logic.
version_bit=${GATE_VERSION_BIT:-1}
[[ $version_bit =~ ^[0-3]$ ]] || fail "GATE_VERSION_BIT names no version bit: $version_bit"
python3 tests/gate/move_revision_tie.py "$netlist" "$version_bit" "$work/revised.v" > "$work/move.log" 2>&1 \
  || fail "no metal revision of $netlist: $(cat "$work/move.log")"
cat "$work/move.log"
simulate revised "$work/revised.v" +idcode_only +version_flips=$((netlist_flips ^ (1 << version_bit)))
