Own checks on the routed chip
=============================

The project's own checks were run on the final netlist and layout of :doc:`first_route` (RTL of commit 320f420),
with the parasitics that the hand-off step extracted, through the targets that ``make signoff`` runs.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Check
     - Result
     - Target
   * - Floorplan and scan targets
     - pass
     - utilization, keep-outs, pin edges, orientation, chains, layers
   * - Flops behind clock gates
     - 5,590 of 6,063 (92.2%)
     - at least 90%
   * - Scan shift, final netlist
     - all eight chains shift as listed (747 to 748 cells)
     -
   * - Reset with unknowns, final netlist
     - no control output unknown after reset
     -
   * - Memory test through JTAG, final netlist
     - all 11 SRAMs pass, and a stuck bit in L1 is flagged
     -
   * - Clock insertion, slow corner
     - 2.681 ns from the ``clk`` pin
     - at most 3.5 ns
   * - Clock skew, slow corner
     - 2.379 ns over every sink of ``clk``: miss
     - at most 0.6 ns
   * - Idle power
     - 16.5% of full load: miss
     - at most 15%
   * - Partial-load power
     - 48.1% of full load: miss
     - at most 45%

The scan check first failed on the final netlist, because timing repair after the clock tree had put inverter pairs
on 37 scan paths and the check did not follow them. It now follows buffers and inverters and takes an odd count of
inverters as a break, and the shift of all eight chains passes.

The skew miss comes from the register of ``rx_active`` and the window gate ahead of it, which take their clock from
beside the clock pad about 2 ns ahead of the tree, so that ``rx_active`` meets its port budget into the 10 pF load
(:doc:`clock_trees`). The other 5,242 register and SRAM clock pins lie between 2.14 and 2.55 ns.

Power was estimated at the typical corner from the testbench's ``idle``, ``partial`` and ``workload`` runs
simulated on the final netlist, pads left out.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16

   * - Unit
     - Idle (mW)
     - Partial (mW)
     - Full (mW)
   * - Delay stage
     - 1.741
     - 11.738
     - 25.686
   * - Line former
     - 0.999
     - 3.158
     - 10.443
   * - Trackers
     - 0.226
     - 1.251
     - 3.365
   * - Link receiver
     - 3.113
     - 2.701
     - 2.888
   * - All others
     - 1.662
     - 3.797
     - 4.657
   * - Total
     - 7.741
     - 22.645
     - 47.039

Against :doc:`placement_power`, the clock tree and the extracted wires added 3.2 mW in idle, 5.0 mW in the partial
load and 7.1 mW at full load, which moved both ratios past their limits. Sorted by kind of cell instead of unit,
from the same reports:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16

   * - Cells
     - Idle (mW)
     - Partial (mW)
     - Full (mW)
   * - Clock tree buffers
     - 2.759
     - 4.420
     - 6.301
   * - Clock gates
     - 0.241
     - 0.298
     - 0.347
   * - SRAM macros
     - 0.023
     - 6.201
     - 18.476
   * - Hold and delay cells
     - 0.358
     - 0.449
     - 0.659
   * - Flip-flops and logic
     - 4.359
     - 11.277
     - 21.258

In idle the clock tree alone is 36% of the power. It still runs from the pad to all 125 register-group clock gates,
to the 276 read-data registers of the SRAM wrappers and to the link capture flops, which have no gate of their own.
The SRAMs draw almost nothing in idle, since their enables stay low. The candidate changes, both in the RTL, are a
gate at the root of each unit's subtree, ahead of its register-group gates, and a gate on each SRAM wrapper's read
register, opened by the read it follows. Both misses stand in ``signoff/pending``.
