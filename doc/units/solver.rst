Solver
------

The solver turns the baseline unit's 7-line windows into the window's report.
Its fit engine fits the tip and the ring on X as soon as the X windows arrive,
and then on Y. When the last fit is done, the Kalman filters update the pen
position, the CORDIC unit computes tilt and azimuth, and the report writer
sends the eight words to the host.

Line-spread model
~~~~~~~~~~~~~~~~~

A pen electrode at height ``h`` above the panel couples to a line at distance
``d`` roughly as ``h / (h^2 + d^2)``. We therefore fit the profile of line
``k`` with

``m(k) = A / (1 + u^2)``, with ``u = (k - x0) * s``,

where ``A`` is the amplitude, ``x0`` the electrode's position in line pitches
and ``s`` the inverse width from ``LSF_SCALE`` (tip or ring half). The fit
works on the window ``w[0]`` to ``w[6]`` around the peak line ``P``, so sample
``j`` sits at ``t = j - 3`` line pitches from it. Instead of ``x0`` the engine
keeps the centre in units of ``u``, ``c = (x0 - P) * s``, so that
``u_j = t * s - c``. The derivative of the model by ``c`` then carries no
factor ``s``, and ``s`` only returns in one division at the end.

Number formats
~~~~~~~~~~~~~~

The notation is that of the sample path. ``Qn`` means ``n`` fraction bits, and
``sat16`` saturates to 16 signed bits. ``div(N, D)`` is the engine's divider:
``min(floor(N / D), 65535)`` for ``N, D >= 0``, and 65535 when ``D = 0``.
``sdiv(N, D)`` applies it to ``|N|`` and gives the quotient the sign of ``N``.

.. list-table::
   :header-rows: 1

   * - value
     - width
     - format
   * - inverse width ``s``
     - 12
     - unsigned Q8, ``LSF_SCALE`` half clamped to 1 to 4,095
   * - normalized sample ``v[j]``
     - 16
     - signed, window counts scaled by ``2^-e``
   * - centre ``c``
     - 18
     - signed Q11, within ``+-24 s`` (three line pitches)
   * - ``u``
     - 16
     - signed Q11, clamped to ``+-32,767``
   * - ``g = 1 / (1 + u^2)``
     - 15
     - unsigned Q15
   * - ``b = u g^2``
     - 16
     - signed Q16
   * - sums ``S1``, ``S2``, ``S3``, ``T1``, ``T2``
     - 26
     - signed, Q22, Q23, Q24, Q7 and Q8
   * - Cramer terms ``NA``, ``NC``, ``DET``
     - 27
     - signed
   * - fitted offset ``p``
     - 16
     - signed Q12, line pitches from ``P``
   * - position
     - 16
     - signed 8.8 from the axis' first line
   * - amplitude
     - 24
     - unsigned, counts

Every product in the engine is a 16 x 16 signed multiplication with a 32-bit
result. A shift written ``>>`` on a signed value is arithmetic.

Fit
~~~

Normalization. The engine scales the window so that its peak has 14
significant bits. With ``n = max(w[3], 1)`` and ``e = bitlength(n) - 14``
(``e`` is -13 to 5), ``v[j] = sat16(w[j] >> e)`` for ``e >= 0`` and
``v[j] = sat16(w[j] << -e)`` otherwise.

Start estimate. A parabola through the three centre samples gives the first
offset, clamped to half a line pitch:

* ``num = v[4] - v[2]`` and ``den = 2 (2 v[3] - v[2] - v[4])``;
* ``p0 = 0`` if ``den <= 0``, else ``p0 = clamp(sdiv(num << 12, den), -2048, 2048)``
  (Q12);
* ``c = (p0 * s) >> 9``.

Iteration. The engine runs two Gauss-Newton iterations. Each one goes over
the seven samples, ``j = 0`` to 6, and starts its sums at zero. A sample whose
line ``P + j - 3`` lies outside 0 to 31 is off the axis and adds nothing to
any sum. For the others:

* ``u = clamp(8 s (j - 3) - c, -32767, 32767)``;
* ``q = (u * u) >> 8``;
* ``g = min(div(2^29, 2^14 + q), 32767)``;
* ``h = (u * g) >> 11`` and ``b = (h * g) >> 14``;
* ``S1 += (g * g) >> 8``, ``S2 += (g * b) >> 8``, ``S3 += (b * b) >> 8``,
  ``T1 += (g * v[j]) >> 8``, ``T2 += (b * v[j]) >> 8``.

Here ``g`` is the derivative of the model by ``A``, and ``2 A b`` is its
derivative by ``c``. Because the model is linear in ``A``, the normal equations
for the steps ``dA`` and ``A dc`` have a matrix that does not depend on ``A``:

``[S1 S2; S2 S3] [dA; 2 A dc] = [T1 - A S1; T2 - A S2]``.

Cramer's rule gives ``A + dA = NA / DET`` and
``dc = NC / (2 A DET)``. We take the position step with the updated
amplitude, ``dc = NC / (2 NA)``, so an iteration needs one division and never
the current amplitude. With ``s1 = sat16(S1 >> 10)``, ``s2 = sat16(S2 >> 10)``,
``s3 = sat16(S3 >> 9)``, ``t1 = sat16(T1 >> 10)`` and ``t2 = sat16(T2 >> 10)``:

* ``NA = ((t1 * s3) >> 6) - ((s2 * t2) >> 5)``;
* ``NC = ((s1 * t2) >> 6) - ((s2 * t1) >> 6)``;
* ``DET = ((s1 * s3) >> 6) - ((s2 * s2) >> 5)``.

Step. If ``NA > 0``, ``dc = min(div(|NC| << 12, min(NA, 2^24 - 1)), 4 s)``
with the sign of ``NC``, and ``c = clamp(c + dc, -24 s, 24 s)``. The clamps
keep one step within half a line pitch and the centre within the window. If
``NA <= 0`` the centre stays.

Results. After the second iteration:

* ``p = sdiv(c << 9, s)`` (Q12), and the position is ``(P << 8) + ((p + 8) >> 4)``;
* for an X fit only, the amplitude is ``a = div(min(NA, 2^24 - 1) << 15,
  min(DET, 2^24 - 1))`` shifted by ``e`` (``a << e`` or ``a >> -e``), or 0
  when ``NA <= 0`` or ``DET <= 0``. ``NA`` and ``DET`` are those of the second
  iteration.

The fit runs only for an electrode that was found on that axis. Its position
and amplitude otherwise read 0.

Edges. Lines off the axis read 0 in the window, and a fit that took them as
measured samples would pull a pen near the first or last line inwards (by 0.21
pitch rms at ``LSF_SCALE`` 0xAB). Leaving them out of the sums removes that
bias. The start estimate still takes such a sample as 0, and the two
iterations correct the start. In the engine an off-axis sample keeps its nine
cycles, but its ``g`` is cleared, so every product of that sample is 0 and the
schedule does not change.

Accuracy. We fitted Lorentzian profiles ``A / (1 + ((k - x0) s)^2)`` on the
32 lines of an axis, with ``A`` log-uniform from 2,000 to 100,000 counts and
Gaussian noise given as a fraction of ``A``, 3,000 profiles a row. ``x0`` is
uniform over lines 4 to 27 inside the axis, and over 0 to 2.5 and 28.5 to 31
at its ends. The peak is the first largest line, and the window has zeros off
the axis, as the baseline unit sends it. Each window went through the model
and through the same model fitted in floating point by damped Gauss-Newton
run to convergence on the same samples. The figures are from that scratch run
of the model, not from the chain model or silicon.

.. list-table::
   :header-rows: 1

   * - ``x0``
     - ``LSF_SCALE``
     - noise (of ``A``)
     - error rms (pitch)
     - error max (pitch)
     - model against converged float fit, rms
   * - inside
     - 0xAB
     - 0
     - 0.0012
     - 0.0032
     - 0.0012
   * - inside
     - 0xAB
     - 1%
     - 0.0140
     - 0.051
     - 0.0012
   * - inside
     - 0xAB
     - 3%
     - 0.042
     - 0.157
     - 0.0013
   * - inside
     - 0x40
     - 0
     - 0.0015
     - 0.0042
     - 0.0015
   * - inside
     - 0x100
     - 0
     - 0.0012
     - 0.0032
     - 0.0012
   * - inside
     - 0x200
     - 0
     - 0.0019
     - 0.0083
     - 0.0019
   * - ends
     - 0xAB
     - 0
     - 0.0013
     - 0.0059
     - 0.0013
   * - ends
     - 0xAB
     - 1%
     - 0.0158
     - 0.074
     - 0.0013
   * - ends
     - 0xAB
     - 3%
     - 0.048
     - 0.238
     - 0.0015
   * - ends
     - 0x40
     - 0
     - 0.0019
     - 0.0106
     - 0.0019
   * - ends
     - 0x100
     - 0
     - 0.0012
     - 0.0041
     - 0.0012
   * - ends
     - 0x200
     - 0
     - 0.0020
     - 0.0158
     - 0.0020

Without noise the error is the rounding to 8.8 (rms 1/256 / sqrt(12) =
0.0011), and with noise the model follows the converged fit to that rounding,
at the ends of the axis as well as inside. Two iterations are therefore
enough. A third one changed 7% of 15,000 fitted positions, by at most 10 LSB,
all within the fit's noise. At the ends the noise costs a little more, because
a window there has only four to six samples on the axis. The amplitude was
within 0.9% rms of ``A`` at 1% noise over ``LSF_SCALE`` 0x40 to 0x200.

Tilt and azimuth
~~~~~~~~~~~~~~~~

Both angles need the tip and the ring on both axes (flag 13). With the fitted
positions, ``dx = ring X - tip X`` and ``dy = ring Y - tip Y`` (8.8):

* ``r2 = dx^2 + dy^2`` and ``h2 = max(RING_DIST^2 - r2, 0)`` (Q16);
* ``r = isqrt(r2)`` and ``h = isqrt(h2)``, rounded down (8.8);
* tilt is the angle of the vector ``(h, r)``, so
  ``tilt = asin(min(r / RING_DIST, 1))``, read as 0 when the angle is
  negative and clamped to 16,384;
* azimuth is the angle of ``(dx, dy)``, and 0 when both are 0.

The angle of ``(x, y)`` is found by CORDIC vectoring in binary angle (65,536 to
a turn). If ``x < 0``, the vector is negated and the angle starts at 32,768,
else at 0. The vector is then doubled while ``x < 2^16`` and
``-2^16 <= y < 2^16``, at most 16 times. Fifteen steps follow, for ``i = 0`` to
14: if ``y >= 0``, ``(x, y) = (x + (y >> i), y - (x >> i))`` and the angle grows
by ``ATAN[i]``, otherwise the signs swap and the angle shrinks by it.
``ATAN[i] = round(atan(2^-i) * 65536 / (2 pi))``, which is 8192, 4836, 2555,
1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1 and 1. The angle is taken modulo
65,536. ``x`` and ``y`` stay within 20 signed bits.

Against ``atan2`` of the same ``dx`` and ``dy`` the azimuth is within 1.1
binary-angle units rms and 3.6 at most, for offsets of 0.25 to 31 line pitches.
The tilt error is set by the rounding of ``r`` and ``h`` to 1/256 pitch. It
was 7.4 units rms (0.04 degrees) for offsets of 0.25 to 2 pitches and 1.5
units for 8 to 31 pitches (scratch run of 20,000 vectors each).

Kalman filter
~~~~~~~~~~~~~

Each axis has a filter for the tip position with state ``x`` (position) and
``v`` (velocity per window), both signed 8.16 in 24 bits. The gains are
``GAIN_CONTACT`` when the pen is in contact and ``GAIN_HOVER`` otherwise, with
the position gain ``alpha`` in bits 15:0 and the velocity gain ``beta`` in
bits 31:16 (Q16). The pen is in contact when the tip was found on X and the X
fit's amplitude is at least ``CONTACT_LEVEL``. With ``z`` the tip position of
that axis and ``sat24`` saturating to 24 signed bits:

* ``xp = sat24(x + v)``;
* ``r = sat24((z << 8) - xp)``;
* ``x = sat24(xp + ((alpha * r) >> 16))`` and ``v = sat24(v + ((beta * r) >> 16))``.

The report carries ``sat16((x + 128) >> 8)`` and ``sat16((v + 128) >> 8)``.
When the tip is not found on an axis, that axis' filter is emptied and its
report fields read 0. At the next window in which the tip is found again the
filter restarts with ``x = z << 8`` and ``v = 0`` and reports that position.
After reset both filters are empty. An aborted window does not touch the
filters, so the next prediction spans one window even if two went by.

Noise that the gains stand for. For a constant-velocity model with position
noise ``qx``, velocity noise ``qv`` per window and measurement noise ``R``,
the steady-state Kalman filter has gains ``alpha`` and ``beta`` exactly when

``qv / R = beta^2 / (1 - alpha)`` and
``qx / R = alpha (alpha - beta) / (1 - alpha) - 2 beta``.

This follows from the Riccati equation with the prior covariance
``M11 = alpha / (1 - alpha)`` and ``M12 = beta / (1 - alpha)``. The hover gains
(0.25, 0.03125) give ``qx = 0.0104 R`` and ``qv = 0.0013 R``, and the contact
gains (0.75, 0.25) give ``qx = R`` and ``qv = 0.25 R``. With the fit noise of
about 0.014 pitch rms at 1% profile noise, hovering thus assumes a velocity
that wanders by about 0.0005 pitch per window, and contact one that wanders by
0.007 pitch per window.

Report and sequencing
~~~~~~~~~~~~~~~~~~~~~

The solver samples ``skip_count`` and ``learned`` at the X ``axis_done``,
because both still belong to the window then. ``window_count`` and
``bist_flag`` are sampled when the report is due, which is after ``win_done``
of the window. The words follow the report format of the interface document.
The fitted positions and X amplitudes are those of the fits above, the flags
are bits 15:8 of word 0, and a field that was not found reads 0.

If ``rep_space`` is high when the report is due, the words leave on
``rep_data`` in eight consecutive cycles with ``rep_valid``, and ``rep_done``
follows in the next cycle. If it is low, no word is sent and ``rep_done`` is
pulsed alone, which the host counts as a dropped report. In both cases the
window counts as completed: the filters keep their update, and ``pen_prev``
becomes 1 when the tip was found on both axes and 0 otherwise. ``pen_prev``
is 0 after reset.

A window abort applies to the window being received. The solver therefore
cancels its solve only for a ``win_abort`` that comes before the ``win_done``
of that window, that is while the X fits run and before the Y windows
arrive. The fits stop, the filters are not touched, no word is sent and
``rep_done`` is not pulsed, because the host ends its settings hold on that
abort itself. Once ``win_done`` has come the window is complete, and an abort
belongs to the next window. The Y fits, the filters, the angles and the report
then go on as usual with the held settings, which the host keeps until
``rep_done``. For example, a wrong frame in sweep 2 of the next window costs
that window its report and leaves the report of the window before it intact.

A BIST run that starts between ``win_done`` and the Y windows stops the
baseline unit's pass, so the Y windows never come. The solve then waits until
the next X windows restart it, and that window gets no report and no
``rep_done``.

A solve takes far less than a window, so the next window's X windows never
meet one in progress in normal use. If they do, the fits in progress are
cancelled and the new window's fits start.

Schedule and latency
~~~~~~~~~~~~~~~~~~~~

The engine's multiplier is pipelined over two stages and accepts one product a
cycle. The divider is sequential with two quotient bits a cycle, so a division
takes nine cycles with the load. The reciprocal of each sample sets the pace:
while the divider works on sample ``j + 1``, the multiplier does the seven
products of sample ``j`` and the square of sample ``j + 2``. One sample takes
nine cycles.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - normalization and start estimate
     - 22
   * - one iteration: first square and reciprocal, seven samples, Cramer
       products, step division and update
     - 14 + 63 + 25 = 102
   * - position division and rounding
     - 11
   * - amplitude division (X fits only)
     - 9
   * - fit of an X window, with the cycle that starts it
     - 247
   * - fit of a Y window
     - 238
   * - Kalman update, both axes
     - about 75
   * - tilt and azimuth (three squares, two square roots, two CORDIC passes)
     - at most about 155
   * - report write and ``rep_done``
     - 10

The four fits run in the order tip X, ring X, tip Y, ring Y and end about
970 cycles after the X windows, which is about 905 cycles after the Y windows.
In a unit simulation of the solver against the model (20,000 windows with
random settings, windows and abort times, every report word compared) the last
``rep_done`` came at most 1,150 cycles after ``axis_done`` with
``axis_y = 1``. With the 64 cycles of the sample path this
is about 1,200 cycles after the window's last sample, against the
specification's limit of 2,048.

Ports
~~~~~

Besides the unit boundaries above, the solver has ``clk``, ``rst_n``,
``scan_en`` for its clock gates, and the held settings as separate inputs.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - from
   * - ``contact_level``
     - 24
     - ``CONTACT_LEVEL``
   * - ``lsf_scale_tip``, ``lsf_scale_ring``
     - 16
     - ``LSF_SCALE`` bits 15:0 and 31:16
   * - ``ring_dist``
     - 16
     - ``RING_DIST``
   * - ``gain_hover``, ``gain_contact``
     - 32
     - ``GAIN_HOVER``, ``GAIN_CONTACT``

Hardware
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - job
     - cells
   * - ``solver``
     - captures the header fields, sequences the fits, filters, angles and
       report, cancels on a ``win_abort`` before ``win_done``
     - 11,068 in all
   * - ``fit_engine``
     - window registers for both electrodes and axes, normalization,
       accumulators, ALU, step and results
     - 6,833
   * - ``multiplier`` (in the engine)
     - signed 16 x 16, radix-4 Booth rows and a carry-save tree, then the
       final adder in the second stage
     - 1,095
   * - ``divider`` (in the engine)
     - restoring divider with a 16-bit quotient, two bits a cycle
     - 1,008
   * - ``cordic``
     - sequencing of the squares, the square roots and both vectoring passes
     - 2,455
   * - ``isqrt`` (in ``cordic``)
     - square root of a 32-bit radicand, one result bit a cycle
     - 365
   * - ``kalman``
     - both filters
     - 850
   * - ``serial_multiplier``
     - shift-and-add multiplier shared by the filters and the angles
     - 364
   * - ``report_writer``
     - rounds the filter outputs and sends the words
     - 415

The cell counts come from Yosys (``synth``, ``dfflibmap`` and ``abc`` with the
slow-corner library) on each module and on the whole solver. The window
registers are written through two clock gates on ``axis_done``, one per axis,
and the engine's datapath runs on a gated clock that is enabled while it fits.
With the project's synthesis settings the solver maps to 17,979 cells
(231,000 um2), because delay mapping adds buffers and upsized cells. On that
netlist, with fanout repaired to 16 by OpenROAD and no placement, the worst
setup slack at 7.5 ns and the slow corner is 1.85 ns after a 0.225 ns
uncertainty.

Model
~~~~~

``model/solver.py`` holds the bit-exact model. ``solve(x_axis, y_axis,
settings, state, header)`` returns ``(words, state, pen_prev)``: ``x_axis`` and
``y_axis`` map ``"tip"`` and ``"ring"`` to ``(found, peak, window)`` with the
window as seven signed integers, ``settings`` holds ``lsf_scale_tip``,
``lsf_scale_ring``, ``contact_level``, ``ring_dist``, ``gain_hover`` and
``gain_contact``, and ``header`` holds ``window_count``, ``skip_count``,
``learned`` and ``bist_flag``. ``state`` is a ``SolverState`` with both
filters, and a new one stands for the state after reset. A dropped report
still returns its words and the next state.
