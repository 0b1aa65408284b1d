#!/usr/bin/env bash
# Scan shift simulation on the final netlist: every chain flushed, lengths, order and clocks checked
set -euo pipefail
cd "$(dirname "$0")/../.."

netlist=${1:-build/flow/final.v}
chains=${2:-build/flow/reports/scan_chains.txt}
table=${3:-}
work=${SCAN_WORK:-build/scan}
balance_pct=2.0

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

for tool in yosys verilator; do
  command -v "$tool" > /dev/null || fail "$tool is not on this machine"
done
for file in "$netlist" "$chains"; do
  [[ -f $file ]] || fail "no $file"
done
mkdir -p "$work"

# Lengths that the stitch script reported
mapfile -t expected < <(sed -n 's/^chain \([0-9]\): .*, flops \([0-9]*\),.*/\2/p' "$chains")
(( ${#expected[@]} == 6 )) || fail "$chains lists ${#expected[@]} chains, not 6"
longest=0
for length in "${expected[@]}"; do
  (( length > longest )) && longest=$length
done
cycles=$(( 3 * longest ))

# Chain table of the test pin map: the one given, or one written from the
# stitch reports. The bench probes the netlist's cells that it names.
if [[ -z $table ]]; then
  table=$work/test_pin_map.txt
  python3 flow/test_pin_map.py "$chains" "$table" || fail "no chain table from $chains"
fi
[[ -f $table ]] || fail "no $table"
if ! plusargs=$(python3 tests/scan/chain_probes.py "$table" "$netlist" "$work"); then
  echo "$plusargs"
  exit 1
fi

# Cell models from Liberty. The clock gate is described by a statetable,
# which yosys skips, so it has a model of its own next to the bench.
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
yosys -q -l "$work/models.log" -p "
  read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -ignore_miss_func $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  write_verilog -noattr $work/cells.v" || fail "no cell models (see $work/models.log)"

timeout 1500 verilator --binary --timing -j 2 -O1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
  --top-module scan_shift_tb --timescale 1ns/1ps -DFUNCTIONAL \
  -Mdir "$work/obj" "+incdir+$work" \
  tests/scan/scan_shift_tb.sv tests/scan/sg13g2_slgcp_1.sv "$work/cells.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$netlist" > "$work/build.log" 2>&1 || fail "the bench did not build (see $work/build.log)"

# shellcheck disable=SC2086
timeout 600 "$work/obj/Vscan_shift_tb" +cycles=$cycles $plusargs > "$work/run.log" 2>&1 \
  || fail "the simulation stopped (see $work/run.log)"
grep -v '^SCAN row' "$work/run.log"

# Rows of the table that the bench found out of place, by name
while read -r row problem; do
  echo "SCAN FAIL: $(sed -n "$((row + 1))p" "$work/chain_rows.txt") $problem"
done < <(sed -n 's/^SCAN row \([0-9]*\) \(.*\)$/\1 \2/p' "$work/run.log")

# Each chain must carry the pattern over exactly its stitched length, which the
# table must give too, hold every cell where the table puts it and every flop on
# its clock, and the lengths must agree within the balance limit
status=0
measured=()
for k in 0 1 2 3 4 5; do
  length=$(sed -n "s/^SCAN chain $k length \([0-9]*\)$/\1/p" "$work/run.log")
  listed=$(grep -o "+length$k=[0-9]*" <<< "$plusargs" | cut -d= -f2)
  order=$(sed -n "s/^SCAN chain $k order \([0-9]*\) of \([0-9]*\) in place$/\1 \2/p" "$work/run.log")
  clocks=$(sed -n "s/^SCAN chain $k clocks \([0-9]*\) of \([0-9]*\) flops pass, \([0-9]*\) undecided$/\1 \2 \3/p" "$work/run.log")
  if [[ -z $length ]]; then
    echo "SCAN FAIL: chain $k carries no pattern"
    status=1
  elif (( length != expected[k] )); then
    echo "SCAN FAIL: chain $k is $length flops long, the stitch report says ${expected[k]}"
    status=1
  elif (( length != listed )); then
    echo "SCAN FAIL: chain $k is $length flops long, the table says $listed"
    status=1
  else
    measured+=("$length")
  fi
  if [[ -z $order || -z $clocks ]]; then
    echo "SCAN FAIL: no order or clock check of chain $k"
    status=1
    continue
  fi
  read -r in_place entries <<< "$order"
  read -r on_clock flops undecided <<< "$clocks"
  if (( in_place != entries )); then
    echo "SCAN FAIL: chain $k has $((entries - in_place)) of its $entries table entries out of place"
    status=1
  fi
  if (( on_clock != flops || undecided > 0 )); then
    echo "SCAN FAIL: chain $k has $((flops - on_clock)) flops that fail the clock check and $undecided undecided"
    status=1
  fi
done
(( status == 0 )) || exit 1

spread=$(printf '%s\n' "${measured[@]}" | sort -n | awk 'NR == 1 {low = $1} {high = $1} END {printf "%.2f", 100 * (high - low) / low}')
awk -v spread="$spread" -v limit="$balance_pct" 'BEGIN {exit !(spread <= limit)}' \
  || fail "chain lengths spread by $spread%, over $balance_pct%"
echo "SCAN PASS: 6 chains of ${measured[*]} flops, spread $spread%, order and clocks as in $table"
