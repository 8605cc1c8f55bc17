Sign-off repeated from a clean clone at 0ce22fb
===============================================

``make signoff`` ran in a fresh clone of the repository at commit 0ce22fb, with an empty build folder and an empty
home. Against the run at 181d568 (``runs/drain_signoff.rst``) it adds the white-box check that the trackers keep each
window's registers, the ``drain`` case in the white-box bench, and the proof that the final netlist equals the RTL
as an own step. The RTL and the layout scripts are those of 181d568.

The sign-off command ended in ``SIGNOFF PASS``, and this time the record check compared the run's figures with
``runs/signoff.csv``, written by the run at 181d568, and passed: the layout repeated exactly. The lock check had no
lock to compare with outside the project's own folder. Of the own steps, the power check failed on the partial load
with the same figures as at 181d568, and every other step passed.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 117 s
   PASS  gatesim      24 of 24 items passed, 298 s
   PASS  mutants      2 of 2 items passed, 554 s
   PASS  lvs          20 of 20 items passed, 1331 s
   PASS  drc          3 of 3 items passed, 2822 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS paut_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: equivalence passed in 13 s
   power ratio: FAIL: slow: partial 49.7% of full load (23.699 of 47.658 mW), limit 45%
   power ratio: FAIL: typical: partial 49.6% of full load (28.413 of 57.338 mW), limit 45%
   power ratio: FAIL: fast: partial 49.4% of full load (35.322 of 71.569 mW), limit 45%
   supply step: typ: step 52.4 mA on VDD at 1.2 V, 10.5 mA for each of 5 VDD pads
   clock tree: PASS: skew 0.472 ns, limit 0.60 ns
   handoff check: 14 of 14 read-backs passed
   signoff: failed steps: check-power
   11 passed, 1 failed

The run took about 70 minutes, 51 of them in the sign-off command's own run.

Setup (+1.064 ns), hold (+0.064 ns), DRC, LVS, IR drop (0.32%), the sign-off command's power (55.7 mW), cells, the
power ratios and the mutant and coverage counts (29 of 30 and 20 of 20, 99.5% and 97.1%; by the testbench alone 26,
18, 99.0% and 96.2%) equal those of the run at 181d568. The white-box tracker check reads RTL names, so the sign-off
command's mutant runs do not compile it, and the mutant counts are unchanged by it.
