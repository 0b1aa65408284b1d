r05: make signoff from a clean checkout
=======================================

Run r05 is the first ``make signoff`` on the full chip in one go, in a fresh
clone with an empty build folder: model check, the sign-off's bench, coverage
and mutant checks, synthesis to placement with its constraint and floorplan
checks, ``signoff --early``, clock trees, routing, the ECO, finishing, the scan
shift simulation, the whole sign-off with ``--record`` and our own checks. It
started from dcddabe. ``make signoff`` was started twice in the clone. The
first went through detailed routing and was stopped in the ECO, whose script
then changed (ef4efab). The second, on ef4efab, ran the model check, the bench
and the placed-design checks again, found every stage up to routing up to
date by content, and went on from the ECO to the end. The commits taken in
between touched only files of the later stages (tap.sdc before the clock
trees started, the ECO script), so every stage ran on the files of ef4efab.
The two took about three hours on 8 threads.

The sign-off ended in SIGNOFF FAIL with 22 checks passed, among them LVS,
antenna, IR drop, power, equivalence, structure, gatesim on both netlists from
every start, coverage, mutants and the planted fault. Our own checks passed 8
of 8 and the scan shift simulation passed on the final netlist.

.. code-block:: text

   SIGNOFF FAIL stylus (not signed off): 22 passed; failed: gatesim, crossings,
   constrained, record; open: routing, drc, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - r03
     - r05
   * - cells (synthesized, placed, final)
     - 61,330, 70,089 final
     - 58,872, 63,470, 67,400
   * - utilization over the L-shaped core
     - 59.3% routed
     - 51.7% floorplan, 53.4% placed, 58.4% routed
   * - setup, slow corner (ns)
     - -2.074 (func), -34.5 (tap)
     - -0.361 on 11 endpoints in func, capture, bist and tap
   * - hold (ns)
     - -1.161 (shift)
     - -0.0016 on one SCD pin at the fast corner
   * - clock slew, typical corner (ps)
     - 208.7 on 5 pins
     - 240.5 on 12 pins
   * - pins over their slew limit
     - 81
     - 24
   * - IR drop
     - 1.105%
     - 1.092% (VDD), 0.934% (VSS)
   * - power of the workload
     - 87.4 mW
     - 86.8 mW
   * - DRC markers
     - 327
     - 439,098

Two items failed only because the pending list still had rows for them
(gatesim and record), which passed. The crossings failure came from a
constraint of this commit: tap.sdc held every ``SCD`` pin low in tap mode,
which made the synchronizers' first stages constant registers to the check.
The constrained failure came from shift.sdc, whose hold exception on the
``D`` pins across ``afe_clk`` and ``core_clk`` also covered the pads
``afe_data[11:6]``. Both are fixed in 39ce829 (the six chain heads only, and
the exception from the registers' clock pins), and the fix was checked on
r05's final database with ``signoff run --only crossings,constrained``:
crossings passed 18 of 18, while port_hold still failed until the shift
exception was narrowed.

The setup misses are paths that the ECO saw at +0.06 ns on its nominal SPEF,
while the sign-off's slow corner takes the extracted capacitance times 1.12.
The hold miss is the one endpoint that ``repair_timing -hold`` could not mend
(RSZ-0064). The clock slew is one leaf buffer whose four sinks lie 500 um
apart. The DRC count is almost all the fill's 0.8 um Metal1 and Metal2
squares, which break the 1 um minimum filler width (M1Fil.a1 and M2Fil.a1),
and the rest are the fill and well markers of r03. The pads' capacitance and
the top-layer count are as in r03.

What was not run: the stricter antenna deck on the GDS, and the router's own
LEF58 enclosure rules (the sign-off notes that its checker skips some).
