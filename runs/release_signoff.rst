Release 1.0 sign-off at e8f1f4c
===============================

Release 1.0 is commit e8f1f4c. ``make signoff`` ran once in a fresh clone of the repository at that commit, with an
empty build folder and an empty home, as a new user would run it. The sign-off command then ran a second time with
``--release`` in the same clone, on the same layout (``make signoff-run SIGNOFF_ARGS=--release
SIGNOFF_OUT=build/signoff/release``).

Against the run at 0ce22fb (``runs/repeat_signoff.rst``) the commit adds the white-box check of the frame assembler's
beat register, the SRAMs' counted access energy in the sign-off command's power (design review T12), the table of
the partial load by unit (``make power-units``) as an own step, and documents. The RTL and the layout scripts are
those of 181d568.

make signoff
------------

The sign-off command's whole run ended in ``SIGNOFF PASS``. The lock check compared the project with the locked
limits this time, and the record check compared the run's figures with ``runs/signoff.csv`` and passed, so the
layout repeated that of 181d568 and 0ce22fb exactly. Of the own steps, the power check failed on the partial load,
which ``signoff/pending`` lists, and every other step passed. The call took 79 minutes. The layout and the sign-off
command's run took 58 of them, with DRC the longest check at 53 minutes, and the supply step 12.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 110 s
   PASS  gatesim      24 of 24 items passed, 247 s
   PASS  mutants      2 of 2 items passed, 337 s
   PASS  power        4 of 4 items passed, 469 s
   PASS  ir           2 of 2 items passed, 602 s
   PASS  lvs          20 of 20 items passed, 1383 s
   PASS  drc          3 of 3 items passed, 3156 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS paut_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   signoff: signoff-rebuild passed in 3463 s
   signoff: handoff passed in 107 s
   signoff: equivalence passed in 12 s
   signoff: check-floorplan passed in 5 s
   signoff: check-gated-flops passed in 5 s
   signoff: check-scan-shift passed in 9 s
   signoff: check-reset-x passed in 3 s
   signoff: check-mbist passed in 16 s
   signoff: check-power FAILED in 241 s
   signoff: power-units passed in 131 s
   signoff: supply-step passed in 718 s
   signoff: check-clock-tree passed in 17 s
   signoff: check-pinout passed in 2 s
   signoff: failed steps: check-power
   12 passed, 1 failed

The own steps printed these results:

.. code-block:: text

   handoff check: 14 of 14 read-backs passed
   equivalence: PASS
   gated flops: PASS: 5958 of 6135 flip-flops (97.1%) behind clock gates, target at least 90%
   power ratio: PASS: slow: idle 9.8% of full load (4.662 of 47.658 mW), limit 15%
   power ratio: FAIL: slow: partial 49.7% of full load (23.699 of 47.658 mW), limit 45%
   power ratio: PASS: typical: idle 9.4% of full load (5.370 of 57.338 mW), limit 15%
   power ratio: FAIL: typical: partial 49.6% of full load (28.413 of 57.338 mW), limit 45%
   power ratio: PASS: fast: idle 9.0% of full load (6.472 of 71.569 mW), limit 15%
   power ratio: FAIL: fast: partial 49.4% of full load (35.322 of 71.569 mW), limit 45%
   partial units: if every unit drew only the share of its full load that its work needs, the partial load would
   be 47.0% of full load
   supply step: typ: step 52.4 mA on VDD at 1.2 V, 10.5 mA for each of 5 VDD pads
   clock tree: PASS: insertion 2.877 ns, limit 3.50 ns
   clock tree: PASS: skew 0.472 ns, limit 0.60 ns
   pin_list: PASS: 96 pads match the plan and the committed list

.. list-table:: Main figures against the run at 0ce22fb
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 0ce22fb
     - e8f1f4c
   * - Setup slack, slow, func and mbist
     - +1.064 ns
     - +1.064 ns
   * - Hold slack, fast, shift and capture
     - +0.064 ns
     - +0.064 ns
   * - DRC markers, LVS
     - 0, clean
     - 0, clean
   * - Sign-off command's power, typical, with pads
     - 55.73 mW
     - 71.45 mW
   * - Static drop, VDD
     - 0.325%
     - 0.456%
   * - Mutants caught, testbench and white-box bench
     - 29 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Mutants caught, testbench alone
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20
   * - Coverage, lines and branches
     - 99.5%, 97.1%
     - 99.5%, 97.1%
   * - Partial load, slow
     - 49.7%
     - 49.7%

The power and the drop changed because the sign-off configuration now gives the SRAMs their counted access energy
(``runs/sram_energy.rst``). The mutant count with the white-box bench rose by the payload count of the frame
assembler, which the new beat-register check catches. Every other figure is unchanged.

The --release run
-----------------

``signoff run --release`` judges the release bars, at which only the testbench counts for coverage and mutants and
the white-box bench does not. On the layout of the ``make signoff`` call above it ended in ``SIGNOFF PASS`` too, in
27 minutes (exit status 0):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        17 of 17 items passed, 98 s
   PASS  coverage     3 of 3 items passed, 144 s
   PASS  gatesim      24 of 24 items passed, 221 s
   PASS  mutants      2 of 2 items passed, 224 s
           note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 1 (all): rtl/mbist_controller.sv:166: u_core.u_mbist.select_q[2] stuck at 0 in 'bist_fail & select_q', ...
           note: survivor 17 (all): rtl/clock_gate.sv:10: ... test_enable stuck at 0 at pin SCE of u_core.u_cfg.g_slot[0].u_slot_gate.u_cell
           note: survivor 30 (all): rtl/frame_assembler.sv:99: u_core.u_link_rx.u_assembler.payload_left_q[0] inverted in 'payload_left_q - 3'd1', ...
           note: survivor 92 (control): rtl/sram_1p_512x32.sv:56: u_core.u_law.u_line_ram.enable stuck at 1 in 'enable & ~write', ...
           note: survivor 97 (control): rtl/delay_stage.sv:130: u_core.u_delay.busy_count_q[0] stuck at 1 in 'busy_count_q[lane] - 3'd1', ...
   PASS  power        4 of 4 items passed, 306 s
   PASS  ir           2 of 2 items passed, 576 s
   PASS  lvs          20 of 20 items passed, 1441 s
   PASS  drc          3 of 3 items passed, 1611 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS paut_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

At the release bars the testbench alone caught 27 of 30 mutants over all modules (90%, bar 85%) and 18 of 20 in
control logic (90%, bar 70%), with 99.0% of lines and 96.2% of branches covered (bar 90%). The release run proved
mutant 15, the root gate enable of line MAC 0 held at 1, equivalent at the pins, which the verification plan had
reasoned. The five survivors are the mutants that only the white-box bench catches, and the verification plan
gives for each why no test at the pins can catch it. Timing, DRC, LVS, power and drop equal those of the
``make signoff`` call.

The sign-off command does not read the project's own steps, so the partial-load miss that ``signoff/pending`` lists
under the power check's own key did not enter either verdict. The chip is released with that budget missed.
