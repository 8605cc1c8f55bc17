Power at placement
==================

The per-unit power estimate asked for by design review finding R11 was made on the placed chip of
:doc:`first_placement` (commit 48e606b's flow, the RTL of commit 978cbf0's cases), with ``make check-power``. The
testbench's ``idle``, ``partial`` and ``workload`` runs were simulated on the placed netlist, and the power was
computed at the typical corner (1.2 V, 25 C) with wire loads estimated from the placement. There was no clock tree
yet, so the clock tree's power is missing from all three figures. The figures are estimates, and the SRAMs' are from
their Liberty views.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Unit
     - Idle (mW)
     - Partial (mW)
     - Full (mW)
     - Share of full
   * - Delay stage ``u_delay``
     - 0.840
     - 10.075
     - 23.225
     - 58.1%
   * - Line former ``u_line``
     - 0.483
     - 2.302
     - 9.020
     - 22.6%
   * - Trackers
     - 0.016
     - 0.818
     - 2.414
     - 6.0%
   * - Link receiver
     - 2.130
     - 1.817
     - 1.958
     - 4.9%
   * - Law memory
     - 0.400
     - 0.583
     - 1.002
     - 2.5%
   * - Crossbar
     - 0.102
     - 0.607
     - 0.796
     - 2.0%
   * - All others
     - 0.535
     - 1.435
     - 1.548
     - 3.9%
   * - Total
     - 4.506
     - 17.637
     - 39.963
     - 100%

Idle is 11.3% of full load (limit 15%) and partial load 44.1% (limit 45%). The partial load is close to its limit,
as the review predicted: the delay stage alone takes 10.1 mW in it, nearly all of it the two running delay SRAMs.
The always-on logic (link receiver, shot control, configuration, output path) is about 3.5 mW, 9% of full load,
against the plan's 5%. It is the link receiver above all, which captures and crosses every beat of the link whether
a window is open or not.

The clock tree will add power to every run, most to the runs with the fewest gated flops, so the partial-load margin
has to be checked again on the final netlist. Unchecked: the fast and slow corners, and glitch power.
