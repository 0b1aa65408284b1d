Verification
------------

The chip is verified by one self-checking testbench, ``stylus_tb``, written
from this specification and the interface document. It holds the chip once as
``dut`` and works only through the pins, with models of the AFE, the SPI host
and the JTAG tester around it. Each run is selected by ``+test=NAME``, prints
``BENCH PASS`` as its last line when every check passed, and stops with
``BENCH FAIL`` on its watchdog or after 30 errors. The runs read the model's
case files and the BSDL in ``bsdl/stylus.bsd``, and write no file. The case
folder is the define ``STYLUS_CASES``, which is ``tests/cases`` unless the
design file's bench sets it (``tests/cases/b8`` for the eight-bin derivative).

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
     - the AFE: plays the words of one or two cases, with a clock offset in
       ppm, another word rate over a range of words, and the faults below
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

The AFE control monitor takes every word off ``afe_ctl_data`` on the rising
edge of ``afe_ctl_clk``. While ``rst_n`` is high, it counts every change of
``afe_ctl_data`` or ``afe_ctl_strobe`` that does not come in the time step where
``afe_ctl_clk`` falls. It starts at the first fall of ``rst_n`` after time 0. Until
then a netlist shows its start state, which settles at time 0 with ``rst_n``
already high, and from some random starts this was counted as a launch in every
run. A run in which ``rst_n`` never falls fails, since the monitor would then
have checked nothing. A copy of ``afe_ctl`` without its own assertion that sends
the data one ``core_clk`` cycle after the falling edge fails the ``spi`` run
with 26 such changes and the ``tap`` run with 18.

Cases and reports
~~~~~~~~~~~~~~~~~

A case is loaded with ``$readmemh``, and a file without its sentinel fails the
run. Besides the stream, the register writes and the reports that the
reference model section describes, every case has two files that the bench
needs.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``noise.hex``
     - the model's ``NOISE_FLOOR[0]`` to ``NOISE_FLOOR[NUM_BINS-1]`` after
       each window, 8 hex digits a word, sentinel ``FFFFFFFF``
   * - ``events.hex``
     - what the bench does while the stream plays, one event a line in
       stream order, 16 hex digits ``{kind, stream sweep, 4'h0, payload}``,
       sentinel of sixteen ``F``

An event of kind 1 is a register write with the payload ``{command, data}``.
The bench completes it 100 cycles after the first sample of that sweep
reaches the pins, or as soon as the SPI port is free, and the case must give
the same reports for any time up to the next copy of that register. Kind 2
asks for the sweep to be skipped. Kind 3 says that lines ``payload[39:32]``
to ``payload[31:24]`` of the sweep all carry the word ``payload[11:0]``, which
the bench also drives through the boundary register for part of that sweep.
Kind 4 cuts the sweep after its first ``payload[5:0]`` lines. The AFE then
goes on with line 0 of the next sweep, whose frame aborts the window, so a cut
belongs in the last sweep of a window.

The case's register writes go out after reset, before the stream, except the
gain trims. These enter only the correction, which the learning window does
not use, so we write them while the learning window streams and save 42,000
cycles per case. The session case writes them before the stream, as the case
format has it.

The host reads each report with one burst of eight ``REPORT_DATA`` words after
the report-ready interrupt, and the bench compares all eight words with the
model's. It then reads the noise floors of every bin and compares them too.
The floors are the only place where the noise bins show, so a fault in a
noise bin's oscillator or in the floor sums would otherwise pass. Where a
window is made of other sweeps than the model's, or its NCO phases differ, the
magnitudes differ a little, since the magnitude is an approximation that
depends on the phase. Such a report must have the model's found flags, and
every fitted position must lie within 32/256 of a line pitch of the model's
for the tip and 128/256 for the ring, whose profile is weaker and wider. Its
noise floors are not compared.

The session case
~~~~~~~~~~~~~~~~

The ``afe`` run needs 33 windows before the report FIFO overflows, so the
first ten reports come from the session case and are checked bit for bit. The
session runs on the workload's panel, so the run can go on into the workload
stream without learning again. Its settings are not the reset values, and
tones at the frequencies of bins 3 and 5 reach every line.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - window
     - pen
     - what the bench does
   * - 0
     - far away, learning
     - one gain trim is written wrong before the stream and right 60 cycles
       into the last sweep, while the baseline SRAM is busy
   * - 1
     - far away
     -
   * - 2
     - lands in the middle of the window
     - settings changed during the last sweep and the solve and put back
       after the report
   * - 3 to 5
     - still at the panel's edges: tip peaks at lines 0 and 63, at lines 31
       and 32, and beyond the corner of lines 0 and 63
     - as window 2
   * - 6
     - still inside, tip at X 27.6 and Y 9.4 (lines 28 and 41)
     - two sweeps played at a third of the word rate, each with ``afe_data``
       held by EXTEST (below), ``FREQ[0]`` and ``FREQ[1]`` written for the
       next window, settings changed as in window 2
   * - 7
     - at contact on the new carriers, moving
     - ``CONTACT_LEVEL`` written above the tip's amplitude during the last
       sweep
   * - 8
     - moving, now reported in hover
     - one sweep skipped
   * - cut
     - comes to rest
     - cut after line 0 of sweep 255, which aborts the window (below)
   * - 9
     - at rest, in hover
     -

The settings written in windows 2 to 6 and their times from the first sample
of sweep 255 are given below. Negative times count back from the report
interrupt, with the latency measured in the window before. Every report must
still be the model's, and windows 7 and 8 show the new carriers and contact
level, which the model knows from ``events.hex``.

.. list-table::
   :header-rows: 1

   * - window
     - first write
     - second write
   * - 2
     - ``THRESH_MIN`` at 4 cycles
     - ``LSF_SCALE`` at 900
   * - 3
     - ``CONTACT_LEVEL`` at 64
     - ``RING_DIST`` at 1,200
   * - 4
     - ``GAIN_HOVER`` at 130
     - ``THRESH_MUL`` at -120
   * - 5
     - ``CONTACT_LEVEL`` at 250
     - ``GAIN_CONTACT`` at -12
   * - 6
     - ``BASE_RATE`` at 500
     - ``THRESH_MIN`` at -2

Skip. The six words before the frame of the chosen sweep come at twice the
word rate, so the FIFO holds four words or more when that frame reaches its
head, and ``afe_rx`` skips exactly that sweep. In our runs five to eight such
words gave the skip, four gave none, and nine made the FIFO overflow. The
model gets the skipped sweep from ``events.hex``, so the report, its skip
count and the noise floors are exact, and the one ``IRQ_STATUS.sweep_skipped``
comes in the skip's window.

Abort. After window 8 the AFE plays one more window up to line 0 of its sweep
255 and then sends the frame word of the next sweep. ``afe_rx`` finds that
frame in place of line 1 and aborts the window at its next issue slot, while
line 0 is still on its way through the slices, which must drop it. The frame
starts the next window at once. The model gets the cut from ``events.hex``. It
drops the window, counts the NCO step of the one line sent, and starts window
9 at the next sweep, so window 9's report and noise floors are exact. The
abort interrupt must come alone, and in our runs it rose 10 cycles after the
first sample of sweep 255. A slice that let line 0 through would start a
baseline pass with it, and window 9's noise floors would then count that line
too.

EXTEST while the chip works. The SAMPLE/PRELOAD instruction loads a boundary
vector that holds ``afe_data`` at the span's word, ``rst_n`` and ``spi_cs_n``
high, the other inputs low, and every output low and disabled. EXTEST and then
BYPASS are loaded while the sweep plays at a third of the rate, which holds the
core side of the AFE pins from line 23 to line 45. The stream carries the same
word on lines 2 to 62, so the window stays the model's unless an input cell
fails to pass its update stage to the core. The two spans use 0x000 and 0xFFF,
so every data cell's update stage must pass both levels. A stuck upper bit
changes the window's report, while one of the lowest bits moves the sums by
less than a magnitude step and may not show. A ``frame`` cell stuck at 1
aborts the window. The tap run's EXTEST covers the other direction, from the
pads into the cells.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - what it does and checks
     - review findings
   * - ``workload``
     - The sustained workload case, all six windows, with every report and
       the noise floors read at its interrupt and compared bit for bit. It
       measures the latency of every report and the interval between
       reports, and its switching activity is the power workload.
     - 2, 4
   * - ``cases``
     - The approach case from reset, bit for bit. Each report from window 1
       on is read while the next one is written, with the SCK edge that pops
       a word placed 16, 13, 10 and 7 cycles before the next report's
       interrupt, so the fetch of the head word meets the report writer.
       At eight bins the case's threshold follows the floor of bin 7.
     - 3, 19, 46
   * - ``spi``
     - Reset value of every register, RW read-back of two patterns, writes
       to read-only registers, frames cut after 20 and 39 bits, GPIO
       outputs, enables and pin levels, the ``AFE_CTL`` word on the AFE
       control pins with the ``afe_ctl_clk`` period. RW1C of
       ``IRQ_STATUS``, and a clear placed from 3 cycles before to 3 cycles
       after a new abort event, calibrated on ``host_irq``: a clear in the
       event's cycle or before leaves the bit set.
     -
   * - ``afe``
     - The session case with its cut window, its ten reports held in the
       report FIFO and compared bit for bit at the end, its noise floors at
       each interrupt.
       Then the workload stream with ``afe_clk`` 200 ppm fast for six
       windows, where sweeps are skipped and no window is lost. Then
       ``afe_clk`` stops for 1 us, ``afe_frame`` comes at line 20 of the last
       sweep of a window, 40 words arrive at twice the word rate, and a frame
       is missing on line 0. Each fault must abort its window alone, and the
       stream goes on at the start of one of the model's windows, whose
       report must follow. The 33rd report is dropped with ``DROP_COUNT``
       and its interrupt, the held reports up to the last fault are checked,
       and ``CONTROL`` bit 2 empties the FIFO.
     - 1, 3, 11, 12, 15, 16, 17, 21
   * - ``resets``
     - ``rst_n`` in mid-traffic during a write frame, a TAP scan and a
       stream. A frame started 0 to 6 cycles after ``rst_n`` rises must be
       taken or ignored as a whole, and taken from 40 ns on. A write frame
       and AFE words during ``rst_n``, and a scan during ``trst_n``, are
       ignored, and ``rst_n`` leaves the TAP's instruction alone. ``rst_n``
       placed in each half cycle of a word's way through the AFE FIFO, and of
       an SCK edge's way through the SPI synchronizers. Both resets together
       after random traffic. Then the short case with four ``trst_n`` pulses
       in mid-scan, bit for bit.
     -
   * - ``tap``
     - IDCODE after ``trst_n`` and after five TMS cycles, IR capture, the
       length of each data register, BYPASS with its first bit out, every
       unused opcode acting as BYPASS, TDO high impedance outside the shift
       states. SAMPLE while the chip works, against the pins at the capture
       edge. PRELOAD, then EXTEST with a walking one and zero over every
       input and every output and each tristate enable alone, in the BSDL's
       order. The chip must work again after Test-Logic-Reset.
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
   * - ``background``
     - The background case, all 19 windows bit for bit with their noise
       floors. A step of 40 counts of the tip carrier on X lines 11 to 13,
       with no pen, is found as the tip on X alone. It must be found in 1 to
       15 windows and not in the last report, so the lines are learned again.
     - 15
   * - ``status``
     - ``STATUS`` once the short case's stream stops after a window
       (0x3), with ``CONTROL.run`` cleared between windows and set again
       without a stream (0x2 both), and after two more windows while a BIST
       run loaded between windows lasts (0x4) and after it (0x0).
     -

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

The runs should take under 40 s of CPU together, because the sign-off repeats
them for gate-level simulation and for every mutant. The ``afe`` run is the
longest, because the report FIFO fills only after 32 windows of 32,768
cycles. For that reason it also carries the session case, whose windows
would otherwise need a run of their own. The ``background`` run needs 19
windows, since the relearn acts only after 15. The table gives each run's
CPU time from ``signoff run --only lock,design,bench`` on the RTL of 63727f9,
on an otherwise idle machine. The nine runs miss the 40 s by 0.3 s at six
bins and by 18 s at eight, where every window demodulates two more bins.

.. list-table::
   :header-rows: 1

   * - run
     - simulated
     - CPU, six bins
     - CPU, eight bins
   * - ``workload``
     - 1.58 ms
     - 2.4 s
     - 3.1 s
   * - ``cases``
     - 1.60 ms
     - 3.6 s
     - 3.5 s
   * - ``spi``
     - 0.99 ms
     - 1.1 s
     - 2.4 s
   * - ``afe``
     - 10.00 ms
     - 17.0 s
     - 23.9 s
   * - ``resets``
     - 1.26 ms
     - 1.5 s
     - 2.4 s
   * - ``tap``
     - 0.72 ms
     - 0.7 s
     - 0.9 s
   * - ``bist``
     - 2.31 ms
     - 4.0 s
     - 5.9 s
   * - ``background``
     - 4.77 ms
     - 8.1 s
     - 13.7 s
   * - ``status``
     - 1.17 ms
     - 2.0 s
     - 2.5 s
   * - all
     - 24.4 ms
     - 40.3 s
     - 58.2 s

Other results of the same runs follow. A complete BIST run takes 3,599
cycles from Update-IR to the memories-overwritten interrupt, and ``trst_n``
one cycle or more after Update-IR still lets a run start. After ``rst_n``
rises, SPI frames are taken from the third cycle on. The session's report
interrupts come 1,208 to 1,279 cycles after the first sample of sweep 255
once a pen is found. Window 9 reports at 1,281 cycles, because the frame that
aborted the cut window waited one issue slot, so the AFE FIFO has held one
more word since. The EXTEST spans hold ``afe_data`` from line 23 or
24 to line 45 or 46 of their sweeps.

At 200 ppm the ``afe`` run sees 9 sweeps skipped in six windows, one in about
170, as the sample path section expects. No window is lost and every report
stays near the model's.

Gate-level runs
~~~~~~~~~~~~~~~

The sign-off repeats every run on the synthesized and the final netlist, from
three random starts and from all ones. With the monitor as described above, all
56 of these runs pass (seven runs, four starts, two netlists). They were run
with the sign-off's own build and run commands on the netlists of its last
gate-level check, and the sign-off's check itself has not been run again since.
The ``afe`` run on the netlists has not been repeated since the session case
gained its cut window.

Mutants
~~~~~~~

``signoff run signoff/stylus.toml --only mutants`` draws 30 mutants over all
modules and 20 in control logic. A survivor gets a better test, and the RTL
is never changed to remove one. The table gives the results with the default
draw, from ``signoff run signoff/stylus.toml --only
lock,design,bench,coverage,mutants -j 4``, and with ``--only mutants --seed 2
-j 4``, both run on the working tree of 2026-12-25.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules (85% needed)
     - control logic (70% needed)
   * - default
     - 26 of 30, 86.7%
     - 18 of 20, 90%
   * - ``--seed 2``
     - 25 of 30, 83.3%
     - 19 of 20, 95%

With the default draw the bench first caught 22. The skipped sweep of the
session case catches a bin 1 NCO that steps wrongly over a skip, the EXTEST
spans catch a stuck update stage in the input cell of ``afe_data[10]``, and
the noise floors catch a stuck bit in the bin 3 floor sum and in the bin 3
oscillator table, which the tone at that bin's frequency makes visible. The
cut window of the session catches a bin 0 slice whose squash compares the
line with 63 the wrong way (``bin_slice.sv:117``), through window 9's noise
floors. The same check on the tree before the cut window caught 17 of the 20
in control logic. With ``--seed 2`` the bench caught 24, and the overflow
during the solve of the window before catches a solver that cancels its fits
on any abort.

The survivors below change no pin in any run we could build, so we list them
with the reason instead of a test.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why no pin changes
   * - ``tap.sv:162``, the bypass register cleared in Select-DR instead of
       Capture-DR
     - Every way into Shift-DR passes Select-DR and then Capture-DR, so the
       first bit out is still 0, which the ``tap`` run checks. The register
       differs only in Select-IR and Capture-IR, where ``tdo`` is not driven.
   * - ``divider.sv:50``, bit 26 of the second trial stuck at 0
     - A numerator whose upper 24 bits reach the denominator saturates the
       quotient, and each step keeps the remainder below the divisor. The
       second trial is then either below 2^24 or negative and above -2^25,
       with bits 26 and 25 both set, so bit 26 alone never decides it.
   * - ``serial_multiplier.sv:24``, ``done`` without reset
     - ``done`` is loaded from ``steps == 1`` on every edge, and ``steps``
       has its reset. The core reset leaves through two flops, so at least
       two ``core_clk`` edges load ``done`` with 0 while the solver is still
       in reset.
   * - ``clock_gate.sv:9``, scan enable of the order stage's gate in the
       bin 0 magnitude stuck at 1
     - The stage then loads in every cycle, but it takes the same absolute
       values again, and the last stage loads only after a valid order
       stage. Only the power changes.
   * - ``bin_slice.sv:124`` (seed 2), the squash of ``last_add`` in bin 1
     - The bin then finishes one stale magnitude after an abort. The baseline
       unit takes its valid and line from bin 0 alone, and the next pass
       loads every bin's magnitude again before using it.
   * - ``clock_gate.sv:9`` (seed 2), clock of the ``WINDOW_COUNT`` gate
       inverted
     - The counter moves half a cycle early. Only a read whose copy falls in
       that half cycle could see it.
   * - ``stylus_core.sv:165`` (seed 2), ``broadcast_first`` without reset
     - It is loaded with every broadcast sample and used only with one.
   * - ``spi_slave.sv:92`` (seed 2), the command load without its SCK edge
     - The command register loads in every cycle of the last command bit,
       but the load on the edge comes last, and nothing reads the register
       before it.
   * - ``bsr_cell_observe.sv:18`` (seed 2), shift stuck at 1 in the
       ``core_clk`` cell
     - The cell shifts outside Shift-DR too, but every scan captures it
       again before its bit reaches ``tdo``.
   * - ``magnitude.sv:34`` (seed 2, control), ``order_valid`` of bin 2
       stuck at 1
     - The last stage then loads in every cycle, but the order stage below
       it changes only in the cycle before a valid one, so it holds the same
       magnitude when the baseline unit takes it.
   * - ``bin_slice.sv:117`` (control), bin 2 never squashes
     - After an abort bin 2 finishes the last-sweep lines already on their
       way, so its valid rises where bin 0's stays low. The core takes the
       valid and line from bin 0 alone and loads the magnitudes only when bin
       0's is valid. In bin 2 every stage then loaded whenever it did in bin
       0, from the same sums, so the magnitude taken is the correct one.
   * - ``peak_window.sv:40`` (control), ``pending`` of the ring window
       without reset
     - ``pending`` is read only by itself and by the tail gates, whose
       enables need ``update``. After a reset the first update is always for
       line 0 of an axis, because a baseline pass starts only at line 0 and a
       cancel empties its whole pipeline. Line 0 counts as a new peak, so it
       clocks all three tail words with 0 and loads ``pending`` with 3 from
       any old value.

Both ``bin_slice.sv:117`` mutants also break the assertion in ``stylus_core``
that keeps the slices in step, but the mutants check reads the RTL without
its assertions.

At eight bins
^^^^^^^^^^^^^

The derivative's sign-off draws its mutants from the same RTL with
``NUM_BINS`` at 8, so the draw reaches the two added slices. In r21 (commit
1c1bb58) the bench caught 26 of 30 over all modules and 17 of 20 in control
logic. Six of its seven survivors are the stylus chip's, listed above
(``tap.sv:162``, ``divider.sv:50``, ``serial_multiplier.sv:24``, the scan
enable of bin 0's order-stage gate, bin 2's squash and the ring window's
``pending``). One is new:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - mutant
     - why no pin changes
   * - ``magnitude.sv:41`` (control, eight bins), the flush of bin 7's
       order stage stuck at 0
     - After an abort bin 7's last stage loads once more, from the order
       stage's stale values, while bin 0's stays low. The core loads the
       slices' magnitudes only when bin 0's valid is set, and by then every
       stage of bin 7 has loaded again from the new window's sums, as in bin
       0. Like the squash mutants it breaks the assertion that keeps the
       slices in step, which the mutants check does not read.

For the two survivors of the slices we ran the derivative's seven bench runs
once more on the mutant bench of r21, with two other versions of the
eight-bin session case: one with tones of 5 counts at the frequencies of bins
2, 4, 6 and 7 on every line, and one with tones of 12 counts at those
frequencies on line 63 alone. Both mutants passed every run, and the
unmutated bench passed too, so neither case was kept.
