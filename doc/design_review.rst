Design review
=============

The plan was reviewed before any design work by reviewers who had only the
requirements and the plan, and a second time later from the same two
documents. Each entry below is a case that was worked through the plan and
failed, the fix that the specification now carries, and the bench run, check or
flow run that covers it. Bench runs are named as ``+test=NAME`` in
``design.json``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The AFE clock runs 50 ppm fast. The slices take one word every two
       cycles, exactly the nominal rate, so the 8-entry FIFO fills within 2 ms
       and then drops words, losing most windows.
     - serious
     - A sweep is skipped when the FIFO passes its high mark and the NCOs
       advance 64 steps. A window is 256 accepted sweeps. A real overflow
       aborts the window and restarts at the next frame.
     - ``afe`` (200 ppm fast over several windows, forced overflow)
   * - 2
     - Four Gauss-Newton fits of about 180 cycles an iteration do not fit the
       latency on one engine.
     - serious
     - The plan chose two engines with three iterations. The first
       synthesis of that gave about 18,500 cells, so one engine now runs the
       four fits in turn from a closed-form start with two iterations, which
       follow the converged fit to within the output's 1/256 pitch (row 21).
     - ``workload`` (``report_latency_cycles``), first synthesis (solver
       cells)
   * - 3
     - A pen lands mid-window after an empty window and its lines are learned
       into the baselines.
     - serious
     - A line is tracked only when the last completed window had no pen and
       both corrected values are below the threshold.
     - ``afe`` (the session's landing), ``cases`` (approach)
   * - 4
     - With the sample accepted at the read slot, the products are not ready
       for the add.
     - serious
     - The sample is accepted two cycles before its read slot.
     - ``workload`` (every report word against the model)
   * - 5
     - BIST starts or is aborted while samples flow, and an access lands in a
       cycle next to an ``A_BIST_EN`` change.
     - serious
     - A sequencer holds ``A_MEN`` and ``A_BIST_MEN`` low around every
       change, aborts the window, empties the report FIFO and unlearns the
       baselines.
     - ``bist`` (start and abort in every cycle of the sequence), the
       assertion in the SRAM wrappers
   * - 6
     - The die of the first plan leaves no room for the bond pads.
     - serious
     - Die about 2.52 x 2.42 mm, core box about 1.80 x 1.70 mm.
     - floorplan check
   * - 7
     - A strip of two slices is too low and too dense with 40 um halos.
     - serious
     - Strip height from the slices' area at 65% plus 20 um halos. The plan's
       240 um could not hold slices of the synthesized size, so the strips
       are 300 um and the south-west column ends at 859 um.
     - placements r02 and r04 (density and congestion maps in runs)
   * - 8
     - A 3% uncertainty on ``tck`` leaves about 1 ns for the boundary outputs
       in tap mode.
     - serious
     - ``tck`` setup uncertainty 0.225 ns; TAP and ``tdo`` next to the east
       pads.
     - timing of the tap mode in the full sign-off run
   * - 9
     - ``afe_data`` has no budget in capture and tap modes.
     - minor
     - AFE budget in func, bist, capture and tap.
     - ``signoff run --early`` in CI
   * - 10
     - SAMPLE captures live pins and the BIST status crosses unsynchronized.
     - minor
     - ``done`` is synchronized, pass bits are read after it, boundary
       captures are listed as snapshots.
     - crossings check in the full sign-off run
   * - 11
     - A threshold write lands between the X and Y fits of one window.
     - minor
     - Settings are held from the start of the last sweep until the report
       is written.
     - ``afe`` (settings written in every phase of the session)
   * - 12
     - ``afe_clk`` stops mid-window and the sums after the gap are rotated.
     - minor
     - A gap of more than 8 cycles aborts the window.
     - ``afe`` (clock stopped mid-window)
   * - 13
     - Lockup latches only from ``afe_clk`` to ``core_clk``.
     - minor
     - A lockup latch on every change of clock in a chain.
     - scan shift simulation
   * - 14
     - Changing ``NUM_BINS`` moves the floorplan and the BIST status width.
     - minor
     - ``NUM_BINS`` is set before the floorplan, and the floorplan places bin
       macros by query.
     - floorplan check (bin macros against ``NUM_BINS``)

Second review and later changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 15
     - The background of a line rises above the threshold, for example after
       a hop, and is never learned again.
     - serious
     - A line that stays above the threshold without a pen for 15 windows
       is learned again, and a pen is a tip found on both axes, so lines
       found as the tip on one axis alone count up too; an aborted window
       writes no baseline. A background above the threshold on both axes at
       once is kept as a pen, so the host writes ``CONTROL.relearn``, which
       learns all lines at once, after it changes ``FREQ[0]`` or ``FREQ[1]``.
     - ``background`` (a step on three X lines, learned again after 15
       windows); ``afe`` (the session's carrier hop). Not covered: no run has
       a background on both axes, and none writes ``CONTROL.relearn``.
   * - 16
     - A wrong frame in the last sweep leaves the solver and the settings
       hold without a defined end.
     - serious
     - One window abort from ``afe_rx`` to every unit cancels the fits and
       baseline writes, ends the hold and restarts at sweep 0. No report is
       written for an aborted window.
     - ``afe`` (wrong frame in the last sweep)
   * - 17
     - Gain-trim writes are deferred for 1,592 cycles with room for one.
     - serious
     - A write waits only while the last sweep's pass uses the baseline SRAM
       (about 140 cycles), in a 2-entry queue.
     - ``afe`` (trim writes during the last sweep)
   * - 18
     - BIST uses only the macros' BIST ports, so a stuck functional address
       or enable pin passes production test.
     - serious
     - A functional-port phase after March C- writes and reads every word
       through the functional pins with address-dependent data.
     - ``bist``; the sign-off's planted fault (a stuck ``A_ADDR[3]`` on every
       64x64 macro) must fail it
   * - 19
     - A slowly approaching pen is learned into the baselines.
     - serious
     - Baseline tracking is limited to ``BASE_RATE`` per window.
     - ``cases`` (approach) and the model's slow-approach study
   * - 20
     - A core reset just before the TAP captures the BIST status turns a
       failure into a pass.
     - serious
     - The status carries pass bits that reset to 0 and are set only when a
       macro completes without a failure.
     - ``bist`` (reset before capture)
   * - 21
     - Architecture change after the solver's first synthesis: one fit engine
       for four fits. Worked case: the X windows arrive about 64 cycles into
       the last sweep, two X fits of 247 cycles run while lines 32 to 63
       arrive, and the two Y fits of 238 cycles follow; the engine is busy
       for about 970 cycles after the X windows, so the last fit ends about
       905 cycles after the Y windows, and Kalman, CORDIC and the report
       write add about 240. A window abort during any fit must leave the
       engine idle for the next window.
     - serious
     - Latency about 1,200 cycles against 2,048; an abort before the
       window's ``win_done`` returns the engine to idle; a later abort
       leaves the solve to finish.
     - ``workload`` (``report_latency_cycles``), ``afe`` (an overflow during
       the previous window's solve, whose report must still be written)

Spare cells and metal-only changes
----------------------------------

The spare clusters, the metal revision field and the metal-only ECO stage were
reviewed in the same way, from the requirements and the plan's floorplan, TAP
and back-end sections, with the placed design of the development run r13 at
hand to check figures.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 22
     - A spare gate taken into a path needs two connections of up to 300 um
       and loads the path's own driver, about 1.2 ns at the slow corner,
       not the 0.5 ns first planned. After the clock tree, 383 of 7,321
       register inputs had less than 1.0 ns of setup slack.
     - serious
     - The floorplan states the budget for two connections. Fixes on paths
       with less slack use the cluster's ``buf_4`` or resize the path's
       gates. The pitch stays at 200 um, since the spare stage runs before
       placement and half the pitch would take four times the area.
     - ``check-floorplan`` (``spare_reach``, every register within 220 um);
       the sign-off of each metal-only ECO
   * - 23
     - The nearest clock leaf with a free sink is behind a clock gate for 34
       of 70 clusters, and the nearest free-running one is up to 365 um
       away. The nearest reset branch with a free load is up to 349 um away.
     - serious
     - The floorplan says which leaf a used spare flop takes (the fixed
       logic's own branch) and that the clock and hold checks must pass on
       the longer wire. Spare flops stay off the tree, as they must not be
       clock sinks while unused.
     - partly: the flop trial on release 1.1's chip
       (``runs/r15_metal_eco_trial.rst``) put ``spare_19_flop`` on a
       free-running ``core_clk`` leaf 23 um away and on its neighbours'
       reset branch, and the sign-off's timing and clock checks and our
       clock tree check passed on it. Not covered: a gated leaf, and a
       leaf beyond the reach
   * - 24
     - One RTL constant set both the IDCODE register's reset value and the
       tie choice, so a revision's obvious RTL patch would change reset
       values that metal cannot change, and equivalence would fail.
     - minor
     - ``tap`` has a ``REVISION`` parameter that sets the ties alone, and
       the reset value stays. A revision's patch also carries its BSDL.
     - r13: the netlist synthesized from the split RTL is identical to the
       one before; ``check-gate`` reads IDCODE from a copy with one tie
       moved
   * - 25
     - A used spare flop keeps its scan pins on the tie, so it is no scan
       flop. It loads its functional input on every shift edge, and its
       capture value comes from no pattern.
     - minor
     - The ECO splices a used spare flop into the nearest chain and writes
       the scan order and the test pin map again.
     - not yet covered: the flop trial leaves the scan pins on the tie,
       and the stage does not yet write a new scan order or test pin map
   * - 26
     - Release 1.0 has no spare cells and no revision ties, and ``make
       metal-eco`` starts from whatever ``build/flow`` holds, so a revision
       could start from a rebuild of a later commit. The first trial (on
       r12) moved a tie cell of an SRAM wrapper, not a spare or a revision
       tie.
     - serious
     - A metal-only revision starts from release 1.1 or later, rebuilt in a
       checkout of the release commit. The release record gives the
       checksums of its ``final.odb`` and ``final.gds``. The trial was run
       again on r13, the development run of 1.1, with a revision bit and two
       spare inverters.
     - the trial on r13 (``runs/r13_metal_eco_trial.rst``); the trials on
       release 1.1's own chip, whose checksums ``runs/r15_release.rst``
       gives (``runs/r15_metal_eco_trial.rst``)
   * - 27
     - A revision that flips a version bit changes the function, so the
       ECO's sign-off needs the patched RTL, bench and BSDL and their
       synthesized netlist, and nothing yet applies such a patch.
     - serious
     - The plan gives each revision a folder in ``eco/`` with its edit list
       and its patch of the RTL (``REVISION``), the bench's IDCODE and the
       BSDL, and the ECO's sign-off takes the patched design through
       ``[vars]``. The make targets that apply the patch come with the first
       revision.
     - partly: on the trial of r15's chip the sign-off's equivalence
       failed against 1.1's synthesized netlist on
       ``u_tap.idcode_reg_reg[29]`` alone, and passed against a synthesis
       of the RTL with ``REVISION`` set to 3 in a scratch copy, whose
       netlist differs from 1.1's in the one tie of bit 1. The ``eco/``
       folders and their make targets are not written.
   * - 28
     - The ECO's sign-off had its own name, so the chip's open rows did not
       apply and the routing check failed on the ``tool:`` row.
     - serious
     - The ECO's configuration carries the chip's name.
     - ``--only routing`` on the r12 trial: open, not failed
   * - 29
     - The views, the gate-level TAP test, the clock checks and the scan
       shift simulation read ``build/flow`` only, so an ECO's result is
       never handed off or checked by them.
     - serious
     - The checks take ``FINAL_NETLIST``, ``FINAL_DB`` and ``FINAL_GDS`` from
       the command line, and ``make metal-eco-checks`` runs them on an
       ECO's folder, with the version bits that it moved. The views and
       the scan shift simulation on an ECO's folder come with the first
       revision.
     - partly: ``make metal-eco-checks`` on both trials of r15's chip, 8 of
       8 each; views and scan shift not covered
   * - 30
     - The GDS step rebuilds the stream from the installed kit and copies the
       start's Activ and GatPoly fill, and nothing compares the base layers
       of the result with the start's GDS.
     - serious
     - The GDS step compares every layer below Metal1, drawn and fill, with
       the start's GDS and fails on any difference.
     - the r12 trial (equal) and its moved-cell case (fails on Activ,
       GatPoly, Cont, pSD and NWell); the r13 trial
   * - 31
     - The router can move wires of nets that the edit did not touch, and
       the frozen check's ``nets_rerouted`` mixes them with rule-flag
       changes. A spare gate's input 240 um away can break the antenna
       rule, and the stage then stops.
     - minor
     - The route step lists every untouched net whose wires moved. An
       antenna miss means a closer spare or a jumper in the edit list.
     - the r12 trial's report (four nets moved, all touched); the r13 trial
   * - 32
     - Since the sign-off configuration was split into
       ``stylus.common.toml`` and the files that include it, the power
       check read ``[power]`` from ``stylus.toml`` alone, found none and
       failed. No run of our own checks came between the split and the
       first run of them on an ECO's folder, which showed it.
     - serious
     - The check reads the workload through the configuration's include
       (``tests/gate/power_workload.py``).
     - ``make checks`` on r13's chip (9 of 9, pen workload 98.785 mW
       against BIST's 81.091 mW); r15, the release run of 1.1 (9 of 9);
       ``make metal-eco-checks`` on both trials of r15's chip

Clock tree, margins and power of release 1.2
--------------------------------------------

Release 1.1's clock tree, timing margin and power were reviewed from its
release run r15, with the tree listed level by level (``make
clock-report``) and drawn (``make clock-picture``). Each row is a target of
release 1.2, the case in r15 that missed it, and the run that measures it.
Release 1.2's release runs are r17 and r19, each ``make signoff`` from a
clean checkout; r19 is the release.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 33
     - ``core_clk`` insertion of 2.85 to 3.49 ns at the slow corner, near
       half the period, so the 5% derate takes about 0.17 ns from every path
       that leaves the common trunk early. The tree builder buffered its
       H-tree every 130 to 190 um, and a register sat 21 to 23 cells from
       the pad. Target: at most 2.0 ns.
     - serious
     - Leaf drivers beside the registers, one tree down to them, a
       ``buf_16`` beside the pad, a branch buffer every 400 um, clock nets
       on Metal4 and Metal5.
     - r19's own clock check: 1.605 to 1.909 ns. r17 missed it
       (2.041 ns, first attempt), r18 met it (1.867 ns, second attempt, a
       development run)
   * - 34
     - ``core_clk`` skew of 0.642 ns at the slow corner, reached only after
       the ECO's skew step had added 35 branch buffers on the routed chip.
       Gate copies of one or two registers had no tree and sat two levels
       short. Target: at most 0.35 ns from the tree and routing, with at
       most 20 buffers from the ECO.
     - serious
     - Gated and free registers at the same depth behind leaf drivers of
       matched delay; the ECO's step aims at 0.30 ns within 20 buffers, the
       earliest branches first.
     - r19's own clock check: 0.303 ns at the slow corner with 20 ECO
       buffers. r17 missed both (0.364 ns with 40 buffers), since the
       step's budget counted one session and the tree's branches went round
       the SRAMs (row 42); r18: 0.315 ns with 20
   * - 35
     - 36.0 of 98.8 mW of the pen workload in clock cells: 2,852 ``buf_16``
       on ``core_clk``, 1,751 of them leaves that drove four or five flops
       behind an input pin of 17 fF. Target: ``core_clk`` clock power at
       least 25% below r15's.
     - serious
     - The leaves are ``sg13g2_buf_2`` and gate copies; ``buf_8`` clusters
       and ``buf_16`` only on the branches.
     - r19: 19.92 mW in the sign-off (44.6% below 35.93); r17:
       20.14 mW, 19.82 mW of core_clk clock cells in ``make clock-report``
       (35.59 in r15)
   * - 36
     - The worst setup path (+0.116 ns) spent 2.5 of 6.69 ns in two
       drive-1 cells on 240 and 177 fF: repair stopped at its 0.05 to 0.1
       ns margin, and ``repair_design`` accepts the kit's 2.5 ns slew.
       Target: at least +0.30 ns in func, capture, bist and tap at the slow
       corner.
     - serious
     - Repair to 0.35 ns of margin (0.32 in the ECO), and data pins held to
       0.75 ns of slew in the repairs after the tree and global routing.
     - r19: +0.511 ns at the slow corner in func, capture, bist and
       tap (r17: +0.552 ns); ``first_add_reg`` no longer near the worst in
       any bin
   * - 37
     - The SRAM inputs kept 0.04 ns of hold at the fast corner, where repair
       stopped at its margin. Target: at least 0.10 ns, and hold at least
       +0.04 ns in every mode at both corners.
     - minor
     - 0.12 ns of hold uncertainty on the SRAM clock pins in every repair
       session (``flow/sram_hold.tcl``), never in the constraints.
     - r19: +0.066 ns at the fast corner (every mode); 0.111 ns
       at the SRAM inputs in func, bist and tap (``make check-sram-hold``
       in the run; r17: +0.044 and 0.110 ns)
   * - 38
     - Target: the workload's power at least 10% below r15's 94.44 mW, with
       BIST's power recomputed and the IR drop within its limit at the
       heavier of the two.
     - serious
     - The clock tree above; nothing else changes the power.
     - r19: 78.25 mW in the sign-off (17.1% below), IR drop 0.903%;
       r17: 78.51 mW, our own check 82.809 mW for the workload against
       67.431 mW for BIST
   * - 39
     - A tree with new cells can break what 1.1 held: clock slew, the spare
       cells' share and reach, the chains, DRC, LVS, antennas, the test
       simulations, the views, coverage, mutants and the cell count.
     - serious
     - Spares and revision ties stay off the tree (their flops' clocks are
       tied), and the leaf drivers are placed before the tree.
     - r19: SIGNOFF OPEN on the same two rows as 1.1, every view
       read back, the scan shift simulation, 71,540 cells; r17 the same
       with 9 of 9 own checks and a spare reach of 199 um
   * - 40
     - With the 0.75 ns slew hold in placement's repair too, the placed
       design came to 55.2% over the L, past the floorplan check's 52 +/- 3%
       (first start of r17, on 75fbb9f).
     - serious
     - The hold starts with the repair after the clock tree.
     - the floorplan check in CI and in r17 (54.9%)
   * - 41
     - A leaf buffer and its net both named ``clkleaf_core_clk_226``: the
       parasitics reader took the net's nodes for pins of the cell and
       dropped them (STA-1652 on the ECO's SPEF of the development run), so
       every free register's leaf net was timed without its wire.
     - serious
     - Trunk and leaf nets are named ``clktrunknet_*`` and
       ``clkleafnet_*``.
     - r17's logs: no STA-1652 on the ECO's or the sign-off's parasitics
       (none in any of its logs)
   * - 42
     - The bin SRAMs are walls 785 um long that no wire below TopMetal1
       crosses upright, and the tree builder takes every branch as a straight
       wire. In r17 the router took nine tree nets round a wall's end, up to
       1 mm longer, and their registers came 0.1 to 0.33 ns after the
       estimate, which set both the latest register and the skew.
     - serious
     - A load beyond a wall moves to a buffer of its level on its own side,
       or the driver or load moves past the wall's end, each only where no
       output comes out more than 30 ps later; then the tree's nets are
       balanced on the placement estimate (``flow/cts.tcl``).
     - r19: 24 of 25 crossings removed at the tree stage, registers 1.530
       to 1.904 ns after routing (r17: 1.411 to 2.035)

Review of the eight-bin derivative
----------------------------------

The derivative's plan (the specification's section on the eight-bin
derivative) was read with the requirements and the stylus design by a
reviewer who had not worked on it, who worked each candidate through the RTL
at eight bins, the flow settings, the sign-off configuration, the test
documents and the derivative's first runs to detailed placement and of the
bench. The review found one serious fault and seven minor ones. Clock
insertion, skew, SRAM input hold and static drop need a routed layout, so
the review gave only estimates for them, and the runs below measure them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 43
     - Both chips read IDCODE 0x15354001, so a tester that picks the BSDL by
       IDCODE takes the stylus chip's, with a 9-bit BIST status register. On
       stylus_b8 the register has 11 bits, and a 9-bit scan reads done and
       the bins only: a die whose report FIFO macro fails holds 0x3FF, and
       the 9-bit scan reads 0x1FF, a pass.
     - serious
     - Open. The fix is an IDCODE part number of the derivative's own
       (0x5338, IDCODE 0x15338001) in the TAP and its BSDL. The TAP test of
       the bench reads the stylus chip's BSDL by name and compares it and
       the chip with the bench's IDCODE, and the bench may change only in
       its case folder, so the derivative keeps the stylus IDCODE until the
       TAP test can take the chip's BSDL. Meanwhile ``CHIP_ID`` tells the
       chips apart over SPI (0x53380001), the derivative's BSDL gives the
       11-bit register, and the test pin map gives its 11-bit scan.
     - ``make CHIP=stylus_b8 check-gate`` reads the 11-bit status 0x7FF
       through the TAP pins of the final netlist with the derivative's BSDL
   * - 44
     - The plan held 52% within one point, but the placed-design check
       allowed three points and read 54.7% after placement. One point held
       only at the floorplan (51.9%), and nothing checked it.
     - minor
     - The placed-design check also reads the spare stage's utilization at
       the floorplan and holds it to one point, on both chips. A spare
       report edited to 53.1% fails it.
     - ``make check-floorplan`` (in CI for both chips): 51.9% on stylus_b8,
       52.2% on stylus
   * - 45
     - The derivative's limits hold no outline, so a build on a wrong
       outline (the stylus die, after a lost chip switch in the settings)
       would pass its sign-off.
     - minor
     - The outline is stated in the specification, and the derivative's
       configuration holds it with a goal on ``die_area_um2`` of
       6,917,400 um2 (min = max). The configuration is ours, so the locked
       limits stay as they are.
     - the derivative's sign-off runs (goal ``die_area_um2``)
   * - 46
     - The eight-bin cases were the stylus cases with eight floors. Bins 6
       and 7 moved the threshold in one window of 24, and no report changed,
       so a chip whose noise-floor minimum stopped at bin 5 passed every
       case.
     - minor
     - The eight-bin approach case puts tones on bins 2 to 6 and lowers
       ``THRESH_MIN``, so the threshold follows the floor of bin 7. A
       minimum that stops at bin 5 or 6 changes the reports of windows 3
       to 5.
     - ``make bench-b8`` (``cases`` run), ``make check-model``, and the
       derivative's sign-off fault that stops the scan at bin 5
   * - 47
     - The scan shift simulations of both chips worked in ``build/scan``,
       so two ``make signoff`` runs side by side could read each other's
       files.
     - minor
     - ``make scan-sim`` works in each chip's own check folder.
     - both chips' release runs, side by side
   * - 48
     - CI neither placed the derivative nor checked its floorplan, so a
       wrong column origin in the derivative's settings (the stylus
       value, which stands in the taller notch) would land unseen.
     - minor
     - CI places the derivative and runs its constraint, floorplan and
       early checks.
     - ``make ci`` (``place-b8``, ``check-constraints-b8``,
       ``check-floorplan-b8``, ``early-b8``)
   * - 49
     - The derivative's cases lay outside ``tests/cases``, where the
       project's own test inputs belong.
     - minor
     - They are in ``tests/cases/b8``.
     - ``make check-model``, ``make bench-b8``
   * - 50
     - Documents gave the stylus chip's eight SRAMs and 0x1FF without
       naming the chip, next to the derivative's chapter.
     - minor
     - The specification's opening, the test, clocking and TAP units, the
       integration notes and the test pin map name the chip or give both.
     - a search of the documents for the phrases

Targets of the derivative
-------------------------

Each row is a target of the derivative's release, the case that missed it or
the reason it needs a measure, and the run that measures it. r21 is the
derivative's first ``make signoff`` from a clean checkout (1c1bb58), r22 the
stylus chip's beside it, and r20 and r23 are development runs. r24 and r25
(the derivative and the stylus chip) started as release runs of 009d889,
stopped at global routing on a fault of that commit, and were resumed from
their tree stage's database on 85a8b76, so they are not release runs. r32
and r33 are the release runs of c92e8e6 on the derivative and the stylus
chip, from empty build folders. r32 missed one target, setup, by 0.001 ns
(row 55), so the derivative's release run is to be made again.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - target and case
     - severity
     - fix or state
     - measured by
   * - 51
     - The stylus chip's synthesized netlist stays r19's byte for byte with
       the bin count as a define.
     - serious
     - The define defaults to 6 and the stylus chip sets nothing.
     - r20 and r22: ``cmp`` of ``synth.v`` and ``synth_tied.v`` with r19's
   * - 52
     - Eight full slices with their own macros, and the throughput and
       report latency at eight bins.
     - serious
     - Met: ten macros, 68,753 cells synthesized; 32,767.7 cycles a window
       and 1,154 cycles of latency, as at six bins, since no step after the
       window's last sample loops over the bins.
     - r21's bench (``FIGURE`` lines), ``make check-floorplan``
   * - 53
     - The derivative's own IDCODE part number.
     - serious
     - Open, see row 43.
     - none yet
   * - 54
     - 52% over the L at the floorplan within one point, the outline held
       by a goal, every bin's exchange with its mixer short.
     - serious
     - Met: 51.9% with the spares; goal ``die_area_um2`` of 6,917,400 um2;
       mean data net of each bin macro 32 to 71 um (limit 100 um).
     - r21 (``make check-floorplan``, the sign-off's goals)
   * - 55
     - Setup at least +0.30 ns in func, capture, bist and tap at the slow
       corner, hold at least +0.04 ns in every mode at both corners, SRAM
       input hold at least 0.10 ns at the fast corner on all ten macros.
     - serious
     - Open after attempt 1: setup +0.107 ns (``bist_active_reg`` into the
       late-clocked baseline SRAM, through a 0.663 ns hold delay cell and a
       placement fan-out ``buf_1`` on 82 fF) and hold +0.032 ns (0.225 ns of
       clock skew between bins 0 and 1). Both follow the tree's misses
       (row 56). SRAM input hold is met: 0.105 ns on the ten macros in
       func, bist and tap. After attempt 3 (r24) setup is still short
       (+0.122 ns at sign-off, hold +0.042 ns now met; bin 7's SRAM read
       with the SRAM clocked 0.34 ns after its data register), and SRAM
       input hold is lost: 0.094 ns at bin 0's ``A_MEN``, since each SRAM's
       clock now comes through its own leaf buffer and the balance delays
       some SRAMs with their registers. Met by attempt 4 (r26, b36177e from
       global route on r24's tree-stage database, not a release run): setup
       +0.338 ns (func, bist, tap; capture +0.450 ns), hold +0.061 ns, SRAM
       input hold 0.130 ns on the ten macros in func, bist and tap. No
       clock branch that reaches an SRAM is delayed by the balance or the
       ECO, so the SRAMs are clocked at 1.465 to 1.711 ns, ahead of the
       registers (1.622 to 1.995 ns), and the ECO repairs hold to 0.06 ns.
       Open again in the release run r32 (c92e8e6): setup +0.299 ns in
       func, bist and tap (capture +0.472 ns), from ``bist_active_reg``
       through a hold delay cell and a fan-out tree of ``buf_1`` to bin 1's
       byte mask ``A_BM[6]``; hold +0.047 ns and SRAM input hold 0.133 ns
       are met. The ECO read that path at +0.35 ns: the 0.12 ns of hold
       uncertainty that the repair sessions put on the SRAMs' clock pins
       replaced the clock's uncertainty for setup too, so every repair since
       1.2 timed the SRAM inputs 0.225 ns early. 900ca34 gives the pins
       ``core_clk``'s setup uncertainty back; r34 (the ECO of 900ca34 on
       r32's routed chip, a development run) read setup +0.348 ns with
       every other figure as in r32.
     - r21's sign-off and ``make check-sram-hold``; r24's ECO and
       ``make check-sram-hold``; r26's sign-off and own checks; r32's
       sign-off and own checks, a probe of its ECO's timing; r34
   * - 56
     - ``core_clk`` insertion at most 2.0 ns and skew at most 0.35 ns at the
       slow corner (own check), at most 20 ECO skew buffers, clock slew
       within 150 ps. Attempt 1 (r21) read 1.831 to 2.235 ns and 0.404 ns:
       a buffer that clocks two SRAMs moved 490 um away, and branches
       balanced on the placement estimate came 0.13 ns later on average
       once routed.
     - serious
     - Met by attempt 3, at a cost (rows 55 and 62). Attempt 2 (24e5d04)
       keeps SRAM clock buffers in place and balances on the global routes:
       1.659 to 2.148 ns at global route, with 37 registers of the
       south-west strip of bins 0 and 1 after 2.0 ns and the baseline
       SRAM's clock still at 0.627 ns of slew. Attempt 3 (009d889) gives
       each SRAM a leaf buffer of its own: 1.662 to 1.977 ns at global
       route, SRAM clock slew 0.139 to 0.179 ns, and 1.655 to 1.999 ns with
       a skew of 0.344 ns on the final chip by our own check, with 20 ECO
       skew buffers. Attempt 4 (r26), which holds the SRAMs' branches out
       of the delays, gives 1.622 to 1.995 ns and a skew of 0.373 ns: open
       again, by 0.023 ns. Detailed routing made early registers up to
       0.1 ns earlier than their global routes (1.661 ns at global route,
       1.563 ns routed), and 73 registers stayed more than 0.35 ns before the
       latest after the ECO's 20 skew buffers. e168838 balances leaves to
       0.15 ns before the ceiling at global route: 1.746 to 1.971 ns there
       on the derivative (a trial on r30's tree stage), not yet routed.
       Met by attempt 5, the release run r32 (c92e8e6): 1.746 to 1.971 ns
       at global route, 1.615 to 1.922 ns and a skew of 0.307 ns on the
       final chip by our own check, 20 ECO skew buffers, clock slew
       118.7 ps.
     - r21 (attempt 1, own check), r23 (attempt 2, global route only), r24
       (attempt 3, own check on the final chip), r26 (attempt 4, own
       check), r30 and its trial (global route), r32 (attempt 5, own
       check)
   * - 57
     - r19's worst setup path ran into a gate copy's enable through two
       ``buf_1`` fan-out buffers on 63 and 84 fF.
     - serious
     - Fan-out buffers on timed nets are sized to the target slew after the
       tree stage's repair_design. On the stylus chip the worst
       ``core_clk`` path went from +0.511 to +0.753 ns. Since 009d889 the
       placer's repair buffers are sized with them (r21's worst path ran
       through one on 82 fF), which adds 1.5% (derivative) and 1.8% (stylus)
       to the design area after the tree stage. Since 6b6c6ff only those
       with under 1.0 ns of setup slack are sized (1,056 and 1,065 buffers
       in all instead of 8,203 and 6,807): design area after the tree stage
       1,764,890 um2 on the derivative and 1,486,996 um2 on the stylus chip
       (-1.6%, -1.7%), and r29 (stylus) signed off at +0.573 ns with a cell
       area of 1,091,026 um2 (r19: +0.511 ns, 1,085,476 um2).
     - r22 (stylus), r21, r24 and r25 (tree stage), r29 and r30 (tree
       stage), r29 (sign-off)
   * - 58
     - IR drop within 1.6% at the heavier of the pen workload and BIST on
       all ten macros, with power by group.
     - serious
     - Met in r21: 1.092% (13.1 mV) at the pen workload's 99.44 mW in the
       sign-off. Our own check gives the workload 105.588 mW against
       82.411 mW for BIST on all ten macros, so the workload is the heavier.
       r26: 1.059% at 99.01 mW; own check 105.170 mW against 82.099 mW.
       r32: 1.099% (13.2 mV) at 99.98 mW; own check 106.129 mW against
       82.926 mW.
     - r21's, r26's and r32's sign-off and ``make check-power``
   * - 59
     - Six chains within 2%, in on AFE pads and out on output pads, lockups
       where a chain changes clock, spare flops off the chains; scan shift
       and the TAP pin tests (BIST on ten macros, IDCODE, BYPASS, SAMPLE,
       EXTEST) on the final netlist.
     - serious
     - Met: 1,377 and 1,378 flops, 0.07% apart, 6 lockup latches; BIST
       status 0x7FF in 11 bits. Met again on r26's and r32's final
       netlists.
     - r21, r26 and r32 (``make scan-sim``, ``make check-gate``)
   * - 60
     - Spare clusters at the stylus chip's share and reach, revision ties,
       and the metal-only ECO stage on the derivative.
     - minor
     - 87 clusters, 1.45% of the cell area (stylus: 1.36%), because eight
       go beside the taller column's macros to keep the reach; every
       register within 198 um. The trial passes the frozen check and the
       trial with a moved cell fails it.
     - r21 (``make check-floorplan``), the trials on r21's chip
   * - 61
     - DRC, LVS and antennas clean with fill and seal ring; all 17 views
       built and read back.
     - serious
     - DRC, LVS, antennas, fill and seal ring passed, and all 17 views were
       read back. The sign-off failed on four BIST write-data pins of bin
       5's SRAM at 0.626 ns of slew against 0.595 ns, driven by a placement
       ``buf_1`` that global routing had at 0.590 ns. The tree stage and
       the ECO now size up the driver of any SRAM input over 0.50 ns where
       a larger size exists (r24: 11 steps in the tree stage, 3 in the
       ECO), and r24's slew items passed. Open: data outputs of bin 7's
       SRAM over their 64 fF limit (four in r21, eight in r24), which the
       pending capacitance row, held per mode and corner, also covers; the
       ECO never buffered an SRAM's output. Since b36177e the ECO gives an
       SRAM output over its limit a buffer beside the pin: in r26 every
       capacitance item lists the six pads alone, and DRC, LVS, antennas
       and the 17 views passed. The same holds in the release run r32,
       whose ECO buffered seven SRAM outputs in its first round.
     - r21, r24, r26 and r32 (the sign-off's capacitance reports)
   * - 62
     - ``make signoff`` still signs off the stylus chip as before, and both
       chips run side by side; CI runs the derivative's design and bench
       checks.
     - serious
     - Met: r22 gave r19's result line and targets beside r21; CI runs the
       derivative's BSDL, bench, placement and placed-design checks. Open
       again since 009d889: on its flow the stylus chip misses three of
       1.2's targets (r25: insertion 2.069 ns, skew 0.409 ns, SRAM input
       hold 0.098 ns); stylus 1.2 is built from its tag. Met again on
       6b6c6ff: r29 gave r19's result line and met every target of 1.2
       (setup +0.573 ns, hold +0.068 ns, SRAM input hold 0.131 ns,
       insertion 1.598 to 1.931 ns, skew 0.333 ns), after r27 (0.130 ns of
       SRAM hold again, insertion 2.028 ns) and r28 (a repeater on the long
       branch behind the latest registers: insertion 1.974 ns, skew
       0.368 ns). r31 (e168838, leaves balanced to 0.15 ns) met them too:
       setup +0.581 ns, SRAM input hold 0.118 ns, insertion 1.629 to
       1.930 ns, skew 0.301 ns. r33, ``make signoff`` of c92e8e6 from an
       empty build folder beside r32, gave the same chip and figures as
       r31.
     - r22, CI, r25, r27, r28, r29, r31, r33
