r22: the stylus chip again on the derivative's flow
===================================================

Run r22 is ``make signoff`` of the stylus chip in a fresh clone of 1c1bb58
with an empty build folder and the lock beside it. The flow had changed
since r19 in ways that can move the stylus chip: the chip switch in the
Makefile and settings, fan-out buffers on timed nets sized to the target
slew after the tree stage's repair_design, and the early-leaf pass of the
tree stage. It started at 04:54 on 2026-12-27, beside the derivative's r21,
and took 218 minutes on 8 threads, with the machine shared by r21, CI and
development runs for most of it.

.. code-block:: text

   SIGNOFF OPEN stylus (not signed off): 28 passed; open: routing, electrical;
   not applicable: frozen, rebuilt, levels, record

All twelve steps passed, every view was built and read back (17), the scan
shift simulation passed on all six chains, and our own checks passed 10 of
10. The synthesized netlist is r19's byte for byte, as it was in r20.

.. list-table::
   :header-rows: 1

   * - figure
     - r19 (c10fdf7)
     - r22 (1c1bb58)
   * - setup, slow corner, func, capture and bist
     - +0.511 ns
     - +0.521 ns
   * - setup, slow corner, tap
     - +0.511 ns
     - +0.753 ns
   * - worst ``core_clk`` setup, slow corner
     - +0.511 ns (gate copy enable)
     - +0.753 ns (``bist_active_reg`` to bin 1's SRAM)
   * - hold, fast corner, every mode
     - +0.066 ns
     - +0.053 ns
   * - SRAM input hold, fast corner (own check)
     - 0.111 ns
     - 0.111 ns
   * - ``core_clk`` insertion, slow corner (own check)
     - 1.605 to 1.909 ns
     - 1.610 to 1.925 ns
   * - ``core_clk`` skew, slow / fast (own check)
     - 0.303 / 0.186 ns
     - 0.315 / 0.185 ns
   * - routed spread before the ECO, ECO skew buffers
     - 0.374 ns, 20
     - 0.362 ns, 20
   * - clock slew
     - 122.7 ps
     - 124.1 ps
   * - clock power, workload power (sign-off)
     - 19.92 mW, 78.25 mW
     - 19.81 mW, 78.21 mW
   * - own power check, workload / BIST
     - 82.559 / 67.087 mW
     - 82.508 / 67.095 mW
   * - IR drop
     - 0.903%
     - 0.916%
   * - cells, final netlist
     - 71,540
     - 71,532
   * - cell area
     - 1,085,476 um2
     - 1,088,125 um2
   * - wire length
     - 3.568 m
     - 3.568 m

r19's worst setup path ran into a gate copy's enable through two ``buf_1``
fan-out buffers on 63 and 84 fF. The tree stage now sizes the 395 fan-out
buffers on timed nets to the target slew, and that path no longer shows
among the worst: the worst ``core_clk`` path is 0.24 ns better, and the
chip's worst setup is now the AFE bus input ``afe_data[2]`` at its port
budget (the pad and a hold delay cell of 1.21 ns on 95 fF, ahead of the
boundary cell's mux). The early-leaf pass added 5 buffers at the tree
stage and moved the earliest register from 1.580 to 1.626 ns on the
estimate; routed and after the ECO the tree is within 16 ps of r19's.

The worst hold path is r19's, 13 ps lower: ``mag_ring_track_reg[14]`` to
``sum_reg[107]/SCD`` in the noise floor, 0.053 ns, above the 0.04 ns
target. The flow has changed again since 1c1bb58 (the tree's balance moved
to the global routes, 24e5d04), so the stylus chip must be run once more
with the derivative at its release.
