Host
----

The host unit is the chip's connection to the tablet's processor. It holds the
SPI slave (``spi_slave``), the register file (``host_regs``), the report FIFO
(``report_fifo``) on the 256x32 SRAM and the AFE control serializer
(``afe_ctl``). Everything runs on ``core_clk``. The SPI pins and the GPIO
inputs are asynchronous and enter through 2-flop synchronizers.

SPI slave
~~~~~~~~~

``spi_sck``, ``spi_cs_n`` and ``spi_mosi`` each pass a ``sync_2ff``. The slave
compares the synchronized clock with its value one cycle earlier to find the
edges. A rising edge shifts ``spi_mosi`` in and counts the bit, and a falling
edge moves the next bit of the read word into the ``spi_miso`` register. Each
phase of ``spi_sck`` must last at least 40 ns, so that the synchronizer sees it
and a register read is complete before the falling edge that starts to send
it. At the specification's 8 MHz each phase lasts 62.5 ns.

.. list-table::
   :header-rows: 1

   * - rising edge of ``spi_sck`` in the frame
     - action
   * - 1 to 8
     - command bits, bit 7 first
   * - 8
     - the command is decoded, and a read copies its register
   * - 9
     - first data bit, and the copied word counts as taken by the host
   * - 40
     - last data bit: a write is issued, and a read copies its register again
   * - 41 to 72, and so on
     - a read repeats rows 9 and 40 every 32 bits, and a write ignores every
       bit after the 40th

The ``spi_miso`` register changes on the third ``core_clk`` rising edge after
``spi_sck`` falls at the synchronizer input. The first of these edges comes at
most one period after the fall, and the path from the register to the pin
takes up to 10 ns, so with about 1 ns for the input pad the bit is valid after
at most
7.5 + 15 + 10 + 1 = 33.5 ns, within the 40 ns of the interface. This path has
no room for another register stage.

A frame starts when the synchronized ``spi_cs_n`` falls, but only once the
slave has seen ``spi_cs_n`` high since the core left reset. The synchronizer of
``spi_cs_n`` therefore leaves reset at the selected level, so a frame that was
already running when reset ended is ignored as a whole. ``spi_miso_en`` is a
register that rises three ``core_clk`` edges after ``spi_cs_n`` falls, falls
three edges after it rises, and falls at once when the core enters reset.
Between reads ``spi_miso`` is 0.

A read of ``REPORT_DATA`` copies the head word of the report FIFO, and the FIFO
pops it only at the next rising edge of ``spi_sck``, when the host has taken
its first bit. In a burst the next word is copied as soon as the last bit of
the current one has been sampled, which is before the host decides whether to
go on. Popping one edge later means that a frame that ends exactly after a
word loses nothing, and a frame that ends right after the command pops
nothing. With the FIFO empty the read returns 0 and pops nothing.

Register file
~~~~~~~~~~~~~

A read copies the register into a read data register one cycle after the slave
decodes the command, and a write takes effect one cycle after the 40th rising
edge has been seen. The register map is that of the interface document. Every
writable register, the held copy, the counters and the read data register sit
behind their own clock gate, so they are clocked only when they load.

The held settings are ``THRESH_MIN``, ``THRESH_MUL`` and ``BASE_RATE`` for the
baseline unit and ``CONTACT_LEVEL``, ``LSF_SCALE``, ``RING_DIST``,
``GAIN_HOVER`` and ``GAIN_CONTACT`` for the solver. The units see only the held
copy. While no hold runs, the copy loads one cycle after every settings write,
and when a hold ends it loads once more to take the writes made meanwhile.
The hold starts at the end of the cycle in which ``afe_rx`` issues a sample
with ``smp_last`` set on line 0. A write that takes effect on that same edge is
used only from the next window. The hold ends with ``rep_done``, or with a
``win_abort`` when no ``win_done`` has come since the hold started. An abort
after ``win_done`` belongs to the next window, so the hold goes on until the
held window's report is written. If ``win_abort`` comes in the cycle that
would start a hold, no hold starts, because that window writes no report.

One case leaves a hold without an end. A BIST run that starts between
``win_done`` and the Y windows stops the baseline pass, and that window then
writes no report. A hold that is still running when the next one starts
therefore loads the copy on that edge, as if it had ended just before, so the
next window always starts with the settings written so far.

.. list-table::
   :header-rows: 1

   * - ``IRQ_STATUS`` bit
     - set by
   * - 0 report ready
     - ``rep_done`` after exactly eight words
   * - 1 window abort
     - ``win_abort`` from ``afe_rx``
   * - 2 report dropped
     - ``rep_done`` after any other number of words, normally none
   * - 3 memories overwritten by BIST
     - ``bist_end`` from ``bist_ctrl``
   * - 4 sweep skipped
     - ``nco_skip`` from ``afe_rx``

``host_irq`` is a register and follows ``IRQ_STATUS & IRQ_ENABLE`` one cycle
later. ``WINDOW_COUNT``, ``ABORT_COUNT``, ``SKIP_COUNT`` and ``DROP_COUNT``
count ``win_done``, ``win_abort``, ``nco_skip`` and dropped reports. The events
are registered before the counters, so a count moves one cycle after its
interrupt bit. The solver gets the low byte of ``WINDOW_COUNT`` as
``window_count``, and ``bist_flag``, which ``bist_end`` sets and ``rep_done``
clears.

``STATUS`` bit 0 (running) is set by the first sample of a window
(``smp_valid`` with ``smp_first``). It is cleared by ``win_abort``, and held
at 0 while ``CONTROL.run`` is 0 or ``bist_active`` is high, since ``afe_rx``
then issues nothing. Both can start between windows, where no abort is
raised. The bit is 0 after reset. Bit 1 is ``learned`` from the baseline unit,
bit 2 is ``bist_active`` from ``bist_ctrl``, bit 3 is set while the trim queue
holds a write, and bits 15:8 are ``REPORT_LEVEL`` divided by 8 and rounded
down.

A ``TRIM`` write enters a 2-entry queue. Its head drives ``trim_valid``,
``trim_line`` and ``trim_value`` and leaves when ``trim_ready`` is high. The
GPIO pin levels pass a ``sync_2ff`` and read back two to three cycles after a
pin changes.

Report FIFO
~~~~~~~~~~~

The FIFO keeps three 9-bit pointers into the SRAM, whose low 8 bits address
it. Every ``rep_valid`` writes ``rep_data`` at the write pointer. A
``rep_done`` after exactly eight words moves the commit pointer to the write
pointer, which makes the report visible, and any other ``rep_done`` moves the
write pointer back to the commit pointer and counts a dropped report.
``REPORT_LEVEL`` is the commit pointer minus the read pointer. ``rep_space`` is
a register that is high while at most 248 words are written and not yet read
and no BIST runs.

The read side keeps the head word in its own register. When that register is
empty, a committed word is waiting and the writer leaves the SRAM port free, a
read is issued at the read pointer. The word reaches the head register on the
second edge after the SRAM's read edge, having passed the wrapper's read
register. The writer has the port whenever ``rep_valid`` is high, and each of
its cycles delays the fetch by one cycle. A pop empties the head register and the next fetch starts in the
following cycle, so the next word is ready at most 11 cycles after a pop, far
within the 32 SCK periods of a burst word.

``CONTROL`` bit 2 moves the read pointer to the commit pointer. The FIFO is
held empty the same way for as long as ``bist_active`` is high, because the
SRAM then holds March data. ``REPORT_LEVEL`` therefore reads 0 from the start
of a BIST run, and the FIFO is empty when the run ends.

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - ``REPORT_DATA`` copied while the writer writes
     - served from the head register without delaying the writer
   * - ``REPORT_DATA`` copied in one of the three cycles after a report is
       committed into an empty FIFO
     - the copy still sees an empty FIFO, returns 0 and pops nothing
   * - ``CONTROL`` bit 2 in the cycle of a commit, or during a report write
     - the new report is kept
   * - ``TRIM`` write with two writes waiting
     - the new write is dropped (only a BIST run keeps the baseline SRAM busy
       that long, and it overwrites the trims anyway)
   * - ``AFE_CTL`` write while a word is being sent
     - sent after it (an SPI write lasts 5 us and a word 1.1 us, so this does
       not occur in use)
   * - ``bist_end`` and ``rep_done`` in one cycle
     - ``bist_flag`` is set
   * - ``win_abort`` after ``win_done`` and before that window's
       ``rep_done``
     - the hold goes on and the report is written with the held settings,
       and the abort counts for the next window
   * - a report due while BIST runs
     - dropped and counted, because ``rep_space`` is low
   * - BIST run that starts between ``win_done`` and the Y windows
     - no report and no ``rep_done`` for that window, and the held copy
       loads at the next hold start

AFE control
~~~~~~~~~~~

``afe_ctl_clk`` is ``core_clk`` divided by 8. A 2-bit counter toggles the
``afe_ctl_clk`` register every four cycles, which gives a 60 ns period with
30 ns high. Reset holds it low, and its first rising edge comes four
``core_clk`` edges after the core leaves reset.

A write of ``AFE_CTL`` starts the word at the next falling edge of
``afe_ctl_clk``. The 16 bits follow most significant first, one per period,
and then ``afe_ctl_strobe`` is high for one period with ``afe_ctl_data`` at 0.
A word takes 17 periods (1.02 us) after a wait of up to one period.
``afe_ctl_data`` and ``afe_ctl_strobe`` change only on the ``core_clk`` edge
that makes ``afe_ctl_clk`` fall, and the AFE samples them on the rising edge
30 ns later. The output constraints depend on this, so ``afe_ctl`` asserts it.

Ports
~~~~~

Besides the unit boundaries, the host has the ports below. The settings leave
it as the held copies named after their registers (``lsf_scale`` carries both
halves of ``LSF_SCALE``).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - from or to
   * - ``clk``, ``rst_n``, ``scan_mode``, ``scan_en``
     - in
     - ``core_clk``, its synchronized reset, and the scan controls for the
       SRAM wrapper and the clock gates
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
       ``spi_miso_en``, ``host_irq``, ``gpio_in``, ``gpio_out``,
       ``gpio_oe``, ``afe_ctl_clk``, ``afe_ctl_data``, ``afe_ctl_strobe``
     - in, out
     - pins
   * - ``smp_valid``, ``smp_line``, ``smp_first``, ``smp_last``,
       ``nco_skip``, ``win_abort``, ``win_done``
     - in
     - ``afe_rx``, before the broadcast register stage
   * - ``learned``, ``noise_floor[NUM_BINS*18-1:0]``
     - in
     - ``baseline``, bin b in bits ``18b+17:18b``
   * - ``bist_active``, ``bist_end``
     - in
     - ``bist_ctrl``: a run is in progress, and its one-cycle end
   * - ``bist_en`` to ``bist_check``, ``bist_fail``
     - in, out
     - the BIST bus of the report FIFO's SRAM wrapper
