Records, the output buffer and WINDOW's reset value
===================================================

Three faults of main's RTL were found at the pins, each with a case that the testbench did not play. Each is mended
in the RTL, each has a test of the testbench that fails before the mend and passes after it, and main was laid out
again from nothing and signed off with the power taken over the workload's receive windows (:doc:`power_span`).

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Fault
     - Cause
     - Mend
   * - Records of lines 1 to 3 read as the line field alone when the next window's frame 0 is accepted within 8
       cycles of the last frame
     - The packer takes one record a cycle after ``record_valid``, while each tracker clears its echoes when the
       next window's first sample reaches its magnitude stage, four cycles after the last
     - The packer holds bits 29:0 of every line's record from ``record_valid`` until it is written, 120 flops behind
       a clock gate of their own (bd1ad03)
   * - With four lines and windows of 16 frames triggered at once after each close, the 512-word output buffer
       fills after 1,330 to 2,350 windows, words are lost and ``out_start`` then marks words that are not headers
     - Each such window writes 10 words, which take 80 cycles on the output link, while the windows repeat every 74
       to 78 cycles, and nothing held the triggers back
     - A trigger is refused and counted while the buffer holds 256 words or more. The interface specification
       derives why no window can then fill the buffer (28b1f9f)
   * - WINDOW left at its reset value gives a window of 512 frames whose header counts 128 envelope words and
       five other words (0xA03C0005)
     - The register file floors a written quads field at 4 and resets it to 0, and the shot control used the field
       as stored
     - The shot control takes a quads field below 4 as 4 for the zone end and the header's count, so WINDOW still
       reads back 0 after ``rst_n`` (8121490)

The mends add 150 cells to synthesis (25,260 to 25,410 in a trial synthesis) and 120 registers. The reference model
already took a quads field below 4 as 4. It now keeps the latest time at which each word of a packet can have left
the output buffer and rejects a case whose trigger could find 256 words or more, so that no generated case depends on
the new refusal. The committed cases peak at 8 words at a trigger and came out of the generator unchanged.

Tests
-----

The tests were written from the specification apart from the mends, and run in the runs that the sign-off command
lists, since it takes at most twelve (:doc:`../doc/verification`, "Streamed windows").

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Test
     - Run
     - Before the mends, and after
   * - ``back_to_back``, 60 windows with the trigger swept from 6 cycles before to 7 after the fall of
       ``rx_active``
     - ``link_phase``
     - Before: ``record of line 1 is 40000000, expected 7000c006 (next frame 0 4 cycles after the last frame)``,
       and the same for lines 2 and 3. After: 60 packets checked, 36 triggers refused, all at 2 or more cycles before
       the fall, 12 windows with frame 0 within 8 cycles of the last frame
   * - ``output_backlog_saturated``, 420 windows at the saturation run's link clock, each triggered two cycles after
       the fall
     - ``saturation``
     - Before: ``word ffff8686 with out_start follows the 9 words of packet 358, where a header is due``. After: 420
       packets checked, 62 triggers refused and counted, no lost word
   * - ``output_backlog``, 2,600 windows at the link rate, each triggered two cycles after the fall
     - its own, ``make bench-long``
     - Before: ``word dbdb6d6d with out_start follows the 9 words of packet 1322, where a header is due``, at 924 us,
       in Verilator and again in the simulator. After: 2,600 packets checked, 130 triggers refused, no lost word,
       1,815 us simulated in 20 s
   * - ``default_window``, WINDOW at its reset value
     - ``reset``
     - Before: ``word 0: expected 1 a03c0009, received 1 a03c0005``. After: passes, a window of 16 frames

The lines "before" come from the testbench on the RTL of 524cfae, and "after" from the sign-off command's bench in
the ``make signoff`` call below. The mutant ``trigger_in_test`` of the lane cases had to be redrawn, because the
shot control's trigger condition gained a term after the one that it removes (3f3abfb). The two-line build was not
simulated.

Layout and sign-off
-------------------

The layout of the mended RTL, from nothing with release 1.0's flow, closed with setup WNS +1.042 ns and hold
+0.081 ns in the flow's own timing and no marker of the router's checker, in 149 s. A first whole run on it failed
on the record alone, since the power was now taken over the windows and the packer's registers added endpoints:

.. code-block:: text

   fail excepted_endpoints: 27764, recorded as 27324 (within 0.02)
   fail power_mw: 80.61, recorded as 71.725 (within 1.43)

The figures of the power, exceptions, slack, routing, size, placement and constrained checks were renewed with
``--record`` on that layout (26a7221).

``make signoff`` in a clean clone at 119226a, with an empty home and build folder, laid main out again and ran the
sign-off command's whole run beside the own checks, the testbench's long run and release 1.4's rebuild:

.. code-block:: text

   SIGNOFF PASS paut_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   power ratio: FAIL: slow: partial 48.5% of full load (26.444 of 54.548 mW), limit 45%
   power ratio: PASS: slow: idle 8.5% of full load (4.660 of 54.548 mW), limit 15%
   clock tree: PASS: insertion 2.996 ns, limit 3.50 ns
   clock tree: PASS: skew 0.365 ns, limit 0.60 ns
   release rebuild: release 1.4 at fc0d70b: 4 layouts compared, 0 failed, 14.9 min

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Baseline, 3430ed1 and 80c62d4
     - Mended, 119226a
   * - Setup WNS, slow
     - +0.874 ns
     - +1.000 ns
   * - Hold WNS, fast
     - +0.057 ns
     - +0.058 ns
   * - Synthesized cells
     - 25,223
     - 25,373
   * - Wire length
     - 2.30 m
     - 2.33 m
   * - Full load, slow, core and SRAMs
     - 47.867 mW, whole run
     - 54.548 mW, windows
   * - Partial load / full load, slow
     - 49.7%, whole runs
     - 48.5%, windows
   * - Idle / full load, slow
     - 10.0%
     - 8.5%
   * - Sign-off command's power and static drop
     - 71.7 mW, 0.46%, whole run
     - 80.6 mW, 0.54%, windows
   * - Clock insertion and skew
     - 3.013 ns, 0.429 ns
     - 2.996 ns, 0.365 ns

The sign-off command's bench alone caught 26 of 30 mutants and 18 of 20 in control logic, at the bar of 26, and with
the white-box bench 30 of 30 and 20 of 20. Coverage is 99.5% of lines and 97.4% of branches (the testbench alone
99.0% and 96.3%). The line of the packer that counts a lost word is no longer reached in operation.

Every own step passed but the power check, which misses the partial-load budget as listed in ``signoff/pending``,
and ``check-case-mutants``, which stopped at the mutant ``trigger_in_test`` whose patch no longer applied. The
testbench's long run failed as well: its Verilator build of the grown testbench had not finished after 70 minutes,
and was stopped. The call took 70 minutes and ended ``24 passed, 3 failed``.

The mutant was redrawn with the same change (3f3abfb), and ``make bench-long`` now runs ``output_backlog`` in the
simulator, which compiles it in seconds (b1f9b7a). In the same clone, after pulling those two commits:

.. code-block:: text

   PASS: 20 pairs, every case fails on its mutants and passes without them      (make check-case-mutants)
   lane_mbist     trigger_in_test        failed    ERROR at 247027.8 ns, cycle 28394: word 28: expected 1 ab3c000d, received 1 abbc000d
   output_backlog: 2600 windows, 2600 packets checked, 130 triggers refused, 0 windows with frame 0 within 8 cycles
   output_backlog: PASS in 20.3 s                                               (make bench-long)

The whole ``make signoff`` was not repeated at b1f9b7a, whose layout inputs equal those of 119226a.

CI in a clean clone of d198208, with an empty home, passed its 12 steps in 7 minutes
(``signoff run --only lock,design,bench,coverage,mutants`` among them, with the new tests in its bench).
