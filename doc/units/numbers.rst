Budgets
-------

Throughput. The AFE delivers one word per ``afe_clk`` cycle, 66.67 MHz, which
is one sample every two ``core_clk`` cycles. A window of 256 sweeps of 64 lines
is 16,384 samples, so a solution is due every 32,768 cycles (245.8 us). The
bins work at the sample rate and need no buffering beyond the AFE FIFO.

Report latency. The report must be in the FIFO within 2,048 cycles of the
window's last sample at the pins.

.. list-table::
   :header-rows: 1

   * - step
     - plan's budget (cycles)
   * - FIFO, bin pipeline and magnitude of line 63
     - 44
   * - register stage on the magnitude buses, correction and window capture
     - 20
   * - fits still running after the Y windows (ring X, tip Y, ring Y)
     - 905
   * - Kalman update, both axes
     - 75
   * - CORDIC for tilt and azimuth
     - 155
   * - report write (8 words)
     - 10
   * - total (limit 2,048)
     - 1,209

The plan had two fit engines and three iterations. One engine with two
iterations (see the solver section) keeps the latency at about 1,200 cycles
and saves some 7,000 cells. The table is the plan's budget, and the measured
steps differ. The Y windows, for example, reach the solver 23 to 25 cycles
after the last sample (see the latency of the sample path), where the first
two rows allow 64. The measured total is in the README's results table.

Sum width. A sample is at most 2,047 in magnitude and the oscillator 511, so a
product is below 2^20, and 256 sweeps give less than 2^28 per line. The sums
are kept in 32 bits.

Area. The plan's estimate per unit is below. The first synthesis decides
``NUM_BINS`` (6 to 10) so that the count comes nearest 32,000. With eight bins
the flow's synthesis (delay mapping, scan flops, synthesis buffers not
counted) gave 70,751 cells, about 4,800 for each slice, so ``NUM_BINS`` is 6,
the smallest accepted value. The estimates below were low mainly because
every flop is a scan flop with a reset (about 64 um2 each) and the plan
counted no synthesis buffering.

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells
   * - ``afe_rx``
     - 800
   * - bin slice, each
     - 2,000
   * - ``baseline``
     - 2,500
   * - ``solver``
     - 10,000 (one engine: 11,068 with plain mapping)
   * - ``host``
     - 3,000
   * - test (TAP, boundary register, BIST)
     - 1,300
   * - clocking, wrappers
     - 500
