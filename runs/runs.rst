Runs
====

Each row is one run of the flow on the full chip. Stage is the last stage
reached. Slack is setup at the slow corner with the func constraints: before
any clock tree (ideal clocks) for r01, r02 and r20, and from the sign-off's
extracted timing for r03, r05, r09, r11, r12, r13, r15, r16, r17, r19, r21,
r22, r24, r25, r26, r27, r28, r29, r31 and r32 to r40, where hold is the worst over every
mode and corner; r23's and r30's are the global route's estimate.
Area is standard-cell area without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - cells
     - cell area (um2)
     - utilization
   * - r01
     - working tree of ca01235, NUM_BINS 8
     - detailed placement
     - -3.777
     - -3.981
     - not run
     - 0
     - not run
     - 70,751
     - 1,082,128
     - 62.5%
   * - r02
     - c6cb82b
     - detailed placement
     - -2.082
     - -2.082
     - not run
     - 0
     - not run
     - 60,236
     - 930,872
     - 52.6%

   * - r03
     - placement of c6cb82b, back end of 285c90d
     - GDS, whole sign-off
     - -2.074
     - -13.27
     - -1.161
     - 0
     - 327
     - 70,089 placed
     - 1,101,560
     - 59.3%

   * - r04
     - ec3a35c
     - global route
     - +0.065 after repair (-0.400 before)
     - 0 (-10.35 before)
     - +0.036 after repair (-0.249 before)
     - 0
     - not run
     - 57,593
     - 908,454
     - 51.7%

   * - r05
     - ef4efab, make signoff from a clean checkout
     - GDS, whole sign-off
     - -0.361
     - -1.866
     - -0.0016
     - 0
     - 439,098
     - 67,400 final
     - 1,079,546
     - 58.4%

   * - r06
     - c7019f8 ECO on r05's routing, sign-off of fa5e366
     - GDS, whole sign-off
     - -0.361
     - -1.285
     - +0.031
     - 0
     - 437,747
     - 67,427 final
     - 1,079,884
     - 58.4%
   * - r07
     - d0b86f0 ECO round on r06
     - GDS, slack, electrical and clocks only
     - +0.050
     - 0
     - +0.034
     - 0
     - not run
     - not recorded
     - not recorded
     - not recorded

   * - r08b
     - 0d3914b, fenced slice strips (trial)
     - global route, stopped
     - -5.651 before repair
     - -396.2 before repair
     - -1.760 before repair
     - 0 after 72 extra passes
     - not run
     - not recorded
     - not recorded
     - 54.5% placed
   * - r09
     - 451e6a5, make signoff from a clean checkout
     - GDS, whole sign-off
     - +0.170
     - 0
     - +0.031
     - 0
     - 0
     - 71,768 final
     - 1,158,723
     - 61.6%
   * - r10
     - b571458, make signoff from a clean checkout
     - ECO, stopped in its first round for r11
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not run
     - not recorded
     - not recorded
     - not recorded
   * - r11
     - 59fc485, make signoff from a clean checkout
     - GDS, whole sign-off
     - +0.129
     - 0
     - +0.039
     - 0
     - 0
     - 72,088 final
     - 1,162,985
     - 61.7%
   * - r12
     - fe107ae (release 1.0), make signoff from a clean checkout
     - GDS, whole sign-off
     - +0.129
     - 0
     - +0.039
     - 0
     - 0
     - 72,088 final
     - 1,162,985
     - 61.7%
   * - r13
     - working tree of 327bc0a with ae4a389's skew step, spare cells and
       metal revision, development run of 1.1
     - GDS, whole sign-off
     - +0.116
     - 0
     - +0.041
     - 0
     - 0
     - 72,442 final
     - 1,165,175
     - 61.8%
   * - r14
     - 4f74e40, make signoff from a clean checkout; stopped in routing for
       the power check's fix
     - routing
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - r15
     - d7bbf8a (release 1.1), make signoff from a clean checkout beside
       the lock; the same chip as r13
     - GDS, whole sign-off
     - +0.116
     - 0
     - +0.041
     - 0
     - 0
     - 72,442 final
     - 1,165,175
     - 61.8%
   * - r16
     - 720cd89 but placement, the development run of 1.2 from r15's
       placement (data slew held there too, as in trial c6)
     - GDS, whole sign-off
     - +0.522
     - 0
     - +0.042
     - 0
     - 0
     - 71,548 final
     - 1,085,918
     - 58.7%
   * - r17
     - 2a2f341, make signoff from a clean checkout beside the lock; the
       first release run of 1.2
     - GDS, whole sign-off
     - +0.552
     - 0
     - +0.044
     - 0
     - 0
     - 71,530 final
     - 1,085,699
     - 58.7%
   * - r18
     - 6cd326f, make signoff from a clean checkout; its tree step ended by
       a stray stop and built again by the views step, so a development run
     - GDS, no sign-off run
     - not run
     - not run
     - not run
     - 0
     - not run
     - not counted
     - not counted
     - not counted
   * - r19
     - c10fdf7, make signoff from a clean checkout beside the lock; the
       release run of 1.2
     - GDS, whole sign-off
     - +0.511
     - 0
     - +0.066
     - 0
     - 0
     - 71,540 final
     - 1,085,476
     - 58.7%
   * - r20
     - working tree of 931bb0e, CHIP=stylus_b8 (eight bins), then the tree
       stage in a copy
     - clock tree (stopped in its repair)
     - -3.664
     - -4.377
     - not run
     - 0
     - not run
     - 78,391 placed
     - 1,151,930
     - 54.7%
   * - r21
     - 1c1bb58, make CHIP=stylus_b8 signoff from a clean checkout beside
       the lock; the derivative's first full pass
     - GDS, whole sign-off (FAIL: four SRAM pin slews)
     - +0.107
     - 0
     - +0.032
     - 0
     - 0
     - 84,604 final
     - 1,279,284
     - 58.9%
   * - r22
     - 1c1bb58, make signoff of the stylus chip from a clean checkout beside
       the lock, beside r21
     - GDS, whole sign-off
     - +0.521
     - 0
     - +0.053
     - 0
     - 0
     - 71,532 final
     - 1,088,125
     - 58.8%
   * - r23
     - 24e5d04's working tree on r21's placement, CHIP=stylus_b8
     - global route
     - +0.317 (estimate)
     - not read
     - +0.038 (estimate)
     - 0
     - not run
     - not counted
     - not counted
     - not read
   * - r24
     - 009d889, make CHIP=stylus_b8 signoff from a clean checkout, stopped at
       global route (EST-0104); resumed on 85a8b76 from the tree stage
     - GDS, whole sign-off (OPEN, the two pending rows; see its record)
     - +0.122
     - 0
     - +0.042
     - 0
     - 0
     - 84,175 final
     - 1,298,758
     - 59.5%
   * - r25
     - 009d889, make signoff of the stylus chip from a clean checkout beside
       r24, stopped at global route (EST-0104); resumed on 85a8b76 from the
       tree stage
     - GDS, whole sign-off (OPEN, the two pending rows)
     - +0.452
     - 0
     - +0.048
     - 0
     - 0
     - 71,756 final
     - 1,116,500
     - 59.9%
   * - r26
     - b36177e from global route, CHIP=stylus_b8, on r24's tree-stage database
     - GDS, whole sign-off (OPEN, the two pending rows)
     - +0.338
     - 0
     - +0.061
     - 0
     - 0
     - 84,212 final
     - 1,299,100
     - 59.5%
   * - r27
     - b36177e from global route, stylus chip, on r25's tree-stage database
     - GDS, whole sign-off (OPEN, the two pending rows)
     - +0.355
     - 0
     - +0.063
     - 0
     - 0
     - 71,751 final
     - 1,116,464
     - 59.9%
   * - r28
     - 6d357fb from global route, stylus chip, on r25's tree-stage database
     - GDS, whole sign-off (OPEN, the two pending rows)
     - +0.342
     - 0
     - +0.062
     - 0
     - 0
     - 71,719 final
     - 1,116,001
     - 59.9%
   * - r29
     - 6b6c6ff from the tree stage, stylus chip, on r25's placement
     - GDS, whole sign-off (OPEN, the two pending rows)
     - +0.573
     - 0
     - +0.068
     - 0
     - 0
     - 71,680 final
     - 1,091,026
     - 58.9%
   * - r30
     - 6b6c6ff from the tree stage, CHIP=stylus_b8, on r24's placement
     - global route
     - +0.334 (estimate)
     - 0
     - +0.051 (estimate)
     - 0
     - not run
     - not counted
     - not counted
     - not read
   * - r31
     - e168838 from global route, stylus chip, on r29's tree-stage database
     - GDS, whole sign-off (OPEN, the two pending rows)
     - +0.581
     - 0
     - +0.063
     - 0
     - 0
     - 71,978 final
     - 1,093,105
     - 59.0%
   * - r32
     - c92e8e6, CHIP=stylus_b8, release run from an empty build folder
     - GDS, whole sign-off (OPEN, the two pending rows)
     - +0.299
     - 0
     - +0.047
     - 0
     - 0
     - 84,748 final
     - 1,276,828
     - 58.8%
   * - r33
     - c92e8e6, stylus chip, release run from an empty build folder
     - GDS, whole sign-off (OPEN, the two pending rows)
     - +0.581
     - 0
     - +0.063
     - 0
     - 0
     - 71,978 final
     - 1,093,105
     - 59.0%
   * - r34
     - 900ca34 from the ECO, CHIP=stylus_b8, on r32's routed database
     - GDS, whole sign-off (OPEN, the two pending rows)
     - +0.348
     - 0
     - +0.047
     - 0
     - 0
     - 84,746 final
     - 1,276,819
     - 58.8%
   * - r35
     - 900ca34 from the ECO, stylus chip, on r33's routed database
     - GDS, whole sign-off (OPEN, the two pending rows)
     - +0.581
     - 0
     - +0.063
     - 0
     - 0
     - 71,978 final
     - 1,093,105
     - 59.0%
   * - r36
     - 63727f9, derivative, release run from an empty build folder
     - GDS, whole sign-off (OPEN, the three pending rows with size)
     - +0.455
     - 0
     - +0.066
     - 0
     - 0
     - 84,679 final
     - 1,276,459
     - 58.8%
   * - r37
     - 63727f9, stylus chip, release run from an empty build folder
     - GDS, whole sign-off (OPEN, the three pending rows with size)
     - +0.605
     - 0
     - +0.062
     - 0
     - 0
     - 72,192 final
     - 1,097,832
     - 59.2%
   * - r38
     - b409a60, stylus chip, clock trees of a0e7f21 kept
     - GDS, whole sign-off (OPEN, the three pending rows with size); the
       strict antenna check on the GDS failed (219.3 against 200)
     - +0.351
     - 0
     - +0.046
     - 0
     - 0
     - not read
     - not read
     - not read
   * - r39
     - b409a60, derivative, clock trees of a0e7f21 kept
     - GDS, whole sign-off (OPEN, the three pending rows with size)
     - +0.379
     - 0
     - +0.066
     - 0
     - 0
     - not read
     - not read
     - not read
   * - r40
     - 71dd3a2, stylus chip, r38's stages up to the ECO kept
     - GDS, whole sign-off (OPEN, the three pending rows with size)
     - +0.376
     - 0
     - +0.046
     - 0
     - 0
     - 74,740 placed
     - 1,111,766
     - 59.7%

Records: ``r01_eight_bins.rst``, ``r02_six_bins.rst``,
``r03_first_routed.rst``, ``r04_folded_booth.rst``, ``r05_make_signoff.rst``, ``r06_eco_margins.rst``
(r06 and r07), ``r08_corners_and_fences.rst`` (r08 to r08c), ``r09_make_signoff.rst``,
``r11_make_signoff.rst`` (r10 and r11), ``r12_release.rst``, ``r13_spares.rst``,
the metal-only ECO trial on r13's chip, ``r13_metal_eco_trial.rst``,
``r15_release.rst`` (r14 and r15), the metal-only ECO trials on r15's
chip, ``r15_metal_eco_trial.rst``, the clock tree's trials and development
run of 1.2, ``r16_clock_tree.rst``, 1.2's first release run,
``r17_release.rst``, and its release run with the three attempts at the
clock tree, ``r19_release.rst`` (r18 and r19). The eight-bin derivative's
development run is ``r20_derivative_dev.rst``, its first full pass
``r21_derivative_first.rst``, the stylus chip's run beside it
``r22_stylus_rerun.rst``, the derivative's second tree attempt
``r23_tree_balance_dev.rst``, and the third attempt on both chips,
``r24_derivative_attempt3.rst`` and ``r25_stylus_attempt3.rst``. r26 and r27,
with the SRAMs' clocks held out of the delays, are ``r26_attempt4.rst``, and
r28 to r31, with repeaters on long tree branches, the narrower sizing of
placement buffers and the leaf balance at 0.15 ns, ``r28_long_branches.rst``.
The release runs of c92e8e6 on both chips, r32 and r33, and r34 and r35,
the ECO again on their routed chips with the SRAM clock pins' setup
uncertainty, are ``r32_release.rst``.
The release runs of 63727f9 on both chips, r36 and r37, which carry the
tracking rule and ``STATUS.running`` repairs and the planned size of 32,000
cells, are ``r36_release.rst``. r38 and r39, with antenna diodes at the
SRAMs and the antenna check on the GDS, are ``r38_antennas.rst``, and r40,
with the diode joins at the SRAM inputs, ``r40_joins.rst``.
