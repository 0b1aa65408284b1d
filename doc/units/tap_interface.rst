The TAP follows IEEE 1149.1 with a 4-bit instruction register, TCK up to
10 MHz and the optional ``trst_n``. ``test_mode`` is the compliance-enable
pin, and with ``test_mode`` low the chip behaves as a plain IEEE 1149.1
device. TDO changes on the falling edge of TCK and is driven only in Shift-IR
and Shift-DR, and it is high impedance otherwise. Capture-IR loads 0001.

.. list-table::
   :header-rows: 1

   * - code
     - instruction
     - data register
     - length
   * - 0000
     - EXTEST
     - boundary
     - 38
   * - 0001
     - SAMPLE/PRELOAD
     - boundary
     - 38
   * - 0010
     - IDCODE
     - IDCODE
     - 32
   * - 0100
     - SCAN (private)
     - bypass
     - 1
   * - 0101
     - BIST (private)
     - BIST status
     - ``NUM_BINS`` + 3
   * - 1111
     - BYPASS
     - bypass
     - 1

Every other code acts as BYPASS. Test-Logic-Reset selects IDCODE. The
instruction takes effect on the falling edge of TCK in Update-IR, from a
decode register that also drives the scan mode request (SCAN held) and the
BIST request (BIST held). SCAN gives scan mode only with ``test_mode`` high.
BIST works with ``test_mode`` low, so a run can also be started in the field.

The IDCODE is 0x15354001: version 1 in bits 31:28, part number 0x5354 in bits
27:12, a manufacturer field of 0 in bits 11:1 until one is assigned, and bit 0
set.

The version field is the metal revision. Each of its bits comes from a pair of
tie cells placed side by side, a tie-high and a tie-low, of which only one
drives the bit, so a later revision can change the field with metal and vias
alone. Release 1.1 keeps version 1. The IDCODE register takes the field in
Capture-DR. Its reset value keeps the version of the RTL, and it is never
shifted out, because Shift-DR is reached only through Capture-DR.

BIST status register
~~~~~~~~~~~~~~~~~~~~

Bit 0 is shifted out first.

.. list-table::
   :header-rows: 1

   * - bit
     - content
   * - 0
     - done
   * - 1 + b
     - pass of the accumulator macro of bin b, for b from 0 to ``NUM_BINS`` - 1
   * - ``NUM_BINS`` + 1
     - pass of the baseline macro
   * - ``NUM_BINS`` + 2
     - pass of the report FIFO macro

Capture-DR takes ``bist_done`` through a 2-flop synchronizer on TCK. The pass
bits are taken only when that synchronized done is 1 and read as zeros
otherwise. A run is started by loading BIST and is read by staying in
Run-Test/Idle for at least 300 TCK cycles and then scanning out the status.
With six bins a clean run reads 0x1FF, and with eight (stylus_b8) 0x7FF. Loading another instruction or
``trst_n`` aborts a run, and the next BIST instruction starts a new one.

Boundary register
~~~~~~~~~~~~~~~~~

The boundary register has 38 cells. Cell 37 is next to TDI and cell 0 next to
TDO. Capture and shift happen on the rising edge of TCK and the update stage
loads on the falling edge in Update-DR. Input, output and control cells have
an update stage (BSDL type BC_1). The observe-only cells on the two clock pins
and ``test_mode`` have none (BC_4), so those pins are never driven from the
register. A control cell enables its pad with 1.

SAMPLE/PRELOAD leaves the function alone. It captures the pin on input and
observe-only cells and the core's output and enable on output and control
cells, and its update stage preloads the values for EXTEST. The pins are
asynchronous to TCK, so a capture is a snapshot. Under EXTEST the output pads
and their enables follow the update stage, and every input cell feeds the core
from its update stage instead of the pin. This includes ``rst_n``, so a
preloaded 0 holds the core in reset during a board test. After ``trst_n`` every
update stage holds 0, which keeps the outputs with a control cell disabled and
the core in reset.

.. list-table::
   :header-rows: 1

   * - cell
     - pad
     - pin
     - type
   * - 0
     - ``test_mode``
     - 34
     - observe-only
   * - 1
     - ``core_clk``
     - 33
     - observe-only
   * - 2
     - ``rst_n``
     - 32
     - input
   * - 3
     - ``afe_ctl_strobe``
     - 1
     - output
   * - 4
     - ``afe_ctl_data``
     - 2
     - output
   * - 5
     - ``afe_ctl_clk``
     - 3
     - output
   * - 6
     - ``afe_data[0]``
     - 17
     - input
   * - 7
     - ``afe_data[1]``
     - 16
     - input
   * - 8
     - ``afe_data[2]``
     - 15
     - input
   * - 9
     - ``afe_data[3]``
     - 14
     - input
   * - 10
     - ``afe_data[4]``
     - 13
     - input
   * - 11
     - ``afe_data[5]``
     - 12
     - input
   * - 12
     - ``afe_frame``
     - 11
     - input
   * - 13
     - ``afe_clk``
     - 10
     - observe-only
   * - 14
     - ``afe_data[6]``
     - 9
     - input
   * - 15
     - ``afe_data[7]``
     - 8
     - input
   * - 16
     - ``afe_data[8]``
     - 7
     - input
   * - 17
     - ``afe_data[9]``
     - 6
     - input
   * - 18
     - ``afe_data[10]``
     - 5
     - input
   * - 19
     - ``afe_data[11]``
     - 4
     - input
   * - 20
     - ``spi_sck``
     - 49
     - input
   * - 21
     - ``spi_cs_n``
     - 48
     - input
   * - 22
     - ``spi_mosi``
     - 47
     - input
   * - 23
     - ``spi_miso``
     - 46
     - output, enabled by cell 24
   * - 24
     - ``spi_miso``
     - 46
     - control
   * - 25
     - ``host_irq``
     - 45
     - output
   * - 26
     - ``gpio[0]``
     - 52
     - input
   * - 27
     - ``gpio[0]``
     - 52
     - output, enabled by cell 28
   * - 28
     - ``gpio[0]``
     - 52
     - control
   * - 29
     - ``gpio[1]``
     - 51
     - input
   * - 30
     - ``gpio[1]``
     - 51
     - output, enabled by cell 31
   * - 31
     - ``gpio[1]``
     - 51
     - control
   * - 32
     - ``gpio[2]``
     - 43
     - input
   * - 33
     - ``gpio[2]``
     - 43
     - output, enabled by cell 34
   * - 34
     - ``gpio[2]``
     - 43
     - control
   * - 35
     - ``gpio[3]``
     - 42
     - input
   * - 36
     - ``gpio[3]``
     - 42
     - output, enabled by cell 37
   * - 37
     - ``gpio[3]``
     - 42
     - control

The pin numbers are the package pin map of the project's BSDL. They count the
pads counterclockwise from the north end of the west side: west 1 to 19 from
north to south, south 20 to 27 from west to east (the two empty sites next to
the notch follow), east 28 to 39 from south to north, and north 40 to 54 from
east to west. The supply pads take the remaining numbers.

TAP and core reset
~~~~~~~~~~~~~~~~~~

The TAP is reset only by ``trst_n`` or by five TCK cycles with TMS high.
``rst_n`` resets the core alone, so an instruction and a boundary-register
setup survive a chip reset. A BIST instruction loaded while ``rst_n`` is low
waits, and the run starts once the core is out of reset. A core reset while
BIST is held restarts the run.
