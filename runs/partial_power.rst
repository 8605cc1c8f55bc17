Partial load on the workload's schedule
=======================================

The power targets are stated at the slow corner (1.08 V, 125 C), and the power check had measured them with the
typical Liberty alone. It now reads the same three simulations (idle, partial and workload) at the slow, typical and
fast corners, each with its own Liberty and parasitics, and judges both ratios at every corner. The slow and fast
parasitics are the typical extraction scaled by 1.12 and 0.88, as the hand-off writes them.

At the same time the partial case was changed to run the workload's own schedule (commit dbf2e20): the same eight
back-to-back windows, zones, laws and samples, with elements 0 to 7 and line 0 enabled. The earlier partial case had
fewer and shorter windows, so more of its run was spent between windows at nearly idle power, which lowered its
average against the workload's. Figures are core cells and SRAMs without the pads.

Signed-off layout, old and new partial case
-------------------------------------------

The final netlist of the signed-off layout (commit 79bc466) gave these ratios. The new partial case was simulated on
that netlist again, and the idle and workload simulations were reused.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ratio to full load
     - Slow
     - Typical
     - Fast
   * - Idle
     - 12.3%
     - 11.8%
     - 11.4%
   * - Partial, old case
     - 44.4%
     - 44.1%
     - 43.8%
   * - Partial, workload's schedule
     - 52.1%
     - 51.9%
     - 51.6%

Leakage does not pull the ratios towards 100% at 125 C: the slow corner's report gives 49 uW of leakage for the
cells and SRAMs in every load, against 35.4 mW at full load. The ratios move by less than a point between corners.

Where the partial load goes
---------------------------

Split by instance at the slow corner, the two running delay lanes draw 7.20 mW of the lanes' 14.15 mW at full load
(50.9%), and with their clock subtrees and the logic that feeds them the delay stage comes to 9.59 of 18.15 mW. The
line former (2.52 of 8.71 mW) and the trackers (1.05 of 2.63 mW) follow the single line. Everything else runs in
every window whatever the load: the link receiver takes 2.47 mW (FIFO 0.78, frame assembly 0.48, capture 0.27, and
its clock tree), and the ungated root of the core clock tree 0.87 mW in every load.

.. code-block:: text

   slow corner, mW                          idle   partial      full
   u_core.u_delay.g_lane[*]                0.074     7.198    14.147
   clock root (54 buffers, ungated)        0.868     0.868     0.868
   u_core.u_link_rx.u_fifo                 0.858     0.780     0.795
   u_core.u_link_rx.u_assembler            0.537     0.484     0.491
   u_core.u_link_rx.u_capture              0.298     0.273     0.278
   u_core.u_line.g_line[*]                 0.044     0.632     2.466
   u_core.u_line.g_sum[*]                  0.040     0.287     2.760

With the lanes alone at 26 points of the 45, the rest of the partial load must stay under 19% of full load, and the
parts that run in every window already take about 15%.

Register-group gates
--------------------

The power report of the placed netlist showed registers that were clocked in every cycle of a window without
loading: the window and slot registers of shot control, the packer's word and event counters, the line memories'
read addresses, and the timing stages of the three disabled trackers. Each now has a clock gate of its own behind
its unit's gate (commits cb375cd to fc7d07e). The final layout of that RTL, with the Metal5 straps (commit
3775a2c), gave these figures.

.. code-block:: text

   power ratio: PASS: slow: idle 12.8% of full load (4.488 of 35.081 mW), limit 15%
   power ratio: FAIL: slow: partial 50.6% of full load (17.759 of 35.081 mW), limit 45%
   power ratio: PASS: typical: idle 12.3% of full load (5.164 of 41.988 mW), limit 15%
   power ratio: FAIL: typical: partial 50.4% of full load (21.168 of 41.988 mW), limit 45%
   power ratio: PASS: fast: idle 12.0% of full load (6.217 of 51.992 mW), limit 15%
   power ratio: FAIL: fast: partial 50.2% of full load (26.092 of 51.992 mW), limit 45%

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Slow corner, mW
     - Idle
     - Partial
     - Full
     - Partial ratio
   * - Before (79bc466)
     - 4.350
     - 18.455
     - 35.426
     - 52.1%
   * - After (3775a2c)
     - 4.488
     - 17.759
     - 35.081
     - 50.6%

Shot control fell from 0.40 to 0.27 mW in the partial load, the packer from 0.29 to 0.08 mW and the trackers from
1.05 to 0.81 mW. Idle rose by 0.14 mW with the new placement.

What was not done
-----------------

The frame holding register cannot skip frames outside windows without moving frame 0 of a window, because a
trigger that arrives while a frame waits makes that frame the window's first. The link FIFO and capture carry the
packets between shots and cannot stop. A clock trunk with the root gates at their sinks was built and gave no
saving ("Core clock trunk against the tree builder's tree"). The partial-load target stays open in
``signoff/pending`` with these figures.

No trim of the logic that runs in every window can close the gap. With the whole link receiver taken out of both
loads, the slow corner's ratio would still be (17.76 - 2.54) / (35.08 - 2.58) = 46.8%.

A cheaper delay line per element would not close it either, as this record first concluded. The running lanes draw
50% of their full-load power, and the rest of the chip taken together draws about as much, so the ratio stays near
50% whatever a lane costs.

What limits the partial load, by unit
-------------------------------------

Three different attempts have now missed the budget: the root and read-register gates (``runs/gated_roots.rst``),
the register-group gates above, and the clock trunk with the root gates at their sinks' centroids
(``runs/clock_trunk.rst``). The table below splits the partial and full loads of the ``make signoff`` run at 0ce22fb
(``runs/repeat_signoff.rst``, the same figures as at 181d568) by unit at the slow corner. The ``make signoff`` run
of release 1.0 at e8f1f4c printed the same table as its own step (``runs/release_signoff.rst``). The power check was run
again on that run's netlist, parasitics and simulations to keep each instance's power, with the SRAMs' accesses
counted one by one, and ``make power-units`` (``scripts/partial_units.py``) printed the table. The 50 buffers that
carry the core clock from its pad to the clock gates and the ungated flops make up the ungated clock root, and each
other cell without a hierarchical name is counted in the unit that it feeds.

The needed share is the part of the unit's full-load work that the partial load still has to do, counted from the
RTL's work in the two runs. The RTL reads and writes only the words of enabled elements, lines and sub-apertures, so
for the SRAMs it is their counted accesses. The lanes' logic follows the enabled elements (8 of 16), and the line
MACs and trackers the enabled lines (1 of 4). The link receiver takes every beat of the same link schedule in both
runs, and control, test and the clock root run in every cycle.

.. list-table:: Slow corner, core cells and SRAMs, run at 0ce22fb
   :header-rows: 1
   :widths: 20 11 11 12 12 34

   * - Unit
     - Full, mW
     - Partial, mW
     - Measured
     - Needed
     - Basis of the needed share
   * - Link receiver
     - 2.552
     - 2.519
     - 98.7%
     - 100%
     - every beat of the same link schedule
   * - Crossbar
     - 0.891
     - 0.778
     - 87.4%
     - 50.0%
     - 8 of 16 channels
   * - Delay stage
     - 27.309
     - 13.990
     - 51.2%
     - 50.0%
     - SRAM accesses (14,352 of 28,720), 70% of its power; lanes of 8 of 16 elements
   * - Law memory
     - 1.854
     - 0.850
     - 45.8%
     - 42.7%
     - SRAM accesses (1,032 of 2,416): the same 256 law writes, and the words of enabled elements and lines
   * - Line former
     - 10.536
     - 2.975
     - 28.2%
     - 22.9%
     - SRAM accesses (3,584 of 17,712), 44% of its power; MACs of 1 of 4 lines
   * - Trackers
     - 2.571
     - 0.738
     - 28.7%
     - 25.0%
     - 1 of 4 lines
   * - Output path
     - 0.506
     - 0.416
     - 82.3%
     - 91.3%
     - 252 of 276 output words
   * - Control and test
     - 0.523
     - 0.518
     - 99.0%
     - 100%
     - every window and packet
   * - Ungated clock root
     - 0.915
     - 0.915
     - 100%
     - 100%
     - every cycle
   * - Chip
     - 47.658
     - 23.699
     - 49.7%
     - 47.0%
     - each unit at its needed share

If every unit drew only its needed share of its full load, the partial load would be 47.0% of full load, still
above the 45% budget. The architecture and the load's definition therefore set the limit on this schedule, not the
implementation. The delay stage draws 57% of the full load and needs half of its work for eight of sixteen elements,
which alone is 28.7 points of the budget's 45. The link receiver, control and test and the clock root run in every
window whatever the load and take another 8.4 points. The remaining units would have to fit in 8.0 points, and they
need 10.0 at their shares.

The implementation adds 2.7 points above the needed shares: the line former 0.56 mW above its share, the delay stage
0.33 mW and the crossbar 0.33 mW, which registers all 16 channels of every frame and stops only the lanes without
an enabled element. The line former's and the delay stage's excess was not split further. Removing all of it would
bring the figure to 47.0%, not to 45%. The output path draws less than its share because a word that finds the
output buffer's memory empty skips it for the two-word output queue, so the memory had 24 accesses in the full load
and none in the partial.

Meeting 45% on the workload's schedule would take an architecture in which the delay stage's work falls with the
enabled lines as well as the elements, or a link receiver and control that stop between frames. That is the
starting point of the next power work. The miss stays listed in ``signoff/pending`` with the best figure, 49.7% at
the slow corner.
