# Sign-off of the eight-bin derivative stylus_b8: the stylus chip's RTL with
# STYLUS_NUM_BINS at 8 (ten SRAM macros), on its own outline
include = ["signoff/stylus_b8.limits.toml", "signoff/stylus.common.toml"]
design = "designs/stylus_b8.json"

# A flat chip of about 80,000 cells on a larger die than the stylus chip's:
# every tool gets six times its usual time
patience = 6

[vars]
build = "build/stylus_b8/flow"

[files]
# the synthesized netlist with the scan pins held low until the stitch
synth = "$build/synth_tied.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# A stuck functional address pin that only the functional-port phase of BIST finds
[[fault]]
patch = "tests/faults/stuck_address.patch"
fails = "bench:run/test=bist"

# A noise-floor minimum that stops at bin 5, which the eight-bin approach case's floor tones show
[[fault]]
patch = "tests/faults/floor_scan_bin5.patch"
fails = "bench:run/test=cases"

# Outline of the derivative, as the specification's section on it gives:
# 2,520 x 2,745 um, which gives 52% over the L at the floorplan
[[goal]]
figure = "die_area_um2"
min = 6917400
max = 6917400
