Verification
------------

The chip is verified by one self-checking testbench, ``stylus_tb``, written
from this specification and the interface document. It holds the chip once as
``dut`` and works only through the pins, with models of the AFE, the SPI host
and the JTAG tester around it. Each run is selected by ``+test=NAME``, prints
``BENCH PASS`` as its last line when every check passed, and stops with
``BENCH FAIL`` on its watchdog or after 30 errors. The runs read the model's
case files in ``tests/cases`` and the BSDL in ``bsdl/stylus.bsd``, and write
no file.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``tb/stylus_tb.sv``
     - pins, clocks, monitors, register table, case loading, report
       comparison, the watchdog and the choice of run
   * - ``tb/run_*.svh``
     - one run each, included into ``stylus_tb``
   * - ``tb/afe_source.sv``
     - the AFE: plays a case's words, with a clock offset in ppm and the
       faults below
   * - ``tb/spi_master.sv``
     - the SPI host in mode 0 at 8 MHz, single frames, bursts and frames cut
       short
   * - ``tb/tap_driver.sv``
     - the JTAG tester at 10 MHz: IR and DR scans, register length, resets
   * - ``tb/afe_ctl_monitor.sv``
     - the AFE's control receiver, which also checks the launch edge
   * - ``tb/bsdl_reader.sv``
     - reads the boundary register, the opcodes and the IDCODE from the BSDL

Stimulus at the pins
~~~~~~~~~~~~~~~~~~~~

``core_clk`` has the period given by ``+period_ns``, and ``afe_clk`` twice that
period unless a run sets an offset. The AFE word and ``afe_frame`` change on
the falling edge of ``afe_clk``, half a period before the rising edge that
takes them, which is 7.5 ns at the nominal rate. The AFE starts each stream
with four idle words, so the ``afe_clk`` side leaves reset before the first
real word, and ends it with four idle words, since the receiver writes a word
into its FIFO one edge after it captures it. A stream is started 0.3 periods
after a rising ``core_clk`` edge, so a run sees the same clock phases every
time.

The SPI host samples ``spi_miso`` 30 ns after the falling edge of
``spi_sck``. The interface allows 40 ns at the pins, and we keep the 10 ns
that the output pad takes, which RTL does not show. TCK starts at 13.3 ns,
a phase that never meets a ``core_clk`` edge, so boundary snapshots are
deterministic. TMS and TDI change on the falling edge of TCK, and TDO is read
on the rising edge.

Every run starts with ``rst_n`` and ``trst_n`` low from 1 ns for 100 ns, and
six cycles later ``rst_n`` is pulsed again for its minimum of 15 ns. Registers
on gated clocks see no clock edge in reset, so only a falling edge of the
synchronized reset clears them, and a start state may already hold that
output low. Each case is then started by ``rst_n`` at its minimum.

Cases and reports
~~~~~~~~~~~~~~~~~

A case is loaded with ``$readmemh``, and a file without its sentinel fails the
run. The case's register writes go out after reset, before the stream, except
the gain trims. These enter only the correction, which the learning window
does not use, so we write them while the learning window streams and save
42,000 cycles per case. The settings-hold check of the ``spi`` run writes them
before the stream, as the case format has it.

The host reads each report with one burst of eight ``REPORT_DATA`` words after
the report-ready interrupt, and the bench compares all eight words with the
model's. Where a window is made of other sweeps than the model's, or its NCO
phases differ, the magnitudes differ a little, since the magnitude is an
approximation that depends on the phase. Such a report must have the model's
found flags, and every fitted position must lie within 32/256 of a line pitch
of the model's for the tip and 128/256 for the ring, whose profile is weaker
and wider.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - what it does and checks
     - review findings
   * - ``workload``
     - The sustained workload case, all six windows, with every report read
       at its interrupt and compared bit for bit. It measures the latency of
       every report and the interval between reports, and its switching
       activity is the power workload.
     - 2, 4
   * - ``cases``
     - The cases ``no_pen``, ``edge``, ``landing``, ``approach`` and ``hop``,
       each from reset, bit for bit. For ``hop`` the host writes the new
       ``FREQ[0]`` and ``FREQ[1]`` once the stream reaches the sweep named in
       its ``case.txt``. In ``approach`` each report is read while the next
       one is written, with the SCK edge that pops a word placed 16, 13, 10
       and 7 cycles before the next report's interrupt, so the fetch of the
       head word meets the report writer.
     - 3, 15, 19
   * - ``spi``
     - Reset value of every register, RW read-back of two patterns, writes
       to read-only registers, frames cut after 20 and 39 bits, GPIO
       outputs, enables and pin levels, the ``AFE_CTL`` word on the AFE
       control pins with the ``afe_ctl_clk`` period. RW1C of
       ``IRQ_STATUS``, and a clear placed from 3 cycles before to 3 cycles
       after a new abort event, calibrated on ``host_irq``: a clear in the
       event's cycle or before leaves the bit set. Then the workload case,
       with one gain trim first written wrong and then right while the
       learning window's last sweep uses the baseline SRAM, and in each pen
       window two held settings changed at offsets from the first sample of
       sweep 255 (4, 900, 64, 1,200, 130, 250 and 500 cycles, and 120, 12
       and 2 cycles before the report interrupt) and put back after the
       report. Every report must stay the model's. A ``CONTACT_LEVEL``
       written in window 4 must change the contact flag of window 5.
     - 11, 17
   * - ``afe``
     - One stream of the workload case that the host does not read until
       the report FIFO is full. ``afe_clk`` runs 200 ppm fast for eight
       windows, where sweeps are skipped and no window is lost. Then
       ``afe_clk`` stops for 1 us, ``afe_frame`` comes at line 20 of the last
       sweep of a window, 40 words arrive at twice the word rate, and a
       frame is missing on line 0. Each fault must abort its window alone,
       and the stream goes on at the start of one of the model's windows,
       whose report must follow. The 33rd report is dropped with
       ``DROP_COUNT`` and its interrupt, the held reports up to the last
       fault are checked, and ``CONTROL`` bit 2 empties the FIFO.
     - 1, 12, 16
   * - ``resets``
     - ``rst_n`` in mid-traffic during a write frame, a TAP scan and a
       stream. A frame started 0 to 6 cycles after ``rst_n`` rises must be
       taken or ignored as a whole, and taken from 40 ns on. A write frame
       and AFE words during ``rst_n``, and a scan during ``trst_n``, are
       ignored, and ``rst_n`` leaves the TAP's instruction alone. ``rst_n`` placed in each half cycle of a word's way through
       the AFE FIFO, and of an SCK edge's way through the SPI synchronizers.
       Both resets together after random traffic. Then the short case with
       four ``trst_n`` pulses in mid-scan, bit for bit.
     -
   * - ``tap``
     - IDCODE after ``trst_n`` and after five TMS cycles, IR capture, the
       length of each data register, BYPASS, every unused opcode acting as
       BYPASS, TDO high impedance outside the shift states. SAMPLE while the
       chip works, against the pins at the capture edge. PRELOAD, then
       EXTEST with a walking one and zero over every input and every output
       and each tristate enable alone, in the BSDL's order. The chip must
       work again after Test-Logic-Reset.
     - 10
   * - ``bist``
     - BIST loaded while ``rst_n`` is low must wait and then pass. A reset
       released 1 to 10 cycles before the status capture must never read as
       a pass. With samples flowing, one full run through the TAP pins with
       all pass bits, ``trst_n`` in each of the first seven cycles after
       Update-IR, in each cycle around the fall of ``A_BIST_EN`` after the
       March elements and in each of the last seven cycles of a run. A run
       with a report held aborts the window, empties the FIFO, holds a trim
       write, unlearns the baselines and sets the memories-overwritten flag
       and interrupt, after which a learning window and a pen window follow.
     - 5, 20

Review findings 6 to 9, 13 and 14 are about the layout, timing and scan
stitching and are checked by the flow and the sign-off. Finding 18 asks for a
planted stuck address pin, which the bench cannot plant without reaching into
the chip. The bench covers the functional-port phase only by its passing
result.

Figures
~~~~~~~

The ``workload`` run prints two figures. ``report_latency_cycles`` is the
largest number of ``core_clk`` cycles from the rising ``afe_clk`` edge that
takes a window's last word to the rising edge of ``host_irq`` for its report,
which the host unit raises once the report's last word is in the FIFO. The
learning window solves nothing and reports early, and the first pen window
solves for a hovering pen, so the reports come 33,807 and 32,837 cycles apart
as the latency grows. ``cycles_per_solution`` is therefore the mean interval
between the reports of windows 2 to 5, once the pen is at contact.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - measured
   * - ``cycles_per_solution``
     - 32,768
     - 32,767.7
   * - ``report_latency_cycles``
     - 2,048
     - 1,154

Run times
~~~~~~~~~

The seven runs must take under 40 s of CPU together. The ``afe`` run is the
longest, because the report FIFO fills only after 32 windows of 32,768
cycles. The table gives each run's CPU time from
``signoff run --only design,bench`` on the RTL, with the runs sharing two
cores of a machine that other jobs were loading. On that machine the same
runs took between 34 s and 50 s in all, depending on its load.

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - CPU
   * - ``workload``
     - 1.55 ms
     - 2.2 s
   * - ``cases``
     - 5.84 ms
     - 9.5 s
   * - ``spi``
     - 2.92 ms
     - 4.7 s
   * - ``afe``
     - 8.99 ms
     - 13.0 s
   * - ``resets``
     - 1.23 ms
     - 1.4 s
   * - ``tap``
     - 0.72 ms
     - 0.5 s
   * - ``bist``
     - 2.31 ms
     - 3.2 s
   * - all
     - 23.6 ms
     - 34.5 s

Other results of the same runs follow. A complete BIST run takes 3,599
cycles from Update-IR to the memories-overwritten interrupt, and ``trst_n``
one cycle or more after Update-IR still lets a run start. After ``rst_n``
rises, SPI frames are taken from the third cycle on.

At 200 ppm the ``afe`` run sees 13 sweeps skipped in its first eight
windows, one in about 160, as the sample path section expects. No window is
lost and every report stays near the model's.
