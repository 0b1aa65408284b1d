r25: the stylus chip on the derivative's third tree attempt
===========================================================

Run r25 is ``make signoff`` of the stylus chip beside the derivative's r24,
on the same flow. It was started at 11:11 on 2026-12-27 in a fresh clone of
009d889 with an empty build folder and the lock beside it, as a release
run. It passed the bench step (lock, design, bench, coverage and mutants),
placement and the placed-design checks, and the tree stage, and then
stopped in the global-route stage with ``[ERROR EST-0104] inconsistent
parasitics state`` in ``repair_timing``: the SRAM-input sizing that 009d889
had added after that stage's repair resized cells outside the incremental
routing, and the resizer refused the parasitics it left. r24 stopped the
same way. Both runs were ended by their process groups at 13:25.

85a8b76 takes that sizing out of the global-route stage (the tree stage
keeps it, and the ECO sizes such drivers on the extracted chip). Its tree
stage and everything before it are 009d889's byte for byte, so the run was
resumed in the same build folder at 13:33 from the tree stage's database,
by ``make finish``, and then ``make signoff-run``, ``views``, ``scan-sim``
and ``checks``. It is therefore not a clean release run.

What changed against r22 (1c1bb58)
----------------------------------

- 24e5d04: the tree's branch and leaf balance runs on the global routes.
- 90b36e3: a buffer that clocks an SRAM is never moved.
- 009d889: every SRAM gets a leaf clock buffer of its own beside its pins;
  the placer's repair buffers are sized to the target slew with the fan-out
  buffers; the tree stage sizes up the drivers of SRAM inputs over 0.50 ns.
- 85a8b76: the ECO sizes up drivers of SRAM inputs over 0.50 ns.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r25
     - r22
   * - tree stage: design area after repair
     - 1,512,238 um2
     - 1,485,723 um2
   * - tree stage: buffers sized to the target slew
     - 6,807 (fan-out and placement repair)
     - 395 (fan-out only)
   * - tree stage: hold buffers
     - 639 (start -0.495 ns, TNS -62.7 ns)
     - 464 (start -0.290 ns, TNS -25.8 ns)
   * - ``core_clk`` at global route, before and after the balance
     - 1.480 to 2.028 ns; 1.668 to 2.028 ns (52 branch, 3 leaf buffers)
     - 1.585 to 1.965 ns (balanced in the tree stage)
   * - setup / hold at the end of global route (estimate)
     - +0.253 / +0.019 ns
     - +0.193 / +0.050 ns
   * - routed, extracted, before the ECO
     - setup +0.549 ns, hold -0.042 ns
     - not read
   * - ``core_clk`` in the ECO, before and after its 20 skew buffers
     - 1.550 to 2.066 ns; 1.632 to 2.066 ns
     - 20 skew buffers; spread not read

Our own checks on the final chip
--------------------------------

.. code-block:: text

   CLOCK PASS slow core_clk: 7042 registers, insertion 1.660 to 2.069 ns (mean 1.877), skew 0.409 ns, budget 0.750 ns, 8 macros 1.791 to 2.002 ns
   CLOCK PASS fast core_clk: 7042 registers, insertion 0.712 to 0.973 ns (mean 0.824), skew 0.261 ns, budget 0.750 ns, 8 macros 0.761 to 0.868 ns
   SRAM HOLD FAIL func: worst 0.098 ns at u_core/u_bin\[1\]/u_sram/u_macro/A_DIN[53] (limit 0.10 ns), 2068 inputs checked, 16 without a hold check

The stylus chip loses three of 1.2's targets on this flow: insertion
2.069 ns against 2.0 (r19: 1.909), skew 0.409 ns against 0.35 (r19: 0.303)
and SRAM input hold 0.098 ns against 0.10 ns (r19: 0.111). The latest
registers are the magnitude bus's, behind a gate copy whose branch comes
from ``clkbuf_4_1_0``, which the tree stage moved past an SRAM's end to
x = 1,226.9 um, 680 um from the buffer it drives (0.321 ns of slew at that
buffer at global route). r22 moved other upper buffers of its tree the same
way and met the targets, so the tree's upper levels are as likely to land
well as badly after that move. The SRAM hold loss follows the SRAMs' own
leaf buffers: their clock now comes one buffer later, and the tree stage's
hold repair started from -0.495 ns instead of -0.290 ns.

Sign-off
--------

``make signoff-run`` on the resumed build (85a8b76), started when the chip
was finished, gave r19's and r22's result line:

.. code-block:: text

   SIGNOFF OPEN stylus (not signed off): 28 passed; open: routing, electrical;
   not applicable: frozen, rebuilt, levels, record

The two open rows are the stylus chip's pending ones: the pads' board load
and ``routing:top_layer``, which signoff 1.6d still fails on the 34 bond
pads (``34 nets above Metal5: afe_clk on TopMetal2 ...``).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - r19 (1.2)
     - r22
     - r25
   * - cells placed
     - 71,540
     - 71,532
     - 71,756
   * - cell area
     - 1,085,476 um2
     - 1,088,125 um2
     - 1,116,500 um2
   * - wire length
     - 3.568 m
     - 3.568 m
     - 3.580 m
   * - setup, slow corner, func
     - +0.511 ns
     - +0.521 ns
     - +0.452 ns
   * - hold, fast corner
     - +0.066 ns
     - +0.053 ns
     - +0.048 ns
   * - clock slew
     - 122.7 ps
     - 124.1 ps
     - 120.4 ps
   * - clock power, workload power
     - 19.92 mW, 78.25 mW
     - 19.81 mW, 78.21 mW
     - 19.89 mW, 78.65 mW
   * - IR drop
     - 0.903%
     - 0.916%
     - 0.934%

After the sign-off, ``make views`` built and read back all 17 views, the
scan shift simulation passed on all six chains (1,197 and 1,198 flops,
0.08% apart), and our own checks passed 9 of 10: the TAP pin tests, the
four-state runs, utilization (59.9% over the L routed), both clock checks,
TopMetal2 spacing, the power check (workload 82.965 mW, BIST 67.672 mW) and
the BSDL against the layout passed, and the SRAM hold check failed (above).

The worst setup path (``runs/r25_paths.txt``) runs from ``bist_active_reg``
through a 0.681 ns hold delay cell and a fan-out ``buf_4`` on 105 fF
(0.647 ns) into the baseline's noise-floor sum; the worst hold path is the
magnitude bus into the baseline unit, with 0.238 ns of clock skew.

What we would try next
----------------------

- In the tree stage, move no buffer above the leaf level past an SRAM's end
  (or move its driver with it), since such a move leaves the estimate blind
  to the wire it adds on the far side; judge it at global route on both
  chips.
- Give the SRAM hold repair the SRAMs' new clock arrival (a larger hold
  uncertainty on their clock pins in the repair sessions), or keep the
  SRAMs' clock on the cluster level where a macro does not need its own
  buffer.
- The placement buffers' sizing adds 1.8% of design area on this chip
  (26,515 um2 at the tree stage); size only those on paths within some
  margin of the clock.
