r09: make signoff with the sign-off's parasitics in every stage
===============================================================

Run r09 is ``make signoff`` in a fresh clone of 451e6a5 with an empty build
folder, started once and not touched while it ran. It took 179 minutes on 8
threads, of which detailed routing took 17 minutes and three antenna rounds,
the ECO's six rounds about 35 and the sign-off about 45. The sign-off's
``--record`` output is ``runs/signoff.csv``, and the routed picture in the
README is this run's.

.. code-block:: text

   SIGNOFF FAIL stylus (not signed off): 26 passed; failed: clocks; open:
   routing, electrical; not applicable: lock, frozen, rebuilt, levels, record

The clone holds no lock folder, so the lock check had nothing to compare
here; CI compares it.

What closed
-----------

Setup and hold passed in every mode and corner, and DRC passed with no
marker. The flow's own last timing (the ECO's closing rounds, which found
nothing to change) agreed with the sign-off to a picosecond: setup +0.17 ns at
the slow corner against the sign-off's +0.170, and hold +0.03 ns at the fast
corner against +0.031. No pin was over its slew limit at any corner (r07: 25
pins at the slow corner), and no NW.b1 marker was left with the 2.28 um pair
gap.

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow (ns)
     - setup, fast (ns)
     - hold, slow (ns)
     - hold, fast (ns)
   * - func
     - +0.170
     - +1.521
     - +0.078
     - +0.031
   * - shift
     - +1.510
     - +5.821
     - +0.221
     - +0.031
   * - capture
     - +0.170
     - +1.521
     - +0.220
     - +0.031
   * - bist
     - +0.170
     - +1.521
     - +0.078
     - +0.031
   * - tap
     - +0.203
     - +4.605
     - +0.078
     - +0.031

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r09
   * - setup, slow corner (ns)
     - -0.361
     - +0.170
   * - hold, worst (ns)
     - -0.0016
     - +0.031
   * - pins over their slew limit
     - 24
     - 0
   * - clock slew, typical (ps)
     - 240.5 on 12 pins
     - 180.55 on 1 pin
   * - DRC markers
     - 439,098
     - 0
   * - IR drop, VDD
     - 1.092% at 86.8 mW
     - 1.220% (14.6 mV) at 94.9 mW
   * - placed cells, final
     - 67,400
     - 71,768
   * - utilization routed
     - 58.4%
     - 61.6%

The route stage read setup -1.064 ns on its extraction, on the BIST enable's
buffer chain into bin 3's SRAM inputs. The first ECO round resized four
cells for it and added 11 hold buffers, and its limit repair sized 11
drivers up and buffered 5 inputs. The capture and tap rounds changed four
cells each, and the shift, bist and last func rounds found nothing to do.

The clock-tree stage split 469 clock-gate copies, with no leaf net whose
registers span more than 187 um.

What failed
-----------

Clock slew failed on one pin at the typical corner:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 180.55 ps (at most 150),
   u_core/u_bin[3]/u_sram/check_stage1_reg/CLK; 1 of 7334 pins over

The register is not on a leaf of the tree. The tree builder hung it on the
upper net ``clknet_7_45_0_core_clk_pad_regs``, whose other loads are two
clock buffers and one register 223 um away, next to a ``sg13g2_buf_16`` at
(803, 1319). The gate splitting does not reach it, since it has no clock gate.
The ECO now measures every register clock pin at the typical corner on the
nominal extraction (``flow/clock_slew.tcl``, which read 180.5 ps on r09's
chip, the sign-off's figure) and gives each pin over 140 ps a clock buffer of
its own before its first timing repair. On r09's routed database this pin
read 176.7 ps before the ECO.

We ran the new ECO's first round (func) once on a copy of r09's
``route.odb`` and its SPEFs, outside ``make``: it listed the one pin, put a
``sg13g2_buf_4`` beside it, and otherwise made the same repairs as r09's
first round (139 cells or nets changed, against 133). Measured again on the
new extraction, the worst register clock pin read 118.6 ps at the typical
corner, none over 140 ps, with setup +0.17 ns (``afe_clk``) and +0.22 ns
(``core_clk``) at the slow corner. The other five rounds, finishing and the
sign-off were not run on it, so the fix is not yet confirmed by the sign-off.

Open, as listed in ``signoff/pending``: six pads over 10 pF (the four gpio
pads at 10.29 pF and the tri-state ``spi_miso`` and ``tdo`` at 10.25 pF,
whose kit pads have tables that end at 10 pF with their own pin on top), and
the top-layer count of the 34 bond-pad ports, a ``tool:`` row (the TopMetal1
and TopMetal2 wire-length goals passed at 0 um).

Our own checks passed 8 of 9. The scan shift simulation passed through all
six chains with the order and clock of every flop as in the chain table, and
the four-state simulation, BIST with SAMPLE and EXTEST, utilization, TopMetal2
spacing, the BSDL pin map against the pads and the power comparison (pen
workload 99.2 mW against BIST 81.3 mW) passed. The clock check failed at the
slow corner:

.. code-block:: text

   CLOCK FAIL slow core_clk: 7042 registers, insertion 2.176 to 3.117 ns
   (mean 2.617), skew 0.941 ns, budget 0.750 ns, 8 macros 2.081 to 2.510 ns
   CLOCK PASS fast core_clk: 7042 registers, insertion 0.958 to 1.487 ns
   (mean 1.168), skew 0.529 ns, budget 0.750 ns

In r05 the same check read 0.734 ns, on the nominal extraction and with 80
gate copies. It now extracts as the sign-off does (capacitance times 1.12 at
the slow corner), and the clock-tree stage made 469 copies. Listing the
arrivals on r09's chip showed the two ends: the earliest registers (2.176 ns)
sit behind copies of the solver's ``gclk_x`` gate, and the latest (3.117 ns)
are ungated registers of the baseline SRAM's wrapper on leaves of the
register tree (``clknet_leaf_84_core_clk_pad_regs``). The tree builder's
balance between the gated copies and the register tree is thus off by about
0.9 ns at the slow corner. How much of it the copies add has not been
measured. Timing closed in every mode with this skew.
