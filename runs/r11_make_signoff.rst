r11: make signoff with the ECO's clock slew and clock skew steps
==================================================================

Run r11 is ``make signoff`` in a fresh clone of 59fc485 with an empty build
folder, started once and not touched while it ran. It took 189 minutes on
8 threads; in its first hour, CI (15 minutes) and short probes of the view
checks and the scan shift simulation ran beside it on the same machine. The sign-off's ``--record`` output
is ``runs/signoff.csv``, and the routed picture in the README is this run's.

.. code-block:: text

   SIGNOFF OPEN stylus (not signed off): 27 passed; open: routing, electrical;
   not applicable: lock, frozen, rebuilt, levels, record

The clone holds no lock folder, so the lock check had nothing to compare
here; CI compares it.

A run r10 of b571458 (the clock slew step alone) was started first and
stopped in its first ECO round, when the skew step below was ready; it gave
no figure.

What changed since r09
----------------------

Only the ECO. Everything up to routing is the same flow as r09's, and the
route stage's SPEF equals r09's byte for byte but for its date line. The ECO
(``flow/eco.tcl``, documented in the back end unit) has two new steps in its
functional rounds:

* clock slew: ``flow/clock_slew.tcl`` listed one register clock pin over
  140 ps at the typical corner (176.7 ps on the routed chip, bin 3's
  ``u_sram/check_stage1_reg``), and the first round gave it an
  ``sg13g2_buf_4`` of its own;
* clock skew: every ``core_clk`` register clock pin more than 0.70 ns ahead
  of the latest at the slow corner got an ``sg13g2_buf_4`` ahead of it, one a
  clock net. The first round placed 272 buffers in three passes, ahead of 963
  pins and again ahead of 46 and then 4 of them; the timer's estimate went
  from 2.174 to 3.153 ns to 2.453 to 3.153 ns. The last functional round
  found nothing to add.

The first round then read -0.034 ns of setup at the slow corner, on the path
from the BIST's ``bist_active_reg``, one of the moved registers, to bin 3's
SRAM. The capture, tap and shift rounds changed five cells or nets each, and
the last func round found setup +0.13 ns and hold +0.04 ns with nothing to
change. The final clock slew listing read 132.0 ps on the worst of 7,334
register clock pins.

Result
------

The sign-off passed 27 checks, clocks among them, and failed nothing that
``signoff/pending`` does not list. Setup and hold passed in every mode at
every corner, DRC gave no marker, LVS matched 27 of 27, and no pin was over
its slew limit. The flow's last slack (the last func round: +0.13 ns setup,
+0.04 ns hold) agrees with the sign-off's +0.129 and +0.039 ns.

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - setup, fast (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - func
     - +0.129
     - +1.525
     - +0.078
     - +0.039
   * - shift
     - +1.512
     - +5.822
     - +0.208
     - +0.040
   * - capture
     - +0.129
     - +1.525
     - +0.208
     - +0.042
   * - bist
     - +0.129
     - +1.525
     - +0.078
     - +0.039
   * - tap
     - +0.129
     - +4.593
     - +0.078
     - +0.039

Setup and output setup are taken together, as are hold and output hold; the
shift mode's setup figure is the output setup of ``tdo``.

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r11
   * - setup, slow corner (ns)
     - +0.170
     - +0.129
   * - hold, worst (ns)
     - +0.031
     - +0.039
   * - clock slew, typical (ps)
     - 180.55 on 1 pin
     - 131.98, none over 150
   * - ``core_clk`` skew, own check, slow / fast (ns)
     - 0.941 / 0.529
     - 0.664 / 0.415
   * - ``core_clk`` insertion, slow (ns)
     - 2.176 to 3.117
     - 2.463 to 3.128
   * - port register skew, func, slow: ``core_clk`` / ``afe_clk`` / ``tck`` (ns)
     - not listed
     - 0.091 / 0.340 / 0.878
   * - DRC markers
     - 0
     - 0
   * - placed cells, final
     - 71,768
     - 72,088
   * - cell area (um2)
     - 1,158,723
     - 1,162,985
   * - utilization routed (own check)
     - 61.6%
     - 61.7%
   * - wire length (m)
     - 3.612
     - 3.617
   * - power, sign-off (mW)
     - 94.86
     - 96.14 (clock 37.38)
   * - IR drop, VDD
     - 1.220% (14.6 mV)
     - 1.230% (14.8 mV)
   * - pen workload / BIST, own script (mW)
     - 99.2 / 81.3
     - 100.5 / 82.5

Against r09, the ECO's new steps (272 skew buffers, one slew buffer) and the
repairs that followed them added 320 cells and 4,262 um2, and 1.28 mW of the
sign-off's power, all of it clock power (37.38 against 36.06 mW). Setup lost
41 ps at the slow corner; hold gained 8 ps.

Open, as listed in ``signoff/pending``:

* capacitance, six pads over 10 pF at every corner and mode: the four gpio
  pads at 10.29 pF at the slow corner, and the tri-state ``spi_miso`` and
  ``tdo`` at 10.25 pF. The kit's bidirectional and tri-state pads have delay
  tables that end at 10 pF, the specification's board load, and the pad's
  own pin comes on top.
* routing, top_layer: the ``tool:`` row. The check counts the 34 signal
  ports as wiring on TopMetal2, where each port is its bond pad. The
  TopMetal1 and TopMetal2 signal wire-length goals passed at 0 um.

Own checks
----------

``make checks`` passed 9 of 9, and the run's own steps 12 of 12:

.. code-block:: text

   SCAN PASS: 6 chains of 1197 1198 1197 1198 1197 1198 flops, spread 0.08%,
   order and clocks as in build/scan/test_pin_map.txt
   FOURSTATE PASS: 10 control outputs known in 1030 samples, 1000 cycles after
   reset   (RTL and final netlist)
   GATE PASS: BIST, SAMPLE and EXTEST
   UTILIZATION PASS: 61.7% over the L (72088 cells, 1162985 um2 of cells and
   402912 um2 of macros on 2536304 um2), target 52% at the floorplan
   CLOCK PASS slow core_clk: 7042 registers, insertion 2.463 to 3.128 ns
   (mean 2.639), skew 0.664 ns, budget 0.750 ns, 8 macros 2.079 to 2.514 ns
   CLOCK PASS slow afe_clk: 149 registers, insertion 0.765 to 1.181 ns
   (mean 1.074), skew 0.415 ns, budget 1.500 ns
   CLOCK PASS slow tck: 143 registers, insertion 1.517 to 2.967 ns
   (mean 1.928), skew 1.450 ns, budget 10.000 ns
   CLOCK PASS fast core_clk: 7042 registers, insertion 1.078 to 1.493 ns
   (mean 1.177), skew 0.415 ns, budget 0.750 ns, 8 macros 0.923 to 1.200 ns
   CLOCK PASS fast afe_clk: 149 registers, insertion 0.329 to 0.507 ns
   (mean 0.461), skew 0.178 ns, budget 1.500 ns
   CLOCK PASS fast tck: 143 registers, insertion 0.654 to 1.704 ns
   (mean 0.955), skew 1.050 ns, budget 10.000 ns
   TOPMETAL2 PASS: 0 places closer than 5 um beside a line wider than 5 um
   over 50 um, in 25796 shapes (283 wide)
   POWER PASS: [power] runs 'test=workload', the heavier (pen workload
   100.510 mW, BIST 82.536 mW)
   bsdl_pin_map: build/flow/final.odb: 54 pads, 54 numbered in pad_sides,
   0 differ

``make views`` built all 17 views and read each back. This run's commit
predates the view checks of a61b365 (supply pins as bond pads, each mode's
SDC timed against its source), so those did not run here; on r09's final
database they passed.

The skew budget of the own clock check is the project's (10% of the
period); the specification gives no figure for the trees. The ECO's skew
step aims 50 ps inside it, and the routed result came out 86 ps inside at
the slow corner.
