Sign-off after the drain fix
============================

``make signoff`` ran in a fresh clone of the repository at commit 181d568, with an empty build folder and an empty
home, as a new user would run it, and with ``SIGNOFF_ARGS=--record`` so that the sign-off command wrote
``runs/signoff.csv`` afresh. Against the runs at 6c802c5 (``runs/closure_signoff.rst``) and 62b7bf3
(``runs/clean_checkout.rst``) it holds:

- the RTL change of commit 42d9013, which keeps a window's line enables and tracking registers through its drain,
  and the testbench's ``drain`` run in the sign-off command's bench list;
- the kit's own cell Liberty (revision 0.1.4) at each corner of the sign-off configuration, in place of the older
  copy that the command reads by default (commit f43b724);
- the hand-off SPEF extracted with the kit's OpenRCX rules (commit 342d2e3), which the power and clock tree checks
  read;
- the SRAMs' internal power counted transition by transition in the power check and the supply step (commits
  5909d0c and 909edff, ``runs/sram_energy.rst``).

The run took 71 minutes, 52 of them in the sign-off command's own run and 47 of those in the DRC. The command ended
in ``SIGNOFF PASS`` with the die-area goal met. The lock check had no lock to compare with outside the project's own
folder, and the record check wrote the figures instead of comparing them. Of the own steps, the power check failed on
the partial load, as in the earlier runs, and every other step passed.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 114 s
   PASS  mutants      2 of 2 items passed, 596 s
   PASS  slack        78 of 78 items passed, 185 s
   PASS  power        4 of 4 items passed, 547 s
   PASS  ir           2 of 2 items passed, 684 s
   PASS  rtl          7 of 7 items passed, 711 s
   PASS  lvs          20 of 20 items passed, 1299 s
   PASS  drc          3 of 3 items passed, 2794 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS paut_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   signoff: failed steps: check-power
   10 passed, 1 failed

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - :doc:`closure_signoff` (6c802c5)
     - This run (181d568)
   * - Setup slack, worst (func and mbist, slow)
     - +1.014 ns
     - +1.064 ns
   * - Hold slack, worst (shift and capture, fast)
     - +0.068 ns
     - +0.064 ns
   * - Cells after synthesis, logic cells placed
     - 24,806, 23,760
     - 24,984, 23,986
   * - Cell area, utilization
     - 643,237 um², 58.5%
     - 648,824 um², 58.4%
   * - DRC, LVS
     - 0, clean
     - 0, clean
   * - Static drop at the command's power
     - 0.35%
     - 0.32%
   * - Sign-off command's power at typical, with the pads
     - 55.5 mW
     - 55.7 mW
   * - Mutants, with the white-box bench; testbench alone
     - 28 of 30, 19 of 20; 25 and 17
     - 29 of 30, 20 of 20; 26 and 18
   * - Coverage of lines and branches; testbench alone
     - 99.5%, 96.8%
     - 99.5%, 97.1%; 99.0%, 96.2%
   * - Clock insertion and skew, own check (slow, extracted)
     - 2.877 ns, 0.420 ns
     - 2.877 ns, 0.472 ns
   * - Flops behind clock gates
     - 5,886 of 6,063 (97.1%)
     - 5,958 of 6,135 (97.1%)
   * - Idle / full load, slow, typical, fast
     - 12.8%, 12.3%, 12.0% (the timer's SRAM figure)
     - 9.8%, 9.4%, 9.0%
   * - Partial / full load, slow, typical, fast
     - 50.6%, 50.4%, 50.2% (the timer's SRAM figure)
     - 49.7%, 49.6%, 49.4%

The slack changes with the layout of the new RTL and with the cell Liberty. The sign-off command's clock skew
figure, which has no limit, reads 0.887 ns where the run at 6c802c5 read 0.622 ns: revision 0.1.4 gives each input
pin a capacitance range, of which the timer takes the bottom for early arrivals and the top for late ones. The own
clock tree check, which times the flop and SRAM clock pins at the slow corner with the same Liberty, reads 0.472 ns
against its limit of 0.6 ns.

Worst paths
-----------

The worst setup path of each mode at the slow corner, and the worst hold path at the fast corner, from the sign-off
command's timing reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 70

   * - Mode
     - Check
     - Slack
     - Path
   * - func
     - setup
     - +1.064 ns
     - the line former's ``accumulate_phase_q[1]`` to line 2's MAC ``accumulator_q[28]``
   * - func
     - hold
     - +0.088 ns
     - link FIFO entry 4, bit 70, to entry 0, bit 70 (the scan path between entries)
   * - shift
     - setup
     - +3.121 ns
     - TAP ``tdo_q`` to the ``tdo`` pin on ``tck``
   * - shift
     - hold
     - +0.064 ns
     - lane 1's ``previous_q[20]`` to link FIFO entry 0, bit 24, a stitch of a scan chain
   * - capture
     - setup
     - +3.121 ns
     - the same as in shift
   * - capture
     - hold
     - +0.064 ns
     - the same stitch as in shift
   * - mbist
     - setup
     - +1.064 ns
     - the same line former path as in func
   * - mbist
     - hold
     - +0.088 ns
     - the same link FIFO path as in func

Own steps
---------

.. code-block:: text

   handoff check: slow func setup +1.064 ns, hold +0.267 ns, 0 loaded nets unannotated (192 unloaded drivers and 70 port-to-pad nets allowed), 0 unconstrained endpoints (1 forwarded clock ports allowed), timing view with 70 pins
   handoff check: fast shift setup +6.683 ns, hold +0.064 ns, ...
   handoff check: 14 of 14 read-backs passed
   gated flops: PASS: 5958 of 6135 flip-flops (97.1%) behind clock gates, target at least 90%
   SCAN SHIFT PASS
   RESET X PASS
   mbist: 0 of 3 stuck-bit runs failed
   MBIST PASS
   power ratio: slow: full: SRAM internal power 25.247 mW counted transition by transition, against the timer's 12.361 mW
   power ratio: PASS: slow: idle 9.8% of full load (4.662 of 47.658 mW), limit 15%
   power ratio: FAIL: slow: partial 49.7% of full load (23.699 of 47.658 mW), limit 45%
   power ratio: PASS: typical: idle 9.4% of full load (5.370 of 57.338 mW), limit 15%
   power ratio: FAIL: typical: partial 49.6% of full load (28.413 of 57.338 mW), limit 45%
   power ratio: PASS: fast: idle 9.0% of full load (6.472 of 71.569 mW), limit 15%
   power ratio: FAIL: fast: partial 49.4% of full load (35.322 of 71.569 mW), limit 45%
   supply step: typ: core 11.4 mW before the first window, 68.5 mW in back-to-back windows, 5.6 mW after
   supply step: typ: step 52.4 mA on VDD at 1.2 V, 10.5 mA for each of 5 VDD pads
   clock tree: PASS: insertion 2.877 ns, limit 3.50 ns
   clock tree: PASS: skew 0.472 ns, limit 0.60 ns
   FLOORPLAN CHECK PASS

The hand-off read-back now gives the sign-off command's worst setup and hold slack to the picosecond, since both
read the same SPEF and the same cell Liberty.

The partial load by unit
------------------------

At the slow corner the units whose work follows the enabled elements and lines (delay stage 14.136 of 27.456 mW,
line former 3.116 of 10.677, trackers 0.817 of 2.650, law memory 0.983 of 1.987) come to 44.5% of their own full
load. The link receiver draws 2.590 mW in the partial load and 2.623 mW at full load, and with it alone the ratio
would be 47.7%. The miss stays in ``signoff/pending``.
