First whole sign-off
====================

The first whole run of the sign-off command on the routed, filled and sealed chip took 57 minutes, most of it in the
kit's extra rule decks, which run on one core. It ended in ``SIGNOFF FAIL`` with 21 checks passed. Function, timing
in every mode and corner, routing, antennas, the macros, equivalence and LVS passed.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Check
     - What failed
     - Fix
   * - grid
     - ``fed/VDD``, ``fed/VSS``, ``fed/IOVDD``, ``fed/IOVSS``: no block pin and no power source
     - a port for each supply net on the opening of each of its pads, in the floorplan (26 pins)
   * - power, ir
     - the workload was named ``test=workload``, which is no run of the bench
     - ``test=workload,case=workload`` in ``signoff/paut_chip.toml``
   * - clocks
     - link clock port-register window 0.777 ns against 0.6 ns at the slow corner
     - clock buffers from ``sg13g2_buf_4`` up, delay cells beside their leaves, estimates from the extraction rules
   * - electrical
     - three slew limits missed by up to 0.04 ns
     - 15% slew and 10% capacitance margin in the repairs
   * - drc
     - 519 markers of ``Pad.fR`` (exit length of 7 um) on Metal3 to TopMetal2 at every bond pad
     - bond pads 7.5 um off their pads, joined by a bridge of the pad pin's width on those metals
   * - crossings
     - 7,554 crossings without an entry
     - listed in ``signoff/paut_chip.crossings.toml``, with no change to the layout
   * - record
     - no row in ``runs/signoff.csv``
     - the next whole run records its figures

The ``Pad.fR`` markers, which the command's own notes expect from the kit's bond pad against its I/O cell, were
counted because the bond pads are flattened into the top cell, where the command cannot tell them from a bond pad
of the project's own. The kit's pad table alone, run on the merged GDS with the bridges, then found none:

.. code-block:: text

   Executing rule Pad.fR_TM2
   KLayout DRC run for tables 'pad' completed in 139.64 seconds
   (0 items)

Every other rule of the main and extra decks, the density rules among them, found nothing.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - This run
     - Limit
   * - Setup slack, worst mode and corner
     - +0.342 ns
     - 0
   * - Hold slack, worst mode and corner
     - +0.017 ns
     - 0
   * - Mean clock arrival at the port registers, slow corner
     - 2.38 ns
     - 3.5 ns
   * - Clock slew at register pins, typical corner
     - 74 ps
     - 150 ps
   * - Utilization, cells and macros over the core
     - 58.4%
     - none
   * - Signal wire length
     - 2.25 m
     - none
