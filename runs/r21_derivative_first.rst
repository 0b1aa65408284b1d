r21: the derivative's first make signoff
========================================

Run r21 is ``make CHIP=stylus_b8 signoff`` in a fresh clone of 1c1bb58 with
an empty build folder and the lock beside it. It is the derivative's first
full pass and the first attempt at its release. It started at 04:54 on
2026-12-27, beside the stylus chip's r22, and took 294 minutes on 8
threads, with r22, CI, development runs and the metal-only ECO trials on
the machine for most of it. A start 20 minutes earlier, on 77aa268, was stopped after
placement for the tree stage's early-leaf pass (1c1bb58).

.. code-block:: text

   SIGNOFF FAIL stylus_b8 (not signed off): 28 passed; failed: electrical;
   open: routing; not applicable: frozen, rebuilt, levels, record

Eleven of the twelve steps passed; the sign-off step failed on four pins.
Every view was built and read back (17), the scan shift simulation passed on
all six chains, and our own checks passed 10 of 10: the TAP pin tests read
BIST status 0x7FF in 11 bits, the SRAM inputs kept 0.105 ns of hold, and
the pen workload (105.588 mW) was heavier than BIST on all ten macros
(82.411 mW) in our own power check.
DRC, LVS, antennas, the grid, coverage, mutants, equivalence, crossings and
the goals (the outline among them) passed.

What failed
-----------

Correction, from reading r24's reports: r21's capacitance reports also list
four data outputs of bin 7's SRAM over their 64 fF limit (``A_DOUT[1]``,
``[3]``, ``[7]`` and ``[41]``, up to 95.3 fF at the slow corner, in every
mode and at all three corners). The pending capacitance row, held per mode and corner, covered
them with the pads, and this record first said that only the pads were
over. They are a fault of the layout (``runs/r24_derivative_attempt3.rst``).

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 4 pins over; worst u_core/u_bin[5]/u_sram/u_macro/A_BIST_DIN[62] 0.6264 ns (at most 0.5952)

The four are BIST write-data pins of bin 5's SRAM, in every mode at the slow
corner. No repair of the flow brought them under the SRAM's own limit, and
why these four were left has not been looked into yet. Beyond the sign-off, the run misses three of
the release's targets:

.. list-table::
   :header-rows: 1

   * - target
     - r21
     - cause
   * - setup at least +0.30 ns, slow corner, func, bist and tap
     - +0.107 ns (capture +0.483 ns)
     - ``bist_active_reg`` to the baseline SRAM's ``A_BM[3]``: a 0.663 ns
       hold delay cell and placement's fan-out buffers (a ``buf_1`` on
       82 fF), into an SRAM whose clock comes late (below)
   * - hold at least +0.04 ns, fast corner
     - +0.032 ns
     - ``u_bin[1]/product_reg[11]`` to ``u_bin[0]/sample_reg[0]/SCD``, with
       0.225 ns of clock skew between the two slices
   * - ``core_clk`` insertion at most 2.0 ns, skew at most 0.35 ns (own
       check, slow corner)
     - 1.831 to 2.235 ns, skew 0.404 ns; 20 ECO skew buffers
     - below

The tree stage moved the leaf buffer of the baseline and bin 3 SRAMs
490 um away, past another SRAM's end, and after global routing both came
0.7 ns late with a clock slew of 0.97 ns. The stage never moves an SRAM's
clock buffer now (90b36e3). The branch balance of the tree stage,
on the placement estimate, delayed branches that global routing then made
0.13 ns later on average and up to 0.27 ns (stylus r22: 0.06 ns), so 306
registers came after 2.0 ns at global route. The balance now runs on the
global routes (24e5d04, tried in r23). The ECO's 20 skew buffers took the
routed spread from 1.574 to 2.221 ns to 1.758 to 2.221 ns.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - stylus, r19
     - stylus_b8, r21
   * - macros
     - 8
     - 10
   * - cells, synthesized (sign-off's count) / final
     - 58,877 / 71,540
     - 68,723 / 84,604
   * - cell area
     - 1,085,476 um2
     - 1,279,284 um2
   * - die / core box
     - 6,098,400 / 3,048,192 um2
     - 6,917,400 / 3,633,336 um2
   * - utilization over the L, floorplan with spares / routed
     - 52.2% / 58.7%
     - 51.9% / 58.9%
   * - wire length
     - 3.568 m
     - 4.340 m
   * - setup, slow corner, func
     - +0.511 ns
     - +0.107 ns
   * - hold, fast corner
     - +0.066 ns
     - +0.032 ns
   * - SRAM input hold, fast corner (own check, all macros)
     - 0.111 ns
     - 0.105 ns
   * - ``core_clk`` insertion, skew (own check, slow)
     - 1.605 to 1.909 ns, 0.303 ns
     - 1.831 to 2.235 ns, 0.404 ns
   * - ``core_clk`` skew, fast corner (own check)
     - 0.186 ns
     - 0.240 ns
   * - clock slew
     - 122.7 ps
     - 117.0 ps
   * - clock power, workload power (sign-off)
     - 19.92 mW, 78.25 mW
     - 24.03 mW, 99.44 mW
   * - IR drop at the workload
     - 0.903%
     - 1.092% (13.1 mV)
   * - chains
     - 1,197 and 1,198 flops
     - 1,377 and 1,378 flops
   * - report latency
     - 1,154 cycles
     - 1,154 cycles

Worst paths are in ``runs/r21_paths.txt``.

Metal-only ECO trials
---------------------

The stage ran on r21's finished chip as on r15's, with the derivative's
edit lists (``tests/cases/metal_eco_b8_trial.txt`` and its moved-cell
copy). The trial moved revision bit 1 and put two inverters of spare
cluster 68 between the TAP's bypass register and the inverter it drives.

.. code-block:: text

   trial: nets rerouted 5, nets with moved wires 8 of 84021, untouched nets
          with moved wires 3, router violations 0, antenna violations 0,
          instances changed 0, base layers equal to the start
   moved: metal_eco: TEST ONLY, spare_68_nand_0 moved to 1859520 2173500
          base layers differ from the start

   frozen, trial:  PASS  frozen  3 of 3 items passed
   frozen, moved:  FAIL  frozen  2 of 3 items passed
                   fail base_layers: 2 changes: spare_68_nand_0 (sg13g2_nand2_1 gone from 1861.44 2173.5 MX),
                   spare_68_nand_0 (sg13g2_nand2_1 new at 1859.52 2173.5 MX)

Three nets of bin 7 that no edit touched had wires moved by the router's
repair around the new wires (on r15's chip there were none). Our own checks
on the trial's netlist and database passed 8 of 8, with the IDCODE read back
as 0x35354001, version bit 1 moved. Their work folders went to the chip's
check folder rather than the trial's, which a Makefile fix after the run
corrects (03fbbbe).

Not run here: ``make clock-report`` and ``make clock-picture`` on the
derivative, and the metal-only ECO's full sign-off. The release run of the
derivative is still to come.
