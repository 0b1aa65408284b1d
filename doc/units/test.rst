Test
----

Production test has three parts. Six scan chains cover the core's registers,
a March BIST in ``bist_ctrl`` tests all ``NUM_BINS`` + 2 SRAM macros (eight on the stylus chip, ten on stylus_b8) and their functional
ports, and an IEEE 1149.1 TAP with a boundary register covers the pads. The
TAP, the TDO pad and the boundary register sit in ``stylus``. ``bist_ctrl``
sits in ``stylus_core`` and every SRAM wrapper carries its own BIST collar.
The TAP's instructions, registers and boundary order are given in the
interface document (*Stylus position processor: interface*, section TAP).

Scan
~~~~

Scan mode is the AND of the ``test_mode`` pin and the SCAN instruction held in
the TAP's instruction decode register, so neither a glitch on the pin nor a
half-shifted instruction can enter it. In scan mode ``afe_frame`` is the scan
enable (``scan_en`` of ``stylus_core``), ``core_clk`` and ``afe_clk`` are the
scan clocks, shift runs at 25 MHz and capture at 133.33 MHz.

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

The chains are stitched by the flow after global placement, in placement
order, and balanced to within 2% of each other in length. The RTL therefore
holds only their ends. Chain i starts on the net at the ``p2c`` pin of
``u_pad_afe_data_<i>``. It ends on the net driven by the tie cell
``u_scan_tail_<i>`` (an ``sg13g2_tielo`` in ``stylus``), which reaches its
scan-out pad through a mux selected by scan mode. The stitch script drives that
net from the chain's last flop and removes the tie cell. Every scan flop's
scan enable and every clock gate's ``SCE`` pin connect to the net on the
``scan_en`` pin of ``u_core``.

Wherever a chain passes from an ``afe_clk`` register to a ``core_clk``
register or back, the stitch script inserts a lockup latch
(``sg13g2_dllrq_1``). The TAP and the boundary register (``u_tap``,
``u_boundary``) stay off the chains, because they run on TCK and must keep the
SCAN instruction while the chains shift. No chain ends on the first stage of a
synchronizer.

In scan mode the reset synchronizers are bypassed, so ``rst_n`` controls every
register. The SRAM macros are not scanned. Each wrapper holds both macro
enables low and its read register takes the wrapper's write data instead of
``A_DOUT``, so no unknown value enters a chain and the logic on both sides of
the macro is still tested. ``spi_miso`` and ``gpio[0]`` are enabled as outputs
and ``gpio[3:1]`` are held as inputs, because the scanned direction registers
would otherwise turn them at random during shift.

BIST
~~~~

A run starts when ``bist_ctrl`` sees the BIST request with the core out of
reset. ``bist_req`` is a TCK-domain level, high while the BIST instruction is
held, and ``bist_ctrl`` synchronizes it with a 2-flop synchronizer on
``core_clk``. A request that arrives while ``rst_n`` is low waits until the
core comes out of reset. One address counter sweeps 256 words for all ten
macros at once, and the 64-word macros act only while the address is below
64, which keeps the order of every element.

The run has two phases. The March C- elements use the macros' BIST ports with
``A_BIST_EN`` high. The port test then uses the functional pins (``A_ADDR``,
``A_DIN``, ``A_BM``, ``A_MEN``, ``A_WEN``, ``A_REN``) through the wrapper's
mux, with ``A_BIST_EN`` low, so a stuck functional address, data, mask or
enable pin is found. Every read is compared.

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations
     - port
   * - M0
     - up
     - w0
     - BIST
   * - M1
     - up
     - r0, w1
     - BIST
   * - M2
     - up
     - r1, w0
     - BIST
   * - M3
     - down
     - r0, w1
     - BIST
   * - M4
     - down
     - r1, w0
     - BIST
   * - M5
     - up
     - r0
     - BIST
   * - P0
     - up
     - w P
     - functional
   * - P1
     - up
     - r P, w ~P under the mask ~P
     - functional
   * - P2
     - up
     - r1
     - functional

P is the word's own address repeated across the data bits:
``{a[3:0], a[5:0] x 10}`` for the 64-bit macros and ``{a[7:0] x 4}`` for the
report FIFO. Every data bit therefore takes both values over the words, and no
two words hold the same data, so two addresses that alias through a stuck
address bit read back wrong. The masked write in P1 changes only the bits
where P is 0 and leaves every word at all ones. A mask pin stuck at 1 writes a
0 where P is 1, and a mask pin stuck at 0 keeps a 0 where P is 0, so P2 finds
both.

The sequencer holds ``A_MEN`` and ``A_BIST_MEN`` low in the cycle before, the
cycle of and the cycle after every change of ``A_BIST_EN``, as the macro's
datasheet requires. It also takes the functional ports for the whole run, so
no functional access can fall into those cycles.

.. list-table::
   :header-rows: 1

   * - state
     - cycles
     - ``bist_en``
     - accesses
   * - TAKE
     - 1
     - 0
     - none, the functional ports are taken
   * - ENTER
     - 1
     - 1
     - none
   * - SETTLE
     - 1
     - 1
     - none
   * - MARCH
     - 2,560
     - 1
     - M0 to M5
   * - LEAVE_GUARD
     - 1
     - 1
     - none
   * - LEAVE
     - 1
     - 0
     - none
   * - LEAVE_SETTLE
     - 1
     - 0
     - none
   * - PORT_TEST
     - 1,024
     - 0
     - P0 to P2
   * - DRAIN
     - 3
     - 0
     - none, the last compares complete
   * - HOLD
     - until the request drops
     - 0
     - none

A complete run is 3,593 ``core_clk`` cycles (27 us). Every bus signal leaves
``bist_ctrl`` through one register, so the table holds at the wrappers one
cycle later. An abort follows the same guards. When the request drops (trst_n,
Test-Logic-Reset or another instruction) during the March elements, the
sequencer goes through LEAVE_GUARD, LEAVE and LEAVE_SETTLE and then to IDLE.
During the port test or the drain it stops at once, because ``A_BIST_EN`` is
already low.

The BIST bus (``bist_en`` to ``bist_check``) goes from ``bist_ctrl`` to every
wrapper. ``bist_fport`` is high for the whole run and hands the functional pins
to the BIST values. With ``bist_en`` high the wrapper still holds ``A_MEN``
low, so the functional pins carry no access during the March elements.
``bist_data_sel`` selects the background of the current step:

.. list-table::
   :header-rows: 1

   * - code
     - data
     - mask
     - used by
   * - 0
     - all zeros
     - all ones
     - M0 to M5
   * - 1
     - all ones
     - all ones
     - M1 to M4, P2
   * - 2
     - P
     - all ones
     - P0, P1
   * - 3
     - ~P
     - ~P
     - P1

``bist_check`` goes with a read. The wrapper carries the read's address and
code through two registers and compares the expected data with its read
register two edges after the macro sampled the read, when the data has
arrived in ``dout``. A mismatch sets the wrapper's sticky ``bist_fail``,
which is cleared when ``bist_en`` rises at the start of the next run. Each
wrapper also holds an assertion, checked in simulation only, that no access
reaches the macro around a change of ``A_BIST_EN``.

``bist_ctrl`` gives four results.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``bist_active``
     - high from TAKE to the end of the run or of its abort
   * - ``bist_end``
     - one-cycle pulse as ``bist_active`` falls, after a complete or an
       aborted run
   * - ``bist_done``
     - a run has completed since the last start or core reset
   * - ``bist_pass[NUM_BINS+1:0]``
     - bit b is set when macro b completed the whole run without a mismatch

Done and the pass bits are cleared at the start of a run and by a core reset,
and are set together when the run completes. A pass bit is therefore never set
by an aborted or incomplete run. A core reset just before the TAP captures the
status reads as not done or as failed, never as passed.

Effect on the function
~~~~~~~~~~~~~~~~~~~~~~

A run overwrites every macro. ``bist_active`` aborts the current window,
``bist_end`` empties the report FIFO, marks the baselines unlearned and sets
``IRQ_STATUS`` bit 3 (memories overwritten by BIST), and processing restarts
at the next first sweep. Gain trims live in the baseline SRAM, so the host must
write them again after a run. A trim write that arrives during the run waits
in the trim queue.

While the BIST instruction is held, a core reset clears the status and the
request, still high, starts a new run once the core is out of reset. Leaving
the instruction keeps ``bist_done`` and the pass bits until the next run or
core reset.

Resets of the test logic
~~~~~~~~~~~~~~~~~~~~~~~~

``trst_n`` resets the TAP, its instruction (to IDCODE), the boundary register
and the TAP's done synchronizer asynchronously. ``trst_n`` must be low for at
least 100 ns (one TCK period), and TMS must be high or TCK stopped while it is
released. The flops themselves need far less, so this figure only leaves
margin for the board. The BIST request falls with ``trst_n`` and stays low
until a new BIST instruction is loaded, which takes at least nine TCK cycles,
so ``bist_ctrl`` sees the abort whatever the pulse length. Five TCK cycles
with TMS high have the same effect on the TAP. ``rst_n`` never resets the TAP
or the boundary register.
