r32 and r33: the release runs of c92e8e6, and r34
==================================================

Run r32 is ``make CHIP=stylus_b8 signoff`` and run r33 ``make signoff``, each
in a fresh clone of c92e8e6 with an empty build folder and the project's lock
folder beside the clone. Both started on 2026-12-27 at 22:55, side by side
at 8 threads each, and were not touched while they ran. For their first half
hour CI (``.ci/run`` on a clone of the same commit, at nice 19) ran beside
them. r32 took 190 minutes and r33 156, and both exited 0.

.. code-block:: text

   r32: SIGNOFF OPEN stylus_b8 (not signed off): 28 passed; open: routing,
        electrical; not applicable: frozen, rebuilt, levels, record
   r33: SIGNOFF OPEN stylus (not signed off): 28 passed; open: routing,
        electrical; not applicable: frozen, rebuilt, levels, record

Nothing is open in either beyond the two pending rows: the capacitance items
list the six pads alone (4 gpio pads at 10.29 pF, ``spi_miso`` and ``tdo``),
and ``routing:top_layer`` counts the 34 bond pads. In both runs every view
was built and read back, the scan shift simulation passed through the six
chains, and our own checks passed 10 of 10.

r32 met every target of release 2.0 but one: setup at the slow corner is
+0.299 ns in func, bist and tap, 0.001 ns short of +0.30 ns. Release 2.0 is
therefore not made by r32. r33 met every target of 1.2.

The derivative against the stylus chip
--------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - stylus r19 (1.2)
     - stylus r33
     - stylus_b8 r26 (development)
     - stylus_b8 r32
   * - macros
     -
     - 8
     - 8
     - 10
     - 10
   * - cells, synthesized / final
     - about 32,000 (the limits file then set 64,000)
     - 58,877 / 71,540
     - 58,877 / 71,978
     - 68,723 / 84,212
     - 68,723 / 84,748
   * - cell area
     -
     - 1,085,476 um2
     - 1,093,105 um2
     - 1,299,100 um2
     - 1,276,828 um2
   * - utilization over the L, floorplan with spares / routed
     - 52% within 1 at the floorplan
     - 52.2% / 58.7%
     - 52.2% / 59.0%
     - 51.9% / 59.5%
     - 51.9% / 58.8%
   * - wire length
     -
     - 3.568 m
     - 3.576 m
     - 4.334 m
     - 4.335 m
   * - setup, slow corner, func, bist and tap / capture
     - +0.30 ns
     - +0.511 / +0.511 ns
     - +0.581 / +0.581 ns (tap +0.662)
     - +0.338 / +0.450 ns
     - **+0.299** / +0.472 ns
   * - hold, fast corner, every mode
     - +0.04 ns
     - +0.066 ns
     - +0.063 ns
     - +0.061 ns
     - +0.047 ns (shift; func +0.061)
   * - SRAM input hold, fast corner (``make check-sram-hold``)
     - 0.10 ns
     - 0.111 ns
     - 0.118 ns
     - 0.130 ns
     - 0.133 ns
   * - ``core_clk`` insertion, slow corner, own check
     - at most 2.0 ns
     - 1.605 to 1.909 ns
     - 1.629 to 1.930 ns
     - 1.622 to 1.995 ns
     - 1.615 to 1.922 ns
   * - ``core_clk`` skew, slow / fast corner, own check
     - 0.35 ns at the slow corner
     - 0.303 / 0.186 ns
     - 0.301 / 0.149 ns
     - 0.373 ns / not recorded
     - 0.307 / 0.162 ns
   * - SRAMs clocked, slow corner
     -
     - not recorded
     - 1.532 to 1.691 ns
     - 1.465 to 1.711 ns
     - 1.482 to 1.812 ns
   * - ECO skew buffers
     - at most 20
     - 20
     - 20
     - 20
     - 20
   * - clock slew, typical corner
     - 150 ps
     - 122.7 ps
     - 121.8 ps
     - 124.3 ps
     - 118.7 ps
   * - clock power / workload power, sign-off
     -
     - 19.92 / 78.25 mW
     - 20.54 / 79.04 mW
     - 23.40 / 99.01 mW
     - 24.63 / 99.98 mW
   * - workload / BIST on all macros, own power check
     - workload the heavier
     - 82.559 / 67.087 mW
     - 83.340 / 67.831 mW
     - 105.170 / 82.099 mW
     - 106.129 / 82.926 mW
   * - IR drop at the workload
     - 1.6%
     - 0.903%
     - 0.941%
     - 1.059%
     - 1.099% (13.2 mV)
   * - chains
     - within 2%
     - 1,197 / 1,198 flops
     - 1,197 / 1,198 flops
     - 1,377 / 1,378 flops
     - 1,377 / 1,378 flops (0.07%)
   * - report latency
     - 2,048 cycles
     - 1,154 cycles
     - 1,154 cycles
     - 1,154 cycles
     - 1,154 cycles
   * - BIST status through the TAP pins
     - every macro
     - 0x1FF, 9 bits
     - 0x1FF, 9 bits
     - 0x7FF, 11 bits
     - 0x7FF, 11 bits

r33 is r31 (``runs/r28_long_branches.rst``) figure by figure: its tree-stage
database is r29's byte for byte, and e168838 from global route on it gave
the same chip. The stylus chip's synthesized netlist is r19's byte for byte
in r33 as well. r32's placement is r24's and r26's byte for byte, so the
derivative's placed picture stands, and its tree-stage database is r30's;
its global route gave 1.746 to 1.971 ns with 2 repeaters, 105 balance
buffers and 504 early-leaf buffers, as the trial on r30's tree did. The
routed picture ``runs/stylus_b8_routed.png`` is r32's ``final.png`` from the
finishing stage, reduced with ImageMagick as for the stylus chip, and
``runs/stylus_b8_clock_tree.png`` is ``make CHIP=stylus_b8 clock-picture`` on
r32's final chip.

The tree
--------

The skew that r26 missed by 0.023 ns is 0.307 ns in r32. The leaf balance at
0.15 ns before the ceiling (e168838) took the early end at global route from
1.662 to 1.746 ns, and the ECO's skew step then took the routed spread from
1.572 to 1.619 ns at its early end with its 20 buffers, against 73 registers
left early in r26. ``make CHIP=stylus_b8 clock-report`` on r32's chip
(``runs/r32_clock_report.txt``) gives 24.736 mW in the clock group of the
workload's 106.129 mW, 24.185 mW of them on ``core_clk`` (trunk 14.146 mW,
1,800 clock gates 5.264 mW, 807 leaf buffers 4.033 mW), and 15.492 mW more
in the register clock pins. The trunk has 1,090 cells against r26's 603:
the 504 early-leaf buffers of the global-route balance count there.

The setup miss
--------------

``runs/r32_paths.txt`` is the worst-path excerpt of r32's sign-off. The worst
setup path at the slow corner, +0.299 ns in func, bist and tap, runs from
``u_core/u_bist/bist_active_reg`` to the byte mask ``A_BM[6]`` of bin 1's
SRAM, over 20 stages and 7.143 ns:

.. code-block:: text

   launch clock 1.708, capture clock 1.375, skew -0.333, uncertainty 0.225
   0.674  u_core/hold17448 (sg13g2_dlygate4sd3_1), after bist_active_reg
   0.635  u_core/wire16577 (sg13g2_buf_8), load 211.6 fF fanout 6
   0.620  u_core/u_bin[1]/u_sram/place13640 (sg13g2_buf_1), load 82.7 fF fanout 6

``bist_active`` selects BIST's address, data and mask at every SRAM input, so
its net is a placement fan-out tree of 14 buffers to bin 1's macro, seven of
them ``buf_1`` with up to 82.7 fF, behind a hold delay cell at the register.
The SRAM is clocked 0.333 ns before the register.

The ECO did not repair it because it did not see it. Its last functional
round read the worst ``core_clk`` setup as +0.35 ns, over its margin of
0.32 ns. A probe on r32's final database with the ECO's own SPEF read the
path at +0.2992 ns in a session of the slow corner alone and in a session of
both corners, as the sign-off did, and at +0.5242 ns once
``flow/sram_hold.tcl`` was sourced as the repair sessions source it. That
script puts 0.12 ns of hold uncertainty on the SRAMs' clock pins, and an
uncertainty set on a pin replaces the clock's for both checks: the pins had
no setup uncertainty left, so every repair session (tree stage, global route
and ECO) timed every SRAM input 0.225 ns better than the sign-off does,
since the hold uncertainty came in with release 1.2. The stylus chip's SRAM
inputs have slack to spare (r33: +0.581 ns at its worst path), which is why
it never showed.

900ca34 gives those pins ``core_clk``'s setup uncertainty back (3% of the
period, as the constraints give it) beside the hold value. With it the probe
reads +0.2992 ns at ``A_BM[6]`` again, and the hold uncertainty of 0.12 ns
stays on the pins (the fast corner's hold check at ``A_BM[6]`` still carries
it). The change reaches the tree stage, global route and the ECO of both
chips, so both are run again from empty build folders for the release.

What we would try next, beyond the fix: ``bist_active`` reaches all ten
macros through one hold delay cell at its register, which the functional
paths never need, and a copy of the register for each column of macros would
shorten the tree.

r34: the ECO again on r32's routed chip
---------------------------------------

r34 is a development run, not a release run: ``make CHIP=stylus_b8 signoff``
of 900ca34 in a fresh clone, with a copy of r32's build folder whose
tree-stage and global-route input hashes were written anew, so that the
stages from the ECO on ran again on r32's routed database. It started at
02:17, took 116 minutes and exited 0, and gave r32's result line:

.. code-block:: text

   SIGNOFF OPEN stylus_b8 (not signed off): 28 passed; open: routing,
   electrical; not applicable: frozen, rebuilt, levels, record

The ECO's first functional round now read ``core_clk`` at +0.30 ns before
repair, found one endpoint under its 0.32 ns margin, and sized
``u_core/u_bin[1]/u_sram/place13640`` from ``buf_1`` to ``buf_2``. Its last
round read +0.35 ns, and the sign-off read setup +0.348 ns in func, bist and
tap (capture +0.472 ns). The worst setup path is now bin 7's SRAM read into
``dout_reg[45]`` (+0.345 ns in r32), through a ``sg13g2_a21oi_2`` on 160 fF
of wire. Everything else is r32's: hold +0.047 ns, SRAM input hold 0.133 ns,
insertion 1.615 to 1.922 ns, skew 0.307 ns, 84,746 cells, 1,276,819 um2,
clock power 24.63 mW, workload 99.98 mW, IR drop 1.099%, own power check
106.130 / 82.928 mW. All 17 views were read back, the scan shift passed, and
our own checks passed 10 of 10. So on r32's routed chip every target of the
release is met, but not in a release run.

r35 is the same for the stylus chip: ``make signoff`` of 900ca34 on a copy
of r33's build folder from the ECO on (02:25, 107 minutes, exit 0). Its ECO
made the same changes as r33's, and every figure of its sign-off and own
checks equals r33's (setup +0.581 ns, hold +0.063 ns, SRAM input hold
0.118 ns, skew 0.301 ns), and its final netlist is r33's byte for byte,
since the stylus chip's SRAM inputs keep more slack than the ECO's margin.

Not run here: the tree stage and global route with 900ca34, on either chip.
