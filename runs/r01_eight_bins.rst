r01: first synthesis and placement with eight bins
==================================================

The first run of the whole flow put the chip with the plan's eight bins on the
plan's floorplan. Synthesis with delay mapping and scan flops gave 70,751
cells (1,713 synthesis buffers removed and not counted):

.. code-block:: text

   unit          cells     area_um2
   baseline       9428       156227
   bin_0          4793        67204
   host           3754        86095
   solver        17261       249496
   total         70751      1082128
   utilization 62.5% (target 52.0%)

Each bin slice came out at about 4,800 cells against the plan's 2,000. Most of
the difference is flops: every flop is a scan flop with a reset of about
64 um2, and the slice holds the sums, both products, the pipeline and its
SRAM wrapper's read register. At 62.5% the core would not meet the 52%
utilization of the specification.

Setup after detailed placement:

.. code-block:: text

   setup at the slow corner after detailed placement: WNS -3.777 ns, TNS -3.981 ns
   host          -0.860  u_core/u_host/u_regs/reg_rdata_reg[11]/D
   top           -3.780  u_boundary/u_cell_core_clk/serial_out_reg/D

Decision: the specification lets the first synthesis set ``NUM_BINS`` between
6 and 10 so that the count comes nearest 32,000, which is 6. The run r02
follows with six bins. Hold, routing and DRC were not run.
