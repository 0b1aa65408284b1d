r19: the release run of release 1.2
===================================

Run r19 is ``make signoff`` in a fresh clone of c10fdf7 with an empty build
folder, with the project's lock folder beside the clone as CI has it. It
started on 2026-12-26 at 23:02 and was not touched while it ran. For its
first half hour run r18 (below) and our probes shared the machine. The tree it
built is the third attempt at release 1.2's clock-tree targets, described in
the back end's clock trees.

.. code-block:: text

   SIGNOFF OPEN stylus (not signed off): 28 passed; open: routing, electrical;
   not applicable: frozen, rebuilt, levels, record

Nothing is open beyond release 1.1's two rows. The run took 189 minutes on
8 threads and exited 0 with all twelve steps passed. Every view was built
and read back, the scan shift simulation passed through all six chains, and
our own checks passed 10 of 10, among them the SRAM hold check in the run
itself for the first time. Every target of release 1.2 is met.

The three attempts
------------------

r17 missed three of the clock tree's targets (``runs/r17_release.rst``). Its
tree was balanced by the tree builder on straight wires, but the bin SRAMs
are walls that no wire below TopMetal1 crosses upright. The router took nine
of the tree's nets round a wall's end, up to 1 mm longer, and their
registers came 0.1 to 0.33 ns later than the estimate. Elsewhere the
placement estimate was within 30 ps of the routed arrival.

.. list-table::
   :header-rows: 1

   * - attempt
     - commit and run
     - change
     - routed, before the ECO (slow)
     - own check, final (slow)
   * - 1
     - 2a2f341, r17 (release run)
     - leaf drivers and one tree down to them
     - 1.411 to 2.035 ns, 0.625 ns apart
     - 1.677 to 2.041 ns, skew 0.364 ns, 40 ECO buffers
   * - 2
     - 6cd326f, r18 (development)
     - crossing loads moved to another buffer of the same level within 50 ps
       at their input; near-equal leaf groups; ``buf_1`` for four registers
       or fewer
     - 1.439 to 1.868 ns, 0.429 ns apart
     - 1.551 to 1.867 ns, skew 0.315 ns, 20 ECO buffers
   * - 3
     - c10fdf7, r19 (release run)
     - moves judged at the outputs within 30 ps, drivers or loads moved past
       the SRAM's end, 43 balance buffers on the tree builder's nets
     - 1.530 to 1.904 ns, 0.374 ns apart
     - 1.605 to 1.909 ns, skew 0.303 ns, 20 ECO buffers

The first version of attempt 2 moved loads across tree levels and spread the
leaf drivers' inputs from 0.23 to 0.63 ns on the placement estimate, so it
never went further. Run r18 was ``make signoff`` of 6cd326f. A stop meant
for a development run ended its tree step, the step was reported as failed,
and the views step then built the tree and everything after it again from
the same inputs. The run was stopped after finishing, and its figures above
come from our own clock check run by hand on that final database. It is not
a release run.

Attempt 3 removed 24 of the 25 tree loads beyond an SRAM: 10 moved to
another buffer of their level and 14 drivers or loads moved past an SRAM's
end. At the tree stage its registers were 1.580 to 1.865 ns apart on the
placement estimate. After routing the earliest were free registers on
``buf_1`` leaves hung on an upper net (``clkleaf_core_clk_344``, the report
FIFO's word count, 1.530 ns), and the latest the gate copies of bin 1's sum
registers (``u_sum_gate``, four registers on ``sg13g2_slgcp_1``, 0.28 ns in
the leaf stage). The ECO's skew step delayed 20 early branches by one
``buf_8`` each in its first functional round and found its budget spent in
the last.

Against r15 (release 1.1)
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - r15
     - r19
   * - ``core_clk`` insertion, slow corner, own check
     - at most 2.0 ns
     - 2.852 to 3.494 ns
     - 1.605 to 1.909 ns (mean 1.748)
   * - ``core_clk`` skew, slow corner, own check
     - at most 0.35 ns
     - 0.642 ns
     - 0.303 ns
   * - buffers from the ECO's skew step
     - at most 20
     - 35
     - 20
   * - ``core_clk`` skew, fast corner, own check
     -
     - 0.454 ns
     - 0.186 ns
   * - clock power, sign-off
     - at least 25% below r15
     - 35.93 mW
     - 19.92 mW, 44.6% below
   * - workload power, sign-off
     - at least 10% below 94.44 mW
     - 94.44 mW
     - 78.25 mW, 17.1% below
   * - workload and BIST power, own check (typical)
     - workload the heavier
     - 98.785 and 81.091 mW
     - 82.559 and 67.087 mW
   * - IR drop at the workload
     - 1.6%
     - 1.109%
     - 0.903% (10.8 mV)
   * - setup, slow corner (func, capture, bist, tap)
     - at least +0.30 ns
     - +0.116 ns
     - +0.511 ns
   * - hold, every mode, fast corner
     - at least +0.04 ns
     - +0.041 ns
     - +0.066 ns (slow corner +0.237 ns)
   * - hold at the SRAM inputs, fast corner
     - at least 0.10 ns
     - 0.04 ns
     - 0.111 ns in func, bist and tap (``make check-sram-hold``)
   * - clock slew, typical corner
     - 150 ps
     - 130.71 ps
     - 122.73 ps
   * - cells, final
     - about 32,000 (the limits file then set 64,000)
     - 72,442
     - 71,540
   * - cell area
     -
     - 1,165,175 um2
     - 1,085,476 um2
   * - utilization over the L, routed
     -
     - 61.8%
     - 58.7%
   * - wire length
     -
     - 3.606 m
     - 3.568 m
   * - coverage, lines and branches
     - 90%
     - 98.3%, 95.7%
     - 98.3%, 95.7%
   * - mutants, all and control
     - 85%, 70%
     - 86.7%, 90.0%
     - 86.7%, 90.0%

The placement is r15's and r17's, byte for byte in ``place.odb``, so the
placed picture stands. The utilization over the L is our own check's, cells
and macros over the L's 2,536,304 um2.

The clock tree
--------------

From ``make clock-report`` on r19's chip (typical corner, the workload's
activity of ``make check-power``), run by hand after the run:

.. code-block:: text

   core_clk: 7042 register clock pins, 8 macro clock pins
   buffers: 575 buf_1, 82 buf_2, 390 buf_8, 107 buf_16 (r17: 657 buf_2, 362 buf_8, 103 buf_16)
   clock gates with their copies: 1,598; registers behind a gate: 4,746 of 7,042 (67.4%)
   cells between the pad and a register clock pin: 8 (1,540), 9 (5,483), 10 (19)
   core_clk trunk 10.87 mW (460 cells), gates 4.64 mW, leaf buffers 3.39 mW,
     dummy loads 0.59 mW, register clock pins 13.02 mW (r17: 10.72, 4.61, 4.01, 0.49, 13.12)
   clock group 20.00 mW, workload 82.56 mW (r17: 20.21 and 82.81)
   own check, slow: insertion 1.605 to 1.909 ns (mean 1.748), skew 0.303 ns
   own check, fast: insertion 0.696 to 0.883 ns (mean 0.783), skew 0.186 ns

Worst paths
-----------

``runs/r19_paths.txt`` is the worst-path excerpt of the sign-off. The worst
setup path at the slow corner, +0.511 ns in func, capture, bist and tap, runs
from ``mag_line_reg[4]`` to the enable of a gate copy in the baseline unit
(``u_accept_gate/u_gate_leaf5``). A gate's clock pin is its leaf driver's
input, so the check is clocked 0.34 ns before the launching register, and
the path spends 0.74 ns in a hold delay cell and 1.1 ns in two ``buf_1``
fan-out buffers on 63 and 84 fF. A copy of the enable for the far gate
copies, or the fan-out buffers one size up, is what we would try next. The
worst hold path at the fast corner, +0.066 ns, is a shift path into a scan
input.
