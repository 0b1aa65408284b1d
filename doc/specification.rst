Stylus position processor: specification
========================================

The stylus position processor is the digital half of a two-chip active-stylus
chipset. The AFE die samples 64 panel lines and streams 12-bit samples to us
over a source-synchronous bus, one sample every 15 ns. We demodulate every line
at several carrier frequencies, keep per-line I/Q sums in SRAM for one window of
256 sweeps, turn them into line profiles, fit the pen's tip and ring electrodes
on both axes, and write one report per window into a FIFO that the host reads
over SPI. The chip is built in IHP SG13G2 as one flat level with a pad ring,
eight SRAM macros (``NUM_BINS`` is 6) and production test (scan, March BIST,
IEEE 1149.1 TAP). Its derivative ``stylus_b8`` has eight bins and ten SRAM
macros on a taller outline (see the eight-bin derivative below).

Lines 0 to 31 are the X lines and lines 32 to 63 the Y lines. A sweep is 64
samples, one per line in line order, and ``afe_frame`` marks line 0. A window is
256 accepted sweeps, which is 16,384 samples or 32,768 ``core_clk`` cycles.

The register map, the SPI frame, the report format and every port are given in
the interface document (*Stylus position processor: interface*). This document
gives the function, the arithmetic, the clocking and the physical plan.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit (module)
     - job
   * - ``afe_rx``
     - capture on ``afe_clk``, 8-entry Gray-pointer FIFO into ``core_clk``,
       line and sweep counters, sweep skipping, overflow recovery, frame and
       gap checks, window abort
   * - ``bin_slice`` (``NUM_BINS`` copies)
     - NCO, time-shared 12x10 mixer, read-add-write of the line's I/Q sums in
       its own 64x64 SRAM, magnitude of each line in the last sweep, BIST
       collar
   * - ``baseline``
     - baseline and gain-trim correction of the tip and ring profiles,
       baseline tracking, noise floor per bin, threshold, peak search and
       7-line window capture
   * - ``solver``
     - one fit engine that runs the four fits in turn (tip and ring, X then
       Y), CORDIC for tilt and azimuth, one Kalman filter per axis, report
       writer
   * - ``host``
     - SPI slave sampled by ``core_clk``, register file with window-boundary
       latching, interrupt, report FIFO on the 256x32 SRAM, AFE control
       serializer
   * - ``tap``, ``boundary_reg``, ``bist_ctrl``
     - IEEE 1149.1 TAP, boundary register, March C- BIST sequencer and
       controller
   * - clocking and wrappers
     - reset synchronizers with scan bypass, 2-flop synchronizers, clock
       gates on ``sg13g2_slgcp_1``, SRAM wrappers, pad ring

.. include:: units/numbers.rst

.. include:: units/boundaries.rst

.. include:: units/frontend.rst

.. include:: units/solver.rst

.. include:: units/host.rst

.. include:: units/test.rst

.. include:: units/clocking.rst

.. include:: units/floorplan.rst

.. include:: units/backend.rst

.. include:: units/derivative.rst

.. include:: units/model.rst

.. include:: units/verification.rst

.. include:: units/checks.rst
