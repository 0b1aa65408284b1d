r36 and r37: release runs of 63727f9
====================================

Commit 63727f9 repairs two faults of the RTL that both chips share. The
solver now sets ``pen_prev`` only when the tip is found on both axes, so a
tip-carrier background above the threshold on one axis counts up and is
learned again after 15 windows. ``STATUS.running`` is also cleared while
``CONTROL.run`` is 0 or ``bist_active`` is high. The reference model has the
same rule, and the reports of the approach, session, short and workload
cases did not change at six or eight bins, since in each of them the tip is
found on both axes in the same window or on neither. The limits now give the
specification's planned size of 32,000 cells, so the size check fails on both
chips and stands in ``signoff/pending``.

Both runs are ``make signoff`` in fresh clones of 63727f9 with empty build
folders and the lock beside them, started side by side at 21:42 on
2026-12-28 with 8 threads each. A CI run of 6f7e9b8 shared the machine for
35 minutes. r37 (stylus) ended at 01:04 (202 minutes) and r36 (derivative,
``CHIP=stylus_b8``) at 02:17 (276 minutes), both with exit 0, 12 of 12 steps
and 10 of 10 own checks::

    SIGNOFF OPEN stylus (not signed off): 27 passed; open: size, routing,
    electrical; not applicable: frozen, rebuilt, levels, record
    SIGNOFF OPEN stylus_b8 (not signed off): 27 passed; open: size, routing,
    electrical; not applicable: frozen, rebuilt, levels, record

Only pending rows are open: the size (1 of 2 items), the six pads'
capacitance and the ``routing:top_layer`` tool row, which signoff 1.6d still
fails on the 34 bond pads. The bench passed 14 of 14 items with the new
``background`` and ``status`` runs.

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - stylus r19 (1.2)
     - stylus r37
     - stylus_b8 r32
     - stylus_b8 r36
   * - setup, slow corner
     - +0.30 ns
     - +0.511 ns
     - +0.605 ns
     - +0.299 ns
     - +0.455 ns
   * - hold, fast corner
     - +0.04 ns
     - +0.066 ns
     - +0.062 ns
     - +0.047 ns
     - +0.066 ns
   * - SRAM input hold, own check
     - 0.10 ns
     - 0.111 ns
     - 0.132 ns
     - 0.133 ns
     - 0.123 ns
   * - ``core_clk`` insertion, slow, own check
     - 2.0 ns
     - 1.605 to 1.909 ns
     - 1.649 to 1.964 ns
     - 1.615 to 1.922 ns
     - 1.616 to 1.902 ns
   * - ``core_clk`` skew, slow, own check
     - 0.35 ns
     - 0.303 ns
     - 0.315 ns
     - 0.307 ns
     - 0.286 ns
   * - ECO skew buffers
     - 20
     - 20
     - 20
     - 20
     - 0
   * - clock slew
     - 150 ps
     - 122.7 ps
     - 119.9 ps
     - 118.7 ps
     - 120.0 ps
   * - workload power, sign-off
     -
     - 78.25 mW
     - 80.23 mW
     - 99.98 mW
     - 100.07 mW
   * - IR drop
     - 1.6%
     - 0.903%
     - 0.954%
     - 1.099%
     - 1.043%
   * - own power check, workload / BIST
     -
     - 82.559 / 67.087 mW
     - 84.524 / 68.910 mW
     - 106.129 / 82.926 mW
     - 106.205 / 83.162 mW
   * - cells, synthesized (counted by the size check)
     - about 32,000 (at most 48,000)
     - 58,877
     - 58,867 (57,127)
     - 68,723
     - 68,761 (66,779)
   * - cells, final
     -
     - 71,540
     - 72,192
     - 84,748
     - 84,679
   * - utilization over the L, routed
     -
     - 58.7%
     - 59.2%
     - 58.8%
     - 58.8%
   * - wire length
     -
     - 3.568 m
     - 3.509 m
     - 4.335 m
     - 4.321 m
   * - mutants, all / control
     - 85% / 70%
     - 86.7% / 90.0%
     - 86.7% / 90.0%
     -
     - 86.7% / 85.0%

Every target of release 2.0 is met on both chips, the size aside. The
worst setup path of both chips is now an ``afe_data`` input through its pad
and hold delay cells into ``afe_rx`` (``r37_paths.txt``, ``r36_paths.txt``).
The derivative's ECO needed no skew buffer, against 20 in r32. The
synthesized netlists differ from r19's and r32's by the two repairs (10 fewer
cells at six bins, 38 more at eight).

Not done: the ECO scripts and metal-only edit lists of 1.1 are not run on
these chips. The routed pictures ``routed.png`` and ``stylus_b8_routed.png``,
the placed pictures, ``clock_tree.png`` and ``r37_clock_report.txt`` are from
these runs; the derivative's clock picture and clock report were not made
again. ``runs/signoff.csv`` holds both runs' ``--record`` rows.
