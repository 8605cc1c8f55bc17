Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of the repository at commit 62b7bf3, as a new user would run it: an empty
build folder, an empty home and only the installed tools. It took 72 minutes, 54 of them in the sign-off command's
own run. Against the run at 6c802c5 it adds the hand-off views and
their read-back, the generated pin list and its check, the supply current step, the second-edge memory test check
and the stopped-clock reset phases of the testbench. The RTL and the layout scripts are those of 6c802c5.

The sign-off command ended in ``SIGNOFF PASS``. The record check compared the run's figures with
``runs/signoff.csv`` and passed, so the layout repeated exactly. The lock check had no lock to compare with outside
the project's own folder and was not applicable. Of the own steps, the power check failed on the partial load, as
in the earlier run, and every other step passed.

.. code-block:: text

   SIGNOFF PASS paut_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff: handoff passed in 73 s
   signoff: check-mbist passed in 8 s
   signoff: check-power FAILED in 180 s
   power ratio: FAIL: slow: partial 50.6% of full load (17.759 of 35.081 mW), limit 45%
   signoff: supply-step passed in 740 s
   signoff: check-pinout passed in 2 s
   signoff: failed steps: check-power
   10 passed, 1 failed

Figures
-------

Setup, hold, DRC, LVS, IR drop, power, cells, clock tree and the power ratios equal those of
:doc:`closure_signoff` to the last digit. The worst paths are the same. What changed is the testbench and what the
run writes.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - :doc:`closure_signoff`
     - This run
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - Mutants caught by the testbench alone, which counts at a release
     - 25 of 30, 17 of 20
     - 26 of 30, 18 of 20
   * - RTL coverage, lines and branches
     - 99.5%, 96.8%
     - 99.5%, 97.0%
   * - Hand-off views read back
     - not run
     - 14 of 14
   * - Pin list against the layout
     - not run
     - pass

The one survivor is the frame assembler's payload count, which changes no output (``doc/verification.rst``).

.. code-block:: text

   handoff check: abstract paut_chip 2560.000 x 2560.000 um with 74 pins, physical netlist of 109330 cells (76603 fill) with the same 74 ports
   handoff check: gds top cell paut_chip, bounding box (0.000, 0.000) to (2560.000, 2560.000) um, 2560.000 x 2560.000 um, 607 cells, 58 layers
   handoff check: 14 of 14 read-backs passed

The supply step took 12 minutes, most of it in estimating 67 slices at two corners, and gave the figures in the
integration notes again (43.9 mA step on VDD at the typical corner).
