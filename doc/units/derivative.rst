Eight-bin derivative
--------------------

The derivative ``stylus_b8`` is the stylus chip with eight demodulation bins,
the count that the requirements plan, and so with the ten SRAM macros that
they name: eight bin accumulators, the baseline SRAM and the report FIFO. It
has the same RTL, pads, clocks, modes, constraints and test as the stylus
chip, and an outline of its own. Both chips stay products and build from the
same checkout.

Bin count
~~~~~~~~~

The package takes ``NUM_BINS`` from the define ``STYLUS_NUM_BINS``, whose
default is 6. The stylus chip sets nothing, so its RTL, netlist and layout do
not change. The derivative's design file (``designs/stylus_b8.json``) sets the
define to 8 for synthesis and for the testbench, and names the eight-bin case
folder. Every unit that depends on the count is already written for any value
from 6 to 10 (bin array, magnitude and noise-floor buses, register decode,
BIST status, TAP status length). The flow takes the count from the same design
file. ``make`` builds the stylus chip and ``make CHIP=stylus_b8`` the
derivative, in ``build/stylus_b8``.

The reference model takes the bin count as an argument and writes the
stylus cases into ``tests/cases`` and the derivative's into
``tests/cases/b8``. The testbench takes its case folder from the define
``STYLUS_CASES``, whose default is ``tests/cases``. The derivative's approach
case puts tones on bins 2 to 6, so that its threshold follows the floor of
bin 7 and its reports change when the floor minimum leaves out bin 6 or 7.
The reference model's section on test cases gives the figures.

Registers and test registers at eight bins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - stylus
     - stylus_b8
   * - ``FREQ[b]``
     - 0x10 to 0x15
     - 0x10 to 0x17
   * - ``NOISE_FLOOR[b]``
     - 0x20 to 0x25
     - 0x20 to 0x27
   * - ``CHIP_ID``
     - 0x53540001 ("ST")
     - 0x53380001 ("S8")
   * - BIST status register
     - 9 bits, 0x1FF when clean
     - 11 bits, 0x7FF when clean
   * - IDCODE
     - 0x15354001
     - 0x15354001
   * - boundary register
     - 38 cells
     - 38 cells, the same

Addresses 0x16 to 0x1F and 0x26 to 0x2F read as zero on the stylus chip, and
0x18 to 0x1F and 0x28 to 0x2F on the derivative. The BIST status register
keeps its order, done first, then the bin macros 0 to 7, the baseline macro
and the report FIFO macro.

The host tells the chips apart by ``CHIP_ID``. The plan gave the derivative
its own IDCODE part number as well, with the version still taken from the
metal revision ties, but the TAP test of the bench reads the stylus chip's
BSDL and its IDCODE at both bin counts, so the derivative keeps IDCODE
0x15354001 and the IDCODE part number stays open. Its BSDL
(``bsdl/stylus_b8.bsd``) has the same pins, opcodes and boundary register as
the stylus chip's and an 11-bit BIST status register. The tests of the final
netlist (BIST, IDCODE, BYPASS, SAMPLE and EXTEST through the TAP pins) read
it.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

The core keeps the stylus chip's width of 1,800 um and grows north to 534
rows. The notch keeps its width of 740 um and grows to 216 rows, a sixth of
the core box. The pad ring, the pad order on each side and the two empty
sites beside the notch are the stylus chip's, at a wider pitch on the west
and east sides.

.. list-table::
   :header-rows: 1

   * - item
     - die coordinates (um)
     - area (um2)
   * - die
     - (0, 0) to (2,520, 2,745)
     - 6,917,400
   * - core box
     - (360, 362.88) to (2,160, 2,381.40), 1,800 x 2,018.52
     - 3,633,336
   * - notch
     - (1,420, 362.88) to (2,160, 1,179.36), 740 x 816.48
     - 604,195
   * - L-shaped core
     -
     - 3,029,141

The first synthesis at eight bins gives 68,753 cells, 9,848 more than the
stylus chip's 58,905, which is two slices of about 4,900. The ten macros take
503,891 um2. At the floorplan, with the spare clusters, cells and macros fill
51.9% of the L (stylus: 52.2%). The target is 52% within one point, which the
spare stage reports and the placed-design check holds. The outline stays as
given, and the derivative's sign-off configuration holds it with a goal on
``die_area_um2`` of 6,917,400 um2.

The bin macros stand in the stylus chip's two columns of facing pairs. The
south-west column holds bins 0 to 3 as before. The north-east column stands
8.5 um above the notch and holds two pairs, bins 4 to 7, so the array bends
round the notch. Each pair faces its 300 um strip of slice logic, so a bin's
512-bit exchange with its mixer stays inside its strip. The baseline SRAM
keeps its place on the back of bin 3, pins up towards the elbow where the
magnitudes arrive. The report FIFO moves to the core's north edge, pins down,
under the SPI pads and above the host logic. The data thus runs from the AFE
pads on the west through the bins and the baseline at the elbow to the solver
and host in the north.

.. list-table::
   :header-rows: 1

   * - macro
     - origin (core coordinates)
     - orientation
   * - bins 0 to 3
     - as on the stylus chip
     - MX, R0
   * - bins 4 and 5
     - (915, 825) and (915, 1,189.36)
     - MX, R0
   * - bins 6 and 7
     - (915, 1,256) and (915, 1,620.36)
     - MX, R0
   * - baseline SRAM
     - (60, 865)
     - MX
   * - report FIFO SRAM
     - (700, 1,899.7)
     - R0

Chains, spares and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Scan keeps six chains, stitched in placement order and balanced within 2%,
in on ``afe_data[5:0]`` and out on the stylus chip's pads, with lockup latches
where a chain changes clock and spare flops left out. Each chain grows by
about a sixth.

The spare clusters keep their 200 um grid and reach. The grid gives 79
clusters on the taller core, and the second pair of the north-east column
leaves rows more than a pitch from one, so eight more go beside the macros.
The 87 clusters take 1.45% of the standard cell area (stylus: 1.36%). The
revision tie pairs stand near the TAP pins as before.

The power grid is the stylus chip's: a ring on TopMetal1 and TopMetal2,
straps every 120 um on both, and Metal5 stripes over all ten macros. The
static drop is judged at the heavier of the pen workload and BIST on all ten
macros at once, both from our own power check.
