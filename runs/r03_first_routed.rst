r03: first routed chip and the first whole sign-off run
=======================================================

The placed chip of r02 went through the back-end stages once, with no
tuning: scan chains after global placement, clock trees for ``core_clk``,
``afe_clk`` and ``tck``, repair at both corners, global and detailed routing,
fillers, metal fill, seal ring and GDS. Then ``signoff run`` judged every
group in all five modes at the slow, typical and fast corners. It took 50
minutes on 8 cores and ended in SIGNOFF FAIL with 20 checks passed.

Stage times: CTS 5 minutes, global route 5, detailed route 31, finishing
under 2. Detailed routing ended with no violation, and no antenna rule is
broken.

What passed, with the sign-off's own figures:

.. code-block:: text

   PASS  lvs          27 of 27 items passed
   PASS  ir           2 of 2 items passed      ir drop/VSS 1.105 % (at most 1.6), 13.3 mV
   PASS  power        5 of 5 items passed      87.41 mW on the run test=workload, typ_1p20V_25C
   PASS  crossings    18 of 18 items passed
   PASS  coverage     3 of 3 items passed      98.3% lines, 95.6% branches
   PASS  antenna, grid, placement, macros, corners, parasitics, rtl, sdc, constrained, exceptions

What failed, by cause:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause and next step
   * - slack, setup func and bist, slow corner
     - -2.07 ns, 27 endpoints
     - BIST bus into ``A_MEN`` of the far bin macros: two gates in the
       wrapper drive about 200 fF each with 2.5 to 2.9 ns slews. No repair
       ran after routing. Repair design and timing after global route with
       the extracted loads.
   * - slack, setup capture, slow corner
     - -1.64 ns, 15 endpoints
     - ``mag_line`` into the noise-floor sums with scan mode set; to be read
       path by path.
   * - slack, setup tap
     - -34.5 ns, 33 endpoints
     - ``afe_data`` into the scan data pin of the FIFO's first flop, timed in
       tap mode although the scan enable is low: the tap mode needs the scan
       enable under case analysis.
   * - slack, hold shift
     - -1.16 ns, 35 endpoints
     - the Gray pointer synchronizers are timed for hold in shift mode: the
       shift constraints lack the crossing's hold exception.
   * - slack, hold func, fast corner
     - -0.072 ns, 77 endpoints
     - scan data pins of the magnitude registers; hold repair did not cover
       them with enough margin.
   * - clocks, slew at typical
     - 208.7 ps (at most 150), 5 pins
     - leaf net behind one clock gate in bin 3's magnitude stage has no
       buffer.
   * - electrical
     - ``gpio`` pads 10.29 pF (at most 10 pF); 81 pins at 3.2 ns slew (at
       most 2.507) in shift, capture and tap
     - the SDC's capacitance limit on the pad pins leaves no room for the
       pad's own wiring; the slews are in bin 0's magnitude stage.
   * - routing, top layer
     - 34 nets on TopMetal2
     - every signal port sits on its bond pad, which is TopMetal2.
   * - drc
     - 327 markers
     - fill too close to the seal ring corners (AFil.c, AFil.c1, GFil.d),
       global Metal1 and Metal2 density under 35%, Metal2 to Metal5 fill
       under 25% in some 800 um windows, and 260 NW.b1 markers.
   * - gatesim
     - synthesized netlist fails every run; final netlist fails from one
       random start
     - the synthesized netlist had the scan pins open, which simulate as
       unknown. On the final netlist, from the second random start, the
       bench's launch check on ``afe_ctl_data`` fires once late in each run.
   * - equiv
     - 7,351 of 7,359 registers
     - the same open scan pins, read as free inputs.
   * - structure
     - 6 latches
     - the lockup latches were not listed.
   * - faults
     - 0 of 1
     - the planted stuck address pin failed the ``bist`` run as intended,
       but the entry named the run's item wrongly.
   * - record
     - no row
     - no run has been recorded yet.

Fixes made after this run: the sign-off now reads the synthesized netlist
with the scan pins tied low (``synth_tied.v``); on the same layout equiv then
passed 6 of 6 and structure 7 of 7, and gatesim on the synthesized netlist
failed only as the final netlist does: from random starts 2 and 3 the bench's
launch check on ``afe_ctl`` fires once in each run. The count is printed at
the end of each run, but it was made at 0 ns, when the netlist's start state
settles onto the pins before any reset (found after r04; the monitor now starts
at the first reset, and gatesim passed 15 of 15 in r05). The lockup latches are listed and the
planted fault names its item. The timing, clock, electrical, routing and DRC
misses are open and listed in ``signoff/pending``.
