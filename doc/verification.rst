Verification plan
=================

The chip is verified against :doc:`interface` by a self-checking testbench at the pins of ``paut_chip`` and by a
bit-exact reference model. The model and the testbench were written from the specification, apart from the RTL. The
model in ``model/`` works at transaction level and writes the expected output words of each case into
``tests/cases/``. The testbench in ``tb/`` drives the cases' link beats, triggers and resets at the pins, compares
every output word, and checks the rules of the pins in every run.

Testbench runs
--------------

You select a run with ``+test=NAME``. Each run ends with ``BENCH PASS`` or stops at the first failed check.
``+case`` takes a list of cases separated by commas. The first is played as the run's own case, and each later one
from a power-on reset of its own, with its own expected words. The sign-off command takes at most twelve runs, so the
delay lane cases (see `Delay lane cases`_) and ``default_window`` are played this way after the cases of five runs,
and two streamed sequences (see `Streamed windows`_) run after the cases of ``link_phase`` and ``saturation``.

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - Run
     - What it shows
     - Findings
   * - ``workload``
     - Full load: 16 elements, 4 lines, back-to-back windows with several zones at the 16-frame minimum, echoes
       that give records of up to 3 intervals. Prints the latency from frame acceptance to the line sums
     - R2, S2
   * - ``saturation``
     - Frames queue in the link FIFO at a 17.3 ns link clock. Prints the frame interval while they queue
     -
   * - ``partial``
     - The partial load for power: the workload's schedule, laws and samples, with elements 0 to 7 and line 0
       enabled
     - R11
   * - ``idle``
     - Frames stream with no trigger, the idle load for power. No output is expected
     - R11
   * - ``laws``
     - All laws rewritten between shots, enables changed by a register packet alone, triggers inside and after the
       reload gap
     - R3, S1, S2
   * - ``packets``
     - A trigger in the middle of a law packet, a packet cut off by a start beat, a packet of unknown type, and the
       counts in the status word
     - R5, S3
   * - ``delays``
     - Back-to-back windows at the largest delays with large samples before each window, fractional delays at
       the window start, and a window with BLANK at 0
     - R4, S4
   * - ``link_phase``
     - Partial frames inside a window, idle beats, and frames at each beat phase around the trigger
     - R1, S3
   * - ``reset``
     - ``rst_n`` in mid-window and in mid-packet, then configuration and a window from the first access after it.
       Last, ``rst_n`` falls and rises in mid-window while ``clk`` and ``link_clk`` stand still. The pins must show
       the reset state throughout, and after the restart no window opens and no byte leaves while the rest of the
       window's frames arrive. A configuration and a window with zero counts in the status word follow
     - R1, R7
   * - ``drain``
     - Eight windows, each ended by a strong echo. After each of the first seven a register packet reaches the pins
       4 to 12 cycles after ``rx_active`` falls, so it is committed while the window's last frames are in the
       pipeline. The writes enable and disable lines, change the element enables and the tracking registers. Every
       output word is compared with the model's
     -
   * - ``jtag_mbist``
     - IDCODE and BYPASS, the memory test of all 11 SRAMs, a request as a window closes, triggers refused until the
       laws are rewritten, ``rst_n`` and ``trst_n`` alone with the request held high, a second request edge inside
       a run without D2 that adds D2 to the select word, and each reset in mid-traffic
     - R6, R8, R14, S5, S6
   * - ``jtag_mbist``, release 1.2
     - After the memory test, four read-back sequences, each from a reset of both domains: every register after
       reset and after packets (quads below 4, bits at and above 20 of ENABLES, unused bits, address wrap), 64
       back-to-back reads at three ``tck`` cycles from Update-DR to Capture-DR with ready and 64 at two without;
       reads in windows, across commits in the drain and during a memory test; ``rst_n`` around a request, in
       reset and in the first ``tck`` edges after release, for both values of the request bit; ``trst_n`` and
       Test-Logic-Reset around a request. Every capture with ready must carry the value of the register whose
       number it carries. The sequences are also runs of their own (``config_read``, ``config_read_traffic``,
       ``config_read_core_reset``, ``config_read_tap_reset``), which the sign-off configuration does not list,
       because it takes at most twelve runs. The white-box build runs them as well, and its gate monitor checks
       that the root gates close after each read-back window
     - E4, E5
   * - ``test_mode``
     - Test mode with ``link_clk`` stopped and the link pins driven on ``clk``: configuration and two windows. Then
       ``rst_n`` falls and rises while ``clk`` stands still in the cycle in which line sample 4 of a window is
       formed, and a memory test of all 11 SRAMs must run to its end from the idle core before a third window
     -
   * - ``lane_reads``, in ``delays``
     - Integer delays of both parities in every lane and zone, from 1 (once written as 0) to 127, all with
       nonzero fractions, over windows of 256 frames
     -
   * - ``lane_parity``, in ``delays``
     - Delay parities mixed within every zone: alternating from element to element, from pair to pair, from lane
       to lane and at random, with the two elements of each pair always at different delays
     -
   * - ``lane_zones``, in ``laws``
     - A window of 32 zones of 16 frames, then one of 17 zones with the zone length written below its minimum. At
       every zone change elements 0 and 1 of each lane jump between delays 1 and 127 in opposite directions, and
       elements 2 and 3 by 125 and 124
     -
   * - ``lane_mbist``, in ``laws``
     - A memory test, then law packets and a trigger. A second memory test with a trigger and a register packet
       while it runs, then a trigger with no laws and one after a register packet alone. The three triggers are
       refused and the packet dropped, which the next status word counts
     -
   * - ``lane_packets``, in ``packets``
     - A window of 144 frames with every element enabled and nonzero samples writes every memory word of each
       element. A register packet in the drain then disables eight elements (0x583E), with every lane still running
       and one lane short of a single element, and changes the line enables and the aperture start. Each disabled
       element has a nonzero fraction and weight and delays of 4 and 1 sample, swapped at each 48-frame zone
       change. Frames stream up to each trigger: the last one, discarded, ends five link cycles before it and frame
       0 starts two after it. The third window enables the elements again and starts quiet
     - V1
   * - ``lane_stopped``, in ``packets``
     - After a full window of 272 frames, enables 0x00FF with line 0 alone stop lanes 2 and 3, and line 0 keeps
       nonzero weights for their sums. The next full window gives sums 2 and 3 coarse delays of 150 to 255, while
       their line memories still hold the first window's sums. Then, twice, a window of two zones with enables
       0x0FFF and line 3 disabled, with zone 0 laws for lane 3 and line 3 that no zone load has read, and a
       register packet that enables both. It arrives 40 link cycles after the window's last frame the first time
       and 5 cycles after it, in the drain, the second time. The trigger follows it by 27 idle link cycles, the
       fewest after which the model surely accepts it
     - V2, V3
   * - ``lane_windows``, in ``drain``
     - Three windows back to back, 25 link cycles from one window's last frame to the next one's first, with
       delays 1 to 8 in zone 0 and the middle window starting quiet. Then a memory test, the same laws written
       again and two more windows back to back, the first starting quiet
     -
   * - ``lane_reset``, in ``reset``
     - Windows with elements 12 to 15 disabled, and ``rst_n`` for 24 cycles at frame 18 of 32 of the second, after
       a trigger refused in it. Frames stream into the reset, and the last beat that the link side drops is a frame
       start. A register packet starts in the first beat that it accepts, and its address bits lie in a start beat
       field of a disabled element's channel. A trigger after its first payload beat and one after the registers
       alone are refused, because the laws are invalid. APERTURE is not written, so the two windows that follow,
       with every element enabled, report ``mux_sel`` at 0, and the status word counts the two refusals alone
     - V4
   * - ``default_window``, in ``reset``
     - After ``rst_n``, zone 0's laws and a register packet that writes CONTROL and ENABLES alone, so that WINDOW
       keeps its reset value and reads 0. Frames stream through one trigger and for 64 frames after it. The window
       must hold 16 frames, the smallest zone, and its header must count four envelope words (0xA03C0009)
     -
   * - ``back_to_back``, in ``link_phase``
     - Streamed windows with the trigger swept across the fall of ``rx_active``, some taking frame 0 in the slot
       after the last frame. The refused triggers, the counts and every envelope word and record are checked
     -
   * - ``output_backlog_saturated``, in ``saturation``
     - Streamed windows, each triggered two cycles after the fall of ``rx_active``, with the saturation run's link
       clock, for long enough that the output link falls behind by more than the buffer holds if nothing holds the
       windows back
     -

Every run also asserts that ``mux_sel`` changes only while ``rx_active`` is low, which backs the false path on
``mux_sel`` in the constraints, that ``rx_active`` keeps each level for at least two cycles, which backs its two-cycle
path to the pin, that each output byte is held for a whole ``out_clk`` period and changes only with its
rising edge, which backs the output link's multicycle path, that no control output is unknown after reset, and that
nothing leaves the chip while ``rst_n`` is low.

Streamed windows
----------------

The streamed sequences send frames back to back, each with fresh samples, and trigger each window as close to the one
before as the sequence asks. Each starts from a reset of both domains and writes the directed run's laws with one zone
of four quads (16 frames), all four lines, THRESHOLD 0, GATE start 3 and length 1, and BLANK 2. Every gate then takes
an echo at its first sample, so every record must report 3 intervals, the first echo at sample 3 and a span of 6. The
last line sample of a window is formed 20 cycles after its last frame, so when the next window's frame 0 follows
within a few cycles, its first samples reach the trackers while the closing window's records are written.

The pins do not show which streamed frame became frame 0, so the bench matches each packet's envelope words against
the last four frames whose beats went out before ``rx_active`` rose. When ``rx_active`` rose less than 8 cycles after
it fell, frame 0 must be the frame after the previous window's last one, since the core takes one frame per slot. Then
the header, the four records and the status word are compared. ``out_start`` must mark exactly the headers, so each
header's length must reach to the next header, and no status word may count a lost output word.

A trigger that opens no window within 32 cycles counts as refused. The bench then raises another one 48 cycles after
the fall of ``rx_active`` and every 40 cycles after that, until a window opens. The closing window's status word is
written in between, so it must count the first refusal, and the next window's status word the others. Whichever
triggers a design refuses, for example to keep the output buffer from filling, the status words must count them.

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Sequence
     - Run
     - Triggers
   * - ``back_to_back``
     - ``link_phase``
     - 60 windows at the link rate. Each trigger rises a quarter period after a ``clk`` edge, aimed at 6 cycles before
       to 3 cycles after the fall of ``rx_active`` that the last window's length predicts, and it is judged by the
       offset ``d`` that it met. The synchronizer and the acceptance take 2 to 5 cycles from the pin, as in the model,
       so a trigger at a ``d`` of -6 or less meets the open window or its closing cycle and must be refused, and one
       at -1 or more must be accepted. In between, every trigger at one offset must have the same outcome, and the
       accepted offsets must lie above the refused ones. The sequence also fails unless some trigger is refused and
       some window takes frame 0 within 8 cycles of the last frame
   * - ``output_backlog_saturated``
     - ``saturation``
     - 420 windows with the 17.3 ns link clock and a trigger two cycles after each fall of ``rx_active``. A pause of
       one frame after every 64 frames keeps the link FIFO from filling. The windows follow each other about every 69
       cycles, and the output link takes 80 cycles for the 10 words of each, so without a hold on the triggers the
       buffer is full after about 355 windows
   * - ``output_backlog``
     - its own
     - 2,600 windows at the link rate and a trigger two cycles after each fall of ``rx_active``. The windows follow
       each other every 74 to 78 cycles, so without a hold on the triggers the buffer is full after about 1,400
       windows. The run simulates about 1.7 ms, too long for the sign-off bench, and ``make bench-long`` runs it in
       the simulator

``back_to_back`` and ``output_backlog_saturated`` are also runs of their own, and ``+windows=N`` sets the number of
windows of any of the three.

Delay lane cases
----------------

The lane cases exercise the delay stage where lanes that store words of two new samples, with a holding register
for each element and a held word, could go wrong: a pair of samples that lies in one word or spans two, a delay of
one sample, the largest delay jumps at zone changes in zones of the minimum length, samples from before a window,
the laws after a memory test, enables and aperture start changed between shots, disabled elements in running lanes,
stopped lanes, zone 0 laws reloaded by a register packet, and a core reset in mid-window. The ports do not change
with the lanes, so the cases pass on the present RTL.

In every lane case each line takes all four sums, sum ``k`` at a coarse delay of ``1 + (l + k) mod 4``, so that every
sample of every sum reaches the decimated envelope of one line. Samples are full scale and every fraction is nonzero,
so both samples of each pair count. An envelope shift of 6 keeps the envelope bytes below 255, and THRESHOLD and
the gates find echoes in at least half the records, whose times follow the envelope before decimation. A window that
starts with 12 quiet frames shows any sample from before the window. The generator holds each case to these goals
(at most 5% of the bytes at 255) and to those of its scenario (parities, jumps, counts), and fails when one is
missed.

Two case commands run a memory test. ``MEMORY_TEST`` (opcode 0x06, with the select word of all 11 SRAMs) waits until
``out_valid`` has been low for 200 cycles, requests the run through the TAP and reads busy. ``MEMORY_TEST_END``
(0x07) reads the status until the run has ended, fails unless it shows done with no fail bit, and lowers the
request. ``tck`` starts with the first case that runs a memory test. Between the two commands the model refuses
every trigger and drops every packet, and counts them in the next status word. After them it takes the laws as
invalid and unwritten and keeps the registers. It rejects a case whose traffic between the commands might outlast
the shortest run, 10 x 512 cycles (44.5 us) for March C- on a 512-word SRAM.

The ``RESET`` command (0x04) pulls ``rst_n`` low a quarter link period after the rising edge of the last beat, and
releases it a quarter core period after the given number of core rising edges. The model counts the beats that follow
the command and takes the one on the third ``link_clk`` rising edge after the release as the first that the link side
accepts. It drops the beats before it and rejects a case with a packet header on a beat that the core clock's phase
leaves in doubt. After 24 cycles the first beat taken is the 13th for every phase, and after 2 cycles it can be the
3rd or the 4th. After a memory test the fall can lie anywhere in the link period, and the model widens the doubt to
match. The generator finds the earliest trigger after a packet, or after a reset, by trying the model one beat at a
time.

Each lane case was seen to fail on mutants of the present RTL that touch what it exercises. The patches are in
``tests/cases/mutants``, where ``pairs.txt`` gives each case its mutants. ``make check-case-mutants`` copies
``rtl/`` and ``tb/`` into ``build/case_mutants``, once unpatched and once for each mutant with its patch applied,
builds the testbench in Verilator and runs the case alone. It passes only if every case passes on the unpatched
copy and fails on each of its mutants. A patch that does not apply, a failed build, a run that crashes, ends
without a verdict or takes over 120 s fails the check. The builds compile without C++ optimization, because the
testbench's main process becomes one function of several megabytes that the compiler otherwise works on for
over half an hour, and the check takes about 9 minutes at four threads.

.. list-table::
   :header-rows: 1
   :widths: 14 20 40 26

   * - Case
     - Mutant
     - Change
     - First failed check
   * - ``lane_reads``
     - ``delay_parity``
     - The read address drops bit 0 of the integer delay, so odd delays read one sample short
     - Word 1, cycle 696
   * - ``lane_reads``
     - ``delay_one``
     - A delay field of 0 or 1 is stored as 2
     - Word 1, cycle 696
   * - ``lane_zones``
     - ``weight_bank``
     - The weight takes its bank one pipeline stage early, so the last element of a zone takes the next zone's
       weight
     - Word 9, cycle 1856
   * - ``lane_zones``
     - ``late_zone_load``
     - The zone load starts at a zone's 13th frame instead of its 7th
     - Word 81, cycle 3180
   * - ``lane_windows``
     - ``frame_zero_pair``
     - Frame 0 is paired with the lane's last sample from before the window instead of 0
     - Word 19, cycle 756
   * - ``lane_windows``
     - ``weight_before_delay``
     - The weight is no longer 0 while the frame count is below the delay
     - Word 1, cycle 476
   * - ``lane_mbist``
     - ``hold_kept``
     - The memory test's hold on the core is never released
     - 42 of 56 words missing
   * - ``lane_mbist``
     - ``trigger_in_test``
     - A trigger is accepted while a memory test holds the core
     - Word 28, a header with ``mux_sel`` 46 for 44
   * - ``lane_mbist``
     - ``laws_kept``
     - A memory test leaves the laws valid
     - Word 28, a header with ``mux_sel`` 46 for 44
   * - ``lane_parity``
     - ``neighbour_delay``
     - Odd elements take the integer delay of the even element beside them
     - Word 3, cycle 640
   * - ``lane_packets``
     - ``frame_zero_enables``
     - Frame 0 is taken with the previous window's element enables
     - Word 2, cycle 440
   * - ``lane_packets``
     - ``aperture_write``
     - An APERTURE write no longer sets ``mux_sel``
     - Word 0, a header with ``mux_sel`` 0 for 5
   * - ``lane_packets``
     - ``disabled_element_read``
     - A disabled element of a running lane reads its memory and keeps its weight
     - Word 43, cycle 1240, in the second window's first samples
   * - ``lane_stopped``
     - ``stopped_subaperture``
     - The lines read and weight the sums of a stopped sub-aperture
     - Word 75, cycle 1900, in the window with lanes 2 and 3 stopped
   * - ``lane_stopped``
     - ``register_reload``
     - Only a law packet reloads zone 0 of the next shot
     - Word 174, cycle 4124, in zone 0 of the first window after the enabling packet
   * - ``lane_reset``
     - ``refused_count_reset``
     - ``rst_n`` no longer clears the count of refused triggers
     - Word 13, a status word with 3 refusals for 2
   * - ``lane_reset``
     - ``mux_sel_reset``
     - ``rst_n`` no longer clears ``mux_sel``
     - Word 0, a header with ``mux_sel`` 21 for 0
   * - ``lane_reset``
     - ``laws_valid_reset``
     - ``rst_n`` no longer makes the laws invalid
     - Word 2, cycle 1062
   * - ``lane_reset``
     - ``link_first_beat``
     - The link side drops the first beat that it should accept after a reset
     - Word 1, cycle 1074, with the first packet's registers lost
   * - ``lane_reset``
     - ``link_early_release``
     - Both reset synchronizers release after one edge, so the link side takes the beat before the first
     - Word 13, a status word with a partial frame

The run's own case passes on eleven of these mutants: ``hold_kept``, ``trigger_in_test`` and ``laws_kept`` in
``laws``, ``frame_zero_enables``, ``disabled_element_read``, ``stopped_subaperture`` and ``register_reload`` in
``packets``, and ``refused_count_reset``, ``laws_valid_reset``, ``link_first_beat`` and ``link_early_release`` in
``reset``. None of the twelve runs without the lane cases fails on ``refused_count_reset``, ``laws_valid_reset``,
``disabled_element_read`` or ``link_early_release``. ``stopped_subaperture`` is also caught by ``laws``, ``delays``
and ``drain``, ``register_reload`` by ``laws`` and ``drain``, and ``link_first_beat`` by the directed reset in
``jtag_mbist``. ``make check-case-mutants CASE_MUTANTS_ARGS='--cases lane_packets lane_reset'`` runs the pairs of
the named cases alone. The bad inputs of the check are in ``tests/cases/checks``.

White-box bench
---------------

Some properties of the design cannot be seen at the pins: which clocks run, which SRAM reports a fault, which link
beats the frame assembler keeps, and which registers the trackers work with. The white-box bench checks them. It is
the same testbench compiled with ``WHITE_BOX`` defined, together with two bench files that bind into the kit's models
and not into the RTL. ``tb/gate_monitor.sv`` watches every clock gate cell (``sg13g2_slgcp_1``), its enable, its test
enable and the edges of its gated clock. ``tb/sram_fault.sv`` places a stuck-bit injector in each SRAM model, which
the bench can turn on for one SRAM at a time. Both find the instances by name, which the netlists keep. The check of
the trackers' registers reads RTL signals by their hierarchical names (the trackers' inputs, the outputs of the
configuration registers and the shot control's trigger acceptance), so it is built only with ``WHITE_BOX_RTL``
defined and cannot run on a netlist. The sign-off configuration lists it as an extra bench, because the main
testbench must not reach inside the chip, so its runs count for coverage and mutants but not at a release. ``make
bench-verilator`` and ``make bench-sim`` run it after the testbench.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Run
     - What it asserts
   * - ``idle``
     - From the first frame of the idle stream on, no clock edge at any lane, line MAC or tracker root gate or any
       SRAM read gate (4 lane, 4 line and 8 tracker gates, 11 read gates). The stream starts more than 60 cycles after
       the last packet, when the zone 0 reload has ended
   * - ``workload``, ``laws``, ``drain``, ``jtag_mbist``, ``test_mode``
     - After each window, every lane, line MAC and tracker root gate has its enable low from cycle 24 after
       ``rx_active`` falls, until the next trigger, packet, reset or memory test request
   * - ``workload``, ``laws``, ``drain``, ``jtag_mbist``, ``test_mode``
     - In each window, from its first line sample at the trackers to the cycle in which tracker 0 gives its record,
       the line enable, THRESHOLD, GATE start and length, BLANK and ENVELOPE shift at the inputs of each of the four
       trackers equal the configuration registers of the cycle in which the window's trigger was accepted. A run
       fails if windows closed at the pins but none was checked to its record, or if an accepted window reached no
       record. A reset or ``scan_en`` drops the windows in progress
   * - ``test_mode``
     - After the two windows, ``scan_en`` is held high for 32 core cycles with ``tck`` running, and each of the 154
       clock gates must pass at least one edge. The pin checks stop there, since every register then takes its input
   * - ``mbist_faults``
     - A stuck bit in each of the 11 SRAMs in turn, each time with the memory test of all SRAMs through JTAG. The
       bench finds exactly one SRAM model for each fail bit by instance name, and the status must show fail and
       exactly the fail bit of that SRAM. Then a stuck bit in D2 with D2 left out of the select word, which must pass
       with no fail bit. Last, a run with D2 selected whose request falls and rises again 15 us in, with D2 left out
       of the new select word. The run must ignore that edge and show D2's fail bit alone
   * - ``mbist_macros``
     - The same runs with a stuck bit in each SRAM macro in turn, for a design whose SRAMs may be built of several
       macros of any kit type. The bench places every macro that it finds under its SRAM by instance name, prints
       each SRAM's macros and types, and fails if an SRAM has no macro or a macro belongs to no SRAM. On the release
       RTL it makes the same 11 runs as ``mbist_faults``, and on the scratch RTL of 256x32 delay memories 15
   * - Every run
     - The bench reads the beats that it drives as the link input rules do. Each start beat, and each payload beat
       that a header announces, allows one clock edge of the frame assembler's beat register (its gate
       ``u_beat_gate``) within 16 core cycles after the beat's second half is driven. An edge with no such beat
       fails the run, so an idle beat, also one that follows a packet's last payload beat, must load nothing.
       ``mbist_faults`` and ``mbist_macros`` send no beats

The bound of 24 cycles comes from the latency. Frame ``W-1`` is accepted in the cycle before ``rx_active`` falls,
its line sample is formed 20 cycles after acceptance (19 after the fall), and the last envelope word is written
4 cycles after that sample, in cycle 23 after the fall. No lane, line MAC or tracker holds work after that write, so
their root gates must be closed from cycle 24. In every window that the runs check, the last enable high is in
cycle 23. The root gates are ``u_lane_gate`` of each delay lane, ``u_line_gate`` of each line MAC, and
``u_timing_gate`` and ``u_track_gate`` of each tracker.

In ``test_mode``, 152 of the 154 gates pass edges with their functional enable low, so their test enable alone
opens them. The stuck bits alternate between 0 and 1 and lie at a different word and bit in each SRAM.

The beat register takes a frame's start beat, a packet's header and its payload beats, each in the cycle in which
the core reads it from the link FIFO. In the runs on the RTL that edge comes at most 5 cycles after the bench drives
the beat's second half (4 in test mode), so the bound of 16 cycles leaves room for a frame that waits in the FIFO.
Beats that a reset drops leave their allowance unused until it expires.

Checks on netlists
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Method
   * - Equivalence
     - The placed netlist (in CI) and the final netlist (in ``make signoff``) are proved equal to the RTL in
       functional mode, every compare point included. The sign-off command's own ``rtl`` check leaves about 300 of
       its compare points, the lanes' interpolation registers, to random simulation; this proof covers them
   * - Gate-level testbench
     - The sign-off command runs every testbench run on the synthesized and the final netlist from random starts
   * - Scan shift
     - A pattern shifted through all eight chains of the stitched netlist, every cell checked against the chain list
   * - Reset with unknowns
     - A four-state simulation of the netlist from X, in which no control output may be unknown after the resets
   * - Memory test
     - All 11 SRAMs tested through the JTAG pins on the netlist. The check then finds each SRAM macro in the netlist
       and its type, and runs once more for each macro of D2, L1 and O0, with the stuck-bit model of that macro's own
       type swapped in. Each of these runs must find the faulty SRAM at its own bit of the fail map and at no other.
       The check fails if an SRAM has no macro, if a macro lies outside the 11 SRAMs, if a type has no stuck-bit model
       with its ports, or if a type gets no stuck-bit run
   * - Memory test, scratch memory types
     - A scratch netlist, not a release, whose delay memories are each built of two two-port 256x32 macros banked by
       the top address bit (``tests/cases/memory_types``, ``make check-mbist-scratch``). Every delay memory must be
       of 256x32 macros, and a stuck bit in either 256x32 of D2 must be found at D2's fail bit alone. The white-box
       bench's ``mbist_macros`` passes on the same RTL (``make bench-mbist-scratch``). This shows that both benches
       follow the macro types of the design that they are given
   * - Configuration read-back
     - Register packets sent at the pins of the netlist, and all eight registers read back through the TAP, before
       and after the packets (``tb/netlist/readback_tb.sv``). On main it runs on the scanned netlist in ``make
       check-netlist`` and on the final netlist in ``make signoff``. Releases 1.2 to 1.4 ran it from their patched
       copies
   * - IDCODE
     - The same read-back run first reads IDCODE at the pins and fails unless it is 0x10C2B001, the baseline's and the
       derivative's value (0x30C2A001 in release 1.4's run). The testbench's ``jtag_mbist`` run checks the same value
       on the RTL and the netlists
   * - Power ratio
     - Idle and partial-load power against full load at the slow, typical and fast corners. The idle, partial and
       workload runs are simulated once on the netlist, and each corner reads their activity with its own Liberty and
       parasitics. On the final layout these are the hand-off SPEF files, of which the slow and fast ones scale the
       typical extraction's capacitances by 1.12 and 0.88. The partial and full loads are taken from the first rise
       of ``rx_active`` to its last fall in their own runs, and the SRAMs' accesses are counted over the same span.
       Idle is taken over its whole run, in which ``rx_active`` must never rise. A run with windows whose
       ``rx_active`` does not fall after every rise fails the check. Every corner must meet both limits, and a corner
       that cannot be estimated fails the check
   * - Power span
     - The sign-off configuration's ``from_ns`` and ``to_ns`` must each lie within one core cycle of the first rise
       and last fall of ``rx_active`` in the workload run on the final netlist
   * - Clock tree
     - Insertion from the ``clk`` pin and skew over every flop and SRAM clock pin of ``clk`` at the slow corner, with
       extracted wires. Clock gates are nodes of the tree and are reported apart

``make check-netlist`` runs the memory test, the scan shift, the reset with unknowns and the read-back on the
flow's scan-stitched netlist (``build/flow/3_2_scan_stitch.v``) and prints the run time of each. The benches of the
memory test, the reset and the read-back also read IDCODE at the pins.

Each of the project's checks is shown failing on a bad input kept in ``tests/cases/checks``.

Known weaknesses
----------------

The sign-off command's mutants, with the testbench and the white-box bench together, leave no survivor among the 30
drawn over all modules or the 20 in control logic (30 of 30 and 20 of 20 in the run of its design, bench, coverage
and mutants checks at commit e918b8e, and again in the ``make signoff`` run of release 1.0 at e8f1f4c). The draw is
the one of the clean-checkout ``make signoff`` runs at commits 62b7bf3 and 181d568, where the count was 29 of 30. The testbench alone catches 26 of 30 and 18 of 20, which meets
the bars of 26 and 14 that the sign-off command applies to it alone at a release, with no margin over all modules.
The release run at e8f1f4c (``signoff run --release``) proved mutant 15 equivalent at the pins and drew mutant 33 in
its place, which the ``saturation`` run catches, so the testbench alone caught 27 of 30 and 18 of 20 there.

The six mutants that the testbench misses were each worked through the RTL, and none can change an output word,
status word, JTAG value or pin under any stimulus that :doc:`interface` defines. So no test at the pins was added
for them. The white-box bench catches each one.

.. list-table::
   :header-rows: 1
   :widths: 6 26 52 16

   * - No.
     - Change
     - Why no pin test can catch it
     - White-box run
   * - 1
     - D2's bit of the fail map's mask stuck at 0
     - The bit matters only when D2 fails its March C- test, and a fault-free SRAM never fails it. The core refuses
       triggers and drops packets for the whole run, so no traffic at the pins can disturb the test
     - ``mbist_faults``
   * - 15
     - The root gate enable of line MAC 0 stuck at 1
     - Every register of the line MAC sits behind a second gate with its own enable (law load, pipeline or output),
       so a root gate that never closes changes only the clock power
     - ``drain``
   * - 17
     - The test enable at the cell of configuration slot 0's gate stuck at 0
     - It acts only while ``scan_en`` is high. The specification gives no function at the pins in scan shift, and
       the chains that decide the pins there exist in the netlist alone
     - ``test_mode``
   * - 30
     - Bit 0 of the frame assembler's payload count inverted in its decrement
     - Idle beats after a packet are passed on as packet beats, which the configuration registers ignore (see below)
     - every run
   * - 92 (control)
     - The line-law memory's enable stuck at 1 in its read-pending flag
     - The read data register is then clocked in every cycle without a write and loads the word that the macro's
       output already holds. The law bus takes that register only in the cycle after a read, when it holds the read
       word either way, so only power differs
     - ``idle``
   * - 97 (control)
     - Bit 0 of delay lane 0's busy count stuck at 1 in its decrement
     - The count stops at 6, so lane 0 stays clocked after its first frame. In a window with sub-aperture 0
       disabled its sum register takes sums that the line former neither writes nor reads, so only power differs
     - ``drain``

In the sign-off command's table, 15 and 97 are caught first by the root gates of ``drain``, which must close 24
cycles after each window, 92 by the idle stream's SRAM read gates, and 17 by the gates that ``scan_en`` must open.

Mutant 110 in control logic held the controller's idle-state condition at 1 where a run starts, so a rising edge of
the request inside a run took the select word again. It survived the same draw before the second-edge check of
``jtag_mbist`` and ``mbist_faults`` (28 of 30 and 19 of 20, and 25 and 17 by the testbench alone, in the ``make signoff``
run at commit 6c802c5). The ``jtag_mbist`` run now catches it at the pins. It does so only
because the second edge comes 15 us into the run, while the two-port 512x32 SRAMs are in their pass, so D2 would
read words that the run never wrote. The ``mbist_faults`` check does not depend on that timing.

The missing reset of ``line_valid_q`` in the line former survived the same draw before the stopped-clock resets of
``reset`` and ``test_mode`` (25 of 30 by the testbench alone, in the ``make signoff`` run at commit 6c802c5). The register enables
its own clock gate, so the first ``clk`` edge after a reset clears it. In functional mode the core's reset
synchronizer holds the core in reset for two edges after ``rst_n`` rises, so the register is clear before anything
reads it, even when ``rst_n`` falls and rises with ``clk`` stopped. No test in functional mode can catch it. With
that reset taken out of a copy of the RTL, the ``reset`` run passes and the ``test_mode`` run fails. In test mode
the synchronizers are bypassed, so a reset while ``clk`` stands still releases the core before the first edge. If
``clk`` stopped in the cycle in which a line sample is formed, tracker 0 then takes a sample that opens its window
flag, the core never becomes idle and a memory test waits for good. It needs the stop in exactly that cycle, which
the 20-cycle latency and the steady frame interval of test mode give.

Mutant 30, the frame assembler's payload count (``payload_left_q``) with bit 0 inverted in its decrement, survived
every bench before the check of the beat register. The count then never reaches zero, so every beat without a start
bit up to the next start beat is passed on as a packet beat, where the count should stop after the payload beats
that the header announces. The configuration registers count the payload beats again from the header's count field
and ignore every packet beat after the last one. The extra beats also load the assembler's beat register, which the
next start beat loads again before a frame uses it. No output changes. The ``jtag_mbist`` run sends such beats with
data after a register packet and checks that ``mux_sel`` keeps the packet's value. Fewer payload beats than the
header announces cannot arrive, because the link sends a beat in every cycle and a beat without the start bit
continues the packet. A packet cut off by a start beat is dropped and counted, which the ``packets`` run checks.

The specification says that idle beats are ignored, so the white-box bench now holds the beat register to the beats
that carry something (see `White-box bench`_). A copy of the RTL with the mutant's change, built outside the
repository, fails each of the six white-box runs that send beats, first at an idle beat soon after the first packets
(cycle 1173 of ``jtag_mbist``, cycle 51 of ``laws``). The same runs pass on the RTL. The check works through the
clock gate monitor, so the sign-off command's mutant runs on a netlist see it too.

The specification's reset table gives the state that ``rst_n`` low sets, and the stopped-clock checks hold the pins
to that state (``rx_active`` low, ``mux_sel`` zero, ``out_valid`` and ``out_start`` low, ``out_data`` zero) while
the clocks stand still. That a reset may come without a clock is stated only in :doc:`integration` (Resets and test
pins), and the level of ``out_clk`` in reset is not stated, so it is not checked. How test mode with ``scan_en`` low
behaves, including the memory test, is given only by the test clocking and the bypassed synchronizers in :doc:`plan`
(Test).

A register packet committed while a window drains takes effect from the next window, and the draining window's
envelope words and records follow the registers of its own trigger (:doc:`interface`, Configuration registers). The
reference model keeps each window's registers from its trigger, which a self-check of the model shows with a write
five beats after a window's last frame. The ``drain`` run checks the rule at the pins. It failed on the RTL as it
stood before commit 42d9013, and passes since. On the earlier RTL the first failed check was word 14 of the case, in
cycle 592, whose first byte left in cycle 585.
Window 1 runs line 0 alone, and a packet that enables line 1 reaches the pins 6 cycles after ``rx_active`` falls.
The header announces 14 words, but after the record of line 0 the chip sends ``0x40000000``, an empty record of line
1, where the status word ``0x00000000`` is expected. The simulator stops at the same word in the same cycle. The
output link finds packet starts by the header's length, so ``out_start`` is misplaced from there on and the run
reports no later window on its own. A copy of the bench with the error limit lifted printed every word of the same
run, and aligned by window they show the following.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Window
     - Write in its drain
     - Words against the model
   * - 1
     - Enable line 1
     - An extra empty record of line 1
   * - 2
     - Enable lines 2 and 3
     - Extra empty records of lines 2 and 3
   * - 3
     - Disable lines 1 to 3
     - The last envelope word holds line 0's byte alone, and the records of lines 1 to 3 are missing
   * - 4
     - Enable lines 1 to 3, disable line 0
     - The records of lines 1 to 3 from window 3 take the place of line 0's record
   * - 5
     - Lines 0 and 2 alone, elements 4 to 11 alone
     - The last envelope word has line 0's last byte of window 4 and no bytes of lines 1 and 3. The chip sends line
       0's record of window 4 and line 2's record, where the records of lines 1, 2 and 3 are expected
   * - 6
     - THRESHOLD, GATE, BLANK and ENVELOPE
     - As expected
   * - 7
     - Lines 1 and 3 alone
     - The last envelope word has bytes of lines 1 and 3 and none of lines 0 and 2. The records of lines 1 and 3
       from window 5 take the place of those of lines 0 and 2
   * - 8
     -
     - As expected

So the chip wrote the last envelope word and the records of a window with the line enables that stood when it
wrote them, not with those of the window's trigger. The output packer masked the envelope bytes and selected the
record slots with the live ENABLES register, and a disabled tracker's record register keeps its last record, which
the packer sent once the line was enabled again. Since commit 42d9013 the packer takes the enables from the header
of the packet that it writes, and the trackers take their enables and tracking registers with the window's first
line sample and keep them to its end, as the line former does with its enables. All other words matched the model. In windows 2, 5 and 8 the lines
enabled in the previous drain give the model's envelope and records, so in this run a tracker that starts its timing
stages in the middle of the drained samples carries nothing into its next window. Nothing in the table comes from
the element enables written after window 5 or the tracking registers written after window 6.

The packet headers reach the pins 4 to 12 cycles after ``rx_active`` falls, and each commit follows once its payload
beat has crossed the link FIFO. The writes after windows 3, 5 and 7 changed the last envelope word, which is written
23 cycles after the fall, and the one after window 4 did not, so the commits land near the end of the drain, around
the last line sample, the last envelope word and the records. A write early in the drain, while most of the last
frames are still before the line former, needs a header that may still find the window open, and the model rejects
such a case as timing-dependent. CONTROL, WINDOW and APERTURE are not written in a drain.

The run is in the sign-off command's bench list in ``design.json`` since it passes, and ``make bench-verilator``
and ``make bench-sim`` run it. The tracking registers written in a drain (after window 6) changed no word on the
earlier RTL either, so at the pins the run shows the trackers' hold only through the line enables. Its bad input is
``tests/cases/checks/drain_early``, whose words are those of a chip that applies each write to the draining window.
The run fails on word 0 of that case, a header with lines 0 and 1 where the chip sends line 0 alone.

The white-box bench runs the same case and checks the trackers' hold inside the chip (see `White-box bench`_). In
its ``drain`` run the writes after windows 1, 2, 3 and 7 reach the registers 212 to 216 cycles after the window's
first line sample at the trackers, before its last one. Those after windows 4, 5 and 6 reach them 1 to 4 cycles
after the last line sample, up to the cycle of tracker 0's record. The white-box ``drain`` run in Verilator was
shown failing on two copies of the RTL, each with one change to ``rtl/paut_core.sv``, built in the build folder and
not committed.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Copy of the RTL
     - Testbench, ``drain``
     - White-box bench, ``drain``
   * - The trackers connected straight to the registers, as before commit 42d9013
     - Fails at word 43, the last envelope word of window 3, because trackers 1 to 3 stop before its last samples
     - Fails on the line enables in windows 1 to 5 and 7, and on THRESHOLD, GATE and BLANK in window 6. The run
       stops at its limit of 30 errors
   * - The line enables held, THRESHOLD, GATE, BLANK and ENVELOPE passed straight from the registers
     - Passes, 129 words
     - Fails with 20 errors, all in window 6: each of the five tracking inputs at each of the four trackers

On the second copy the first and last errors read::

    ERROR at 20993.1 ns, cycle 2413: tracker hold: window 6, tracker 0, threshold is dac, expected 1388 from the trigger, 217 cycles after the first line sample, 1 after the last
    ERROR at 21019.2 ns, cycle 2416: tracker hold: window 6, tracker 3, envelope_shift is 7, expected 8 from the trigger, 220 cycles after the first line sample, 4 after the last

THRESHOLD 5000 (``1388``) becomes 3500 (``dac``) one cycle after the last line sample, in time for that sample's
echo test. No output word of the case changes, so the testbench passes. The hold of the tracking registers is now
checked, though only by the white-box bench. Its check reads RTL signal names and is built only with
``WHITE_BOX_RTL`` defined, which ``make bench-verilator`` and ``make bench-sim`` set and the sign-off command's
extra bench does not, because its mutant runs see a netlist in which only cells keep their names. So no mutant of
the sign-off command's draw can be caught by this check. A run of its design, bench, coverage and mutants checks at
commit 02a48dc, with ``drain`` added to the white-box runs, gave the counts of the earlier runs: 29 of 30 and 20 of
20 with both benches, 26 and 18 by the testbench alone, and the frame assembler's payload count, described above,
as the one survivor. The commands for both copies are listed with the other bad inputs of the design checks.

The white-box bench finds the clock gates and SRAM models by instance name. It was run on the RTL only. The netlist
memory test shows fail reporting for one SRAM of each type (D2, L1 and O0), not for all 11.

A memory test leaves 0 in every word of the delay memories, which is also the model's sample before a window. So the
window after a memory test in ``lane_windows`` cannot show a lane that reads a word from before the window. It
shows only what the lane's registers keep from the window before the test. A zone holds a whole number of quads, so
every zone starts on a frame that is a multiple of four, and no case can start a zone on an odd frame. The output is
a decimated envelope that decays, so an error in a single sample of one sum shows only where it sets the envelope at
a decimated sample or moves an echo. The quiet starts show every error in a window's first samples. Elsewhere an
error over a run of samples shows, as every mutant above did, but not every error in a single sample.

The cases show at the pins only what the lanes give. Whether a disabled element or a stopped lane reads its memory,
and what a stopped lane's sum register keeps, show only through the line samples. The present RTL has no channel
mask on the link side, so ``lane_reset`` cannot show the mask enable or its synchronizer. It shows that a packet
starting in the first beat after a reset arrives whole, with address bits in a field that the mask of the window
before the reset would cover. The refused trigger in ``lane_reset`` comes about 6 to 8 core cycles after the core
leaves reset, because the model rejects a trigger whose synchronizer may overlap the reset. A trigger in the first
cycle after ``rst_n`` is shown by the directed reset in ``jtag_mbist``, against that run's own checks.

The testbench does not fill the link FIFO, and does not shift scan chains, which the netlist scan check does. Outputs
in test mode are checked only for ``out_valid`` and ``out_start``, because ``out_data`` carries the scan outputs.
