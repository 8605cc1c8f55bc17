Pad ring against the kit's decks
================================

The sign-off command's ``drc`` check reads the kit's pads as black boxes. It compares their pins and checks spacing
and shorts to their metal, but it does not read the shapes inside a pad, so a rule broken where two of the kit's pads
abut is not seen. The kit's main deck (``ihp-sg13g2.drc``) and its maximal deck (``sg13g2_maximal.drc``), run on the
pad ring cut out of main's GDS at ab65db8, found the contact spacing rule broken at three pad joints.

Fault
-----

Every pad abutted its neighbours, since 24 pads of 80 um filled each row between the corner cells exactly. The kit's
I/O supply pad ``sg13g2_IOPadIOVdd`` holds clamp contacts at its right-hand edge that lie closer than 0.18 um to
those of the next pad (Cnt.b), unless that pad is an output pad. Its right-hand edge faces the next pad in the row's
order on every side, since the rows are placed with flipped orientations on the north and west. The chip has three
such joints:

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - Side
     - Joint
     - Place (um)
     - Markers at ab65db8
   * - North
     - IOVDD (pad 7) and ``link_data[6]``
     - (880.0, 2319.1)
     - 41 of Cnt.b
   * - South
     - IOVDD and IOVSS at the southeast corner
     - (2160.0, 230.0)
     - 41 of Cnt.b
   * - West
     - IOVDD and IOVSS above ``scan_en``
     - (233.7, 1040.0)
     - 41 of Cnt.b

Cause
-----

``make check-pad-pairs`` draws each of the chip's seven pad cells alone and every ordered pair of them, abutting and
with the kit's narrowest I/O filler (``sg13g2_Filler200``, 1 um) between, and runs both decks on them through the
kit's runner (``run_drc.py`` with ``--no_density``). A marker that the lone cell also has is the cell's own. Seven
abutting pairs break a rule, and the filler mends each of them:

.. code-block:: text

   pad pairs: Out30mA alone: 12 markers of metal1_pin_Offgrid
   pad pairs: IOVdd|IOVdd: Cnt.b 111, TV2.b 22
   pad pairs: IOVdd|IOVss: Cnt.b 41
   pad pairs: IOVdd|In: Cnt.b 41
   pad pairs: IOVdd|Vdd: Cnt.b 83, TV2.b 22
   pad pairs: IOVdd|Vss: Cnt.b 41
   pad pairs: Vdd|IOVdd: TV2.b 22
   pad pairs: Vdd|Vdd: Cnt.b 83, TV2.b 46
   pad pairs: 7 of 49 abutting pairs break a rule, the plan spaces 7, and 0 break one with the spacer

Two core or I/O supply pads side by side also break the TopVia2 spacing rule (TV2.b), which the chip's plan never
puts side by side. With the pad plan of ab65db8, which spaced no joint, the check failed on all seven pairs.

Change
------

The pad plan (``flow/pad_plan.py``) now places each pad at a computed location, abutting, and leaves 1 um for the
filler at every joint of a pair in its table. The table is the seven pairs above, and ``make check-pad-pairs`` fails
where the kit's decks disagree with it. The plan also refuses a pad cell outside the seven whose joints were checked.
The floorplan sizes the die from the longest row, and the corner cells and ``place_io_fill`` close the ring as
before, so the filler goes into each 1 um gap and the rows' spare micron sits beside a corner.

The north, south and west rows each need one filler, so each row needs 1,921 um. The die stays 2,560 um square, as
the outline at RTL freeze holds it, because the seal band goes from 70 um to 69.5 um. The bond pads then stand
25.6 um from the seal ring, against 26.1 um before, where the kit recommends 25 um for wire bonding (Pad.dR). The
core, its place and the grid are unchanged. The pads move outward by 0.5 um, and by a further 1 um after each
filler, so the pin list keeps its order and its centres move by 0.5 to 1.5 um (``doc/pinout.rst``).

Layout
------

Main was laid out again from nothing. The pads' new places changed the placement, and the tree builder gave lane 3's
input-gated registers, which lie in two groups 300 um apart, a branch whose second level stands beside the far group
and feeds a leaf back beside the near one, through two ``sg13g2_buf_4`` that drive 0.15 and 0.13 pF. On routed wires
that branch came out about 0.5 ns later than the builder's estimate. The own clock check read 3.378 ns of insertion
and 0.677 ns of skew against 0.6 ns, and the sign-off command missed hold in shift and capture mode by 47 ps at lane
3's ``previous_q[11]/SCD``, whose clock comes through that branch:

.. code-block:: text

   clock tree: FAIL: skew 0.677 ns, limit 0.60 ns
   fail hold/shift/slow_1p08V_125C: -0.046872 ns (at least 0), u_core.u_link_rx.u_fifo.g_entry[0].data_q[29]$_DFF_PN0_/Q
   to u_core.u_delay.g_lane[3].u_lane.previous_q[11]$_DFF_PN0_/SCD; 1 of 13575 endpoints miss

The router's own routed tree repair was tried first on a copy of the routed layout with a skew bound of 0.4 ns. It
improved the skew of ``clk`` from its 0.654 ns to 0.616 ns but undid each round, and changed nothing in the end. The
ECO stage now sizes up each buffer of the core clock's tree whose output slew on the extracted wires is over 0.2 ns,
by one size a round for at most two rounds, and routes the change (``CLOCK_SLEW_LIMIT``, :doc:`../doc/plan`,
Clocks). On main's layout it sized five ``sg13g2_buf_4`` to ``sg13g2_buf_8`` in one round, the two of that branch
among them, and the own clock check then read 2.933 ns and 0.397 ns. On the same layout the sign-off command's
``slack``, ``clocks`` and ``electrical`` checks passed, 78 of 78 slack items.

Check
-----

``make check-pad-ring`` cuts each side of the ring out of the final GDS, from the die edge to 5 um inside the pads
(324.5 um), with both of its corners. The pads, corners and fillers go in as the kit's cells, every other shape that
touches the cut goes in whole, so that the cut's edge makes no sliver, and every cut holds the whole seal ring. A
first version clipped the shapes and found fill and seal-ring markers at the cut's edges alone, and a version that
took only the seal ring's straight sides found the ring's corners broken. The kit's runner runs both decks on each
side, the four sides side by side, without the density rules, whose windows need the whole die and which the sign-off
command checks. The check fails on any marker and names the cells at each one. A marker that a hierarchical run
reports inside a cell is placed through the report's references, and one away from every joint is counted once for
its cell.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Layout
     - Cnt.b
     - Other markers
   * - ab65db8 (pads abutting)
     - 123 at the three joints above
     - 12 of metal1_pin_Offgrid, inside the kit's 30 mA output cell
   * - 8101d97 (fillers)
     - none
     - 12 of metal1_pin_Offgrid, inside the kit's 30 mA output cell
   * - 962c961 (fillers and the clock buffers sized), in ``make signoff``
     - none
     - 12 of metal1_pin_Offgrid, inside the kit's 30 mA output cell
   * - Release 1.4 (fc0d70b), rebuilt, GDS digest equal to its record
     - 123 at the same three joints
     - 12 of metal1_pin_Offgrid, inside the kit's 30 mA output cell

Each call took 9 to 11 minutes on four sides of three processes each, of which the maximal deck took most. The kit's
runner and decks are those of the kit in ``$PDK_ROOT``; nothing of them is copied.

Not met
-------

The kit's ``sg13g2_IOPadOut30mA`` holds Metal1 pin shapes off the 5 nm grid in its cells ``sg13g2_Clamp_N15N15D``
(4 markers) and ``sg13g2_Clamp_P15N15D`` (8), wherever it stands, so the check fails on every layout with such a pad.
The chip has 12: the output link's 11 pads and ``rx_active``. The shapes are the kit's own, on a pin layer, and the
design adds none. The pad's drive is not changed here, and the miss stays listed (design review K2).

Not checked: the antenna rules on the cut (the runner's ``--antenna``, which the sign-off command's own antenna check
stands for), the density rules on the cut, a corner cell in the pairs (the ring's four corners are in the ring
check), and pad cells that the chip does not use.

Sign-off
--------

``make signoff`` in a clean clone at 962c961 with an empty home laid main out from nothing and ran the sign-off
command's whole run, the own checks, the pad checks and release 1.4's rebuild. Its final DEF equals the working
tree's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 119226a (pads abutting)
     - 962c961 (fillers)
   * - Setup, slow corner
     - +1.000 ns
     - +0.814 ns
   * - Hold, worst mode and corner
     - +0.058 ns
     - +0.031 ns (shift and capture, fast)
   * - Own clock check, insertion and skew
     - 2.996 ns, 0.365 ns
     - 2.933 ns, 0.397 ns
   * - Link port registers from their mean
     - 0.410 ns
     - 0.533 ns
   * - Partial and idle load, slow
     - 48.5%, 8.5%
     - 48.3%, 8.5%
   * - Sign-off power, static drop
     - 80.6 mW, 0.54%
     - 80.7 mW, 0.54%

The whole run passed 29 checks and failed ``record`` alone, on the setup slack (0.814 against the recorded 1.000 ns,
tolerance 0.174) and the excepted endpoints (27,716 against 27,764). The record was not renewed in this change, so
the call's verdict is SIGNOFF FAIL until ``signoff run --record`` is run on this layout. Four of the call's 29 steps
failed: the whole run on the record, ``check-power`` on the partial-load miss, ``check-pad-ring`` on the kit's 12
markers, and ``release-rebuild-1.4``, whose comparison found no GDS of release 1.0 in the rebuild's folder. Releases
1.2 to 1.4 came out equal to their records there. The record was renewed, the missing file's cause found and mended,
and the call repeated in :doc:`filler_signoff`.
``check-pad-pairs`` passed in 447 s and ``check-pad-ring`` ran in 828 s beside the whole run.
