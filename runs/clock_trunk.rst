Core clock trunk against the tree builder's tree
================================================

The plan drew the core clock as a trunk from the clock pad on the southwest corner towards the delay block and the
northeast block, with each unit's root clock gate beside its unit. The layout had instead taken one tree from the
tree builder over every sink, with the root gates wherever placement left them. The clock enters at the corner
farthest from the delay lanes, so the plan's structure was built and compared with the present tree before either
was kept.

What was built
--------------

``flow/clock_roots.tcl`` runs in the clock tree stage ahead of the tree builder when ``CLOCK_STRUCTURE`` is ``gates``
or ``trunk``. It finds the core clock's root net behind the clock pad and the 117 loads on it, of which 56 are clock
gates: ``u_lane_gate`` of each delay lane, ``u_line_gate`` of each line MAC, and the top gates of the other units
(crossbar, configuration, law banks, trackers, packer, output link and buffer, shot control, MBIST, link assembly
and the SRAM read gates). Each root gate is placed at the centroid of the flop and SRAM clock pins behind it, through
the gates below it, and legalized. Placement had left them 255 um from there on average, the lane gates on the side
of their lanes that faces the pad and the delay stage's copy gates up to 400 um away.

With ``trunk``, the script also finds the centroids of the delay block (``u_core.u_delay.*``, at 1,417 and 1,492 um)
and of the northeast block (``u_core.u_link_rx.*`` and ``u_core.u_xbar.*``, at 1,250 and 1,807 um), and lays a chain
of ``sg13g2_buf_16`` from the core corner beside the pad to the delay block and on to the northeast block, one
station every ``CLOCK_TRUNK_STEP`` (1,200 um) at most, under a rule of double width and spacing. Each root load is
driven from a tap buffer at its nearest station, and the trunk and taps are kept as built, so the tree builder
balances everything behind them. Steps of 300 to 2,500 um were tried at the clock tree stage, and 1,200 um gave the
earliest clock (2.59 to 2.85 ns on the flow's estimates, against 2.99 to 3.24 ns at 400 um).

A first version handed the tree builder the tap nets and every gated net with ``-clk_nets``. Each net was then
balanced on its own, and the core clock's registers spread from 1.76 to 3.87 ns on the flow's estimates, so that
version was dropped.

The three structures were built from the same commit (722746e) into folders of their own, with ``CLOCK_STRUCTURE``
given on make's command line, from one synthesis and one placement (the detailed placement's DEF is the same file
in all three). The present tree rebuilt the signed-off figures exactly: 3.048 ns and 0.425 ns in the clock check,
and an idle power of 4.990 mW.

Results
-------

The own clock check (``make check-clock-tree``) ran on the DEF of the capture hold stage (4_4) with placement
estimates, and on the final DEF with the slow-corner SPEF of the hand-off. The own power check (``make
check-power``) ran on the 4_4 netlist and DEF with placement estimates, and on the final netlist with the typical
SPEF, at the typical corner. Clock power is the Clock group of the power report. Clock buffers are the tree
builder's buffers with the trunk, tap, link delay and link leaf cells. Timing is the flow's own, at the slow corner
for setup and both corners for hold.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Present tree (``tree``)
     - Root gates at sinks (``gates``)
     - Trunk and root gates (``trunk``)
   * - Core clock registers, clock tree stage, flow's estimates
     - 2.369 to 2.761 ns
     - 2.240 to 2.595 ns
     - 2.589 to 2.854 ns
   * - Insertion and skew, own check, 4_4
     - 1.892 and 0.530 ns
     - 1.849 and 0.433 ns
     - 2.440 and 0.703 ns (FAIL)
   * - Insertion and skew, own check, final, extracted
     - 3.048 and 0.425 ns
     - 2.858 and 0.459 ns
     - 3.242 and 0.434 ns
   * - Clock power, idle and partial, 4_4
     - 1.11 and 2.75 mW
     - 1.23 and 2.81 mW
     - 1.48 and 3.12 mW
   * - Clock buffer power, idle and partial, 4_4
     - 0.970 and 2.496 mW
     - 1.087 and 2.557 mW
     - 1.344 and 2.868 mW
   * - Clock power, idle and partial, final
     - 1.80 and 4.16 mW
     - 1.89 and 4.18 mW
     - not run
   * - Idle and partial over full load, 4_4
     - 10.4% and 50.9%
     - 10.7% and 51.0%
     - 11.3% and 51.3%
   * - Idle and partial over full load, final
     - 11.8% and 51.9%
     - 12.0% and 51.9%
     - not run
   * - Setup and hold WNS after the functional repair (4_2)
     - +1.097 and +0.035 ns
     - +1.063 and +0.038 ns
     - +0.942 and +0.037 ns
   * - Setup and hold WNS, final
     - +1.046 and +0.083 ns
     - +1.017 and +0.083 ns
     - +0.904 and +0.025 ns
   * - Clock buffers and hold buffers, 4_4
     - 1,318 and 1,226
     - 1,333 and 1,232
     - 1,385 and 1,442

.. code-block:: text

   present tree, final:
   clock tree: earliest 2.623 ns at u_core.u_law.u_element_ram.u_macro/A_CLK (sram)
   clock tree: latest   3.048 ns at u_core.u_delay.g_lane[3].u_lane.read_address_q[3]$_DFF_PN0_/CLK (flop)
   clock tree: 144 clock gates from 1.344 ns at u_core.u_delay.g_lane[3].u_lane.u_lane_gate.u_cell/CLK to 2.564 ns, not counted in the skew
   root gates at sinks, final:
   clock tree: earliest 2.399 ns at u_core.u_delay.g_lane[0].u_lane.u_ram.u_macro/A_BIST_CLK (sram)
   clock tree: latest   2.858 ns at u_core.u_delay.g_lane[3].u_lane.read_address_q[3]$_DFF_PN0_/CLK (flop)
   trunk, 4_4:
   clock tree: earliest 1.737 ns at u_core.u_delay.g_lane[0].u_lane.u_ram.bist_fail_q$_DFFE_PN0P_/CLK (flop)
   clock tree: latest   2.440 ns at u_core.u_shot.u_trigger_sync.sync_q$_DFF_PN0_/CLK (flop)
   clock tree: FAIL: skew 0.703 ns, limit 0.60 ns

Why the trunk lost
------------------

The crossing is not what sets the insertion. In the present tree the clock reaches the first delay lane's gate
1.19 ns after the pad, and the lane's 398 registers and its SRAM take another 1.70 ns behind the gate. A station of
the trunk cost 0.16 to 0.18 ns on the flow's estimates, and its tap at the delay block switched 1.36 ns after the
pad, while the tree builder's own top levels reached the moved lane gates in 1.12 to 1.32 ns. The taps then added a
level ahead of the tree. To keep the skew, the tree builder
also had to delay the tap at the core corner, whose four loads beside the pad (the trigger synchronizer among them)
it held back behind a chain of about 2.1 ns. That chain is mostly cell delay while the rest of the tree is mostly
wire, so the check's placement estimate, which takes wire values from the layers rather than from the extraction
rules, put those registers last. The chain, the trunk and the taps together cost 0.37 mW of clock power in idle,
and the functional repair met setup with 0.155 ns less and needed 216 more hold buffers.

Moving the root gates to their sinks is worth 0.19 ns of insertion on the routed chip, but each gate then lies
deeper in the die, so the ungated tree grows (15 more buffers) and runs in every cycle. That cost 0.09 mW of clock
power in idle and 0.034 ns of skew on the extracted wires, and 0.034 ns of setup slack after repair. Insertion
already meets its limit with 0.45 ns to spare, while the power budget is the one that binds, so the present tree is
kept and ``CLOCK_STRUCTURE`` stays at ``tree``. The other two structures remain selectable so that the comparison
can be made again.

Sign-off of the kept layout
---------------------------

The kept structure was built again in ``build/flow`` (the same final DEF as the present tree's build above) and
judged with ``signoff run signoff/paut_chip.toml -D flow=build/flow --only slack,clocks,electrical``. Setup and hold
slack are those of the signed-off chip, +1.152 ns and +0.076 ns, and global routing left 3 tracks of overflow. The
standard-cell area in the table of runs, 635,896 um², is counted from the final DEF with the kit's cell sizes,
fillers left out, since this partial run writes no area figure of its own.

.. code-block:: text

   PASS  slack        78 of 78 items passed, 146 s
   PASS  electrical   37 of 37 items passed, 146 s
   PASS  clocks       38 of 38 items passed, 263 s
   figures: period_ns=8.7 setup_slack_ns=1.1522 hold_slack_ns=0.075781
   SIGNOFF PARTIAL paut_chip (not signed off): 3 passed; not run: lock, design, bench, ...

Not run, and known limits
-------------------------

- The partial load fails its limit in all three structures (50.9% to 51.9% against 45%). The partial case now runs
  on the workload's window schedule, and no clock structure moves it by more than 0.4 points. It is not a finding
  of this run.
- Power of the trunk on the final layout, and the DRC, LVS, IR and power checks of the sign-off command, were not
  run for any of the three layouts.
- The power reader stopped on the idle VCD of the moved-gate layout, because a bus that changes during the run had
  a simulator identifier that begins with ``#``. The power check's filter now gives the kept variables identifiers
  of its own, and the figures of all three structures above come from that version.
- Trunk steps were compared at the clock tree stage only, on the flow's estimates.
