#!/usr/bin/env bash
# Copy of the kit's cell models with a clock-to-Q delay on every flip-flop
set -euo pipefail

out=$1
models=$FLOW_HOME/platforms/ihp-sg13g2/verilog/sg13g2_stdcell.v
[[ -f $models ]] || { echo "no $models"; exit 1; }
mkdir -p "$(dirname "$out")"

# The kit's flip-flops switch with no delay. In Icarus a flop that sits a few
# zero-delay clock buffers deeper in the tree then samples its neighbour's new
# value and the bit is lost. We give the state primitive of every flip-flop
# 100 ps, which is larger than nothing and smaller than any clock phase.
#
# The state primitives also read the copies of their inputs that $setuphold
# delays. Icarus 12 leaves those copies undriven and every flop reads X, so
# the primitives read the pins instead.
sed -E -e '/^\s*(ihp_\w+|not|buf|and|or|nand|nor|xor|xnor) ?\(/ s/delayed_//g' \
  -e 's/^(\s*ihp_dff_(r|s|sr_[01])?) \(int_fwire_IQ,/\1 #(0.1) (int_fwire_IQ,/' "$models" > "$out"

# Every flip-flop of the kit must have been found
flops=$(grep -c '^module sg13g2_s\?df' "$models")
delayed=$(grep -c '#(0.1) (int_fwire_IQ,' "$out" || true)
if (( delayed == 0 || delayed != flops )); then
  echo "delayed $delayed state primitives in $models, which has $flops flip-flops"
  exit 1
fi
if grep -E '^\s*(ihp_\w+|not|buf|and|or|nand|nor|xor|xnor)( #\(0\.1\))? ?\(.*delayed_' "$out"; then
  echo "a primitive still reads a delayed copy of its input"
  exit 1
fi
