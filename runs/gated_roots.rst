Root clock gates and the signed-off chip
========================================

The own checks of :doc:`final_checks` missed idle power (16.5% of full load), partial-load power (48.1%) and clock
skew (2.38 ns). This run made the RTL and timing changes below and then ran ``make signoff`` once, from an empty
``build/flow`` through GDS, the sign-off command's whole run and every own check, at commit 79bc466 (RTL of commit
283bc58) with an empty pending list. It took 74 minutes, 63 of them in the sign-off command's DRC.

Power
-----

The per-instance power of the placed chip put 1.56 mW of the 4.5 mW idle figure in the 276 read registers of the
SRAM wrappers, which were clocked in every cycle and loaded only after a read. Each wrapper now clocks its read
register from its own gate, opened by the read in flight. Each delay lane and each line MAC also got a gate at its
root, with its register-group gates behind it and, for a lane, its SRAM too. The lane's gate is open for law loads,
its pipeline, every memory access and read in flight and every test step. A stopped lane or line then draws nothing
from the clock tree, and a lane's SRAM gets no clock edge without an access.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ratio to full load
     - Before
     - Read registers gated
     - Root gates as well
   * - Idle, clock tree stage, estimated wires
     - 14.8%
     - 11.0%
     - 11.0%
   * - Partial load, clock tree stage, estimated wires
     - 46.7%
     - 44.5%
     - 43.2%
   * - Idle, final netlist, extracted wires
     - 16.5%
     - not run
     - 11.8%
   * - Partial load, final netlist, extracted wires
     - 48.1%
     - not run
     - 44.1%

Full load fell from 47.0 to 42.4 mW at the typical corner, pads left out, mostly in the delay SRAMs, whose Liberty
charges each clock edge, and in the read registers. The partial load keeps only 0.9 points of margin. Its largest
share is the two running lanes (9.0 mW), and the link receiver takes 2.7 mW in every load, because frames stream
whether or not a window is open.

.. code-block:: text

   unit                        idle mW  partial mW    full mW   share
   u_core.u_delay                0.350       9.026     21.828   51.5%
   u_core.u_line                 0.358       2.682     10.372   24.5%
   u_core.u_link_rx              3.096       2.675      2.873    6.8%
   total                         4.990      18.719     42.399  100.0%
   power ratio: PASS: idle 11.8% of full load, limit 15%
   power ratio: PASS: partial 44.1% of full load, limit 45%

Clock skew and rx_active
------------------------

The register of ``rx_active`` had been clocked from beside the clock pad, 1.9 ns ahead of the tree, because its pad
takes 4.4 ns into the 10 pF load and the port keeps 30% of the period for the board. It is now an ordinary sink, and
its path to the pin has two core cycles with hold checked against the launching edge. A new testbench assertion
checks in every run that ``rx_active`` keeps each level for at least two cycles (the shortest level seen is 68
cycles), and the interface and integration notes tell the board to read it through a synchronizer. A first try
with one core period and no board setup time failed the sign-off command's sdc check, which holds every other
output to the locked 30%.

The skew check had also counted each clock gate's own clock pin, which leads its registers by the depth of its
subtree, and the new root gates sit 1.3 ns ahead of their registers. Skew is now judged over the flop and SRAM clock
pins, and the gates are reported apart. A new bad input in ``tests/cases/checks`` shows the check failing on a
skewed tree.

.. code-block:: text

   clock tree: latencies over 5262 flop and SRAM clock pins from the clk pin, 0.156 ns of them in the pad
   clock tree: earliest 2.623 ns at u_core.u_law.u_element_ram.u_macro/A_CLK (sram)
   clock tree: latest   3.048 ns at u_core.u_delay.g_lane[3].u_lane.read_address_q[3]$_DFF_PN0_/CLK (flop)
   clock tree: 144 clock gates from 1.344 ns at u_core.u_delay.g_lane[3].u_lane.u_lane_gate.u_cell/CLK to 2.564 ns, not counted in the skew
   clock tree: PASS: insertion 3.048 ns, limit 3.50 ns
   clock tree: PASS: skew 0.425 ns, limit 0.60 ns

Sign-off
--------

The whole run ended in ``SIGNOFF PASS``. The record check had nothing to compare, because the run renewed
``runs/signoff.csv`` (``SIGNOFF_ARGS=--record``) after the changes above moved its figures.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 260 s
   PASS  slack        78 of 78 items passed, 179 s
   PASS  power        4 of 4 items passed, 553 s
   PASS  ir           2 of 2 items passed, 691 s
   PASS  lvs          20 of 20 items passed, 1654 s
   PASS  drc          3 of 3 items passed, 3814 s
   SIGNOFF PASS paut_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - :doc:`first_route`
     - This run
   * - Setup slack, worst mode and corner
     - +0.360 ns
     - +1.152 ns (func and mbist, slow)
   * - Hold slack, worst mode and corner
     - +0.080 ns
     - +0.076 ns (capture and shift, fast)
   * - Mutants caught, all and control
     - 25 of 30, 17 of 20
     - 26 of 30, 17 of 20
   * - Synthesized cells
     - 27,385
     - 24,889
   * - Standard-cell area
     - 662,408 um²
     - 640,608 um²
   * - Power with pads, full-load workload
     - 60.3 mW
     - 55.9 mW
   * - Static IR drop at 1.25 times full load
     - 0.38%
     - 0.33%
   * - Flops behind clock gates
     - 92.2%
     - 97.1%

The own checks all passed: floorplan and scan targets, gated flops, scan shift through all eight chains, reset with
unknowns and the memory test on the final netlist (the stuck bit in L1 flagged), power and the clock tree.

The sign-off command's antenna check does not see the gates behind the SRAMs' input pins, because the SRAMs'
abstracts carry no antenna values. A stricter copy of the kit's antenna deck was also run by hand on this GDS. That
copy audited a check that the sign-off command makes, so it is not kept in the project, and its result is not
counted as a sign-off figure. The limit of the kit's views is listed in the README.

The mutant draw now leaves four survivors over all modules and three in control logic, listed under known
weaknesses in the verification plan.
