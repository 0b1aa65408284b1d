Stylus position processor: integration notes
============================================

The stylus position processor is the digital die of the pen chipset. It sits
in a die of 2,520 x 2,420 um in IHP SG13G2 with a ring of 54 pads. The AFE die
connects on the west side, the host on the north side, and the clocks, the
chip reset, ``test_mode`` and JTAG come in on the east side. The south-east
corner of the core and two pad sites next to it are kept for the analog
group's power-on reset and reference. The ports and registers are specified in the interface
document (*Stylus position processor: interface*, sections Pins and
Registers), and the floorplan and clocks are derived in the specification
(*Stylus position processor: specification*, sections Floorplan and Clocks,
resets and modes).

Pad ring
--------

Every pad is one of the kit's 3.3 V I/O cells, 80 um wide and 180 um deep,
with a 70 x 70 um bond pad on its outer edge. The pads of a side stand at equal
pitch: 93.7 um on the west, 188.0 um on the south, 148.3 um on the east and
125.3 um on the north side. The coordinates below are the bond pad centres in
die coordinates (origin at the die's south-west corner, um), read with OpenROAD
from the routed database of run r07, whose pad ring is that of r05, and the
cells are named without the kit's ``sg13g2_`` prefix. The pins are numbered
counterclockwise from the north end of the west side, and the two empty sites
take no number. These are the pin numbers of the BSDL, whose pin map
``flow/bsdl_pin_map.py`` writes from the pad ring in the flow's settings. Its
``--check`` fails when the BSDL and the ring differ, and with ``--odb`` it
compares the ring with the pads of a placed database. On the routed database
of r07, and in the own checks of r09, r11 and r12, it found every pad in this order.

.. csv-table::
   :header: pin, side, pad, cell, x, y

   1, west, ``afe_ctl_strobe``, IOPadOut16mA, 105, "2,053"
   2, west, ``afe_ctl_data``, IOPadOut16mA, 105, "1,959"
   3, west, ``afe_ctl_clk``, IOPadOut16mA, 105, "1,866"
   4, west, ``afe_data[11]``, IOPadIn, 105, "1,772"
   5, west, ``afe_data[10]``, IOPadIn, 105, "1,678"
   6, west, ``afe_data[9]``, IOPadIn, 105, "1,585"
   7, west, ``afe_data[8]``, IOPadIn, 105, "1,491"
   8, west, ``afe_data[7]``, IOPadIn, 105, "1,397"
   9, west, ``afe_data[6]``, IOPadIn, 105, "1,304"
   10, west, ``afe_clk``, IOPadIn, 105, "1,210"
   11, west, ``afe_frame``, IOPadIn, 105, "1,116"
   12, west, ``afe_data[5]``, IOPadIn, 105, "1,023"
   13, west, ``afe_data[4]``, IOPadIn, 105, 929
   14, west, ``afe_data[3]``, IOPadIn, 105, 835
   15, west, ``afe_data[2]``, IOPadIn, 105, 742
   16, west, ``afe_data[1]``, IOPadIn, 105, 648
   17, west, ``afe_data[0]``, IOPadIn, 105, 554
   18, west, VSS, IOPadVss, 105, 461
   19, west, VDD, IOPadVdd, 105, 367
   20, south, VDD, IOPadVdd, 414, 105
   21, south, VSS, IOPadVss, 602, 105
   22, south, VDD, IOPadVdd, 790, 105
   23, south, VSS, IOPadVss, 978, 105
   24, south, IOVDD, IOPadIOVdd, "1,166", 105
   25, south, IOVSS, IOPadIOVss, "1,354", 105
   26, south, IOVDD, IOPadIOVdd, "1,542", 105
   27, south, IOVSS, IOPadIOVss, "1,730", 105
   , south, empty site, , "1,918", 105
   , south, empty site, , "2,106", 105
   28, east, IOVSS, IOPadIOVss, "2,415", 394
   29, east, IOVDD, IOPadIOVdd, "2,415", 543
   30, east, VSS, IOPadVss, "2,415", 691
   31, east, VDD, IOPadVdd, "2,415", 839
   32, east, ``rst_n``, IOPadIn, "2,415", 988
   33, east, ``core_clk``, IOPadIn, "2,415", "1,136"
   34, east, ``test_mode``, IOPadIn, "2,415", "1,284"
   35, east, ``trst_n``, IOPadIn, "2,415", "1,433"
   36, east, ``tck``, IOPadIn, "2,415", "1,581"
   37, east, ``tms``, IOPadIn, "2,415", "1,729"
   38, east, ``tdi``, IOPadIn, "2,415", "1,878"
   39, east, ``tdo``, IOPadTriOut16mA, "2,415", "2,026"
   40, north, VSS, IOPadVss, "2,137", "2,315"
   41, north, VDD, IOPadVdd, "2,012", "2,315"
   42, north, ``gpio[3]``, IOPadInOut16mA, "1,887", "2,315"
   43, north, ``gpio[2]``, IOPadInOut16mA, "1,761", "2,315"
   44, north, IOVSS, IOPadIOVss, "1,636", "2,315"
   45, north, ``host_irq``, IOPadOut16mA, "1,511", "2,315"
   46, north, ``spi_miso``, IOPadTriOut16mA, "1,385", "2,315"
   47, north, ``spi_mosi``, IOPadIn, "1,260", "2,315"
   48, north, ``spi_cs_n``, IOPadIn, "1,135", "2,315"
   49, north, ``spi_sck``, IOPadIn, "1,009", "2,315"
   50, north, IOVDD, IOPadIOVdd, 884, "2,315"
   51, north, ``gpio[1]``, IOPadInOut16mA, 759, "2,315"
   52, north, ``gpio[0]``, IOPadInOut16mA, 633, "2,315"
   53, north, VSS, IOPadVss, 508, "2,315"
   54, north, VDD, IOPadVdd, 383, "2,315"

Supplies
--------

The core has six VDD and VSS pairs, one on the west, two on the north, one on
the east and two on the south side. The pad ring has four IOVDD and IOVSS
pairs, one on the north, one on the east and two on the south side. The core
supplies feed the core ring through the rails of the pad ring, so every core
pad serves the whole core. The SRAMs' array supply is tied to VDD inside the
chip.

.. list-table::
   :header-rows: 1

   * - supply
     - nominal
     - range timed
     - pads
   * - VDD, VSS (core)
     - 1.2 V
     - 1.08 V at 125 C to 1.32 V at -40 C
     - 6 pairs
   * - IOVDD, IOVSS (pad ring)
     - 3.3 V
     - 3.0 V to 3.6 V
     - 4 pairs

The south-east notch and the empty pad sites
--------------------------------------------

The core is L-shaped. Its south-east corner, from (1,420, 362.88) to
(2,160, 1,054.62) in die coordinates, holds no rows and has a placement
blockage and an obstruction on every metal from Metal1 to TopMetal2 (1 um
inside its north and west edges). No cell, signal wire or power strap of this
chip enters it. The core ring runs past its south and east sides outside the
core box, as elsewhere. The GDS fills the notch with the kit's fill shapes,
because the density rules apply to the whole die, and that fill is a
placeholder for the analog block.

The two empty sites at the east end of the south side face the notch. Their
centres are at x = 1,918 and 2,106 um, and each site spans 188 um of the pad
row (1,824 to 2,012 and 2,012 to 2,200 um) between y = 140 and 320 um, with
the bond pad band below it from y = 70 to 140 um. They hold only I/O filler
cells, which carry the pad ring's supply rails so that the ring stays closed,
and the core ring's TopMetal2 ties to those rails. No pad cell, bond pad or
signal wire of this chip is placed there. The analog group's pads that replace
the fillers must keep the four ring rails continuous.

This chip has no power-on reset of its own. Until the analog block is in,
``rst_n`` must come from the board.

Board loads and levels
----------------------

The timing assumes 10 pF of board load on every output and a 1 ns edge at
every input pin, since no board driver is named. The output pads are the
kit's 16 mA cells. The kit's pads have no pull resistors, so the board sets
every input that nothing drives:

* ``test_mode`` is tied low in use. High with the SCAN instruction, it selects
  scan mode.
* ``trst_n`` needs a pull-down. The TAP's flops have no other reset, so with
  ``trst_n`` floating at power-up the TAP can come up holding EXTEST or BIST.
  Held low, it keeps the TAP in Test-Logic-Reset with the pins on the core.
* ``tms`` and ``tdi`` need pull-ups, as usual for IEEE 1149.1, and ``tck`` a
  defined level.
* ``gpio[3:0]`` are inputs after reset and float until the host enables them
  as outputs. ``spi_miso`` and ``tdo`` are high impedance outside their
  transfers.

Clocks
------

The clocks are asynchronous to each other, and the design does not rely on
``afe_clk`` being locked to ``core_clk``. The timing assumes a 50% duty cycle
and sets aside 3% of the period for jitter on ``core_clk`` and ``afe_clk`` and
0.225 ns on ``tck``.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - frequency
     - source
   * - ``core_clk``
     - 33, east
     - 133.33 MHz (25 MHz in scan shift)
     - board oscillator or host clock
   * - ``afe_clk``
     - 10, west
     - 66.67 MHz (25 MHz in scan shift)
     - the AFE, forwarded with its data
   * - ``tck``
     - 36, east
     - up to 10 MHz
     - JTAG tester or board controller
   * - ``afe_ctl_clk``
     - 3, west, output
     - 16.67 MHz, ``core_clk`` divided by 8
     - this chip, free-running, low in reset

Resets
------

Both resets are asynchronous and active low. Every register clears as soon as
its reset falls, so no clock needs to run during a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - release
     - effect
   * - ``rst_n``
     - 15 ns
     - the ``core_clk`` side leaves reset on the second ``core_clk`` edge
       after the pin rises, the ``afe_clk`` side on the second ``afe_clk``
       edge after that
     - the whole core: registers, report FIFO and AFE FIFO, a running SPI
       frame and AFE control word are cut, ``afe_ctl_clk`` stops low, the GPIO
       outputs are disabled, ``host_irq`` falls and BIST stops. The TAP and
       the boundary register keep their state.
   * - ``trst_n``
     - 100 ns, released with ``tms`` high or ``tck`` stopped
     - at once
     - the TAP alone: Test-Logic-Reset with IDCODE, the pins back to the core,
       scan mode off, a BIST run aborted. The core runs on.

The host keeps ``spi_cs_n`` high for 40 ns after ``rst_n`` rises, or the first
frame is ignored. The SRAMs keep their contents through a reset, but the host
writes the gain trims again after every ``rst_n``. The complete list of what
each reset does is in the specification's section Clocks, resets and modes.

Timing at the pins
------------------

Every figure is at the chip's pins.

.. list-table::
   :header-rows: 1

   * - interface
     - pins
     - timing
   * - AFE bus
     - ``afe_data[11:0]``, ``afe_frame`` against ``afe_clk``
     - valid from 3.5 ns before to 3.5 ns after the rising edge of
       ``afe_clk``
   * - AFE control
     - ``afe_ctl_data``, ``afe_ctl_strobe`` against ``afe_ctl_clk``
     - change within 10 ns either side of the falling edge of
       ``afe_ctl_clk``, so they are valid from 20 ns before to 20 ns after
       its rising edge
   * - SPI
     - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``
     - mode 0, ``spi_sck`` up to 8 MHz with every phase at least 40 ns,
       ``spi_mosi`` changed while ``spi_sck`` is low, ``spi_miso`` valid at
       most 40 ns after ``spi_sck`` falls
   * - interrupt and GPIO
     - ``host_irq``, ``gpio[3:0]``
     - outputs change within 10 ns of a ``core_clk`` edge, inputs are
       synchronized, both asynchronous to the host
   * - JTAG
     - ``tdi``, ``tms``, ``tdo`` against ``tck``
     - ``tdi`` and ``tms`` valid within 40 ns after ``tck`` falls, ``tdo``
       valid within 10 ns after ``tck`` falls
   * - resets
     - ``rst_n``, ``trst_n``
     - asynchronous, lengths as above

The SPI inputs are sampled by ``core_clk`` through 2-flop synchronizers, so
the 40 ns phases and the ``spi_mosi`` rule are what the host must meet, not a
setup and hold time. The frame is in the interface document's section SPI
frame, and the test modes' pin timing in *Stylus position processor: test pin
map*.

Power and IR drop
-----------------

The static IR-drop limit is 2% per rail at 1.25 times the heavier of the pen
workload and BIST on all SRAMs, which is 1.6% at that workload itself. The pen
workload is the heavier, so the sign-off runs its IR-drop check on it. All
figures are from run r12, the release run of release 1.0 (``make signoff``
from a clean checkout on fe107ae), which gave the same figures as r11.

.. list-table::
   :header-rows: 1

   * - workload
     - source
     - core power
     - IR drop
   * - pen workload (bench run ``workload``)
     - the sign-off's power and IR-drop checks
     - 96.1 mW
     - 1.230% (14.8 mV)
   * - pen workload
     - our comparison of the two workloads (``tests/gate/power.sh``, typical
       corner)
     - 100.5 mW
     - not run
   * - BIST on all eight SRAMs (ten on stylus_b8)
     - the same comparison
     - 82.5 mW
     - not run

At 1.2 V the heavier figure is about 84 mA on VDD. No IR-drop run was made
for BIST, and at 18% less power it is expected below the pen workload's. The
power of the I/O supply into the board loads is not in these figures, and
``afe_ctl_clk`` alone takes about C V² f = 10 pF x (3.3 V)² x 16.67 MHz =
1.8 mW from IOVDD.

The eight-bin derivative
------------------------

The derivative ``stylus_b8`` has the stylus chip's pads in the same order
on the same sides, in a die of 2,520 x 2,745 um. The west and east sides
are 325 um longer, so their pads stand at 110.8 um and 175.4 um, and the
south and north sides keep 188.0 um and 125.3 um. The core is
(360, 362.88) to (2,160, 2,381.40) and the notch (1,420, 362.88) to
(2,160, 1,179.36) in die coordinates, so the notch is 125 um taller than the
stylus chip's and the two empty pad sites beside it keep their places. The
bond pad centres below are read from the derivative's abstract view
(``stylus_b8.lef``) of run r21, and the cells from its netlist view. The pin
numbers are those of its BSDL (``bsdl/stylus_b8.bsd``).

.. csv-table::
   :header: pin, side, pad, cell, x, y

   1, west, ``afe_ctl_strobe``, IOPadOut16mA, 105, "2,370"
   2, west, ``afe_ctl_data``, IOPadOut16mA, 105, "2,259"
   3, west, ``afe_ctl_clk``, IOPadOut16mA, 105, "2,148"
   4, west, ``afe_data[11]``, IOPadIn, 105, "2,037"
   5, west, ``afe_data[10]``, IOPadIn, 105, "1,926"
   6, west, ``afe_data[9]``, IOPadIn, 105, "1,816"
   7, west, ``afe_data[8]``, IOPadIn, 105, "1,705"
   8, west, ``afe_data[7]``, IOPadIn, 105, "1,594"
   9, west, ``afe_data[6]``, IOPadIn, 105, "1,483"
   10, west, ``afe_clk``, IOPadIn, 105, "1,373"
   11, west, ``afe_frame``, IOPadIn, 105, "1,262"
   12, west, ``afe_data[5]``, IOPadIn, 105, "1,151"
   13, west, ``afe_data[4]``, IOPadIn, 105, "1,040"
   14, west, ``afe_data[3]``, IOPadIn, 105, 929
   15, west, ``afe_data[2]``, IOPadIn, 105, 819
   16, west, ``afe_data[1]``, IOPadIn, 105, 708
   17, west, ``afe_data[0]``, IOPadIn, 105, 597
   18, west, VSS, IOPadVss, 105, 486
   19, west, VDD, IOPadVdd, 105, 375
   20, south, VDD, IOPadVdd, 414, 105
   21, south, VSS, IOPadVss, 602, 105
   22, south, VDD, IOPadVdd, 790, 105
   23, south, VSS, IOPadVss, 978, 105
   24, south, IOVDD, IOPadIOVdd, "1,166", 105
   25, south, IOVSS, IOPadIOVss, "1,354", 105
   26, south, IOVDD, IOPadIOVdd, "1,542", 105
   27, south, IOVSS, IOPadIOVss, "1,730", 105
   , south, empty site, , "1,918", 105
   , south, empty site, , "2,106", 105
   28, east, IOVSS, IOPadIOVss, "2,415", 408
   29, east, IOVDD, IOPadIOVdd, "2,415", 583
   30, east, VSS, IOPadVss, "2,415", 759
   31, east, VDD, IOPadVdd, "2,415", 934
   32, east, ``rst_n``, IOPadIn, "2,415", "1,109"
   33, east, ``core_clk``, IOPadIn, "2,415", "1,285"
   34, east, ``test_mode``, IOPadIn, "2,415", "1,460"
   35, east, ``trst_n``, IOPadIn, "2,415", "1,636"
   36, east, ``tck``, IOPadIn, "2,415", "1,811"
   37, east, ``tms``, IOPadIn, "2,415", "1,986"
   38, east, ``tdi``, IOPadIn, "2,415", "2,162"
   39, east, ``tdo``, IOPadTriOut16mA, "2,415", "2,337"
   40, north, VSS, IOPadVss, "2,137", "2,640"
   41, north, VDD, IOPadVdd, "2,012", "2,640"
   42, north, ``gpio[3]``, IOPadInOut16mA, "1,887", "2,640"
   43, north, ``gpio[2]``, IOPadInOut16mA, "1,761", "2,640"
   44, north, IOVSS, IOPadIOVss, "1,636", "2,640"
   45, north, ``host_irq``, IOPadOut16mA, "1,511", "2,640"
   46, north, ``spi_miso``, IOPadTriOut16mA, "1,385", "2,640"
   47, north, ``spi_mosi``, IOPadIn, "1,260", "2,640"
   48, north, ``spi_cs_n``, IOPadIn, "1,135", "2,640"
   49, north, ``spi_sck``, IOPadIn, "1,009", "2,640"
   50, north, IOVDD, IOPadIOVdd, 884, "2,640"
   51, north, ``gpio[1]``, IOPadInOut16mA, 759, "2,640"
   52, north, ``gpio[0]``, IOPadInOut16mA, 633, "2,640"
   53, north, VSS, IOPadVss, 508, "2,640"
   54, north, VDD, IOPadVdd, 383, "2,640"

The supplies, board loads, levels, clocks, resets and pin timing are the
stylus chip's. ``CHIP_ID`` reads 0x53380001, and the IDCODE stays
0x15354001, the stylus chip's, until the derivative gets its own part number
(see Open items). The BIST status register has 11 bits. The derivative is
not released: its first run from a clean checkout, r21, is described in
``runs/r21_derivative_first.rst``, and its power and drop figures there are
not yet those of a release.

Open items
----------

The chip is not signed off. The release run of release 1.0, r12, ``make
signoff`` from a clean checkout on fe107ae, ended with SIGNOFF OPEN: setup and hold passed in every mode and
corner, the clock trees passed their slew and skew limits, DRC and LVS came
out clean, and nothing failed that is not on the list of open items. These
items are open:

* Six pads see more than 10 pF: the four GPIO pads 10.29 pF and the
  tri-state ``spi_miso`` and ``tdo`` pads 10.25 pF. The pad's own pin
  capacitance comes on top of the specification's 10 pF board load, and the
  kit's bidirectional and tri-state pads are characterized only up to 10 pF,
  so no pad of the kit can pass. A board load of at most 9.7 pF on these six
  pins keeps the pads inside their tables.
* The sign-off's routing check counts the 34 signal ports, which are bond
  pads on TopMetal2, as wiring above Metal5. This is a fault of the check.
  The routed signal wire on TopMetal1 and TopMetal2 is 0 um, as required.

One item for the package and test programs is outside the sign-off. The
IDCODE's manufacturer field is 0 until one is assigned.

From release 1.1 on, the IDCODE's version field (bits 31:28) is the metal
revision. A later revision made by metal and vias alone may change it, and
the tester's expected IDCODE and the BSDL then change with it. The chip also
carries 70 clusters of spare cells (``spare_*``), placed and fixed, with
every input tied low and every output open. They draw only leakage, and the
views and the netlist show them as ordinary cells.
