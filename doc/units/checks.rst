Project checks
--------------

The ``signoff`` command judges timing, DRC, LVS, IR drop, power,
equivalence, the bench on the netlists and more. A few targets of the
specification lie outside what it measures, and short scripts of our own
cover them. They run from ``signoff/checks.mk`` on the final netlist,
database and GDS (make variables ``FINAL_NETLIST``, ``FINAL_DB`` and
``FINAL_GDS``, by default the finishing stage's files in ``build/flow``), and
``make checks`` runs them all with a count at the end. The scan shift
simulation and the chain balance are checked by ``tests/scan/run.sh`` (back
end section).

Each script prints one line that starts with its name and PASS or FAIL, and
exits with an error when it fails. A missing tool or input file, a build
error, a line it cannot read, a crash or a time-out (25 minutes, 90 for the
antenna check on the GDS) is a failure too.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - target
     - script
     - fails when
   * - ``check-fourstate-rtl``, ``check-fourstate``
     - ``tests/fourstate/run.sh``
     - a control output or its enable is X, or Z while enabled, after reset,
       or an assertion of the RTL fails
   * - ``check-gate``
     - ``tests/gate/run.sh``
     - the IDCODE does not read the BSDL's value after ``trst_n`` or with the
       IDCODE instruction, a copy of the netlist with version bit 1 moved to
       its other revision tie does not read exactly that bit inverted, the
       one-bit bypass register under any of the BSDL's eleven BYPASS codes
       does not capture 0 and then give TDI back one TCK later, BIST
       through the TAP pins does not read done and all pass bits, or
       SAMPLE/PRELOAD or EXTEST disagrees with the BSDL
   * - ``check-utilization``
     - ``signoff/checks/utilization.tcl``
     - the core outline has changed, or a cell lies in the notch
   * - ``check-clocks-slow``, ``check-clocks-fast``
     - ``signoff/checks/clock_tree.tcl``
     - a clock's registers spread by more than its skew budget
   * - ``check-sram-hold``
     - ``signoff/checks/sram_hold.tcl``
     - an SRAM input keeps less than 0.10 ns of hold at the fast corner in
       func, bist or tap, with parasitics extracted as the sign-off does,
       or no input has a hold check. Added after r17's run, and run by hand
       on its chip (0.110 ns in each mode); with a limit of 0.20 ns it
       failed there on ``A_DIN[35]`` of the baseline SRAM
   * - ``check-topmetal2``
     - ``signoff/checks/topmetal2_spacing.py``
     - two TopMetal2 shapes break the kit's TM2.bR
   * - ``check-antenna-gds``
     - ``signoff/checks/antenna_gds.py``
     - a gate of the final GDS, those inside the SRAMs included, is over the
       kit's cumulative antenna limit (200 for metal, 20 for vias) with only
       the diodes that join it on that layer or a lower one counted, or the
       kit's deck no longer has the lines that the strict copy changes
   * - ``check-antenna-cases``
     - ``tests/antenna/run.sh``
     - the antenna check does not fail on the two small layouts of
       ``tests/cases/antenna_layouts.py`` that break the limit, or does
       not pass the one that keeps it; or the routing stages' check of the
       SRAM inputs (``flow/antenna_joins.py``) does not list the input of
       ``tests/cases/antenna_joins_late_join.def``, lists the one of
       ``antenna_joins_early_join.def``, or gives a verdict on
       ``antenna_joins_unreadable.def`` (in ``make ci``)
   * - ``check-power``
     - ``tests/gate/power.sh``
     - the sign-off's ``[power]`` workload, from the configuration or the
       file that it includes, is not the heavier of the pen workload and
       BIST on all macros

The constraints set no ``set_max_transition -clock_path``, so there is no
script for the slew on the clock trees, and the sign-off's electrical check
holds them to Liberty's limits.

Four-state simulation
~~~~~~~~~~~~~~~~~~~~~

``tests/fourstate/fourstate_tb.sv`` runs in Icarus on the RTL and on the final
netlist, with the kit's SRAM models (``FUNCTIONAL``), pad models and cell
models. ``tests/fourstate/run.sh`` reads the RTL files and the defines from the
design file in ``DESIGN_JSON`` (``design.json`` by default, the chip's own
design file under ``make``), so the derivative's RTL is simulated at eight
bins. It drives every input to a known level, pulls the GPIO lines low as
the board does, pulls ``rst_n`` and ``trst_n`` low with an edge, releases
them about 200 ns later and then runs 1,000 ``core_clk`` cycles. The clocks start
only once the resets are low. On every falling edge of ``core_clk`` it reads
the ten control outputs (``afe_ctl_clk``, ``afe_ctl_data``,
``afe_ctl_strobe``, ``spi_miso``, ``host_irq``, ``gpio[3:0]``, ``tdo``). For
the tristate pads it reads the enable and the driven value at the pad cell's
pins, because at the pin an undriven net looks the same as a disabled pad.

The kit's flip-flop models switch with no delay. In Icarus a flop a few
zero-delay clock buffers deeper in the tree then samples its neighbour's new
value. ``tests/gate/cell_models.sh`` therefore writes a copy of the cell
models in which the state primitive of every flip-flop has a delay of
100 ps. The same copy lets the primitives read the cell pins instead of the
copies that ``$setuphold`` delays, since Icarus 12 leaves those undriven and
every flop then reads X. Both Icarus 12 and 13 give the same results with it.

Test through the TAP pins
~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/gate/gate_tb.sv`` works only through the pins of the final netlist.
``tests/gate/bsdl_table.py`` reads the BSDL first and gives the bench the
boundary register (cell, port, function, control cell and its disable value),
the opcodes, the capture value of the instruction register, the length of the
BIST status register and the compliance pattern. A BSDL entry that it cannot
read stops the check. After the IDCODE, the bench runs four parts.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - part
     - what is checked
   * - BYPASS
     - Under each of the eleven codes that the BSDL lists for BYPASS, two
       scans of 24 random bits, each ending on a 1, with TDI held at 1
       outside Shift-DR. The first bit out must be 0, the value captured in
       Capture-DR, and every later bit the TDI bit of one TCK before.
   * - BIST
     - The BIST instruction is loaded with ``core_clk`` at 7.5 ns, the TAP
       stays in Run-Test/Idle for 400 TCK cycles and the status is scanned
       out. Done and every pass bit must be 1, and a marker shifted in behind
       the status must come out right after the BSDL's length.
   * - SAMPLE
     - Twice, the host writes ``GPIO`` over SPI so that the core drives two
       GPIO pins (and ``spi_miso`` once), the clocks stop and every other
       input takes a random level. Each input and observe-only cell must
       capture its pin, each output cell the level that its enabled pin
       shows, and each control cell whether the core drives its pin.
   * - EXTEST
     - After a preload of zeros, 85 patterns (a walking one, a walking zero
       and eight random patterns) are scanned in. After each update every
       output pin must show its cell's value, or be high impedance where its
       control cell disables it. The bench then drives the inputs from the
       same pattern, and the next scan must capture them in the BSDL's order.

Every instruction load also checks that Capture-IR gives the BSDL's value.

Layout measurements
~~~~~~~~~~~~~~~~~~~

``utilization.tcl`` counts the standard cells (fillers left out) and the
macros of the final database over the L-shaped core, which is the core box
less the notch. It fails if the core is no longer the floorplan's, if a cell
is unplaced or if one lies in the notch. The 52% target applies at the
floorplan, and within 3 points after placement, which the placed-design check
holds. The clock trees and hold repair come later, so the final figure is
printed without a limit.

``clock_tree.tcl`` reads the final database at one corner (slow or fast), the
functional mode's constraints with the built tree, and parasitics that it
extracts from the routed wires with the platform's nominal rules. For each of
``core_clk``, ``afe_clk`` and ``tck`` it takes the arrival of the rising edge
at every register's clock pin, counted from the source edge that caused it,
so the boundary register's update stage on the inverted TCK counts from the
falling edge. It prints the earliest, latest and mean insertion delay and the
skew. The specification gives no figure for the trees, so we hold each
clock's registers to a skew of 10% of its period (0.75 ns for ``core_clk``,
1.5 ns for ``afe_clk`` and 10 ns for ``tck``). The SRAM clock pins are
printed apart and not held to it, because they are clocked about 0.5 ns
early on purpose (back end section).

``topmetal2_spacing.py`` reads the final GDS with KLayout and merges all
TopMetal2 drawing and fill, so the core ring, the straps, the pad cells and
the bond pads are all included. It keeps the parts of lines wider than 5 um
and reports every edge that faces one of them closer than 5 um over a
projected run of more than 50 um, which is the kit's TM2.bR. We measure with
shielding off. A wide line is in both layers of the check, and with KLayout's
default shielding, which the kit's deck keeps, its own edge hides a wide
neighbour, and two 6 um lines 3 um apart gave no marker in a trial.

Antennas on the GDS
~~~~~~~~~~~~~~~~~~~

The router's antenna check reads the SRAMs from their abstracts. These give
each input pin's gate area and the metal on the pin's own layer, but not the
wires inside the macro on other layers, so a net into an SRAM can break the
kit's cumulative rule in the GDS while the check passes it. The sign-off's
antenna check does not show such a net either.
The kit's KLayout antenna deck counts the macros' metal and gates, but it
takes a net with any diode or driver on it as protected, even where that
diode joins the gate only through a higher metal than the wire that
collects the charge.

``antenna_gds.py`` therefore writes a copy of the kit's deck into its work
folder at run time and changes three of its lines: the net-wide diode flag
is 0 for every net, so every gate is held to the limits without a diode
(Ant.b for metals, Ant.d for vias), and each layer's share of a gate's ratio
is 0 where a diode of more than 0.16 um2 is joined to the gate through that
layer or a lower one. A line of the kit's deck that is missing or found more
than once stops the check. KLayout then reads the final GDS with 8 threads,
which takes half an hour or more on the full chip, and the script reads
every marker of the report: it lists each gate with the first rule that it
breaks and its largest cumulative ratio, in the coordinates of the cell that
holds the gate, and fails on any marker. A report without the rules'
categories, or with a value that it cannot read, fails too. The limit is the
technology's 200 with no allowance.

The three small layouts of ``tests/cases/antenna_layouts.py`` each hold
one gate of 0.2 um2 with a 100 um Metal1 wire on its poly (a ratio of 500)
and a 1 um2 n-diffusion diode. The check fails the layout whose diode is not
connected and the one whose diode joins the wire only through Metal2, which
the kit's own deck passes, and passes the one whose diode joins on Metal1.
``make ci`` runs them.

The ``joins`` stage of the back end estimates the same ratios for the SRAM
inputs from the routed DEF before finishing, and buffers an input over 150
(back-end section). The same ``check-antenna-cases`` runs its script on
three small DEFs of one bin SRAM and one diode: it lists the input whose
diode the wires join only on Metal5, after 200 um of Metal3 (245.8), passes
the one whose diode joins on Metal2, and stops without a verdict on a DEF
with a via that no LEF defines. The estimate does not replace the check on
the GDS, which stays the measure.

Power of the two workloads
~~~~~~~~~~~~~~~~~~~~~~~~~~

The IR-drop target is set by the heavier of the sustained pen workload and
BIST on all macros, while the sign-off's power check runs only the workload
that ``signoff/stylus.toml`` names under ``[power]``. ``tests/gate/power.sh``
simulates both on the final netlist in Icarus with ``tests/gate/power_tb.sv``,
each for 3,593 ``core_clk`` cycles (26.9 us), which is one complete BIST
run. The pen workload streams the workload case from the first sweep of its
first contact window (window 2) and is dumped from its third sweep on. The
BIST activity is dumped from the BIST instruction's Update-IR on.
``tests/gate/vcd_activity.py`` turns each dump into a toggle rate and duty for
every net. ``signoff/checks/power_compare.tcl`` gives every pin of a net that
net's activity, extracts the parasitics and reports the power of each
activity at the typical corner.

The pen workload's dump holds the sample path alone. The baseline unit and
the solver work for about 1,500 cycles after each window's last sweep, beside
the next window's samples, and are left out, so the workload's true mean is
somewhat above the figure here. Since the pen workload is already the heavier,
that only widens the margin. Glitches are not counted, as the simulation has
no cell delays.

Results
~~~~~~~

The scripts were run on a routed layout with six bins from the back end's
first trial, before the flow's own final database existed. The figures are
therefore from development, and the sign-off run repeats them.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - check
     - result
     - run time
   * - four-state, RTL
     - 10 outputs known in 1,030 samples
     - 1 s
   * - four-state, netlist
     - 10 outputs known in 1,030 samples
     - 13 s
   * - TAP pins
     - BIST status 0x1FF (9 bits), SAMPLE 36 and 35 of 38 cells, EXTEST 85
       patterns, no mismatch
     - 30 s
   * - utilization
     - 59.3% over the L (70,089 cells, 1,101,560 um2, and 402,912 um2 of
       macros on 2,536,304 um2)
     - 10 s
   * - clock trees, slow
     - ``core_clk`` 2.106 to 2.844 ns (skew 0.738 ns), ``afe_clk`` 0.729 to
       1.049 ns (0.320 ns), ``tck`` 1.589 to 3.044 ns (1.455 ns)
     - 40 s
   * - clock trees, fast
     - ``core_clk`` 0.951 to 1.465 ns (skew 0.514 ns), ``afe_clk`` 0.324 to
       0.464 ns (0.140 ns), ``tck`` 0.724 to 1.789 ns (1.065 ns)
     - 40 s
   * - TopMetal2
     - no pair closer than 5 um, 283 wide shapes
     - 3 s
   * - power
     - pen workload 91.8 mW, BIST 74.0 mW, so ``test=workload`` is right
     - 4.5 min

The ``core_clk`` skew at the slow corner uses 98% of its budget. In later
runs it went over (r09: 0.941 ns) until the ECO gained its skew step (back
end unit); r11, ``make signoff`` of 59fc485, and r12, the release run on
fe107ae, passed every own check, both with 0.664 ns at the slow corner, and
their figures are in their run records. The power
figures split as follows.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - pen workload
     - BIST
   * - sequential
     - 20.8
     - 13.3
   * - combinational
     - 8.9
     - 3.7
   * - clock
     - 28.7
     - 25.7
   * - macros
     - 31.3
     - 29.1
   * - pads
     - 2.1
     - 2.1
   * - total
     - 91.8
     - 74.0

Each script was also seen to fail on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - bad input
     - outcome
   * - netlist with the reset of the ``afe_ctl_clk`` register tied high
     - four-state FAIL, ``afe_ctl_clk`` unknown from the first sample
   * - BSDL with cells 7 and 8 (``afe_data[1]`` and ``[2]``) swapped
     - TAP pins FAIL, 16 EXTEST mismatches on cells 7 and 8
   * - BSDL with cells 3 and 25 (``afe_ctl_strobe`` and ``host_irq``)
       swapped
     - TAP pins FAIL, 12 mismatches
   * - r13's final netlist with the bypass register's D taken straight
       from ``tdi``, so that it loads TDI in Capture-DR
     - TAP pins FAIL, 22 BYPASS mismatches (the first bit out is 1 under
       every code)
   * - r13's final netlist with version bit 1 moved to its tie-high cell,
       run without ``GATE_NETLIST_FLIPS``
     - TAP pins FAIL, IDCODE reads 35354001 where 15354001 is expected,
       twice; with ``GATE_NETLIST_FLIPS=1`` the same netlist passes
   * - netlist of eight bins against the BSDL of six
     - TAP pins FAIL, the status register is not 9 bits long
   * - database with one register moved into the notch
     - utilization FAIL, 1 cell in the notch
   * - database with one ``core_clk`` leaf buffer swapped for a delay cell
     - clock trees FAIL, ``core_clk`` skew 1.081 ns at the slow corner
   * - GDS with one TopMetal2 strap moved 2 um towards its partner
     - TopMetal2 FAIL, one place 3 um apart over 1,088 um
   * - configuration with ``[power]`` workload ``test=bist``
     - power FAIL, the pen workload is the heavier
   * - configuration with no ``[power]`` table that includes a file that is
       not there, and one that includes nothing
     - power FAIL, the included file cannot be read, and no ``[power]``
       workload
   * - database without routed wires, netlist cut short, BSDL that is not
       one, no ``iverilog`` on the path
     - FAIL with the cause
