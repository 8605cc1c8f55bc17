Design review
=============

The plan was reviewed before design work by readers who had no part in it and had only the requirements and the plan.
Each finding below was shown with a failing case. Findings R1 to R14 came from the first review, and S1 to S6 from a
second reading of the plan. T1 to T8 came from a reading of the signed-off design's scripts, constraints and records,
and each was then run. T9, T10 and T12 came from a reading of that design's power and hand-off reports, and T11 from
a test written for a weakness that the verification plan listed. P1 to P5 came from a review of the power plan for
release 1.1 (record "Fourth attempt: the release 1.1 power plan, estimated"), and U1 to U12 from a reading of that
plan's estimate and of its delay lanes' change, given the requirements, the specification and the plan only. The
estimate did not reach 44.5%, so none of the plan's RTL changes was made, and the rows P2 to P5 and U9 to U12 name
the case that would cover them. E1 to E5 came from a review of the plan for release 1.2, the configuration read-back
made as an ECO on release 1.0's routed database. The review of release 1.3's plan, spare cells added to release
1.2's routed layout, numbered its findings S1 to S5; they are written 1.3-S1 to 1.3-S5 here, apart from the second
reading's S1 to S6. F1 and F2 are findings on release 1.2 that release 1.3 closes. M1 to M5 came from a review of the plan for
release 1.4, the first metal-only revision on release 1.3's base layers, and G1 to G5 are findings on release 1.3
that release 1.4 closes. D1 to D5 came from a review of the plan for release 2.0, the low-power derivative with
words of two new samples in two-port 256x32 delay memories. V1 to V8 came from the team's own review of the
derivative's specification (:doc:`derivative`), by a reader who had no part in it and had only the requirements and
that specification, and who worked cases through the new lane frame by frame. W1 to W9 were found while the
derivative's specification and layout plan were written and their cases worked. K1 and K2 came from the kit's main
and maximal rule decks run on main's pad ring, cut out of its GDS, which the sign-off command reads with every pad as
a black box. K3 came from release 1.4's rebuild inside ``make signoff``. Rows whose test is a case of the
derivative's RTL or layout name the case in the testbench, which passes on the baseline, or the run of the next
step. The table gives the fix that the specification and the RTL carry, and the test or
run that covers it. Bench runs are named by their ``+test`` plusarg. The rows of releases 1.2 to 1.4 name files and
make targets as they stand at those releases' commits, where ``make release-rebuild-N`` builds them.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The link FIFO carried 80 data bits and lost ``link_ctl``. A window opened on the second beat of a frame paired
       beats of two frames for the whole window, and a packet's end could not be found
     - high
     - FIFO entries of 82 bits with start and kind. Assembly aligns on the start bit and discards and counts a
       partial frame
     - bench ``link_phase``, ``reset``
   * - R2
     - One swap instant for laws used at different pipeline depths mixed old and new laws in three line samples at
       every zone boundary
     - medium
     - A bank bit travels with each frame and each stage picks its bank. A bank is reloaded only after its last frame
       has left the line former. Zones are at least 16 frames
     - bench ``workload`` at the minimum zone length
   * - R3
     - Laws written between shots missed zone 0, which had been loaded inside the previous window
     - medium
     - Every committed packet reloads zone 0, and a trigger is refused until the reload ends. The interface
       specification gives the gap from a packet to a trigger that is never refused
     - bench ``laws``
   * - R4
     - Samples of the previous shot entered the first line samples of a window, up to 382 samples at the largest
       delays
     - medium
     - Frames are counted from the window start, and a weight is forced to zero while the count is below its delay.
       The model takes earlier samples as zero
     - bench ``delays``
   * - R5
     - A packet that straddled the trigger was half applied, and its writes could meet a zone load on the single-port
       law memory
     - medium
     - Packets are staged and committed after their last beat, only if no window opened meanwhile. Otherwise they are
       dropped and counted
     - bench ``packets``
   * - R6
     - A reset of one domain alone started a false memory test, which overwrote the law and output memories
     - high
     - The request is a level that ``trst_n`` clears. It is synchronized and started on its rising edge, and the edge
       detector resets to 1
     - bench ``jtag_mbist``
   * - R7
     - A link soft reset locked the link or reset one FIFO pointer alone, and the read side then popped stale beats
     - medium
     - No soft reset. The link realigns on start bits, and ``rst_n`` resets both FIFO sides together
     - bench ``reset``
   * - R8
     - Memory test entry and exit broke the SRAM rule of no access in the cycle before and after BIST_EN changes,
       and March data was sent out as records
     - medium
     - The test waits until the core is idle and its output drained, holds every functional enable low for one cycle
       on each side of the change, then empties the output buffer and invalidates the laws
     - bench ``jtag_mbist``
   * - R9
     - The pad ring did not fit a 2,400 um die, which left room for 22 pads a side, not 24
     - high
     - Die of about 2,600 um, with 1,960 um between the corner cells
     - floorplan run and the floorplan check
   * - R10
     - The delay row, corner block and east band were 31 um wider than the core, and left the element-law memory no
       route to channel A
     - medium
     - The delay row starts at the west edge, the corner block is narrower, and a gap between the delay memory columns
       carries the law bus and the clock trunk
     - floorplan run, placement and global route without overflow
   * - R11
     - The partial load could miss 45%, because the SRAMs alone come to 44.5% of their full-load power
     - medium
     - Always-on logic within about 5% of full load, stopped lanes' inputs held still, zone loads read only enabled
       law words, a per-unit power estimate at the first placement
     - power runs of ``idle``, ``partial`` and ``workload``
   * - R12
     - The locked cell limit of 62,000 lets 93,000 cells pass the size check, and the limits carry no goal on clock
       insertion and skew
     - medium
     - No change to the limits. The planned 31,000 cells are tracked by the project's own count, and insertion and
       skew over every register and SRAM clock pin by the project's own script
     - first-synthesis cell count in ``runs/``, clock script after the tree
   * - R13
     - The link clock pad passes a falling edge 0.55 ns after a rising one, which leaves 0.125 ns for the tree in the
       300 ps port-register window
     - medium
     - A balanced link clock tree with a matching delay in the rising-edge group's branch
     - sign-off clock check on the link port registers at every corner. Its window for a design with macros is
       0.6 ns, and release 1.4 reads 0.581 ns at slow, 0.367 ns at typical and 0.265 ns at fast, so the 300 ps
       window is met at fast alone (``runs/metal_revision.rst``, README known limits)
   * - R14
     - A memory test sweep of 512 addresses fails every good 256x16 macro, since address 261 reads word 5
     - medium
     - One March pass per macro type at its own depth and width
     - bench ``jtag_mbist``, and the netlist memory test with a stuck-bit model
   * - S1
     - Enabling more lines or elements with a register packet left stale zone 0 laws in the bank, because only law
       packets reloaded zone 0
     - medium
     - Every committed packet reloads zone 0 of the next shot
     - bench ``laws``
   * - S2
     - A trigger at the end of a window, or right after a law packet, opened a window before zone 0 was loaded
     - medium
     - Zone 0 of the next shot is loaded during the last zone. A trigger is refused and counted while a load or
       commit is pending
     - bench ``laws``, ``workload``
   * - S3
     - Dropped packets, refused triggers and discarded frames were counted where no user could read them
     - medium
     - A status word with the three counts, and the count of lost output words, ends every window's packet
     - bench ``packets``, ``link_phase``
   * - S4
     - Interpolation at the start of a window mixed in the sample before the window, which the model takes as zero
     - medium
     - Frame 0 of a window writes zero as the older sample of each pair. The delay is the integer plus the fraction,
       so the count comparison holds
     - bench ``delays``
   * - S5
     - A memory test could start while the last frames of a shot were still in the datapath, and lose the last
       records
     - medium
     - The idle condition also requires an empty datapath, packer and output link, and triggers are refused from the
       idle cycle on
     - bench ``jtag_mbist``
   * - S6
     - ``rst_n`` alone with the request held high looked like a rising edge, because the request synchronizer reset
       to 0
     - high
     - Both synchronizer flops reset to 1, like the edge detector
     - bench ``jtag_mbist``
   * - T1
     - The power targets are stated at the slow corner, but the idle and partial ratios were measured with the
       typical Liberty alone
     - medium
     - The power check reads the same simulations at the slow, typical and fast corners, each with its own Liberty
       and parasitics, and fails if any corner misses a limit or cannot be estimated. Leakage at 125 C is 49 uW, so
       the ratios move by less than a point between corners
     - own power check in ``make signoff``, record "Partial load on the workload's schedule"
   * - T2
     - The partial load ran fewer and shorter windows than the full load, so the two loads were not compared at the
       same schedule. On the workload's schedule the signed-off layout gave 52.1% against 45%
     - high
     - The partial case runs the workload's schedule with elements 0 to 7 and line 0. Three attempts missed the
       budget: root and read-register gates, register-group gates in shot control, the packer, the line memories'
       read addresses and the disabled trackers, and a clock trunk with the root gates at their sinks' centroids.
       The best figure is 49.7% at the slow corner (``make signoff`` at 181d568 and at e8f1f4c, release 1.0, with the
       SRAMs' accesses counted, T9). The architecture sets the limit: with every unit at the share of its work that
       the partial load needs, the chip would draw 47.0%, since the delay stage alone takes 28.7 points. A fourth
       attempt, the power plan for release 1.1 (P1 to P5), was estimated before any RTL change at 47.1% (46.8% to
       47.5%), so it was not made. The miss stays listed
     - own power check, bench ``partial``, ``signoff/pending``, record "Partial load on the workload's schedule"
   * - T3
     - The specification puts the grid on Metal5, but Metal5 lay only over the SRAMs and the rows reached TopMetal1
       through via stacks alone
     - low
     - Metal5 straps of 0.62 um on the rails of every 14th row, joined to TopMetal1 over the rails' stacks. The
       drop changes by under 1% and global-route overflow stays within the spread between layouts
     - sign-off ``grid``, ``ir`` and ``drc``, record "Metal5 straps in the rows"
   * - T4
     - The plan's clock trunk from the southwest pad, with root gates beside their units, had been replaced by one
       tree from the tree builder, which the specification names as a risk for insertion and idle power
     - medium
     - The trunk and the gates at their sinks' centroids were built by script and compared at the same commit. The
       trunk added insertion, skew and 0.37 mW of idle clock power, so the tree builder's tree is kept and the plan
       says why
     - own clock tree check, record "Core clock trunk against the tree builder's tree"
   * - T5
     - The integration notes told the board that the link inputs must be valid from 1.0 ns to 4.5 ns after each
       edge, which is the window in which the constraints let them change
     - medium
     - The interface specification gives the link input's pin timing (change from 1.0 to 4.5 ns after the launching
       edge, 5.5 ns setup and 1.0 ns hold) and which edge captures which half-beat. The integration notes follow it
     - link constraints in sign-off ``slack`` and ``sdc``
   * - T6
     - Seven mutants survived: SRAM D2's fail bit, a clock gate's scan-only test enable, three that only change which
       cycles a clock runs, the payload count and a missing reset
     - low
     - A white-box bench binds to the clock gate cells and SRAM models: a stuck bit in each SRAM in turn, every gate
       running with ``scan_en`` high, root gates closed 24 cycles after each window and silent in idle. The payload
       count changes no output, as the verification plan explains, and the white-box bench catches it at the frame
       assembler's beat register. A reset with the clocks stopped in test mode shows the missing reset
     - sign-off ``mutants`` with the extra bench (30 of 30, 20 of 20; the testbench alone 26 of 30), bench
       ``reset`` and ``test_mode`` with the clocks stopped
   * - T7
     - The netlist memory test showed fail reporting for L1 only
     - low
     - A stuck-bit run for each SRAM type on the final netlist (D2, L1 and O0), each flagged at its own fail bit
       alone
     - own memory test in ``make signoff``
   * - T8
     - The run record did not quote the worst paths, the placement picture showed every cell in one colour, and the
       plan still gave the first estimate of 31,000 cells
     - low
     - The run record of the sign-off quotes the worst setup path of each mode at the slow corner and the worst hold
       path at the fast corner, the placement is drawn coloured by unit, and the plan gives about 25,000 cells for
       four lines
     - record of the sign-off run, ``doc/images/placement_units.png``
   * - T9
     - The power check priced the SRAMs by the timer's conditional power, which takes an access's enables as
       independent: a delay-lane SRAM read 2.46 mW where its counted accesses come to 4.75 mW (slow, partial load),
       and full load read 35.1 mW instead of 48.0 mW
     - medium
     - The SRAMs' internal power is counted transition by transition from each run and priced by the Liberty group
       whose condition holds; the supply step does the same. Idle became 9.8% and partial 49.7% of full load at slow
     - ``make check-sram-energy`` in CI, own power check and supply step in ``make signoff``
       (``runs/sram_energy.rst``)
   * - T10
     - The hand-off SPEF came from the router's extraction, with 4% more capacitance than sign-off's, and sign-off
       timed with an older revision of the cell Liberty than the flow, so the read-back's slack differed from the
       sign-off figures
     - low
     - The hand-off SPEF is extracted with the kit's OpenRCX rules, as sign-off extracts, and the sign-off
       configuration names the kit's own cell Liberty at each corner
     - hand-off read-back in ``make handoff``, sign-off ``timing`` (``doc/integration.rst``, hand-off views)
   * - T11
     - A register packet committed while a window drains changed that window's last envelope word and records: the
       packer masked and chose them with the live line enables, and the trackers read the live registers
     - medium
     - The packer keeps the enables of the packet's header, and the trackers hold their enables and tracking
       registers from the window's first line sample to its end. The specification states that a window keeps the
       registers of its trigger up to its status word
     - bench ``drain``
   * - T12
     - The sign-off command's power figure gave the SRAMs the timer's estimate, 15.05 mW at typical where their
       counted accesses draw 30.73 mW, so its static drop was judged at 41.5 mW of core instead of 57.3 mW
     - low
     - The sign-off configuration adds the difference to each SRAM (``macro_mw``), averaged over each macro's
       instances. The command then gives 57.26 mW of core and 0.456% of drop, against 1.6%
     - sign-off ``power`` and ``ir``, record "SRAM access energy counted transition by transition"
   * - P1
     - The plan's savings came to 2.1 to 2.2 mW against 2.25 mW needed, and the clock root's and control's savings
       come off the full load too, which leaves 45.5% or more
     - high
     - Every saving is counted in both loads, and the delay lanes' words of two new samples are added. The RTL is
       changed only if the estimate reaches 44.5% at the slow corner. It gives 47.1%, so the RTL was not changed
     - ``make power-estimate``, record "Fourth attempt: the release 1.1 power plan, estimated"
   * - P2
     - With a channel mask on the link side, a register packet between shots that moves the aperture start leaves the
       old mask in force when the next frame, which becomes frame 0, is written into the FIFO
     - high
     - The link FIFO and the frame assembler load every field outside windows and through the last frames of a
       window. The mask is used on ``link_clk`` only under an enable synchronized from ``clk``, with an assertion
       in the synchronizer wrapper that the word is stable. Not made
     - would be a white-box case with such a packet and the earliest trigger, frame 0 against the model
   * - P3
     - Stopping the MBIST logic on ``clk`` loses a request, and a gate that follows the synchronized request stops a
       run when ``trst_n`` clears it
     - high
     - The request synchronizer and edge detector stay on the running clock, and the controller's gate opens on the
       detected edge. The RTL already works this way, and the estimate leaves them ungated
     - netlist memory test, bench ``jtag_mbist``
   * - P4
     - Gates per group of four channels load 11 of 16 channels on average over the partial case's windows
     - high
     - One gate per 10-bit channel field. Its saving is counted from the fields that each register loads, 0.59 mW
     - ``make power-estimate``
   * - P5
     - The mask word that drives gate enables on ``link_clk`` changes while beats are written, so it cannot take a
       static-signal exception, and the testbench is locked
     - low
     - A qualified crossing with ``set_max_delay`` of one core period, and the assertion in the RTL wrapper. Not made
     - would be the sign-off ``crossings`` check and the assertion in every bench run
   * - U1
     - The estimate's ranges took the same end in both loads, so its "most saving" column gave the highest ratio
     - medium
     - The ratio's range takes the most partial saving with the least full saving, and the reverse: 46.8% to 47.5%
     - ``make power-estimate``
   * - U2
     - The split of each unit's excess set stopped lanes at -1.363 mW and running lanes at +1.399 mW against the
       unit's single share, which hid the causes. Most of the excess runs alike in both loads
     - high
     - Each class of instances is judged against its own needed share. Only 0.27 mW has a cause in the partial load
       alone, against the plan's 1.0 to 1.4 mW
     - ``make power-estimate``, record "Fourth attempt"
   * - U3
     - The clock root's saving did not say where the 177 ungated flops are, and priced the root buffers as shared
       evenly by their sinks
     - low
     - The flops are listed by clock and unit (38 on ``clk``, 97 on ``link_clk``, 42 on ``tck``), 8 can be gated,
       and the root buffers' saving ranges from nothing to the even share
     - ``make power-estimate``
   * - U4
     - The saving of the law bus and stopped-lane rows included power that the same instances draw in idle
     - low
     - Those rows count only the power above idle
     - ``make power-estimate``
   * - U5
     - The stopped lanes' registers were counted both in the excess and in the delay lanes' change
     - low
     - The delay lanes' rows take the running lanes only in the partial load
     - ``make power-estimate``
   * - U6
     - The beat register holds only start beats, channels 0 to 7, so its masked share depends on the aperture start
       and is not one half
     - low
     - Masked fields are counted per window from its aperture start, 22% to 26% of its loads
     - ``make power-estimate``
   * - U7
     - The gates of the write holding registers, and the registers that the lane's fixes add, were not priced
     - low
     - 32 gates and prefetch registers are priced. The port-B scheduler is not
     - ``make power-estimate``
   * - U8
     - The plan's range of 44.4% to 45.3% does not follow from its own table, whose middle gives 45.4% and ends 43.3%
       and 47.6%
     - medium
     - The estimate, 47.1% (46.8% to 47.5%), replaces the plan's range as the fourth attempt
     - record "Fourth attempt"
   * - U9
     - At the first weighted frame of a window the lane took x[-1] from the word held from the previous window, where
       the specification takes zero
     - high
     - x[n-1] is forced to zero when n is 0. Not made
     - would be a case of back-to-back windows at the largest delays with nonzero fractions, against the model
   * - U10
     - With a delay of one sample and n even, x[n] comes from the write holding register and no word is read, so the
       next frame used a stale held word
     - high
     - The word is read in the next frame, one slot after it is written, and the estimate counts that read. Not made
     - ``make power-estimate``; would be a case with every element at a delay of one sample across a zone change
   * - U11
     - A delay change at a zone boundary can need up to seven reads in one slot of a lane, against four port-B cycles
     - high
     - Words are fetched ahead of the slot from the next bank's delays, which changes the law banks' timing. The
       estimate counts these slots (24 partial, 90 full). Not made
     - ``make power-estimate``; would be white-box cases of zone changes at every delay parity and jump
   * - U12
     - A select or prefetch stage in the lane changes the latency of 20 cycles that the specification states exactly
     - medium
     - The specification and the model would take the new latency, still within 24 cycles. Not made
     - would be the bench's latency check
   * - E1
     - The snapshot's gate drives 34 flops through a level of buffers, about 0.45 ns at the slow corner. Hung on a
       leaf of release 1.0's locked tree, the new sinks would arrive up to 0.45 ns after its latest sink, past the
       0.6 ns skew
     - high
     - The gate hangs from the net that feeds the configuration unit's register gate, a node earlier than the
       leaves, and its five buffers each drive at most eight flops. The clock check prints the new sinks beside the
       others' spread
     - ``make eco-clock-placed`` before routing and ``check-clock-tree`` on the ECO's layout, record "Release 1.2:
       configuration read-back"
   * - E2
     - The plan asked for every locked limit and also for the partial load within 0.1 point of 49.7%, which is over
       the 45% limit, and for release 1.0 to keep signing off, which its own checks never did
     - high
     - Every locked limit that release 1.0 meets. The partial-load miss carries into the pending list with release
       1.2's figure and the four attempts. Release 1.0 reproduces its own result: SIGNOFF PASS from the command and
       its own checks with the one listed miss
     - ``make signoff``, both configurations
   * - E3
     - The frozen placement check fails each filler that the ECO removes, refill counts as added cells, the router
       reroutes neighbours of changed nets, and a repair that resizes a release 1.0 cell moves it
     - high
     - New cells take the place of runs of fillers, and fillers are placed again around them. Every release 1.0
       cell is locked and left untouched by repair. The bound on rerouted nets comes from a trial ECO route
     - sign-off ``frozen`` and ``goals`` on the ECO's layout
   * - E4
     - With a last-seen copy that ``rst_n`` does not reset, a request pending at a core reset is never answered
     - low
     - The core compares the synchronized request with its acknowledge, which ``rst_n`` resets. There is no
       last-seen copy. A request met by a core reset is then answered when the request bit is 1. With the bit at 0
       the reset snapshot answers, with number 0, as the specification states
     - bench ``jtag_mbist``, its read-back sequence ``config_read_core_reset``: ``rst_n`` in the middle of a request,
       for both values of the request bit, and reads in the first ``tck`` edges after release
   * - E5
     - ``rst_n`` clears the snapshot asynchronously and not all at once, so a capture 0.1 ns later could read ready 1
       with one register's number and part of another's value
     - low
     - The specification states that a capture in the ``tck`` cycle in which ``rst_n`` falls is not defined, and
       that the host reads again after a core reset
     - bench ``jtag_mbist``, its read-back sequence ``config_read_core_reset``: reads after a core reset return the
       reset value with ready
   * - 1.3-S1
     - Spare flops with their clock pins tied low are listed by the timer's ``check_setup`` as unclocked register
       pins, and a check that needs a clean ``check_setup`` fails on them
     - serious
     - A one-group trial before the insertion: the clock pin tied low, then a spare gate with its enable low, then no
       spare flops. The sign-off command's constrained check took the tied pin as a constant (33 of 33 items), and
       the gate with its enable low stopped the clock in the same way. The timer's ``check_setup`` lists the pins
       in both forms, so neither passed the own checks as they stood, and the plan's order would have ended with no
       spare flops. The flops are kept, tied low, and the own checks count register clock pins that a tie cell holds
       apart from missing clocks, failing on any other: a departure from the plan, listed in the record
     - the trial in record "Release 1.3: spare cells"; the sign-off command's ``constrained`` and ``timing`` checks and
       the hand-off read-back on release 1.3's layout
   * - 1.3-S2
     - 25 to 35 groups at a 250 um pitch leave logic beyond 250 um once a group moves onto fillers
     - serious
     - The reach sets the count: a checkerboard grid at 200 um planned for a reach of 215 um, one group at each
       control unit's centre, a move of at most 40 um. 56 groups; the worst distance is 239 um
     - ``make check-spare-reach`` on the final layout, and ``make check-spare-probe``, which sees it fail without
       group 30
   * - 1.3-S3
     - ``lgcp_1`` is on synthesis's dont-use list and stays shut in shift with its enable low, so a later patch could
       not use it
     - serious
     - Each group holds an ``slgcp_1``, the gate that synthesis maps to, with its enable, test enable and clock tied
       low
     - the spare list's types (``paut_chip_spares.csv``) against the synthesis script's dont-use list
   * - 1.3-S4
     - No digest of release 1.0's and 1.2's layouts was recorded, and the GDS writer stamps the time into each file
     - serious
     - Final DEF digests from fresh rebuilds of e8f1f4c and 92d596d in ``runs/release_digests.csv``, and GDS digests
       with the library and structure timestamps cleared
     - ``make release-compare-1.0`` and ``release-compare-1.2`` in ``make signoff``, and ``make
       release-compare-probe``, which sees the comparison fail on a DEF with one cell moved
   * - 1.3-S5
     - The scan chain table fails on every flop on no chain but the TAP's, so the spare flops stop it
     - minor
     - The table takes a list of exclusions and prints how many flops each leaves out: 94 by the TAP's and 112, two a
       group, by ``spare_*``
     - ``check-scan-shift`` on release 1.3's layout
   * - F1
     - The white-box build left the read-back sequences out, because on the RTL as the mutant run reads it the gate
       monitor found root gates open 24 cycles after the read-back windows, which the plain RTL run was said not
       to show
     - medium
     - The two readings do not differ: the white-box build fails the same way on the plain RTL, and the earlier
       comparison had used the testbench without ``WHITE_BOX``, which has no gate monitor. The cause is a race in
       the patch's testbench: in two drain commits the register packet's header was queued 1.1 ns before the
       falling ``clk`` edge on which the gate check of the drain starts and clears its packet flag, so the check
       missed the packet and failed on its law load. The drain task now queues the header 0.75 ``clk`` periods after
       ``rx_active`` falls, in the same link beat, and the white-box build runs the sequences. Nothing in the design
       is involved; the patch's RTL hunks are unchanged
     - the white-box ``jtag_mbist`` run with the sequences in the sign-off command's ``coverage`` and ``mutants``
       checks (baseline with no mutant on); run record "Read-back sequences in the white-box build"
   * - F2
     - The hand-off SPEF left 70 port-to-pad nets without parasitics, and the read-back excused them
     - medium
     - Every net of the logic netlist is in each SPEF: the port-to-pad nets with 0 ohm and the bond pad's 0.109 pF,
       the unused SRAM outputs with 0. The read-back excuses no net, and counts output pins on no net apart
     - the hand-off read-back, which fails on a SPEF without ``clk`` (``tests/cases/checks``)
   * - M1
     - A spare flop hung on a leaf behind a clock gate (the read-back snapshot gate opens one edge per JTAG read), with
       D tied and Q open, passes every figure while it almost never clocks, and no path to it is timed
     - serious
     - The trial's leaf is reached from the root through buffers alone. The trial's flop toggles, Q through a spare
       inverter to D, and Q loads a spare input, so setup and hold are timed on a real path
     - the trial's gate-level simulation, the flop held in reset and toggling on every ``clk`` edge after core reset
       (``runs/spare_flop_trial.rst``)
   * - M2
     - A frozen table that keeps ``clock_tree`` with no ``except`` fails any fix that moves a spare clock pin onto the
       tree, so the trial could not be judged by the configuration that a register fix would use
     - medium
     - The release connects no spare clock pin and keeps ``clock_tree`` with no ``except``. The trial's own copy of
       the configuration lists exactly the spare clock pins that it connects, and keeps ``base_layers``
     - the sign-off command's ``frozen`` check on release 1.4 (6 of 6 items) and on the trial, ``base_layers`` and
       ``clock_tree`` as separate items
   * - M3
     - The IDCODE decode and the Capture-DR select reach all 34 capture bits as buffer trees split at the fanout
       limit of 8, so joining a leaf net with 8 loads makes 9 and fails the electrical check, while no buffer may be
       added
     - medium
     - Each new input taps a node with 7 loads or fewer, or a spare ``buf_4`` branches it. The mapping prints each
       tapped net's loads and stops above 8
     - the mapping's report (``eco_net_198`` 5 loads, 6 after the edit; ``eco_net_227`` 1, 2 after); the sign-off
       command's ``electrical`` check on release 1.4
   * - M4
     - The incremental router moves neighbours and clock wires (release 1.3 touched 392 nets and rerouted 641), and
       the ``clock_tree`` item compares cells, places and sinks, not wires, while no cell repair is allowed
     - medium
     - Every net but the changed ones is held as fixed special wiring in a scratch session, and the changed nets'
       wiring is spliced into the edited DEF. An own comparison allows only the changed nets to differ from release
       1.3's DEF, and the clock tree check before the GDS must read release 1.3's figures
     - ``nets_rerouted`` goal of exactly 5 in the sign-off command; ``make metal-compare`` and its probe; the clock
       check before the GDS (2.986 ns and 0.495 ns in both releases); the base-layer XOR
   * - M5
     - A spare ``slgcp_1`` on a leaf adds about 0.18 to 0.20 ns at slow, and only about 0.1 ns lies above the latest
       sink within the 0.6 ns skew. The hand-off SPEF's spread sits about 0.14 ns above the flow's extraction, so
       figures taken from the two can hide a skew miss
     - medium
     - The gate hangs from a node about one gate delay ahead of the leaves, never a leaf. The trial measures the flop
       and all 5,370 sinks in one session on one extraction and gives the range of leaf arrivals in which each way
       fits
     - the trial's clock and hold report (``runs/spare_flop_trial.rst``)
   * - G1
     - The hand-off read-back accepts a register clock pin that a tie cell holds on any register, while the spares'
       reading of the constraints accepts it only on ``spare_*``
     - low
     - The read-back takes a tie-held clock pin only on the registers that ``HANDOFF_HELD_CLOCKS`` names
       (``spare_*``), and fails on any other
     - ``make check-tied-clock-probe``: the read-back fails on a copy of the views with a functional register
       clocked from a spare tie net, and on one with a spare flop under another name
   * - G2
     - Release 1.3's ``make signoff`` did not end in one call. Its two sign-off steps were killed out of memory when a
       second call ran beside it, and ``SIGNOFF_RELEASES=all``, five sign-off runs at once, never ran to its end
     - medium
     - ``make signoff`` runs release 1.4's sign-off alone, with at most ``SIGNOFF_JOBS`` sign-off runs at once (2 by
       default, from the measured peaks), and records each step's peak memory. ``SIGNOFF_RELEASES`` is removed: an earlier release's record is repeated by
       ``make signoff`` in a clone of that release's commit
     - release 1.4's ``make signoff`` in one call of 45 minutes with the peaks of its steps, the whole run 15.6 GiB
       and the release run 12.7 GiB side by side (``runs/metal_revision.rst``)
   * - G3
     - The hand-off read-back reads 10 ps less setup at slow on release 1.3 than on release 1.2 (+1.047 against
       +1.057 ns), and the path was not examined
     - low
     - The path is ``link_data[7]`` into the link receiver's rising capture register, launched on the falling edge
       of ``link_clk``. Its pad's net was not rerouted, but release 1.3's tie net ``spare_29_tie_4`` and the net of
       the spare flop ``spare_29_sdfrbpq_1_2`` run beside it and couple 3.4 and 1.1 fF to it, so the pad drives
       24.5 fF instead of 20.6 fF, the data arrives 10.8 ps later and the slack is 10.4 ps less. Nothing is
       changed, since the slack is +1.05 ns
     - release 1.4's record, section "Setup at the slow corner since release 1.2"
   * - G4
     - Six spare groups (35, 42, 47, 48, 49 and 51 in the spare picture) sit in empty rows beyond the logic's edge.
       They count for the reach, but a fix wired from them is longer than one from a group at the logic's edge
     - observation
     - Release 1.3's base layers stay. The plan's spare section gives the rule for a derivative: a grid point
       beyond the logic's edge is snapped to the edge
     - the plan, section "Spare cells"; nothing is built from it in release 1.4
   * - G5
     - The spare insertion's planning (grid, keep-outs, reach, fit) is about 660 lines of Tcl inside the router
       session, where the requirements ask for Python in ECO work
     - low
     - Release 1.3's base layers stay, so its insertion script is kept as it ran. Release 1.4's mapping of a change
       onto spares, ``eco/metal_map.py``, is Python, and the Tcl stage only applies the list of pin connections that
       it writes
     - ``make metal-map``; the spare list check of release 1.4 (``make metal-spare-list``)
   * - D1
     - Lane 0, zone ``z`` with every integer delay 2 and zone ``z+1``'s first frame in an odd slot: the seven reads
       that zone ``z+1`` needs in its first slot fit only if three are made two slots ahead, about 8 cycles before
       release 1.4's lanes read the laws, and the bank that holds zone ``z+1`` is refilled only after zone ``z-1``'s
       last frame leaves the line MAC, so three words would be fetched for the wrong delays
     - high
     - The port-B scheduler reads the next zone's integer delays two slots ahead, and the element-law bank is
       refilled once a zone's last frame has left the lanes. The element words of a load come first, and the minimum
       zone length stays 16 frames (:doc:`derivative`, Zone changes and Zones and law banks). W1 and W2 refine the
       case
     - testbench case ``lane_zones`` (zones at the minimum length with the largest integer-delay jumps up and down),
       passing on the baseline
   * - D2
     - A zone-0 element with integer delay 4 and fraction 4/8: at count 4 the pair spans word -1 and word 0, and the
       held word was read from word -1, which the previous shot or the memory test wrote, so the sum takes half the
       weight times a sample where the model has zero, in every window, for every element with a nonzero fraction
     - high
     - The holding registers and the held word are cleared at a window's start, and no word from before the window's
       first word is read (:doc:`derivative`, Window start)
     - testbench case ``lane_windows`` (back-to-back full-scale windows with nonzero fractions, and a window right
       after a memory test)
   * - D3
     - The MBIST hold flop behind the controller's gate: busy and ``BIST_EN`` fall at one edge, the gate's latch
       samples busy low, the next edge is blocked and the hold stays set, so every trigger is refused until ``rst_n``
     - high
     - Only the SRAM wrappers' BIST fail flops move behind a gate. The hold flop, the request synchronizer and its
       edge detector stay on the running clock (:doc:`derivative`, Clock root)
     - testbench case ``lane_mbist`` (a memory test, then law packets, then a trigger)
   * - D4
     - Two 256x32 side by side with their gap and halos take about 1,526 um, against the northeast block's start at x
       1,490, and at 53% the core shrinks to about 1,600 um, which leaves almost no width beside the delay row
     - medium
     - The core is sized at 53% from the baseline's synthesis and an allowance for the derivative's logic, 1,629 um
       square, and the delay memories are placed as two facing pairs on the west side with the crossbar in the spine
       beside them (:doc:`derivative_layout`)
     - ``make derivative-floorplan`` (places, spacing, halos, pin edges, densities); the placement of release 2.0,
       judged by congestion, the crossbar's wire length (``make crossbar-wire``) and clock insertion
   * - D5
     - The requirements fix the delay stage as four two-port 512x32 SRAMs holding adjacent pairs, with no spare access
       and a one-cycle 9-bit subtract, and release 2.0 departs from each without a record
     - low
     - The derivative's specification lists the three requirement lines that it departs from and why
       (:doc:`derivative`, Departures from the requirements)
     - the specification and this table
   * - V1
     - A disabled element in a running lane kept its read rules. At delay 4 after a full 400-frame window it read
       address 64 in frame 4 of the next window and took the older window's word 192, and every later pair came from
       old words. At delay 1 its holding register gave a sample from before the window in odd frames
     - high
     - A disabled element writes nothing and makes no port-B read, own or prefetch. The select stage forces its pair
       to zero in every frame of the window, by the window's enables taken with frame 0, and its holding register,
       held word and prefetch register load nothing after frame 0 (derivative, "Disabled elements and stopped lanes"
       and the first row of "Sources of the pair")
     - bench ``lane_packets``, with the delay-1 path in ``lane_reads``
   * - V2
     - With enables 0x00FF and line 0 after a full-load window, stopped lanes 2 and 3 kept their last sums, and line
       0 would carry ``v2*S2 + v3*S3`` of the earlier window in every sample
     - medium
     - The lane's sum register is neither cleared nor gated and keeps its value. The line former makes the sum zero
       at the lines, as release 1.4 does: by the window's enables, for every frame of the window and its drain, the
       sub-aperture's line memory is neither written nor read and every line MAC forces that sub-aperture's line
       weight to zero. When the lane runs again, lines read only the new window's sums, since a line weight is zero
       while ``n`` is below its coarse delay (derivative, "Disabled elements and stopped lanes", "Excess at its
       cause")
     - bench ``lane_stopped``
   * - V3
     - Window A with enables 0x0FFF and line 3 disabled. Zone 0 of the next shot was loaded in A's last zone under
       A's enables, with no register of stopped lane 3 loading. A packet between shots enabled lane 3 and line 3,
       which then ran zone 0 of window B on old or zero laws
     - high
     - Every zone load is gated by the ENABLES register as committed at the time of the load. Zone 0 is loaded in
       the last zone and again after every committed packet, so the reload runs under the enables of the shot it
       serves. The reload writes an enabled element's law registers even when its lane is stopped for the window
       still draining, because the stopped-lane rule does not cover law registers (derivative, "Zones and law
       banks", "Excess at its cause")
     - bench ``lane_stopped``
   * - V4
     - A core reset at frame 100 of 400 with elements 12 to 15 disabled cleared the mask enable while the link-side
       synchronizer, which no reset named, stayed high for three or four ``link_clk`` edges. A mask word reset at the
       same time changed under a high enable, so the wrapper's assertion fired and beats could be written under a
       changing mask. No reset rule was given for the mask word, the enable or the lanes' new registers
     - medium
     - The mask word has no reset and loads only at an accepted trigger. The mask enable is cleared, and both
       synchronizer flops are cleared asynchronously by the link domain's reset and released with it on
       ``link_clk``, so every field gate opens as ``rst_n`` falls. Holding registers, held words, prefetch registers,
       the window's enables, zone marks and the scheduler's state are cleared. The first beat after the reset, and
       a packet that starts with it, is written whole (derivative, "Resets")
     - bench ``lane_reset``
   * - V5
     - The estimate's partial-load bar of 49.8% lets the RTL change go ahead above the specification's 45% (18.9 mW
       against 17.1 mW at a full load of 38.0 mW), and the lanes' change scales the partial and full loads alike
     - medium
     - The bars stay, since they decide only whether the RTL change is worth making and the architecture bounds the
       ratio at about 47%. The derivative's partial-load figure stays listed as a pending miss against the
       specification's 45%, and no bar of the estimate relaxes that limit (derivative, "Power budget")
     - the estimate, ``runs/derivative_estimate.rst``, and the sign-off power check against 45%
   * - V6
     - A delay field of 0 had no rule. Taken as 0, an odd frame reads word ``(n-1)/2`` one cycle before port A writes
       it in the same frame, and as a delay of 2 or more an even frame reads a word written only in frame ``n+1``
     - low
     - A law register stores a delay field of 0 as 1 when a zone load writes it, so the read rules and the scheduler
       see 1 to 127 (derivative, "Delay lanes")
     - bench ``lane_reads``, with a law whose delay field is 0
   * - V7
     - The specification gave "about 2" reads per slot and "at most two" extra reads per element and zone change.
       Counted from the rules, a zone change costs at most one read per element, and at 16-frame zones a lane makes
       up to 2.25 reads per slot (2.16 on average with random delays)
     - observation
     - The slot schedule and the access table give 2 reads per slot in a steady run, at most one extra read per
       element and zone change, at most 2.25 per slot and 2.16 on average at 16-frame zones. The zone changes section
       says which read is the extra one (derivative, "Slot schedule", "Zone changes", "Departures from the
       requirements")
     - bench ``lane_zones``; the read count that the estimate prices, ``runs/derivative_estimate.rst``
   * - V8
     - The rules need every zone to start at an even frame. At an odd start (delay 3, then delay 1 from frame 17),
       frame 17 reads word 8 in cycle ``2+k`` and port A writes it in cycle ``3+k`` of the same frame
     - observation
     - The zone changes section states that the rules need an even start, and that every zone starts at a multiple
       of four frames because the zone length is set in units of four frames (derivative, "Zone changes")
     - the interface register WINDOW, whose quads field sets the zone length in units of four frames, so an odd
       zone start cannot be programmed; bench ``lane_zones`` at the minimum length
   * - W1
     - Working D1 through the specification: all four elements of lane 0 at delay 5 in zone 11 and delay 2 in zone 12
       (16-frame zones, first frame 192) need 0, 4 and 8 reads in frames 190, 191 and 192, so a slot can need eight
       reads, not seven, and four must go two slots ahead, which fills all twelve port-B cycles
     - medium
     - The specification counts eight and schedules the prefetch in the free port-B cycles of the zone's last two
       frames (:doc:`derivative`, Zone changes, worked example of the eight-read case)
     - testbench case ``lane_zones``
   * - W2
     - D1's failing case cannot occur as written: a zone's first frame is a multiple of four, because the zone length
       is set in units of four frames, so it is never in an odd slot, and zones of 9 or 10 frames cannot be programmed.
       The lanes still depend on the element words of a load arriving first: the plan's bound on the whole load, 35
       cycles after its start, would miss the scheduler's read at cycle 57
     - observation
     - The element words are loaded first and are in the lanes 13 cycles before the scheduler reads them
       (:doc:`derivative`, Zones and law banks)
     - testbench case ``lane_zones``
   * - W3
     - The plan gives no number for "the last frames of a window" in which the link side loads every field. The worst
       queue under the mask is 14 beats (holding register 2, beat register 1, FIFO 8, and 3 written while the
       synchronizer catches up), which is frames W-7 to W-1, where the fourth attempt's estimate assumed the last six
     - low
     - The mask falls as frame W-8 is accepted (:doc:`derivative`, Channel fields on the link side). The estimate
       keeps the six frames of the fourth attempt, which prices two frames a window of link-side loads too few
     - the derivative's RTL and its testbench (release 2.0, not yet built); the estimate (``runs/derivative_estimate.rst``)
   * - W4
     - Clearing the holding registers at a window's start changes nothing, since each is loaded with ``x[0]`` in frame
       0 before it is used. Clearing the held word and never reading a word from before the window's first are what
       keep the previous shot out
     - observation
     - The specification states all three, with the reason for each (:doc:`derivative`, Window start)
     - testbench case ``lane_windows``
   * - W5
     - The 0.581 ns of release 1.4 is measured against the mean of all 753 ``link_clk`` sinks, which the FIFO's 669
       flops dominate. Against their own mean the link port registers already lie within 0.173 ns, so "within 300 ps
       of their mean" as worded is met, and delaying the rising group to match the pad's falling edge is what release
       1.4's tree already does
     - medium
     - The layout plan sets each capture branch against the mean of every ``link_clk`` sink (rising branch M - 0.323
       ns, falling M - 0.903 ns), each group within 0.05 ns of M and each register within 0.15 ns of its group
       (:doc:`derivative_layout`, Link clock)
     - ``make link-clock`` on release 1.4's rebuilt layout; the sign-off command's ``clocks`` check on release 2.0
   * - W6
     - A spare clock gate whose enable is a tie cell passes no clock in the timer: on a 12-flop netlist in OpenROAD
       26Q2 the gated flop had no clock with ``scan_en`` at 0, at 1 or free, so the spare flops would be untimed in
       shift mode and their hold on the scan chains never repaired
     - medium
     - The spare gate's enable is ``test_mode``: closed in functional and memory-test modes, open in shift and
       capture. A metal fix moves it to the group's tie-high (:doc:`derivative_layout`, Spare cells)
     - sign-off ``slack`` in shift mode on release 2.0's layout, with the spare flops on the chains (release 2.0, not yet built)
   * - W7
     - Release 1.3's spare groups hold no tie-high cell, which a metal fix that opens a spare gate by its enable needs
     - low
     - One ``tiehi`` per group, with one ``tielo`` fewer, so the group's area is unchanged (:doc:`derivative_layout`,
       Spare cells)
     - the spare list check of release 2.0 (release 2.0, not yet built)
   * - W8
     - Release 1.3 ties the spare flops' reset low, and a flop held in reset cannot shift, so spare flops on the
       chains would break them
     - medium
     - The spare flops' reset is the core reset, like every other flop's (:doc:`derivative_layout`, Spare cells)
     - the scan shift check through every chain on release 2.0's netlist (release 2.0, not yet built)
   * - W9
     - Spares placed "after global placement, before the clock tree" come after scan stitching, so their flops would
       not be on the chains
     - medium
     - The spare groups go in before scan stitching (:doc:`derivative_layout`, Spare cells and Scan)
     - the scan chain table and scan shift check of release 2.0 (release 2.0, not yet built)
   * - K1
     - The pads abutted along each side. The kit's ``sg13g2_IOPadIOVdd`` holds clamp contacts at its edge that lie
       closer than 0.18 um to those of the next pad in the row unless that is an output pad, and two core or I/O
       supply pads side by side put their TopVia2 closer than its spacing. Main's layout at ab65db8 broke Cnt.b at
       three joints, the north side's IOVDD before ``link_data[6]`` and the south and west sides' IOVDD before IOVSS,
       41 markers each
     - high
     - The pad plan puts a 1 um I/O filler (``sg13g2_Filler200``) at each joint of a pair that the kit's decks find
       breaking a rule, one each on the north, south and west sides. The seal band is 69.5 um instead of 70 um to
       make the room, so the die stays 2,560 um and the bond pads stay 25.6 um from the seal ring (:doc:`plan`,
       Floorplan)
     - ``make check-pad-pairs`` on every ordered pair of the chip's pad cells, ``make check-pad-ring`` on the final
       GDS (run record "Pad ring against the kit's decks")
   * - K2
     - The kit's ``sg13g2_IOPadOut30mA`` holds Metal1 pin shapes off the 5 nm grid in its cells
       ``sg13g2_Clamp_N15N15D`` and ``sg13g2_Clamp_P15N15D`` (metal1_pin_Offgrid, 4 and 8 markers), wherever the
       pad stands. The chip has 12 such pads, the output link's 11 and ``rx_active``
     - low
     - None. The shapes are the kit's own, on a pin layer, and this chip's drawing adds none. The miss stays listed,
       and ``make check-pad-ring`` fails on it
     - ``make check-pad-ring``, ``make check-pad-pairs``
   * - K3
     - The kit's PyCell library writes each of its modules to the temporary folder under a fixed name while it loads,
       and removes it after. Two KLayout runs that load it at once in one temporary folder can remove each other's
       file, and the one that loses starts without the library. The GDS merge then stopped on the missing library
       with status 0, since KLayout's ``-r`` ends a script's ``sys.exit`` with a message that way, and so did the
       fill on the missing merged GDS. In ``make signoff`` release 1.0's merge in release 1.4's rebuild starts beside
       main's own merge, and the rebuild's comparison found no release 1.0 GDS
     - medium
     - Every KLayout run of the flow that loads the kit's library (the GDS merge, the bond pad) runs in a temporary
       folder of its own (``flow/kit_klayout.sh``), and a release's rebuild gives the release's make a temporary
       folder of its own, since the release's commit keeps its scripts. The GDS merge, the fill and the bond pad
       script print their errors and end with status 1
     - ``make check-kit-library-race``, ``make check-layout-script-errors``, in ``make ci`` and ``make signoff``
