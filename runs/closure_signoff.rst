Sign-off after the closing findings
===================================

``make signoff`` ran once from an empty build folder at commit 6c802c5. It holds the die-area goal in the locked
limits, the partial case on the workload's schedule, the register-group clock gates, the Metal5 straps in the rows,
the white-box bench and the power check at three corners. The run took 59 minutes, 48 of them in the DRC.

The sign-off command ended in ``SIGNOFF PASS``, with the die-area goal met (6,553,600 um², the limit itself). Eight
of the nine steps passed. The power check failed on the partial load at every corner, which stands in
``signoff/pending``.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 401 s
   PASS  slack        78 of 78 items passed, 155 s
   PASS  power        4 of 4 items passed, 483 s
   PASS  ir           2 of 2 items passed, 588 s
   PASS  lvs          20 of 20 items passed, 1187 s
   PASS  drc          3 of 3 items passed, 2898 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS paut_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: failed steps: check-power
   8 passed, 1 failed

Worst paths
-----------

The worst setup path of each mode at the slow corner, and the worst hold path at the fast corner, from the sign-off
command's timing reports.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 70

   * - Mode
     - Check
     - Slack
     - Path
   * - func
     - setup
     - +1.014 ns
     - SRAM D0 (``g_lane[0].u_lane.u_ram.u_macro``) to its read register ``read_data_q[7]``
   * - func
     - hold
     - +0.100 ns
     - link FIFO entry 2, bit 38, to entry 3, bit 27, on ``link_clk`` (the scan path between entries)
   * - shift
     - setup
     - +3.147 ns
     - TAP ``tdo_q`` to the ``tdo`` pin on ``tck``
   * - shift
     - hold
     - +0.068 ns
     - link FIFO entry 5, bit 32, to lane 3's ``previous_q[29]`` on ``clk``, a stitch of a scan chain
   * - capture
     - setup
     - +3.147 ns
     - TAP ``tdo_q`` to the ``tdo`` pin on ``tck``
   * - capture
     - hold
     - +0.068 ns
     - the same stitch as in shift
   * - mbist
     - setup
     - +1.014 ns
     - the same SRAM read path as in func
   * - mbist
     - hold
     - +0.100 ns
     - the same link FIFO path as in func

The SRAM read path binds setup as before: the macro's read takes most of the period at the slow corner, and its
address has slack to spare. The hold figures all come from scan stitches between registers on different branches
of the tree.

Own checks
----------

.. code-block:: text

   clock tree: latencies over 5262 flop and SRAM clock pins from the clk pin, 0.156 ns of them in the pad
   clock tree: PASS: insertion 2.877 ns, limit 3.50 ns
   clock tree: PASS: skew 0.420 ns, limit 0.60 ns
   gated flops: PASS: 5886 of 6063 flip-flops (97.1%) behind clock gates, target at least 90%
   mbist: status 00000000100110 after 112.6 us: busy 0, done 1, fail 1, fails in D2
   mbist: status 00000100000110 after 112.6 us: busy 0, done 1, fail 1, fails in L1
   mbist: status 10000000000110 after 112.6 us: busy 0, done 1, fail 1, fails in O0
   mbist: 0 of 3 stuck-bit runs failed
   power ratio: PASS: slow: idle 12.8% of full load (4.488 of 35.081 mW), limit 15%
   power ratio: FAIL: slow: partial 50.6% of full load (17.759 of 35.081 mW), limit 45%
   power ratio: PASS: typical: idle 12.3% of full load (5.164 of 41.988 mW), limit 15%
   power ratio: FAIL: typical: partial 50.4% of full load (21.168 of 41.988 mW), limit 45%
   power ratio: PASS: fast: idle 12.0% of full load (6.217 of 51.992 mW), limit 15%
   power ratio: FAIL: fast: partial 50.2% of full load (26.092 of 51.992 mW), limit 45%

The scan shift through all eight chains, the four-state reset and the floorplan and scan targets passed as well.
The power figures equal those of the layout in "Partial load on the workload's schedule", which was built from the
same sources before this run, so the layout repeats exactly.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - :doc:`gated_roots`
     - This run
   * - Setup slack, worst mode and corner
     - +1.152 ns
     - +1.014 ns (func and mbist, slow)
   * - Hold slack, worst mode and corner
     - +0.076 ns
     - +0.068 ns (shift and capture, fast)
   * - Mutants caught, all and control
     - 26 of 30, 17 of 20
     - 28 of 30, 19 of 20
   * - Synthesized cells
     - 24,889
     - 24,806
   * - Standard-cell area
     - 640,608 um²
     - 643,237 um²
   * - Power with pads, full-load workload
     - 55.9 mW
     - 55.5 mW
   * - Static IR drop at 1.25 times full load
     - 0.33%
     - 0.35%
   * - Clock insertion and skew, slow corner
     - 3.048 ns, 0.425 ns
     - 2.877 ns, 0.420 ns
   * - Idle and partial load, slow corner
     - 12.3%, 44.4% (old partial case)
     - 12.8%, 50.6%

Notes
-----

The sign-off command's ``rtl`` check compared the final netlist with the RTL in functional mode, and 307 of its
20,648 compare points, the lanes' interpolation outputs, rest on 20,000 random cycles instead of a proof. The
project's own equivalence proof runs on the placed netlist in CI.

The mutants' notes say that the testbench alone catches 83.3% of the 30 mutants over all modules, and that only the
testbench counts at a release, where the bar is 26 of 30. A release run may therefore fail the mutants check. The
survivors of this draw were the missing reset of ``line_valid_q``, the payload count and the memory-test controller's
busy flag, which a later testbench change catches.

Not run in this call: the stricter antenna checks beyond the sign-off command's own, and the hand-off read-back,
which was added after this commit.
