First placement
===============

The first run of the layout flow on the whole chip (commit 48e606b) went from synthesis through the floorplan, the
power grid, scan insertion and timing-driven placement to detailed placement, in 40 seconds on eight threads.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Die
     - 2,560 um square, set by 24 pads a side
   * - Core
     - 1,723.68 um square, 52.9% utilization at the start
   * - Utilization after placement
     - 57.5%
   * - Setup WNS, slow corner, ideal clocks
     - +0.917 ns (aim: no worse than -0.435 ns)
   * - Setup TNS
     - 0
   * - Hold before repair, ideal clocks
     - -0.671 ns, at the delay memories' data inputs
   * - Global placement overflow
     - 0.099
   * - Scan chains
     - 8 chains of 747 to 748 flip-flops, 5,977 in all. The 86 TAP flip-flops stay off the chains
   * - Equivalence of the placed netlist with the RTL
     - proved, functional mode

The worst setup path ends at a delay memory's read data register, which takes the 6.6 ns access time of the
macro. The die is set by the pad ring, not by the core: the pads need 1,920 um a side between the corners, and the
core at 53% fits inside with 97 um to spare on each side.

The hold misses are into the SRAM data and address pins, as the plan expected. The placement stage repaired only a
few of them, since hold is judged after the clock tree with propagated clocks.

Not run: clock tree, routing, parasitic extraction and the fast corner.
