r23: the derivative's tree balanced on the global routes (development)
=======================================================================

Run r23 took r21's placement of the derivative (1c1bb58) through the
clock-tree and global-route stages of 24e5d04's working tree, on six cores
beside the release runs r21 and r22. It is the second attempt at the
derivative's clock-tree targets, and only its global route was judged. A
start before it, with the SRAM buffer fix alone and the tree stage's own
balance, was stopped in its tree stage for this one.

The tree stage no longer moves a buffer that clocks an SRAM, and it no
longer balances on the placement estimate. The balance runs after global
routing on the routes' parasitics, with a ceiling of 1.9 ns.

.. code-block:: text

   cts: 447 fanout buffers on timed nets sized to the target slew
   route: core_clk registers 1.403 to 2.152 ns at the slow corner before balance pass 1
   route: core_clk registers 1.553 to 2.152 ns at the slow corner before balance pass 2
   route: core_clk registers 1.663 to 2.152 ns at the slow corner after 32 balance buffers and 6 early-leaf buffers

.. list-table::
   :header-rows: 1

   * - figure, at global route
     - r21 (attempt 1)
     - r23 (attempt 2)
   * - ``core_clk`` registers, slow corner
     - 1.633 to 2.714 ns
     - 1.659 to 2.148 ns
   * - registers after 2.0 ns
     - 306
     - 37
   * - tree buffers added by the balance
     - 157 branch, 15 leaf (tree stage)
     - 32 branch, 6 leaf
   * - baseline SRAM clock pin, slew and arrival
     - 0.969 ns, 2.382 ns
     - 0.627 ns, 1.865 ns
   * - bin 3 SRAM clock pin, slew and arrival
     - 0.968 ns, 2.382 ns
     - 0.208 ns, 1.647 ns
   * - worst setup after repair, func, slow
     - +0.042 ns (bin 3's read path)
     - +0.317 ns
   * - worst hold after repair, fast
     - +0.015 ns
     - +0.038 ns
   * - global route wire length
     - 5.85 m
     - 5.87 m

The balance takes the spread from 0.75 to 0.49 ns, and the 37 registers
after 2.0 ns are all in the strip of bins 0 and 1 at the south-west corner
(24 of bin 1 and 12 of bin 0, and one of ``mag_bus_reg``). That strip opens
only at the ends of its two macros, and its branch reaches it from the
``core_clk`` pad on the east side through the 216 um channel between the
south-west column and the notch. The derivative's taller east side puts the
pad 149 um further north than on the stylus chip. Balancing cannot
make these registers earlier, so the insertion target of 2.0 ns needs a
faster branch into that strip.

The baseline SRAM's clock still comes late with a slow edge. Its leaf buffer
clocks both the baseline SRAM and bin 3's, which stand back to back with
their pins on opposite faces, so the net reaches round the pair. The
placement estimate gives it 0.108 ns of slew. Both findings are open for
the next attempt, and r23 was not taken past global routing.
