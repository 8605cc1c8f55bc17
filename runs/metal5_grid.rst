Metal5 straps in the rows
=========================

The specification puts the power grid on Metal5, TopMetal1 and TopMetal2, and the plan said that Metal5 straps meet
the rows. The flow had laid Metal5 only over the SRAMs, so the rows reached the grid only through the via stacks
below the TopMetal1 straps, one every 120 um for each net. This run added Metal5 straps over the standard-cell area
and compared the layouts before (commit dbf2e20) and after (commit dbb6313). Both were built with
``FLOW_THREADS=4`` from the same synthesis and floorplan, which came out identical.

Cause and fix
-------------

Metal5 runs horizontally in the kit's technology LEF, along the Metal1 rails, so a Metal5 strap can only meet the
rail below it, along their overlap. Three ways of joining the two failed on this floorplan before the one that was
kept:

- A Metal1 to Metal5 connection in the core grid gave one via stack in the middle of each overlap, which leaves a
  rail fed at one point over up to 1,774 um. Split into single cuts every 20 um, the stacks got patches for the
  Metal2 to Metal4 area rule, but on 2 um straps the router's check reported 4,532 Minimum Cut markers, because
  Metal5 of 1.4 um and wider needs two cuts to the layer below.
- Inside the core grid a strap also ends the stack from its rail to TopMetal1, and the grid could then no longer
  repair the rails in the 40 um gap between the delay SRAMs. With straps every 14 rows, three of four strap phases
  stopped the flow at the power grid.
- In a grid of its own, built after the core grid, every rail keeps its stacks, and a strap joins TopMetal1 where a
  stack rises through it. With 2 um straps, one crossing where a repaired TopMetal1 strap ends inside a strap gave
  six Cut Short markers on TopVia1, because the strap's TopVia1 array was centred on a shorter overlap than the
  stack's.

The kept grid is the third, with straps 0.62 um wide. That is the narrowest Metal5 that lands a TopVia1, and it is
also the Metal5 pad of a stack's TopVia1. Where a strap crosses TopMetal1 over a stack, its TopVia1 array therefore
lies on the stack's cuts, and where a TopMetal1 strap ends inside the strap, neither array fits. The straps lie on
the VDD and VSS rails of every 14th row, 7 rows apart, and each takes 3 of the 126 Metal5 tracks of its 14 rows.
The design plan derives the width and the pitch in its section Power grid. The layout has 78 straps with 60.7 mm of
Metal5 and 583 TopVia1 arrays on them, 494 of which lie on a stack's cuts.

Results
-------

Global routing ended with 3 tracks of overflow on 3 gcell edges before and 1 track on 1 edge after, all on Metal2
and all within tracks that detailed routing could still use. The trial layouts of this record ended with 1 to 22
tracks, so the change is within the spread between layouts. The straps took 1.8% of the Metal5 resource of global
routing, and its Metal5 demand moved partly to Metal3. The final congestion report, before and after:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   Metal3          614604         86290           14.04%             0 /  0 /  0
   Metal5         1267940         84066            6.63%             0 /  0 /  0
   Total          3285209        307411            9.36%             0 /  1 /  3

   Metal3          614604         90999           14.81%             0 /  0 /  0
   Metal5         1245712         79051            6.35%             0 /  0 /  0
   Total          3262981        306191            9.38%             0 /  1 /  1

Detailed routing and the routed repair ended with no marker of the router's check, and the sign-off command's
``routing`` check passed on the layout after the change. So did its ``drc`` check on the filled and sealed GDS
(``make gds``), where the kit's deck ran 863 rules, the density rules among them, and found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3027 s

Its ``ir`` check, before and after:

.. code-block:: text

   drop/VDD 0.33258 % (at most 1.6), 3.99 mV at clkbuf_2_0__f__00654_ (1540.76, 1719.45)
   drop/VSS 0.297 % (at most 1.6), 3.56 mV at _24884_ (1707.95, 1443.71)

   drop/VDD 0.36975 % (at most 1.6), 4.44 mV at clkbuf_0__00655_ (918.677, 1720.35)
   drop/VSS 0.29617 % (at most 1.6), 3.55 mV at clkbuf_leaf_4__00656_ (1611.12, 1715.73)

The VDD drop rose by 0.45 mV. Its worst point lies in the channel above the delay SRAMs in both layouts, at a clock
buffer each time, but the two placements differ. To tell the grid's own part, the ``ir`` check also ran on the
layout from before with the straps and TopVia1 arrays of the layout after added to its supply nets, a DEF made for
this check alone and not kept, in which Metal5 signal wires cross the straps:

.. code-block:: text

   drop/VDD 0.32967 % (at most 1.6), 3.96 mV at clkbuf_2_0__f__00654_ (1540.76, 1719.45)
   drop/VSS 0.29508 % (at most 1.6), 3.54 mV at _24884_ (1707.95, 1443.71)

With the same cells and currents the straps lower the drop by 0.03 mV on VDD and 0.02 mV on VSS, under 1%. They
meet their rails only where the rails' own stacks already are, and most of the drop lies in the top metals and the
ring, so the straps serve the specification's layers rather than the drop.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before
     - After
   * - Global routing overflow
     - 3 tracks on 3 edges
     - 1 track on 1 edge
   * - Metal5 resource and demand in global routing
     - 1,267,940 and 84,066 (6.63%)
     - 1,245,712 and 79,051 (6.35%)
   * - Routed signal wire, Metal5 of all layers
     - 525,849 of 2,245,946 um
     - 520,347 of 2,236,477 um
   * - Metal5 straps in the standard-cell area
     - none
     - 78, 60.7 mm at 0.62 um
   * - Static drop, VDD
     - 0.333% (3.99 mV)
     - 0.370% (4.44 mV)
   * - Static drop, VSS
     - 0.297% (3.56 mV)
     - 0.296% (3.55 mV)
   * - Setup slack, worst mode and corner
     - +1.152 ns
     - +0.896 ns
   * - Hold slack, worst mode and corner
     - +0.076 ns
     - +0.087 ns
   * - Router's check after routing and repair
     - 0 markers
     - 0 markers
   * - Sign-off ``grid``
     - 11 of 11 passed
     - 11 of 11 passed
   * - Sign-off ``drc`` on the GDS
     - not run
     - pass, 0 markers

Slack, hold, the drop and the ``grid`` check come from ``signoff run --only ir,grid,slack`` on each layout, with
``routing`` added after the change. The Metal5 wire before the change was summed from the final DEF, because its
``routing`` check was not run; summed the same way, the layout after the change gives the sign-off figure. Setup
slack fell by 0.26 ns with the new placement and still meets the period.

Not run
-------

The whole sign-off, LVS, the antenna check, ``signoff run --early`` and the project's own checks were not run on the
new layout, and nor was the power check alone (the ``ir`` check takes the workload's power itself). The ``drc``
check was not run on the layout before the change. Its grid script was that of the signed-off run of commit 79bc466,
in which the check found no marker. The trial layouts of the first section were judged on their final database,
mainly by the router's check, and were not streamed to GDS.

Weaknesses
----------

- 494 TopVia1 arrays stand twice in the database, once in a rail's stack and once on the strap above it. Their cuts
  coincide, so they draw the same shapes, but the drop analysis counts both.
- The straps meet their rails only where the rails' own stacks are, so they feed no rail between two TopMetal1
  straps of its net.
- A floorplan that ends a rail or a strap inside a TopMetal1 strap can put the two TopVia1 arrays there off each
  other. The router's check then reports Cut Short markers, as it did with 2 um straps.
