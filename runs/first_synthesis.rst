First synthesis
===============

The first synthesis of the whole RTL (commit 13a8de0) was run at the slow corner with ``NUM_LINES`` at 4, its
largest value, to choose the number of parallel lines.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Cells, pads and SRAMs included
     - 27,420
   * - Standard cells
     - 27,313
   * - Flip-flops
     - 6,063
   * - Clock gates (sg13g2_slgcp_1)
     - 135
   * - Standard-cell area
     - 0.499 mm²
   * - SRAM area (11 macros)
     - 1.072 mm²
   * - Worst slack by the synthesis estimate (fan-out wires, before repair)
     - -1.19 ns

The specification plans about 31,000 cells. Four lines give 27,313 standard cells, and two or three lines give fewer,
because each line removes a line MAC, a tracker and their law banks. Four lines come nearest to the plan, so
``NUM_LINES`` stays at 4 and every run is made at that size. The plan's 0.72 mm² of logic was an overestimate, and
the floorplan script sizes the core from the synthesized area instead.

The estimate's worst path was in the delay lanes, where the SRAM read data of 6.6 ns leaves little of the period.
Synthesis spends the remaining slack on area, so the estimate is pessimistic. The first placement judged it.
