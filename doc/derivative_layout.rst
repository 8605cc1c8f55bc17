Release 2.0 layout plan
=======================

Release 2.0 keeps main's function at the ports, which is release 1.4's with the mends of the records, the output
buffer and WINDOW's reset value (see :doc:`interface`), its die of 2,560 um, its pads, pin order and bond pads, and
takes a new set of base layers. The four delay memories become the kit's two-port 256x32
(``RM_IHPSG13_2P_256x32_c2_bm_bist``, 702.83 by 136.97 um in its LEF, against 685.49 by 219.77 um for the two-port
512x32), and the other seven SRAMs stay. Two of the new macros side by side with their gap and halos would take
about 1,526 um of a core that shrinks to about 1,630 um, so the floorplan is drawn again. The delay memories stand
as two facing pairs on the west side, the line memories below them, and the crossbar at the east end of the two
delay channels, on the side of the link pads. This plan also sets the branches of ``link_clk``, the spare cells that
the flow places before the clock tree, and the scan chains.

You reproduce every figure below from release 1.4's build with three commands of ``scripts/checks.mk``. They read
release 1.4's final DEF, whose SHA-256 (``a2abe6a8...``) is the one recorded for release 1.4, with its hand-off
parasitics and constraints, its synthesis report and final netlist, and release 1.0's floorplan and detailed
placement:

.. code-block:: text

   make derivative-floorplan    core size, SRAM places, channels and regions (scripts/derivative_floorplan.py)
   make link-clock              link_clk at the link port registers (scripts/link_clock.tcl)
   make crossbar-wire           the crossbar's wire on a placement (scripts/crossbar_wire.tcl)

Core size
---------

The core is square at 53% starting utilization, which the floorplan stage counts as the synthesized cells and the
SRAMs over the core's area. The SRAMs take 854,308 um² by their LEFs. Release 1.4's synthesis gives 487,717 um² of
logic (its 25,300 cells less the 11 SRAMs and the 96 pads). The derivative's own logic is estimated from the
registers and gates that its changes add. A flop with a load select counts 67.13 um² (a ``dfrbpq_1`` of 48.99 um²
and a ``mux2_1`` of 18.14 um² in the same synthesis), and a clock gate (``slgcp_1``) 30.84 um².

.. list-table::
   :header-rows: 1
   :widths: 22 54 12 12

   * - Unit
     - Addition
     - Flops
     - Gates
   * - Delay lanes
     - Holding registers, 16 elements of 10 bits
     - 160
     - 0
   * - Delay lanes
     - Held words, 16 elements of two 10-bit samples
     - 320
     - 0
   * - Delay lanes
     - Words fetched ahead on port B, 4 lanes of 3 words of 20 bits
     - 240
     - 0
   * - Delay lanes
     - Addresses and tags of those words, 4 lanes of 3 of 11 bits
     - 132
     - 0
   * - Link FIFO
     - Mask synchronizer into ``link_clk``, 16 bits of 2 stages
     - 32
     - 0
   * - Link FIFO
     - One gate per 10-bit field, 8 entries of 8 fields
     - 0
     - 64
   * - Frame assembly and crossbar
     - One gate per 10-bit field of the frame in each
     - 0
     - 32
   * - Total
     - 62,306 um², 12.8% of release 1.4's logic
     - 884
     - 96

The other changes (the 8-bit word address, the law bus held at stopped lanes, the clears at a window's start and the
memory test's new macro type) change the width or the enable of a few registers, and are counted as no area. The
cells come to 550,023 um², and the side is ``sqrt((550,023 + 854,308) / 0.53) = 1,627.8 um``. On whole rows of
3.78 um and sites of 0.48 um this gives a core of 1,629.12 by 1,629.18 um (431 rows) at 52.9% utilization, against
release 1.x's 1,716 um. Centred on the sites and rows, its lower left corner lies at (465.60, 464.94) in the die.
The die stays 2,560 um, because the 24 pads of a side need it, where the core alone would need 2,389 um.

The floorplan stage sizes the core from the derivative's own synthesis. The SRAM places below hold for any
synthesized cell area from 520,000 um² up (a core of 1,614 um or more). Below about 515,000 um², L2 and L3 fall into
the south band, and channel B must lose one row for every 3.78 um that the core loses.

SRAM placement
--------------

Coordinates are of each macro's lower left corner in microns, in the core (from its lower left corner) and in the
die. Every macro is on the sites and rows, in R0 or MX, so its Metal2 pins lie on its lower edge in R0 and on its
upper edge in MX. The bands along the four edges keep every macro 60 um from the core's edge.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 12 12 12 12

   * - SRAM
     - Master
     - Orient
     - Core x
     - Core y
     - Die x
     - Die y
   * - D0
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - R0
     - 60.00
     - 1,428.84
     - 525.60
     - 1,893.78
   * - D1
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - MX
     - 60.00
     - 1,088.64
     - 525.60
     - 1,553.58
   * - D2
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - R0
     - 60.00
     - 910.98
     - 525.60
     - 1,375.92
   * - D3
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - MX
     - 60.00
     - 570.78
     - 525.60
     - 1,035.72
   * - L0
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - R0
     - 60.00
     - 393.12
     - 525.60
     - 858.06
   * - L1
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - R0
     - 520.32
     - 393.12
     - 985.92
     - 858.06
   * - L2
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - MX
     - 60.00
     - 75.60
     - 525.60
     - 540.54
   * - L3
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - MX
     - 520.32
     - 75.60
     - 985.92
     - 540.54
   * - C0
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - R0
     - 1,103.04
     - 1,088.64
     - 1,568.64
     - 1,553.58
   * - C1
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - R0
     - 980.64
     - 393.12
     - 1,446.24
     - 858.06
   * - O0
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - MX
     - 1,152.48
     - 60.48
     - 1,618.08
     - 525.42

D0 and D1 face each other across channel A1, which holds lanes 0 and 1, and D2 and D3 face each other across channel
A2, which holds lanes 2 and 3, so each lane has its memory on one side of its channel. L0 and L1 face L2 and L3 across
channel B, which holds the four line MACs, so each MAC reaches all four line memories within the one channel. C1
stands at the east end of channel B in line with L0 and L1, and its pins face down into the trackers beside it. C0
stands east of the spine in line with D1's lower edge, and its pins face down into the control logic. O0 stands
against the south and east bands and faces up into the packer and the trackers. Each rule places a macro from the
edges and from its neighbours, so the places follow the core when the synthesis changes its size.

.. list-table:: Channels and gaps
   :header-rows: 1
   :widths: 26 22 16 16 20

   * - Between
     - Name
     - Edge to edge (um)
     - Rows (um)
     - Holds
   * - D0 and D1, D2 and D3
     - Channel A1, A2
     - 203.23
     - 163.23
     - Two lanes and their law banks each
   * - L0 and L1 over L2 and L3
     - Channel B
     - 180.55
     - 140.55
     - Line MACs and their law banks
   * - The delay stack and C0
     - Spine
     - 340.21
     - 300.21
     - Frame assembly and crossbar, lane overflow
   * - C1 and O0
     - Southeast
     - 141.30
     - 101.30
     - Trackers and packer
   * - D1 and D2, D3 and L0
     - Backs of the pairs
     - 40.69
     - 0.69
     - No pins, halos only
   * - L0 and L1, L1 and C1
     - Sides
     - 40.37
     - 0.37
     - No pins, halos only

The check in ``scripts/derivative_floorplan.py`` holds every macro inside the core less its bands, on the grid and in
R0 or MX, every pair of macros at least 40 um apart (which keeps their 20 um halos apart), and the pin edge of every
macro facing at least 80 um of rows. The closest pair is L0 and L1, 40.37 um apart. Every pin edge faces another
macro's pin edge across a channel of the table, except C0's, which faces C1 504.18 um away across the control logic.

Logic regions
-------------

Data enters from the pads on the north and east edges, crosses the spine into the delay channels, goes down into
channel B and leaves through O0 to the pads on the south edge. The clock enters at the southwest corner. Each region
is given in core coordinates. Its rows are what the SRAMs and their halos leave.

.. list-table::
   :header-rows: 1
   :widths: 18 28 14 40

   * - Region
     - Bounds (um)
     - Rows (um²)
     - Contents
   * - North band
     - y 1,585.81 to 1,629.18
     - 68,376
     - Link capture flops beside the north pads, and ``link_clk``'s root near its pad at the northeast corner
   * - East band
     - x 1,589.12 to 1,629.12
     - 58,748
     - Link capture flops beside the east pads
   * - Northeast block
     - x 1,083.04 to 1,589.12, y 1,299.98 to 1,585.81
     - 144,716
     - Link FIFO, its write side and the mask synchronizer
   * - Spine
     - x 782.83 to 1,083.04, y 550.78 to 1,585.81
     - 306,176
     - Frame assembly and the crossbar at the level of the gap between the pairs, between the east ends of channels
       A1 and A2, and what the lanes do not fit into their channels
   * - Channels A1 and A2
     - x up to 782.83, y 1,245.61 to 1,408.84 and 727.75 to 890.98
     - 240,408
     - Lanes 0 and 1, lanes 2 and 3, with their law banks
   * - Center east
     - x 1,083.04 to 1,589.12, y 604.46 to 1,299.98
     - 246,384
     - The zone load sequencer under C0, shot control, configuration and read-back, the memory test controller, and
       the trackers' upper part
   * - Channel B
     - x up to 960.27, y 232.57 to 373.12
     - 130,640
     - The four line MACs and their law banks
   * - Southeast
     - x 960.27 to 1,589.12, y 40.48 to 604.46
     - 143,724
     - Trackers, packer and the output buffer's wrapper around C1 and O0
   * - South band
     - y up to 40.48
     - 65,120
     - Output link registers beside the south pads
   * - West band
     - x up to 40.00
     - 61,840
     - The TAP beside the JTAG pads, the shot control's registers at the west pads, and the clock root at the
       southwest corner, where 50 um stay free of spare groups

The check adds release 1.4's placed area of each unit, from its final netlist, and the allowance above grown by the
same ratio as release 1.4's whole logic from synthesis to layout (1.340), and holds each group of regions to the
placement density of 0.62. A cell without a hierarchical name counts for the unit of the nearest named cell that it
feeds, as in the power check.

.. list-table::
   :header-rows: 1
   :widths: 34 34 11 11 10

   * - Regions
     - Units
     - Rows (um²)
     - Placed (um²)
     - Density
   * - North and east bands
     - Link capture
     - 127,124
     - 12,819
     - 0.10
   * - Northeast block
     - Link FIFO
     - 144,716
     - 55,343
     - 0.38
   * - Channels A1, A2 and the spine
     - Delay lanes, frame assembly, crossbar
     - 546,584
     - 309,168
     - 0.57
   * - Channel B, southeast and south band
     - Line MACs, output path
     - 339,484
     - 189,452
     - 0.56
   * - Center east, west band and the rest
     - Trackers, law memory, control and TAP
     - 322,944
     - 170,377
     - 0.53

The rows come to 1,480,852 um². The expected placed logic of 737,159 um² and release 1.3's 21,541 um² of spare
groups fill 0.51 of them, and with the SRAMs they take 60.8% of the core, against release 1.4's 59.3%.

Judging the floorplan at placement
----------------------------------

Release 1.0's flow gives the reference for each figure. A floorplan that misses one is changed before the clock
tree is built on it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Figure
     - Release 1.0
     - Release 2.0 must
   * - Congestion
     - At the global route stage the first routes overflow by 8,912 tracks on 6,856 gcell edges, and the
       iterations end with none. The tightest area is at 100% of what detailed routing can fill
     - A global route of the detailed placement, with the flow's layers and adjustments, ends without overflow, and
       its first routes overflow by no more tracks than release 1.0's
   * - Crossbar wire
     - At detailed placement 63.2 mm of half-perimeter, of which 42.5 mm from the frame assembly's 249 outputs
       into the crossbar, 8.3 mm for the 40 sample bits to the lanes and 12.4 mm for the 24 lane control bits
     - Stay within 103 mm, the estimate for this floorplan (below), by ``make crossbar-wire`` on the detailed
       placement
   * - Clock insertion
     - At the clock tree stage the core clock reaches its 5,315 register and SRAM clock pins from 2.247 to
       2.643 ns at the slow corner on placement estimates
     - Reach every clock pin by 2.643 ns on the same estimates, with a spread of no more than 0.40 ns

The crossbar's estimate assumes that the frame assembly sits beside the crossbar in the spine, as compact as in
release 1.0 (42.5 mm), and takes Manhattan distances from the crossbar at (933, 1,068) to the middle of each lane's
half of its channel. Lanes 0 and 2 at x 226 lie 966 um away and lanes 1 and 3 at x 597 lie 595 um away, so the 40
sample bits take ``10 x (966 + 595 + 966 + 595) um = 31.2 mm``. The 24 control bits go to all four lanes across a box
of 707 by 518 um, 29.4 mm. The sum is 103 mm. The cost over release 1.0 comes from the lanes standing in two channels
518 um apart, which the new macro's shape forces. A placement above the estimate has pulled the frame assembly or
the crossbar out of the spine.

The clock insertion should fall. Release 1.x's insertion was set by the delay lanes' gates, 2.1 to 2.4 mm of wire
from the pad, and 1.70 ns of it lay behind them. The middles of channels A2 and A1 now lie 1.2 and 1.7 mm from the
core's southwest corner in Manhattan distance, against 2.1 mm for release 1.x's channel A.

Link clock
----------

``make link-clock`` times release 1.4's final DEF at the slow corner with its hand-off parasitics, which include the
bond pad, and its functional-mode constraints. It takes each clock pin's latency midway between its early and late
arrival, from the rising edge at the port for the rising-edge capture registers (``rise_q``) and from the falling
edge for the falling-edge ones (``fall_q``), which sit behind an inverter. The link port registers are these 82 DDR
capture flops behind the ``link_data`` and ``link_ctl`` pads.

.. code-block:: text

   link clock: the pad u_pad_link_clk passes a rising edge in 0.323 ns and a falling edge in 0.903 ns, 0.580 ns later
   link clock: rising-edge capture     41 pins, mean 2.660 ns, from 2.568 to 2.776 ns
   link clock: falling-edge capture    41 pins, mean 2.547 ns, from 2.510 to 2.619 ns
   link clock: other sinks            671 pins, mean 2.147 ns, from 1.889 to 2.315 ns
   link clock: port registers' mean 2.603 ns, mean of all 753 sinks 2.197 ns
   link clock: PASS: 0.173 ns from the port registers' mean (2.603 ns), u_core.u_link_rx.u_capture.rise_q[23]$_DFF_PN0_/CLK at 2.776 ns; 0 of 82 over 0.300 ns
   link clock: FAIL: 0.580 ns from the mean of all sinks (2.197 ns), u_core.u_link_rx.u_capture.rise_q[23]$_DFF_PN0_/CLK at 2.776 ns; 82 of 82 over 0.300 ns

The 0.581 ns that the sign-off command's ``clocks`` check reads is the distance of ``rise_q[23]`` (2.708 ns on its
own extraction) from the mean of every clock pin of ``link_clk`` (2.127 ns), and not from the mean of the port
registers. The 669 clock pins of the FIFO's write side and the 2 of the reset synchronizer make up 671 of those 753
pins and set that mean. Against their own mean the port registers already lie within 0.173 ns. The same script
reads 0.366 ns at typical and 0.264 ns at fast against every sink's mean, as the command reads 0.367 and 0.265 ns.

The cause is in how the capture registers stand against the rest of the tree. The tree builder balances every sink
for the rising edge at the pad. The falling-edge group is clocked by the pad's falling edge, which leaves the pad
0.580 ns later, so it lies 0.40 ns after the FIFO's registers on average. The clock tree stage then delays the
rising-edge group to meet it, with the delay cell that brings the two capture groups closest to their own mean
(``dlygate4sd3_1``, 0.57 to 0.65 ns in place), and with a leaf buffer of its own where the delay cell hangs from a
shared leaf. That puts the rising-edge group 0.51 ns after the FIFO's registers on average, and ``rise_q[23]`` 0.63 ns
after them. The latest register of each group shows it:

.. list-table::
   :header-rows: 1
   :widths: 36 30 17 17

   * - Cell on the path
     - Master
     - ``rise_q[23]`` (ns)
     - ``fall_q[23]`` (ns)
   * - ``u_pad_link_clk``
     - ``sg13g2_IOPadIn``
     - 0.323
     - 0.903
   * - Root buffer, link clock multiplexer, two root levels
     - ``buf_4``, ``mux2_2``, ``buf_8``, ``buf_16``
     - 1.079
     - 1.703
   * - ``clkbuf_leaf_0__00524_``
     - ``buf_16``
     - 1.220
     - 1.847
   * - Four balancing levels
     - ``buf_8`` or ``buf_4``, then ``buf_4``
     - 1.781
     - 2.296
   * - Leaf buffer
     - ``buf_16`` or ``buf_8``
     - 1.912
     - 2.460
   * - ``link_delay9711``, inverter ``clone_1__22015_``
     - ``dlygate4sd3_1``, ``inv_8``
     - 2.495
     - 2.611
   * - ``link_leaf9710``
     - ``buf_4``
     - 2.762
     - none
   * - Clock pin
     - ``sdfrbpq_1``
     - 2.776
     - 2.619

The derivative keeps the rule that the rising-edge group's branch is longer than the falling-edge group's by the
pad's difference between its edges, and lands both groups on the mean of every sink. The branches below run from the
pad's core-side output to the clock pin, at the slow corner, with ``M`` the mean latency of every ``link_clk`` clock
pin:

.. list-table::
   :header-rows: 1
   :widths: 26 12 22 20 20

   * - Sinks
     - Pins
     - Release 1.4 branch (ns)
     - Release 2.0 branch
     - Release 2.0 latency
   * - FIFO write side and reset synchronizer
     - 671
     - 1.824
     - As the tree builder balances it, ``M - 0.323``
     - ``M``
   * - Rising-edge capture
     - 41
     - 2.337
     - ``M - 0.323``, within 0.05 ns
     - ``M``, within 0.05 ns
   * - Falling-edge capture, inverter included
     - 41
     - 1.644
     - ``M - 0.903``, within 0.05 ns
     - ``M``, within 0.05 ns

The rising-edge group's branch is thus 0.580 ns longer than the falling-edge group's, the delay of the pad's slower
falling edge. Each register must also lie within 0.15 ns of its group's mean, which release 1.4's groups meet with
0.116 and 0.072 ns. On placement estimates every port register then lies within 0.20 ns of ``M`` and within 0.25 ns
of the port registers' own mean, and 0.10 ns stay for the routed wires. The clock tree stage builds the tree over
every sink without the link delay cells, measures ``M`` and both groups' means on placement estimates at the slow
corner, and then sets the two branches:

- The rising-edge group gets a delay ahead of its leaf buffers of the kit's delay cell nearest to the gap between
  ``M`` and its mean, or none where the gap is within 0.05 ns. The slow Liberty gives ``dlygate4sd1_1`` 0.245 ns,
  ``sd2_1`` 0.323 ns and ``sd3_1`` 0.613 ns for a rising edge into 10 fF.
- The falling-edge group's leaf buffers, with their inverters, hang from the tree node whose falling-edge latency
  plus the leaf buffer and the inverter lands the group's mean within 0.05 ns of ``M``.

On release 1.4's tree this works out as follows. Without its delay cell and its own leaf buffer, ``rise_q[23]`` would
sit at its leaf, 1.912 + 0.014 = 1.926 ns, 0.271 ns before ``M``, and a ``dlygate4sd1_1`` ahead of the leaf brings it
to about 2.17 ns. ``fall_q[23]`` with its leaf buffer hung from ``clkbuf_leaf_0__00524_`` skips the four balancing
levels (0.449 ns) and sits at 2.619 - 0.449 = 2.170 ns. Both lie within 0.03 ns of ``M``, which moves to about
2.150 ns with them.

The balance holds at the other corners, because the pad's difference and the tree scale alike. The tree's delay
behind the pad is 0.618 of the slow one at typical and 0.400 at fast (the other sinks' branch, 1.127 and 0.729 ns
against 1.824 ns), so the 0.580 ns that the falling-edge branch saves at slow becomes 0.358 and 0.232 ns, against the
pad's difference of 0.369 ns at typical and 0.237 ns at fast. The falling-edge group then lies 0.011 ns and 0.005 ns
after the rising-edge group.

The rising-edge and falling-edge groups move 0.49 and 0.38 ns earlier at slow, and about 0.20 and 0.15 ns at fast
by the ratio above, so the link inputs need less hold delay at fast and lose setup at slow. Release 1.4 meets them
with +1.047 ns of setup (``link_data[7]`` into ``rise_q[7]``) and +0.631 ns of hold at slow on the hand-off views.
The hold repair behind the trees then inserts less delay on each input, which returns about as much setup at slow
as the earlier clock takes, since the cells are 2.5 times slower there than at fast. The clock tree stage reports
both before the routing.

On the routed layout ``make link-clock`` holds every port register within 0.30 ns of both means at the slow, typical
and fast corners, and the sign-off command's ``clocks`` check keeps its own window of 0.6 ns.

Spare cells
-----------

The flow places the spare groups itself, after global placement and before scan stitching, so that their flops are
on the scan chains and their gates on the clock tree. Each group holds release 1.3's mix of 21 spare cells: two
``sdfrbpq_1``, one ``slgcp_1``, three ``nand2_1``, three ``nor2_1``, two ``inv_1``, one ``inv_4``, two ``a21oi_1``,
two ``a22oi_1``, one ``o21ai_1``, one ``mux2_1``, one ``xor2_1``, one ``xnor2_1`` and one ``buf_4``. The reasons for
the mix are in the design plan, section Spare cells.

The groups go in at these steps:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Step
     - Rule
   * - Points
     - Release 1.3's rule on the globally placed logic: one point at the centre of each control unit's cells, then
       the points of a checkerboard grid at 200 um that reach the most logic not yet reached within 215 um, then
       points of their own where no grid point reaches
   * - Snap to the logic
     - Each point moves to the nearest place whose row has logic within 40 um on both sides, so a point in empty
       rows moves onto the edge of the logic and never stays beyond it. Points stay out of the SRAM halos, the gaps
       between SRAMs side by side and 50 um around the clock root
   * - Fit
     - The group goes into free sites of three adjacent rows whose middle lies within 40 um of its point, fixed, so
       that timing-driven and detailed placement move the logic around it
   * - Ties
     - Inputs that stay constant are tied low by ``tielo`` cells of the group, at most 8 to a tie, and no tie drives a
       pin outside its group. One ``tiehi`` per group, with no load, stands ready for the metal fix below
   * - Flops
     - CLK on the group's gate output, RESET_B on the core's reset behind its synchronizer, which test mode
       bypasses, D on a tie, and SCD and SCE left to scan stitching. A flop held in reset by a tie, as in release
       1.3, would shift nothing
   * - Gate
     - CLK on ``clk``'s tree as one more sink of the tree builder, test enable on ``scan_en`` like every other gate,
       and enable on ``test_mode``
   * - Reach
     - Every logic cell has a spare of each type within 250 um, checked on the detailed placement and on the final DEF
       by the reach check of release 1.3 (``scripts/spare_reach.py`` at its commit), which the derivative's flow takes
       over

The enable is low in functional and memory test mode, so the spare flops hold still there, but it is not tied. The
timer takes a gate whose enable a tie cell holds low as closed whatever its test enable, as release 1.3's trial found
with both pins tied. A small netlist with the enable on a ``tielo`` and the test enable on ``scan_en`` showed the same
with ``scan_en`` at 1, so such flops would be untimed in shift too, and their hold on the chains would go unrepaired.
With the enable on ``test_mode`` the gate opens in shift and capture, where the flops are timed and repaired like
every other flop. In functional mode the timer takes the 112 flops as unclocked, as it took release 1.3's tied
clock pins, so the own checks count them apart. The insertion and skew with the spare flops counted are read in
capture mode, where ``test_mode`` opens every spare gate and ``scan_en`` is low.

A metal fix that needs a register moves its gate's enable from ``test_mode`` to the group's ``tiehi``, and wires D
and Q. Clock, reset and scan are in place, so release 1.4's trial's search for a clock node and a reset node is no
longer needed.

Release 1.3 needed 56 groups on release 1.x's floorplan. A cover of every row by the same grid and reach takes 48
points on both floorplans, so the derivative should need about 56 groups as well. With six ``tielo`` cells for their
42 tied inputs and one ``tiehi``, a group holds 28 cells, and 56 groups take 1,568 cells and 21,541 um², as release
1.3's did. The 56 spare gates load the tree with 56 more clock pins. Their internal energy of 0.0151 pJ a cycle and
their 5 fF pins come to 2.6 uW each at 115 MHz at typical, or 0.14 mW for 56, before the leaf buffers that reach them,
which the idle power check must count.

Scan
----

The eight chains of release 1.4 hold 6,085 flops: the 6,179 registers of its synthesis less the TAP's 94. The chains
were 756 and 757 flops long in release 1.0, and release 1.2's ECO put its 36 read-back flops into chain 2, which is
792 flops long, 4.8% over the others. Release 2.0 stitches them from its own synthesis.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Flops on the chains
     - Count
   * - Release 1.4's flops, the read-back's included
     - 6,085
   * - The derivative's added flops (section Core size)
     - 884
   * - Spare flops, two in each of 56 groups
     - 112
   * - Total
     - 7,081

The stitcher cuts the flops into eight stripes of equal count, so seven chains hold 885 flops and one 886, and the
chains differ by 1 flop against the 17 that 2% of 885 allows. A change of the group count by 8 moves the total by 16
flops and each chain by 2. One load of a chain at 25 MHz takes 886 x 40 ns = 35.4 us. The scan inputs stay
``link_data[7:0]`` and the scan outputs ``out_data[7:0]``, and the falling-edge flops lead their chains.

What was run
------------

``make derivative-floorplan`` passed with the figures above on release 1.4's synthesis report and final netlist and
release 1.0's floorplan. The make target now reads the baseline's own synthesis on main, which has release 1.4's
function with IDCODE 0x10C2B001: in a clean clone at 35297a5 it read 487,529 um² of logic, 188 um² less, and gave the same core
of 1,629.12 by 1,629.18 um at 52.9% and the same SRAM places. It was seen to fail with channels A of 220 um and B of 160 um, where L2 and L3 fall into the
south band, C1 and O0 face each other across 63.50 um of rows, and channel B's group needs a density of 0.65, and it
stops on a missing report. ``make link-clock`` read release 1.4 at the slow, typical and fast corners as quoted. It
passes with the sign-off command's window of 0.6 ns at slow, and stops on a missing extraction, on a pattern that
matches no register and on a register in the wrong edge's group. ``make crossbar-wire`` read 63.2 mm on release 1.0's detailed placement, failed
against a limit of 50 mm, and stops on a pattern that matches no register.

These figures are estimates until the derivative is synthesized and placed. The allowance counts registers that the
RTL change has not yet written. The regions' densities use release 1.4's placed areas, the spare groups' count
assumes logic on every row, and the link clock's worked example uses release 1.4's tree, whose cells the
derivative's tree builder will choose again. The congestion and insertion criteria were not tried on any placement
of this floorplan. The enable on
``test_mode`` was checked in the timer on a twelve-flop netlist alone, not in a layout, and the spare gates' power is
an estimate from the Liberty.
