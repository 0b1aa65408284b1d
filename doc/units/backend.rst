Back end
--------

The back end takes the globally placed chip to a routed layout with seal ring
and fill. The scan chains are stitched first, because their order follows the
placement, and the flow's detailed placement then legalizes the new cells.
After that come the clock trees, global and detailed routing, the ECO, the
diode joins at the SRAM inputs, and the finishing stage that writes the database, the netlist and the GDS. Every stage
reads the checkpoint of the one before and writes its own, so a change is
rerun from the stage that it touches.

.. list-table::
   :header-rows: 1

   * - stage
     - reads
     - writes
   * - scan chains
     - ``global.odb``
     - ``scan.odb``, ``reports/scan_chains.txt``, ``reports/scan_order.txt``
   * - clock trees
     - ``place.odb``
     - ``cts.odb``
   * - global route
     - ``cts.odb``
     - ``groute.odb``
   * - detailed route
     - ``groute.odb``
     - ``route.odb``
   * - ECO
     - ``route.odb``, ``route.spef``
     - ``eco.odb``, ``eco.spef``
   * - diode joins
     - ``eco.odb``
     - ``joins.odb``, ``reports/antenna_joins_N.txt``
   * - finishing
     - ``joins.odb``
     - ``final.odb``, ``final.def``, ``final.v``, ``final.gds``

Scan chains
~~~~~~~~~~~

Synthesis maps every flop to ``sg13g2_sdfrbpq_1`` and leaves ``SCE`` and
``SCD`` open. The stitch script finds each scan flop's clock by tracing its
``CLK`` pin back through buffers, clock gates and the clock pad to a port. The
flops of ``core_clk`` and ``afe_clk`` go on the chains, and the 143 flops of
``tck`` (TAP and boundary register) stay off them with ``SCE`` and ``SCD`` on a
tie-low cell of their own. A flop on any other clock, or on a falling edge of a
scan clock, stops the script, since the chains have no rule for it.

With six bins the chains hold 7,185 flops, 1,197 or 1,198 on each chain
(r09), so the lengths differ by one flop, 0.08% against the specification's
2%. One load of the chains at the 25 MHz shift clock takes 1,198 x 40 ns =
47.9 us.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - flops
     - ``afe_clk`` flops at the head
   * - 0
     - ``afe_data[0]``
     - ``afe_ctl_clk``
     - 1,197
     - 23
   * - 1
     - ``afe_data[1]``
     - ``afe_ctl_data``
     - 1,198
     - 24
   * - 2
     - ``afe_data[2]``
     - ``afe_ctl_strobe``
     - 1,197
     - 24
   * - 3
     - ``afe_data[3]``
     - ``spi_miso``
     - 1,198
     - 24
   * - 4
     - ``afe_data[4]``
     - ``host_irq``
     - 1,197
     - 24
   * - 5
     - ``afe_data[5]``
     - ``gpio[0]``
     - 1,198
     - 24

The order follows the placement. The flops of each clock are sorted along
60 um bands across the core, west to east and back in turn, and each clock's
list is cut into six equal parts. Chain k takes the k-th part of the
``afe_clk`` flops and then the k-th part of the ``core_clk`` flops, sized so
that the totals come out equal. Every chain therefore starts in the AFE
receiver next to the west pads and changes clock exactly once.

We start every chain on an ``afe_clk`` flop for timing reasons. The scan
inputs are ``afe_data`` pins, and in the functional modes they arrive 11.5 ns
after the ``afe_clk`` edge. The kit's scan flop checks ``SCD`` whatever ``SCE``
holds, so a ``core_clk`` flop at the head would make that input a crossing
into ``core_clk``, which the 7.5 ns bound cannot meet (the first stitch missed
it by 6.7 ns). On an ``afe_clk`` flop the path is timed like the AFE bus
itself.

Where a chain changes clock, a lockup latch (``sg13g2_dllrq_1``) follows the
last ``afe_clk`` flop. It is clocked by that flop's clock net and is open while
the clock is low, so the first ``core_clk`` flop sees the bit half a shift
period (20 ns) after it was launched, whatever the skew between the two
trees. ``RESET_B`` is held high by a tie cell. The latch adds no shift cycle.

The first stage of a synchronizer (``meta_reg`` of ``sync_2ff``,
``stage1_reg`` of ``reset_sync``) is always followed on its chain by its own
second stage, so its output still reaches one flop only, and it never ends a
chain. Each chain's last flop drives the scan-out mux in place of the tie cell
``u_scan_tail_<i>``, which the script removes. Every scan flop's ``SCE`` and
every clock gate's ``SCE`` is on ``scan_en`` (``scan_mode`` AND the
``afe_frame`` pad), and the script stops if a clock gate is not. The
functional case analysis makes ``scan_en`` a constant, so the placement and
clock-tree repair lift it for their electrical repair, and the net ends up
behind a buffer tree instead of driving 7,300 pins.

``reports/scan_chains.txt`` gives each chain's length, lockup latches and the
wire between its flops (about 28 mm a chain, estimated from placement).
``reports/scan_order.txt`` lists every chain in shift order.

Scan shift simulation
~~~~~~~~~~~~~~~~~~~~~

``tests/scan/run.sh`` flushes a pattern through every chain of the final
netlist. The cells are simulated by Verilator from their Liberty functions,
converted by Yosys. The clock gate's Liberty describes it by a statetable,
which Yosys skips, so its model sits next to the bench. The bench resets the
TAP, loads SCAN (0100), raises ``test_mode`` and ``rst_n``, holds
``afe_frame`` high and pulses ``core_clk`` and ``afe_clk`` together at 40 ns.
It drives a random bit into every scan input in each cycle for three times the
longest chain, samples the six scan outputs just before each edge, and looks
for the delay at which each output repeats its input over the second half of
the run. That delay is the chain's length.

The script fails unless each chain carries the pattern at exactly the length
that the stitch script reported and the six lengths lie within 2% of each
other. It also reads the chain table of the test pin map
(``flow/test_pin_map.py``, from the stitch reports), checks at 32 points of
the run that every flop and lockup latch of the netlist holds the bit that
its place in that table implies, and pulses ``afe_clk`` and ``core_clk``
alone to check each flop's clock against the table. A missing tool, netlist or report, a build error and a time-out fail
too. On a netlist with one ``SCD`` tied low in chain 2 and one flop bypassed in
chain 4 it reported chain 2 as broken and chain 4 as 1,364 flops against
1,365, and failed.

Clock trees
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - notes
   * - ``core_clk``
     - about 7,070 flops, 8 SRAM clock nets, 90 clock gates
     - one tree from the east pad, every gate and SRAM on it
   * - ``afe_clk``
     - 149 flops, 8 clock gates
     - AFE receiver at the west edge
   * - ``tck``
     - 143 flops
     - TAP and boundary register, around three sides of the ring

Every register of ``core_clk`` and ``afe_clk`` gets its clock from a leaf
driver a few microns away, and the tree builder balances one tree per clock
down to the leaf drivers alone. The script ``flow/cts.tcl`` makes the leaf
drivers before the tree:

.. list-table::
   :header-rows: 1

   * - level
     - cell
     - what it drives
   * - trunk driver
     - ``sg13g2_buf_16`` at the core's edge in front of the clock pad
     - the wire to the tree's root, about 1.1 mm for ``core_clk``
   * - root and branches
     - ``sg13g2_buf_16``, one every 400 um of H-tree wire
     - the next branch level
   * - clusters
     - ``sg13g2_buf_8``
     - up to 8 leaf drivers or SRAM clock pins within 150 um
   * - leaf driver, gated
     - a copy of the register's ``sg13g2_slgcp_1``
     - up to 4 registers within 70 um (half perimeter)
   * - leaf driver, free
     - ``sg13g2_buf_1`` for up to 4 registers, ``sg13g2_buf_2`` for 5 to 8
     - up to 8 registers within 70 um

Each gate's registers, and each clock's free registers, are split into groups
by halving along the longer side into near-equal halves, each a whole number
of groups, until a group fits its count and its span. The first group keeps
the gate and every other group gets a copy at its centre, so a gate of 18
registers becomes groups of 3, 4, 3, 4 and 4. ``sg13g2_slgcp_1`` reaches the
150 ps slew limit near 35 fF at the typical corner, which four flops (2.9 fF
each) and 70 um of leaf wire stay under. The tree builder balances the leaf
drivers' inputs only, so every leaf driver should take about the same time.
In r17 a gate copy took 0.22 ns on average at the slow corner and a
``buf_2`` 0.17 ns, but a ``buf_2`` on one or two registers only 0.13 ns, and
those registers were the earliest of the chip. Halving by whole groups of 8
had left such single registers (9 became 8 and 1), and a ``buf_1``, with the
gate's drive, now takes the small groups. The tree is then built with
``-clk_nets`` on the trunk drivers' nets, so nothing is built behind a gate,
and the tree builder fixes no trunk driver, since it moves a root's driver to
the middle of its sinks.

No layer below TopMetal1 crosses an SRAM upright. Its Metal4 is all supply
pins and obstructions, and Metal2 and Metal3 are blocked too, so the bin
SRAMs stand as walls 785 um long across the core. The tree builder takes
every branch as a straight wire. In r17 the router took nine of its nets
round a wall's end, up to 1 mm longer, and the registers below arrived up to
0.33 ns later than the estimate (0.16 to 0.4 ps for each micron of detour). Elsewhere the placement estimate came within 30 ps of the routed
arrival. After the tree is built, ``flow/cts.tcl`` therefore takes each
branch that crosses an SRAM in turn:

#. The load moves to another buffer of the same tree level on its own side,
   if neither its output nor the new driver's other outputs come out more
   than 30 ps later than before.
#. Otherwise the driver or the load moves just past the nearer end of the
   SRAM, outside its halo, where no output of the two or of their loads comes
   out more than 30 ps later than with the detour.
#. Otherwise the branch stays.

A buffer that clocks an SRAM is never moved in the second step. On the
derivative's r21 one went 490 um from its two SRAMs, which then came 0.7 ns
late with a clock slew of 0.97 ns after global routing.

A move across levels, tried first, spread the leaf drivers' inputs from 0.23
to 0.63 ns, and one buffer on a 1.25 mm wire put a quarter of the tree 0.1 ns
late, so moves stay within their level and are judged at the outputs.

The tree is balanced after global routing (``flow/route.tcl``), on the global
routes' parasitics, with the SRAM detours in them. Each pass delays every
topmost net of the tree builder's whose registers all arrive 0.12 ns or more
before the latest, by a ``buf_8`` (``clkbalance_*``) ahead of its loads, and
routes the new nets before the next pass. The leaf drivers' nets are left to
the ECO, because balancing them as well took 1,738 buffers on r17's
placement, except for leaf drivers that clock registers alone, all of them
0.24 ns or more before the latest, which get a ``buf_1`` ahead of their
input. No register is aimed later than 1.9 ns, the insertion target less
0.1 ns for detailed routing, so that a few late registers do not pull the
whole tree after them. Releases 1.2 and the derivative's first runs
balanced on the placement estimate at the tree stage instead. On the
derivative's taller columns global routing then made the balanced branches
0.13 ns later on average and up to 0.27 ns (r21), against 0.06 ns
everywhere on the stylus chip (r22), and 306 registers came after 2.0 ns.

Clock nets route on Metal4 and Metal5, whose resistance (0.63 and 0.68
ohm/um) is a quarter of Metal2's. The estimates before routing take the same
layers. A ``buf_16`` branch buffer then drives 400 um with about 0.08 ns of
slew at the slow corner.

The tree of release 1.1 was the tree builder's own: the gates were put on a
tree of their own in clusters of four up to 1.6 mm across, with an H-tree of
``buf_16`` below each of 523 gate copies, and a buffer every 130 to 190 um of
branch. A register sat 16 cells from the pad (up to 23 after the ECO), the
insertion delay was 2.85 to 3.49 ns at the slow corner, and 2,852 ``buf_16``
took 19.2 mW of trunk and 12.8 mW of leaf power under the workload. The runs
that led from it to the tree above are in ``runs/r16_clock_tree.rst``.

The tree builder also leaves out the buffers of short H-tree branches, so a
compact branch's root can drive 16 buffers. The script splits such loads into
groups of 8 behind copies of the driving buffer, and it stops if any signal
or clock net still has more than 8 loads after repair.

The SRAM clock pins hang on cluster buffers, at the leaf drivers' level, and
arrive one leaf driver (about 0.2 ns) before the registers. That offset goes
to the read path, the tightest one at the macros: 7.5 ns less 0.225 ns of
uncertainty leaves 7.28 ns, of which ``A_DOUT`` takes 5.47 ns at the slow
corner, the scan-mode mux in the wrapper 0.6 ns and the read register's setup
0.88 ns, so a balanced clock would leave 0.3 ns.

After the tree the constraints are read again with ``clock_tree_built`` set.
Timing is repaired at the slow and the fast corner together, with 0.35 ns of
setup margin and 0.05 ns of hold margin. The setup margin keeps repair going
past the 0.30 ns that release 1.2 asks for at the sign-off's slow corner; at
0.1 ns in r15 it stopped with drive-1 cells on 180 to 240 fF in the worst
path. The SRAM clock pins get a hold uncertainty of 0.12 ns in every repair
session (``flow/sram_hold.tcl``), so that the macros' inputs keep 0.10 ns of
hold at the fast corner and not just the margin. An uncertainty on a pin
replaces the clock's for both checks, so the same script gives those pins
``core_clk``'s setup uncertainty again. Until 900ca34 it did not, and every
repair timed the SRAM inputs 0.225 ns early: in r32 the ECO read +0.35 ns
on a path into a byte mask that the sign-off read at +0.299 ns. The repairs after the tree
and after global routing also hold data pins to 0.75 ns of slew
(``flow/data_slew.tcl``), since the kit's Liberty allows 2.5 ns and
``repair_design`` otherwise leaves a ``buf_1`` on 300 fF. Placement keeps the
kit's limit, because the same hold there added 1.5% of cell area and took the
placed design to 55.2% over the L, past the floorplan check's 52 +/- 3%. Both
are the flow's own and never reach the constraints that the sign-off and the
views read. The functional mode checks every
``SCD`` pin, so most shift paths get their hold repair in the same pass.

Some paths exist only in a test mode, and the functional repair never sees
them. The scan outputs at speed in capture mode missed by 1.43 ns after global
routing of run r04 (a chain's last flop driving its scan-out mux and the pad
over a long wire), the boundary register's outputs in tap mode by 0.30 ns, and
the scan inputs in shift mode missed hold by 0.30 ns, since their input delay
is 0 ns there against 3.5 ns in use. So the clock-tree and global-route stages
end with one repair session per test mode (capture, tap, shift, bist), each
with that mode's SDC alone, and then one more in the functional mode
(``flow/repair_mode.tcl``). On the r04 database after global routing this
took about 30 s a mode and met setup and hold in every mode (capture 0.065 ns,
with 4 resized cells and one clone; 7 hold buffers for tap and shift).
OpenSTA's own multi-mode analysis (``read_sdc -mode``) was tried first and
dropped, because it left the 10 pF board load out of the test modes' pad
delays (3.2 ns instead of 5.2 ns for ``afe_ctl_clk`` in capture mode).

Routing
~~~~~~~

Signals are routed on Metal2 to Metal5 and clocks on Metal4 and Metal5, with
Metal1 for pin access only. The tracks are 0.48 um apart on the vertical layers (Metal2, Metal4) and
0.42 um on the horizontal ones (Metal3, Metal5), on the cells' grid. The global
router keeps 35% of Metal2, 50% of Metal3 and 85% of Metal4 and Metal5, since
Metal2 carries the pins and the short wires and the detailed router is slowest
there. Over the SRAMs only Metal5 is free, between the grid's 2 um stripes.

The global step stops on any overflow, and writes ``groute_failed.odb`` with
the congestion report for diagnosis. It also stops when setup after global
routing is worse than -3.0 ns. A placement with slice cells behind their
macro gave -9.3 ns, with wires of a few millimetres around the macros, which
no sizing can mend, while a few missing logic levels are left to repair. Otherwise it repairs design rules and timing with the global
routes' parasitics, inserts antenna diodes (``sg13g2_antennanp``) with a 10%
margin on the ratio, and writes ``groute.odb``. Detailed routing starts only
from a database that holds global routes and has setup better than -0.3 ns,
since global-route parasitics read about half a nanosecond worse than the
extracted ones. Antennas left by the detailed router get diodes and another
routing pass, three rounds at most.

Before detailed routing, ``flow/macro_diodes.tcl`` gives every signal input
of an SRAM an ``sg13g2_antennanp`` just outside the macro's halo on its pin
edge, and every gate input that an SRAM output drives one beside that gate.
The router's antenna check reads the SRAMs from their abstracts and does not
see the wires inside them, which take a share of the kit's cumulative limit
of 200 on each input, so a net that it passes can break the rule in the GDS
(project checks section). A diode protects a gate only from the first
metal that joins them, hence its place beside the pin rather than anywhere
on the net. The diodes are named after their pins (``macro_diode_`` and the
pin's instance and name), only they move while the placer legalizes them,
and their nets are routed globally again before the detailed router starts.
In a trial on r38's placed database (the stylus chip) the script placed
2,564 diodes, each 17.3 um at most from its spot.

Finishing
~~~~~~~~~

The rows are filled with ``sg13g2_fill_8``, ``_4``, ``_2`` and ``_1``. The
kit's decap cells break M1.b beside routed wires, so none are used.

The kit's density rules apply to the whole die, including the pad ring, the
band outside it and the notch:

.. list-table::
   :header-rows: 1

   * - layer
     - whole die
     - any 800 x 800 um window
   * - Activ
     - 35% to 55%
     - 25% to 65%
   * - GatPoly
     - at least 15%
     -
   * - Metal1 to Metal5
     - 35% to 60%
     - 25% to 75%

All fill is added to the GDS alone, by ``flow/finish_fill.drc`` in KLayout,
after the seal ring. The database cannot hold Activ and GatPoly, and the
platform's metal fill in the database (2 x 5 um shapes kept 1 um from every
wire) left Metal1 at 33% and Metal2 at 20% of the die, because it finds no
room between the routed wires. The fill covers the notch too, since every
800 um window over it must reach the minimum. That fill is a placeholder,
which the analog group replaces with its own block. Fill stays 3.6 um inside
the seal ring's inner edge, which steps in to 53.2 um from the die's edge at
the corners. Fill that kept a plain 40 um from the edge met the ring's stepped
corners (AFil.c, AFil.c1 and GFil.d in r05).

Activ and GatPoly fill uses the kit's patterns (3.4 um Activ squares on a
5 um pitch, 5 x 1.4 um GatPoly bars) and stays 1.5 um outside every cell's
box. The box stands in for the cell's own Activ, GatPoly, contacts and wells,
which would take most of the run to size one by one, and 1.5 um covers the
largest keep-out of the kit's fill rules (AFil.i). Metal fill keeps 0.45 um
from drawn metal, a little over MFil.c, and stays off the SRAMs and the bond
pads. It uses squares on a 4.1 um pitch wherever one fits (3 um on Metal1 and
Metal2, 2.8 um on Metal3, 2.5 um on Metal4 and Metal5), sized so that each
layer stays near half of the die. What is left between the wires takes
pieces at least 1 um wide, cut by 0.45 um slits every 5 um (2.5 um on Metal4
and Metal5), since the squares alone left Metal3 at 18.7% in one window of the
routed core beside the SRAM columns. The 0.8 um squares of the first pass
broke the 1 um minimum fill width (M1Fil.a1 and M2Fil.a1, about 220,000 markers
each in r05). TopMetal1 and TopMetal2 take the kit's 5 x 10 um shapes, 3 um
from drawn metal. Every layer is read before any fill is written, because a
layer read after the first fill took the run past 30 minutes. On the routed
chip of r03 the deck takes 4 to 5.5 minutes, and the sign-off's DRC then found
no fill or density marker. Its 800 um windows measured 33.5% to 61.4% on
Metal1 to Metal5 in a scratch script. LVS on a GDS with this fill has not been
run yet.

.. list-table::
   :header-rows: 1

   * - layer
     - share of the die after fill (r03's routed chip)
   * - Activ
     - 41.2%
   * - GatPoly
     - 15.9%
   * - Metal1
     - 52.2%
   * - Metal2
     - 48.1%
   * - Metal3
     - 53.5%
   * - Metal4
     - 51.4%
   * - Metal5
     - 49.8%
   * - TopMetal1
     - 50.3%
   * - TopMetal2
     - 46.0%

GatPoly comes out less than one point above its minimum.

The 260 NW.b1 markers lie in the 1.28 um gap between the back-to-back macros
of bins 1 and 2, against the rule's 1.8 um. Both NWells are VDD (the SRAM
ties VDDARRAY to it), but the kit's deck judges them different nets depending
on unrelated fill shapes: no marker without fill or with only one kind of it,
markers with the old fill and the new. Moving bin 2 up by 0.6 um (a 1.88 um
gap) in a copy of the GDS removed them all, so the pair gap in the floorplan
is now 2.28 um (``bin_pair_gap``), and the floorplan check fails any two macros
closer than 1.8 um.

The GDS is streamed by KLayout from the final DEF with the cells' GDS from
the platform and the SRAMs' from the kit. The seal ring is the kit's cell
(``sealring.py``) over the full die of 2,520 x 2,420 um, placed in the top cell.
The final netlist leaves out the cells without a function (fillers, corners,
I/O fillers, bond pads).

ECO
~~~

The ECO stage repairs the routed chip on the parasitics that the routing
stage extracted (``route.spef``), in the functional mode, then in each test
mode, and then in the functional mode again. Extracting them again in the
ECO's session would drop the router's patches from the wires that it keeps,
and the next routing pass then found over 500,000 violations. Each session
repairs setup and hold for its mode, with the SPEF for the nets that it keeps
and global routes for the ones that it changes. It leaves out
``repair_design``, which has no parasitic estimate to start from on a routed
database and then times every net on wire load models. With it, the repair on
r04's routed chip found no setup miss at -0.395 ns and made the chip worse
(-0.607 ns). Without it, one resized cell took setup to +0.131 ns and 35 hold
buffers took hold from -0.062 ns to +0.030 ns. Pins over their slew or
capacitance limit are then mended by the ECO's own two rounds: each driver of
such a pin goes one size up, and an input whose driver is already the
largest of its kind gets an ``sg13g2_buf_8`` beside the pin (5 um below an
SRAM's pin). The SRAMs'
inputs allow only 0.38 to 0.6 ns of slew. On r04 the first round sized 10
drivers up and buffered 4 SRAM pins, the second buffered 2 more, and then no
pin but the output pads' (held to their tables by the sign-off) was over a
limit. A mode that changes no cell
and no net leaves the database as it is. Otherwise only new and resized cells
move, because the others are locked while the placer legalizes. Every net
whose pins changed or whose cells moved loses its wires and is routed again.
So do the nets of the SRAMs and pads, because the router leaves diagonal jogs
at their off-grid pins and refuses to read them back (DRT-1010). Before the
placer runs, the SRAMs' diodes are brought up to date as in routing: a pin
that a new buffer now drives takes its diode to the new net, a new gate on
an SRAM output gets one, and a diode whose gate no longer hangs on an SRAM
output is removed. The antenna rounds follow as in routing, and the session
extracts the parasitics again for the next one.

Before the first round, ``flow/clock_slew.tcl`` times the routed chip at the
typical corner on the nominal extraction, as the sign-off times clock slew,
and lists every register clock pin over 140 ps (the sign-off's limit is
150 ps). The first round gives each listed pin an ``sg13g2_buf_4`` of its
own beside it, ahead of its timing repair, and the same script reports the
worst pin again after the last round (``clock_slew_final.txt``). On r09's
chip it read 180.5 ps on the one pin that the sign-off found at 180.55 ps, a
register that the tree builder had hung on an upper net of the tree, 223 um
from its buffer. One round with the buffer took it to 118.6 ps.

Each functional-mode round then evens out the ``core_clk`` tree at the slow
corner. The project holds each clock's registers to a skew of 10% of its
period (0.75 ns for ``core_clk``, see the unit on own checks), and r09's
registers spread from 2.176 to 3.117 ns (0.941 ns). The very earliest sit
behind copies of clock gates (the solver engine's ``u_gate_x``) at 13 buffer
levels from the pad, where most registers have 15 or 16; of the 805
registers more than 0.70 ns ahead of the latest, 28 are gated and the rest
hang straight on the register tree (the solver's multiplier and engine among
them). The latest sit behind the bins' gated magnitude trees and on the SRAM
wrappers' registers, at the far end of a tree that enters from the east pad. The far
end cannot be made earlier on a routed chip, so the round gives the early end
more delay: every register clock pin that arrives more than 0.70 ns before
the latest gets an ``sg13g2_buf_4`` ahead of it, one for the early pins of
each clock net, placed at their centre, and the pass repeats (three passes at
most) while any pin stays early. The last 50 ps of the budget are left for
the routing that follows. Before the change, on r09's final database, the
805 registers that a 0.70 ns goal would move had at least 0.20 ns of setup
slack from their outputs at the slow corner and at least 0.07 ns of hold
slack at their inputs at the fast one. On r09's routing the first round
placed 272 buffers in three passes, ahead of 963 pins and again ahead of
46 and then 4 of them (the timer's estimate: 2.453 to 3.153 ns), and the own check then read 2.464 to 3.129 ns,
a skew of 0.665 ns; setup after that round was -0.034 ns at the slow corner,
on the path from the BIST's ``bist_active_reg`` (one of the moved registers)
to bin 3's SRAM. The capture and tap rounds that followed mended it, and the
last functional round found nothing to change: +0.13 ns of setup at the slow
corner and +0.04 ns of hold at the fast one. On the database after the six
rounds the own check read a skew of 0.664 ns at the slow corner (2.463 to
3.128 ns) and 0.415 ns at the fast one, and the worst register clock pin was
at 132.0 ps at the typical corner. These figures come from the ECO stage run
alone on r09's routed database, before finishing, and not from a sign-off
run.

The spare cells of release 1.1 moved the placement a little, and the tree
built on it in r13 crossed the pair of bin macros at y 1,158 to 1,292 um
three times on one branch. The router takes each crossing round the macros'
785 um, about 0.3 ns, so bin 3's SRAM output registers arrived at 3.495 ns
against an earliest 2.181 ns. The pass above then buffered 3,806 early pins
in three passes and still left 0.93 ns. Each pass therefore first looks for
whole early branches. A clock net whose registers all arrive before the
0.70 ns floor, and stay at least 0.2 ns ahead of the latest, gets one
``sg13g2_buf_8`` ahead of all its loads, beside its driver, and only the
topmost such net of a branch is taken. Early registers on nets that also
carry later ones get the pin buffers as before, and the passes go on (eight
at most) while any register is early. Run alone on r13's routed database,
the step placed 35 buffers on early branches in eight passes and no pin
buffer, and the timer's estimate ended at 2.801 to 3.495 ns (0.694 ns).

The ECO repairs with 0.05 ns of setup margin and 0.04 ns of hold margin,
which only cover the nets that it changes and times on their global routes
until they are routed again. Its corners' parasitics are those of the
sign-off (see Parasitics below), and the limit repair sees the slow corner's
slews and loads with them.

Diode joins at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router places the wires that join an SRAM input to its diode, and where
it joins them only on a high layer, the metal below counts against the pin's
gate in full. On r38's GDS (the stylus chip) bin 2's ``A_BIST_ADDR[1]``
reached its diode only on Metal5: 400 um of Metal3 and 118 um of Metal2 ran
from the pin to a register west of the macros first, and the strict antenna
check read 219.3 against 200.

The ``joins`` stage (``flow/antenna_joins.tcl``), between the ECO and
finishing, therefore writes the routed database's DEF and runs
``flow/antenna_joins.py`` on it. The script follows each SRAM input through
the routed wires as the kit's rule does: for each layer from Metal1 up, the
shapes that the pin reaches through that layer and the ones below, whether a
driver or a diode is among them, and the ratio of their metal on that layer,
with the macro's own metal from its abstract, over the gate area that they
reach. A layer on which a driver or diode is reached adds nothing, nor does
any layer above it. On r38's routed chip it gave the input above 218.2 (the
GDS check 219.3: the estimate leaves out the macro's own Metal1 and the vias)
and no other of the 2,100 inputs more than 98.2; on r39's (``stylus_b8``) the
worst of 2,656 was 99.8.

Each input over 150 gets an ``sg13g2_buf_2`` at its pin's spot outside the
halo. Its net then holds only the short wire from that buffer, whose output
joins it on Metal1, and its diode follows it to that net. Only the buffers
move while the placer legalizes them. The changed nets and, as in the ECO,
the SRAMs' and pads' nets are routed again, and since that can leave another
input over the mark, check and repair repeat, three rounds at most. An
input still listed after that is printed in the stage's log, and the strict
antenna check on the GDS then fails. The stage reads a chip with no input
over the mark and writes it unchanged. A DEF that the script cannot read
(an unknown via or layer, an unplaced cell, a master without a LEF) stops
the stage.

Parasitics
~~~~~~~~~~

The sign-off extracts the layout with the platform's rules and the technology
LEF's via resistance of 20 ohms a cut (4 and 2.2 for the top vias), and then
scales the extracted capacitance by 1.12 at the slow corner and by 0.88 at the
fast one. The platform's ``setRC.tcl`` sets the vias to a tenth of that (2
ohms a cut) in the database as well, and the flow used to extract with those
values and time both corners on the one nominal SPEF. On r05 that put the
flow's last setup slack 0.42 ns above the sign-off's (+0.06 against
-0.361 ns), which the ECO then covered with a 0.45 ns margin.

Every stage now estimates and extracts per corner as the sign-off does
(``set_kit_rc`` and ``extract_corners`` in ``flow/settings.tcl``). The layer
and wire capacitances of ``setRC.tcl`` are scaled by 1.12 and 0.88 for the
slow and the fast corner, and the vias get the LEF's resistance. Extraction
restores the LEF's via resistance in the database, writes the nominal SPEF
and a copy for each corner whose capacitance unit carries the scale, and the
timer reads each copy for its corner. On r07's finished chip, timed in one
session with both corners as the flow times it, this gave the sign-off's
figures to within 2 ps in every mode:

.. list-table::
   :header-rows: 1

   * - figure (r07's chip)
     - nominal SPEF, both corners
     - per-corner extraction
     - sign-off
   * - func setup, slow
     - +0.45 ns
     - +0.050 ns
     - +0.050 ns
   * - func hold, fast
     - +0.05 ns
     - +0.058 ns
     - +0.058 ns
   * - shift hold, fast
     - not measured
     - +0.034 ns
     - +0.034 ns
   * - capture hold, fast
     - not measured
     - +0.044 ns
     - +0.044 ns
   * - shift setup, slow
     - not measured
     - +1.326 ns
     - +1.326 ns

The same session listed the 25 pins that the sign-off found over their slew
limit at the slow corner (at most 2.78 ns against 2.507 ns), which the nominal
SPEF had kept under it. Estimates from placement and global routes are scaled
the same way but stay estimates: ``estimate_parasitics -global_routing`` on
r07's finished chip read setup 0.36 ns worse than the extraction.

Metal-only ECO
~~~~~~~~~~~~~~

A later revision can change the chip by metal and vias alone, using the
spare clusters and the revision ties of the floorplan. ``make metal-eco``
runs ``flow/metal_eco.tcl`` on a finished chip, by default
``build/flow/final.odb`` and the ``final.gds`` beside it, and writes a new
``final.odb``, ``final.def``, ``final.v`` and ``final.gds`` into its own
folder (``ECO_OUT``, by default ``build/flow/metal_eco``). It never runs in
the start's folder. The edits come from a committed list (``ECO_EDITS``), one
a line:

.. list-table::
   :header-rows: 1

   * - edit
     - meaning
   * - ``disconnect INSTANCE PIN``
     - the pin leaves its net
   * - ``connect INSTANCE PIN NET``
     - the pin joins an existing net
   * - ``connect INSTANCE PIN INSTANCE2 PIN2``
     - the pin joins the second pin's net, or a new net with both

Names may be written as the netlist or as the database spells them, and each
must match exactly one object. A verb that would add, remove, move or resize
a cell is refused, and so is a list that leaves an input open or a net with
no driver or two. Spare cells and their tie nets are kept (dont_touch), so the
stage lifts the flag for each edit and sets it again after it. A flipped
revision bit, for example, is

::

    disconnect u_tap/u_revision/g_bit[1].u_low L_LO
    connect u_tap/u_revision/g_bit[1].u_high L_HI u_tap/revision[1]

The stage then removes the wires of every touched net and routes only those
nets again, with the routing stage's layers and tracks, from an incremental
global route. Filler cells stay where they are, because they are part of the
base layers. While the detailed router runs, the clock nets' wider spacing
rule is set to the layer's own spacing, and it is restored afterwards. Read
back from the database, that spacing shows as about 700 markers against the
Metal1 rails, and the router cleared them on r12's chip by routing 202 clock
nets again. A router violation, an antenna violation or an unrouted net stops
the stage, since a diode would be a new cell. At the end every instance's
master, place and orientation must equal the start's.

The GDS is streamed as in the finishing stage, and fill goes in again on the
metal layers only. The Activ and GatPoly fill cells are copied from the
start's GDS as they stand. After the fill, every layer outside the metal
stack is compared with the start's GDS by an XOR of the flattened layouts,
and its texts one for one (``flow/base_layers_xor.py``). The metal stack is
Metal1 to TopMetal2 and the vias between them, as the platform's layer map
gives them, with all their datatypes. Every other layer in either GDS is
compared, 20 on r12's chip. A difference stops the stage with the layer and
the place, and make then removes the GDS. The comparison takes about a minute
on four threads. On a trial on r12's chip every such layer was equal. With a
tie-high cell moved 1.92 um, Activ, GatPoly, Cont, pSD and NWell differed
around (1975, 1517) um. The comparison of merged layers cannot see a shape
laid exactly on top of an equal one, but the route step's check of every
instance's place catches a moved cell.

The route step also records every net's wires before the edits and compares
them after routing, with rule and taper flags ignored. Nets that no edit
touched but whose wires moved are listed in ``metal_eco.txt`` and in the log,
and the stage goes on, since the router may move a neighbour. On r12's trial
only the four touched nets changed. An earlier version of the stage, which
let the router clear the clock spacing markers, moved 215 untouched clock
nets.

The sign-off of a metal-only ECO has its own configuration,
``signoff/stylus_metal_eco.toml``, which shares the chip's modes, corners,
macros, crossings and limits (``signoff/stylus.common.toml``) and adds a
``[frozen]`` table that keeps the base layers, the pins and the outline of
the start. It carries the chip's name, so the open rows of
``signoff/pending`` apply to it as they stand: run alone on the routing of
the r12 trial, the routing check came out open on the ``tool:`` row, not
failed. A revision that changes the function also needs the synthesized
netlist of its patched RTL in ``[files]``, and its BSDL. The frozen check
counts every net whose wires the database writes back differently. The
clock nets, whose rule flags change on some segments without a wire moving,
are among them, so ``nets_rerouted`` read 261 on r12's trial, where four
nets were routed again.

``make metal-eco-checks`` runs our own checks on the ECO's folder: the
four-state and TAP pins simulations of its netlist, the utilization, clock
tree and pin map measurements of its database, the TopMetal2 spacing of its
GDS and the power workload check, with their work in ``ECO_OUT/checks`` and
a summary in ``ECO_OUT/metal_eco_checks_summary.txt``. ``ECO_FLIPS`` lists
the version bits that the edits moved, and the TAP pins test then expects
the BSDL's IDCODE with exactly those bits inverted. The copy in which the
test moves bit 1 once more must read bit 1 flipped back. The hand-off views and
the scan shift simulation are not run on an ECO's folder yet.
