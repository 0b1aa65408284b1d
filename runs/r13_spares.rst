r13: spare cells and the metal revision, development run of release 1.1
=======================================================================

Run r13 is the development run of release 1.1: the flow from synthesis to the
GDS, the views, the scan shift simulation, the whole sign-off and our own
checks, on the spare clusters and the metal revision field. It is not a
``make signoff`` from a clean checkout. It ran in a copy of the working tree
of 327bc0a, in a build folder seeded with that tree's own stages up to
placement. The copy then took, before the clock tree, the ECO's new skew step
(ae4a389), and before the views, the test pin map's reading of the spare
flops (fefc8c5). Its RTL is the one before ``tap`` had its own
``REVISION`` parameter (0e4419d), which synthesizes to the same netlist, byte
for byte. Its sign-off configuration is the single file from before the
split into ``stylus.common.toml``, which gives the same report. The copy had
no lock beside it, so the lock check had nothing to compare.

.. code-block:: text

   SIGNOFF OPEN stylus (not signed off): 27 passed; open: routing, electrical;
   not applicable: lock, frozen, rebuilt, levels, record

Spare cells and placement
-------------------------

.. code-block:: text

   70 clusters on a 200 um grid, 980 cells of 12320 um2, 1.36% of the standard cell area
   65 clusters on the grid and 5 where macros left rows more than a pitch from one
   revision ties at (2144.6, 1799.3)
   utilization over the L 51.7% without spares, 52.2% with them
   PASS  spare_cells  70 clusters
   PASS  spare_reach  every register within 199 um of a cluster, Manhattan (limit 220 um,
         farthest u_core/u_solver/u_engine/bank_x_reg\[235\]; by unit afe_rx 176, baseline 194,
         bin_0 188, bin_1 181, bin_2 162, bin_3 162, bin_4 192, bin_5 189, bist 186, host 196,
         solver 199, top 188)
   PASS  revision_ties  version field 1 from the tie pairs

The first try placed only the 65 grid clusters and left a register of bin 4
248 um from the nearest one, behind a macro, so the five fill-in clusters
followed. The floorplan check was seen failing on that placement, on r12's
placed chip (no clusters, no tie pairs) and on a first version whose unused
revision ties still drove an empty net. The scan stitch left the 70 spare
flops off the chains, and the placed picture with the clusters is
``runs/placed.png``.

Clock tree and the ECO's skew step
----------------------------------

The spare clusters moved the placement a little, and the clock tree built on
it crossed the pair of bin macros at y 1,158 to 1,292 um three times on one
branch, each crossing routed round the macros' 785 um at about 0.3 ns. Bin
3's SRAM output registers arrived at 3.495 ns at the slow corner, against an
earliest 2.181 ns. The ECO's skew step, which buffered early registers pin by
pin, put 3,806 buffers ahead of early pins in three passes and still left
0.93 ns, over our own skew budget of 0.75 ns. That first ECO was stopped.
The step now delays whole early branches first (see the back end's ECO).
Run alone on r13's routed database it placed 35 buffers on early branches in
eight passes, and in the ECO stage itself the same:

.. code-block:: text

   eco: core_clk registers 2.181 to 3.495 ns at the slow corner before skew pass 1
   eco: skew pass 1, 5 early branches, buffers ahead of 0 early register pins on 0 other clock nets
   ...
   eco: core_clk registers 2.801 to 3.495 ns at the slow corner after 35 branch and 0 pin skew buffers
   CLOCK PASS slow core_clk: 7042 registers, insertion 2.852 to 3.494 ns (mean 3.219), skew 0.642 ns, budget 0.750 ns
   CLOCK PASS fast core_clk: 7042 registers, insertion 1.263 to 1.716 ns (mean 1.424), skew 0.454 ns, budget 0.750 ns

The tree itself still crosses the macros. The registers arrive about 0.55 ns
later than in r12 on average, and the macros 0.4 ns later.

Against r12
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (release 1.0)
     - r13
   * - setup, slow corner (func, capture, bist, tap)
     - +0.129 ns
     - +0.116 ns
   * - setup, fast corner
     - +1.525 ns
     - +1.543 ns
   * - shift setup, slow corner
     - +1.512 ns
     - +1.599 ns
   * - hold, fast corner (func, bist, tap)
     - +0.039 ns
     - +0.041 ns
   * - hold, slow corner (shift, capture)
     - +0.208 ns
     - +0.079 ns
   * - placed cells
     - 72,088
     - 72,442
   * - cell area
     - 1,162,985 um2
     - 1,165,175 um2
   * - utilization over the L (own check)
     - 61.7%
     - 61.8%
   * - power, workload
     - 96.14 mW (clock 37.38)
     - 94.44 mW (clock 35.93)
   * - IR drop
     - 1.230% (14.8 mV)
     - 1.109% (13.3 mV)
   * - core_clk skew, slow corner (own check)
     - 0.664 ns
     - 0.642 ns
   * - worst register clock slew, typical corner
     - 131.98 ps
     - 130.71 ps
   * - wire length
     - 3.617 m
     - 3.606 m

The cell count grew by 354, less than the 980 spare cells, because the ECO
placed 35 skew buffers where r12's placed 272, and repair differed. DRC came
out clean, LVS 27 of 27, coverage 98.3% of lines and 95.7% of branches, and
mutants 86.7% and 90.0%, as in r12. Equivalence with the synthesized
netlist passed with the spare cells in the final netlist and no entry for
them.

The worst setup path at the slow corner is now bin 4's ``first_add_reg`` to
its ``sum_i_reg[24]`` (+0.116 ns): the register drives 240 fF at fanout 2 and
takes 1.33 ns, and the buffer behind it 1.17 ns into 177 fF. The launch
clock arrives 0.248 ns after the capture clock on that path. The excerpt of
every mode's worst paths is ``runs/r15_paths.txt``, from the release run
r15, whose excerpt is byte for byte the one that r13 wrote.

Views and own checks
--------------------

The views stopped on the first try at the test pin map, whose script could
not read the stitch report's new line on the spare flops, as an unread line
must stop it. With the line read, all 17 views were built and read back, and
the scan shift simulation passed through all six chains:

.. code-block:: text

   views: 17 views in build/flow/views, every one read back
   SCAN PASS: 6 chains of 1197 1198 1197 1198 1197 1198 flops, spread 0.08%,
   order and clocks as in build/flow/views/test_pin_map.txt
   GATE IDCODE 15354001 after trst_n, 15354001 with the IDCODE instruction, BSDL 15354001
   GATE PASS: IDCODE, BIST, SAMPLE and EXTEST
   MOVE version bit 1: net \u_tap/revision[1] with 1 loads from
   u_tap/u_revision/g_bit[1].u_low to u_tap/u_revision/g_bit[1].u_high
   GATE IDCODE 35354001 after trst_n, 35354001 with the IDCODE instruction,
   expected 35354001 (BSDL 15354001, version bit 1 moved)
   GATE PASS: IDCODE
   POWER PASS: [power] runs 'test=workload', the heavier (pen workload
   98.785 mW, BIST 81.091 mW)
   bsdl_pin_map: build/flow/final.odb: 54 pads, 54 numbered in pad_sides, 0 differ

Our own checks passed 9 of 9. The gate-level TAP test now reads the IDCODE
from the final netlist, and again from a copy with version bit 1 moved to its
other tie cell, which reads version 3: the version comes from the ties.

The committed files rebuild r13's placement. A clean clone of ba77ac3, built
through placement by CI's command, gave r13's synthesized netlist, its
spare and scan reports and the box of every placed cell, byte for byte.

What this run does not show
---------------------------

r13 is not the release run. It did not start from a clean checkout, and it
had no lock beside it. The trial of the metal-only ECO on its chip is
recorded apart (``runs/r13_metal_eco_trial.rst``). No spare cell was used in
a timing path, so the budget of a fix through a spare gate rests on the
kit's tables and the floorplan's figures, not on a run.
