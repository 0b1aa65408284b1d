Addresses are 7 bits. A register is 32 bits wide, unused bits read 0 and
ignore writes. RW registers read back what was written. A write to a read-only
address is ignored. Every register takes its reset value while ``rst_n`` is low.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CHIP_ID``
     - RO
     - 0x53540001
     -
   * - 0x01
     - ``STATUS``
     - RO
     - 0
     - 0 running (set by the first sample of a window, cleared by a window
       abort and held at 0 while ``CONTROL.run`` is 0 or BIST runs), 1
       baselines learned, 2 BIST active, 3 trim write pending,
       15:8 reports held in the FIFO (``REPORT_LEVEL`` / 8, rounded down)
   * - 0x02
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - 0 report ready, 1 window abort, 2 report dropped, 3 memories
       overwritten by BIST, 4 sweep skipped
   * - 0x03
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable per ``IRQ_STATUS`` bit
   * - 0x04
     - ``CONTROL``
     - RW
     - 0x1
     - 0 run, 1 relearn baselines (reads 0), 2 empty the report FIFO
       (reads 0). The host writes relearn after it changes ``FREQ[0]`` or
       ``FREQ[1]``.
   * - 0x05
     - ``THRESH_MIN``
     - RW
     - 0x200
     - 19:0 smallest threshold, counts
   * - 0x06
     - ``THRESH_MUL``
     - RW
     - 0x40
     - 7:0 threshold over the noise floor, 4 fraction bits
   * - 0x07
     - ``CONTACT_LEVEL``
     - RW
     - 0x8000
     - 23:0 tip amplitude from which the pen is in contact
   * - 0x08
     - ``LSF_SCALE``
     - RW
     - 0x00AB00AB
     - 15:0 tip, 31:16 ring: inverse width of the line-spread model,
       8 fraction bits (0xAB is 1/1.5 line pitches)
   * - 0x09
     - ``RING_DIST``
     - RW
     - 0x0200
     - 15:0 tip-to-ring distance along the pen, line pitches, 8 fraction bits
   * - 0x0A
     - ``BASE_RATE``
     - RW
     - 0x1
     - 15:0 largest baseline step per window, 1/256 counts
   * - 0x0B
     - ``GAIN_HOVER``
     - RW
     - 0x08004000
     - Kalman gains in hover, 15:0 position, 31:16 velocity, 16 fraction bits
   * - 0x0C
     - ``GAIN_CONTACT``
     - RW
     - 0x4000C000
     - Kalman gains in contact, as ``GAIN_HOVER``
   * - 0x0D
     - ``AFE_CTL``
     - RW
     - 0
     - 15:0 control word; a write sends it to the AFE
   * - 0x0E
     - ``GPIO``
     - RW
     - 0
     - 3:0 output value, 7:4 output enable, 11:8 pin level (read only,
       synchronized)
   * - 0x10 + b
     - ``FREQ[b]``
     - RW
     - 0x0A40 + 0x60 b
     - 15:0 NCO step of bin b, taken at the next window start
   * - 0x20 + b
     - ``NOISE_FLOOR[b]``
     - RO
     - 0
     - 17:0 noise floor of bin b from the last completed window
   * - 0x30
     - ``TRIM``
     - WO
     -
     - 13:8 line, 7:0 gain trim of that line
   * - 0x31
     - ``WINDOW_COUNT``
     - RO
     - 0
     - completed windows
   * - 0x32
     - ``ABORT_COUNT``
     - RO
     - 0
     - aborted windows
   * - 0x33
     - ``SKIP_COUNT``
     - RO
     - 0
     - skipped sweeps
   * - 0x34
     - ``DROP_COUNT``
     - RO
     - 0
     - reports dropped with the FIFO full
   * - 0x3E
     - ``REPORT_LEVEL``
     - RO
     - 0
     - 8:0 words in the report FIFO
   * - 0x3F
     - ``REPORT_DATA``
     - RO
     - 0
     - head of the report FIFO; a read pops it

The counters are 32 bits and wrap. ``host_irq`` is high while any bit of
``IRQ_STATUS & IRQ_ENABLE`` is set.

Settings hold. ``THRESH_MIN``, ``THRESH_MUL``, ``CONTACT_LEVEL``,
``LSF_SCALE``, ``RING_DIST``, ``BASE_RATE``, ``GAIN_HOVER`` and
``GAIN_CONTACT`` are copied when the first sample of sweep 255 is issued and the
copy is used until the window's report is written or the window is aborted. A
write during that time is seen at once on read-back and is used from the next
window on. ``FREQ[b]`` is copied by the slice at the first sample of sweep 0.

Requests that meet:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ``TRIM`` write while the last sweep uses the baseline SRAM, or while
       BIST runs
     - waits in a 2-entry queue and is written when the SRAM is free
       (``STATUS`` bit 3 is set meanwhile)
   * - a third ``TRIM`` write while two wait (only possible during BIST,
       which lasts far longer than two SPI frames)
     - dropped
   * - report due with fewer than 8 words free, or while BIST runs
     - dropped, counted, flagged
   * - ``REPORT_DATA`` read in the cycle the writer uses the SRAM
     - the read is served from the fetched head word; the fetch of the next
       word waits one cycle
   * - ``IRQ_STATUS`` write of 1 in the same cycle as a new event on that bit
     - the bit stays set
   * - ``CONTROL.run`` cleared mid-window
     - window abort; no report
   * - ``CONTROL.run`` cleared, or a frame or gap fault, after the last
       sample of a window and before its report
     - the report of the completed window is written with its held settings,
       and the abort, if any, counts for the next window
   * - BIST started after the last sample of a window and before its report
     - The run starts when ``bist_active`` rises, at the fourth rising
       ``core_clk`` edge after the falling TCK edge in Update-IR (the fifth
       if the request synchronizer misses the first), so 3 to 5 cycles after
       it. If that comes before the Y windows reach the solver, 23 to 25
       ``core_clk`` cycles after the ``afe_clk`` edge that captures the
       window's last sample, the report is not written at all. Otherwise a
       report that falls due while the run lasts is dropped and counted. A
       report already being written when the run starts is committed, sets
       IRQ bit 0 and is lost with the FIFO's contents, uncounted.
   * - settings written during the last sweep or solve
     - used from the next window
   * - ``CONTROL.relearn`` during the last sweep
     - takes effect for the next window
   * - SPI frame while ``rst_n`` is low
     - ignored, ``spi_miso`` undriven
