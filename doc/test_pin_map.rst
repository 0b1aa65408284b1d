Stylus position processor: test pin map
=======================================

The chip is tested through its own signal pads. An IEEE 1149.1 TAP on the east
side selects the test. With ``test_mode`` high and the SCAN instruction held,
six scan chains run from ``afe_data[5:0]`` to six output pads, with the scan
enable on ``afe_frame``. The BIST instruction starts a March BIST on all eight
SRAMs and returns its result through the TAP, and EXTEST and SAMPLE/PRELOAD
reach every signal pad but the TAP's through a 38-cell boundary register. The
design behind this is in the specification (*Stylus position processor:
specification*, section Test), and the TAP's registers are specified in the
interface document (*Stylus position processor: interface*, section TAP).

Modes
-----

Each mode is set by ``test_mode``, the instruction held in the TAP and, in scan
mode, the level of ``afe_frame``. ``trst_n`` stays high in every mode, since
it resets the TAP to IDCODE, which ends scan mode and aborts a BIST run.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - instruction
     - ``afe_frame``
     - ``rst_n``
     - ``core_clk``
     - ``afe_clk``
     - ``tck``
   * - shift
     - 1
     - SCAN (0100)
     - 1, scan enable
     - 1
     - 25 MHz, pulsed with ``afe_clk``
     - 25 MHz, pulsed with ``core_clk``
     - stopped, or running in Run-Test/Idle
   * - capture
     - 1
     - SCAN (0100)
     - 0
     - 1
     - 133.33 MHz
     - 66.67 MHz
     - stopped, or running in Run-Test/Idle
   * - bist
     - 0
     - BIST (0101)
     - in use
     - 1
     - 133.33 MHz, running
     - in use
     - up to 10 MHz
   * - EXTEST
     - 0
     - EXTEST (0000)
     - boundary cell 12
     - boundary cell 2
     - static, boundary cell 1
     - static, boundary cell 13
     - up to 10 MHz
   * - SAMPLE/PRELOAD
     - 0
     - SAMPLE (0001)
     - in use
     - in use
     - in use
     - in use
     - up to 10 MHz

``rst_n`` must be high while the chains shift, because scan mode bypasses the
reset synchronizers and ``rst_n`` then reaches every register directly. BIST
starts only with the core out of reset. Under EXTEST the core's reset comes
from the update stage of cell 2, not from the pin, so preloading that cell
with 0 holds the core in reset for the whole board test.

Pads
----

The table gives each signal pad's role. Under SAMPLE/PRELOAD every pad works
as in use, and the cell of the EXTEST column captures the pin (input and
observe-only cells) or the core's output and enable (output and control cells).

.. list-table::
   :header-rows: 1

   * - pad
     - shift
     - capture
     - bist
     - EXTEST (cells)
   * - ``afe_data[5:0]``
     - scan in 5 to 0
     - AFE data on ``afe_clk``
     - in use
     - input, 11 to 6
   * - ``afe_data[11:6]``
     - not used
     - AFE data on ``afe_clk``
     - in use
     - input, 19 to 14
   * - ``afe_frame``
     - scan enable, 1
     - scan enable, 0
     - in use
     - input, 12
   * - ``afe_clk``
     - scan clock
     - ``afe_clk``
     - in use
     - observe-only, 13
   * - ``afe_ctl_clk``
     - scan out 0
     - scan out 0
     - in use, 16.67 MHz
     - output, 5
   * - ``afe_ctl_data``
     - scan out 1
     - scan out 1
     - in use
     - output, 4
   * - ``afe_ctl_strobe``
     - scan out 2
     - scan out 2
     - in use
     - output, 3
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - not used
     - asynchronous inputs, steady
     - SPI host may access
     - input, 20 to 22
   * - ``spi_miso``
     - scan out 3, driven
     - scan out 3, driven
     - in use
     - output 23, control 24
   * - ``host_irq``
     - scan out 4
     - scan out 4
     - in use
     - output, 25
   * - ``gpio[0]``
     - scan out 5, driven
     - scan out 5, driven
     - in use
     - input 26, output 27, control 28
   * - ``gpio[3:1]``
     - inputs, not driven by the chip
     - inputs, not driven by the chip
     - in use
     - input, output and control cells 29 to 37
   * - ``core_clk``
     - scan clock
     - ``core_clk``
     - ``core_clk``
     - observe-only, 1
   * - ``rst_n``
     - 1
     - 1
     - 1
     - input, 2
   * - ``test_mode``
     - 1
     - 1
     - 0
     - observe-only, 0, must be 0
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - TAP
     - TAP
     - TAP
     - TAP

In scan mode the six scan-out pads carry the chain tails and no functional
output reaches a pin. ``spi_miso`` and ``gpio[0]`` are then enabled and
``gpio[3:1]`` are held as inputs, so the tester must not drive ``spi_miso``
and ``gpio[0]`` and may drive ``gpio[3:1]``. Under EXTEST the tester must not
drive a GPIO whose control cell enables it. The observe-only cells have no
update stage, so the core always sees ``core_clk``, ``afe_clk`` and
``test_mode`` straight from their pins, and holding the two clocks still
during EXTEST keeps their captures repeatable.

Scan chains
-----------

The chains are stitched in placement order after global placement, so their
contents come from the final netlist and are not fixed by the RTL. Every chain
starts on ``afe_clk`` flops of the AFE receiver next to the west pads, passes
one lockup latch (``sg13g2_dllrq_1``) and goes on with ``core_clk`` flops to
its scan-out pad. The latch is clocked by the last ``afe_clk`` flop's clock
and is open while that clock is low, so it adds no shift cycle. A captured bit
leaves its pad with the same polarity.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
   * - 0
     - ``afe_data[0]``
     - ``afe_ctl_clk``
   * - 1
     - ``afe_data[1]``
     - ``afe_ctl_data``
   * - 2
     - ``afe_data[2]``
     - ``afe_ctl_strobe``
   * - 3
     - ``afe_data[3]``
     - ``spi_miso``
   * - 4
     - ``afe_data[4]``
     - ``host_irq``
   * - 5
     - ``afe_data[5]``
     - ``gpio[0]``

Generated chain table
~~~~~~~~~~~~~~~~~~~~~

The rest of what the test floor needs about the chains is generated from the
stitch reports of the final netlist (``reports/scan_chains.txt`` and
``reports/scan_order.txt``) by ``flow/test_pin_map.py``:

.. code-block:: text

   python3 flow/test_pin_map.py build/flow/reports/scan_chains.txt <table>

``make views`` publishes the table with the hand-off views as
``views/test_pin_map.txt`` in the build folder, and it is the reference for a
given netlist. It gives each chain's length, its ``afe_clk``
and ``core_clk`` flops and the position of its lockup latch, and then every
chain in placement order, one line per flop with its position from the scan
input, its clock and its instance name. The column *unload* gives the number
of shift clocks after capture until that flop's bit is at the scan-out pad, so
a failing bit in an unload maps straight to a flop. The stitch reports name no
clock, so the script takes the clocks from the stitch's rule (``afe_clk``
before the lockup latch, ``core_clk`` behind it) and stops on any chain that
does not fit it. It also stops on a line it cannot read and on any count that
the two reports do not share.

For the chip of run r13, the table begins:

.. code-block:: text

   chain  scan in      scan out         flops  afe_clk  core_clk  lockup after
   0      afe_data[0]  afe_ctl_clk       1197       23      1174            23
   1      afe_data[1]  afe_ctl_data      1198       24      1174            24
   2      afe_data[2]  afe_ctl_strobe    1197       24      1173            24
   3      afe_data[3]  spi_miso          1198       24      1174            24
   4      afe_data[4]  host_irq          1197       24      1173            24
   5      afe_data[5]  gpio[0]           1198       24      1174            24
   7185 flops on 6 chains, 6 lockup latches, spread 0.08%, 144 flops off the chains, 70 spare flops

One load or unload thus takes 1,198 shift clocks, 47.9 us at 25 MHz. The 144
flops of the TAP and the boundary register are on no chain, and neither are
the 70 spare flops, whose pins are all tied low until a metal-only change
uses one (see the floorplan's spare cells). The SRAMs are not
scanned. In scan mode each SRAM wrapper's read register takes the write data
instead of the macro's output, so no unknown value enters a chain.

Shift and capture timing
~~~~~~~~~~~~~~~~~~~~~~~~

The tester pulses ``core_clk`` and ``afe_clk`` together at 25 MHz (40 ns,
50% duty) while shifting. The scan inputs may change from 0 to 10 ns after a
rising clock edge at the pins, and the scan outputs are valid from 30 ns after
an edge until the next one, so the tester strobes them late in the period.

Capture runs at speed, ``core_clk`` at 7.5 ns and ``afe_clk`` at 15 ns. The
inputs ``afe_data[11:0]`` follow the AFE bus window against ``afe_clk``
(valid 3.5 ns either side of its rising edge at the pins), and the scan-out
pads are valid 10 ns after a ``core_clk`` edge. The SPI and GPIO inputs pass
synchronizers and should be held steady.

``afe_frame`` is a constant in both modes' constraints, so the scan enable
tree is not timed as a path. We measured 4.3 to 10.1 ns from the pin to the
``SCE`` pins of the scan flops and clock gates at the slow corner, on the
routed database of r07 with the placement estimate of the wires. The tester
therefore changes ``afe_frame`` only with both scan clocks low, and lets one
shift period (40 ns) pass before the next clock edge.

Entering scan mode
~~~~~~~~~~~~~~~~~~

#. Reset the TAP with ``trst_n`` low for at least 100 ns, then raise it with
   TMS high.
#. Load SCAN (0100) through Shift-IR and return to Run-Test/Idle.
#. Raise ``test_mode``, then ``rst_n``, then ``afe_frame``.
#. Shift, capture and unload as above. TCK may stop, or run with TMS low.

BIST through the TAP
--------------------

A run takes 3,593 ``core_clk`` cycles (26.9 us at 133.33 MHz) and overwrites
every SRAM. It needs ``core_clk`` running and ``rst_n`` high, and works with
``test_mode`` low. TMS and TDI change on the falling edge of TCK, and TDO is
read on the rising edge. Every scan shifts bit 0 first.

.. list-table::
   :header-rows: 1

   * - step
     - TAP action
     - result
   * - 1
     - ``trst_n`` low for 100 ns, or five TCK cycles with TMS high, then
       TMS low once
     - Run-Test/Idle with IDCODE
   * - 2
     - TMS 1, 1, 0, 0, shift 0101 in with TMS high on the last bit, TMS 1, 0
     - BIST held from Update-IR, Capture-IR shifts out 0001; the run starts
       a few ``core_clk`` cycles later
   * - 3
     - at least 300 TCK cycles with TMS low
     - run complete (30 us at 10 MHz)
   * - 4
     - TMS 1, 0, 0, shift 9 bits (11 on stylus_b8) with TMS high on the
       last, TMS 1, 0
     - the status, expected 0x1FF (0x7FF on stylus_b8)
   * - 5
     - load another instruction, or reset the TAP
     - the run ends; loading BIST again starts a new run

.. list-table::
   :header-rows: 1

   * - status bit
     - meaning
     - expected
   * - 0
     - done
     - 1
   * - 1 to 6
     - pass of the accumulator SRAM of bins 0 to 5
     - 1
   * - 7
     - pass of the baseline SRAM
     - 1
   * - 8
     - pass of the report FIFO SRAM
     - 1

A status read before the run has completed gives all zeros, because the pass
bits are taken only once the synchronized done is set. An abort (``trst_n``,
Test-Logic-Reset or another instruction) or a core reset clears done and the
pass bits, so a pass is never reported for an incomplete run. After a run
``IRQ_STATUS`` bit 3 is set, the report FIFO is empty and the baselines are
unlearned. The host must write the gain trims again.

TAP instructions
----------------

The instruction register has 4 bits and Capture-IR loads 0001.
Test-Logic-Reset selects IDCODE, and every code not listed acts as BYPASS.
TCK runs at up to 10 MHz. TDI and TMS must be valid within 40 ns after the
falling edge of TCK, and TDO changes on the falling edge and is valid within
10 ns of it, which leaves 40% of the period to the board and the tester. TDO
is driven only in Shift-IR and Shift-DR.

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
     - 9
   * - 1111
     - BYPASS
     - bypass
     - 1

The IDCODE is 0x15354001 (version 1, part number 0x5354, manufacturer field 0
until one is assigned). The version field is the metal revision, which a
metal-only change can set without new base layers.

Boundary scan
~~~~~~~~~~~~~

The boundary register's cells, types and order are in the project's BSDL
(``bsdl/stylus.bsd``), which the tester loads. Cell 37 is next to TDI and
cell 0 next to TDO. As with any BC_1 register, SAMPLE/PRELOAD must load safe
values before EXTEST is selected. After ``trst_n`` every update stage holds 0,
which disables ``spi_miso`` and the GPIO outputs and, under EXTEST, holds the
core in reset. Under EXTEST every signal pad is timed against TCK with 40% of
the period outside the chip, as the TAP pins are. The BSDL's pin numbers are
those of the pad ring (*Stylus position processor: integration notes*,
section Pad ring).

The eight-bin derivative
------------------------

The derivative ``stylus_b8`` is tested through the same pads, in the same
modes, with the same instructions and boundary register. Its chains are
longer, its BIST covers ten SRAMs, and its BSDL is ``bsdl/stylus_b8.bsd``.
For the chip of run r21, the chain table of its views
(``views/test_pin_map.txt``) begins:

.. code-block:: text

   chain  scan in      scan out         flops  afe_clk  core_clk  lockup after
   0      afe_data[0]  afe_ctl_clk       1377       23      1354            23
   1      afe_data[1]  afe_ctl_data      1378       24      1354            24
   2      afe_data[2]  afe_ctl_strobe    1378       24      1354            24
   3      afe_data[3]  spi_miso          1378       24      1354            24
   4      afe_data[4]  host_irq          1378       24      1354            24
   5      afe_data[5]  gpio[0]           1378       24      1354            24
   8267 flops on 6 chains, 6 lockup latches, spread 0.07%, 146 flops off the chains, 87 spare flops

One load or unload takes 1,378 shift clocks, 55.1 us at 25 MHz. The BIST
status register has 11 bits: done, the bin macros 0 to 7, the baseline
macro and the report FIFO macro, and a clean run reads 0x7FF after the
same 300 TCK cycles in Run-Test/Idle. The IDCODE reads 0x15354001, as on
the stylus chip, so a tester must not pick the BSDL by IDCODE: the stylus
chip's BSDL has a 9-bit status register, and a 9-bit scan of the derivative
sees done and the bins only. The scan shift simulation and the TAP pin tests
passed on r21's final netlist with this table and BSDL.

Checks
------

The scan shift simulation (``tests/scan/run.sh``, ``make scan-sim``) runs the
final netlist in Verilator and checks the chain table against it. It takes the
table named as its third argument, or, as ``make scan-sim`` does, writes one
from the stitch reports with ``flow/test_pin_map.py``. The published table is
checked with

.. code-block:: text

   tests/scan/run.sh build/flow/final.v build/flow/reports/scan_chains.txt \
     build/flow/views/test_pin_map.txt

Each chain must carry a random pattern from the table's scan-in pad to its
scan-out pad at exactly the table's length, which must also be the stitch
report's. At 32 points of the run every flop and lockup latch of the table,
read in the netlist by its instance name, must hold the bit that its position
implies. The bench then pulses ``afe_clk`` alone and ``core_clk`` alone, 24
times each, and every flop must take its predecessor's bit on its own clock
and keep its bit on the other. A flop that never held a bit different from its
predecessor's at those checks fails as undecided.

Every scan flop and lockup latch of the netlist gets a probe, so the bench is
built from the netlist alone (about 3.5 minutes on 2 threads) and a second
table on the same netlist runs in about 2 seconds.

``tests/gate/run.sh`` (``make check-gate``) runs IDCODE, BYPASS, BIST,
SAMPLE/PRELOAD and EXTEST through the TAP pins of the final netlist in
Icarus, with the boundary register read from the BSDL.

The runs below used the final netlist of r07 and the stitch reports of r05,
whose chains r07 keeps.

.. list-table::
   :header-rows: 1

   * - run
     - input
     - result
     - time
   * - scan shift simulation
     - the table written from the stitch reports
     - PASS, 6 chains of 1,197 or 1,198 flops, every entry in place and on
       its clock
     - 3 min 37 s, of which 0.6 s simulation
   * - scan shift simulation
     - table with two flops of chain 3 swapped, and chain 1's lockup latch
       moved one flop later with that flop called ``afe_clk``
     - FAIL, both swapped flops and the latch misplaced, the moved flop and
       its neighbours fail the clock check
     - 2 s
   * - scan shift simulation
     - table with the scan-out pads of chains 0 and 1 swapped, and chain 5
       one flop short
     - FAIL, chains 0 and 1 carry no pattern, chain 5 is 1,198 flops long
       against the table's 1,197
     - 2 s
   * - ``flow/test_pin_map.py``
     - stitch report with one chain a flop short of its order file, order
       file with a second latch in chain 0, an unreadable line, no order file
     - stops with the cause each time, no table
     - under 1 s
   * - TAP pins
     - the BSDL
     - PASS, BIST status 0x1FF, SAMPLE 36 and 35 of 38 cells checked,
       EXTEST 85 patterns
     - 29 s

The clock check cannot see a lockup latch's own clock, only its place, and no
test pattern generator is part of the project, so the capture mode's use of
the pads is given here but not simulated.
