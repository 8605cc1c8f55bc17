Integration notes
=================

These notes are for you if you place Mridangam-PAUT on a board or in a package. The pin functions and their timing
are in :doc:`interface`, and the pad order and positions in :doc:`pinout`.

Supplies and pads
-----------------

The core runs from 1.2 V on five VDD and five VSS core pads, at least one pair on each side and the fifth pair on
the south side. The I/O ring runs from 3.3 V on eight IOVDD and eight IOVSS pads, most of them on the south side
beside the output drivers. Every supply pad must be bonded. The static drop inside the chip is specified at no more
than 2% per rail at 1.25 times full-load power, fed from those ten core pads, so any drop in the package and on the
board comes on top of it.

Outputs use the kit's 30 mA drivers on the output link and ``rx_active`` and 16 mA drivers elsewhere. Every output is
specified into a 10 pF board load.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Clock
     - Frequency
     - Board requirement
   * - ``clk``
     - 115 MHz
     - On the southwest corner pad, as on the previous part. It also shifts scan at 25 MHz in test mode
   * - ``link_clk``
     - 50 MHz
     - Forwarded by the front end with ``link_data`` and ``link_ctl``. These may change only from 1.0 ns to 4.5 ns
       after each edge at the pins, so they are stable from 4.5 ns after one edge until 1.0 ns after the next, and
       each edge samples what the edge before it launched. It is asynchronous to ``clk``
   * - ``tck``
     - up to 20 MHz
     - JTAG. Asynchronous to ``clk``
   * - ``out_clk``
     - 57.5 MHz
     - Forwarded by the chip. Sample ``out_data``, ``out_valid`` and ``out_start`` on its rising edge. They are
       valid from at least 7.8 ns before that edge until the edge

Resets and test pins
--------------------

``rst_n`` resets the core and the link receiver together, and ``trst_n`` the JTAG TAP alone. Both may be asserted at
any time, without a clock. Tie ``test_mode`` and ``scan_en`` low on the board. In test mode the eight scan chains
enter on ``link_data[7:0]`` and leave on ``out_data[7:0]``, shifted on ``clk``.

The trigger is asynchronous and must stay high and low for at least two core cycles each. ``rx_active`` settles
into 10 pF within two core periods of the rising edge of ``clk`` that changes it, less 30% of a period, so read it
through a synchronizer. ``mux_sel`` drives the
external 16:64 multiplexer and changes only between receive windows, so the multiplexer settles before the next
trigger.

Memory test
-----------

You can test all 11 SRAMs through the JTAG TAP at any time. A run waits until the chip is idle and then takes about
111 us. Afterwards the focal laws must be written again before the next trigger is accepted.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff``: the merged GDS with pads, SRAMs, seal ring and fill, a LEF
abstract, Liberty timing views for the slow, typical and fast corners, the final netlist, SPEF for each corner and
the SDC of each mode. The views are built from a clean checkout, and none of them is committed.
