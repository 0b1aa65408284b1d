r15 trials: metal-only ECOs on release 1.1's chip
==================================================

The trials try the metal-only ECO stage on a copy of the finished chip of
r15, the release run of 1.1 (``runs/r15_release.rst``). They are trials:
they change nothing that ships. The copy's files have these SHA-256
prefixes; ``final.odb``, ``final.v`` and ``final.def`` are those of r13, and
the GDS equals r13's record for record but for 322 date stamps.

.. code-block:: text

   6f70ada3e1a26bed  final.odb
   50c3e9a6409c2a40  final.gds
   38e6a5529716e14a  final.v
   e6802e20bed8d1ea  final.def
   bae76e8914b55ab4  synth_tied.v

The stage ran as committed in d7bbf8a, on 4 threads, beside the end of
r15's sign-off. Three edit lists were tried:

.. list-table::
   :header-rows: 1

   * - edit list
     - edits
     - effect
   * - ``tests/cases/metal_eco_trial.txt``
     - revision bit 1 from ``g_bit[1].u_low`` to ``g_bit[1].u_high``;
       ``spare_55_inv_0`` and ``spare_55_inv_1`` between the TAP's
       ``bypass_reg`` and the inverter ``u_tap/_399_`` that it drives
     - the IDCODE version reads 3; BYPASS unchanged through two inversions
   * - ``tests/cases/metal_eco_trial_moved_cell.txt``
     - the same, with ``spare_55_nand_0`` moved 1.92 um west by the stage's
       test-only switch
     - must fail the frozen check
   * - ``tests/cases/metal_eco_trial_flop.txt``
     - ``spare_19_flop`` takes its clock from the free-running leaf
       ``clknet_leaf_372_core_clk_pad_regs`` (23 um away, four registers
       and a dummy load), its reset from the bin 2 reset branch that those
       registers use (net7991) and its data from
       ``u_mixer.g_part[0].one_reg``'s output; its output stays open and
       its scan pins stay on the tie
     - none: a spare flop in use, clocked and reset, that drives nothing

::

   make metal-eco ECO_START=START/final.odb ECO_EDITS=tests/cases/metal_eco_trial.txt ECO_OUT=build/eco15/trial
   make metal-eco ECO_START=START/final.odb ECO_EDITS=tests/cases/metal_eco_trial_flop.txt ECO_OUT=build/eco15/flop
   signoff run signoff/stylus_metal_eco.toml --only frozen -D start=START -D eco=build/eco15/trial \
     --out build/signoff/frozen15_trial
   make metal-eco-checks ECO_START=START/final.odb ECO_EDITS=tests/cases/metal_eco_trial.txt \
     ECO_OUT=build/eco15/trial ECO_FLIPS=1

and the same for the others; the moved-cell case ran ``flow/metal_eco.tcl``
directly, as its edit list says.

The stage
---------

.. code-block:: text

   trial: nets rerouted 5 (u_tap/revision[1], u_tap/bypass_reg, spare_55_tie_2_net,
          metal_eco_net_1, metal_eco_net_2), nets with moved wires 5 of 71344,
          untouched nets with moved wires 0, router violations 0, antenna violations 0,
          instances changed 0, base layers compared 20, equal to the start   (17 min)
   flop:  nets rerouted 4 (spare_19_tie_0_net, clknet_leaf_372_core_clk_pad_regs,
          u_core/u_bin[2]/net7991, u_core/u_bin[2]/operand[0]), nets with moved wires 4,
          untouched 0, router violations 0, antenna violations 0, instances changed 0,
          base layers equal to the start   (14 min)
   moved: metal_eco: TEST ONLY, spare_55_nand_0 moved to 2059200 1810620
          Activ, GatPoly, Cont, pSD and NWell differ within (2059.5, 1811.0) to
          (2063.0, 1814.0) um; base layers differ from the start's GDS   (18 min)

The trial's report is the same as on r13's chip.

Frozen check
------------

.. code-block:: text

   trial  PASS  frozen  3 of 3 items passed   base_layers, pins, outline: 0 changes
          figures: cells_added=1 cells_removed=1 cells_resized=0 cells_moved=0 nets_rerouted=277
   flop   PASS  frozen  3 of 3 items passed
          figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=276
   moved  FAIL  frozen  2 of 3 items passed
          fail base_layers: 2 changes: spare_55_nand_0 (sg13g2_nand2_1 gone from
          2061.12 1810.62 MX), spare_55_nand_0 (sg13g2_nand2_1 new at 2059.2 1810.62 MX)
          figures: cells_added=1 cells_removed=1 cells_resized=0 cells_moved=1 nets_rerouted=278

The flop trial, which moves no revision tie, shows no cell added or removed,
which supports reading the trial's ``cells_added=1 cells_removed=1`` as the
two ties of bit 1, one of which has no connected pin before the edit and the
other none after it. ``nets_rerouted`` counts clock nets whose rule flags the
database writes back differently, as on r12's and r13's trials; the stage's
own comparison, which ignores those flags, found only the touched nets moved.

Own checks on the results
-------------------------

``make metal-eco-checks`` ran our own checks on each result: 8 of 8 passed
on both.

.. code-block:: text

   trial (ECO_FLIPS=1):
   GATE IDCODE 35354001 after trst_n, 35354001 with the IDCODE instruction,
   expected 35354001 (BSDL 15354001, version bits 0010 moved)
   GATE BYPASS 11 codes, 24 bits through each twice
   GATE PASS: IDCODE, BYPASS, BIST, SAMPLE and EXTEST
   GATE IDCODE 15354001 ... (the test's own copy, bit 1 moved back)
   CLOCK PASS slow core_clk: 7042 registers, skew 0.642 ns, budget 0.750 ns
   POWER PASS: pen workload 98.785 mW, BIST 81.090 mW
   flop:
   GATE PASS: IDCODE, BYPASS, BIST, SAMPLE and EXTEST
   CLOCK PASS slow core_clk: 7043 registers, insertion 2.852 to 3.494 ns, skew 0.642 ns
   CLOCK PASS fast core_clk: 7043 registers, insertion 1.263 to 1.716 ns, skew 0.454 ns
   POWER PASS: pen workload 98.794 mW, BIST 81.097 mW

The four-state simulation, utilization, TopMetal2 spacing and pin map
checks passed on both as well. BYPASS now runs through the two spare
inverters of the trial under all eleven of its codes. The used spare flop
is the 7,043rd ``core_clk`` register and arrives inside the existing spread.

Sign-off on the results
-----------------------

Both results went through the sign-off's structure, equivalence, antenna,
placement, parasitics, electrical, corners, slack, routing, LVS, clocks and
DRC checks, in the ECO's configuration and its own ``--out``, on 4 threads
each (44 and 56 minutes)::

   signoff run signoff/stylus_metal_eco.toml --only structure,equiv,antenna,placement,\
     parasitics,electrical,corners,slack,routing,lvs,clocks,drc \
     -D start=START -D eco=build/eco15/trial -j 4 --out build/signoff/eco15_trial

.. list-table::
   :header-rows: 1

   * - check
     - trial
     - flop
   * - slack (99 items), corners, parasitics
     - pass; setup +0.116 ns, hold +0.041 ns
     - pass; setup +0.116 ns, hold +0.041 ns
   * - clocks (49 items: trees, port skew, clock slew)
     - pass
     - pass
   * - LVS, DRC, antenna, structure, placement
     - pass (LVS 27 of 27, DRC 3 of 3)
     - pass (LVS 27 of 27, DRC 3 of 3)
   * - routing
     - open on the ``tool:`` row only
     - open on the ``tool:`` row only
   * - electrical
     - open on the 15 pad capacitance items only
     - open on the 15 pad capacitance items only
   * - equiv
     - FAIL: ``1 of 7329 registers' next states differ from the synthesised
       netlist: u_tap.idcode_reg_reg[29]``
     - pass (6 of 6)

The trial's equivalence fails on version bit 1 (IDCODE bit 29) alone, as it
must: ``[files] synth`` is still 1.1's netlist. As a try of what a revision
needs, the RTL was synthesized again in a scratch copy of d7bbf8a with
``tap``'s ``REVISION`` set to 3 (56 s); that netlist differs from 1.1's
in the one input of bit 1's capture, from the tie-high net instead of the
tie-low one. With it as ``synth`` (``-D start`` on a folder holding it),
``--only equiv`` passed 6 of 6 on the trial. The patched RTL, BSDL and
bench and the make targets that apply them are not written.

The used spare flop passed equivalence with no entry, since it drives
nothing. The sign-off's clock checks counted it among the tree's sinks:
7,344 clock pins against the release's 7,343, and the clock slew check
7,336 register clock pins against 7,335, with the worst still 130.71 ps.

What the trials do not show
---------------------------

- The spare flop was not spliced into a scan chain, so its capture in test
  comes from no pattern; the splice and the new test pin map are not
  written by the stage yet.
- The flop used a free-running leaf 23 um away. A leaf behind a clock gate,
  or one 365 um away as in the north-west of the core, was not tried.
- No revision's patched RTL, BSDL or synthesized netlist exists, so the
  trial's function change (version 3) was judged only by the gate-level
  test; the sign-off's equivalence compares with 1.1's RTL.
- The hand-off views and the scan shift simulation were not run on either
  result.
- None of the trials' outputs is kept.
