A report is eight 32-bit words, written to the report FIFO in the order below
within 2,048 cycles of the window's last sample. Positions are in line pitches
with 8 fraction bits, counted from the first line of their axis (X from line 0,
Y from line 32). A field of an electrode or axis that was not found reads 0.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 31:24
     - sync byte, 0xA5
   * - 0
     - 23:16
     - window number, the low byte of ``WINDOW_COUNT`` after this window
   * - 0
     - 15:8
     - flags: 8 tip X found, 9 tip Y found, 10 ring X found, 11 ring Y found,
       12 contact, 13 tilt and azimuth valid, 14 baselines learned before this
       window, 15 memories overwritten by BIST since the last report
   * - 0
     - 7:0
     - sweeps skipped in this window
   * - 1
     - 31:16, 15:0
     - tip X and tip Y from the fits, signed 8.8
   * - 2
     - 31:16, 15:0
     - ring X and ring Y from the fits, signed 8.8
   * - 3
     - 31:16, 15:0
     - filtered X and Y (Kalman), signed 8.8
   * - 4
     - 31:16, 15:0
     - filtered X and Y velocity, signed 8.8 line pitches per window
   * - 5
     - 23:0
     - tip amplitude from the X fit, unsigned, saturates
   * - 6
     - 23:0
     - ring amplitude from the X fit, unsigned, saturates
   * - 7
     - 31:16
     - tilt from the panel's normal, unsigned, 65,536 to a turn
   * - 7
     - 15:0
     - azimuth of the ring seen from the tip, 65,536 to a turn, 0 along +X
       and 16,384 along +Y

Bits not listed read 0. The report FIFO holds 32 reports. When fewer than eight
words are free at the time a report is due, the new report is dropped,
``DROP_COUNT`` counts it and ``IRQ_STATUS.report_dropped`` is set; the reports
already held are kept.

The report writer and SPI reads share the FIFO's single SRAM port. The writer
has priority. The SPI side fetches the head word into a register when the FIFO
becomes non-empty and after every pop, so a read of ``REPORT_DATA`` never waits
for the SRAM; a collision only delays that fetch by one cycle. A read of
``REPORT_DATA`` with the FIFO empty returns 0 and pops nothing.
