First routed layout
===================

This run took the chip from the clock trees through global and detailed routing, the routed repair and the GDS, and
gave the first layout that the sign-off command could read whole. The flow's stages are those of
``flow/flow.mk``; the figures below are from the rebuild that followed the fixes in this record.

Routing
-------

Global routing kept Metal2 to 65% of its tracks and Metal3 to 50%, because the cells reach their pins from Metal1
and the SRAMs block Metal1 to Metal4. It ended with one track of overflow on one gcell edge beside line memory L3's
read data, and 9.3% of all tracks in use. The upper levels of the clock trees were held to Metal4 and Metal5.
Detailed routing ended with no violation of the router's checker, and antenna repair added two diodes and two
jumpers.

The first routed repair stopped with an internal error of the router in its third round, after it had taken back a
second round (the message is in ``tools/README.rst``). Its first round had already met setup and hold, so the
repair now runs one round.

What changed after the first sign-off readings
----------------------------------------------

Three checks of the sign-off command failed on the first routed layouts, and each led to a change of the flow.

The link clock's port-register window failed at the slow corner with 0.84 ns against 0.6 ns. Eight rising capture
registers sat behind a branch of ``sg13g2_buf_1`` and ``sg13g2_buf_2`` cells, which the placement estimates had put
at 2.59 ns and the extracted wires at 3.03 to 3.05 ns. The tree now takes only ``sg13g2_buf_4`` and stronger
(``CLOCK_BUFFERS``), the delay cells of the rising group stand beside the leaf buffers that they feed, and every
stage's estimates follow the kit's extraction rules, the same rules that the sign-off extraction uses.

Three slew limits failed by up to 0.04 ns, on the enable of a link FIFO clock gate, after the routed repair. The
repair behind the trees and the routed repair now keep 15% of each slew limit and 10% of each capacitance limit in
hand (``SLEW_MARGIN``, ``CAP_MARGIN``).

The supply nets had no place where the sign-off command could feed them. The floorplan now gives each supply net a
port on the opening of each of its pads, a TopMetal2 strip of 70 by 3 um on the pad's outer edge where the bond pad
meets it: 26 pins for VDD, VSS, IOVDD and IOVSS.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Sign-off command's reading
     - First
     - After the changes
   * - Link clock port-register window, slow corner
     - 0.841 ns (limit 0.6)
     - 0.401 ns
   * - Worst slew against its limit, slow corner
     - 2.544 ns (limit 2.507)
     - met
   * - Clock slew at register pins, typical corner
     - 138 ps (limit 150)
     - 74 ps
   * - Setup slack, worst mode and corner
     - +0.157 ns
     - +0.360 ns
   * - Hold slack, worst mode and corner
     - -0.034 ns, scan shift
     - +0.080 ns
   * - Supply nets fed at pads
     - none
     - 26 pad pins

The first column gathers the first layouts that showed each fault, the second is one layout with all the changes.

Fill
----

The kit's metal fill script left the 800 um windows over the SRAM columns at 20% to 25% on Metal2 to Metal5,
against a floor of 25%, and took five minutes on one core. Its active fill did not finish in that time on a chip
of this size. ``flow/gds_fill.py`` now fills active and poly outside every cell, SRAM and pad, and each metal with
squares of 3 um and then 1 um with 1 um gaps, each layer in a process of its own (under three minutes). The kit's
density deck then found no violation.

Bond pads
---------

The first whole sign-off counted 519 markers of the kit's recommended bond pad exit length (``Pad.fR``, 7 um) on
Metal3 to TopMetal2, because the bond pads abutted their I/O cells. The GDS merge now sets each bond pad 7.5 um
off its pad, which keeps it 26.6 um inside the seal ring, and bridges the gap with metal of the pad pin's width on
Metal3 to TopMetal2.

Whole sign-off
--------------

The whole sign-off run on this layout, about an hour long, ended in ``SIGNOFF OPEN``: 28 checks passed, and the one
open item is the mutant score of the testbench, which is not a layout item. It recorded its figures in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Figure
     - Value
   * - Setup slack, worst mode and corner (``rx_active`` at the slow corner)
     - +0.360 ns
   * - Hold slack, worst mode and corner (scan shift at the fast corner)
     - +0.080 ns
   * - Output link against ``out_clk``, setup at slow and fast
     - +4.47 and +7.21 ns
   * - Output link against ``out_clk``, hold at slow and fast
     - +2.67 and +0.87 ns
   * - Port-register windows, core and link clocks, slow corner
     - 0.06 and 0.40 ns (limits 0.5 and 0.6)
   * - Clock slew at register pins, typical corner
     - 74 ps
   * - Power of the workload, typical corner
     - 60.3 mW
   * - Static drop at that power
     - 0.38% (4.6 mV)
   * - Markers of the router's checker, of the kit's decks, LVS
     - 0, 0, passed
   * - Cells without fillers, utilization of the core
     - 35,225 cells, 58.4%
   * - Signal wire length
     - 2.24 m

The verdict lines of that run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  bench        16 of 16 items passed, 42 s
   PASS  placement    3 of 3 items passed, 42 s
   PASS  structure    6 of 6 items passed, 44 s
   PASS  antenna      1 of 1 items passed, 88 s
   PASS  grid         11 of 11 items passed, 120 s
   PASS  parasitics   3 of 3 items passed, 168 s
   PASS  electrical   37 of 37 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 173 s
   PASS  corners      18 of 18 items passed, 182 s
   PASS  slack        78 of 78 items passed, 185 s
   PASS  crossings    15 of 15 items passed, 189 s
   PASS  macros       15 of 15 items passed, 192 s
   PASS  gatesim      22 of 22 items passed, 281 s
   PASS  exceptions   3 of 3 items passed, 282 s
   PASS  constrained  33 of 33 items passed, 283 s
   PASS  clocks       38 of 38 items passed, 283 s
   PASS  sdc          40 of 40 items passed, 285 s
   OPEN  mutants      1 of 2 items passed, 326 s
   PASS  routing      6 of 6 items passed, 507 s
   PASS  power        4 of 4 items passed, 600 s
   PASS  ir           2 of 2 items passed, 733 s
   PASS  rtl          7 of 7 items passed, 755 s
   PASS  lvs          20 of 20 items passed, 1632 s
   PASS  drc          3 of 3 items passed, 3620 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN paut_chip (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The project's own scripts on this netlist, the scan shift, the four-state reset simulation, the memory test, the
clock check and the power ratios, are recorded in :doc:`final_checks`. The clock check measures 2.68 ns of insertion
and 2.38 ns of skew over every clock pin of the core clock, clock gates included; its skew fails for the reasons in
:doc:`clock_trees`.
