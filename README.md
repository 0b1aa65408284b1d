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

The picture is the routed chip of run r05: the pad ring, the L-shaped core
with the south-east notch kept free, the bin macros in two columns facing
their logic strips, the baseline SRAM at the elbow and the report FIFO under
the north pads. The placed chip of r02 is in `runs/placed.png`.

**Status: not signed off. RTL freeze is declared.** `make signoff` has run
end to end from a clean checkout once (r05): SIGNOFF FAIL with 22 checks
passed, LVS, antennas, IR drop, equivalence and gate-level simulation among
them. Clock slew on one leaf, the gpio pads' capacitance, pin slew and the
NW.b1 markers between two bin macros are open, and every known miss is listed
with its figure and cause in `signoff/pending`.
Two later runs on r05's routed chip (r06 with the whole sign-off, r07 with
its slack, electrical and clock checks, `runs/r06_eco_margins.rst`) closed
hold and then setup in every mode with the ECO of d0b86f0. They are not a
`make signoff` from an empty build. The RTL is frozen as of 417a572, with the outline of the floorplan section of
the specification, which gives 51.7% utilization at the floorplan. An RTL
change now needs a reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clock | 7.5 ns (133.33 MHz), every mode at both corners | setup -0.361 ns at the slow corner on 11 endpoints (func, capture, bist, tap), +1.126 ns typical, +1.578 ns fast (r05); +0.050 ns at the slow corner in every mode after the ECO with the sign-off's derating as margin (r07, slack check only) | r05, r07 |
| hold | every mode at both corners, shift included | -0.0016 ns on one SCD pin at the fast corner (r05); +0.031 ns (r06), +0.034 ns (r07) | r05, r06, r07 |
| cells | about 32,000 (ceiling 64,000) | 58,872 synthesized with six bins (57,140 logic cells), 67,400 in the final netlist | r05 |
| bins | 6 to 10, planned 8 | 6 | r01, r02 |
| utilization over the L-shaped core | 52% at RTL freeze | 51.7% at the floorplan, 53.4% placed, 58.4% routed | r05 |
| throughput | one solution per window, at most 32,768 cycles | 32,767.7 cycles (bench `workload`) | r05 |
| report latency | at most 2,048 cycles | 1,154 cycles (bench `workload`) | r05 |
| IR drop | 1.6% at the heavier workload | 1.092% (VDD), 0.934% (VSS) at 86.8 mW | r05 |
| heavier workload | the pen workload or BIST | pen workload 91.2 mW against BIST 74.0 mW (own script, typical corner) | r05 |
| bench | all runs pass | 7 of 7 on RTL, 56 of 56 at gate level | r05 |
| coverage | 90% lines and branches | 98.3% lines, 95.6% branches | r05 |
| mutants | 85% of 30, 70% of 20 in control logic | 86.7% and 90.0% | bench run of 2026-12-25, before r09 |
| LVS, antennas, routing opens and shorts | clean | clean | r05 |
| clock slew | 150 ps at the typical corner | 240.5 ps on 12 pins of one leaf | r05 |
| DRC | clean | 439,098 markers in r05, almost all the fill's small Metal1 and Metal2 squares; with the fill deck of 0656e36 only NW.b1 (260) is left, and LVS still passes | r05; r07 |
| scan | six chains within 2% | 6 chains of 1,197 or 1,198 flops, 6 lockup latches; shift simulation passed on the final netlist | r05 |

Runs: r05 is `make signoff` in a fresh clone, on the files of ef4efab (see
`runs/r05_make_signoff.rst` for how the clone moved from dcddabe while the
run was before the stages concerned). Earlier runs: r01 and r02 are
placements of ca01235 (eight bins) and c6cb82b, r03 the first routed chip
(placement of c6cb82b, back end of 285c90d), r04 a fresh build of ec3a35c
through global routing. The table of runs is `runs/runs.rst`.

The chip is flat, so there is no timing across levels to add.

## Tools

The flow uses the tools installed on the machine: Yosys (with `read_slang`),
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy,
the IHP SG13G2 kit in `$PDK_ROOT` and the ORFS platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`. The sign-off is the machine's `signoff`
command; only its SIGNOFF PASS signs the design off.

One item of the sign-off cannot serve this chip and stays open as a `tool:`
row in `signoff/pending`. Its routing check counts the 34 signal ports as
wiring above Metal5, because each port is its bond pad on TopMetal2, as on
any chip with a pad ring. Two goals in `signoff/stylus.toml` stand in for it:
the routed signal wire on TopMetal1 and TopMetal2 must be 0 um, which r05
met.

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
| `make signoff` | every stage from a clean checkout to the GDS, the scan shift simulation, the whole sign-off (with `--record`) and our own checks, about two and a half hours on 8 threads (r05) |

`build/` holds every result and is never committed.

## Hand-off views

Chip integration takes the chip from the views that `make views` writes
into `build/flow/views/` from the final database, after the finishing stage.
The target then reads each view back with the tool that would use it, and
fails when a view is missing or empty or cannot be read. It takes about four
minutes on 4 CPUs (three with `-j4`) on the final database of r07.

| file | view | read back by |
|---|---|---|
| `stylus.gds` | GDS with seal ring and fill, as the sign-off judges it | KLayout, top cell against the abstract's outline |
| `stylus.v` | netlist without the cells that have no Liberty, like `final.v` | Icarus with the kit's cell models |
| `stylus.pwr.v` | netlist with supply pins for LVS, all cells but the bond pads | Yosys with the kit's cells and supply pins as blackboxes |
| `stylus.lef` | abstract: outline, bond pad pins, every layer in use blocked | OpenROAD, pins against the chip's ports |
| `stylus.slow.lib`, `stylus.typical.lib`, `stylus.fast.lib` | timing model with the port timing of the functional mode | OpenROAD |
| `stylus.spef` (typical), `stylus.slow.spef`, `stylus.fast.spef` | parasitics extracted as the sign-off extracts them, capacitance times 1.12 and 0.88 at the slow and fast corners | OpenROAD on the final database, every routed net annotated |
| `stylus.MODE.sdc` | constraints of each mode (func, shift, capture, bist, tap) with propagated clocks | written by OpenROAD |
| `stylus.bsd` | the BSDL of the boundary register | |
| `test_pin_map.txt` | scan inputs and outputs and every chain's order | |

The timing models leave out the forwarded clock that `func.sdc` creates on
`afe_ctl_clk`, so that port carries its delay from `core_clk`. The 1 ns input
edge of the mode stays in every arc from an input.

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
