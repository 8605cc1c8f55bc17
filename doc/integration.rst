Integration notes
=================

These notes are for you if you place Mridangam-PAUT on a board or in a package. The pin functions and their timing
are in :doc:`interface`, and the pad order, positions, directions, drive strengths and supplies in :doc:`pinout`,
which is also given as ``doc/pinout.csv``.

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

Power
-----

The table gives the power of the core cells and SRAMs on VDD, and of the pads apart, for the three loads of the
specification at each corner. Each figure is estimated from the activity of a simulation of the final netlist, with
the extracted parasitics of that corner, in the ``make signoff`` run at commit 6c802c5 (``runs/closure_signoff.rst``).
Idle streams frames with no receive window, partial load is one line and eight elements, and full load is all 16
elements and four lines, both on the same schedule of back-to-back windows. The partial load misses its budget of
45% of full load.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Load
     - Core, slow
     - Pads, slow
     - Core, typical
     - Pads, typical
     - Core, fast
     - Pads, fast
   * - Idle
     - 4.49 mW
     - 7.48 mW
     - 5.16 mW
     - 9.30 mW
     - 6.22 mW
     - 11.40 mW
   * - Partial load
     - 17.76 mW
     - 9.24 mW
     - 21.17 mW
     - 11.48 mW
     - 26.09 mW
     - 14.09 mW
   * - Full load
     - 35.08 mW
     - 11.45 mW
     - 41.99 mW
     - 14.24 mW
     - 51.99 mW
     - 17.47 mW

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C). Pad power is that of the pad
cells' own models with the constraints' output loads, and does not include the board. The chip saves power by
clock gating alone. It has no supply or body-bias scaling of the kind described in "Reduce Power Consumption for
Digital CMOS Circuits Using DVTS Algorithm" (section II), so VDD stays fixed and every load change shows as a change
of current.

Current step at a receive window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a receive window opens, the delay lanes, line MACs and trackers start behind their clock gates, and when it
closes they stop again after the pipeline drains. ``make supply-step`` cuts the full-load activity of the same run
into slices of two core cycles around the opening of the first window and the closing of the sixth, and estimates
the core power of each slice.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Typical
     - Fast
   * - Core power before the first window
     - 9.2 mW
     - 11.2 mW
   * - Core power over back-to-back windows
     - 57.2 mW
     - 71.3 mW
   * - Core power after the windows
     - 4.5 mW
     - 5.5 mW
   * - Step in VDD current, windows against after
     - 43.9 mA
     - 49.8 mA
   * - Step in each of the five VDD pads
     - 8.8 mA
     - 10.0 mA
   * - Largest change between two slices (17.4 ns)
     - 44.0 mW, 2.1 mA/ns
     - 56.0 mW, 2.4 mA/ns

The current does not jump to its window level at once. When the window opens, it rises from about 7 mW to 36 mW in
the first slice, as the slot timing, crossbar and lanes start, and reaches its full level over about 36 cycles while
the lanes' pipelines and the line former fill. When the window closes it falls over about 30 cycles as the pipeline
drains. The largest change between two slices, 2.1 mA/ns on VDD at the typical corner, is no larger than the changes
between the cycles of a slot inside a window, which swing between about 35 and 86 mW. Shared over five VDD pads, that
is about 0.4 mA/ns in each, or 0.4 mV across each nanohenry of bond wire and package in that pad's path. The board's
decoupling sees an average step of 44 to 50 mA at each window edge, repeated with every shot.

The gates that open the lanes and lines are the main source of the step, as clock gating and ungating are in
"Di/dt Mitigation Method in Power Delivery Design & Analysis" (section "di/dt Mitigation concept"). Here the
pipeline staggers them by itself over some 36 cycles, and no further staging was added. The slices use activity
from a simulation without cell delays, so glitches are left out, and a two-cycle slice averages any change within
it.

Memory test
-----------

You can test all 11 SRAMs through the JTAG TAP at any time, with ``clk`` running at up to 115 MHz and ``tck`` at
up to 20 MHz. A run waits until the chip is idle and then takes 12,800 core cycles (111 us at 115 MHz): one March C-
pass of 10 accesses a word for each SRAM type, 5,120 cycles for the four 2P 512x32, 2,560 for the four 2P 256x16 and
5,120 for the three 1P 512x32. Afterwards the focal laws must be written again before the next trigger is accepted.

A tester starts and reads a run with these steps. The instruction and data registers are shifted least significant
bit first, and every shift ends in Run-Test/Idle.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Step
     - TAP operation
     - Result
   * - 1
     - Pulse ``trst_n`` low, or hold ``tms`` high for five ``tck`` cycles, then go to Run-Test/Idle
     - IDCODE is selected
   * - 2
     - Shift the 32-bit data register
     - 0x10C2A001
   * - 3
     - Load instruction 0x8 (MBIST_CTRL) and shift 12 bits: bit 0 at 1 (request), bits 11 to 1 the SRAM select
       (0x7FF for all)
     - The run starts once the core is idle
   * - 4
     - Load instruction 0x9 (MBIST_STATUS) and shift 14 bits, repeated until bit 0 (busy) has been seen high and
       then low with bit 1 (done) high
     - Bit 2 is fail, and bits 13 to 3 hold one fail bit for each SRAM in the order D0 to D3, L0 to L3, C0, C1, O0
   * - 5
     - Load instruction 0x8 and shift 12 bits with bit 0 at 0
     - The request is dropped, ready for the next run

A passing chip reads the status 0b00000000000010 (done, no fail). The instruction register captures 0b0001 in every
instruction shift, which checks the scan path. The run record "Memory test on the final netlist" gives the log of
this sequence on the final netlist, with each SRAM type failing once.

Hand-off views
--------------

``make handoff`` writes the views from the final database into ``build/handoff`` and then reads each one back. None
of them is committed. You can read back what the folder holds, without building anything, with ``make
handoff-check``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 20 32

   * - View
     - File
     - Corners or modes
     - Read back by
   * - Merged GDS with pads, SRAMs, seal ring and fill
     - ``paut_chip.gds``
     - one view
     - KLayout: a single top cell ``paut_chip`` and its bounding box
   * - LEF abstract
     - ``paut_chip.lef``
     - one view
     - OpenROAD: macro ``paut_chip`` with the same pins as the physical netlist's ports
   * - Physical netlist, every placed cell with its supplies, for layout checks
     - ``paut_chip_physical.v``
     - one view
     - OpenROAD: linked against the kit's LEF, fill cells counted
   * - Logic netlist for timing and simulation
     - ``paut_chip_logic.v``
     - one view
     - OpenSTA, with each corner's SPEF and each mode's SDC
   * - Parasitics
     - ``paut_chip_slow.spef``, ``paut_chip_typ.spef``, ``paut_chip_fast.spef``
     - slow, typical, fast
     - OpenSTA: every loaded net annotated
   * - Liberty timing model of the ports (functional mode)
     - ``paut_chip_slow.lib``, ``paut_chip_typ.lib``, ``paut_chip_fast.lib``
     - slow, typical, fast
     - OpenSTA: cell ``paut_chip`` with a pin for every port
   * - Constraints, expanded on the final netlist with clocks propagated
     - ``paut_chip.func.sdc``, ``paut_chip.shift.sdc``, ``paut_chip.capture.sdc``, ``paut_chip.mbist.sdc``
     - func, shift, capture, mbist
     - OpenSTA: ``check_setup`` clean, worst setup and hold slack

The logic netlist leaves out the cells of LEF class CORE SPACER, CORE WELLTAP and PAD SPACER, which are the fill
cells and the pad ring's four corners on this chip. It keeps the 12 antenna diodes, because they load routed nets
and the SPEF names their pins. Each timing model and each SDC is written in a session of its own, because a
session with several corners loaded gives a fast model the slow clock-to-output.

The parasitics are extracted once with the kit's OpenRCX rules (``IHP_rcx_patterns.rules``), as sign-off extracts
them. That file holds a single, typical model, so no corner can be extracted on its own. The slow and fast SPEF
scale every capacitance of the typical extraction by 1.12 and 0.88 and keep its resistance, which is how the
sign-off timing derives those corners. The kit's min and max rules beside it are not used, because sign-off does
not time with them. Note that resistance therefore does not follow the corner in any of these views.

The read-back times each corner and mode in an OpenSTA session of its own. It fails on a missing or empty view, a
read that fails or warns, a loaded net without parasitics, an unconstrained endpoint or no timed path. Two
exceptions are allowed, as in the flow: the ``out_clk`` port, which is a forwarded clock's source, and the 192
unused read-port outputs (``A_DOUT``) of the eight two-port SRAMs, whose nets have no load and no wire. A
truncated SPEF makes it fail, as ``tests/cases/checks`` describes.

A run on the layout of the sign-off run at commit 6c802c5 (``runs/closure_signoff.rst``), after the read-back was
added, gave these lines. Its slack is not the sign-off figure: the worst slow setup reads +0.898 ns here and
+1.014 ns in the sign-off command, and the fast hold +0.043 ns against +0.068 ns. The cause of the difference was
not analysed, and the sign-off command's figures in the README are the ones that count.

.. code-block:: text

   handoff check: slow func setup +0.898 ns, hold +0.256 ns, 0 loaded nets unannotated (192 unloaded drivers allowed), 0 unconstrained endpoints (1 forwarded clock ports allowed), timing view with 70 pins
   handoff check: slow shift setup +3.125 ns, hold +0.236 ns, ...
   handoff check: slow capture setup +3.125 ns, hold +0.236 ns, ...
   handoff check: slow mbist setup +0.898 ns, hold +0.256 ns, ...
   handoff check: typ func setup +2.664 ns, hold +0.150 ns, ...
   handoff check: typ shift setup +5.652 ns, hold +0.114 ns, ...
   handoff check: typ capture setup +5.652 ns, hold +0.114 ns, ...
   handoff check: typ mbist setup +2.664 ns, hold +0.150 ns, ...
   handoff check: fast func setup +3.593 ns, hold +0.087 ns, ...
   handoff check: fast shift setup +6.910 ns, hold +0.043 ns, ...
   handoff check: fast capture setup +6.910 ns, hold +0.043 ns, ...
   handoff check: fast mbist setup +3.593 ns, hold +0.087 ns, ...
   handoff check: abstract paut_chip 2560.000 x 2560.000 um with 74 pins, physical netlist of 109330 cells (76603 fill) with the same 74 ports
   handoff check: gds top cell paut_chip, bounding box (0.000, 0.000) to (2560.000, 2560.000) um, 2560.000 x 2560.000 um, 607 cells, 58 layers
   handoff check: 14 of 14 read-backs passed

Every line elided with ``...`` ended as the first one did. The functional and MBIST constraints expand to the same
SDC, so their figures agree. The read-back takes about a minute on four cores,
and writing the views half a minute.
