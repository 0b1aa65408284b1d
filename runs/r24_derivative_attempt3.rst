r24: the derivative's third tree attempt
========================================

Run r24 is ``make CHIP=stylus_b8 signoff`` of the derivative beside the
stylus chip's r25. It was started at 11:11 on 2026-12-27 in a fresh clone
of 009d889 with an empty build folder and the lock beside it, as the
release run of 2.0. The bench step (lock, design, bench, coverage and
mutants: 26 of 30 and 17 of 20 as in r21), placement, the placed-design
checks and the tree stage passed. The global-route stage then stopped with
``[ERROR EST-0104] inconsistent parasitics state`` in ``repair_timing``:
the SRAM-input sizing that 009d889 had added after that stage's repair
resized cells outside the incremental routing, and the resizer refused the
parasitics it left. r25 stopped the same way, and both were ended by their
process groups at 13:25.

85a8b76 takes that sizing out of the global-route stage (the tree stage
keeps it, and the ECO sizes such drivers on the extracted chip). The tree
stage's inputs are 009d889's byte for byte, so the run was resumed in the
same build folder at 13:33 from the tree stage's database with ``make
finish``, then ``make signoff-run``, ``views``, ``scan-sim`` and
``checks``. It is not a clean release run, and release 2.0 has not been
made.

Sign-off
--------

``make signoff-run`` on the finished chip gave

.. code-block:: text

   SIGNOFF OPEN stylus_b8 (not signed off): 28 passed; open: routing, electrical;
   not applicable: frozen, rebuilt, levels, record

with setup +0.122 ns at the slow corner in func, bist and tap (capture
+0.491 ns; target +0.30 ns, r21 +0.107 ns), hold +0.042 ns (target +0.04 ns,
r21 +0.032 ns), clock slew 122 ps, clock power 22.79 mW, workload power
98.48 mW, IR drop 1.042% (12.5 mV), 84,175 cells, 1,298,758 um2 of cell
area and 4.336 m of wire. The runs after it (views, scan shift, the other
own checks) were stopped by their process group at 16:25 to land in the
session, and were not run on this chip.

The electrical row is not only the pads. Besides the ten pads over the
10 pF board load that the pending row's reason covers, the capacitance
reports at the slow corner list eight data outputs of bin 7's SRAM over
their 64 fF limit (``A_DOUT[21]`` at 102.5 fF, ``A_DOUT[24]``,
``A_DOUT[23]``, ``A_DOUT[57]``, ``A_DOUT[17]``, ``A_DOUT[30]``,
``A_DOUT[8]``, ``A_DOUT[25]``), in every mode. The pending row
``electrical:capacitance/*`` is held per mode and corner, not per pin, so it
also hides these. r21 had four such pins (``A_DOUT[1]``, ``[3]``, ``[7]``
and ``[41]``, up to 95.3 fF), which its record and the README did not see;
the stylus chip's r19, r22 and r25 have none. The ECO's limit repair skips
a violation whose driver is not a kit cell, so it never buffers an SRAM's
output. Bin 7's read path (above) shows the same long nets after its
SRAM. Either is a fault of the derivative's layout, not of the board load.
The slew items, which failed r21 on bin 5's BIST data pins, passed.

Attempt 3 at the tree
---------------------

Attempt 1 was r21 (balance on the placement estimate), attempt 2 the
balance on the global routes (24e5d04, r23 to global route only). Attempt
3 adds two changes of 009d889 at the causes that r23 showed: each SRAM
gets a leaf clock buffer of its own beside its pins, where the baseline
and bin 3 SRAMs had shared one cluster net 484 um wide round the pair, and
the placer's repair buffers are sized to the target slew.

.. list-table::
   :header-rows: 1

   * - ``core_clk`` at the slow corner
     - r21 (attempt 1)
     - r23 (attempt 2)
     - r24 (attempt 3)
   * - global route, after the balance
     - 1.633 to 2.714 ns, 306 after 2.0 ns
     - 1.663 to 2.152 ns, 37 after 2.0 ns
     - 1.662 to 1.977 ns, none after 2.0 ns (43 branch, 3 leaf buffers)
   * - SRAM clock slew at global route
     - 0.97 ns (baseline and bin 3)
     - 0.627 ns (baseline)
     - 0.139 to 0.179 ns
   * - routed, in the ECO, before and after its 20 skew buffers
     - 1.574 to 2.221 ns; 1.758 to 2.221 ns
     - not routed
     - 1.570 to 1.999 ns; 1.624 to 1.999 ns, then 1.655 to 1.999 ns
   * - own check on the final chip
     - 1.831 to 2.235 ns, skew 0.404 ns
     - not run
     - 1.655 to 1.999 ns, skew 0.344 ns

.. code-block:: text

   CLOCK PASS slow core_clk: 8124 registers, insertion 1.655 to 1.999 ns (mean 1.817), skew 0.344 ns, budget 0.750 ns, 10 macros 1.663 to 1.900 ns
   CLOCK PASS fast core_clk: 8124 registers, insertion 0.714 to 0.935 ns (mean 0.804), skew 0.221 ns, budget 0.750 ns, 10 macros 0.754 to 0.863 ns
   SRAM HOLD FAIL func: worst 0.094 ns at u_core/u_bin\[0\]/u_sram/u_macro/A_MEN (limit 0.10 ns), 2616 inputs checked, 20 without a hold check

The insertion and skew targets (2.0 ns and 0.35 ns at the slow corner) are
met by our own check, with the ECO's 20 skew buffers. The same changes cost
two other targets. The SRAMs' clock now comes after their own leaf buffer,
and the branch balance and the ECO's skew buffers, which read only the
registers' arrivals, delay some SRAMs with the registers around them: the
ten macros are clocked at 1.663 to 1.900 ns, and bin 7's SRAM 0.34 ns after
the registers that take its read data. SRAM input hold fell to 0.094 ns
(target 0.10 ns, r21 0.105 ns), and the worst setup path of the ECO's
functional round is bin 7's read (+0.122 ns in its report; core_clk group
+0.09 ns), with a ``nor2_2`` on 156 fF after the SRAM's output. The tree
stage's hold repair started at -0.505 ns (TNS -71.5 ns) and added 774
buffers (r21: 619), and the placement buffers' sizing took the design area
after the tree stage from 1,766,383 to 1,793,067 um2 (+1.5%).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - r24
     - r21
   * - tree stage: leaf buffers, of them for SRAMs
     - 831, 10
     - 821, none
   * - tree stage: buffers sized to the target slew
     - 8,203 (fan-out and placement repair)
     - 447 (fan-out only)
   * - tree stage: drive steps on SRAM-input drivers over 0.50 ns
     - 11 steps on 55 drivers, 44 one-size BIST mux gates left
     - none
   * - setup / hold at the end of global route (estimate)
     - +0.317 / +0.052 ns
     - +0.042 / +0.015 ns
   * - routed, extracted, before the ECO
     - setup +0.188 ns, hold -0.017 ns
     - not read
   * - ECO: drivers of SRAM inputs over 0.50 ns within their limit
     - 18 in func, 3 sized up
     - none

What we would try next
----------------------

- Keep the SRAMs' clock ahead of their registers' as before, with their
  own leaf buffers: exclude the branches that clock an SRAM from the
  balance's and the ECO's delays, or give the SRAM's leaf buffer a faster
  cell, and let the SRAM hold repair see the SRAMs' clock arrival.
- Read bin 7's read path: a ``nor2_2`` driving 156 fF after the SRAM's data
  output, and eight data outputs over their 64 fF limit, point to bin 7's
  wrapper logic placed far from its SRAM; let the ECO buffer an SRAM
  output over its limit, and keep bin 7's read logic beside its macro.
- On the stylus chip the same flow lost 1.2's insertion and skew (r25); a
  tree stage that moves no buffer above the leaf level past an SRAM's end
  should be judged at global route on both chips.
