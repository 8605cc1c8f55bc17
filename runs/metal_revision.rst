Release 1.4: a metal-only revision
==================================

Release 1.4 is the first revision made in metal alone on release 1.3's base layers. Its one functional change is
IDCODE's version field, which goes from 2 to 3 (0x20C2A001 to 0x30C2A001), so that a tester and the instrument's
software can tell it from the part that shares its base layers. Nothing else in the function changes. The change
is wired from one of release 1.3's spare cells, and no cell is added, removed, moved or resized. ``rtl/``,
``constraints/``, ``flow/`` and the locked testbench stay as they are. ``eco/metal.mk`` runs the revision as make
stages from release 1.3's routed database (``build/spares/flow/final.odb``), which make rebuilds from release
1.0's through release 1.2's. The rules are in the plan (Metal revisions), the plan's review rows are M1 to M5 in
the design review, and the integration notes (Making a metal fix) say how the next fix is made.

The figures below come from the ``make signoff`` call in a clean clone at fc0d70b described in section `make
signoff`_, unless the text names another run; the working tree's call at 8c4e409 gave the same figures. The clean
clone's console log keeps each step's verdict and time but not the steps' own output, so the report lines quoted
under "Masks that change" are those of the working tree's call, and the section "Setup at the slow corner since
release 1.2" comes from ``make setup-path-compare`` in the working tree's build, which is not a step of ``make
signoff``.

The change
----------

The RTL change is ``eco/idcode.patch``, applied after release 1.2's patch on a copy of the frozen sources in
``build/metal/src``: ``IDCODE_VALUE`` in the TAP, and the expected IDCODE in the copied testbench and in the netlist
bench's JTAG tasks. The copy is synthesized with release 1.0's script, and that netlist is the equivalence reference
of the sign-off configuration. The layout's netlist is release 1.3's final netlist with the spare wired in, never a
new synthesis.

Against release 1.3's final netlist, the version field's change is one bit: bit 28 of the TAP's data register must
capture 1 under IDCODE, where it captured 0. Bit 29 already captures 1 under IDCODE through a ``nand2_1`` whose
inputs are its ``a22oi_1`` term and ``eco_net_198``, which is low in Capture-DR under IDCODE. Bit 28 captured
through an inverter of its ``a22oi_1`` (``eco_net_227``). Giving bit 28 the same ``nand2`` form adds the IDCODE
term and keeps the read-back and shift terms of its ``a22oi_1``, so bit 28 still captures value bit 24 under
CONFIG_READ with ready. ``eco/idcode_change.json`` holds the new gate, the moved pin and the five cells that it
expects to find, and the mapping stops if the netlist differs.

Mapping onto a spare
--------------------

``eco/metal_map.py`` reads the change, release 1.3's final DEF and spare list, and takes for each new gate the
nearest free spare of its type, from the groups within 250 um of the TAP's cells first. It writes the edit as pin
connections (``build/metal/flow/m_0_edit.csv``) and prints each tapped net's loads, stopping above the fanout limit
of 8:

.. code-block:: text

   metal map: 97 cells match u_core.u_tap.*, centre (1283.0, 1326.8) um, groups within 250 um: 3, 4, 41, 45
   metal map: capture_28 (sg13g2_nand2_1) on spare_3_nand2_1_3 at (1267.2, 1353.2) um, farthest connected cell 94.0 um
   metal map: eco_net_198 has 5 loads, 6 after the edit
   metal map: eco_net_227 has 1 loads, 2 after the edit
   metal map: metal_capture_28 has 0 loads, 1 after the edit
   metal map: eco_net_228 has 1 loads, 0 after the edit
   metal map: wrote 4 pin connections to build/metal/flow/m_0_edit.csv

Neither tapped net needed a spare ``buf_4``. The inverter ``eco_cell_149`` keeps its input and now drives nothing,
and it stays, as the plan's rules say.

Edit and routing
----------------

``eco/metal_edit.tcl`` applies the four connections to release 1.3's database with the layout tool's netlist
commands and lists the changed nets: ``eco_net_198``, ``eco_net_227``, ``eco_net_228``, ``metal_capture_28`` and
``spare_3_tie_2``, the tie net that held the spare's inputs. ``eco/held_route.tcl`` then routes those five alone in a
scratch session from release 1.3's DEF: every other net becomes special, with its shapes as special wires, the
global and detailed router run on the five, and ``eco/splice_def.py`` splices their wiring into the edited DEF. No
other wire can move, and no clock net is among the five.

.. code-block:: text

   Total wire length = 345 um.
   Total number of vias = 69.
   held route: 0 violations of the router's checker

The router's antenna check found no violation on the five nets. ``make metal-compare`` compares the final DEF with
release 1.3's and passes only where the nets outside the changed list, every component, pin and special net are
equal; it passed, and its probe (``make metal-compare-probe``), a copy of the final DEF with one held net moved by a
track, fails it as it should.

``doc/images/metal_revision.png`` (``make metal-image``) marks the used spare and the changed nets' wires over the
layout, with a detail around the TAP.

.. image:: ../doc/images/metal_revision.png
   :width: 600

Before the GDS, ``make metal-clock`` runs the own clock tree check on release 1.3's and on release 1.4's DEF with
each one's slow hand-off SPEF, and stops unless the insertion and skew lines are equal:

.. code-block:: text

   release 1.3: clock tree: PASS: insertion 2.986 ns, limit 3.50 ns
   clock tree: PASS: skew 0.495 ns, limit 0.60 ns
   release 1.4: clock tree: PASS: insertion 2.986 ns, limit 3.50 ns
   clock tree: PASS: skew 0.495 ns, limit 0.60 ns
   metal clock: PASS, insertion and skew equal to release 1.3's

Masks that change
-----------------

The GDS is merged and filled by the flow's scripts, as in the earlier releases. The front fill (Activ and GatPoly)
is placed outside every cell's outline and away from the top cell's own front shapes, so a change in metal alone
leaves it as it was. The metal fill is drawn again around the new wires. ``make check-base-layers``
(``scripts/base_layer_xor.py``) XORs release 1.4's GDS with release 1.3's, layer by layer, fails on any layer below
Metal1 that differs, contacts and front fill included, and on any layer that the kit's layer map does not name,
except 235/4, which two cells of the kit's SRAM macros hold and which is compared as a base layer. It passed, with
every base layer equal and ten metal and via layers changing, in the clean clone (143 s) and in the working tree's
call, whose report this table and the lines below are:

.. list-table::
   :header-rows: 1
   :widths: 16 28 20 18

   * - Layer
     - Name
     - XOR area (um²)
     - Shapes
   * - 10/0
     - Metal2
     - 15.639
     - 34
   * - 10/22
     - Metal2 fill
     - 1.000
     - 1
   * - 19/0
     - Via1
     - 0.289
     - 15
   * - 29/0
     - Via2
     - 1.222
     - 35
   * - 30/0
     - Metal3
     - 39.801
     - 24
   * - 49/0
     - Via3
     - 0.614
     - 17
   * - 50/0
     - Metal4
     - 22.823
     - 17
   * - 50/22
     - Metal4 fill
     - 38.000
     - 16
   * - 66/0
     - Via4
     - 0.686
     - 19
   * - 67/0
     - Metal5
     - 59.350
     - 7

Metal1, TopVia1, TopMetal1, TopVia2 and TopMetal2 are equal. The ten layers that differ make eight masks, Metal2
to Metal5 with their fill and Via1 to Via4, so eight of the chip's metal and via masks change. Every
difference lies within (1208.5, 1322.0) to (1338.9, 1377.7) um, around the TAP. The base layers' lines read:

.. code-block:: text

   [1/58] 1/0 Activ.drawing, base: equal, 0 texts (10.7 s)
   [2/58] 1/22 Activ.filler, base: equal, 0 texts (0.3 s)
   [3/58] 5/0 GatPoly.drawing, base: equal, 0 texts (10.5 s)
   [4/58] 5/22 GatPoly.filler, base: equal, 0 texts (0.5 s)
   [5/58] 6/0 Cont.drawing, base: equal, 0 texts (23.9 s)
   [58/58] 235/4 (not in the layer map), known, compared as base: equal, 0 texts (0.3 s)
   PASS: every base layer is equal, 10 metal or via layers changing, in 180 s

``make check-base-layers-probe`` moves one Activ fill shape (1/22) in a copy of release 1.3's GDS by 0.01 um and
runs the XOR against the original, where it must fail on 1/22 alone; it did.

Before and after
----------------

Release 1.3's figures are from its ``make signoff`` at 3bc343d (``runs/spare_cells.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3
     - Release 1.4
     - Check
   * - Setup, worst of every mode and corner
     - +1.0637 ns
     - +1.0637 ns
     - sign-off ``slack``
   * - Hold, worst of every mode and corner (fast)
     - +0.0588 ns
     - +0.0588 ns
     - sign-off ``slack``
   * - Hand-off read-back at slow, func: setup, hold
     - +1.047 ns, +0.185 ns
     - +1.047 ns, +0.185 ns
     - own read-back
   * - Clock insertion from the pad, slow
     - 2.986 ns
     - 2.986 ns
     - own clock tree check
   * - Clock skew over 5,370 sinks
     - 0.495 ns
     - 0.495 ns
     - own clock tree check
   * - Flops behind clock gates
     - 97.1% (5,998 of 6,179)
     - 97.1% (5,998 of 6,179)
     - own gated-flop check
   * - Idle / full load, slow, typical, fast
     - 9.9%, 9.4%, 9.1%
     - 9.9%, 9.4%, 9.1%
     - own power check
   * - Partial / full load, slow, typical, fast
     - 49.8%, 49.6%, 49.4%
     - 49.8% (23.756 of 47.721 mW), 49.6%, 49.4%
     - own power check, against 45%
   * - Leakage, typical
     - 0.0107 mW
     - 0.0107 mW
     - sign-off ``power``
   * - Power with the pads, typical
     - 71.514 mW
     - 71.515 mW
     - sign-off ``power``
   * - Cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0
     - sign-off ``frozen``, ``goals``
   * - Nets rerouted
     - 
     - 5 (the goal is exactly 5)
     - sign-off ``goals``
   * - DRC, LVS
     - 0 markers, clean
     - 0 markers, 20 of 20 items
     - sign-off ``drc``, ``lvs``
   * - Equivalence
     - proved against release 1.2's RTL
     - proved equal to the patched RTL by the own proof (``make metal-equivalence``); the command's ``equiv``
       proves it equal to the patched copy's synthesis, and its ``rtl`` check passes with 305 of 20,996 compare
       points resting on 64 random runs of 20,000 cycles rather than a proof
     - own proof, sign-off ``equiv``, ``rtl``

The sign-off command's ``clocks`` check reads the link port registers 0.581 ns from their mean at slow (``rise_q[23]``),
0.367 ns at typical and 0.265 ns at fast, against its window of 0.6 ns for a design with macros. Release 1.0's first
routed layout read 0.579 ns at slow (``runs/clock_trees.rst``), and the metal change moves no clock wire. The plan's
aim of 300 ps is met at fast alone, which the README lists as a known limit.

The idle and partial-load ratios lie within 0.04 point of release 1.3's figures at every corner
(``make check-power-change``, which fails a ratio more than 0.1 point away and is seen to fail on a reference 0.2
points off). The check types in release 1.3's figures to one decimal, as its record gives them, so it resolves about
0.05 point. At slow, where release 1.3's record has the milliwatts, the partial load went from 23.755 to 23.756 mW. The partial load still misses 45%, as in every release, and stays in ``signoff/pending``.

Spare list and reach
--------------------

``make metal-spare-list`` writes release 1.4's spare list, ``build/metal/handoff/paut_chip_spares.csv``, which marks
``spare_3_nand2_1_3`` as used with the net that it drives, ``metal_capture_28``, and checks every other spare's
inputs on their ties. ``make check-spare-reach-metal`` counts only free spares and reports each type against
250 um beside release 1.3's figure:

.. code-block:: text

   spare reach: 31698 logic cells, 56 spare groups
   spare reach: 1567 free spares counted, 1 used spare counted as logic (spare_3_nand2_1_3)
   spare reach: PASS: nand2_1: worst 215.3 um (before 215.3 um), from _19499_ to group 15
   spare reach: PASS: inv_4: worst 238.9 um (before 238.9 um), from hold11497 to group 14
   spare reach: 14 of 14 types within 250 um of every logic cell, counting free spares only

Every type keeps release 1.3's worst distance, because group 3's other two ``nand2_1`` are nearer to every cell
that the used one served. No type is left beyond 250 um. ``make check-spare-probe-metal`` sees the reach fail
without group 30's free ``buf_4`` (264.7 um) and with that spare's input moved onto a logic net, and the list fail on
that spare used but not in the edit and on an edit that names it while the layout leaves it on its ties.

Setup at the slow corner since release 1.2
------------------------------------------

The hand-off read-back of release 1.3 read 10 ps less setup at slow in functional mode than release 1.2's (+1.047
against +1.057 ns, design review G3). ``make setup-path-compare`` reads each release's slow hand-off views in the
timer and reports the worst path of each group. The worst core path (``clk``) is the same in both, at +1.0636 and
+1.0637 ns; the one that moved is the ``link_clk`` path from ``link_data[7]`` into the link receiver's rising capture
register ``u_core.u_link_rx.u_capture.rise_q[7]``, launched on the falling edge:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - Release 1.3
     - Release 1.4
   * - Slack of the ``link_data[7]`` path
     - +1.0570 ns
     - +1.0466 ns
     - +1.0466 ns
   * - Load of the pad ``u_pad_link_data_7`` (its net and the hold buffer's pin)
     - 20.6 fF
     - 24.5 fF
     - 24.5 fF
   * - The net ``_00532_`` in the slow SPEF, total and coupled
     - 19.1 fF, 3.2 fF
     - 23.0 fF, 7.8 fF
     - 23.0 fF, 7.8 fF

The pad's net ``_00532_`` (pad output to ``hold10427``) was not rerouted by the spares. Release 1.3's tie net
``spare_29_tie_4`` and the net of the spare flop ``spare_29_sdfrbpq_1_2`` were routed beside it and couple 3.4 fF
and 1.1 fF to it, so the pad drives 3.9 fF more and is 7.2 ps slower, and the hold buffer after it 3.4 ps slower
for the slower edge. The data arrives 10.8 ps later in all, and the slack is 10.4 ps less, since the clock
arrives 0.4 ps later too. Hold on the same path improves by less than 1 ps. Nothing is changed, because the slack is
above 1 ns and the base layers are kept.

make signoff
------------

``make signoff`` rebuilds release 1.0's layout from nothing, release 1.2's ECO, release 1.3's spares and release
1.4 on them, compares releases 1.0 to 1.3 with their recorded digests (``runs/release_digests.csv``), then runs the
sign-off command's whole run and release run on ``signoff/paut_chip_metal.toml`` side by side, beside the own steps
on release 1.4's layout one after another. Each step runs under ``scripts/peak_memory.py``, which samples the
proportional set size of the step's processes every second and writes the peak beside the step's log. Release
1.3's two sign-off steps had been killed out of memory when a second call ran beside theirs, and
``SIGNOFF_RELEASES=all``, which started the sign-off runs of three releases at once, had never ended (design review
G2). ``SIGNOFF_RELEASES`` is gone: an earlier release's sign-off is repeated by ``make signoff`` in a clone of that
release's commit. ``SIGNOFF_JOBS`` caps the sign-off runs at once.

Working tree
~~~~~~~~~~~~

The first call ran on the working tree at 8c4e409, in the build that had made release 1.4 before, with
``SIGNOFF_JOBS=2`` and ``SIGNOFF_ARGS=--record``, so that the whole run wrote release 1.4's rows into
``runs/signoff.csv``. It took 48 minutes, from the start of ``layout-rebuild`` to the end of the whole run by
their peak records. The spare flop trial's runs and the first runs of the power comparison wrote into the same
build folder during this call, so it is not a clean run of 8c4e409, and the clean clone's call below is the
release's record. Every layout came out and compared equal to its record, and every own
step passed but the power check, which failed on the partial load alone. The whole run passed. The release run
failed on its ``record`` check alone, because the whole run beside it had not yet written the rows; run again after
they were committed, it passed:

.. code-block:: text

   signoff: layout-rebuild passed in 194 s
   signoff: eco-gds passed in 175 s
   signoff: spares-gds passed in 125 s
   signoff: metal-gds passed in 178 s
   signoff: check-power FAILED in 259 s
   power ratio: FAIL: slow: partial 49.8% of full load (23.756 of 47.721 mW), limit 45%
   signoff: check-base-layers passed in 181 s
   signoff: signoff-metal-run passed in 2169 s
   SIGNOFF PASS paut_chip_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF FAIL paut_chip_metal (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   27 passed, 2 failed

   make signoff-metal-release, run again after the rows were committed:
   SIGNOFF PASS paut_chip_metal: 31 passed; not applicable: rebuilt, levels, faults

At the release run's bars, where only the testbench counts, it caught 27 of 30 mutants and 18 of 20 in control logic
and covered 99.0% of lines and 96.3% of branches, as in releases 1.2 and 1.3; the whole run, with the white-box
bench, caught 30 of 30 and 20 of 20 and covered 99.5% and 97.4%.

The power comparison with release 1.3 and the DEF comparison's probe were added to the steps after this call. Both
were run on its build (``make check-power-change CHECKS_BUILD=build/checks_metal``, ``make metal-compare-probe``)
and passed.

The peaks of the steps that matter for memory, on the 47 GB machine:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Step
     - Peak (GiB)
     - Time (s)
   * - ``layout-rebuild`` (release 1.0 from nothing)
     - 4.0
     - 194
   * - ``metal-gds``
     - 3.8
     - 178
   * - ``signoff-metal-run``, the whole run
     - 16.2
     - 2,169
   * - ``signoff-metal-release``, the release run
     - 12.6
     - 1,190
   * - ``check-base-layers``
     - 1.5
     - 181
   * - ``check-power``
     - 1.5
     - 259

The two sign-off runs together peak at no more than 28.8 GiB, and no own step reaches 2 GiB, so the default
``SIGNOFF_JOBS`` is 2. By the same peaks, a second ``make signoff`` beside the first would need more memory than
the machine has, as release 1.3's did.

Clean clone
~~~~~~~~~~~

The release's call ran in a fresh clone of fc0d70b with an empty build folder and an empty home, with the default
``SIGNOFF_JOBS`` of 2. It took 45 minutes, and it ended as release 1.4 must: both sign-off runs passed, and every own
step passed but the power check, on the partial load alone.

.. code-block:: text

   signoff: layout-rebuild passed in 150 s
   signoff: release-compare-1.0 passed in 9 s
   signoff: eco-gds passed in 142 s
   signoff: release-compare-1.2 passed in 7 s
   signoff: spares-gds passed in 108 s
   signoff: release-compare-1.3 passed in 9 s
   signoff: metal-gds passed in 216 s
   signoff: check-readback passed in 4 s
   signoff: check-power FAILED in 300 s
   power ratio: FAIL: slow: partial 49.8% of full load (23.756 of 47.721 mW), limit 45%
   signoff: check-power-change passed in 3 s
   signoff: check-base-layers passed in 143 s
   signoff: signoff-metal-run passed in 2048 s
   SIGNOFF PASS paut_chip_metal: 31 passed; not applicable: rebuilt, levels, faults
   signoff: signoff-metal-release passed in 1125 s
   SIGNOFF PASS paut_chip_metal: 31 passed; not applicable: rebuilt, levels, faults
   signoff: failed steps: metal/check-power
   31 passed, 1 failed
   signoff: metal/signoff-metal-run               15.569 GiB after  1080 s of  2048 s
   signoff: metal/signoff-metal-release           12.713 GiB after   668 s of  1125 s

An earlier call in a fresh clone of the same commit, placed where the sign-off command finds no locked reference
beside the project, gave the same results with the lock check not applicable; the call above was made beside it so
that the lock is compared, and it passed. Release 1.4's final DEF came out byte for byte as in the working tree's
build, and its GDS equal once the writer's timestamps are cleared (``scripts/gds_digest.py``). Both digests, taken
from the clean clone's build, are recorded in ``runs/release_digests.csv``, where ``make release-compare-1.4`` reads
them. That target was added after the call, so the call itself did not compare release 1.4 with a record; the
repeat below did.

Repeat at 49947b1
~~~~~~~~~~~~~~~~~

``make signoff`` was run once more in a fresh clone of 49947b1, after the records and notes were corrected and the
clock check's reference extraction was named ``METAL_START_SPEF``, with an empty build folder and an empty home,
followed by ``make release-compare-1.4`` in the same build. It took 41 minutes and gave the release's results again:
releases 1.0 to 1.3 equal to their records, SIGNOFF PASS for the whole run and the release run with the lock
compared (``0 of 34 locked files are missing or changed``), and every own step passing but the partial load, at the
same 49.8%, 49.6% and 49.4%. The whole run peaked at 15.2 GiB and the release run at 12.2 GiB. Release 1.4's rebuilt
final DEF and GDS then compared equal to the digests recorded from the release's clean clone:

.. code-block:: text

   signoff: failed steps: metal/check-power
   31 passed, 1 failed
   release compare: PASS: release 1.4 def build/metal/flow/final.def: a2abe6a8b47c3888, recorded a2abe6a8b47c3888
   release compare: PASS: release 1.4 gds build/metal/flow/paut_chip.gds: 60304ceacdac84b2, recorded 60304ceacdac84b2

What failed on the way
----------------------

- The layout tool's Tcl has no ``csv`` package, so ``eco/metal_edit.tcl`` splits the edit's rows itself.
- Writing the DEF from the scratch session with the held nets' special wires in it failed (ODB-0465), so those
  wires are removed again before the DEF is written, and only the changed nets' wiring is taken from it.
- A DEF read marks ``IOVDD`` and ``IOVSS`` special, so a final DEF written from the read database differed from
  release 1.3's in two nets that nobody had changed. The final DEF is therefore the spliced DEF itself, and the
  final database is read from it.
- The hand-off views were first written with the flow's view script, which stops on the tie-held spare clock pins;
  they are now written with release 1.3's view and constraint scripts, as for release 1.3.
- A rule for release 1.4's slow SPEF that called the flow's own rule in a sub-make called itself again, until the
  rule was kept out of the sub-make.
- The power comparison with release 1.3 first named the typical corner ``typ``, which the power check's table calls
  ``typical``, and failed for want of that corner's figures; it was corrected and passed.
- A build from nothing stopped at the clock check before the GDS, which reads release 1.3's slow SPEF, because
  nothing had extracted release 1.3 at that point. The SPEF now has its own rule.
- The XOR failed first on layer 235/4, which the kit's layer map does not name. It is compared as a base layer, and
  it is equal.

Not checked
-----------

- The front fill's equality rests on the XOR of this one change. A metal fix whose new via or wire cell carries a
  name that the fill script does not take for a via could change the outlines that the front fill avoids; the XOR
  would then fail.
- Glitch power is left out of the power figures, as in every release, because the activity comes from a simulation
  without cell delays.
- The path named under G3 was compared at the slow corner in functional mode. Other modes and corners were not
  compared between releases.
- The sign-off command's release run counts only the testbench for its mutant and coverage bars, as in every
  release.
- The spare flop trial is outside the release. Its own record lists what it left unchecked.
