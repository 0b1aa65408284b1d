r38 and r39: antenna diodes at the SRAMs
========================================

Commit b409a60 gives every signal input of an SRAM an ``sg13g2_antennanp``
just outside the macro's halo, and every gate that an SRAM output drives one
beside it, before detailed routing and again after each ECO edit
(``flow/macro_diodes.tcl``). It also adds the strict antenna check on the
final GDS (``make check-antenna-gds``, project checks section of the
specification) and its three small layouts (``make check-antenna-cases``).

How the runs were made
----------------------

r38 (stylus chip) and r39 (derivative, ``CHIP=stylus_b8``) are fresh clones
with empty build folders and the lock beside them, 8 threads each, side by
side. Each first ran ``make cts`` (``make CHIP=stylus_b8 cts`` for r39) at
a0e7f21, from 17:43 on 2026-12-29, while the diode script was written. The
clones then moved to b409a60, which changes none of the inputs of the stages
up to the clock trees, so ``make`` (which reruns a stage when the content of
its inputs changes) kept synthesis to ``cts.odb`` and reran global routing
and everything after it. r38's ``make signoff`` started at 18:23 (a first
start at 18:23 on d5406d4 was ended in the bench step, since the check of
the model read the antenna layouts' folder as a bench case, which b409a60
moved), and r39's at 18:48. A CI run of 85900eb shared the machine from
20:01 to 20:48 (14 passed, 0 failed).

The strict antenna check was also started by hand on each final GDS, with 4
threads, beside the sign-off (``signoff/checks/antenna_gds.py``, work
folders outside the build), since ``make signoff`` runs it only at the end of
its own checks.

Diodes
------

.. list-table::
   :header-rows: 1

   * - step
     - stylus r38
     - stylus_b8 r39
   * - routing stage: diodes placed
     - 2,564 (largest move in legalization 26.2 um)
     - 3,244
   * - ECO rounds: diodes moved to a new net, added, removed
     - 12 moved (func), 3 moved (capture), none in tap, shift, bist and
       the second func round
     - 2 added and 2 removed in capture; the other rounds as read in the log

Antennas
--------

.. list-table::
   :header-rows: 1

   * - check
     - stylus r38
     - stylus_b8 r39
   * - sign-off ``antenna``
     - PASS, 1 of 1
     - PASS
   * - strict check on the final GDS (own check, limit 200)
     - FAIL: 2 gates (10 markers, Ant.b_Metal3 to Ant.b_TopMetal2), both
       at a cumulative ratio of 212.5 after Metal3 and 219.3 after Metal4;
       the same in the run's own checks
     - PASS: no marker, by hand and in the run's own checks

r38's two gates are one input pair inside bin 2's SRAM, at x 808.0 um and
y 829.3 to 831.9 um of the chip. Their ratios by layer are Metal1 1.0,
Metal2 49.3, Metal3 162.3 and Metal4 6.8, and no diode is joined to them
below Metal5. The Metal2 share equals the abstract's largest ratio on Metal2
for ``A_BIST_ADDR[0]`` (49.2), whose pin is 5.6 um away, but the net was not
traced through the macro, and the routed net of that pin (``u_core/net11379``)
joins its diode through Metal3 in the DEF, which the check would count. So
the net of these gates was not known in this run, and it stayed a miss with
its figure: 219.3 against 200. The fault on the GDS of a0e7f21's stylus chip
(``A_BIST_ADDR[0]`` of the baseline SRAM at 228 on Metal4) is not among the
markers. A later trace of this GDS put the two gates on ``A_BIST_ADDR[1]`` of
bin 2's SRAM, which reaches its diode only on Metal5 (``r40_joins.rst``).

Sign-off
--------

Both sign-offs gave SIGNOFF OPEN with 27 passed and only the pending rows
open (size, pad capacitance and the ``routing:top_layer`` tool row, which
signoff 1.6d still fails on the 34 bond pads)::

    SIGNOFF OPEN stylus (not signed off): 27 passed; open: size, routing,
    electrical; not applicable: frozen, rebuilt, levels, record
    SIGNOFF OPEN stylus_b8 (not signed off): 27 passed; open: size, routing,
    electrical; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - stylus r38
     - stylus_b8 r39
   * - setup, worst
     - +0.30 ns
     - +0.351 ns
     - +0.379 ns
   * - hold, worst
     - +0.04 ns
     - +0.046 ns (shift, fast corner)
     - +0.066 ns
   * - workload power; IR drop
     -
     - 80.25 mW; 0.954%
     - 100.13 mW; 1.046%
   * - wire length
     -
     - 3.533 m, 0 um on TopMetal1 and TopMetal2
     -

r39's ``make CHIP=stylus_b8 signoff`` ended with exit 0, 12 of 12 steps and
11 of 11 own checks. r38's ``make signoff`` ended with exit 2, 11 of 12 steps:
its own checks passed 10 of 11, and ``check-antenna-gds`` failed on the two
gates above.
