# Sign-off of the flat stylus chip
include = ["signoff/stylus.limits.toml", "signoff/stylus.common.toml"]
design = "design.json"

# A flat chip of 60,000 cells: every tool gets four times its usual time
patience = 4

[vars]
build = "build/flow"

[files]
# the synthesized netlist with the scan pins held low until the stitch
synth = "$build/synth_tied.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# A stuck functional address pin that only the functional-port phase of BIST finds
[[fault]]
patch = "tests/faults/stuck_address.patch"
fails = "bench:run/test=bist"
