# Stylus position processor

The stylus position processor is the digital half of a two-chip active-stylus
chipset for tablets and notebooks. A companion AFE die senses the panel and
streams 12-bit samples of 64 lines to us; we demodulate every line at six
carrier frequencies, keep per-line I/Q sums in SRAM for a window of 256 sweeps,
correct the line profiles against learned baselines, fit the tip and ring
electrodes on both axes, and report position, tilt and azimuth once a window
through an SPI report FIFO. The chip is one flat level in IHP SG13G2 with a pad
ring of 54 pads, eight SRAM macros (six bin accumulators, the baselines and the
report FIFO), scan, March BIST and an IEEE 1149.1 TAP, and `core_clk` runs at
133.33 MHz.

![Placed chip](runs/placed.png)

The picture is the placed chip of run r02 (commit c6cb82b): the pad ring, the
L-shaped core with the south-east notch kept free, the bin macros in two
columns facing their logic strips, the baseline SRAM at the elbow and the
report FIFO under the north pads.

**Status: not signed off.** The design has been taken through placement. Clock
trees, routing, GDS and the whole sign-off run are open, and every known miss
is listed in `signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | 7.5 ns (133.33 MHz) | setup WNS -2.08 ns at the slow corner after placement, on one boundary-register path; every unit positive (worst +0.08 ns) | r02, c6cb82b |
| cells | about 32,000 (ceiling 64,000) | 60,236 with six bins, synthesis buffers not counted | r02, c6cb82b |
| bins | 6 to 10, planned 8 | 6 | r01, r02 |
| utilization over the L-shaped core | 52% at RTL freeze | 52.6% at the floorplan | r02, c6cb82b |
| throughput | one solution per window, at most 32,768 cycles | 32,767.7 cycles (bench `workload`) | bench, 417a572 |
| report latency | at most 2,048 cycles | 1,154 cycles (bench `workload`) | bench, 417a572 |
| global-route overflow after placement | none | 0 | r02 |
| bench | all runs pass | 7 of 7 pass | bench, 417a572 |
| coverage | 90% lines and branches | passed | coverage, 417a572 |
| mutants | 85% of 30, 70% of 20 in control logic | 73% (22 of 30), control passed | mutants, 417a572 |
| IR drop | 1.6% at the heavier workload | not yet measured | |
| timing in every mode at both corners, DRC, LVS | clean | not yet run | |

The chip is flat, so there is no timing across levels to add.

## Tools

The flow uses the tools installed on the machine: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
the IHP SG13G2 kit in `$PDK_ROOT` and the ORFS platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`. The sign-off is the machine's `signoff`
command; only its SIGNOFF PASS signs the design off.

## Building

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off's lock, design and bench checks, the flow through
placement with its constraint and floorplan checks, and `signoff run --early`
on the placed database. Other targets:

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place` | the flow up to that stage, into `build/flow/` |
| `make model`, `make check-model` | regenerate the test cases, or compare them with the committed ones |
| `make bench` | the sign-off's bench check |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | every level from a clean checkout to GDS and the whole sign-off (open: stops after placement today) |

`build/` holds every result and is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file; `stylus` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, the panel and pen model and the case generator |
| `tests/cases/` | generated stimulus and expected reports |
| `constraints/` | one SDC per mode (func, shift, capture, bist, tap) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `bsdl/` | the BSDL of the boundary register |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
