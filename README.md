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

The picture is the routed chip of run r12, the release run: the pad ring, the L-shaped core
with the south-east notch kept free, the bin macros in two columns facing
their logic strips, the baseline SRAM at the elbow and the report FIFO under
the north pads. The placed chip of r13, the development run of release 1.1,
is below: cell density in grey, the macros dark, the spare clusters in red
and the revision ties in blue.

![Placed chip of r13](runs/placed.png)

**Status: release 1.0, not signed off. RTL freeze is declared.** Release 1.0
is commit fe107ae. Its release run r12, `make signoff` from a clean
checkout, gave SIGNOFF OPEN with 27 checks passed and nothing failed outside
`signoff/pending`: the same result and figures as r11 before it. Setup and
hold passed in every mode and corner, clock slew and skew passed, DRC and
LVS came out clean, no pin was over its slew limit, every hand-off view was
built and read back, and all nine of our own checks passed. Open in
`signoff/pending` are six pads whose 10 pF board load the kit's
bidirectional and tri-state pads cannot take, and the `tool:` row below.
SIGNOFF OPEN is not a sign-off.

Release 1.1 adds spare cell clusters, a metal-programmable IDCODE version
and a metal-only ECO stage (see below). Its development run r13 gave the
same result as r12, SIGNOFF OPEN with 27 checks passed and the same two rows
open, with setup +0.116 ns and hold +0.041 ns, all 17 views read back and
every own check passing (`runs/r13_spares.rst`). A trial of the ECO stage on
r13's chip passed the sign-off's frozen check, and failed it with one cell
moved (`runs/r13_metal_eco_trial.rst`). The release run of 1.1, `make
signoff` from a clean checkout beside the lock, has not been run yet, so 1.1
is not released. The RTL is frozen as of 417a572, with the
outline of the floorplan section of the specification, which gives 51.7%
utilization at the floorplan. An RTL change now needs a reason from a
report, a review or a failing test; the one since, the metal revision field
of `tap`, keeps the design's function.

## Release 1.0

| | |
|---|---|
| commit | fe107ae |
| run | r12: `make signoff` in a fresh clone with an empty build folder, 181 minutes on 8 threads, exit 0 (`runs/r12_release.rst`) |
| result | `SIGNOFF OPEN stylus (not signed off): 27 passed; open: routing, electrical; not applicable: lock, frozen, rebuilt, levels, record` |
| signed off | no: SIGNOFF OPEN is not a sign-off, and two rows stay open |
| closed | setup and hold in all five modes at both corners (setup +0.129 ns, hold +0.039 ns), clock slew and skew, DRC, LVS, antennas, IR drop, coverage, mutants, gate-level simulation, equivalence, crossings; all 17 hand-off views built and read back; scan shift simulation through all six chains and BIST, SAMPLE and EXTEST through the TAP pins on the final netlist |
| open: `electrical:capacitance/*` | six pads over 10 pF: the four gpio pads at 10.29 pF, the tri-state `spi_miso` and `tdo` at 10.25 pF. The kit's bidirectional and tri-state pads have tables up to the specification's 10 pF board load, and the pad's own pin comes on top, so no pad of the kit passes. |
| open: `routing:top_layer` (`tool:`) | the check counts the 34 signal ports as wiring above Metal5, but each is its bond pad on TopMetal2; routed signal wire on TopMetal1 and TopMetal2 is 0 um |
| same as r11 | r11 (59fc485), the run before: every figure of the sign-off but the RTL simulation's wall time, `runs/signoff.csv` byte for byte, and the routed SPEF |

The commit that records r12 changes only documents, `runs/` and the routed
picture; the flow and the bench read none of them.

## Targets and results

All figures are from r12, the release run (`runs/r12_release.rst`, commit
fe107ae), which gave the same figures as r11 (`runs/r11_make_signoff.rst`,
59fc485), unless a row says otherwise.

| target | specification | measured |
|---|---|---|
| clock | 7.5 ns (133.33 MHz), every mode at both corners | setup +0.129 ns at the slow corner (func, capture, bist, tap), +1.525 ns at the fast corner; shift +1.512 ns |
| hold | every mode at both corners, shift included | +0.039 ns at the fast corner (func, bist, tap), +0.040 shift, +0.042 capture |
| cells | about 32,000 (ceiling 64,000) | 58,872 synthesized with six bins (57,140 logic cells), 72,088 in the final netlist |
| bins | 6 to 10, planned 8 | 6 (r01, r02) |
| utilization over the L-shaped core | 52% at RTL freeze | 51.7% at the floorplan (r05), 61.7% routed |
| throughput | one solution per window, at most 32,768 cycles | 32,767.7 cycles (bench `workload`) |
| report latency | at most 2,048 cycles | 1,154 cycles (bench `workload`) |
| IR drop | 1.6% at the heavier workload | 1.230% (14.8 mV) at 96.1 mW |
| heavier workload | the pen workload or BIST | pen workload 100.5 mW against BIST 82.5 mW (own script, typical corner) |
| bench | all runs pass | 7 of 7 on RTL, 56 of 56 at gate level (7 runs, 4 starts, both netlists) |
| coverage | 90% lines and branches | 98.3% lines, 95.7% branches |
| mutants | 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30) and 90.0% (18 of 20) |
| LVS, antennas, routing opens and shorts | clean | clean |
| clock slew | 150 ps at the typical corner | 131.98 ps on the worst of 7,334 register clock pins |
| port register skew | 0.5 ns (func) | `core_clk` 0.091 ns, `afe_clk` 0.340 ns at the slow corner |
| clock skew (own check) | 10% of the period | `core_clk` 0.664 ns at the slow corner, 0.415 ns at the fast corner |
| DRC | clean | 0 markers |
| pad capacitance | 10 pF board load | 10.29 pF on the gpio pads and 10.25 pF on `spi_miso` and `tdo`, beyond the kit's pad tables |
| scan | six chains within 2% | 6 chains of 1,197 or 1,198 flops, 6 lockup latches; shift simulation passed on the final netlist, with every flop's place and clock |

Runs: r12, the release run, is `make signoff` in a fresh clone of fe107ae
with an empty build folder, and r11 the same on 59fc485; r10 (b571458) was stopped in its ECO for r11. Earlier runs: r09 is the
same on 451e6a5, before the ECO's clock slew and skew steps; r01 and r02 are placements of ca01235 (eight bins) and
c6cb82b, r03 the first routed chip, r04 a fresh build through global routing,
r05 the first `make signoff` from a clean checkout (ef4efab), r06 and r07 ECOs
on r05's routing, r08 to r08c placements with fenced slice strips, which were
dropped. The table of runs is `runs/runs.rst`.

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
the routed signal wire on TopMetal1 and TopMetal2 must be 0 um, which r11
and r12 met. The row was tried again with `signoff` 1.6d on r09's routed
chip, and on 2026-12-25 on r11's, and still counts the bond pads.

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
| `make metal-eco`, `metal-eco-signoff` | a metal-only change from an edit list (`ECO_EDITS`) on the finished chip, then its sign-off |
| `make scan-sim`, `make checks` | the scan shift simulation and our own checks on the final netlist and layout |
| `make model`, `make check-model` | regenerate the test cases, or compare them with the committed ones |
| `make bench` | the sign-off's bench check |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | every stage from a clean checkout to the GDS, the scan shift simulation, the whole sign-off (with `--record`) and our own checks, about three hours on 8 threads (181 minutes in r12) |

`build/` holds every result and is never committed.

## Spare cells and metal-only changes

Seventy clusters of spare cells are spread over the L-shaped core: 65 on a
200 um grid and five more where the macros pushed a grid point's cluster
aside. Every register is within 200 um of one (199 um at placement in r13),
the bin strips, the solver and the TAP included, and `runs/placed.png` shows
them in red. Each cluster holds an `sg13g2_sdfrbpq_1` scan flop with its
reset, a `mux2`, a `buf_4`, an `and2`, an `or2`, two each of `nand2`, `nor2`
and `inv_1`, and three tie-low cells that hold every input, so a spare flop
stays in reset. Outputs are open. The cells of cluster N are named
`spare_N_*`. They are placed and fixed before global placement and kept out
of every repair, the scan chains and the clock trees. Together they are
1.36% of the standard cell area. The IDCODE version is the metal revision:
each of its four bits has a tie-high and a tie-low cell side by side on the
core's east edge, one of them connected. The specification's floorplan
section gives the budget of a fix through a spare gate and how a used spare
flop gets its clock, reset and place on a chain.

A metal-only change is a list of edits (`disconnect INSTANCE PIN`,
`connect INSTANCE PIN NET` or `connect INSTANCE PIN INSTANCE2 PIN2`) that
the ECO stage applies to the finished chip:

    make metal-eco ECO_EDITS=eco/NAME.txt            # into build/flow/metal_eco/
    make metal-eco-signoff ECO_EDITS=eco/NAME.txt    # then its sign-off, with the [frozen] check
    make metal-eco-checks ECO_EDITS=eco/NAME.txt ECO_FLIPS="1"   # our own checks; ECO_FLIPS: version bits moved

The stage refuses any edit that would add, move or resize a cell, routes
only the touched nets again, fills the metal layers again and keeps the
Activ and GatPoly fill of the start. Its sign-off
(`signoff/stylus_metal_eco.toml`) holds the base layers, the pins and the
outline to the start's. The back-end unit of the specification describes
the stage.

## Hand-off views

Chip integration takes the chip from the views that `make views` writes
into `build/flow/views/` from the final database, after the finishing stage.
The target then reads each view back with the tool that would use it, and
fails when a view is missing or empty or cannot be read, when a supply pin
is more than its bond pads, or when a mode's SDC times the final chip unlike
the mode's source constraints. It took about four minutes on 4 CPUs (three
with `-j4`) on the final database of r07; the SDC comparison, added later,
took 30 s on r09's.

| file | view | read back by |
|---|---|---|
| `stylus.gds` | GDS with seal ring and fill, as the sign-off judges it | KLayout, top cell against the abstract's outline |
| `stylus.v` | netlist without the cells that have no Liberty, like `final.v` | Icarus with the kit's cell models |
| `stylus.pwr.v` | netlist with supply pins for LVS, all cells but the bond pads | Yosys with the kit's cells and supply pins as blackboxes |
| `stylus.lef` | abstract: outline, bond pad pins, every layer in use blocked; a supply pin is the bond pads of its supply pads (the grid's rings and straps are left to the blockage) | OpenROAD, pins against the chip's ports, each supply pin against its net's bond pads |
| `stylus.slow.lib`, `stylus.typical.lib`, `stylus.fast.lib` | timing model with the port timing of the functional mode | OpenROAD |
| `stylus.spef` (typical), `stylus.slow.spef`, `stylus.fast.spef` | parasitics extracted as the sign-off extracts them, capacitance times 1.12 and 0.88 at the slow and fast corners | OpenROAD on the final database, every routed net annotated |
| `stylus.MODE.sdc` | constraints of each mode (func, shift, capture, bist, tap) with propagated clocks | OpenROAD on the final database: the same clocks, path group slacks and total negative slacks as the mode's source constraints |
| `stylus.bsd` | the BSDL of the boundary register | compared with `bsdl/stylus.bsd`, which the TAP test reads on the final netlist |
| `test_pin_map.txt` | scan inputs and outputs and every chain's order | the scan shift simulation, against the final netlist |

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
