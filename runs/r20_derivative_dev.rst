r20: the derivative's first synthesis, floorplan and tree (development)
========================================================================

Run r20 took the eight-bin derivative ``stylus_b8`` from its first synthesis
through placement on the working tree of 931bb0e, and then through the
clock-tree stage in a copy of the checkout. It was stopped in the tree
stage's repair, since the release runs of the derivative and of the stylus
chip were started from the commit that carries its fixes. Nothing after the
tree stage was run here.

Synthesis and floorplan
-----------------------

The stylus chip's synthesis with the new define at its default gives a
netlist byte for byte equal to r19's (``synth.v`` and ``synth_tied.v``, by
``cmp``). The derivative gives 68,753 cells, 9,848 more than the stylus
chip's 58,905, and 2,353,105 um2 with pads and macros against 2,105,747, of
which 100,978 um2 are the two new macros.

The outline is sized from that: the stylus chip's width, and 534 rows in
place of 448, so that cells, spares and macros fill 52% of the L.

.. code-block:: text

   floorplan: 67331 cells, utilization 51.4% over the L-shaped core
   spares: 87 clusters, 1218 cells, 1.45% of the standard cell area, utilization 51.4% to 51.9%

The grid gives 79 clusters and the second pair of the north-east column left
rows more than a pitch from any, so eight went beside the macros. The
placed-design check passed all 22 items, among them:

.. code-block:: text

   PASS  floorplan_utilization  54.7% over the L (78391 cells, 1151930 um2 of cells and 503891 um2 of macros on 3029141 um2), target 52%
   PASS  floorplan_utilization_spares  51.9% over the L at the floorplan with the spare cells, target 52% within 1
   PASS  bin_exchange  mean data net of each bin macro within 100 um (bin, um: 0 38, 1 35, 2 40, 3 43, 4 32, 5 39, 6 38, 7 71)
   PASS  spare_reach  every register within 198 um of a cluster, Manhattan (limit 220 um, ...)
   PASS  scan_chains  6 chains of 1377/1378/1378/1378/1378/1378 flops, 0.07% apart

Bin 7, the upper macro of the second pair, has the longest exchange (71 um
on average against 32 to 43 for the others), because part of its slice
went north of the macro towards the host. On the stylus chip's r19
placement the bins read 31 to 41 um. With the bin macros 0 and 7 swapped in
a copy of the database (``tests/cases/swap_bin_macros.tcl``) the check
fails at 2,377 and 2,437 um. A spare report edited to 53.1% fails the
floorplan utilization.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - stylus, r19
     - stylus_b8, r20
   * - cells after detailed placement
     - 66,807
     - 78,391
   * - utilization over the L, placed
     - 54.9%
     - 54.7%
   * - global route overflow
     - 0
     - 0
   * - wire length, global route after placement
     - 4.35 m
     - 5.27 m
   * - worst setup, ideal clocks
     - -1.997 ns
     - -3.664 ns
   * - scan flops on the chains
     - 7,185
     - 8,267

Both chips' worst path before the tree is the boundary cell that samples
the ``core_clk`` pin, which sees the clock as data with ideal clocks. The
next is bin 1's ``A_BM[6]`` at -0.32 ns from the BIST controller. The
congestion map shows the hot spots at the bin macros' pin rows, as on the
stylus chip, and at the west end of bin 7's macro, where the wires to the
north run round it. No bin of the global-route grid overflowed.

Clock tree
----------

The first start of the tree stage stopped after 37 minutes, in the step that
moves a driver or load past an SRAM's end:

.. code-block:: text

   Error: cts.tcl, 537 cts: u_core/u_baseline/u_sram/u_macro has no clock pin

An SRAM was a load of a tree net beyond a wall, which never happened on the
stylus chip. The stage now counts an SRAM at its clock pin and never moves
one (77aa268). The second start went through:

.. code-block:: text

   cts: 1741 clock gate copies, 821 leaf buffers
   cts: 43 tree loads beyond an SRAM, 19 moved to another driver, 19 drivers or loads moved past an SRAM
   cts: core_clk registers 1.333 to 1.766 ns at the slow corner before balance pass 1
   cts: core_clk registers 1.393 to 1.812 ns at the slow corner after 157 balance buffers

The branch balance left the spread at 0.42 ns. Only 16 registers arrived
before 1.55 ns, on nine leaf drivers (free leaves and gate copies) that the
tree builder or the crossing step had hung on a higher net. No tree net
above them had all its registers early, so the balance could not reach
them. A probe on this database put a ``buf_1`` ahead of each leaf driver that
clocks only registers, all at least 0.24 ns before the latest, in passes:

.. code-block:: text

   pass 1: 1.389 to 1.813 (9 leaf drivers)
   pass 2: 1.481 to 1.813 (4)
   pass 3: 1.572 to 1.813 (1)
   after 14 buffers: 1.576 to 1.813

That pass is now part of the tree stage (1c1bb58). The latest register,
1.813 ns on the placement estimate, is a gate copy in the host's registers.

Not run here: routing, the ECO, the finishing stage, the views, the
sign-off and our own checks on the derivative. The release runs r21 and r22
cover them.
