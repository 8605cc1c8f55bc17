Design plan
===========

Mridangam-PAUT is the receive chip of a corrosion-mapping instrument. The probe has 64 elements behind an external
16:64 analog multiplexer, so element ``e`` always lands on channel ``e mod 16``, and the active aperture of 16
elements steps by one element per shot. The chip takes the 16 channels as 10-bit samples at 25 MS/s over a double
data rate link, forms up to four receive lines with dynamic focusing, follows the back-wall echoes on each line and
reports wall thickness and a decimated envelope over an 8-bit output link. It is one flat chip on IHP SG13G2, with a
core clock of 115 MHz and a ring of 96 pads. What you see at the pins is specified in :doc:`interface`. Release 2.0,
a low-power derivative with other delay memories, is specified in :doc:`derivative` and :doc:`derivative_layout`.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Unit
     - Module
     - Function
   * - Link receiver
     - ``link_rx``
     - DDR capture flops beside the pads, an asynchronous FIFO of 8 beats of 82 bits with Gray pointers, frame
       assembly aligned on the start bit, packet beats to the configuration
   * - Shot control
     - ``shot_control``
     - Slot timing, trigger synchronizer, receive window, zones and law banks, aperture stepping and ``mux_sel``
   * - Configuration
     - ``config_regs``
     - Packet staging and commit, registers, law writes
   * - Aperture crossbar
     - ``aperture_xbar``
     - Frame register and a 16-to-4 selection per cycle, a full 16x16 rotation over a slot
   * - Channel delay stage
     - ``delay_stage``, 4 ``delay_lane``
     - One two-port 512x32 SRAM per lane, 1/8-sample interpolation, element weights, sub-aperture sums
   * - Focal-law memory
     - ``focal_law_mem``
     - Two single-port 512x32 SRAMs (element laws C0, line laws C1) and the zone load sequencer
   * - Line former
     - ``line_former``, ``NUM_LINES`` ``line_mac``
     - Four two-port 256x16 SRAMs of sub-aperture sums, one multiply-accumulate per line
   * - Thickness tracker
     - ``NUM_LINES`` ``thickness_tracker``
     - Envelope, decimation to 8 bits, tracking gates, thickness record
   * - Output path
     - ``output_packer``, ``output_buffer``, ``output_link``
     - Packet words into a single-port 512x32 SRAM used as a FIFO, byte serializer and forwarded clock
   * - Test
     - ``mbist_controller``, ``jtag_tap``
     - March C- test of all 11 SRAMs, started and read through the JTAG TAP

``NUM_LINES`` sets the number of parallel receive lines, from 2 to 4. Four are built, the top of the range, because
the first synthesis gave fewer cells than planned even at four lines. The planned size is therefore about 25,000
cells (24,889 at the last synthesis) against the first estimate of 31,000, and about 0.5 mm² of standard cells
against 0.72 mm². Each line fewer would remove a line MAC, a tracker and their law banks.

Rates and the slot
------------------

A frame holds one sample of each channel, 160 bits, carried in two link cycles of 80 bits (40 ns). The core works in
slots of four cycles (34.8 ns), so it can accept 28.75 million frames per second against the link's 25 million, a
margin of 15%. Within a slot every unit is time-multiplexed: each of the four delay lanes handles one aperture element
per cycle, and each line MAC reads one sub-aperture sum per cycle.

.. list-table:: SRAM accesses per slot
   :header-rows: 1
   :widths: 28 18 18 36

   * - Memory
     - Writes
     - Reads
     - Note
   * - Delay D0 to D3 (2P 512x32)
     - 4 on port A
     - 4 on port B
     - Both ports busy in every cycle. No spare access
   * - Line L0 to L3 (2P 256x16)
     - 1 on port A
     - 4 on port B
     - Line ``l`` reads memory ``k`` in cycle ``(l + k) mod 4``
   * - Laws C0 and C1 (1P 512x32)
     - 0
     - at most 16 each per zone
     - A zone lasts 16 frames or more, at least 64 cycles
   * - Output O0 (1P 512x32)
     - 1 per 4 slots
     - 1 per 2 slots
     - Records arrive in a burst at the end of a window

A delay memory word holds a pair of adjacent samples of one element, so one read gives both interpolation points. The
read address is the write index minus the integer delay, a 9-bit subtract and select that is done in one cycle,
because the four-cycle slot leaves no room for a second read.

Word lengths
------------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Quantity
     - Bits
     - Range
   * - Sample
     - 10
     - -512 to 511
   * - Interpolated sample, eight times the value
     - 13
     - -4096 to 4088
   * - Element and line weights
     - 12
     - -2048 to 2047, 2048 is unity
   * - Sub-aperture sum
     - 16
     - within -16384 to 16384
   * - Line sample
     - 18
     - within -65536 to 65536
   * - Envelope
     - 18
     - 0 to 65536
   * - Sample times in a window
     - 14
     - 0 to 16255
   * - Element delay, line delay
     - 7, 8
     - 1 to 127 and 1 to 255 samples

The sums cannot overflow. With every sample at -512, every fraction zero and every weight at -2048, a sub-aperture
sum reaches ``4 x 4096 x 2048 / 2048 = 16384`` and a line sample ``4 x 16384 x 2048 / 2048 = 65536``, which fit 16
and 18 signed bits.

Latency
-------

The bound is 24 cycles from the acceptance of a frame to the line sums, beyond the programmed delays.

.. list-table::
   :header-rows: 1
   :widths: 50 14

   * - Step
     - Cycles
   * - Crossbar (frame register, selection)
     - 2
   * - Delay memory write and read, read data registered at the macro
     - 3
   * - Interpolation
     - 1
   * - Weight multiply
     - 2
   * - Sub-aperture accumulation over the slot
     - 4
   * - Line memory write and read
     - 2
   * - Line MAC, multiply and accumulation
     - 5
   * - Output register
     - 1
   * - Total
     - 20

This leaves 4 cycles of the bound for changes found at timing closure.

Zones and law banks
-------------------

The laws change with depth, in zones of at least 16 frames. Every frame carries the bank bit of its zone down the
pipeline, and each stage takes its laws from the bank that its frame names. The other bank is loaded with the next
zone while a zone runs. Its load may start only after the last frame of its previous zone has left the line former,
20 cycles after that frame's acceptance. The load starts when the seventh frame of the zone is accepted, at least 28
cycles after the zone's first frame and 32 cycles after the previous zone's last frame. It reads at most 32 words, one
a cycle over the law bus, and ends at most 35 cycles after it starts, so it is done before the first frame of the next
zone of a 16-frame zone is accepted 64 cycles after the zone's first frame. During the last zone the other bank receives zone 0 of the next shot, so a
trigger that follows the end of a window finds its laws ready. A committed packet reloads zone 0, because it may have
changed the laws or the enables that select which words are read.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Clock
     - Source
     - Sinks and structure
   * - ``clk``
     - pad at the southwest corner
     - All core logic and the 11 SRAMs, behind the units' clock gates. Insertion at most 3.5 ns from the pad, skew
       at most 0.6 ns, SRAM clock pins included
   * - ``link_clk``
     - pad at the northeast corner
     - DDR capture flops and the FIFO write side. A tree of its own along the north and east edges. The input pad passes
       a falling edge about 0.55 ns later than a rising one at the slow corner, so the rising-edge capture group gets a
       matching delay in its branch. The aim was all port registers within 300 ps of their mean. The sign-off
       command's window for a design with macros is 0.6 ns (3% of the 20 ns period), and it reads 0.581 ns at slow
   * - ``tck``
     - west pad
     - TAP only
   * - ``out_clk``
     - divider flop on ``clk``
     - Forwarded to the board with the output data, launched on the same core edge. Hold at the board is met with
       delay on the data path

The core clock is one tree from the tree builder, balanced from the pad over every flop and SRAM clock pin, with its
root levels routed on Metal4 and Metal5 under a rule of double width and spacing. Each delay lane and each line MAC
has a gate at its root, and its register-group gates, and for a lane its SRAM, sit behind it, so a stopped lane or
line takes nothing from the tree. The other units gate their register groups straight from the root, and every SRAM
wrapper clocks its read register only in the cycle after a read. The gates stay where placement puts them.

The tree builder times its branches on estimated wires. A branch that the router takes the long way can come out
about half a nanosecond later than estimated, as one of lane 3's did once the pad ring gained its fillers. The ECO
stage therefore sizes up each buffer of the core clock's tree whose output slew on the extracted wires is over
0.2 ns (``CLOCK_SLEW_LIMIT``), by one size a round for at most two rounds, and routes the change (run record "Pad ring
against the kit's decks").

The insertion follows from the distance and from the lanes. The pad sits at the southwest corner of a core of
1,712 um, and the delay lanes' gates lie 2.1 to 2.4 mm of wire away towards the northeast. On the routed chip at the
slow corner the pad takes 0.16 ns, the tree reaches the first lane gate 1.19 ns later, and a lane's 398 registers
and its SRAM take another 1.70 ns, so the insertion is 3.05 ns against 3.5 ns. Most of it lies behind the lane
gates, not in the crossing. The skew over the 5,262 flop and SRAM clock pins is 0.43 ns against 0.6 ns. In idle the
clock network takes 1.80 mW of the 4.99 mW of cells and SRAMs, and the budget of 15% of the 42.4 mW full load leaves
1.37 mW, so every ungated buffer counts against the idle budget.

A trunk of ``sg13g2_buf_16`` from the pad towards the delay block and the northeast block, with the root gates
placed at the centroids of their sinks, was built and compared with this tree at the same commit. It crossed the die
no faster than the tree builder's own top levels (0.16 to 0.18 ns for each station of 1.2 mm), and its taps, and the
delay that balanced the loads beside the pad against the rest, added 0.19 ns of insertion and 0.37 mW of idle clock
power, with a skew over the limit at the clock tree stage. Moving only the root gates to their sinks cut the
insertion by 0.19 ns but added 0.03 ns of skew and 0.09 mW of idle clock power. Since the power budgets bind and the
insertion does not, the flow keeps the tree (``CLOCK_STRUCTURE = tree``). The figures are in the run record "Core
clock trunk against the tree builder's tree".

The ``rx_active`` register is an ordinary sink of the tree. Its output pad alone takes 4.4 ns into the 10 pF board
load, so its path to the pin has two core cycles, with 30% of a period left for the board.
This holds because ``rx_active`` keeps each level for at least two cycles, which the testbench asserts, and the
board reads it through a synchronizer (see :doc:`integration`).

The crossings are the link FIFO (Gray pointers through synchronizers, data qualified by them), the MBIST request and
select from ``tck`` to ``clk``, the MBIST status back, and the trigger. Each has a bound of one core period in the
constraints, with its hold check cut. ``mux_sel`` changes only between shots and has a false path, backed by a
testbench assertion.

Resets assert asynchronously. ``rst_n`` is released through a two-flop synchronizer in the core and link domains,
which it resets together, because a link FIFO reset on one side alone would corrupt the pointers. ``trst_n`` resets
only the TAP and reaches its flops without a synchronizer, so it is released with ``tms`` high (see
:doc:`integration`).

Test
----

Eight scan chains of about 900 flip-flops each are shifted at 25 MHz. In test mode the link-domain flops take ``clk``
through the test clock multiplexer, so the chains hold one clock. Falling-edge DDR flops lead their chains. Reset
synchronizers are bypassed in test mode, and clock gates take their test enable from ``scan_en``. The scan inputs are
``link_data[7:0]`` and the scan outputs ``out_data[7:0]``. The TAP stays off the chains, because it runs on ``tck``
and must keep its state while the core is tested.

The memory test runs at 115 MHz, one March C- pass for each macro type at that type's own depth and width. A 256-word
macro would alias addresses 256 and up onto its own words in a shared 512-word sweep.

Power
-----

Clock gates sit at the root of each lane, each line MAC, each tracker, the law banks, the FIFO entries, the
configuration and staging registers and the MBIST controller, so that at least 90% of flip-flops are behind a gate.
SRAM enables are low whenever a macro has no access, the SRAMs of the delay lanes get no clock while their lane is
stopped, and each SRAM's read register is clocked only in the cycle after a read. In idle, with clocks running and no window open, only the clock
trunk, the link capture and FIFO, the frame assembly and the leakage remain.

The partial load (one line, eight channels) runs lanes 0 and 1, line memories 0 and 1, one line MAC and one tracker.
By the Liberty access energies at the typical corner the SRAMs alone come to about 44.5% of their full-load power
in that case, so the always-on logic must stay within about 5% of the full load for the partial load to meet 45%.
The crossbar holds the inputs of stopped lanes still, and a zone load reads only the law words of enabled elements
and lines. A disabled tracker other than tracker 0 stops its timing stages too, the line memories load a read
address only with a read, and the window, slot and packer registers are clocked only in the cycles in which they
load. The measured figures are in ``runs/``.

Floorplan
---------

The core is square at 53% starting utilization. The plan's estimate was 1.07 mm² of SRAM (four 2P 512x32 at
0.151 mm², four 2P 256x16 at 0.058 mm² and three 1P 512x32 at 0.080 mm²) and about 0.72 mm² of cells, which gave a
core of about 1,840 um on a side. With the synthesized 0.5 mm² of cells the core is about 1,712 um. Each side of the
die adds 60 um of core ring, 180 um of pad, 70 um of bond pad and 69.5 um of seal band, so the core alone would need
a die of about 2,471 um. The pads need more. Most pads abut, but the kit's I/O supply pad (``sg13g2_IOPadIOVdd``)
breaks the contact spacing rule (Cnt.b) against the next pad in its row unless that is an output pad, and two core
or I/O supply pads side by side break the TopVia2 spacing rule (TV2.b). Such a joint gets the narrowest I/O filler,
1 um wide (``sg13g2_Filler200``), and the pad plan has one on each of the north, south and west sides. A row of 24
pads of 80 um then takes at most 1,921 um between the corner cells, so the die is 2,560 um square (6.55 mm²), which
is the outline held at RTL freeze. The seal band is 69.5 um rather than 70 um to make that 1 um of room, and the bond
pads stay 25.6 um from the seal ring, where the kit recommends at least 25 um (Pad.dR). The die and core are recomputed from each synthesis by the
floorplan script.

Data enters along the north and east edges and leaves on the south, and the clock enters at the southwest corner. The
SRAMs stay in R0 or MX, because their pins are on Metal2 along the bottom edge, and facing pairs share a logic channel.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Region
     - Contents
   * - North and east bands
     - Link DDR capture beside the pads
   * - Northeast block
     - Link FIFO, frame assembly, crossbar
   * - Delay block
     - D0 and D1 in R0 on top, D2 and D3 in MX below, with channel A between them holding the four lanes and their
       law banks. A gap between the left and right SRAMs carries the C0 bus and the top levels of the core clock tree
   * - Middle rows
     - C0 at the west end below D2. L0 and L1 (R0) over L2 and L3 (MX) with channel B between them holding the line
       MACs and their law banks. C1 at the west end of channel B
   * - South
     - Trackers, the output buffer O0 facing north, the packer and the output link beside the south pads
   * - West band
     - Shot control, configuration, TAP, MBIST controller, clock root at the southwest corner

SRAM blocks keep at least 40 um between them and 20 um halos, because the crossbar and law buses route in the
channels and the SRAMs block Metal1 to Metal4.

Power grid
----------

The grid is on Metal5, TopMetal1 and TopMetal2, over the Metal1 rails of the rows. A core ring on TopMetal1 and
TopMetal2 is fed by the five VDD and five VSS core pads. Straps 6 um wide on both top metals cross the core every
60 um, VDD and VSS in turn, so each net has a strap every 120 um. A rail reaches TopMetal1 through a stack of vias
at every crossing with a TopMetal1 strap of its net. Each SRAM's Metal4 supply pins are crossed by Metal5 straps
2 um wide at a 20 um pitch, which join TopMetal1 above them.

Metal5 runs along the rows in the kit's technology LEF, so a Metal5 strap can only meet the rail below it. In the
standard-cell area Metal5 straps lie on the VDD and VSS rails of every 14th row, the VDD and VSS straps 7 rows
apart. Each strap joins TopMetal1 at every crossing, where the stack from its rail rises through it. A strap is thus
tied to its rail and to TopMetal1 at the same points, and it links the TopMetal1 straps along its row.

The static drop at full load must stay within 1.6%, which is 2% at 1.25 times full load (24 mV of 1.2 V). The
sizes follow from the current of the rows and from the tracks that the straps take from signals and from the clock,
which is routed on Metal4 and Metal5.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Item
     - Derivation
   * - Current
     - 1.25 times 42 mW at 1.2 V is 43.8 mA over the 1,712 um square core (2.93 mm²), or 14.9 mA/mm². A row of
       3.78 um draws 56 nA per um of rail.
   * - Rails
     - 0.44 um of Metal1 at 0.135 ohm/sq is 0.31 ohm/um. Fed from both ends every 120 um, a rail drops 0.03 mV.
   * - Strap current
     - A strap that fed its 14 rows (52.92 um) alone would take 0.79 uA per um, 47 uA into each end of a 120 um
       span, and drop 0.24 mV at 0.62 um width (0.166 ohm/um). That is 1% of the limit, so current sets no width.
   * - Width
     - The narrowest strap that lands a TopVia1 is its 0.42 um cut with 0.10 um of Metal5 on each side, 0.62 um.
       This is also the Metal5 pad of a stack's TopVia1, so the strap's TopVia1 array lies on the stack's cuts.
   * - Pitch
     - Metal5 tracks are 0.42 um apart and the rails lie on tracks, so a 0.62 um strap with its 0.24 um spacing
       takes 3 tracks. Every 14 rows (126 tracks) the VDD and VSS straps take 6, or 4.8% of Metal5 in the rows.
       The count of rows must be twice an odd number for each strap to lie on a rail of its own net, so 10 rows
       (6.7%) and 18 rows (3.7%) are the next choices. 14 rows keeps the straps under 5% of Metal5.

The measured drop and the routing before and after the Metal5 straps are in ``runs/``.

Spare cells
-----------

Release 1.3 adds groups of spare cells to release 1.2's routed layout, so that a fix found after the base layers
are made can be wired in metal alone. A group holds 21 cells and the tie cells that hold their inputs low. The mix
follows release 1.2's synthesized netlist (25,178 cells) and the cells that release 1.0's synthesis script can
produce, since a later patch is mapped with that script and the layout then swaps its flops for scan flops.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Cell
     - A group
     - Reason
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - The layout's own flop: the synthesized ``dfrbpq_1`` (24.5% of cells) with its scan input, asynchronous reset
       and Q alone
   * - ``sg13g2_slgcp_1``
     - 1
     - The only clock gate that synthesis uses, with a test enable; ``lgcp_1`` is on the script's dont-use list and
       would stay shut in shift with its enable low
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 3 each
     - Two-input gates and their inverted-input forms are 8.6% and 8.2% of the cells, and either builds any function
   * - ``sg13g2_inv_1``, ``sg13g2_inv_4``
     - 2, 1
     - Inverters are 9.2% of the cells; the larger one drives a long net or a fanout
   * - ``sg13g2_a22oi_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2, 2, 1
     - The AND-OR-invert family is 20.2% of the cells and ``o21ai`` 8.3%, the most common complex gates
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - Adders and comparators: 7.9% of the cells
   * - ``sg13g2_mux2_1``
     - 1
     - A select between an old and a new value, the most common form of a register fix
   * - ``sg13g2_buf_4``
     - 1
     - A repeater for a rerouted long net
   * - ``sg13g2_tielo``
     - 7
     - 53 inputs at most 8 to a tie, which is the cells' Liberty fanout limit

The reach sets the count. Every logic cell must have a spare of each type within 250 um (Manhattan), so that a fix
adds no long wire. A checkerboard grid at 200 um pitch reaches 200 um from its points, and the points are planned
for a reach of 215 um, which leaves 35 um for the group's move onto fillers and its own spread. A point goes where
the plan needs it to reach logic that no other point reaches, starting from one point at the centre of each control
unit's cells (shot control, configuration with the read-back, TAP, MBIST controller, link parser, output packer and
the four trackers). Points stay out of the SRAM halos, the gaps between SRAMs side by side and 50 um around the
clock root, and a point without room moves to the nearest logic that has it. Each group then goes into the runs of
fillers of three adjacent rows within 40 um of its point, and the rows are filled again around it. This gives 56
groups and 1,568 cells (1,176 spares and 392 ties), 4.3% of the cell count, and the reach check on the final layout
finds 239 um at worst.

Every input is tied low, so that no gate floats and every output is constant, and the outputs stay open. The spare
flops' clock and reset pins are tied low too, so that they hold 0 and take no clock power. The one-group trial in
``runs/spare_cells.rst`` found that the sign-off command's constrained check takes such a clock pin as a constant.
A spare gate clocked from the tree with its enable low would not have helped: the timer takes the gated clock as
stopped, and lists the flops behind it as unclocked in the same way.

A derivative that places its groups anew should move each grid point onto the logic's edge before the group is fit.
Six of release 1.3's groups (35, 42, 47, 48, 49 and 51 in ``doc/images/spare_cells.png``) sit in empty rows beyond
the last logic cells. They count for the reach, but a fix wired from one of them runs a longer wire than one from a
group at the edge, so the grid point should go to the nearest row run with logic on both sides within the snap
limit.

Metal revisions
---------------

Release 1.3's base layers are the tapeout candidate, and later changes go into the metal masks alone. Release 1.4 is
the first such revision. Its one functional change is the one that every metal revision carries: IDCODE's version
field goes from 2 to 3 (0x30C2A001), so that a tester and the instrument's software can tell the revision from the
part that shares its base layers.

A change is written against release 1.3's final netlist, gate by gate, in the types that the groups hold, as a file
of new gates and moved pins (``eco/idcode_change.json`` at release 1.4's commit). The file names the cells and nets that it expects to find,
and the mapping stops if the netlist differs. The RTL change is a patch on a copy of release 1.2's patched sources,
and the copy's synthesis with release 1.0's script is the equivalence reference. The layout's netlist is never
synthesized again.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Step
     - Rule
   * - Mapping
     - Each new gate takes the nearest free spare of its type, measured as the sum of Manhattan distances to the cells
       that it connects, from the groups within 250 um of the changed unit's cells first. The edit is written as pin
       connections, one a row
   * - Loads
     - A tapped net may end with at most 8 loads, the cells' fanout limit. A node of a buffer tree with 7 loads or
       fewer is tapped, or a spare ``buf_4`` branches it. The mapping prints each tapped net's loads and stops above
       the limit
   * - Cells
     - No cell is added, removed, moved or resized. A tie cell that drives nothing after the edit stays, and so does
       a gate whose output loses its last load
   * - Routing
     - Only the changed nets are routed. Every other net is held as fixed special wiring in a scratch session, and the
       changed nets' wiring is spliced into the edited DEF, so that no other wire moves. An antenna or timing problem
       is solved by the route or by another spare
   * - Checks before the GDS
     - The final DEF differs from release 1.3's in the changed nets alone, and the clock tree reads release 1.3's
       insertion and skew on the same extraction
   * - GDS
     - The same merge and fill. The front fill (Activ and GatPoly) avoids the cells' outlines and the top cell's own
       front shapes, which a metal change leaves as they are, so it comes out equal, and the metal fill is drawn again
       around the new wires. A layer-by-layer XOR against release 1.3
       fails on any difference below Metal1 and lists the metal and via masks that change

Release 1.4's change sets bit 28 of the TAP's data register in Capture-DR under IDCODE. Bit 29 already captures 1
through a nand2 of its read-back and shift term and the net that is low in Capture-DR under IDCODE (6 loads after
the edit). Bit 28 captured through an inverter of its own term, so a spare nand2 of the same two nets takes the
inverter's place at the flop's D pin, and the inverter is left without a load.
