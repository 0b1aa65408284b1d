Sample path
-----------

Number formats
~~~~~~~~~~~~~~

Every value below is an integer in two's complement unless it is called
unsigned. ``>>>`` is an arithmetic shift (rounds toward minus infinity) and
``>>`` a logical one. A value "saturates" to its width when it is clamped to the
largest or smallest value that the width holds.

.. list-table::
   :header-rows: 1

   * - value
     - width
     - format
   * - AFE sample ``s``
     - 12
     - signed, counts
   * - NCO phase
     - 16
     - unsigned, 1/65,536 of a turn
   * - frequency word ``FREQ[b]``
     - 16
     - unsigned, phase step per sample
   * - local oscillator ``cos``, ``sin``
     - 10
     - signed, full scale 511
   * - mixer product
     - 22
     - signed
   * - line sums ``I``, ``Q``
     - 32
     - signed, wrap on overflow (30 bits are needed)
   * - magnitude ``mag``
     - 18
     - unsigned, saturates
   * - baseline ``base``
     - 26
     - unsigned, 18 integer and 8 fraction bits
   * - gain trim ``trim``
     - 8
     - signed, gain = (256 + trim) / 256
   * - corrected value ``corr``
     - 20
     - signed, counts, saturates
   * - threshold ``T``
     - 20
     - unsigned, counts

AFE receiver
~~~~~~~~~~~~

``afe_data`` and ``afe_frame`` are captured on the rising edge of ``afe_clk``
and written as one 14-bit word ``{resync, frame, data}`` into an 8-entry FIFO
whose pointers cross in Gray code. The read side works on ``core_clk``. A captured word is written into the FIFO on the
next ``afe_clk`` edge, so ``afe_clk`` must run for at least one edge after the
last word of a stream.

The write side has its own reset, ``afe_rst_n``, which must be asserted
whenever the read side's ``core_rst_n`` is, so that the two pointers never
disagree. Once released, the write side takes a word on every ``afe_clk`` edge.
Words seen before the first frame are discarded by the read side.

The read side keeps a free-running phase bit that toggles every cycle after
reset. A sample is issued to the slices only in cycles where the phase bit is
1, so two samples are always an even number of cycles apart and at least two
cycles apart. Each issued sample carries its line number, ``first`` (sweep 0 of
the window) and ``last`` (sweep 255). Words that are discarded are popped one
per cycle.

Line and sweep counters follow the words. The word with ``frame`` set is line 0.
The sweep counter counts accepted sweeps, 0 to 255, and a window ends after the
last sample of sweep 255.

Sweep skipping. When a word with ``frame`` set is at the head of the FIFO and
the read side sees at least 4 words in the FIFO, the whole sweep that it starts
is discarded: words are popped one per cycle without being issued, up to the
next word with ``frame`` set. The sweep counter does not advance, and one
``nco_skip`` pulse, given as the frame word of the skipped sweep is dropped at
the start of the skip, tells the slices to advance their NCOs by 64 steps, so the
NCO phase stays what it would have been had the sweep been processed. The skip
is counted in the window's report and in ``SKIP_COUNT``. The words of a skipped
sweep are checked like issued ones, so a frame that comes early or late during
a skip aborts the window as below.

The mark of 4 allows for the two sides seeing each other late. A word shows up
at the read side two to three cycles after it is written, and a pop shows up at
the write side up to four core cycles later, so a read-side count of 6 already
looks full to the write side. In unit simulations with ``afe_clk`` 200 ppm fast,
a mark of 6 overflowed about once a window, while a mark of 4 ran without an
abort from 200 ppm up to 2% fast. A skip only sheds the three or so words that
have built up, so at 200 ppm one sweep in about 160 is skipped (36 in 5,612
stream sweeps in simulation). No window is lost, because a window is 256
accepted sweeps. A wrong frame costs the read side one issue slot, so a skip
can follow it even at the nominal rate.

Overflow. When the write side finds the FIFO full, it drops words until the
next word with ``frame`` set and writes that word with ``resync`` set. The read
side aborts the window when it reads a ``resync`` word, and starts a new window
with that word as line 0 of sweep 0. While the write side drops words nothing
arrives, so most overflows are first seen as a gap, and the ``resync`` word then
finds no window open and simply starts the next one.

Window abort. One abort pulse ``win_abort`` goes from ``afe_rx`` to every unit.
It is raised by:

* a word with ``resync`` set (overflow);
* a word with ``frame`` set at any line other than 0 (wrong frame); this word
  then starts sweep 0 of a new window. A wrong frame aborts the window even
  when the FIFO holds 4 words, and the sweep that it starts may then be
  skipped;
* a word without ``frame`` where line 0 is due (missing frame); words are then
  discarded up to the next word with ``frame`` set;
* more than 8 ``core_clk`` cycles between the arrivals of two words at the
  read side inside a window (gap); words are then discarded up to the next word
  with ``frame`` set. The gap is timed from the last arrival, so a stream that
  stops inside a window aborts it without waiting for another word;
* the start of a BIST run, and ``CONTROL.run`` cleared by the host; words are
  discarded while ``run`` is low or ``bist_active`` is high, and then up to the
  next word with ``frame`` set.

A window is open from its first sample to its last, and ``win_abort`` is raised
only while one is open. A fault between windows, such as a missing frame where
the next window's line 0 is due or ``run`` cleared just after ``win_done``,
discards words up to the next frame without an abort, so the window that has
just completed keeps its report. Note that a single spurious frame bit costs two
aborts. The spurious frame starts a new window, and the AFE's next true frame
then arrives at the wrong line of it.

``win_done`` comes with the last sample of sweep 255. ``skip_count`` counts the
sweeps skipped since the previous window ended, saturating at 255, and returns
to 0 with ``win_done`` or an abort. A skip just before a window's first sample
therefore counts for that window, and no skip can follow the first sample of
sweep 255, so the count is final from then on.

An aborted window writes no report and leaves the baselines as they were after
the last line written before the abort. Fits in progress are cancelled, the
settings hold ends, ``ABORT_COUNT`` counts it and ``IRQ_STATUS.window_abort``
is set. Processing restarts at sweep 0 of the next window. An abort after
``win_done`` belongs to the next window, and the window that has just completed
still finishes its baseline pass, fits, filters and report.

Bin slice
~~~~~~~~~

NCO. Each slice holds a 16-bit phase ``ph``, cleared by reset. For every issued
sample, the sample is mixed with the oscillator at ``ph``, and then
``ph = ph + f``. On ``nco_skip``, ``ph = ph + 64 * f`` (modulo 65,536). The
frequency ``f`` is copied from ``FREQ[b]`` when the first sample of sweep 0
arrives, and that sample already uses the new ``f``.

Oscillator. With ``i = ph[15:8]``, ``q = i[5:0]`` and the quarter-wave values
``W[q] = round(511 * sin(2 * pi * (q + 0.5) / 256))`` for ``q`` in 0 to 63:

.. list-table::
   :header-rows: 1

   * - ``i[7:6]``
     - ``sin(i)``
   * - 0
     - ``W[q]``
   * - 1
     - ``W[63 - q]``
   * - 2
     - ``-W[q]``
   * - 3
     - ``-W[63 - q]``

``cos(i) = sin((i + 64) mod 256)``. The table is generated by
``model/gen_sine_table.py``.

Choosing frequency words. A line is sampled once per sweep, so over a window
two carriers cancel in each other's bins only when both the difference and the
sum of their words are multiples of 4 and not multiples of 1,024. A word that
is a multiple of 512 meets its own image and doubles or cancels the carrier.
The reset values of ``FREQ`` meet these rules for every ``NUM_BINS`` from 6 to
10, and ``carrier_conflicts()`` in the reference model checks any set of
words.

Mixer and sums. ``pI = s * cos(i)`` and ``pQ = s * sin(i)``, each 22 bits. For
line ``k``, ``I[k] = I[k] + pI`` and ``Q[k] = Q[k] + pQ`` in 32 bits, where the
old sums read as zero in sweep 0. The SRAM word of line ``k`` holds ``Q[k]`` in
bits 63:32 and ``I[k]`` in bits 31:0.

Magnitude. In sweep 255, after the final add, with ``a = |I|`` and ``b = |Q|``
taken as 32-bit unsigned values, ``mx = max(a, b)`` and ``mn = min(a, b)``:
``m = max(mx, mx - (mx >> 3) + (mn >> 1))`` and
``mag = min(m >> 10, 262143)``.

Each slice sends one ``mag`` per line of sweep 255, with its line number. All
slices see the same samples with the same latency, so the magnitudes of one line
arrive together. A sum stays below 2^28 in size (256 products of at most
2,048 x 511), so the magnitude stage works on the low 29 bits of the sums.

Slice pipeline. Counted in ``core_clk`` edges from the edge A that accepts a
sample:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - A
     - sample, line and flags registered, cos of the current phase to the
       multiplier
   * - A+1
     - phase advanced, sin to the multiplier, cos product in carry-save form
   * - A+2
     - read of the line's sums, I product added up
   * - A+3
     - old sums in the SRAM's read register, Q product added up
   * - A+4
     - new sums registered
   * - A+5
     - write of the new sums
   * - A+7
     - ``mag`` and ``mag_line`` out, with ``mag_valid`` for one cycle

One quarter-wave table serves cos and sin on alternate cycles, and the 12x10
product is formed in radix-4 Booth digits and a carry-save tree, then added in
the next cycle. The read at A+2 and the write at A+5 keep the SRAM on
alternate cycles because samples come an even number of cycles apart, and the
slice makes no SRAM access later than five cycles after its last sample. A
``win_abort`` clears the magnitudes of the open window that are still in the
slice. Once line 63 of sweep 255 has been accepted they belong to a completed
window, and an abort leaves them alone.

Baseline unit
~~~~~~~~~~~~~

Bin 0 is the tip carrier and bin 1 the ring carrier. The baseline SRAM word of
line ``k``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 25:0
     - ``base_tip``, unsigned 18.8
   * - 51:26
     - ``base_ring``, unsigned 18.8
   * - 55:52
     - ``count``, windows above threshold without a pen
   * - 63:56
     - ``trim``, signed gain trim

Correction. For electrode ``e`` (tip from bin 0, ring from bin 1):
``diff = (mag << 8) - base`` (signed, 28 bits),
``gain = 256 + trim``, and ``corr = (diff * gain) >>> 16``, saturated to 20
bits. Since ``|diff|`` stays below 2^26 and ``gain`` is at most 383, the
saturation never acts.

Threshold. At the first sample of sweep 255,
``T = max(THRESH_MIN, (NF_min * THRESH_MUL) >> 4)``, where ``NF_min`` is the
smallest noise floor of bins 2 and up from the last completed window (0 after
reset). ``T`` saturates at 2^20 - 1, which changes no outcome because
``|corr|`` stays below 2^19.

Noise floor. For every bin, ``NF[b] = (sum of mag over the 64 lines) >> 6``,
taken at the end of every completed window and readable in ``NOISE_FLOOR[b]``.

Learning. After reset, after BIST and after ``CONTROL.relearn``, the baselines
are unlearned. In the next window every line is written with
``base = mag << 8`` for both electrodes and ``count = 0``, and no pen is found
in that window. Once line 63 is written the baselines are learned. The
``learned`` output gives the state at the start of the window's pass, so it
reads 0 during and right after a learning pass, and it falls at once when BIST
starts. After an abort in the first lines of sweep 255 no pass may have
started, and ``learned`` keeps its value until the next pass starts.

Tracking. In sweep 255 of a learned window, for each line, using ``pen_prev``
(the tip was found on both axes in the last completed window):

* ``pen_prev`` set: ``count = 0``, the baselines stay.
* both ``|corr|`` below ``T``: for each electrode,
  ``base = base + clamp(diff >>> 4, -BASE_RATE, +BASE_RATE)``, saturated to 26
  unsigned bits, and ``count = 0``.
* otherwise ``count = count + 1``; when it reaches 15, both baselines are set
  to ``mag << 8`` and ``count = 0``. A background that moved above the
  threshold on one axis is so learned again after 15 windows (3.7 ms)
  without a pen. Such lines are found as the tip on their own axis only, so
  they do not set ``pen_prev``. A pen is found on both axes at once, so its
  lines stay as they are while it is there. A background that rises above
  the threshold on both axes at once is taken for a pen in the same way, and
  stays until ``CONTROL.relearn``.

``BASE_RATE`` is in 1/256 counts per window. The default of 1 moves a baseline
by at most 254 counts in 16 s, so a pen that approaches more slowly than that is
still detected. The write-back uses the SRAM's bit mask and leaves ``trim``
alone. Where the baselines stay, only ``count`` is written. A tracking step
never takes a baseline past ``mag << 8``, so its saturation never acts either.
No baseline is written after a window abort.

Gain trim. The trims live only in the baseline SRAM, which has no reset and
which BIST overwrites, so the host writes ``TRIM`` for all 64 lines after
every reset and after every BIST run. A host write of ``TRIM`` writes the line's ``trim`` byte by a masked
SRAM write. While the last sweep's pass uses the SRAM (from the read of line 0
to the write of line 63, about 140 cycles) a write waits in a 2-entry queue.
An SPI write frame lasts at least 5 us, so at most one write can wait, and none
is lost. ``trim_ready`` is high while no pass is running, no magnitude arrives
and ``bist_active`` is low, and a trim is written in the cycle it is accepted.

Peak search and windows. For each electrode and axis, over the axis' 32 lines,
the peak is the first line with the largest ``corr``. The electrode is found on
that axis when ``corr[peak] > T`` and the baselines are learned. The window
sent to the solver is ``w[j] = corr[peak + j - 3]`` for ``j`` in 0 to 6, where
lines outside the axis read as 0. The X windows go to the solver once line 31 is
corrected and the Y windows once line 63 is. The windows, peaks and found flags
are valid in the cycle of ``axis_done``, and the solver copies them then.

Baseline pipeline. Counted in ``core_clk`` edges from the edge M that accepts a
line's magnitudes:

.. list-table::
   :header-rows: 1

   * - edge
     - step
   * - M
     - read of the line's word, magnitudes registered, noise sums
   * - M+1
     - word in the SRAM's read register
   * - M+2
     - ``diff``, ``gain`` and ``count`` registered
   * - M+3
     - tip product in carry-save form, clamped tracking steps
   * - M+4
     - tip ``corr``, ring product in carry-save form, tracked baselines
   * - M+5
     - ring ``corr``, tip window updated
   * - M+6
     - ring window updated, new word registered, ``axis_done`` raised
   * - M+7
     - write of the new word

The tip and ring share one two-stage multiplier. At the start of a pass the
same multiplier forms ``NF_min * THRESH_MUL``, and ``T`` is ready at M+3, a
cycle before line 0 needs it. The read at M and the write at M+7 keep the SRAM
on alternate cycles.

Pass and abort. A pass starts with the magnitudes of line 0 and ends with the
write of line 63. The unit takes ``win_done`` and ``win_abort`` from ``afe_rx``
at the same stage. An abort before ``win_done`` stops the pass at once, so the
lines already written stay and no further ``axis_done`` follows. An abort after
``win_done`` belongs to the next window and leaves the pass alone, and so do the
slices. ``bist_active`` stops the pass at once in either case. For the cycle of
any other abort and the two after it, magnitudes are ignored, so that one
already on its way from a slice cannot start a pass.

Latency
~~~~~~~

The Y windows reach the solver 23 to 25 core cycles after the ``afe_clk`` edge
that captures line 63 of sweep 255. This counts the FIFO, the pointer
synchronizer and the core's two register stages. The figures come from a unit
simulation of ``afe_rx``, eight slices and the baseline unit over eleven
``afe_clk`` phases.

.. list-table::
   :header-rows: 1

   * - part
     - core cycles
   * - capture to acceptance in the slices (FIFO write, synchronizer, issue,
       broadcast register)
     - 8 to 10
   * - slice, acceptance to ``mag_valid``
     - 7
   * - magnitude register stage
     - 1
   * - baseline unit, acceptance to ``axis_done`` at the solver
     - 7
   * - total, measured
     - 23.0 to 24.8

Unit ports
~~~~~~~~~~

Besides the signals of the unit boundaries, the units have these ports.

.. list-table::
   :header-rows: 1

   * - unit
     - port
     - dir
     - meaning
   * - ``afe_rx``
     - ``afe_clk``, ``afe_rst_n``
     - in
     - write side clock and reset
   * - ``afe_rx``
     - ``core_clk``, ``core_rst_n``
     - in
     - read side clock and reset
   * - ``afe_rx``
     - ``afe_data[11:0]``, ``afe_frame``
     - in
     - from the pads
   * - ``afe_rx``, ``baseline``
     - ``bist_active``
     - in
     - from ``bist_ctrl``
   * - ``afe_rx``
     - ``run``
     - in
     - ``CONTROL.run``
   * - all three
     - ``scan_en``
     - in
     - scan enable of the unit's clock gates
   * - ``bin_slice``, ``baseline``
     - ``clk``, ``rst_n``, ``scan_mode``
     - in
     - ``core_clk``, its reset, and scan mode for the SRAM wrapper
   * - ``baseline``
     - ``win_done``
     - in
     - from ``afe_rx``, at the same stage as ``win_abort``
   * - ``baseline``
     - ``thresh_min[19:0]``, ``thresh_mul[7:0]``, ``base_rate[15:0]``
     - in
     - held settings
   * - ``baseline``
     - ``noise_floor[NUM_BINS*18-1:0]``
     - out
     - ``NF[b]`` in bits ``18b+17:18b``

Registers that idle for most of a window sit behind clock gates: the slices'
magnitude stages, the baseline unit's datapath and the FIFO entries, each
enabled only in the cycles that load them.
