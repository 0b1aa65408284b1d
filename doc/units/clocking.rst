Clocks, resets and modes
------------------------

The chip has three clocks from pads and one that it makes itself. They are
asynchronous to each other, except that ``afe_ctl_clk`` is ``core_clk``
divided by 8.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - clocks
   * - ``core_clk``
     - pad ``core_clk``, east
     - 7.5 ns, 40 ns in shift
     - every core register, all ``NUM_BINS`` + 2 SRAMs, the read side of the AFE FIFO
   * - ``afe_clk``
     - pad ``afe_clk``, west
     - 15 ns, 40 ns in shift
     - the AFE capture registers, the write side and entries of the AFE FIFO,
       its read pointer synchronizer and the ``afe_clk`` reset synchronizer
   * - ``tck``
     - pad ``tck``, east
     - 100 ns
     - the TAP and the boundary register, never on a scan chain
   * - ``afe_ctl_clk``
     - ``core_clk`` divided by 8 in ``afe_ctl``, forwarded on its own pad
     - 60 ns
     - nothing inside the chip

``afe_ctl_clk`` leaves ``afe_ctl`` on a register, so the constraints define it
as a generated clock on the output port. ``afe_ctl_data`` and
``afe_ctl_strobe`` are launched by ``core_clk`` on the edge where
``afe_ctl_clk`` falls and are captured by the AFE on the next rising edge of
``afe_ctl_clk``, four ``core_clk`` periods later.

Modes
~~~~~

Scan mode is ``test_mode`` AND the SCAN instruction held in the TAP, and
``afe_frame`` is the scan enable in scan mode. BIST runs with ``test_mode``
low, so it can run in the field.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - TAP instruction
     - scan enable
     - clocks
   * - func
     - 0
     - BYPASS, IDCODE, SAMPLE
     - 0
     - ``core_clk`` 7.5 ns, ``afe_clk`` 15 ns, ``tck`` 100 ns
   * - shift
     - 1
     - SCAN
     - 1
     - ``core_clk`` 40 ns, ``afe_clk`` 40 ns, ``tck`` 100 ns
   * - capture
     - 1
     - SCAN
     - 0
     - ``core_clk`` 7.5 ns, ``afe_clk`` 15 ns, ``tck`` 100 ns
   * - bist
     - 0
     - BIST
     - 0
     - as func
   * - tap
     - 0
     - EXTEST
     - 0
     - as func, pads driven and captured by the boundary register on ``tck``

Clock gates
~~~~~~~~~~~

Register groups that load only on an event are clocked through
``clock_gate``, which holds the kit's latch-based ``sg13g2_slgcp_1``. Its
scan enable input is the chip's scan enable, so every gated register shifts in
shift mode, and in capture mode the gates work from their functional enables.
Every enable is a signal of the gate's own clock domain. Gates are used for the
eight AFE FIFO entries (on ``afe_clk``), the sample outputs of ``afe_rx``, the
broadcast and magnitude stages in ``stylus_core``, and the event-loaded groups
in the slices, the baseline unit and the solver's fit engines.

Clock trees
~~~~~~~~~~~

Every register of ``core_clk`` and ``afe_clk`` takes its clock from a leaf
driver a few microns away: a copy of its clock gate for a gated register, at
most four registers to a copy, or a buffer for the others, at most eight
(``sg13g2_buf_1`` up to four, ``sg13g2_buf_2`` above). Above the leaf
drivers each clock has one balanced tree of ``sg13g2_buf_8`` clusters and
``sg13g2_buf_16`` branches, fed from a ``buf_16`` beside its pad, and routed
on Metal4 and Metal5. Its branches are kept from crossing the SRAMs, since
no wire below TopMetal1 crosses one. A gated and a
free register therefore sit at the same depth, and nothing is built behind a
gate. The SRAM clock pins hang on the clusters, one leaf driver ahead of the
registers, which the macros' read path uses. ``tck`` has the tree builder's
own tree from its pad buffer, since it has no gates and a 100 ns period. The
back end's clock trees give the sizes and the figures.

Resets
~~~~~~

``rst_n`` is asserted asynchronously. ``u_core_reset`` (a ``reset_sync`` on
``core_clk``) releases it into ``core_rst_n``, which resets every ``core_clk``
register. ``u_afe_reset`` (a ``reset_sync`` on ``afe_clk``) takes
``core_rst_n`` as its input and drives ``afe_rst_n`` for the ``afe_clk``
registers. The AFE side therefore enters reset together with the core side and
leaves it only after the core side has, so the two pointers of the AFE FIFO
never disagree. The ``afe_clk`` side has no reset of its own. In scan mode both
synchronizers are bypassed and ``rst_n`` reaches every register directly.
``trst_n`` resets the TAP alone.

Every register is cleared asynchronously, so no clock needs to run while a
reset is low, and a reset of any length clears every pipeline and handshake
behind it. The minimum low times below cover the input pad and the flops'
minimum pulse width with margin, and in scan mode the skew of the reset tree.
Clocks matter only for the release.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - leaves reset
   * - ``rst_n``
     - 15 ns (two ``core_clk`` periods)
     - ``core_clk`` side on the second ``core_clk`` rising edge after
       ``rst_n`` rises, ``afe_clk`` side on the second ``afe_clk`` rising edge
       after that, at most 15 ns and 30 ns later (plus the input pad)
   * - ``trst_n``
     - 100 ns (one ``tck`` period)
     - at once, and the TAP stays in Test-Logic-Reset while ``tms`` is high

A synchronizer releases one edge later when ``rst_n`` rises within the
recovery time of its first flop. If ``afe_clk`` stops, the AFE side simply
stays in reset after ``rst_n`` rises, which is safe because nothing reaches
the FIFO.

``rst_n`` alone does the following. Every register of the interface document
takes its reset value, and the counters, interrupt bits and report FIFO
pointers clear, so the reports held are lost. The AFE FIFO empties, the open
window is dropped without counting an abort, and ``afe_rx`` then waits for
``afe_frame`` to start a window. The NCO phases clear, the baselines become
unlearned, and the solver's filters restart with ``pen_prev`` at 0. A running
SPI frame is cut, ``spi_miso_en`` falls at once and a write in that frame does
not happen. ``afe_ctl_clk`` stops low and a word being sent is cut before its
strobe, so the AFE keeps its previous control word. The GPIO outputs are
disabled and ``host_irq`` falls. A BIST run stops at once with its pass bits
cleared, and because the TAP still holds the BIST instruction, a new run
starts when the core side leaves reset. The reset drops ``bist_en`` without
the guard cycles, which does no harm because the new run overwrites every
memory. The SRAM contents are not cleared,
but a word being accessed when ``rst_n`` falls can be lost, so the host loads
the gain trims again after every reset. The TAP, the boundary register and
scan mode are not affected.

``trst_n`` alone puts the TAP into Test-Logic-Reset with IDCODE as the
instruction. The pins return to the core and scan mode ends. A running BIST
run is aborted, because ``bist_req`` falls: ``bist_ctrl`` leaves through its
guard cycles on ``core_clk`` and pulses ``bist_end``, so the report FIFO is
empty, ``IRQ_STATUS`` bit 3 is set, the baselines are unlearned and processing
restarts at the next sweep 0. This takes a few ``core_clk`` cycles after
``trst_n`` falls, whatever its length, since the instruction stays reset. The
rest of the core runs on, and SPI accesses go on as before.

No port takes a transfer while the logic behind it is in reset:

.. list-table::
   :header-rows: 1

   * - port
     - during reset
     - first transfer after reset
   * - SPI
     - frames are ignored and ``spi_miso`` is undriven
     - a frame is taken only when ``spi_cs_n`` was high on the first
       ``core_clk`` edge after the core side left reset, which is at most
       30 ns after ``rst_n`` rises. The host keeps ``spi_cs_n`` high for
       40 ns after ``rst_n`` rises, and a frame that starts earlier is
       ignored as a whole, never in part.
   * - AFE bus
     - words are ignored
     - the word at the first ``afe_clk`` rising edge after the AFE side left
       reset is captured, and a window starts at the first word with
       ``afe_frame``
   * - AFE control
     - ``afe_ctl_clk``, ``afe_ctl_data`` and ``afe_ctl_strobe`` are low
     - ``afe_ctl_clk`` rises on the fourth ``core_clk`` edge after the core
       side left reset
   * - TAP
     - ``tck`` is ignored while ``trst_n`` is low
     - from the first ``tck`` rising edge after ``trst_n`` rises

Clock domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every signal that crosses between clocks, or enters from an asynchronous pin,
uses one of the methods below. The constraints bound the synchronized pins
(``spi_sck``, ``spi_cs_n``, ``spi_mosi``, the GPIO inputs, ``rst_n`` and
``trst_n``) by a maximum delay of one ``core_clk`` period.

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signal
     - method
   * - ``afe_clk``
     - ``core_clk``
     - AFE FIFO write pointer
     - Gray code through a ``sync_2ff``
   * - ``afe_clk``
     - ``core_clk``
     - AFE FIFO entries
     - qualified data: an entry is read only after the synchronized write
       pointer has passed it
   * - ``core_clk``
     - ``afe_clk``
     - AFE FIFO read pointer
     - Gray code through a ``sync_2ff``
   * - ``core_clk``
     - ``afe_clk``
     - ``core_rst_n``
     - ``u_afe_reset``, asserted at once and released on ``afe_clk``
   * - pins
     - ``core_clk``
     - ``rst_n``
     - ``u_core_reset``
   * - pins
     - ``core_clk``
     - SPI inputs, GPIO inputs
     - ``sync_2ff`` each
   * - ``tck``
     - ``core_clk``
     - ``bist_req``
     - ``sync_2ff`` in ``bist_ctrl``
   * - ``core_clk``
     - ``tck``
     - ``bist_done``
     - ``sync_2ff`` in ``tap``
   * - ``core_clk``
     - ``tck``
     - ``bist_pass``
     - qualified data: read only after the synchronized ``bist_done``, and
       stable from then on
   * - ``tck``
     - all
     - scan mode, boundary register modes
     - static: an instruction changes them only while the logic they steer is
       not in use
   * - pins
     - ``tck``
     - boundary capture under SAMPLE
     - snapshot of live pins by definition
   * - ``core_clk``
     - ``afe_ctl_clk``
     - ``afe_ctl_data``, ``afe_ctl_strobe``
     - not asynchronous: launched with the falling edge of the divided clock
       and timed as a path of four ``core_clk`` periods

Instance names
~~~~~~~~~~~~~~

The floorplan and the constraints find the units by these instance names in
``stylus``:

.. list-table::
   :header-rows: 1

   * - unit
     - instance
     - SRAM macro
   * - AFE receiver
     - ``u_core/u_afe_rx``
     -
   * - bin slice b (0 to ``NUM_BINS - 1``)
     - ``u_core/u_bin[b]``
     - ``u_core/u_bin[b]/u_sram/u_macro``
   * - baseline unit
     - ``u_core/u_baseline``
     - ``u_core/u_baseline/u_sram/u_macro``
   * - solver
     - ``u_core/u_solver``
     -
   * - host
     - ``u_core/u_host``
     - ``u_core/u_host/u_fifo/u_sram/u_macro``
   * - BIST controller
     - ``u_core/u_bist``
     -
   * - reset synchronizers
     - ``u_core/u_core_reset``, ``u_core/u_afe_reset``
     -
   * - TAP, boundary register
     - ``u_tap``, ``u_boundary``
     -

The slices are an instance array, so their names carry the index directly
(``u_bin[3]``) rather than a generate block's name.
