r08: sign-off parasitics in the flow, and fenced slice strips
==========================================================

Correlation
-----------

r05 to r07 closed setup in the ECO with a 0.45 ns margin, because the flow
timed both corners on one nominal SPEF while the sign-off extracts with other
via resistance and scales the capacitance per corner. We timed r07's finished
chip (``probe/r07/final.odb``, the chip that the r07 sign-off judged) in one
OpenROAD session with both corners, once on the ECO's own nominal SPEF and
once extracted as the sign-off does it (the LEF's 20 ohms a via cut where the
platform's ``setRC.tcl`` leaves 2, then capacitance times 1.12 at the slow
corner and 0.88 at the fast one). The second column is what every stage of the
flow now does (``set_kit_rc`` and ``extract_corners``, commit 0d3914b).

.. list-table::
   :header-rows: 1

   * - r07's chip
     - nominal SPEF
     - per-corner extraction
     - sign-off r07
   * - func setup, slow (ns)
     - +0.45
     - +0.050
     - +0.050
   * - func hold, fast (ns)
     - +0.05
     - +0.058
     - +0.058
   * - shift hold, fast (ns)
     - not run
     - +0.034
     - +0.034
   * - capture hold, fast (ns)
     - not run
     - +0.044
     - +0.044
   * - shift setup, slow (ns)
     - not run
     - +1.326
     - +1.326
   * - pins over their slew limit, slow
     - none listed
     - 25, worst ``u_core/fanout15041/A`` 2.78 ns
     - 25, worst ``u_core/fanout15041/A`` 2.78 ns

The bist and tap modes were timed too and gave the functional mode's figures,
as in the sign-off. The remaining difference is under 2 ps, so the ECO's
margins are now 0.05 ns for setup and 0.04 ns for hold. They stand for the
nets that the ECO changes, which it times on their global routes until they
are routed again, and not for any difference in the extraction.

Fenced strips
-------------

The first placement with these parasitics also fenced each bin pair's cells
into the strip between its macros (exclusive regions for global placement,
taken off afterwards), to keep bin 3's cells out from behind its macro. Three
attempts were run in ``build/r08``, ``build/r08b`` and ``build/r08c`` on the
files of 0d3914b, with synthesis taken from r06's clone (same RTL and script).

* The placer counted the notch's placement blockage as fixed area inside
  every fence (``Fixed instances area: 511998 um^2`` in a 269,844 um2 region,
  GPL-0302), which left no room in the strips. The blockage is lifted while
  the placer runs.
* The placer then stopped on a failed assertion in the timer
  (``Assertion '__n < this->size()' failed`` in
  ``sta::RequiredCmp::requiredsSave``, called from
  ``rsz::Rebuffer::fullyRebuffer``) in its second timing-driven pass. With
  only the last pass kept (r08b) it finished. With every pass virtual (r08)
  the placement had no repair, and setup after placement was -9.07 ns. The
  same stop came later without fences too, on the first placement of r09's
  files: over eight runs the second pass stopped five times, the first pass
  never, and a single kept pass at 25% overflow placed r09's netlist. That is
  what the flow does now (451e6a5).
* r08b placed every bin in its strip, and setup after placement was -2.23 ns
  (baseline noise floor). But the global routes were 5.08 m long against
  4.28 m for r05's unfenced placement, 19% more. The bins' own nets grew by
  136 mm and the host's and solver's by 65 and 49 mm, since the fenced strips
  pushed them aside. After the clock tree, global routing needed 72 extra
  passes. The overflow sat in the channel between the two columns at the
  elbow, which is the only way north for the south-west strips besides the
  west edge, and along bin 4's pin row. Setup after the global route was
  -5.65 ns, on the reset tree with its detours, and the stage stopped.
* r08c kept the channel free with a soft blockage and ended the left fences
  at the macros. The placer counted that blockage inside every fence too, and
  stopped on the same assertion.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (no fences)
     - r08b (fenced strips)
   * - global-route wire length at placement
     - 4,278,592 um
     - 5,081,104 um
   * - extra passes of the global router, placement / after the tree
     - 7 / 7
     - 22 / 72
   * - setup after placement, worst unit (ns)
     - +0.56 (solver)
     - -2.23 (baseline)
   * - setup after the global route (ns)
     - +0.064 after repair
     - -5.65 before repair, stopped
   * - clock-gate copies, widest leaf
     - 80, 795 um (r07's chip)
     - 473, 268 um

The fences were dropped (2bf8007). The clock gates that the free placement
leaves with distant registers are split at 200 um in the clock-tree stage,
which gave r08b's narrow leaves on its own: every gate part's registers lie
within 200 um, whatever the placement.

Not run: r08 to r08c stopped at placement or global routing, so no routed
chip, sign-off or own check came from them.
