r40: diode joins at the SRAM inputs
===================================

Commit 71dd3a2 adds the ``joins`` stage between the ECO and finishing
(``flow/antenna_joins.tcl`` and ``flow/antenna_joins.py``, back-end section
of the specification): every SRAM input is followed through the routed DEF
as the kit's antenna rule counts it, and an input over 150 gets a buffer
beside its pin, after which the changed nets and the SRAMs' nets are routed
again.

The traced miss of r38
----------------------

r38's strict antenna check on the GDS failed on two gates inside bin 2's SRAM
at x 808.0 um, y 829.3 to 831.9 um (``r38_antennas.rst``). A trace of that
GDS with KLayout (the metal, via, contact, poly and diffusion shapes of a
window holding bins 1 and 2 whole, followed from the gate layer by layer)
put them on ``A_BIST_ADDR[1]`` of bin 2's SRAM (pin at x 812.94 to
813.20 um), not on ``A_BIST_ADDR[0]``: the macro's own Metal2 of 8.57 um2
and 1.3 um2 of the top's Metal2 from the pin give the Metal2 share of 49.3.
From the pin the routed net runs 407 um of Metal3 west along the macro's
edge and 118 um of Metal2 down to three gates of a standard cell west of the
SRAMs, and it reaches its diode and its driver only on Metal5 (through 17 um
of Metal4 from the pin). Up to Metal4 the five gates (0.515 um2) see
83.6 um2 of Metal3, hence the 162.3 share, and the sum of 219.3.

On r38's routed DEF, ``flow/antenna_joins.py`` gives that input 218.2 with
the same shares on Metal2, Metal3 and Metal4 (Metal2 49.1, Metal3 162.3,
Metal4 6.8; it leaves out the macro's own Metal1 and the vias) and no other
of the 2,100 SRAM inputs more than 98.2. On r39's routed DEF
(``stylus_b8``), whose GDS passed the strict check, the worst of 2,656 inputs
is 99.8.

How the run was made
--------------------

r40 is a clone of 71dd3a2 whose build folder is r38's, with the lock beside
it and 8 threads. 71dd3a2 changes none of the inputs of the stages up to the
ECO, so ``make`` kept r38's synthesis to ``eco.odb`` (built at b409a60), ran
the new stage (``make joins``, 02:20 to 02:29 on 2026-12-30, in the same
folder with the same files just before they were committed; three earlier
starts stopped on errors of the stage's own script, mended before the
commit), and then ``make signoff`` from 02:29. A CI run of 71dd3a2 shared the machine from
02:25 to 03:06 (14 passed, 0 failed). ``make CHIP=stylus_b8 joins`` on r39's
build folder (clone r41 of 71dd3a2) listed no input over 150 (worst 99.8)
and wrote the database unchanged; the derivative was not run through
finishing and the sign-off again.

The stage
---------

.. list-table::
   :header-rows: 1

   * - round
     - stylus r40
   * - 1
     - 1 input over 150: bin 2's ``A_BIST_ADDR[1]`` at 218.2, given an
       ``sg13g2_buf_2`` (moved 13.4 um from its spot by legalization); its
       diode followed it to the new net; 1,840 nets routed again, 0
       violations after the router's fourth pass (2,313, 185, 94, 0 in turn), 0 antenna violations in
       the router's check
   * - 2
     - no input over 150; worst 95.8 (bin 0's ``A_ADDR[5]``, joined on
       Metal3)

Sign-off
--------

SIGNOFF OPEN with 27 passed. Open are only the pending rows: size (57,127
cells counted against 48,000), the pads' capacitance under electrical, and
the ``routing:top_layer`` tool row, which still counts the 34 bond pads on
TopMetal2. The sign-off's antenna item passes (1 of 1). DRC passes with 0
violations.

.. list-table::
   :header-rows: 1

   * - figure
     - r40 (this run)
     - r38 (before the stage)
   * - setup slack (slow corner, worst mode)
     - +0.376 ns
     - +0.351 ns
   * - hold slack (worst mode and corner: shift, fast)
     - +0.046 ns
     - +0.046 ns
   * - power
     - 80.25 mW
     - 80.25 mW
   * - IR drop
     - 0.954%
     - 0.954%
   * - wire length
     - 3.533 m
     - 3.533 m

Project checks
--------------

``make signoff`` ended with exit 0 at 04:37, 12 of 12 steps and 11 of 11 own
checks. The strict antenna check on the final GDS (``check-antenna-gds``, 8
threads) passed::

    ANTENNA PASS: no marker on stylus in the strict copy of the kit's antenna
    deck (16 rules read)

The other own checks read: utilization 59.7% over the L, SRAM hold worst
0.130 ns in every mode (limit 0.10 ns), TopMetal2 spacing 0 places, power
workload 84.534 mW against BIST 69.233 mW, and the BSDL's pin map 0 pads
apart. ``runs/signoff.csv`` holds this run's ``--record`` rows for the stylus
chip; the derivative's rows are still r36's. The pictures in ``runs/`` are
not from this run.
