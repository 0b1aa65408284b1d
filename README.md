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

![Routed chip](runs/routed.png)

The picture is the routed chip of run r03: the pad ring, the L-shaped core
with the south-east notch kept free, the bin macros in two columns facing
their logic strips, the baseline SRAM at the elbow and the report FIFO under
the north pads. The placed chip of r02 is in `runs/placed.png`.

**Status: not signed off.** The chip has been routed and streamed once, and
one whole sign-off run (r03) ended in SIGNOFF FAIL with 20 checks passed.
Timing in several modes, clock slew, pad capacitance, DRC and one gate-level
start are open; every known miss is listed with its figure in
`signoff/pending`. RTL freeze is not declared yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 7.5 ns (133.33 MHz), every mode at both corners | func setup -2.07 ns at the slow corner (BIST bus into the far macros), +1.86 ns typical, +2.05 ns fast; other modes in `signoff/pending` | r03 |
| hold | every mode at both corners, shift included | -0.072 ns in func at the fast corner, -1.16 ns in shift | r03 |
| cells | about 32,000 (ceiling 64,000) | 61,330 synthesized with six bins (59,751 logic cells); 57,593 placed without synthesis buffers after the Booth stage was folded | r03; r04 |
| bins | 6 to 10, planned 8 | 6 | r01, r02 |
| utilization over the L-shaped core | 52% at RTL freeze | 52.6% at the floorplan (r02), 59.3% routed (r03), 51.7% at the floorplan (r04) | r02, r03, r04 |
| throughput | one solution per window, at most 32,768 cycles | 32,767.7 cycles (bench `workload`) | r03 |
| report latency | at most 2,048 cycles | 1,154 cycles (bench `workload`) | r03 |
| IR drop | 1.6% at the heavier workload | 1.105% (VSS), 1.063% (VDD) at 87.4 mW | r03 |
| heavier workload | the pen workload or BIST | pen workload 91.8 mW against BIST 74.0 mW (own script, typical corner) | r03 layout |
| bench | all runs pass | 7 of 7 on RTL | r03 |
| coverage | 90% lines and branches | 98.3% lines, 95.6% branches | r03 |
| mutants | 85% of 30, 70% of 20 in control logic | 86.7% and 85.0% | r03 |
| LVS, antennas, routing opens and shorts | clean | clean | r03 |
| DRC | clean | 327 markers (fill and density, NW.b1) | r03 |
| scan | six chains within 2% | 6 chains of 1,202 or 1,203 flops, 6 lockup latches; shift simulation passed on the final netlist | r03 |

Runs: r01 and r02 are placements of commits ca01235 (working tree, eight
bins) and c6cb82b. r03 is the first routed chip and whole sign-off run: the
placement of c6cb82b taken through the back-end scripts committed in 285c90d,
judged with the sign-off configuration as it stood before d8fd5f2 (see
`runs/r03_first_routed.rst`). The bench, coverage and mutant figures are from
bd02812, which r03 ran. r04 is a fresh build of ec3a35c through global routing: no overflow, and
after repair setup +0.065 ns and hold +0.036 ns on global-route parasitics;
it was not routed in detail.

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
| `make cts`, `groute`, `route` | clock trees and routing, each with a timing repair in every mode |
| `make eco`, `finish` | the scripted timing ECO on the routed database in every mode, then the GDS with seal ring and fill |
| `make scan-sim`, `make checks` | the scan shift simulation and our own checks on the final netlist and layout |
| `make model`, `make check-model` | regenerate the test cases, or compare them with the committed ones |
| `make bench` | the sign-off's bench check |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | every stage from a clean checkout to the GDS, the scan shift simulation, the whole sign-off and our own checks (hours; it has not yet run end to end in one go) |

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
