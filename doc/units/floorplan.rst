Floorplan
---------

The chip is one flat level in a rectangular die with a pad ring on all four
sides. The core is L-shaped, because its south-east corner is left to the
analog group's power-on reset and reference. The bin macros stand in two
columns of facing pairs, each pair around a strip of logic that holds its two
slices, and the rest of the logic fills the L around them in the order of the
data flow. Coordinates below are in um. Core coordinates start at the core's
south-west corner, die coordinates at the die's.

Die and core
~~~~~~~~~~~~

Each side of the die gives 70 um to the seal ring, 70 um to the bond pads
outside the pad cells, 180 um to the pad cells and 40 um to the core ring,
360 um in all. With a core of 1,800 x 1,700 um this makes the die 2,520 x
2,420 um. The core rows are 3.78 um high and start on the row grid, so the core
is exactly 1,800 x 1,693.44 um (448 rows), from (360, 362.88) to
(2,160, 2,056.32) in die coordinates. Its south and north margins are thus 2.9
and 3.7 um wider than the other two.

The notch is the core's south-east corner, 740 x 691.74 um (183 rows), from
(1,060, 0) to (1,800, 691.74) in core coordinates. That is 16.8% of the core's
box, close to the sixth that the specification asks for. It carries no rows
and has a placement blockage and an obstruction on every metal from Metal1 to
TopMetal2, so no cell, signal wire or power strap enters it. The obstruction
stops 1 um short of the notch's north and west edges, because flush with the
row edge it cut the Metal1 rail of the first row above the notch.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - area (um2)
   * - die
     - 2,520 x 2,420
     - 6,098,400
   * - core box
     - 1,800 x 1,693.44
     - 3,048,192
   * - notch
     - 740 x 691.74
     - 511,888
   * - L-shaped core
     -
     - 2,536,304

Utilization is the area of the standard cells and the macros over the L-shaped
core. The target at RTL freeze is 52%, which leaves 1,318,878 um2. With
``NUM_BINS`` at 6 the eight macros take 402,912 um2 of it, so the logic may take
about 916,000 um2. The first synthesis at 6 bins gives 60,236 cells with
930,872 um2 after its buffers are removed, which is 52.6% at the floorplan.
Repair buffers and the scan chains' lockup latches add about 2 points by the end
of placement. The placed-design check holds the figure within 3 points of the
target.

RTL freeze
~~~~~~~~~~

The RTL is frozen since commit 417a572. From then on an RTL change needs a
reason from a report, a review or a failing test. The outline above is the one
that gives 52% on the frozen design. Its synthesis, with the Booth stage folded
into its units (ec3a35c), has 57,593 cells of 908,454 um2 once the 1,679
synthesis buffers are removed. With the macros' 402,912 um2 that is 51.7% of
the L-shaped core's 2,536,304 um2 at the floorplan (runs r04 and r05).
Placement with the scan chains and repair brings it to 53.4% (63,470 cells,
952,431 um2, run r05).

.. list-table::
   :header-rows: 1

   * - item
     - die coordinates (um)
   * - die
     - (0, 0) to (2,520, 2,420)
   * - core box
     - (360, 362.88) to (2,160, 2,056.32)
   * - notch
     - (1,420, 362.88) to (2,160, 1,054.62)

Pad ring
~~~~~~~~

The pad rows between the corner cells are 1,880 um long on the north and south
sides and 1,780 um on the west and east sides. The pads of a side stand at
equal pitch, in the order below, so every pad has I/O filler on both sides and
no supply pad abuts another pad or a corner (some of the kit's supply pads
break its rules where they abut). South and north run from west to east, west
and east from south to north.

.. list-table::
   :header-rows: 1

   * - side
     - sites
     - pitch (um)
     - order
   * - west
     - 19
     - 93.7
     - VDD, VSS, ``afe_data[0]`` to ``[5]``, ``afe_frame``, ``afe_clk``,
       ``afe_data[6]`` to ``[11]``, ``afe_ctl_clk``, ``afe_ctl_data``,
       ``afe_ctl_strobe``
   * - north
     - 15
     - 125.3
     - VDD, VSS, ``gpio[0]``, ``gpio[1]``, IOVDD, ``spi_sck``, ``spi_cs_n``,
       ``spi_mosi``, ``spi_miso``, ``host_irq``, IOVSS, ``gpio[2]``,
       ``gpio[3]``, VDD, VSS
   * - east
     - 12
     - 148.3
     - IOVSS, IOVDD, VSS, VDD, ``rst_n``, ``core_clk``, ``test_mode``,
       ``trst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``
   * - south
     - 10
     - 188.0
     - VDD, VSS, VDD, VSS, IOVDD, IOVSS, IOVDD, IOVSS, two empty sites

The AFE bus sits around ``afe_clk``, whose pad centre is at 850 in core
coordinates, next to the AFE receiver at the west edge. The five pads from
the south end of the east side face the notch, so they carry the I/O supplies,
one core pair and ``rst_n``, whose wire must reach the core above the notch
through the ring margin. ``core_clk`` is the first east pad above the notch. The two
empty sites at the east end of the south side face the notch and are kept for
the analog group. Every pad cell has a 70 um bond pad on its outer edge.

Macros
~~~~~~

All signal pins of the kit's SRAMs lie on Metal2 along one long edge, and
Metal1 to Metal4 are blocked over the macro, so a macro is placed in R0 (pins
down) or MX (pins up) and never turned. The 64x64 macro is 784.48 x 64.36 um
and the 256x32 macro 416.64 x 118.78 um.

A pair of bin macros faces one strip, the lower macro in MX and the upper one
in R0, so both rows of pins open into the strip between them. The strip holds
the logic of its two slices at about 65% local density, with a 20 um keep-out
along each macro. The first synthesis gives about 67,700 um2 of cells a slice,
so the two slices need 2 x 67,700 / 0.65 / 784.5 = 265 um of rows, and the
strip is 300 um high (260 um of rows and two keep-outs). Two pairs stand back
to back with a 2.28 um gap, so a column of two pairs is
4 x 64.36 + 2 x 300 + 2.28 = 859.72 um high and a single pair 428.72 um. The
macros' n-wells reach their edges, and the kit's NW.b1 rule wants 1.8 um
between two n-wells. A gap of 1.28 um gave 260 NW.b1 markers in r05, and the
floorplan check fails any two macros closer than 1.8 um.

``NUM_BINS`` is 6, so the south-west column holds bins 0 to 3 and the
north-east column one pair, bins 4 and 5. The flow fills the south-west column
first, four macros at most, and counts the bin macros against ``NUM_BINS``.

.. list-table::
   :header-rows: 1

   * - macro
     - origin (core coordinates)
     - orientation
   * - bins 0 and 1
     - (60, 0) and (60, 364.36)
     - MX, R0
   * - bins 2 and 3
     - (60, 431) and (60, 795.36)
     - MX, R0
   * - bins 4 and 5
     - (915, 700) and (915, 1,064.36)
     - MX, R0
   * - baseline SRAM
     - (60, 865)
     - MX
   * - report FIFO SRAM
     - (700, 1,565)
     - R0

The south-west column leaves a 60 um channel to the west pads. The north-east
column stands on top of the notch, 8 um above it, and ends 100 um short of the
east edge for the wires of the east pads. The two columns do not overlap in x
(845 against 915), so the ends of all three strips meet at the elbow, where the
magnitudes leave the slices. The baseline SRAM lies on the back of bin 3 with
its pins up, towards the baseline logic at the elbow. The report FIFO sits in
the north band under the SPI pads with its pins down, towards the host logic.
The rest of the logic is placed by the tools in the free L: the AFE receiver
along the west edge, the baseline unit above the south-west column, the solver
and the host in the north and the TAP and BIST controller next to the east
pads. Every macro has a 20 um keep-out in which no row is left.

The slices are not fenced into their strips. In r05 about 1,500 of bin 3's
cells went behind its macro and the baseline SRAM, so exclusive fences over
the strips were tried for global placement (runs r08 to r08c). They cost 19%
of wire length at placement (5.08 against 4.28 m of global routes), mostly
inside the bins and in the host and solver that they pushed aside, and the
elbow between the two columns and the pin rows of bin 4 then overflowed in
global routing. After the clock tree, 72 extra passes of the global router
and its detours left setup at -5.65 ns, and the run stopped there. The clock
gates that the spread left with distant registers are split by the clock-tree
stage instead (see the back end's clock trees).

Power grid
~~~~~~~~~~

The core ring is on TopMetal2 (north and south) and TopMetal1 (west and east),
10 um wide with 5 um between VDD and VSS, starting 4 um outside the core. It
thus takes 29 of the 40 um between the core and the pad cells. The ring is tied to
the core supply rails that run through the pad ring at every pad cell, and so
to the core supply pads.

Inside the core the grid has Metal1 rails on every row (0.44 um), TopMetal1
straps running north and TopMetal2 straps running east. Each strap is a VDD and
VSS pair of 6 um lines every 120 um, 4 um apart on TopMetal1 and 5 um apart on
TopMetal2. The rails reach TopMetal1 through via stacks of two cuts at each
crossing. Stacks as wide as the strap would block every Metal2 and Metal4 track
under it, which is 10% of the vertical routing. Over each SRAM, Metal5 stripes
2 um wide and 8 um apart alternate VDD and VSS. They cross the macro's Metal4
pins (VDD! in its lower 38.8 um, VDDARRAY! in its upper 18.9 um, VSS! over the
full height) and go up to the TopMetal1 straps. VDDARRAY! is tied to VDD.
The grid's static drop has not been analysed yet, so the specification's 1.6%
at the heavier workload is still open.

TopMetal2 lines over 5 um wide must keep 5 um from any line that runs beside
them for more than 50 um (the kit's TM2.bR). The ring and each strap pair keep
exactly 5 um, and neighbouring pairs are 103 um apart. The straps stop at the
notch's obstruction and connect to the ring elsewhere. Signals use Metal1 to
Metal5 only.

Spare cells
~~~~~~~~~~~

Spare cells let a later revision fix logic by a change of metal and vias
alone. They stand in clusters of 14 cells, each cluster holding what a typical
logic fix uses:

.. list-table::
   :header-rows: 1

   * - cells
     - count
   * - ``sg13g2_sdfrbpq_1``, the core's scan flop with its reset
     - 1
   * - ``sg13g2_mux2_1``, ``sg13g2_buf_4``, ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_inv_1``
     - 2 each
   * - ``sg13g2_tielo``, at most 8 inputs each (the kit's fanout limit)
     - 3

Every input, the flop's clock and reset included, is on one of the cluster's
tie-low cells, and every output is open. A spare flop is therefore held in
reset and never toggles. The cells of cluster N are named ``spare_N_*``
(``spare_N_flop``, ``spare_N_tie_0`` and so on), and their tie nets
``spare_N_tie_K_net``.

The clusters sit on a square grid of 200 um pitch, centred on the core box,
with the points in the notch left out. That gives 65 grid points. A cluster goes
to the free two-row slot nearest its point, so a point on a macro or its halo
moves its cluster beside the macro. Five more clusters then go to the row
points that were still more than 200 um from every cluster, mostly along the
macros' far edges and the core's east side. Every register is then within
about 200 um of a cluster, measured as Manhattan distance from centre to centre.
The placed-design check (``make check-floorplan``, in CI) allows 220 um and
gives the farthest register of each unit. It also fails on a cluster that
lacks a cell, a spare cell that is not fixed and kept, an input that is not on
its cluster's tie-low cells, a tie cell with more than eight loads, a
connected spare output, and a revision bit whose two cells do not abut or do
not drive it from exactly one of them. Every unit has clusters among its registers,
the bin strips and the solver included, not only the free corners. The placed
picture (``runs/placed.png``) shows them in red.

A gate taken into a path needs two connections, out to the cluster and back.
At the full reach, each is about 300 um once detoured on Metal2 to Metal5,
which is about 60 fF at the slow corner (0.17 fF/um and the corner's 1.12).
From the kit's slow tables, the path's own drive-1 gate then takes about
0.5 ns into the first connection and a drive-1 spare gate about 0.75 ns into
the second, and the slow edge costs the next stage some more. The whole fix
costs up to about 1.2 ns at the full reach, and about 0.8 ns without a detour.
Half the reach halves that. Most paths have that much to spare, but not all.
After the clock tree in the development run r13, 383 of 7,321 register
inputs (5%) had less than 1.0 ns of setup slack, most of them in the solver
(248) and the baseline unit (97). A fix on such a path must use the cluster's
``buf_4`` for the long connection, or size up the path's own gates, and the
ECO's sign-off judges the result. We did not halve the pitch over those units,
because the spare stage runs before placement, when nothing yet says where a
unit's registers will be, and a grid of half the pitch everywhere would take
four times the area.

The 70 clusters hold 980 cells of 12,320 um2, which is 1.36% of the standard
cell area. Production blocks carry one to three percent. We keep to the low
end, because the die is fixed and the flop takes a third of each cluster's
area. Utilization over the L goes from 51.7% to 52.2% at the floorplan.

The spare stage runs after the power grid and before global placement. It
places the clusters as fixed cells and marks them and their tie nets as kept
(dont_touch), so that no repair, resizing or buffering touches them. The scan
stitch leaves out every ``spare_*`` flop, and the clock tree never sees one,
because its clock pin is on a tie net.

A spare flop that a fix uses needs a clock, a reset and a place in scan, all
by metal:

- Clock. The ECO moves the clock pin to a leaf net of the clock tree that
  drives fewer than eight sinks (the kit's fanout limit), and it must be a leaf
  of the right branch. For logic behind a clock gate that is the gate's leaf,
  and for other logic a free-running leaf. Nearly half the clusters have a
  gated leaf as their nearest leaf with a free sink. In the north-west, where
  the solver and the baseline unit meet, the nearest free-running leaf with a
  free sink was up to 365 um away in r13, beyond the reach. A fix there adds
  that wire to the clock path, and the sign-off's clock and hold checks must
  pass on it.
- Reset. The reset pin moves from the tie to a branch of the unit's reset net
  with fewer than eight loads. In r13 the nearest one was up to 349 um away.
- Scan. A used spare flop is spliced into the nearest chain: its scan enable
  goes to a branch of ``scan_en`` and its scan input to the previous flop's
  output, and the next flop takes its output. The scan order and the test pin
  map are then written again. A used flop left off the chains would load its
  functional input on every shift edge, and in capture its value would come
  from no pattern.

Metal revision
~~~~~~~~~~~~~~

The IDCODE's four version bits come from ``revision_field``. Each bit has a
tie-high and a tie-low cell, and only one of them drives the bit's net. The
spare stage places the eight cells as one fixed row of four abutting pairs in
bit order, on the core's east edge next to the TAP pins. The unused cell's
output is left open. To flip a bit, a metal-only change moves the bit's net
from one cell of the pair to the other. The RTL's ``REVISION`` parameter in
``tap`` and the BSDL's version field then change with it, in the revision's
patch, while the IDCODE register's reset value stays as it is.
