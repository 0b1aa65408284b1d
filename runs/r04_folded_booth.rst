r04: Booth stage folded, a fresh build to global route
======================================================

The clock-tree stage of the committed flow stopped on r03's netlist with a
net over the kit's fanout limit of 8:

.. code-block:: text

   Error: cts.tcl, 231 cts: 1 nets over 8 loads: u_core/u_baseline/u_correction/_0214_

The net is an inverter of one operand bit of the Booth partial-product stage.
That bit is constant in the unit that instantiates the stage, but the kept
hierarchy stopped the constant at the module boundary, and the repair does
not buffer a net whose driver has a constant input. Synthesis now folds the
Booth stage into its units, and the constant propagates. Run r04 is a fresh
build of ec3a35c through placement, clock trees and global routing.

.. list-table::
   :header-rows: 1

   * - figure
     - r02
     - r04
   * - cells
     - 60,236
     - 57,593
   * - utilization at the floorplan
     - 52.6%
     - 51.7%
   * - placed WNS, ideal clocks (ns)
     - -2.082
     - -1.997
   * - floorplan check
     - 16 of 16
     - 16 of 16

The placed miss is again the boundary cell that observes the ``core_clk``
pad, on a clock net without its tree. After the tree and repair at both
corners, the stage's own report, on placement parasitics, shows no negative
slack in any path group and zero TNS at both corners. Global routing then ran
with no overflow (Metal2 36%, Metal3 34%, Metal4 10%, Metal5 11% of capacity),
and its repair on the global-route parasitics took setup from -0.400 ns (TNS
-10.35) to +0.065 ns and hold from -0.249 ns to +0.036 ns:

.. code-block:: text

   worst slack max -0.400
   tns max -10.349
   worst slack min -0.249
   worst slack max 0.065
   worst slack min 0.036

Detailed routing, finishing and the sign-off were not run on this build.
