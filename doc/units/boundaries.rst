Unit boundaries
---------------

All signals below are on ``core_clk`` and every pulse lasts one cycle. The
units' further ports (resets, clock-gate enables, held settings) are listed
with each unit. ``afe_rst_n`` is asserted whenever ``core_rst_n`` is.
``stylus_core`` connects the units; the pads and the boundary register sit in
``stylus``.

``afe_rx`` to the slices (through one register stage in ``stylus_core``):

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``smp_valid``
     - 1
     - a sample; never in two cycles that are an odd number apart
   * - ``smp_data``
     - 12
     - signed sample
   * - ``smp_line``
     - 6
     - line number
   * - ``smp_first``, ``smp_last``
     - 1
     - the sample belongs to sweep 0, or to sweep 255
   * - ``nco_skip``
     - 1
     - pulse: a sweep was skipped, advance the NCO by 64 steps
   * - ``win_abort``
     - 1
     - pulse: the current window is aborted
   * - ``win_done``
     - 1
     - pulse: the last sample of sweep 255 has been issued
   * - ``skip_count``
     - 8
     - sweeps skipped since the last ``win_done`` or abort, saturating; a
       skip just before a window's first sample counts for that window

Each ``bin_slice`` to ``baseline``: ``mag_valid``, ``mag_line[5:0]``,
``mag[17:0]``. ``baseline`` takes ``mag_valid`` and ``mag_line`` of slice 0 and
the magnitude bus ``mag_bus[NUM_BINS*18-1:0]`` (bin b in bits
``18b+17:18b``).

``baseline`` to ``solver``:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - meaning
   * - ``axis_done``
     - 1
     - pulse: the windows of one axis are valid (X after line 31, Y after
       line 63)
   * - ``axis_y``
     - 1
     - with ``axis_done``: 0 for X, 1 for Y
   * - ``tip_found``, ``ring_found``
     - 1
     - the electrode was found on that axis
   * - ``tip_peak``, ``ring_peak``
     - 5
     - peak line within the axis
   * - ``tip_win``, ``ring_win``
     - 7 x 20
     - ``w[0]`` to ``w[6]``, ``w[j]`` in bits ``20j+19:20j``
   * - ``learned``
     - 1
     - baselines were learned before this window

``host`` to ``solver``: ``window_count[7:0]`` (the low byte of
``WINDOW_COUNT``, which counts at ``win_done``) and ``bist_flag`` (BIST has
overwritten the memories since the last report; cleared by ``rep_done``).
``afe_rx`` gives the solver ``skip_count``, ``win_abort`` and ``win_done``
without the broadcast register stage, and ``baseline`` gives ``learned``.

``solver`` to ``baseline``: ``pen_prev`` (the tip was found on both axes in
the last completed window).

``solver`` to ``host``: ``rep_valid``, ``rep_data[31:0]`` (one word each
cycle, eight in a row, word 0 first), ``rep_done`` (pulse after word 7, or
after the writer has decided to drop the report), and from ``host``:
``rep_space`` (at least eight words are free).

``host`` to the units: the held settings, ``freq[NUM_BINS*16-1:0]``, ``run``,
``relearn`` (pulse), and the trim write port ``trim_valid``,
``trim_line[5:0]``, ``trim_value[7:0]`` with ``trim_ready`` from ``baseline``.

``bist_ctrl`` to every SRAM wrapper: ``bist_en``, ``bist_men``,
``bist_wen``, ``bist_ren``, ``bist_addr[7:0]``, ``bist_data_sel[1:0]``,
``bist_fport`` (the BIST controller holds the functional pins for the whole
run; with ``bist_en`` low this is the functional-port phase), ``bist_check``
(compare the data of the read sent in this cycle); from each wrapper: ``bist_fail`` (sticky, cleared at the
start of a run).

SRAM wrappers. ``sram_64x64`` and ``sram_256x32`` hold the macro, its read
register, its BIST collar and the functional-port test mux. Their ports:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - meaning
   * - ``clk``, ``rst_n``, ``scan_mode``
     - in
     - clock of the macro and of the read register
   * - ``men``, ``wen``, ``ren``
     - in
     - functional access, sampled by the macro on the rising edge
   * - ``addr``, ``din``, ``bm``
     - in
     - 6 or 8 address bits, 64 or 32 data and mask bits
   * - ``dout``
     - out
     - read register: ``A_DOUT`` of a read at edge n is in ``dout`` after
       edge n+1; in scan mode the register takes ``din``
   * - ``bist_en`` to ``bist_check``, ``bist_fail``
     - in, out
     - the BIST bus above

``stylus_core`` ports (pad side after the pads and the boundary register):
``core_clk``, ``afe_clk``, ``rst_n``, ``scan_mode``, ``scan_en``,
``afe_data[11:0]``, ``afe_frame``, ``afe_ctl_clk``, ``afe_ctl_data``,
``afe_ctl_strobe``, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``,
``spi_miso_en``, ``host_irq``, ``gpio_in[3:0]``, ``gpio_out[3:0]``,
``gpio_oe[3:0]``, and towards the TAP ``bist_req`` (in, ``tck`` domain level,
high while the BIST instruction is held), ``bist_done`` and
``bist_pass[NUM_BINS+1:0]`` (out, ``core_clk`` domain). Pass bit b is slice b,
bit ``NUM_BINS`` the baseline SRAM and bit ``NUM_BINS+1`` the report FIFO.
