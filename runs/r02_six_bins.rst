r02: six bins, taller strips
============================

With ``NUM_BINS`` at 6 the count fell to 60,236 cells and the utilization over
the L-shaped core to 52.6% at the floorplan (54.4% after placement), close to
the specification's 52%. The 240 um strips of the plan could not hold two
slices of this size: in a trial, bin 3's logic spread across its macro away
from its pins. The strips are now 300 um, which puts the slices at about 65%
density, and the south-west column runs to 859 um.

.. code-block:: text

   setup at the slow corner after detailed placement: WNS -2.082 ns, TNS -2.082 ns
   global route overflow: 0
   baseline       0.080  u_core/u_baseline/u_noise_floor/sum_reg[95]/D
   solver         0.200  u_core/u_solver/u_multiplier/operand_reg[7]/D
   host           0.470  u_core/u_host/u_regs/reg_rdata_reg[2]/D
   top           -2.080  u_boundary/u_cell_core_clk/serial_out_reg/D

.. list-table::
   :header-rows: 1

   * - figure
     - r01
     - r02
   * - cells
     - 70,751
     - 60,236
   * - utilization at the floorplan
     - 62.5%
     - 52.6%
   * - WNS (ns)
     - -3.777
     - -2.082
   * - worst unit inside the core (ns)
     - -0.86 (host)
     - +0.08 (baseline)

Every unit of the core now meets the clock before the tree. The one failing
path is the boundary cell that observes the ``core_clk`` pad: it takes the
clock net itself as data, under the 7.5 ns bound between ``core_clk`` and
``tck``, measured on a clock net that has no tree yet. Its constraint is open.
A trial global route showed no overflow at 19% usage. Clock trees, hold,
routing and DRC were not run. Pictures: ``placed.png``,
``placed_density.png``, ``placed_congestion.png``.
