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

Fourth attempt: the release 1.1 power plan, estimated
------------------------------------------------------

The power plan for release 1.1 has four changes, to be made only if their estimate reaches 44.5% at the slow
corner:

#. one clock gate per 10-bit channel field in the link FIFO entries, the frame assembler and the crossbar, so that
   inside a window only the channels of enabled elements load. The link side keeps loading every field outside
   windows and through the last frames of a window, under a mask enable synchronized from ``clk``;
#. each unit's excess over its needed share (the table above) removed at its cause;
#. the ungated flops on the core clock's root and the test logic on ``clk`` moved behind gates, with the MBIST
   request synchronizer and its edge detector kept on the running clock;
#. delay lanes whose words hold two new samples, (x[2m], x[2m+1]), written once every two frames, and read once while
   the read index stays in the word, the other sample held in a register.

``make power-estimate`` (``scripts/partial_estimate.py``) prices each change from the instance table of the run at
0ce22fb above, whose figures the release run at e8f1f4c repeated, and from the SRAM accesses counted in the same
VCDs. It changes nothing in the design. A saving is the part of today's power that the change removes, counted in
both loads, and a cost is priced from the power of the registers or gates that it copies. The reference model
replays the partial and workload cases with each window's laws and gives the delay lanes' accesses as they are
today exactly as the VCDs count them (7,056 reads and 7,296 writes in the partial load, 14,128 and 14,592 in the
full load), and then as they would be. Where a share is not fixed by a count, the row has a range, and the ratio's
range takes the most partial saving with the least full saving and the reverse.

.. code-block:: text

   partial estimate: delay lanes, partial: now 7056 reads and 7296 writes (as counted in the VCD); then 3676 reads
     and 3648 writes; 50 frames need two reads, 264 take x[n] from the write holding register, 24 slots of a lane
     need more than four reads (at most 6)
   partial estimate: delay lanes, full: now 14128 reads and 14592 writes (as counted in the VCD); then 7372 reads
     and 7296 writes; 168 frames need two reads, 1032 take x[n] from the write holding register, 90 slots of a lane
     need more than four reads (at most 7)
   partial estimate: lowest ratio: partial 17.542 mW, full 37.518 mW, 46.76%
   partial estimate: central ratio: partial 17.634 mW, full 37.432 mW, 47.11%
   partial estimate: highest ratio: partial 17.726 mW, full 37.346 mW, 47.46%
   partial estimate: the central estimate does not reach 44.5% at the slow corner (47.11%, between 46.76% and 47.46%)

.. list-table:: Slow corner, core cells and SRAMs, change in mW against 23.699 (partial) and 47.658 (full)
   :header-rows: 1
   :widths: 44 28 28

   * - Change
     - Partial
     - Full
   * - Channel-field gates (1): FIFO entries -0.308 (-0.278 to -0.339), holding register -0.134, crossbar -0.128,
       beat register -0.054, 104 gates and the synchronizer +0.032
     - -0.592 (-0.558 to -0.627)
     - +0.033
   * - Excess at its cause (2): law bus on the law registers of the stopped lanes -0.088 and disabled lines -0.106,
       registers of stopped lanes -0.043, line strobe to three idle trackers -0.038
     - -0.274
     - +0.002
   * - Clock root (3): eight test-result flops behind a gate -0.033, root buffers 0 to -0.062
     - -0.064 (-0.033 to -0.095)
     - -0.064 (-0.033 to -0.095)
   * - Delay lanes (4): SRAM accesses -4.704 (full -9.365), previous-sample, write-data and read-data registers
       -0.576 (full -1.170), 320 held-word flops, 32 gates, a select and prefetch registers +0.144 (full +0.339)
     - -5.135 (-5.110 to -5.161)
     - -10.197 (-10.144 to -10.250)
   * - All four
     - 17.634 (17.542 to 17.726)
     - 37.432 (37.346 to 37.518)
   * - Ratio
     - 47.1% (46.8% to 47.5%)
     -

The estimate does not reach 44.5%, so the RTL was not changed and release 1.0 stands. Without the delay lanes the
first three changes would give 47.8%. The lanes' change saves 5.1 mW of the partial load and 10.2 mW of the full
load, 50.4% of its full saving, which is just above the ratio that the other changes leave, so it lowers the ratio by
only 0.7 points.

The plan had expected 1.0 to 1.4 mW from the units' excess and 0.3 to 0.5 mW at the clock root. The split by cause
shows why neither is there. Within each unit the instances fall into classes, each with the share of its own full
load that the partial load needs: the running lanes, line and tracker need all of theirs, the stopped ones none,
and the control that sequences every lane, line or channel (counters, phase registers, stage gates and their clock
and fanout buffers) runs alike in both loads. Against these shares the line former's 0.560 mW of excess is:

.. code-block:: text

       partial     full  needs  excess  cause
         1.020    4.596    22%  +0.000  SRAM accesses, each one needed
         0.023    1.931     0%  +0.023  disabled lines and trackers
         0.606    1.820    23%  +0.189  combinational logic and the buffers that it drives, not split further
         0.638    0.779   100%  -0.141  running lanes, line and tracker
         0.182    0.652    50%  -0.144  sub-aperture sums: 2 of 4 written, their addresses and enables
         0.134    0.371     0%  +0.134  law bus toggling the law registers of stopped lanes and disabled lines (change 2)
         0.363    0.363   100%  -0.001  control shared by every lane, line or channel, with its clock and fanout buffers
         0.009    0.009    25%  +0.007  line strobe carried to all four trackers (change 2)
                                +0.493  how the work is spread over the causes, against the unit's single share

Most of the excess is the single share itself: control that runs alike in both loads, and sub-aperture sums of two
of four sub-apertures, are needed whole, while the unit's share counts them at 22.9%. The same holds for the delay
stage (+0.202 of its +0.340) and the crossbar (+0.167 of +0.333, and its frame register is change 1). The law
memory's +0.058 is all share: its control draws less in the partial load than in the full (-0.172), and its SRAM's
256 law writes, which cost more than reads, are the same in both loads. Only the law bus, the stopped lanes'
registers and the tracker strobe draw power in the partial load that it does not need, 0.27 mW in all. Removing the
shared control, as far as it could be removed, would lower both loads alike. The configuration registers
(0.303 mW), the link clock multiplexer (0.096 mW) and shot control (0.25 mW) also draw the same in both loads, and no
change of the plan touches them. Even taken out of both loads entirely, on top of the four changes, they would leave
46.2%.

Of the 177 flops behind no gate, 38 are on ``clk``, 97 on ``link_clk`` (82 capture flops, the FIFO's write side
and its synchronizers) and 42 on ``tck``. On ``clk`` the FIFO's read pointer and write-pointer synchronizers, the
trigger and reset synchronizers, the MBIST request synchronizer and edge detector, the slot phase, the output clock
divider and the SRAM wrappers' read-pending flops must see every edge. Only the SRAM wrappers' seven BIST fail
flops and the MBIST hold flop can be gated, 33 uW.

A reading of the estimate and of the delay lanes' change, given the requirements, the specification and the plan
only, raised the points in ``doc/design_review.rst`` (U1 to U12). The estimate above takes in U1 to U7 and U10: the
ratio range crosses the loads, the split uses each class's own share, the saving of change 2 is taken above idle,
the stopped lanes' registers are counted once, the beat register's masked fields are counted per window from the
aperture start, the added gates and prefetch registers are priced, and with a delay of one sample the word is read
in the frame after it is written. The reading gave its own figure as 47.0%, 46.8% to 47.1%. The lane's change as
written also had faults that would have changed results (U9 to U11) and a latency at odds with the specification
(U12). The estimate now counts U11: at a zone change up to seven reads fall in one slot of a lane, against four
cycles of port B, so the words must be fetched ahead of the slot. The port-B scheduler that this needs is not
priced.

The estimate's own checks were each seen to fail once on a wrong case folder. With the workload's commands given as
the partial case it stopped with ``ERROR: the partial case does not enable one channel of each pair (j, j + 8)``,
and with the partial case's commands given as the workload, with ``ERROR: full: the replay gives 7056 reads and
7296 writes, the VCD 14128 and 14592``.

What the fourth attempt leaves: the partial load stays at 49.7% at the slow corner, the best figure, and with all four
changes it would be about 47.1%. Meeting 45% would take about 0.8 mW more off the partial load alone after them, and
the split finds no cause that draws it. The miss stays listed in ``signoff/pending``.
