# Sign-off of a metal-only ECO on the finished stylus chip
include = ["signoff/stylus.limits.toml", "signoff/stylus.common.toml"]
design = "design.json"
# The same chip, so the open rows of signoff/pending apply as they stand
name = "stylus"
patience = 4

# start: the finished chip's folder, eco: the ECO's output folder
[vars]
start = "build/flow"
eco = "build/flow/metal_eco"

# A metal-only ECO that changes the function (a revision bit, a spare gate)
# needs the synthesized netlist of its patched RTL here.
[files]
synth = "$start/synth_tied.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"

# Only wires and vias may change. The cells and their places, the pins and
# the outline stay as the start has them.
[frozen]
start = "$start/final.odb"
keep = ["base_layers", "pins", "outline"]
