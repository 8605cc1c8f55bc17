Release 1.2: configuration read-back
====================================

Release 1.2 adds the read-back of the eight configuration registers through the TAP (instruction 0xA, CONFIG_READ)
and moves IDCODE to 0x20C2A001. It was made as a functional ECO on release 1.0's routed database: release 1.0's RTL,
constraints, flow and locked testbench are unchanged, the change is ``eco/readback.patch``, and ``eco/eco.mk`` runs
the ECO as make stages from ``build/flow/final.odb``. The plan's review rows E1 to E5 are in the design review.

The ECO
-------

The patched copy (``build/eco/src``) is synthesized with release 1.0's script and settings. ``eco/netlist_diff.py``
then compares its netlist with release 1.0's, register by register. Every input pin of a flop, gate, pad or SRAM is
compared as a function of the boundary outputs that drive it: on every input pattern where the cone has 16 leaves
or fewer (18,089 pins), and on 4,096 random patterns elsewhere (1,153 pins, none of them in the TAP, which the
sign-off command's equivalence check then proves). Synthesis had restructured 4,007 cones outside the change, so a
structural comparison was of no use.

.. code-block:: text

   netlist diff: 46 boundary instances added, 0 removed, 32 kept pins whose logic changed
   netlist diff: of the pins found equal, 18089 were compared on every input pattern and 1153 on 4096 random
   patterns, which the equivalence check must confirm
   netlist diff: 276 cone cells to copy; wrote build/eco/flow/e_0_patch.json

The 46 are the 34 snapshot flops (acknowledge, number, value) and the request synchronizer of
``u_core.u_readback``, the snapshot's clock gate, and in the TAP the request bit and number, the acknowledge
synchronizer, two more data register bits and the request gate. The 32 changed pins are the D inputs of the data
register's bits 0 to 31.

The stages, each saving a database:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - What it does
   * - ``e_1_edit``
     - Copies the 276 cone cells and the 46 new instances into release 1.0's final database, connects the 32
       changed pins, and removes the 102 cells left without loads (the old capture cones). Places the new cells on
       runs of fillers, the read-back unit's registers at the center of the configuration unit's cells and the
       TAP's at the TAP's, with every release 1.0 cell locked (531 fillers taken out). Takes each new input from the
       nearest node of its signal's buffer tree. Hangs the clocks (below), splices the 36 new clk flops into chain 2
       after ``u_core.u_cfg.waiting_address_q[3]``, with the synchronizer's two stages together. Repairs limits and
       timing on placement estimates, with every release 1.0 cell and net held, fills the rows again and routes the
       touched nets incrementally, globally and in detail
   * - ``e_2_func_repair``, ``e_3_shift_hold``, ``e_4_capture_hold``
     - Repair on extracted wires in functional mode, then hold in scan shift and capture, on the ECO's cells and nets
       alone, with fillers taken out around them for room and put back after, and an incremental route each
   * - ``e_9_final``, GDS
     - The final database, DEF and netlist, then the flow's GDS merge and fill

Clocks (E1)
~~~~~~~~~~~

The snapshot's gate hangs from the net that feeds the configuration unit's register gate, a node a gate and a
buffer level earlier than the leaves, and drives its 34 flops through five buffers of at most eight flops each. The
request synchronizer hangs from the nearest core clock leaf with spare fanout, the acknowledge synchronizer and the
request gate from the TAP's tree, and the two new data register bits from a new leaf buffer beside the full leaves
of the data register's gate.

make signoff
------------

``make signoff`` ran once in a fresh clone at 92d596d, with an empty build folder and an empty home. It rebuilt
release 1.0's layout from nothing in 6 minutes, then ran release 1.0's sign-off and own checks beside release
1.2's: the ECO (6 minutes to GDS), the check of the new sinks before routing, the sign-off command's whole run on
the ECO, its release run beside it, the hand-off views, the equivalence proof and the own checks on the ECO's
layout. Both sign-off runs compared their figures with ``runs/signoff.csv`` and passed the record check. DRC was the
longest check, about an hour in each run, with three runs side by side.

.. code-block:: text

   SIGNOFF PASS paut_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  rebuilt      1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 309 s
   PASS  frozen       6 of 6 items passed, 376 s
   PASS  slack        78 of 78 items passed, 560 s
   PASS  bench        17 of 17 items passed, 602 s
   PASS  gatesim      24 of 24 items passed, 956 s
   PASS  mutants      2 of 2 items passed, 1147 s
   PASS  lvs          20 of 20 items passed, 2005 s
   PASS  drc          3 of 3 items passed, 3637 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS paut_chip_eco: 32 passed; not applicable: levels, faults
   SIGNOFF PASS paut_chip_eco: 32 passed; not applicable: levels, faults        (signoff run --release)

The own steps, as ``make signoff`` printed them (release 1.0's stream, then release 1.2's):

.. code-block:: text

   signoff: layout-rebuild passed in 347 s
   signoff: signoff-run passed in 3774 s
   signoff: handoff passed in 88 s
   signoff: equivalence passed in 10 s
   signoff: check-power FAILED in 229 s
   signoff: supply-step passed in 911 s
   signoff: eco-gds passed in 378 s
   signoff: eco-clock-placed passed in 18 s
   signoff: signoff-eco-run passed in 3648 s
   signoff: eco-handoff passed in 102 s
   signoff: eco-equivalence passed in 13 s
   signoff: check-scan-shift passed in 8 s
   signoff: check-mbist passed in 14 s
   signoff: check-readback passed in 4 s
   signoff: check-power FAILED in 279 s
   signoff: check-clock-tree passed in 21 s
   signoff: signoff-eco-release passed in 2145 s
   signoff: failed steps: check-power eco/check-power
   28 passed, 2 failed
   exit 2 after 5798 s

Every own step passed on both layouts but the power check, which failed on the partial load alone in each, as
``signoff/pending`` lists, and passed idle at every corner. The other steps on the ECO's layout are the gated-flop,
reset, scan-shift (all eight chains, the 36 new flops on chain 2), memory-test, read-back, clock-tree and pin-list
checks, the split by unit and the supply step. The call took 97 minutes.

At the release run's bars, where only the testbench counts, it caught 27 of 30 mutants (90%, the bar 85%) and 18 of
20 in control logic (90%), and covered 98.98% of lines and 96.29% of branches. Outside a release the testbench and
the white-box bench caught 30 of 30 and 20 of 20.

Before and after
----------------

The figures are from ``make signoff`` in a clean clone at commit 92d596d, which rebuilt release 1.0's layout from
nothing and the ECO from it. Both final DEFs came out byte for byte as in the working tree's build, where the ECO
was tried. Release 1.0's column repeats the run at e8f1f4c (``runs/release_signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - Release 1.2 (ECO)
   * - Setup slack, worst mode and corner
     - +1.064 ns
     - +1.064 ns, the same path
   * - Hold slack, worst mode and corner
     - +0.064 ns
     - +0.058 ns (fast corner)
   * - Clock insertion, slow corner, extracted
     - 2.88 ns
     - 2.91 ns
   * - Clock skew over every flop and SRAM clock pin of ``clk``
     - 0.47 ns over 5,334
     - 0.49 ns over 5,370; the 36 new sinks at 2.632 to 2.706 ns, inside the others' 2.420 to 2.914 ns
   * - New sinks before routing, placement estimates
     -
     - 1.520 to 1.604 ns, inside the others' 1.471 to 1.799 ns (``make eco-clock-placed``)
   * - Flops behind clock gates
     - 97.1% (5,958 of 6,135)
     - 97.1% (5,998 of 6,179)
   * - Idle / full load, slow corner
     - 9.8%
     - 9.9%
   * - Partial / full load, slow, typical, fast
     - 49.7%, 49.6%, 49.4%
     - 49.8% (23.749 of 47.712 mW), 49.6%, 49.4%
   * - Sign-off command's power, typical
     - 71.45 mW
     - 71.51 mW
   * - Static drop
     - 0.46%
     - 0.46%
   * - Cell area, synthesized cells
     - 648,824 um², 24,984
     - 653,819 um², 25,248
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

The SRAM accesses of the partial and full loads are those of release 1.0 (7,056 reads and 7,296 writes of the delay
memories in the partial load, 14,128 and 14,592 in the full load), so the SRAM access energy in the sign-off
configuration stays as it was fixed at 0ce22fb.

Cells and nets
~~~~~~~~~~~~~~

The sign-off command's frozen check reads ``cells_moved`` 0, ``cells_resized`` 0, ``cells_removed`` 102 (the
excepted dead cells), ``cells_added`` 408 and ``nets_rerouted`` 846, against the goals of 0, 102, 450 and 1,000.
Ports, pins, pin order and outline are unchanged. The added cells are 44 flops (36 of them scan flops on chain 2),
2 clock gates, 6 clock buffers and 356 logic and repair cells, mostly 86 ``a22oi_1`` of the capture and snapshot
multiplexers and 86 ``buf_1``. The frozen check does not count fillers, so the except list holds only the dead
cells. The ECO took out 531 fillers where new cells went and, before each repair, those within 6 um of the ECO's
cells (782 to 1,150 a stage), and filled the rows again each time; the refill is named ``ECO_FILLER_*``.
``doc/images/eco_readback.png`` (``make eco-image``) marks the added cells and the nets whose wires differ from the
start. They lie between the configuration unit and the TAP on the west side.

.. image:: ../doc/images/eco_readback.png
   :width: 600

What failed on the way
----------------------

Each was seen in a trial ECO in the working tree, and the fix that followed is in the scripts.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Seen
     - Fix
   * - The sweep of dead cells removed the two new clock gates, whose loads were not yet connected
     - The sweep takes only release 1.0's cells
   * - With fillers cleared in a window around each new cell, legalization left three flops without a place
       (DPL-0036), since the new cells crowd where their connections meet
     - Each new cell takes the run of fillers nearest to its target that is wide enough, and only those fillers go
   * - No leaf of the data register gate's tree had spare fanout for the two new bits
     - A new leaf buffer on the nearest node of that tree with spare fanout
   * - Repair moved 73 of release 1.0's cells (``cells_moved`` 73 in the sign-off command's frozen check)
     - Every release 1.0 cell is locked through repair, which runs without cell moves and without placing the die
       again. Then 0 cells moved
   * - Hold missed by 0.039 ns at the fast corner from the configuration registers into the snapshot. The snapshot
       flops sat half way to the TAP, at the center of their connections, and their clock arrived 0.66 ns after the
       registers'
     - The read-back unit's registers are placed at the center of the configuration unit. Hold then met with
       0.053 ns or more on the ECO's extracted wires
   * - The request synchronizer hung from a net that fed only the register gate, a node ahead of the leaves. Its
       first stage was then the earliest sink at 1.880 ns, and the skew 1.031 ns
     - Only nets that feed registers count as leaves. The new sinks then arrive at 2.632 to 2.706 ns
   * - Hold repair in the later stages found no room (RSZ-9913), with every row full of locked cells and fillers
     - Fillers within 6 um of the ECO's cells are taken out before each repair, and the rows filled again after it
   * - The chain list for the scan shift check lacked the new flops, whose bus names are escaped in the list
     - The list is written with the names parsed alike
   * - A change to the layout hooks dated every stage of release 1.0 anew
     - The ECO's hook is in ``tools/eco_hooks.tcl``, apart from release 1.0's
   * - The specification's first text promised that a request met by ``rst_n`` is always answered, which the
       toggle handshake gives only when the request bit is 1; the bench's core-reset run failed on it
     - The specification states the outcome for each value of the request bit, and the run checks both
   * - The sign-off command takes at most twelve bench runs, and release 1.0 has twelve
     - The read-back sequences run inside the ``jtag_mbist`` run, each from a reset of both domains
   * - On the RTL as the mutant run reads it, the white-box gate monitor found the root gates open 24 cycles after
       the read-back windows, which the plain RTL run does not show
     - The white-box build leaves the read-back sequences out; the testbench runs them

Testbench
---------

The patch's testbench is release 1.0's with IDCODE's value changed and a block of four read-back sequences added,
written from the specification by a different author than the RTL's. The sign-off command takes at most twelve
bench runs, and release 1.0 has twelve, so the sequences run inside ``jtag_mbist`` after its memory test, each from
a reset of both domains. ``tb/netlist/readback_tb.sv`` reads the registers back on a netlist. Each new check was seen
to fail on a broken copy of the RTL, made in a scratch folder and run with the sequences one by one:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Broken copy
     - Caught by
   * - ready follows the request alone (a two-flop delay of the request bit, not the acknowledge)
     - ``config_read_core_reset``: captures in reset with the request bit at 1 read ready 1 (26 error lines)
   * - the acknowledge not reset by ``rst_n``
     - ``config_read_core_reset``, for both values of the request bit (28 error lines)
   * - the snapshot's value not cleared by ``rst_n``
     - ``config_read_core_reset``, with the request bit at 0, through the rule that a value belongs to its number
   * - the snapshot loads without the acknowledge
     - ``config_read_traffic``: a capture before a window reads a value that the register did not hold at the request
   * - the register number kept through Test-Logic-Reset
     - ``config_read_tap_reset``: the first capture after Test-Logic-Reset reads register 6
   * - GATE's two fields swapped
     - all four sequences, and ``readback_tb``
   * - BLANK read from the window's copy instead of the register
     - all four sequences, and ``readback_tb``
   * - the acknowledge through one flop
     - ``config_read``: reads at two ``tck`` cycles read ready 1 (30 error lines)

``readback_tb`` also failed on release 1.0's netlist, where 0xA selects BYPASS.

Not run, and weaknesses
-----------------------

- The partial load stays over the specification's 45%, at 49.8%, as ``signoff/pending`` lists. The ECO was not
  meant to change it.
- The read-back sequences were not in the white-box build (see above). A later run found the cause in the
  testbench and put them back (run record "Read-back sequences in the white-box build"). Read-back in scan mode, at
  clock ratios other than 8.70 ns against 50 ns, and a core reset with the clock stopped are not simulated.
- The first five broken copies in the table were run on the RTL before the TAP's request gate got its present name,
  which changes no function. The other three were run on the present RTL.
- The netlist comparison settles 1,153 pins outside the TAP by random patterns alone. The sign-off command's
  ``equiv`` check proves the ECO's final netlist equal to the patched copy's synthesized netlist, and its ``rtl``
  check and the own equivalence proof compare it with the patched RTL.
- Both releases' power checks find 70 loaded nets without parasitics in the hand-off SPEF, the nets from the chip's
  ports to their pads, which join by pin shapes alone.
- The incremental global route left 37 gcell edges over the adjusted capacity, all with free tracks, and detailed
  routing ended with no violation.
- The layout tool's own commands for small edits (``tools/README.rst``) were not tried.
