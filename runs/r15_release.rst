r15: the release run of release 1.1
====================================

Run r15 is ``make signoff`` in a fresh clone of d7bbf8a with an empty build
folder, with the project's lock folder beside the clone as CI has it. It
started on 2026-12-26 at 11:24, was not touched while it ran, took 196
minutes on 8 threads and exited 0, with all twelve steps passed. Commit
d7bbf8a is release 1.1. The commits that record this run change only
documents, ``runs/`` and the routed picture, none of which the flow, the
bench or the checks read.

.. code-block:: text

   SIGNOFF OPEN stylus (not signed off): 28 passed; open: routing, electrical;
   not applicable: frozen, rebuilt, levels, record

The lock check compared the lock and passed (2 of 2 items), at the bench
step, at the early sign-off on the placed design and in the whole sign-off.
That is the one more pass against r12's 27, where the clone had no lock
beside it. The open rows are the same two as in release 1.0.

r14, the first start of this run on 4f74e40, was stopped during routing:
the power check, run first on an ECO's folder beside it, failed because it
read ``[power]`` from ``signoff/stylus.toml`` alone and found none since the
configuration's split into ``stylus.common.toml``. That check runs last in
``make signoff``, so r14 would have ended with it failed. d7bbf8a reads the
workload through the include (review row 32), and r15 started again from
an empty build folder.

Against r13
-----------

r13 was the development run of 1.1, in a copy of a working tree. r15 built
the same chip from committed files:

* The synthesized netlist, ``final.odb``, ``final.v`` and ``final.def`` are
  byte for byte r13's. ``final.gds`` equals r13's record for record but for
  322 date stamps.
* Of the sign-off's 143 figures in ``report.json``, 142 are equal to r13's.
  The other is ``rtl_simulation_s``, the wall time of the RTL simulation
  (25.1 s against 23.3 s).
* The worst-path excerpt is byte for byte the one that r13 wrote.
* The placed picture with the clusters and the full-size routed picture
  equal r13's.

So every figure of ``runs/r13_spares.rst`` is r15's as well. The release's
files have these SHA-256 prefixes, which a metal-only revision checks
before it starts:

.. code-block:: text

   6f70ada3e1a26bed  final.odb
   50c3e9a6409c2a40  final.gds
   38e6a5529716e14a  final.v
   bae76e8914b55ab4  synth_tied.v

Against r12 (release 1.0)
-------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r12 (release 1.0)
     - r15 (release 1.1)
   * - sign-off
     - OPEN, 27 passed, lock not applicable
     - OPEN, 28 passed, lock passed
   * - setup, slow corner (func, capture, bist, tap)
     - +0.129 ns
     - +0.116 ns
   * - setup, fast corner
     - +1.525 ns
     - +1.543 ns
   * - shift setup, slow corner
     - +1.512 ns
     - +1.599 ns
   * - hold, fast corner (func, bist, tap)
     - +0.039 ns
     - +0.041 ns
   * - hold, slow corner
     - +0.078 ns
     - +0.079 ns
   * - synthesized cells
     - 58,872
     - 58,877
   * - final cells
     - 72,088
     - 72,442 (980 spare cells; 35 ECO skew buffers where r12 had 272)
   * - cell area
     - 1,162,985 um2
     - 1,165,175 um2
   * - utilization over the L (own check)
     - 61.7%
     - 61.8%
   * - power, workload
     - 96.14 mW
     - 94.44 mW
   * - IR drop
     - 1.230% (14.8 mV)
     - 1.109% (13.3 mV)
   * - core_clk skew, slow and fast corner (own check)
     - 0.664 and 0.415 ns
     - 0.642 and 0.454 ns
   * - wire length
     - 3.617 m
     - 3.606 m
   * - DRC, LVS, antennas
     - 0 markers, 27 of 27, clean
     - 0 markers, 27 of 27, clean
   * - coverage, mutants
     - 98.3% and 95.7%; 86.7% and 90.0%
     - the same

Views, scan and own checks
--------------------------

.. code-block:: text

   views: 17 views in build/flow/views, every one read back
   SCAN PASS: 6 chains of 1197 1198 1197 1198 1197 1198 flops, spread 0.08%,
   order and clocks as in build/flow/views/test_pin_map.txt
   GATE IDCODE 15354001 after trst_n, 15354001 with the IDCODE instruction, BSDL 15354001
   GATE BYPASS 11 codes, 24 bits through each twice
   GATE BIST status 00000000000001ff after 400 TCK cycles, 9 bits
   GATE EXTEST 85 patterns over 38 cells
   GATE PASS: IDCODE, BYPASS, BIST, SAMPLE and EXTEST
   GATE IDCODE 35354001 ... expected 35354001 (BSDL 15354001, version bits 0010 moved)
   GATE PASS: IDCODE
   CLOCK PASS slow core_clk: 7042 registers, insertion 2.852 to 3.494 ns, skew 0.642 ns, budget 0.750 ns
   CLOCK PASS fast core_clk: 7042 registers, insertion 1.263 to 1.716 ns, skew 0.454 ns, budget 0.750 ns
   POWER PASS: [power] runs 'test=workload', the heavier (pen workload 98.785 mW, BIST 81.091 mW)
   9 passed, 0 failed

Both test simulations ran on the final netlist: the scan shift through all
six chains from the handed-off chain table, and the TAP pins test (IDCODE,
BYPASS under all eleven codes, BIST on all eight SRAMs, SAMPLE and EXTEST).
The floorplan check on the placed design found 70 clusters, every register
within 199 um of one, and the version field 1 from the tie pairs; the constraint
check counted the 70 spare flops unclocked, as their clock pins are tied.

The ``tool:`` row
-----------------

The routing check ran again with ``signoff`` 1.6d in this run and still
counts the 34 signal ports as wiring above Metal5: ``afe_clk`` on TopMetal2
at (105, 1210) um and 33 more, each of them its bond pad. The goals that
stand in for it, 0 um of routed signal wire on TopMetal1 and TopMetal2,
passed (goals 6 of 6).

Worst paths
-----------

``runs/r15_paths.txt`` is ``flow/path_excerpt.py``'s excerpt of this run's
sign-off reports: the worst path of every mode, setup and hold at both
corners, with the stages that cost most.

The worst setup path, +0.116 ns at the slow corner in func, capture, bist
and tap, runs from bin 4's ``first_add_reg`` to its ``sum_i_reg[24]``, 19
stages and 6.69 ns. Two weak drivers on long wires take 2.5 ns of it: the
register itself, a drive-1 scan flop, drives 240 fF at fanout 2 and takes
1.33 ns, and the ``buf_1`` that repair put behind it (``fanout13188``)
drives 177 fF at fanout 8 and takes 1.17 ns. The launch clock also arrives
0.248 ns after the capture clock. Read in the final database, the register
and the buffer stand at x = 1,218 to 1,228 um, at the west end of bin 4's
strip, beside the next register of their scan chain, while the register's
other load and six of the buffer's eight lie 150 to 600 um east, between
x = 1,375 and 1,816 um. We would next give the east loads a copy of
``first_add`` of their own (a register kept apart in synthesis, placed among
them), or in the ECO drive the net with a ``buf_4`` and size the fan-out
buffer up. We have not measured either.

The worst hold path, +0.041 ns at the fast corner, runs from bin 2's
``sum_i_reg[31]`` through an inverter and an ``o21ai`` of the SRAM wrapper
to ``A_DIN[31]`` of its SRAM, which asks for 0.369 ns of hold against
0.276 ns of data path. As in r12, that is where repair stopped, at the ECO's
hold margin of 0.04 ns; a hold margin of 0.1 to 0.15 ns on the SRAM inputs
would be the next step. Their setup slack at the slow corner was not read in
this run.
At the slow corner the worst hold, +0.079 ns, is bin 3's SRAM output
register to a scan input, where the capture clock arrives 0.557 ns after
the launch clock.

What this run does not show
---------------------------

No spare cell is used in a timing path of the release. The trials of the
metal-only ECO on this chip are recorded apart
(``runs/r15_metal_eco_trial.rst``). The routed picture ``runs/routed.png``
is this run's ``final.png`` from the finishing stage, reduced to 480 pixels
with ImageMagick (``convert final.png -resize 480x -colors 256
PNG8:routed.png``).
