Spare flop trial: a register clocked in metal alone
===================================================

Release 1.3 ties the clock, reset and scan pins of every spare flop, so a metal-only fix that needs a register has
no source unless a spare flop can be clocked by new metal. This trial wires one spare flop near the TAP's core-side
logic in two ways, each in a scratch build outside the release, with release 1.4's held-net routing on release
1.3's routed database. The answer is yes, by either way. A leaf of ``clk``'s tree that only buffers lie above is the
simpler way, and it exists near 22 of the 56 spare groups. The group's spare clock gate on a tree node one gate
delay ahead of the leaves serves 32 groups, and together the two ways reach 35 groups. The other 21 groups,
most of them in the east half of the die and along its north edge, have neither within 150 um.

The trial is not part of the release. ``make signoff`` and CI do not reach it, and release 1.4's files
(``eco/metal*.mk``, ``signoff/paut_chip_metal*.toml``) are untouched. You run it with ``make spare-flop-trial``
(choice, both routes, both extractions, measurement, fit, netlist bench, frozen check) and its probe with
``make spare-flop-trial-probe``. The plan's rules for a metal fix are in its section "Metal revisions", and the
review rows that set the trial's clock and measurement are M1 to M5 in the design review.

Every figure below comes from one ``make spare-flop-trial`` at f83e08f, from empty trial folders, over release
1.3's build as rebuilt from its commits (``spares-handoff`` done). The probe figures come from ``make
spare-flop-trial-probe``, and the check of the fit from the command in section `Where each way fits`_, both at the
same commit. These runs repeated an earlier one at 6904072 with the same reports, and the run times quoted in the
frozen check's lines and under `Commands run`_ are that earlier run's. At f83e08f the two frozen checks took 54
and 48 s, and the check at group 16 about 3 minutes.

The two ways
------------

``eco/spare_flop_trial.tcl`` reads release 1.3's layout with its hand-off parasitics. It finds the 38 registers on
``clk`` that take data from the TAP within four gates, and orders the spare groups by their distance from those
registers. For the leaf way it takes the nearest group within 100 um that has a leaf within 150 um with 7 loads or
fewer, reached from the pad through buffers alone. For the gate way it takes the nearest group whose ``slgcp_1``
has a node within 150 um with room for a load, where the node's arrival plus the median gate delay (0.180 ns over
164 gates) lands at least 0.05 ns inside the sinks' spread, nearest its middle, as release 1.3's node search did.
A node is a tree net that drives no register itself, such as one of the tree builder's leaf nets that feed the
design's clock gates. Leaves are never taken for the gate. Only 12 of the tree's leaves have no clock gate above
them, since most flops sit behind the design's clock gates.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Item
     - Leaf way (``eco/spare_flop_trial.csv``)
     - Gate way (``eco/spare_flop_trial_gate.csv``)
   * - Spares
     - ``spare_2_sdfrbpq_1_1``, ``spare_2_inv_1_2``, ``spare_2_nand2_1_1``, 10.9 um from the core side
     - ``spare_4_slgcp_1_1``, ``spare_4_inv_4_1`` (enable), ``spare_4_sdfrbpq_1_1``, ``spare_4_inv_1_1``,
       ``spare_4_nand2_1_1``, 20.8 um from the core side
   * - Clock
     - CLK on the leaf ``clknet_leaf_29__00504_`` (4 loads before, 45 um away)
     - gate CLK on the node ``clknet_7_3__f__00504_`` (4 loads before, 38 um away), GATE from the inverter whose
       input stays on its tie-low cell, flop CLK on GCLK
   * - Reset
     - RESET_B on ``net5793`` of the core reset tree (6 loads before)
     - RESET_B on ``net5171`` (6 loads before)
   * - Data
     - Q through the inverter back to D, and into the nand2's input A
     - the same
   * - Scan pins
     - SCD and SCE stay on their tie
     - SCD and SCE of the flop and SCE of the gate stay on their tie
   * - Changed nets
     - 7 (leaf, reset node, Q, D, three tie nets that lose a load)
     - 9 (the same with the gate's enable and its output)

``spare_2_inv_1_1`` and ``spare_4_inv_1_2`` are left out by the choice (``TRIAL_EXCLUDE``), because the router found
no access to their output pins (DRT-0073) under a neighbour's wire.

Routing
-------

Each edit goes through release 1.4's own stages (``eco/metal_edit.tcl``, ``eco/held_route.tcl``,
``eco/splice_def.py``, ``eco/metal_final.tcl``) into ``build/trial`` and ``build/trial_gate``. Every other net is
held as special wires, so only the changed nets are routed.

.. code-block:: text

   held route: 34060 nets held with 576694 shapes, 7 nets to route
   held route: 0 violations of the router's checker
   compare: PASS, only the 7 changed nets differ from build/spares/flow/final.def
   held route: 34060 nets held with 576692 shapes, 9 nets to route
   compare: PASS, only the 9 changed nets differ from build/spares/flow/final.def

Both final stages report 0 router violations, an empty antenna report, and setup WNS +1.097 ns and hold WNS
+0.053 ns on the flow's own extraction, the same as release 1.4's metal stages on that extraction.

Measurement
-----------

``eco/spare_flop_trial_measure.tcl`` reads one layout with its own hand-off extraction at the slow and fast
corners in one session (functional constraints, 5% OCV). It walks the tree from the pad as the clock tree check
does and collects every sink, SRAM clock pins included and spares apart, and it stops unless there are exactly
release 1.3's 5,370. It then times the flop against them. Release 1.3 is measured the same way on its own
extraction, with the same nets. The measurement fails on a tapped or reset net over 8 loads, on skew over 0.6 ns
with the flop counted, on the flop's insertion over 3.5 ns and on any negative slack on the toggle path, at the
flop's reset pin or at the registers that share the changed nets.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (slow corner unless stated)
     - Release 1.3
     - Leaf way
     - Gate way
   * - Sinks, earliest to latest (ns)
     - 5,370, 2.491 to 2.986
     - 5,370, 2.491 to 2.986
     - 5,370, 2.491 to 2.986
   * - Skew with the flop (ns)
     - 0.495 (flop not clocked)
     - 0.495
     - 0.495
   * - Flop clock arrival (ns)
     - none, pin tied
     - 2.731
     - 2.732
   * - Flop's offset from the tapped net in release 1.3 (ns)
     -
     - +0.024 from the leaf's latest sink (2.707)
     - +0.278 from the node's driver (2.454)
   * - Gate delay, CLK to GCLK (ns)
     -
     -
     - 0.221 (2.510 to 2.731)
   * - Tapped net loads, slowest transition (ns)
     - leaf 4, 0.092; node 4, 0.163
     - 5, 0.124
     - 5, 0.205
   * - Reset net loads, slowest transition (ns)
     - 6, 0.261; 6, 0.283
     - 7, 0.319
     - 7, 0.325
   * - Flop's early arrival at fast among the sinks' (ns), sinks clocked before it
     -
     - 0.994 in 0.904 to 1.088, 2,723
     - 0.995 in 0.904 to 1.088, 2,793
   * - Toggle path setup slack, slow and fast (ns)
     -
     - +7.371, +8.042
     - +7.642, +8.123
   * - Toggle path hold slack, slow and fast (ns)
     -
     - +0.831, +0.280
     - +0.582, +0.204
   * - Reset recovery at slow, removal at fast (ns)
     -
     - +5.405, +0.858
     - +3.640, +1.447
   * - Other registers on the leaf, worst setup and hold (ns)
     - +7.595, +0.177
     - +7.574, +0.179
     - no register on the node
   * - Sinks moved against release 1.3 by 1 ps, 5 ps, 20 ps
     -
     - 90, 44, 4
     - 149, 19, 16

.. code-block:: text

   trial measure: leaf: spare_2_sdfrbpq_1_1 clocked at 2.731 ns, sinks with it from 2.491 to 2.986 ns
   trial measure: leaf: PASS: skew with the flop 0.495 ns, limit 0.60 ns
   trial measure: leaf: PASS: the flop's insertion 2.731 ns, limit 3.50 ns
   trial measure: leaf: PASS: toggle path hold slack at fast 0.280 ns
   trial measure: gate: spare_4_slgcp_1_1 takes the clock at 2.510 ns and gives it at 2.731 ns
   trial measure: gate: PASS: skew with the flop 0.495 ns, limit 0.60 ns
   trial measure: gate: PASS: toggle path hold slack at fast 0.204 ns
   trial fit: gate way: of 5370 sinks 149 moved by 1 ps or more, 19 by 5 ps, 16 by 20 ps
   trial fit:   clknet_leaf_29__00504_: 4 sinks, the most +0.056 ns

The leaf way moves only the leaf's own four sinks noticeably (at most +0.028 ns), since the leaf is routed again
with one more load. The sinks of ``clknet_leaf_0__00502_`` to ``clknet_leaf_3__00502_`` also move by up to 13 ps,
which is the coupling of the new wires on the re-extraction. The gate way loads a node that feeds four leaves, so
it moves 16 sinks below it by 20 to 56 ps. Neither moves the earliest or latest sink, so the skew stays 0.495 ns.
The choice expected the gated flop at 2.634 ns. It arrives 0.098 ns later, because the loaded node is 0.022 ns
slower and the spare ``slgcp_1`` with one load takes 0.221 ns against the design's median of 0.180 ns.

Where each way fits
-------------------

With the latest sink at 2.986 ns and the earliest at 2.491 ns, a new flop keeps the skew within 0.6 ns while it
arrives from 2.386 to 3.091 ns. ``eco/spare_flop_trial_fit.py`` subtracts each way's measured offset and gives the
window on the tapped net's arrival in release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Way
     - Tapped net arrival that fits the 0.6 ns skew
     - Nets in release 1.3 that qualify
   * - Leaf
     - latest sink of the leaf from 2.362 to 3.067 ns
     - 10 of the 12 buffer-only leaves (2.633 to 2.812 ns), the other two have 8 loads
   * - Gate
     - node driver from 2.108 to 2.813 ns
     - 11 nodes with room (2.144 to 2.566 ns)

Every buffer-only leaf lies inside its window, so the leaf way is bounded by reach and room, not by skew. For the
gate way the skew rules out the 27 buffer-only nodes that arrive before 2.108 ns, upstream in the trunk, and leaves
the 11 later ones. On the late side the gated flop lands 0.278 ns after its net, and only 0.105 ns lies above the
latest sink within the 0.6 ns, so a gate on any net later than 2.813 ns breaks the skew. Leaves arrive up to
2.986 ns, which is why the plan never hangs the gate on a leaf.

The map below gives each group's nearest qualifying net within 150 um, in 320 um squares of the 2,560 um die,
north up (B both ways, L leaf way alone, G gate way alone, o neither, . no group).

.. code-block:: text

   trial fit: of 56 groups, 19 fit both ways, 3 the leaf way alone, 13 the gate way alone, 21 neither
   trial fit:   . . . . . . . .
   trial fit:   . o . o o . o .
   trial fit:   . G G G G B . .
   trial fit:   . B . B B o o .
   trial fit:   . . B B o . o .
   trial fit:   . B B B B G o .
   trial fit:   . B B L o o o .
   trial fit:   . . . . . . . .

The fit assumes that a flop on another leaf or behind another node lands at the offset measured on groups 2 and 4.
To test it, both ways were routed and measured once more at group 16, 892 um from the TAP in the northeast,
beside two of the latest buffer-only leaves:

.. code-block:: text

   make spare-flop-trial-measure TRIAL_BUILD=build/trial_far TRIAL_GATE_BUILD=build/trial_far_gate \
     TRIAL_EDIT=build/trial_far/leaf.csv TRIAL_GATE_EDIT=build/trial_far/gate.csv TRIAL_GROUPS=16 TRIAL_NEAR=3000

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 16 18

   * - Way
     - Tapped net in release 1.3
     - Predicted flop (ns)
     - Measured flop (ns)
     - Skew with it (ns)
   * - Leaf
     - ``clknet_leaf_31__00504_``, latest sink 2.803 ns
     - 2.827
     - 2.836
     - 0.495
   * - Gate
     - ``clknet_8_0__f__00504_``, driver 2.566 ns
     - 2.844
     - 2.860
     - 0.498

The offsets came out 9 ps and 16 ps larger than at groups 2 and 4, so the windows above hold to about 0.02 ns. The
gate way at group 16 moved 651 sinks by 1 ps or more and the earliest sink by 3 ps earlier, hence the skew of
0.498 ns. Setup, hold and reset slacks at group 16 were all positive, the least a hold slack of +0.210 ns at fast.

Simulation
----------

``eco/spare_flop_trial_tb.sv`` runs each way's final netlist from X with the kit's cell models. It holds ``rst_n``
low for six cycles, releases it, asserts it again mid-cycle after 120 cycles and releases it once more. At every
falling edge of ``clk`` it checks that the flop's RESET_B follows the core reset, that Q is 0 while the flop is held,
and that Q is the complement of its last value on every edge after the release.

.. code-block:: text

   trial bench: spare_2_sdfrbpq_1_1 in build/trial/flow/final.v
   spare flop trial: 15 cycles held in reset, 2 releases, 235 toggles, 0 errors
   SPARE FLOP TRIAL PASS
   trial bench: spare_4_sdfrbpq_1_1 in build/trial_gate/flow/final.v
   spare flop trial: 15 cycles held in reset, 2 releases, 235 toggles, 0 errors
   SPARE FLOP TRIAL PASS

Frozen check
------------

Each way has its own configuration, ``signoff/paut_chip_trial.toml`` for the leaf way and
``signoff/paut_chip_trial_gate.toml`` for the gate way, with their shared settings in
``signoff/paut_chip_trial.common.toml``. Both start from release 1.3's final DEF and keep ``base_layers``,
``clock_tree``, ``ports``, ``pins``, ``pin_order`` and ``outline``. Under ``except`` each lists exactly the spares
whose clock pin it connects to the tree, by instance, since the check names a changed sink so. The leaf way lists
``spare_2_sdfrbpq_1_1``, and the gate way lists ``spare_4_slgcp_1_1`` and ``spare_4_sdfrbpq_1_1``. Without the
except the gate way's layout failed ``clock_tree`` with exactly those two, while ``base_layers`` passed:

.. code-block:: text

   fail clock_tree: 2 changes: spare_4_sdfrbpq_1_1 (was on spare_4_tielo_4.L_LO, is on spare_4_slgcp_1_1.GCLK),
     spare_4_slgcp_1_1 (was on spare_4_tielo_1.L_LO at 1228.8 1258.74 MX, is sg13g2_slgcp_1 on
     clkbuf_7_3__f__00504_.X at 1228.8 1258.74 MX)

With the except both pass:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 50 s
           pass base_layers: 0 changes
           pass clock_tree: 0 changes
           pass listed: 0 frozen.except names that match no change
           note: clock_tree: frozen.except allows 1 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=7
   PASS  frozen       7 of 7 items passed, 51 s
           note: clock_tree: frozen.except allows 2 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=9

Probes
------

``make spare-flop-trial-probe`` runs the bench on release 1.3's netlist, where the same flop's clock, reset and data
are tied, and the leaf way's measurement at a skew limit of 0.4 ns and at a load limit of 4. All three must fail,
and did.

.. code-block:: text

   spare flop trial: 252 cycles held in reset, 0 releases, 0 toggles, 233 errors
   trial probe: PASS: the bench fails on release 1.3's tied flop
   trial measure: probe/leaf: FAIL: skew with the flop 0.495 ns, limit 0.40 ns
   trial probe: PASS: the skew verdict fails at a limit of 0.4 ns
   trial measure: probe/leaf_loads: FAIL: clknet_leaf_29__00504_ has 5 loads, over the limit of 4
   trial probe: PASS: the load verdict fails at a limit of 4

Commands run
------------

.. code-block:: text

   make spare-flop-trial           # 5 min 28 s, 1.1 GB at most, 4 threads (the run at 6904072)
   make spare-flop-trial-probe     # 44 s
   make spare-flop-trial-measure TRIAL_BUILD=build/trial_far ... TRIAL_GROUPS=16 TRIAL_NEAR=3000   # 2 min 19 s

``make spare-flop-trial`` runs the two frozen checks itself, as its last step (``spare-flop-trial-frozen``):

.. code-block:: text

   signoff run signoff/paut_chip_trial.toml --only frozen -v --out build/signoff_trial/leaf
   signoff run signoff/paut_chip_trial_gate.toml --only frozen -v --out build/signoff_trial/gate

The run without the except used a scratch copy of the gate way's configuration outside the repository, with the
same ``--only frozen``.

What failed on the way
----------------------

- The router found no access to the outputs of ``spare_2_inv_1_1`` and ``spare_4_inv_1_2`` (DRT-0073), so the choice
  skips them.
- The first draft of the leaf way's configuration listed the pin ``spare_2_sdfrbpq_1_1/CLK`` under ``except``. The
  check reports a changed sink by its instance, so both configurations now name instances.
- The fit at first reused one name for the tree and for the sink table, and judged both ways by the leaf way's
  window. Both were mended before the run above.

What was not checked
--------------------

- No GDS was made for either way, so DRC, LVS, antennas on the GDS, the base-layer XOR and fill were not run. The
  router's checker and its antenna check are clean.
- No sign-off run beyond ``--only frozen``. The goals check was not run, and ``nets_rerouted`` was read from the
  frozen check's figures, which equal the goals' 7 and 9. The command's slack, electrical, equivalence, crossings and
  power checks were not run on the trial.
- Timing covers the functional mode alone. Shift, capture and MBIST were not timed.
- A real fix would take data from other registers into the new flop, and hold on such a path was not timed. At the
  fast corner the flop is clocked 0.090 ns after the earliest sink at groups 2 and 4 and 0.127 to 0.129 ns after it
  at group 16, so a path from a register on an early leaf needs that much data delay beyond the hold time and the
  uncertainty.
- The clock power of the added flop and gate was not measured.
- The fit's windows for the other 53 groups rest on the measured offsets, checked at one more group, not on routed
  layouts of their own.
- The bench checks only the trial flop. It was seen to fail on a flop whose clock, reset and data are all tied, not
  on one with only its data or only its clock missing.
