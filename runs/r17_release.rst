r17: the first release run of release 1.2
==========================================

Run r17 is ``make signoff`` in a fresh clone of 2a2f341 with an empty build
folder, with the project's lock folder beside the clone as CI has it. It
started on 2026-12-26 at 17:32, was not touched while it ran, took 145
minutes on 8 threads and exited 0, with all twelve steps passed. The tree,
the margins and the repairs it built are described in the back end's clock
trees and in ``runs/r16_clock_tree.rst``, which also holds the trials that
led to them.

.. code-block:: text

   SIGNOFF OPEN stylus (not signed off): 28 passed; open: routing, electrical;
   not applicable: frozen, rebuilt, levels, record

Nothing is open beyond release 1.1's two rows. Every view was built and read
back, the scan shift simulation passed through all six chains, and our own
checks passed 9 of 9. Of release 1.2's targets, the power, setup and hold
targets are met, and the clock tree's insertion, skew and ECO buffer count
are missed by small amounts (below). Commit 2a2f341 is therefore not
released as 1.2.

Two earlier starts were stopped. The first, on 75fbb9f, failed the
floorplan check on its own placement (55.2% over the L against 52 +/- 3%)
because placement's repair held data pins to 0.75 ns of slew. The second, on
8f68d54, was stopped at its bench step when the development run showed that
the leaf buffers' nets, named as their cells, lost their wires in the
parasitics (STA-1652). Neither left a figure here.

Against r15 (release 1.1)
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - r15
     - r17
   * - ``core_clk`` insertion, slow corner, own check
     - at most 2.0 ns
     - 2.852 to 3.494 ns
     - 1.677 to 2.041 ns (mean 1.853): missed by 0.041 ns
   * - ``core_clk`` skew, slow corner, own check
     - at most 0.35 ns
     - 0.642 ns
     - 0.364 ns: missed by 0.014 ns
   * - buffers from the ECO's skew step
     - at most 20
     - 35
     - 40 (20 in each of the ECO's two functional rounds): missed
   * - ``core_clk`` skew, fast corner, own check
     -
     - 0.454 ns
     - 0.211 ns
   * - clock power, sign-off
     - at least 25% below r15
     - 35.93 mW
     - 20.14 mW, 44% below
   * - workload power, sign-off
     - at least 10% below 94.44 mW
     - 94.44 mW
     - 78.51 mW, 16.9% below
   * - workload and BIST power, own check (typical)
     - workload the heavier
     - 98.785 and 81.091 mW
     - 82.809 and 67.431 mW
   * - IR drop at the workload
     - 1.6%
     - 1.109%
     - 0.907% (10.9 mV)
   * - setup, slow corner (func, capture, bist)
     - at least +0.30 ns
     - +0.116 ns
     - +0.552 ns (tap +0.648 ns)
   * - hold, every mode, fast corner
     - at least +0.04 ns
     - +0.041 ns
     - +0.044 ns (slow corner +0.217 ns)
   * - hold at the SRAM inputs, fast corner
     - at least 0.10 ns
     - 0.04 ns
     - 0.110 ns in func, bist and tap (``signoff/checks/sram_hold.tcl``, run by hand on r17's chip)
   * - clock slew, typical corner
     - 150 ps
     - 130.71 ps
     - 120.17 ps
   * - cells, final
     - about 32,000 (the limits file then set 64,000)
     - 72,442
     - 71,530
   * - cell area
     -
     - 1,165,175 um2
     - 1,085,699 um2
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

The cell count stays over the specification's 32,000, as in 1.0 and 1.1, and
under the 64,000 that the limits file of that time set, which the specification
does not give. The spare clusters, the revision ties, the six chains of
1,197 or 1,198 flops and their lockup latches, DRC (0 markers), LVS (27 of
27), antennas and the outline are as in r15, and the floorplan check's
reach of every register to a spare cluster is 199 um again.

The clock tree
--------------

.. code-block:: text

   core_clk: 7042 register clock pins, 8 macro clock pins (make clock-report)
   buffers and inverters: 657 buf_2, 362 buf_8, 103 buf_16 (r15: 92 buf_8, 2,852 buf_16)
   clock gates with their copies: 1,589 (r15: 565); registers behind a gate: 4,746 of 7,042 (67.4%)
   cells between the pad and a register clock pin:
    cells registers          r15: cells registers
        8       978                   15 to 20     619
        9      5608                   21          1692
       10       456                   22 and 23   4731
   ECO skew buffers: 20 in the first functional round, 20 in the last (buf_8)
   own check, slow: insertion 1.677 to 2.041 ns (mean 1.853), skew 0.364 ns
   own check, fast: insertion 0.729 to 0.940 ns (mean 0.826), skew 0.211 ns

Where the power went
--------------------

Our own report (``make clock-report``, typical corner, the workload's
activity of ``make check-power``), against r15 and the estimate:

.. list-table::
   :header-rows: 1

   * - part
     - r15 (mW)
     - estimate (mW)
     - r17 (mW)
   * - core_clk trunk
     - 19.24
     - 6
     - 10.72 (438 cells)
   * - core_clk clock gates
     - 1.76
     - 6
     - 4.61 (1,589 cells)
   * - core_clk leaf buffers
     - 12.78
     - 2
     - 4.01 (658 cells)
   * - dummy loads
     - 1.81
     - 0.5
     - 0.49
   * - register clock pins
     - 13.29
     - 13.3
     - 13.12
   * - clock group, all clocks
     - 36.03
     - 14.5
     - 20.21
   * - workload total
     - 98.79
     - 77
     - 82.81

The trunk came out at almost twice the estimate: its 362 ``buf_8``
clusters switch the input pins of 2,247 leaf drivers and up to 150 um of
wire each, which the estimate counted at half. The gates, the leaves and
the dummy loads came out near it. The sign-off's own figures, on its
activity over the whole workload run, are 20.14 mW of clock and 78.51 mW in
all, against 35.93 and 94.44 mW in r15.

The estimate written before the first routed run (``runs/r16_clock_tree.rst``)
put the clock group at 14.5 mW and the workload at 77 mW by our own measure.

Worst paths
-----------

``runs/r17_paths.txt`` is the worst-path excerpt of the sign-off. The worst
setup path at the slow corner is now an AFE input, ``afe_data[3]`` to its
capture register at +0.552 ns: the input pad takes 1.40 ns and a hold delay
cell 1.11 ns, which the 3.5 ns minimum input delay needs at the fast corner.
The worst ``core_clk`` path, at +0.649 ns, runs from the BIST controller's
``bist_active_reg`` to a bin macro's ``A_BM[6]``: a broadcast of the BIST
flag to all eight macros through twelve ``buf_1`` and ``buf_2`` that the
timing-driven placement left, 0.25 to 0.88 ns each. A copy of the flag for
each macro column, or the broadcast rebuilt from ``buf_4`` and larger, is
what we would try next.

In every bin the path from ``first_add_reg``, the worst in r15, now has at
least 1.06 ns of slack at global route (bins 0 to 5: 2.20, 1.91, 1.92, 1.78,
1.06 and 1.32 ns, on the development run's placement). Repair had stopped
at its 0.05 to 0.1 ns margin in r15 and ``repair_design`` had accepted the
kit's 2.5 ns slew. With the 0.35 ns margin and the 0.75 ns slew hold the
register is a ``sdfrbpq_2`` in bins 0 and 4 and its fan-out buffer a
``buf_2``.

What is missed, and what to try next
------------------------------------

* Insertion (2.041 ns against 2.0). The latest registers are
  ``mag_bus_reg`` behind gate copies of the magnitude bus gate in
  ``stylus_core``, on a branch whose buffers drive 190 to 310 fF of Metal4
  and Metal5. Gate copies of three registers, and a cluster buffer of
  ``buf_16`` where the leaf drivers spread over 150 um, would take about
  0.05 ns off the late end.
* Skew (0.364 ns against 0.35). The earliest registers are the SRAM
  wrappers' check and read registers behind ``buf_2`` leaves with one to
  four loads (1.68 ns), the latest the gated magnitude bus (2.04 ns). A leaf
  buffer sized to its load would close most of the gap.
* ECO buffers (40 against 20). The budget of the ECO's skew step counts the
  buffers of its own session, and the ECO runs the functional mode twice,
  so each round took 20. After r17 the step counts the ``eco_branch``
  and ``eco_skew`` cells already in the database. That ECO, run again on a
  copy of r17's routed database, took its 20 buffers in the first round and
  none in the last, and left the registers 1.587 to 2.042 ns apart at the
  slow corner (own check, skew 0.455 ns). So the second round's 20 buffers
  had taken r17 from 0.455 to 0.364 ns, and within 20 buffers the skew
  target needs a better balanced tree.

These are the first attempt at each of the three targets. The trials of
``runs/r16_clock_tree.rst`` ran on the tree before routing and are not
counted as attempts.
