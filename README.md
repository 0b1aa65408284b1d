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

The picture is the routed chip of run r37, the stylus chip's release run of 2.0: the pad
ring, the L-shaped core with the south-east notch kept free, the bin macros
in two columns facing their logic strips, the baseline SRAM at the elbow and
the report FIFO under the north pads. The placed chip of r37 is below: cell density in grey, the
macros dark, the spare clusters in red and the revision ties in blue.

![Placed chip of r37](runs/placed.png)

**Status: release 2.0, not signed off.** Release 2.0 is commit 63727f9
(tag `release-2.0`, runs r36 and r37). It is the first release of the
eight-bin derivative `stylus_b8` and a new layout of the stylus chip, both
with two repairs of the RTL: `pen_prev` is set only when the tip is found on
both axes, so a tip-carrier background above the threshold on one axis is
learned again after 15 windows, and `STATUS.running` is 0 while
`CONTROL.run` is 0 or BIST runs. r36 (`make CHIP=stylus_b8 signoff`) and r37
(`make signoff`), each in a fresh clone of 63727f9 with an empty build folder
and the lock beside it, gave SIGNOFF OPEN with 27 checks passed and only the
pending rows open (size, pad capacitance, the `routing:top_layer` tool row),
and met every target of the release but the size. SIGNOFF OPEN is not a
sign-off. Releases 1.0 (fe107ae), 1.1 (d7bbf8a) and 1.2 (c10fdf7) stay
buildable from their commits.

Since release 2.0 every signal input of an SRAM, and every gate that an
SRAM output drives, gets an antenna diode beside it before detailed routing
and after each ECO edit, and our own checks hold the final GDS to the kit's
cumulative antenna limits with the SRAMs' own metal counted
(`check-antenna-gds`). Since 71dd3a2 a `joins` stage after the ECO follows
every SRAM input through the routed wires as that rule counts them and
gives an input over 150 a buffer beside its pin, since the router can join
an input to its diode only on a high layer. r38 (stylus) and r39
(`stylus_b8`) built b409a60: both SIGNOFF OPEN with 27 passed and only the
pending rows open; the derivative passed the GDS antenna check, and the
stylus chip missed it at 219.3 against 200 on bin 2's `A_BIST_ADDR[1]`,
whose route reached its diode only on Metal5 (`runs/r38_antennas.rst`).
r40 (stylus, 71dd3a2, r38's stages up to the ECO kept) buffered that input
and passed the GDS antenna check with no marker; its `make signoff` ended
with exit 0, SIGNOFF OPEN with 27 passed and only the pending rows open,
setup +0.376 ns and hold +0.046 ns (`runs/r40_joins.rst`). The derivative's
routed chip of r39 has no input over 150 for the new stage, which then
writes it unchanged; it was not run through the sign-off again. The
sign-off's own antenna item passes on every run and cannot hold a pending
row, so the project's check stands beside it.

The RTL is frozen as of 417a572, with the outline of the floorplan section of
the specification, which gives 51.7% utilization at the floorplan before the
spare cells and 52.2% with them. An RTL change now needs a reason from a
report, a review or a failing test; the changes since are the metal revision
field of `tap`, the bin count set by a define for the eight-bin derivative
(the stylus netlist stays as it was), and the two repairs of release 2.0
above, which change the function. A metal-only revision of 1.1 starts from
d7bbf8a.

## Release 2.0

| | |
|---|---|
| commit | 63727f9 (tag `release-2.0`) |
| runs | r36, `make CHIP=stylus_b8 signoff`, 276 minutes, and r37, `make signoff`, 202 minutes, side by side in fresh clones with empty build folders and the lock beside them, 8 threads each, exit 0, 12 of 12 steps and 10 of 10 own checks (`runs/r36_release.rst`) |
| result | `SIGNOFF OPEN stylus_b8 (not signed off): 27 passed; open: size, routing, electrical; not applicable: frozen, rebuilt, levels, record`, and the same line for `stylus` |
| signed off | no: SIGNOFF OPEN is not a sign-off, and the size, pad capacitance and `routing:top_layer` rows stay open |
| what changed | the derivative `stylus_b8` (eight bins, ten SRAM macros, its own outline of 2,520 x 2,745 um); `pen_prev` from the tip on both axes; `STATUS.running` cleared while `CONTROL.run` is 0 or BIST runs; the SRAM clock pins keep `core_clk`'s setup uncertainty in repair (900ca34); bench runs `background` and `status`; limits with the planned 32,000 cells |

| figure | target | stylus r19 (1.2) | stylus r37 | stylus_b8 r36 |
|---|---|---|---|---|
| setup, slow corner | +0.30 ns | +0.511 ns | +0.605 ns | +0.455 ns |
| hold, fast corner | +0.04 ns | +0.066 ns | +0.062 ns | +0.066 ns |
| SRAM input hold, own check | 0.10 ns | 0.111 ns | 0.132 ns | 0.123 ns |
| `core_clk` insertion, slow, own check | 2.0 ns | 1.605 to 1.909 ns | 1.649 to 1.964 ns | 1.616 to 1.902 ns |
| `core_clk` skew, slow, own check | 0.35 ns | 0.303 ns | 0.315 ns | 0.286 ns |
| ECO skew buffers | at most 20 | 20 | 20 | 0 |
| clock slew | 150 ps | 122.7 ps | 119.9 ps | 120.0 ps |
| workload power, sign-off; IR drop (1.6%) | | 78.25 mW, 0.903% | 80.23 mW, 0.954% | 100.07 mW, 1.043% |
| own power check, workload / BIST | | 82.559 / 67.087 mW | 84.524 / 68.910 mW | 106.205 / 83.162 mW |
| cells, synthesized (counted by the size check) / final | about 32,000, at most 48,000 counted | 58,877 / 71,540 | 58,867 (57,127) / 72,192, missed | 68,761 (66,779) / 84,679, missed |
| utilization over the L, routed; wire length | | 58.7%, 3.568 m | 59.2%, 3.509 m | 58.8%, 4.321 m |

The reports of the four locked cases did not change with the tracking rule at
either bin count, because the tip is found on both axes in the same window or
on neither in each of them. The derivative keeps the stylus IDCODE, because
the TAP test of the bench reads the stylus chip's BSDL and IDCODE at both bin
counts. The pictures `runs/routed.png`, `runs/placed.png`,
`runs/clock_tree.png`, `runs/stylus_b8_routed.png` and
`runs/stylus_b8_placed.png` are from r37 and r36, and the worst paths are in
`runs/r37_paths.txt` and `runs/r36_paths.txt`. The ECO scripts and edit lists
of the metal-only revision run at 1.1 (d7bbf8a) and are not run on 2.0.

The records of the derivative's earlier runs are `runs/r20_derivative_dev.rst`,
`runs/r21_derivative_first.rst`, `runs/r22_stylus_rerun.rst`,
`runs/r23_tree_balance_dev.rst`, `runs/r24_derivative_attempt3.rst`,
`runs/r25_stylus_attempt3.rst`, `runs/r26_attempt4.rst` (r26 and r27) and
`runs/r28_long_branches.rst` (r28 to r31). The derivative's placed picture
`runs/stylus_b8_placed.png` is r21's, whose placement r32 repeated byte for
byte; its routed picture `runs/stylus_b8_routed.png` and its clock tree
`runs/stylus_b8_clock_tree.png` (`make CHIP=stylus_b8 clock-picture`, 12
levels, 8,124 registers and 20 SRAM clock pins) are r32's. r32's clock tree
and its power by part (`make CHIP=stylus_b8 clock-report`: clock cells
24.736 mW of the workload's 106.129 mW, 24.185 mW of them on `core_clk`, and
15.492 mW more in the register clock pins) are in `runs/r32_clock_report.txt`,
and its worst paths in `runs/r32_paths.txt`.

## Release 1.2

| | |
|---|---|
| commit | c10fdf7 (tag `release-1.2`) |
| run | r19: `make signoff` in a fresh clone with an empty build folder and the lock beside it, 189 minutes on 8 threads, exit 0, 12 of 12 steps and 10 of 10 own checks (`runs/r19_release.rst`) |
| result | `SIGNOFF OPEN stylus (not signed off): 28 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, record` |
| signed off | no: SIGNOFF OPEN is not a sign-off, and 1.1's two rows stay open |
| what changed | every register clocked from a leaf driver beside it (clock gate copies of at most four registers, `buf_1` or `buf_2` for at most eight free ones), one tree per clock down to them, a `buf_16` at each clock pad, a branch buffer every 400 um, clock nets on Metal4 and Metal5; tree branches kept from crossing the SRAMs and the tree's nets balanced before routing (43 buffers); repair to 0.35 ns of setup margin with data slew held to 0.75 ns after the tree; 0.12 ns of hold uncertainty on the SRAM clock pins in repair; the ECO's skew step within 20 buffers; `make clock-report`, `make clock-picture` and the SRAM hold check |
| attempts | the clock tree's targets took three: r17 (2a2f341, missed insertion, skew and ECO buffers), r18 (6cd326f, a development run, met them), r19 (c10fdf7, met them) |

| figure | r15 (1.1) | r19 (1.2) |
|---|---|---|
| `core_clk` insertion, slow corner, own check | 2.852 to 3.494 ns | 1.605 to 1.909 ns |
| `core_clk` skew, slow / fast corner, own check | 0.642 / 0.454 ns | 0.303 / 0.186 ns |
| ECO skew buffers | 35 | 20 |
| clock power, sign-off | 35.93 mW | 19.92 mW (44.6% less) |
| workload power, sign-off | 94.44 mW | 78.25 mW (17.1% less) |
| setup, slow corner | +0.116 ns | +0.511 ns |
| hold, fast corner | +0.041 ns | +0.066 ns |
| hold at the SRAM inputs, fast corner | 0.04 ns | 0.111 ns |
| cells, final | 72,442 | 71,540 |
| cell area | 1,165,175 um2 | 1,085,476 um2 |
| utilization over the L, routed | 61.8% | 58.7% |
| wire length | 3.606 m | 3.568 m |

The tree is drawn level by level in `runs/clock_tree.png` (from `make
clock-picture`). r17's figures are in `runs/r17_release.rst`.

## Release 1.1

| | |
|---|---|
| commit | d7bbf8a |
| run | r15: `make signoff` in a fresh clone with an empty build folder and the lock beside it, 196 minutes on 8 threads, exit 0 (`runs/r15_release.rst`) |
| result | `SIGNOFF OPEN stylus (not signed off): 28 passed; open: routing, electrical; not applicable: frozen, rebuilt, levels, record` |
| signed off | no: SIGNOFF OPEN is not a sign-off, and two rows stay open |
| what changed | 70 spare clusters of 14 cells (980 cells, 1.36% of the standard-cell area), the IDCODE version from four tie-high/tie-low pairs (version 1, as in 1.0), the metal-only ECO stage with its sign-off configuration and own checks, the ECO's skew step by branches, the worst-path excerpt of every sign-off run, the TAP pins test reading IDCODE and BYPASS, and the power check reading the configuration's include |
| closed | the lock check; everything that 1.0 closed, with the figures below |
| open: `electrical:capacitance/*` | six pads over 10 pF, as in 1.0 (gpio 10.29 pF, `spi_miso` and `tdo` 10.25 pF) |
| open: `routing:top_layer` (`tool:`) | tried again in r15 with `signoff` 1.6d: it still counts the 34 bond pads; routed signal wire on TopMetal1 and TopMetal2 is 0 um |

| figure | r12 (1.0) | r15 (1.1) |
|---|---|---|
| setup, slow / fast corner | +0.129 / +1.525 ns | +0.116 / +1.543 ns |
| hold, fast / slow corner | +0.039 / +0.078 ns | +0.041 / +0.079 ns |
| cells, final | 72,088 | 72,442 |
| cell area | 1,162,985 um2 | 1,165,175 um2 |
| utilization over the L, routed | 61.7% | 61.8% |
| power, workload | 96.14 mW | 94.44 mW |
| IR drop | 1.230% | 1.109% |
| `core_clk` skew, own check, slow | 0.664 ns | 0.642 ns |
| wire length | 3.617 m | 3.606 m |

r15 built the chip of r13, the development run of 1.1, byte for byte in its
database, netlist and DEF. The commits after d7bbf8a change only documents,
`runs/` and the routed picture.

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

All figures are from r19, the release run of 1.2 (`runs/r19_release.rst`,
commit c10fdf7), unless a row says otherwise. Release 1.1's figures are in
`runs/r15_release.rst` and release 1.0's in `runs/r12_release.rst`.

| target | specification | measured |
|---|---|---|
| clock | 7.5 ns (133.33 MHz), every mode at both corners | setup +0.511 ns at the slow corner (func, capture, bist and tap), +1.637 ns at the fast corner; shift +2.236 ns |
| hold | every mode at both corners, shift included | +0.066 ns at the fast corner in every mode, +0.237 ns at the slow corner |
| cells | about 32,000; the size check allows 48,000 counted | missed: 58,877 synthesized with six bins, 71,540 in the final netlist with 980 spare cells (r37: 58,867, 57,127 counted, pending row) |
| bins | 6 to 10, planned 8 | 6 (r01, r02) |
| utilization over the L-shaped core | 52% at RTL freeze | 51.7% at the floorplan (r05), 52.2% with the spare cells, 54.9% placed, 58.7% routed |
| throughput | one solution per window, at most 32,768 cycles | 32,767.7 cycles (bench `workload`) |
| report latency | at most 2,048 cycles | 1,154 cycles (bench `workload`) |
| IR drop | 1.6% at the heavier workload | 0.903% (10.8 mV) at 78.3 mW |
| heavier workload | the pen workload or BIST | pen workload 82.559 mW against BIST 67.087 mW (own check, typical corner) |
| bench | all runs pass | 7 of 7 on RTL (9 of 9 with `background` and `status` at 63727f9); the sign-off's gate-level check 14 of 14; 56 of 56 at gate level in the verification unit's own runs (7 runs, 4 starts, both netlists, before r15) |
| coverage | 90% lines and branches | 98.3% lines, 95.7% branches |
| mutants | 85% of 30, 70% of 20 in control logic | 86.7% (26 of 30) and 90.0% (18 of 20) |
| LVS, antennas, routing opens and shorts | clean | clean |
| clock slew | 150 ps at the typical corner | 122.73 ps on the worst register clock pin |
| port register skew | 0.5 ns (func) | `core_clk` 0.088 ns, `afe_clk` 0.099 ns at the slow corner |
| clock skew (own check) | 10% of the period | `core_clk` 0.303 ns at the slow corner, 0.186 ns at the fast corner |
| DRC | clean | 0 markers |
| pad capacitance | 10 pF board load | 10.29 pF on the gpio pads and 10.25 pF on `spi_miso` and `tdo`, beyond the kit's pad tables |
| scan | six chains within 2% | 6 chains of 1,197 or 1,198 flops, 6 lockup latches; shift simulation passed on the final netlist, with every flop's place and clock |

Runs: r19, the release run of 1.2, is `make signoff` in a fresh clone of
c10fdf7 with an empty build folder and the lock beside it. r18 (6cd326f)
was the same for the second attempt at the clock tree, whose tree step was
ended by a stop meant for another run, so it stands as a development run
(`runs/r19_release.rst`). r17, the first release run of 1.2, is the same on
2a2f341; two starts before it on 75fbb9f and 8f68d54 were stopped
(`runs/r17_release.rst`), and r16 is 1.2's development run on r15's
placement with the trials of its clock tree (`runs/r16_clock_tree.rst`).
r15, the release run of 1.1, is the
same on d7bbf8a; r14 was its first
start on 4f74e40, stopped in routing; r13 was 1.1's development run. r12,
the release run of 1.0, is the same on fe107ae, and r11 the same on 59fc485; r10 (b571458) was stopped in its ECO for r11. Earlier runs: r09 is the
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
any chip with a pad ring. Two goals in `signoff/stylus.common.toml` stand in
for it: the routed signal wire on TopMetal1 and TopMetal2 must be 0 um,
which r11, r12, r15, r17, r19, r25, r36, r37 and r40 met. The row was tried again
with `signoff` 1.6d on r09's routed chip, on 2026-12-25 on r11's, on
2026-12-26 in r15, r17 and r19, in r24 and r25, on 2026-12-27 by `signoff run
--only routing` on r25's final chip, in r36 and r37, on 2026-12-29 by
`signoff run --only routing` on r37's final chip (6113739's tree, 212 s), and
in r38 and r39, and on 2026-12-30 in r40, and still counts the bond pads (`34 nets above Metal5: afe_clk on TopMetal2 at
105.000 1210.000 um, ...`).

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
| `make metal-eco`, `metal-eco-signoff`, `metal-eco-checks` | a metal-only change from an edit list (`ECO_EDITS`) on the finished chip, then its sign-off, or our own checks on its result |
| `make scan-sim`, `make checks` | the scan shift simulation and our own checks on the final netlist and layout |
| `make clock-report`, `make clock-picture` | the clock trees level by level and the power of the pen workload by group and by clock part (after `make checks`), and a picture of the `core_clk` tree |
| `make model`, `make check-model` | regenerate the test cases, or compare them with the committed ones |
| `make bench` | the sign-off's bench check |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | every stage from a clean checkout to the GDS, the scan shift simulation, the whole sign-off (with `--record`) and our own checks, two and a half to three hours on 8 threads (181 minutes in r12, 145 in r17, 189 in r19 with another run beside it for half an hour) |

`build/` holds every result and is never committed.

### The eight-bin derivative

`CHIP=stylus_b8` on any target above builds the derivative `stylus_b8`
(eight bins, ten SRAM macros, its own outline) in `build/stylus_b8/`, with
its design file `designs/stylus_b8.json`, its sign-off configuration
`signoff/stylus_b8.toml`, its BSDL `bsdl/stylus_b8.bsd` and its cases in
`tests/cases/b8`. Without it, every target builds the stylus chip as before.
The two chips can build side by side in one checkout, and `make ci` runs the
derivative's BSDL, bench, placement and placed-design checks after the
stylus chip's (`check-bsdl-b8`, `bench-b8`, `place-b8`,
`check-constraints-b8`, `check-floorplan-b8`, `early-b8`; any target with
`-b8` appended runs for the derivative).

    make CHIP=stylus_b8 signoff      # the derivative from a clean checkout to its sign-off

## Spare cells and metal-only changes

Seventy clusters of spare cells are spread over the L-shaped core: 65 on a
200 um grid and five more where the macros pushed a grid point's cluster
aside. Every register is within 200 um of one (199 um at placement in r15),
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
the stage. A metal-only revision starts from release 1.1 or later, rebuilt
in a checkout of its release commit; `runs/r15_release.rst` gives the
checksums of 1.1's `final.odb` and `final.gds` to compare before starting.

Three trials ran on a copy of r15's chip (`runs/r15_metal_eco_trial.rst`):
revision bit 1 flipped with two spare inverters in the TAP's bypass path; the
same with one spare cell moved 1.92 um; and a spare flop put on a `core_clk`
leaf, a reset branch and a register's output. The frozen check passed on the
first and third and failed on the second, as it must. On the first and
third, our own checks passed 8 of 8 (the TAP pins test reads version 3 and
runs BYPASS through the spare inverters), and the sign-off's timing, clock,
LVS, antenna and DRC checks passed, with the routing and electrical checks
open only on the chip's two pending rows. The sign-off's equivalence failed
on the revision bit against 1.1's RTL, as it must, and passed against the
RTL with `REVISION` set to 3.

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

Each timing model is written in an OpenROAD session of its own, with only
its corner's Liberty and SPEF loaded, so that the fast model cannot take the
slow corner's delays. The timing models leave out the forwarded clock that `func.sdc` creates on
`afe_ctl_clk`, so that port carries its delay from `core_clk`. The 1 ns input
edge of the mode stays in every arc from an input.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog, one module per file; `stylus` is the top |
| `tb/` | the self-checking top-level testbench |
| `model/` | the reference model, the panel and pen model and the case generator |
| `tests/cases/` | generated stimulus and expected reports |
| `tests/cases/b8/` | the cases at eight bins, for the derivative `stylus_b8` |
| `constraints/` | one SDC per mode (func, shift, capture, bist, tap) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `bsdl/` | the BSDL of the boundary register |
| `doc/` | specification, interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
