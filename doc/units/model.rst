Reference model
---------------

The reference model is a Python program in ``model/`` that needs nothing but
numpy. It has two halves. The panel model makes the AFE stream that a pen
over our panel gives, together with the pen's true pose in every window. The
chain model takes a clean AFE stream through the sample path and the solver
bit for bit and gives the eight report words of every window. Together they
write the testbench's cases.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``model/panel.py``
     - panel and pen model
   * - ``model/chain.py``
     - sample path from ``afe_rx`` to the baseline unit, then the solver
   * - ``model/solver.py``
     - fits, CORDIC, Kalman filters and report words (solver section)
   * - ``model/make_cases.py``
     - writes ``tests/cases`` (six bins) and ``tests/cases/b8`` (eight bins)
   * - ``model/check_model.py``
     - regenerates the cases of both bin counts and compares them with the
       committed folders
   * - ``model/floor_bins.py``
     - runs a case with the threshold's floor minimum cut short
   * - ``model/accuracy.py``, ``model/approach.py``
     - the accuracy and slow-approach runs below

Panel and pen
~~~~~~~~~~~~~

Distances are in line pitches. X line ``k`` lies at ``x = k`` and Y line
``32 + k`` at ``y = k``. Sample ``n`` of the stream is taken at ``n`` times
15 ns from line ``n mod 64``, and the first sample of the stream is sample 0.
The pen has a tip electrode and, one pen length up the barrel, a ring
electrode. Tilted by ``tilt`` from the panel's normal towards ``azimuth``, the
ring sits ``L cos(tilt)`` above the tip and ``L sin(tilt)`` to the side of it.
The tip and ring carriers run at exactly the frequencies of bins 0 and 1
(2.669 and 2.767 MHz at the reset ``FREQ`` words) and stay continuous in
phase across a hop.

An electrode at height ``h`` couples to a line at lateral distance ``d`` with

``c(h, d) = h / (h^2 + d^2) / (1 + (h / 8)^2)``.

The first factor is the Lorentzian line spread of half width ``h`` that the
solver fits. The second one fades the pen out beyond about 20 pitches, as a
real pen's field falls off faster than ``1/h`` far away. It depends on ``h``
alone, so it scales a profile without changing its shape. A sample is the sum
of both electrodes' signals times the line's gain, the line's background at
both carriers and the noise, rounded to an integer.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - tip drive
     - 1,240 counts at unit coupling
   * - ring drive
     - 990 counts at unit coupling
   * - pen length ``L``
     - 2.0 pitches (the ``RING_DIST`` reset value)
   * - tip height at contact
     - 1.5 pitches (the width of the ``LSF_SCALE`` reset value)
   * - line gain
     - 1 plus a Gaussian spread of 3% rms
   * - background per line and carrier
     - amplitude uniform from 4 to 16 counts, phase uniform
   * - noise
     - Gaussian, 6 counts rms, independent in every sample
   * - pen motion
     - key frames of position, height, tilt and azimuth, linear in time

Each case draws the gains, backgrounds, carrier phases and noise from a fixed
seed (the session case shares the workload's panel). With these numbers the largest sample in the cases is
1,099 counts, so the 12-bit range has room for a pen almost twice as strong.
At contact the tip's largest corrected value is about 48,000 counts and its X
fit's amplitude about 49,500. The amplitude falls to the ``CONTACT_LEVEL``
reset value (32,768) at a tip height of about 2.6 pitches, which is where
the report's contact flag changes. The noise bins' floors are 33 to 52
counts. Four times the lowest floor (the reset ``THRESH_MUL``) is well below
``THRESH_MIN``, so the threshold is 512 counts, more than ten noise standard
deviations above the noise. In a window in which the pen lands
within a few microseconds they rise to as much as 91 counts, because the fast
change of amplitude spreads the carriers into the other bins.

The background has the same amplitude and phase at any carrier word, so a hop
needs no relearning in the model. A real panel may differ, which is why the
host writes ``CONTROL.relearn`` after a hop (section Registers).

The ring's drive is below the tip's on purpose. If the ring passed the
threshold first during an approach, its lines would count up without
``pen_prev`` and be relearned after 15 windows, together with the tip's
signal on them. The same holds for a tip found on one axis alone, since
``pen_prev`` needs both. In every case the tip is found on both axes in the
same window or on neither, but a pen held for 15 windows where only one axis
finds it would be learned on that axis.

Gain trims. The trims live in the baseline SRAM and have no reset value, so
every case writes all 64 of them before the stream, as a host's calibration
would. A line's trim is ``round(256 / g - 256)`` for its gain ``g``. The
chain model refuses to correct a line whose trim was never written.

The true pose of a window is the pose at the middle of its span of stream
samples. Positions are those of the tip, so that they compare directly with
report word 1.

Chain model
~~~~~~~~~~~

The chain model works a window at a time with numpy, and one object keeps
what crosses windows: NCO phases, frequency words, baselines and counts, noise
floors, ``pen_prev`` and the solver's filters.

The number of bins is an argument of ``Chain`` (and ``--bins`` of
``model/chain.py``). Its default of 6 is the default of the define
``STYLUS_NUM_BINS`` in the RTL package, so a chip whose design file sets the
define must be modelled with the same count. The count sets how many bins
are demodulated and how many noise floors are kept. The threshold takes the
lowest floor of bins 2 and up, so more bins can lower it and change the
reports. The eight-bin approach case is built so that they do (see the test
cases below).

.. list-table::
   :header-rows: 1

   * - specification
     - model
   * - ``afe_rx``: accepted sweeps, window of 256, skipped sweeps
     - ``Chain.run`` and ``Chain._accept``, with the skipped sweeps given as
       a list of stream sweeps
   * - NCO, oscillator table, ``FREQ`` copy at sweep 0
     - ``Chain._start_window``, ``demodulate``, ``SINE`` and ``COSINE``
       computed from the quarter-wave formula
   * - mixer, 32-bit sums, magnitude
     - ``demodulate``, ``magnitude``
   * - threshold and noise floors
     - ``Chain._finish_window``
   * - correction, learning, tracking, peak search, windows
     - ``Chain.baseline``
   * - settings hold
     - copy of the held registers and trims at the first sample of sweep 255
   * - solver and report words
     - ``solver.solve``

While a bin's frequency word stays the same, the phase of a sample is the
word times the sample's stream number plus a constant. Skipped sweeps keep it
so, since the NCOs step 64 times over each. The model therefore computes the
phases of a whole window at once from stream numbers.

The specification leaves three points to the implementation, and the model
fixes them as follows. A register write is taken to complete during a given
stream sweep, after that sweep's first sample, so a copy taken at the first
sample of sweep 0 or sweep 255 sees every write that completed in an earlier
sweep. A sweep skipped between the last sweep of one window and sweep 0 of the
next counts in the next window's report, and the NCOs step over it with the
old frequency word. Reports are never dropped, because the cases hold at most
ten complete windows and the FIFO holds 32 reports.

A window that the stream aborts (a frame word before the last line of sweep
255) gives no report, and the model drops it whole. The NCOs keep the steps of
the lines that were sent, and the next window starts at the next sweep.
``python3 model/chain.py CASE --cut SWEEP:LINES`` follows such a cut, and the
command line reads a case's skips, cuts and register writes from its
``events.hex``.

``python3 model/chain.py tests/cases/workload --skip 700`` prints the report
words of every complete window of a case, here with stream sweep 700
discarded by ``afe_rx``. This is how a testbench run that skips sweeps is
checked. Every skip moves the end of the last window one sweep later, so the
stream needs one extra sweep per skip for its last window to complete.

Carrier words
~~~~~~~~~~~~~

A line is sampled once a sweep. A carrier at word ``fa`` seen through the bin
at word ``fb`` therefore leaves a difference term and a sum term, which turn
by ``(fa - fb) / 1024`` and ``(fa + fb) / 1024`` of a turn per sweep. Over
256 sweeps both vanish only when each of ``fa - fb`` and ``fa + fb`` is a
multiple of 4 and not a multiple of 1,024. For a bin's own carrier only the
sum term is left, so a word that is a multiple of 512 doubles or cancels its
own carrier depending on the phase. A 1,000-count carrier at 0x0E00 gave a
magnitude of 127,060 against 62,968 at 0x0E20. The reset words meet the rule
for any ``NUM_BINS`` from 6 to 10, and so do the hop case's 0x0E20 and
0x0E80. For these words the table quantization leaves at most 82 counts of
a 1,000-count carrier in another bin. ``carrier_conflicts`` in
``model/chain.py`` checks a set of words, and the case generator checks every
set it uses.

Test cases
~~~~~~~~~~

``python3 model/make_cases.py`` writes one directory per case under
``tests/cases`` for the stylus chip at six bins, and the same cases at eight
bins under ``tests/cases/b8`` for the derivative ``stylus_b8``. The testbench
reads the folder that the define ``STYLUS_CASES`` names. ``--bins 8`` writes
only the eight-bin folder, and ``--bins N --out FOLDER`` writes the cases at
any count from 6 to 10 into a folder of our choice. Every ``.hex`` file starts
with a comment line that ``$readmemh`` skips and ends with a sentinel of all
ones. The comment line and the last line of ``case.txt`` give the command that
wrote the file, which carries ``--bins 8`` for the eight-bin folder, and
``case.txt`` there also states the bin count. The six-bin files name the
command without ``--bins``, as they always have.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``afe.hex``
     - one AFE word a line, 4 hex digits ``{3'b000, frame, data[11:0]}``,
       whole sweeps from line 0 of the first sweep, sentinel ``FFFF``
   * - ``regs.hex``
     - SPI writes applied after reset and before the stream, 10 hex digits
       ``{command, data}``, sentinel ``FFFFFFFFFF``
   * - ``reports.hex``
     - expected report words, 8 per window in order, 8 hex digits, sentinel
       ``FFFFFFFF``
   * - ``noise.hex``
     - expected ``NOISE_FLOOR`` values, one word per bin and window (6 in
       ``tests/cases``, 8 in ``tests/cases/b8``)
   * - ``events.hex``
     - what the testbench does during the stream: register writes, skipped
       sweeps and sweeps held by EXTEST, each at its stream sweep (format in
       the verification section)
   * - ``case.txt``
     - what the case holds, its sweeps and windows and the command that
       wrote it

Window 0 of every case learns the baselines with the pen far away and still
gives a report.

.. list-table::
   :header-rows: 1

   * - case
     - windows
     - contents
   * - ``short``
     - 2
     - the pen lands at contact at the start of window 1
   * - ``workload``
     - 6
     - the pen comes down to hover in window 1, reaches contact in window 2
       and moves and tilts through windows 3 to 5 (the sustained workload)
   * - ``approach``
     - 6
     - the pen descends from 26 to 12 pitches over windows 1 to 5 and passes
       the threshold in window 3
   * - ``session``
     - 10 and one aborted
     - no pen in window 1, a landing in the middle of window 2, still poses
       at the panel's edges in windows 3 to 5 and inside in window 6, new tip
       and ring carriers from window 7, a contact level above the tip's
       amplitude in window 8, one skipped sweep, two sweeps held by EXTEST,
       settings other than their reset values, tones at the frequencies
       of bins 3 and 5, and a window aborted just after line 0 of its last
       sweep, followed by window 9

The eight-bin cases are the same cases, except for ``approach``. Without
tones the floors of the noise bins lie within about 15 counts of each other,
so bins 6 and 7 decide the threshold only by chance, and a chip whose
minimum left them out would give the same reports. The eight-bin approach
case therefore adds tones of 1.8 counts at the frequencies of bins 2 to 5 and
of 0.9 counts at that of bin 6 to every line, and leaves bin 7 quiet. The
floors are then 111 to 138 counts in bins 2 to 5, 70 to 79 in bin 6 and 35 to
47 in bin 7. With ``THRESH_MUL`` at 0xA0 (10) and ``THRESH_MIN`` at 0x100 the
threshold follows the floor of bin 7. ``python3 model/floor_bins.py
tests/cases/b8/approach`` runs the case again with the minimum taken over
fewer bins:

.. list-table:: Eight-bin approach case, threshold and electrodes found by minimum
   :header-rows: 1

   * - window
     - tip peak X / Y
     - bins 2 to 7
     - bins 2 to 6
     - bins 2 to 5
   * - 1
     - 292 / 275
     - 360, none
     - 790, none
     - 1,220, none
   * - 2
     - 348 / 353
     - 470, none
     - 770, none
     - 1,240, none
   * - 3
     - 541 / 535
     - 410, tip
     - 750, none
     - 1,210, none
   * - 4
     - 868 / 934
     - 350, tip and ring
     - 780, tip
     - 1,110, none
   * - 5
     - 1,433 / 1,390
     - 380, tip and ring
     - 700, tip and ring
     - 1,270, tip

The reports of windows 3 to 5 differ with either short minimum, and the
bench's ``cases`` run compares them bit for bit. A minimum that stops at bin
5 is one of the derivative's sign-off faults.

``python3 model/check_model.py`` writes the cases again into
``build/model/bins6`` and ``build/model/bins8``, and compares every file byte
for byte with ``tests/cases`` and ``tests/cases/b8``. The six-bin comparison
leaves the ``b8`` folder out. At eight bins it also runs the approach case
with the floor minimum stopped at bin 5 and fails if no report changes. It
prints one line per case and a closing count, and exits with 1 on a
difference, a missing or extra file, or a generator that fails or runs past
900 s. The cases were written with Python 3.11 and numpy 2.4. numpy
does not promise that its random generators keep their streams across
releases, so a new numpy can show up here as a difference in ``afe.hex``
without any fault in the model.

Accuracy
~~~~~~~~

``python3 model/accuracy.py`` (seed 31) runs one learning window with the pen
far away and then 600 windows, each with the pen held still at its own pose.
The poses combine the tip heights 1.5, 2.5 and 4.0 pitches with the tilts 0,
15, 30, 45 and 60 degrees, 40 of each pair, at random positions between lines
3 and 28 on both axes and at random azimuths. The settings are the reset
values. We compare the report words with the panel model's pose: the tip's
fitted X and Y (word 1) as a distance, and tilt and azimuth (word 7). Azimuth
is only counted from a tilt of 15 degrees. Every electrode was found on both
axes in all 600 windows.

.. list-table:: Errors of the fixed-point chain, rms / 95th percentile / largest
   :header-rows: 1

   * - tip height
     - tip position (pitch)
     - ring position (pitch)
     - tilt (degrees)
     - azimuth (degrees)
   * - 1.5 (contact)
     - 0.02 / 0.03 / 0.04
     - 0.19 / 0.38 / 0.50
     - 5.0 / 9.4 / 15.4
     - 9.4 / 20.3 / 42.4
   * - 2.5
     - 0.06 / 0.09 / 0.11
     - 0.43 / 0.79 / 1.08
     - 13.2 / 28.4 / 45.0
     - 19.3 / 38.2 / 89.2
   * - 4.0
     - 0.25 / 0.45 / 0.51
     - 0.85 / 1.52 / 2.04
     - 25.1 / 46.8 / 75.0
     - 49.4 / 128.2 / 174.1

The tip position is good to a few hundredths of a pitch at contact. Tilt and
azimuth are much worse, and the cause is the background. The baseline is
subtracted from magnitudes, while the background adds to the pen's signal as
a vector. Once the pen is there, a line whose background has magnitude ``b``
can be off by up to ``b`` either way. The ring's profile is wider and weaker
than the tip's, so its fit suffers most, and an error of 0.19 pitch in the
ring's position over a pen length of 2 pitches is already about 5 degrees of
tilt. The same run with other backgrounds shows this at contact:

.. list-table:: Errors at contact against the background (rms)
   :header-rows: 1

   * - background (counts)
     - noise (counts)
     - tip (pitch)
     - ring (pitch)
     - tilt (degrees)
     - azimuth (degrees)
   * - none
     - none
     - 0.00
     - 0.02
     - 0.7
     - 1.2
   * - none
     - 6
     - 0.00
     - 0.03
     - 0.7
     - 1.2
   * - 4 to 16
     - 6
     - 0.02
     - 0.19
     - 5.0
     - 9.4
   * - 10 to 40
     - 6
     - 0.05
     - 0.42
     - 11.7
     - 19.6

These rows come from ``--background 0 --noise 0``, ``--background 0``, the
default and ``--background 40``. Without background the chain's own error
(fixed-point sums, magnitude, fit and CORDIC, plus the line-spread width that
the fit does not adjust) stays below one degree of tilt at contact. Better
angles on a panel with a background at the carriers would need the baseline
to be kept and subtracted as I and Q, which the specification does not do.

Edges. With ``--edge`` the tip lies within 2.5 pitches inside the first or
last X line. The fit leaves out the lines outside the axis, which read 0 in
the window, and at contact the tip's position is then as good as inside the
panel, 0.02 pitch rms and 0.04 at most. Higher up the profile is wider and
loses more of its lines at the edge, so the error grows to 0.17 pitch rms at
2.5 pitches and 0.38 rms (0.83 at most) at 4 pitches, against 0.06 and 0.25
inside. When the fit still took those lines as measured samples, the tip was
pulled inwards by 0.21 pitch rms at contact.

Magnitude approximation. ``max(mx, mx - mx/8 + mn/2)`` lies between 3.0% below
and 0.8% above ``sqrt(I^2 + Q^2)``, depending on the phase of the line's sum.
All lines of one electrode see the same phase between carrier and NCO, so the
approximation scales a profile and leaves positions alone. The run with
``--exact-magnitude`` gave the tip errors to within 0.01 pitch and 4.9
degrees rms of tilt at contact against 5.0.

Slow approach
~~~~~~~~~~~~~

A pen that comes down slowly raises the corrected value of its lines a little
in every window. While a line stays below the threshold, tracking moves its
baseline towards the pen by at most ``BASE_RATE``, so the baseline can learn
the pen as long as the pen is slower than that.

``python3 model/approach.py`` lets the baselines learn with the pen 60 pitches
away above (14.3, 17.6), tilted by 20 degrees. The pen then descends at
constant speed from 30 to 12 pitches over 1,000, 4,000 or 16,000 windows,
while its peak signal rises from about a quarter of the threshold to three
times it. Each run stops at the first window in which the tip is found. The
drift is the largest rise of a tip baseline since the learning window. The
slowest approach, over 64,000 windows (``--windows 64000 --rates 0,1``), lasts
as long as the reset ``BASE_RATE`` needs to move a baseline by 250 counts.

.. list-table::
   :header-rows: 1

   * - approach (windows)
     - duration (s)
     - ``BASE_RATE``
     - tip found in window
     - height then (pitch)
     - baseline drift (counts)
   * - 1,000
     - 0.25
     - 0 (no tracking)
     - 514
     - 20.8
     - 0
   * - 1,000
     - 0.25
     - 1 (reset value)
     - 514
     - 20.8
     - 2.0
   * - 1,000
     - 0.25
     - 0xFFFF
     - never
     -
     - 1,725
   * - 4,000
     - 0.98
     - 0
     - 2,105
     - 20.5
     - 0
   * - 4,000
     - 0.98
     - 1
     - 2,187
     - 20.2
     - 8.5
   * - 4,000
     - 0.98
     - 0xFFFF
     - never
     -
     - 1,804
   * - 16,000
     - 3.93
     - 0
     - 8,321
     - 20.6
     - 0
   * - 16,000
     - 3.93
     - 1
     - 8,558
     - 20.4
     - 33.4
   * - 16,000
     - 3.93
     - 0xFFFF
     - never
     -
     - 1,827
   * - 64,000
     - 15.7
     - 0
     - 31,693
     - 21.1
     - 0
   * - 64,000
     - 15.7
     - 1
     - 40,403
     - 18.6
     - 157.8

With the reset value the baselines under the pen rise by one count every
256 windows, which is the most that the rule allows.
Up to 16,000 windows the pen is found within 0.4 pitch of the height at which
it would be found without tracking. In the slowest approach the baselines
take up 158 counts, and the pen is found 2.1 s later and 2.4 pitches lower,
but it is found. With an unclamped rate the baselines follow a sixteenth of
the difference in every window, they learn the approaching pen, and it is
never found.
