r16: the core_clk tree rebuilt at its cause, development of release 1.2
=======================================================================

Release 1.1 (run r15) closed timing with little to spare, and its clock tree
was the weakest part of the layout. This record gives where r15's power
went and why its tree came out as it did, the estimate of what the new tree
would move, written before the first run of it, and then the runs.

Where the power went in r15
---------------------------

``make clock-report`` (``flow/clock_report.tcl``) was run on r15's final
database with the activity of the sustained pen workload that ``make
check-power`` simulates. It reads 98.79 mW where the sign-off reads 94.44
mW. The sign-off's own groups, applied to its own per-instance figures,
reproduce its total, and ours reproduce ours, so the method agrees. The
4.34 mW between them is activity: the sign-off averages its simulation over
the whole workload run (1,584,721 ns, start-up included) and our check dumps
26,940 ns of sustained processing, in which the bin macros are enabled every
cycle (31.31 mW for the macros, against 27.97).

.. code-block:: text

   group            internal switching  leakage    total  (typical corner, mW)
   clock              25.267   10.758    0.005   36.030
   macros             31.305    0.000    0.000   31.306
   sequential         18.568    2.128    0.005   20.700
   combinational       3.041    5.572    0.007    8.621
   pads                0.264    1.865    0.000    2.128
   total              78.445   20.323    0.018   98.785

The clock group holds the cells whose outputs carry a clock, each with the
switching power of the net that it drives. The register clock pins are in
the sequential group. Split by part, for core_clk:

.. code-block:: text

   core_clk part           cells  total (mW)
   trunk                    1080   19.235   buffers driving other clock cells or macros
   clock gates               565    1.758
   leaf buffers             1751   12.784   buffers driving register clock pins alone
   dummy loads               624    1.810   the tree builder's cells with open outputs
   register clock pins      7042   13.287   flops' internal power with data held still

afe_clk and tck take 0.27 and 0.17 mW of clock cells. core_clk's tree had
2,852 sg13g2_buf_16 and 92 sg13g2_buf_8, and 4,746 of its 7,042 registers
(67.4%) sat behind a clock gate. On the final chip a register clock pin was
15 to 23 cells from the pad, most of them 21 to 23, six of them the ECO's
branch buffers on the trunk. The insertion delay at the slow corner, as the
project's own clock check counts it, was 2.852 to 3.494 ns (0.642 ns of
skew).

Why the tree came out so
------------------------

The tree builder splits a clock's sinks into macro sinks, which take
everything that is not a register clock pin (the macros, and the clock
gates), and register sinks. It builds an H-tree for the macro sinks,
clustered in fours over up to 1,569 um, then a second tree for the
registers behind a buffer that it delays to match the first, and then an
H-tree of its own below every clock gate. With ``-distance_between_buffers
100`` it put a buffer every 130 to 190 um of H-tree wire, so the trunk from
the root to a leaf was 13 ``buf_16`` at fanout 1 or 2, each taking 0.11 ns
at the slow corner with 35 to 50 fF of load. The pad itself drove the 1.1
mm from the core_clk pad to the H-tree's root, at 0.44 ns of slew. Below
each of the 523 gate copies came two or three more levels of ``buf_16``,
and every leaf was a ``buf_16`` that drove four or five flops of 2.9 fF
each, behind an input pin of 17 fF. The gate copies of one to two
registers, which the gate split of r05 left, got no tree of their own and
sat two levels short of their neighbours.

The new tree
------------

* Every register of core_clk and afe_clk gets its clock from a leaf driver
  beside it: a copy of its clock gate for a gated register, at most four
  registers within 70 um (half perimeter), or an ``sg13g2_buf_2`` for the
  others, at most eight within 70 um. ``sg13g2_slgcp_1`` reaches the 150 ps
  slew limit near 35 fF at the typical corner, and ``buf_2`` has about the
  gate's delay at those loads, so gated and free registers sit at the same
  depth.
* The tree builder then builds one tree per clock down to the leaf drivers
  alone (``-clk_nets``), so nothing is built below a gate and there is no
  second tree to balance against the first.
* A ``buf_16`` at the core's edge in front of each clock pad drives the
  trunk to the H-tree's root.
* A buffer every 400 um of H-tree wire in place of 100. The clock wire's
  estimate is 2.49 ohm/um and 0.145 fF/um, which puts the optimum spacing of
  ``buf_16`` repeaters near 700 um; 400 um keeps the trunk's slew under
  about 0.1 ns at the slow corner.
* Cluster buffers are ``buf_8`` over at most eight leaf drivers within 150
  um, since the leaf drivers stand about 40 um apart. ``buf_16`` stays at
  the root and the branches.

Estimate before the first run
-----------------------------

Written before the first routed run of the new tree, from r15's figures
above and the tree as the builder made it from r15's placement (trial c3
below):

.. list-table::
   :header-rows: 1

   * - part
     - r15 (mW)
     - estimate (mW)
     - reasoning
   * - core_clk trunk
     - 19.24
     - 6
     - about 100 ``buf_16`` and 300 ``buf_8`` in place of 1,080 ``buf_16``, and leaf driver inputs of 2.5 to 5 fF
   * - core_clk clock gates
     - 1.76
     - 6
     - about 1,600 gate copies in place of 565, each now driving its registers' clock net
   * - core_clk leaf buffers
     - 12.78
     - 2
     - about 660 ``buf_2`` in place of 1,751 ``buf_16``, for the free registers alone
   * - dummy loads
     - 1.81
     - 0.5
     - fewer and smaller leaves to balance
   * - register clock pins
     - 13.29
     - 13.3
     - the same registers and the same activity: this job cannot move them
   * - clock group
     - 36.03
     - 14.5
     - about 60% below r15
   * - workload total
     - 98.79
     - 77
     - about 22% below r15 by our own measure, if the rest stays

The insertion delay should fall to about 2.0 ns at the slow corner: the pad,
the trunk driver, the root, four branch buffers, a cluster buffer and a
leaf driver, nine cells in place of 21 to 23.

Trials of the tree on r15's placement
-------------------------------------

Each trial ran ``flow/cts.tcl`` on r15's placed database (the same bytes as
a placement of this commit's flow) and was judged by the tree builder's log
and the latencies at the slow corner on placement parasitics. Figures are
register clock pins of core_clk, macros included.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - leaf drivers
     - tree buffers
     - latency min / median / max (ns)
     - what it showed
   * - c1
     - leaf drivers of at most five gated or eight free registers, no span limit
     - 915 gate copies, 291 buffers
     - 263
     - 1.87 / 2.22 / 2.80
     - gate copies on 85 fF at 0.54 ns of slew: a gate's registers can lie a strip apart
   * - c2
     - 50 um span limit, buffer at the clock pad
     - 1,929 gate copies, 866 buffers
     - 464
     - 1.97 / 2.24 / 2.50
     - the tree builder moved the pad buffer to the middle of the die
   * - c3
     - 70 um span limit and at most four gated registers, the pad buffer fixed once legal
     - 1,539 gate copies, 664 buffers
     - 398
     - 1.76 / 2.06 / 2.26
     - the pad drives 26 fF at 0.13 ns of slew; the H-tree root takes 0.43 ns into its two long branches
   * - c4
     - repair to 0.35 ns of setup margin, 0.12 ns of hold uncertainty at the SRAM clock pins; on to global route
     - 1,539 gate copies, 664 buffers
     - 398
     - 1.77 / 2.17 / 2.68 at global route
     - the clock's global routes on Metal2 and Metal3 put 0.29 to 0.35 pF on branch buffers; setup -1.30 ns before the global route's repair, +0.25 after
   * - c5
     - clock nets on Metal4 and Metal5, and their estimate on those layers
     - 1,539 gate copies, 664 buffers
     - 398
     - 1.48 / 1.78 / 2.01 at global route
     - setup -1.72 ns before repair, behind a ``buf_1`` from placement's repair on 314 fF (1.36 ns); +0.35 ns in every mode after it
   * - c6
     - data pins held to 0.75 ns of slew in the repair sessions before routing, from placement on
     - 1,541 gate copies, 662 buffers
     - 398
     - 1.51 / 1.81 / 2.00 at global route
     - placement's repair resized 340 cells and added 2,077 buffers (1.5% of the area); setup -1.03 ns before the global route's repair, +0.36 ns in every mode after it, no overflow

c1 to c3 were judged after the tree on placement parasitics, c4 to c6 after
global routing on its parasitics. A probe between c4 and c5 routed c4's tree
globally with the clocks on Metal4 and Metal5 and nothing else changed: the
latest register came at 2.02 ns in place of 2.76. In c6 the registers' own
spread at global route, macros apart, is 1.66 to 2.00 ns, which leaves the
insertion target of 2.0 ns and the skew target of 0.35 ns with no margin
before routing.

The first start of the release run, on 75fbb9f, failed the floorplan check
on its own placement: placement's repair under the 0.75 ns slew hold added
1.5% of cell area, and the placed design came to 55.2% over the L against
52 +/- 3% (r15: 54.9%). It was stopped in the clock-tree stage. The hold now
starts after the clock tree, whose repair takes over placement's share of
the work, and the release run started again. The development run below
kept c6's placement.

Development run
---------------

r16 took c6's placement on through the tree, routing, the ECO, finishing,
the whole sign-off and our own checks, in the working tree of 2a2f341 (with
the ECO's comment of 720cd89). Its placement differs from a clean build's
in the 0.75 ns slew hold, which placement no longer has. A first pass of
it, on the tree before 2a2f341, was stopped in its ECO when the leaf
buffers' nets, named as their cells, lost their wires in the ECO's SPEF
(STA-1652 on ``clkleaf_core_clk_226:56`` and others).

.. code-block:: text

   SIGNOFF OPEN stylus (not signed off): 28 passed; open: routing, electrical;
   not applicable: frozen, rebuilt, levels, record
   CLOCK PASS slow core_clk: 7042 registers, insertion 1.689 to 2.071 ns (mean 1.899), skew 0.381 ns
   CLOCK PASS fast core_clk: 7042 registers, insertion 0.739 to 0.964 ns (mean 0.844), skew 0.225 ns
   eco: core_clk registers 1.420 to 2.055 ns at the slow corner before skew pass 1
   eco: core_clk registers 1.474 to 2.055 ns at the slow corner after 19 branch and 1 pin skew buffers
   eco: core_clk registers 1.583 to 2.059 ns at the slow corner before skew pass 1
   eco: core_clk registers 1.678 to 2.059 ns at the slow corner after 20 branch and 0 pin skew buffers
   POWER workload 82.812 mW, BIST 67.460 mW (own check); sign-off 78.52 mW, clock 20.17 mW
   setup +0.522 ns, hold +0.042 ns, clock slew 120.15 ps, 71,548 cells, own checks 9 of 9

The ECO's skew step runs in both of the ECO's functional rounds, and each
took its 20 buffers, so the step added 40. r17, the release run, built the
same tree on a clean build's placement; its figures are in
``runs/r17_release.rst``.
