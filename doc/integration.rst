Integration notes
=================

These notes are for you if you place Mridangam-PAUT on a board or in a package. The pin functions and their timing
are in :doc:`interface`, and the pad order, positions, directions, drive strengths and supplies in :doc:`pinout`,
which is also given as ``doc/pinout.csv``.

These notes describe release 1.4 (commit fc0d70b), the latest release. Its layout and views are built at that
commit: ``make release-rebuild-1.4`` checks it out into ``build/releases/1.4/src`` and builds its layout there, and
the make targets that these notes name for releases 1.2 to 1.4 (``metal-*``, ``spares-*``, ``eco-*``) are run in that
folder. The sources on main are the groundwork of release 2.0, a derivative that is not yet a release
(:doc:`derivative`).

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
any time, without a clock. Release ``trst_n`` with ``tms`` high, and hold ``tms`` high for at least one rising edge of
``tck`` after it, because the TAP takes ``trst_n`` without a synchronizer. Tie ``test_mode`` and ``scan_en`` low on
the board. In test mode the eight scan chains enter on ``link_data[7:0]`` and leave on ``out_data[7:0]``, shifted on
``clk``.

The trigger is asynchronous and must stay high and low for at least two core cycles each. ``rx_active`` settles
into 10 pF within two core periods of the rising edge of ``clk`` that changes it, less 30% of a period, so read it
through a synchronizer. ``mux_sel`` drives the
external 16:64 multiplexer. It steps in the cycle after ``rx_active`` falls, and a trigger is accepted from that same
cycle. Give the multiplexer and the front end's pipeline time to deliver samples of the new aperture before the next
trigger.

Power
-----

The table gives the power of the core cells and SRAMs on VDD, and of the pads apart, for the three loads of the
specification at each corner. Each figure is estimated from the activity of a simulation of the final netlist, with
the extracted parasitics of that corner.
Idle streams frames with no receive window, partial load is one line and eight elements, and full load is all 16
elements and four lines, both on the same schedule of back-to-back windows. The partial and full loads are averaged
from the first rise of ``rx_active`` to its last fall in their own simulations. That span holds eight windows, the
gaps of about 70 cycles between them in which the next trigger arrives, and one reconfiguration of 200 cycles after
the sixth, so ``rx_active`` is high for 87% of it. Idle is averaged over its whole run. The SRAMs' internal power is
their accesses counted one by one over the same span and priced by their Liberty (``runs/sram_energy.rst``).
The core figures are main's, from its ``make signoff`` in a clean clone at 119226a (``runs/back_to_back.rst``). The
pads' figures are release 1.0's, from its ``make signoff`` at e8f1f4c (``runs/release_signoff.rst``), which took
every load over its whole run. Main keeps its pads, pins and workloads, and at the typical corner over the windows
the sign-off command gives the pads 14.99 mW at full load against 14.21 mW over the whole run. The partial load
misses its budget of 45% of full load by 3.5 points at the slow corner. Even with every unit at the share of its
work that the partial load needs, it would draw 46.2%, and a further power plan was estimated at 47.1% and not
made, so you should plan the supply for the figures below and not for the budget (``runs/partial_power.rst``,
``runs/power_span.rst``).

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
     - 4.66 mW
     - 7.46 mW
     - 5.38 mW
     - 9.27 mW
     - 6.49 mW
     - 11.37 mW
   * - Partial load
     - 26.44 mW
     - 9.21 mW
     - 31.74 mW
     - 11.46 mW
     - 39.49 mW
     - 14.06 mW
   * - Full load
     - 54.55 mW
     - 11.43 mW
     - 65.66 mW
     - 14.21 mW
     - 81.99 mW
     - 17.44 mW

The corners are slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C). Pad power is that of the pad
cells' own models with the constraints' output loads, and does not include the board. The chip saves power by
clock gating alone. It has no supply or body-bias scaling of the kind described in "Reduce Power Consumption for
Digital CMOS Circuits Using DVTS Algorithm" (section II), so VDD stays fixed and every load change shows as a change
of current.

Current step at a receive window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When a receive window opens, the delay lanes, line MACs and trackers start behind their clock gates, and when it
closes they stop again after the pipeline drains. ``make supply-step`` cuts the whole full-load run of the power
check, with the setup before its first window and the drain after its last, into slices of two core cycles around
the opening of the first window and the closing of the sixth, and estimates the core power of each slice, with the
SRAMs' accesses in each slice counted as in the power table. The level over back-to-back windows runs from 100
cycles after the first window opens to 20 cycles before the sixth closes, so it leaves out the first window's ramp,
the reconfiguration and the two shorter windows that the power table's full load includes. The figures are
main's, from the step ``supply-step`` of its ``make signoff`` in a clean clone at 119226a.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Typical
     - Fast
   * - Core power before the first window
     - 11.4 mW
     - 14.1 mW
   * - Core power over back-to-back windows
     - 68.7 mW
     - 85.7 mW
   * - Core power after the windows
     - 5.7 mW
     - 6.8 mW
   * - Step in VDD current, windows against after
     - 52.5 mA
     - 59.8 mA
   * - Step in each of the five VDD pads
     - 10.5 mA
     - 12.0 mA
   * - Largest change between two slices (17.4 ns)
     - 28.0 mW, 1.34 mA/ns
     - 35.6 mW, 1.55 mA/ns

The current does not jump to its window level at once. When the window opens, it rises from about 7 mW to 36 mW over
the first two slices, as the slot timing, crossbar and lanes start, and reaches its full level over about 36 cycles
while the lanes' pipelines and the line former fill. When the window closes it falls over about 30 cycles as the
pipeline drains. The largest change between two slices, 1.3 mA/ns on VDD at the typical corner, is no larger than
the changes between the slices inside a window, which swing between about 35 and 90 mW. Shared over five VDD pads,
that is about 0.3 mA/ns in each, or 0.3 mV across each nanohenry of bond wire and package in that pad's path. The
board's decoupling sees an average step of 52 to 60 mA at each window edge, repeated with every shot. The figures
before commit 909edff took the timer's estimate of the SRAMs, which gives about half of each access, and read a step
of 44 to 50 mA.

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
     - Pulse ``trst_n`` low and release it with ``tms`` high, held for at least one rising edge of ``tck`` after,
       or hold ``tms`` high for five ``tck`` cycles. Then go to Run-Test/Idle
     - IDCODE is selected
   * - 2
     - Shift the 32-bit data register
     - 0x30C2A001 from release 1.4 (releases 1.2 and 1.3: 0x20C2A001, release 1.0: 0x10C2A001)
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

Configuration read-back
-----------------------

From release 1.2 a board test can read the eight configuration registers through the TAP, with instruction 0xA
(CONFIG_READ) and its 34-bit data register: bits 2 to 0 the register number, bit 3 ready, bits 33 to 4 the value in
the layout of the register packet's word. Each scan shifts in the next number and shifts out the answer to the scan
before it, so reading registers 0 to 7 takes nine scans. With ``clk`` running and ``tck`` at up to 20 MHz, put one
Run-Test/Idle cycle between each Update-DR and the next Capture-DR, and ready always reads 1.

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Step
     - TAP operation
     - Result
   * - 1
     - Load instruction 0xA (CONFIG_READ)
     - The instruction register captures 0b0001
   * - 2
     - Shift 34 bits with bits 2 to 0 at 0, then Update-DR and one Run-Test/Idle cycle
     - Register 0 is asked for. The bits shifted out answer an earlier scan
   * - 3
     - For k = 1 to 7: shift 34 bits with bits 2 to 0 at k, then Update-DR and one Run-Test/Idle cycle
     - Bits 2 to 0 shifted out read k - 1, bit 3 reads 1, and bits 33 to 4 hold register k - 1
   * - 4
     - Shift 34 bits once more, with any number
     - Bits 2 to 0 read 7, with ready and register 7

A captured number that differs from the one asked for, or ready at 0, means that the core was in reset or its clock
stopped: read again. After ``rst_n``, every register reads 0. A register packet sent to the chip between the scans
is seen in the next answer once the packet has committed, so a board test can send a packet and then read it back
without running a window.

Spare cells
-----------

From release 1.3 the rows hold 56 groups of spare cells, so that a fix found after the base layers are made can be
wired in metal alone. Each group holds two ``sdfrbpq_1`` flops, one ``slgcp_1`` clock gate, three each of
``nand2_1`` and ``nor2_1``, two ``inv_1``, one ``inv_4``, two each of ``a21oi_1`` and ``a22oi_1``, one each of
``o21ai_1``, ``mux2_1``, ``xor2_1``, ``xnor2_1`` and ``buf_4``, and seven ``tielo`` cells. Every logic cell has a
spare of each type within 250 um (Manhattan). A spare is named ``spare_G_TYPE_N``, with its group ``G`` and its
number ``N`` within the group, and the tie cells ``spare_G_tielo_N`` drive the nets ``spare_G_tie_N``.

Every input of a spare is tied low by a tie cell of its group, at most eight inputs to a tie, and every output is
open, so a spare draws leakage alone. The flops' clock and reset pins are tied low too. A timer that lists register
clock pins without a clock names these 112 pins, and the hand-off read-back counts them apart (see below).

The hand-off list ``paut_chip_spares.csv`` gives each spare pin with its cell, type, group, place (x and y of the
cell's centre, in um) and what it is tied to. To find the nearest free spare of a type for a fix at a point, take
the rows of that type whose output is still ``open`` and sort them by Manhattan distance from the point, or ask the
database the same (``[ord::get_db_block] getInsts``, names matching ``spare_*_TYPE_*``, by ``getBBox``). To use a
spare, disconnect its inputs from the tie nets, connect them and its output, and route in metal only. A tie cell
whose inputs are all taken can stay. ``make check-spare-reach`` gives each type's worst distance on a layout.

From release 1.4 the list has a last column ``use``, ``free`` or ``used``, and a used spare's pins give the nets
that they joined or drive. Release 1.4 uses one ``nand2_1``, ``spare_3_nand2_1_3``.

Making a metal fix
~~~~~~~~~~~~~~~~~~

Release 1.4 made the first metal-only change, and the next fix goes through the same stages (``eco/metal.mk`` at
release 1.4's commit). Start the fix on a branch at fc0d70b, since main holds the derivative's sources and no
longer the ECO stages:

1. Write the RTL change as a patch on the copy that release 1.4 builds (``build/metal/src``), and raise IDCODE's
   version field by one in the TAP, the testbench and the netlist bench. ``make metal-synth`` synthesizes the copy
   as the equivalence reference.
2. Write the gate change against release 1.4's final netlist as a change file like ``eco/idcode_change.json``: the
   new gates with their spare type and input nets, the pins that move onto the new nets, and the cells that the
   change expects to find. Tap buffer-tree nodes that have 7 loads or fewer, or branch through a spare ``buf_4``.
3. ``make metal-map`` chooses the spares and writes the edit as pin connections. ``make metal-route`` applies it to
   the start database and routes the changed nets alone, every other net held. ``make metal-gds`` checks that only
   the changed nets differ and that the clock tree reads the start's insertion and skew, then writes the GDS.
4. Give the fix a build folder of its own (``METAL_BUILD``) with its ``METAL_PATCH`` and ``METAL_CHANGE``, and point
   ``METAL_START``, ``METAL_START_DEF``, ``METAL_START_GDS`` (the base-layer XOR's reference), ``METAL_START_SPEF``
   (the clock check's reference extraction) and ``METAL_SPARES`` at the release that the fix starts from, and the
   sign-off configuration's ``[frozen]`` start at its final DEF. Set the ``nets_rerouted`` goal to the count of
   changed nets (``m_1_changed.txt``).
5. ``scripts/run_signoff.sh`` names release 1.4's build in its list of the own checks' inputs and its steps. Point
   them at the fix's build, and add release 1.4's comparison with its record (``make release-compare-1.4`` at that
   commit) to the rebuilt releases. ``make signoff`` then runs the sign-off command, the base-layer XOR, the spare list with its
   reach, and the own checks on the new layout.

A fix that needs a register can use a spare flop only if it can be clocked in metal. The trial in
``runs/spare_flop_trial.rst`` gives the ways and where on the die each fits. A fix that clocks a spare lists the
spare clock pins that it connects under ``except`` in its frozen table, with the reason.

Hand-off views
--------------

``make handoff`` writes the views from the final database into ``build/handoff`` and then reads each one back. None
of them is committed. You can read back what the folder holds, without building anything, with ``make
handoff-check``. Release 1.4's views, the ones to hand off for the metal revision, are written the same way by
``make metal-handoff`` into ``build/metal/handoff``, with the spare list beside them. In the working tree's ``make
signoff`` of release 1.4, whose final layout is the clean clone's, its read-back gave:

.. code-block:: text

   handoff check: slow func setup +1.047 ns, hold +0.185 ns, every driver on a net annotated (1175 open outputs), ...
   handoff check: fast func setup +3.606 ns, hold +0.059 ns, every driver on a net annotated (1175 open outputs), ...
   handoff check: abstract paut_chip 2560.000 x 2560.000 um with 74 pins, physical netlist of 110246 cells (75413 fill) with the same 74 ports
   handoff check: 14 of 14 read-backs passed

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
     - OpenSTA: every driver on a net annotated
   * - Liberty timing model of the ports (functional mode)
     - ``paut_chip_slow.lib``, ``paut_chip_typ.lib``, ``paut_chip_fast.lib``
     - slow, typical, fast
     - OpenSTA: cell ``paut_chip`` with a pin for every port
   * - Constraints, expanded on the final netlist with clocks propagated
     - ``paut_chip.func.sdc``, ``paut_chip.shift.sdc``, ``paut_chip.capture.sdc``, ``paut_chip.mbist.sdc``
     - func, shift, capture, mbist
     - OpenSTA: ``check_setup`` clean, worst setup and hold slack

The logic netlist leaves out the cells of LEF class CORE SPACER, CORE WELLTAP and PAD SPACER, which are the fill
cells, and the pad ring's four corners and four I/O fillers on this chip. It keeps the 12 antenna diodes, because they load routed nets
and the SPEF names their pins. Each timing model and each SDC is written in a session of its own, because a
session with several corners loaded gives a fast model the slow clock-to-output.

The parasitics are extracted once by OpenRCX in OpenROAD, from the final DEF with the kit's rules
(``IHP_rcx_patterns.rules``), as sign-off extracts them. The typical SPEF equals the one of the sign-off command's
run on the same layout, apart from its header and the nets without wires that are added to it (see below). The rules file holds a single, typical model, so no corner can be
extracted on its own. The slow and fast SPEF scale every capacitance of the typical extraction by 1.12 and 0.88 and
keep its resistance, which is how the sign-off timing derives those corners. The kit's min and max rules beside it
are not used, because sign-off does not time with them. Note that resistance therefore does not follow the corner
in any of these views. The router's own extraction is not used here, because it gives more capacitance than OpenRCX
(Tools, section "Known behaviour").

OpenRCX writes no net that has no wire. Two kinds of net have none, and a step after the extraction
(``scripts/spef_add_nets.py``) adds them to the typical SPEF before the other corners are scaled from it, so that
every net of the logic netlist is in each SPEF:

- The 70 nets from a signal port to its pad. The port's shape is the pad pin itself, so the net has 0 ohm between
  the two, and the step checks that shape against the pad pin in the DEF first. On the port it puts the capacitance
  of the bond pad and of the bridge to the pad pin, which the GDS merge draws outside the pad and which neither the
  DEF nor the pad's Liberty holds: 0.109 pF at the typical corner, extracted by Magic from the kit's bond pad cell as
  the merge draws it. Your timer then sees a board driver load the bond pad and the pad's input, and an output pad
  drive the board's load and the bond pad.
- The 192 unused read-port outputs (``A_DOUT``) of the eight two-port SRAMs, each one pin on a net without load or
  wire, which get a total capacitance of 0.

The spares' outputs are on no net at all, so no SPEF can annotate them. The read-back counts such pins apart.

The read-back times each corner and mode in an OpenSTA session of its own. It fails on a missing or empty view, a
read that fails or warns, a driver on a net without parasitics, a register clock pin without a clock, an
unconstrained endpoint or no timed path. Three cases are counted apart and printed: the ``out_clk`` port, which is
a forwarded clock's source, output pins on no net (the 1,176 spare outputs of release 1.3, and 1,175 in release 1.4,
which uses one spare), and register clock pins that a tie cell holds at a constant (the 112 spare flops from release
1.3 on). A SPEF without one net, such as ``clk``,
makes it fail, as ``tests/cases/checks`` describes.

The read-back reads the cells' Liberty from the kit (``libs.ref``), as the flow and, since commit f43b724, the
sign-off command do. You can point ``HANDOFF_CELL_LIBERTY`` at another folder of the same files, such as the older
copy in the open flow's platform folder (``$FLOW_HOME/platforms/ihp-sg13g2/lib``), which the sign-off command reads
when its configuration names no cell Liberty.

Slack against the sign-off command
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first read-back, on the layout of the sign-off run at commit 6c802c5 (``runs/closure_signoff.rst``), gave a
worst slow setup slack of +0.898 ns and a fast hold slack of +0.043 ns, where the sign-off command gave +1.014 ns
(func and mbist, slow) and +0.068 ns (shift and capture, fast). The netlist, the expanded SDC with its 5% derates,
the clock propagation, CRPR and the corner scaling of the SPEF are the same in both. Two inputs were not:

- The SPEF came from the router's own extraction, with a median of 6.9% more capacitance per net than OpenRCX and
  4.1% more in total. This was a fault of the views, and commit 342d2e3 extracts them with OpenRCX instead.
- The cells' Liberty differs in revision. The kit's files are revision 0.1.4, and give each input pin a capacitance
  range, of which the timer takes the top for late arrivals and the bottom for early ones. The sign-off command
  read revision 0.1.3 from the open flow's platform folder, where each range is a single value. Their tables differ
  only slightly, since the read-back gives the same worst slack, to 0.1 ps, with revision 0.1.4 and its ranges
  deleted as with revision 0.1.3.

.. code-block:: text

   sg13g2_xnor2_1, pin A, slow corner
     revision 0.1.3:  rise_capacitance_range (0.00524664, 0.00524664);
     revision 0.1.4:  rise_capacitance_range (0.00462678, 0.00632694);

The read-back's worst setup path, from ``u_core.u_line.accumulate_phase_q[1]`` to
``u_core.u_line.g_line[3].g_built.u_mac.line_sample_q[17]`` at the slow corner in functional mode, shows both
causes. The sign-off command lists this endpoint at +1.311 ns. Its worst path is the read of an SRAM of the delay
lanes, at +1.014 ns. The figures below come from OpenSTA sessions that read the views as the read-back does and then
report this path (``report_checks -to``), on the views from before and after commit 342d2e3.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - SPEF
     - Cells' Liberty
     - Data arrival
     - Slack
   * - Router's extraction
     - kit, revision 0.1.4
     - 9.589 ns
     - +0.898 ns
   * - Router's extraction
     - platform copy, revision 0.1.3
     - 9.266 ns
     - +1.234 ns
   * - OpenRCX
     - kit, revision 0.1.4
     - 9.495 ns
     - +0.975 ns
   * - OpenRCX
     - platform copy, revision 0.1.3
     - 9.173 ns
     - +1.311 ns

At the fast corner in shift mode, the hold path from ``u_core.u_link_rx.u_fifo.g_entry[5].data_q[32]`` to the scan
input of ``u_core.u_delay.g_lane[3].u_lane.previous_q[29]`` is the sign-off command's worst. With revision 0.1.4 its
launch clock arrives 14 ps earlier and its capture clock 13 ps later, as the bottom and the top of the ranges load the
two branches of the tree, and its slack falls from +0.068 ns to +0.047 ns.

``make handoff`` at commit 342d2e3 rebuilt the views from the same layout and read them back with the kit's Liberty.
It gave these lines.

.. code-block:: text

   handoff check: slow func setup +0.975 ns, hold +0.255 ns, 0 loaded nets unannotated (192 unloaded drivers and 70 port-to-pad nets allowed), 0 unconstrained endpoints (1 forwarded clock ports allowed), timing view with 70 pins
   handoff check: slow shift setup +3.139 ns, hold +0.239 ns, ...
   handoff check: slow capture setup +3.139 ns, hold +0.239 ns, ...
   handoff check: slow mbist setup +0.975 ns, hold +0.255 ns, ...
   handoff check: typ func setup +2.683 ns, hold +0.150 ns, ...
   handoff check: typ shift setup +5.662 ns, hold +0.117 ns, ...
   handoff check: typ capture setup +5.662 ns, hold +0.117 ns, ...
   handoff check: typ mbist setup +2.683 ns, hold +0.150 ns, ...
   handoff check: fast func setup +3.604 ns, hold +0.086 ns, ...
   handoff check: fast shift setup +6.928 ns, hold +0.045 ns, ...
   handoff check: fast capture setup +6.928 ns, hold +0.045 ns, ...
   handoff check: fast mbist setup +3.604 ns, hold +0.086 ns, ...
   handoff check: abstract paut_chip 2560.000 x 2560.000 um with 74 pins, physical netlist of 109330 cells (76603 fill) with the same 74 ports
   handoff check: gds top cell paut_chip, bounding box (0.000, 0.000) to (2560.000, 2560.000) um, 2560.000 x 2560.000 um, 607 cells, 58 layers
   handoff check: 14 of 14 read-backs passed

Every line elided with ``...`` ended as the first one did. The functional and MBIST constraints expand to the same
SDC, so their figures agree. ``make handoff-check`` on the same views with ``HANDOFF_CELL_LIBERTY`` set to the
platform copy gave every one of the 24 setup and hold figures of the sign-off command to the picosecond, such as
these lines. The worst slow functional setup path and the worst fast shift hold path were compared as well, and
their arrival and required times equal those of the sign-off reports.

.. code-block:: text

   handoff check: slow func setup +1.014 ns, hold +0.278 ns, ...
   handoff check: fast shift setup +6.945 ns, hold +0.068 ns, ...

The difference that remained with the kit's Liberty was therefore the revision of the cells' views alone. On this
layout revision 0.1.4 leaves 0.039 ns less setup slack and 0.023 ns less hold slack than revision 0.1.3, and both
are still met. Since commit f43b724 the sign-off configuration names the kit's own files at each corner, so that the
sign-off command times what the flow built: ``signoff run --only timing`` on this layout then gave setup +0.975 ns and
hold +0.045 ns, the read-back's figures. The hand-off carries no Liberty of the cells, so an integrator times it with
whatever revision of the kit they use. The sign-off command's figures in the README are the ones that count.

In the ``make signoff`` run at commit 181d568 (``runs/drain_signoff.rst``), where the sign-off command read the
kit's Liberty too, the read-back gave the command's worst setup and hold slack exactly, as it did again in the run of
release 1.0 at e8f1f4c:

.. code-block:: text

   handoff check: slow func setup +1.064 ns, hold +0.267 ns, 0 loaded nets unannotated (192 unloaded drivers and 70 port-to-pad nets allowed), 0 unconstrained endpoints (1 forwarded clock ports allowed), timing view with 70 pins
   handoff check: fast shift setup +6.683 ns, hold +0.064 ns, ...
   handoff check: abstract paut_chip 2560.000 x 2560.000 um with 74 pins, physical netlist of 110156 cells (77197 fill) with the same 74 ports
   handoff check: gds top cell paut_chip, bounding box (0.000, 0.000) to (2560.000, 2560.000) um, 2560.000 x 2560.000 um, 605 cells, 58 layers
   handoff check: 14 of 14 read-backs passed

The clock tree and power checks also read the hand-off SPEF. Their figures in the README come from that run, on the
OpenRCX views.

The read-back takes about a minute on four cores, and writing the views under a minute.
