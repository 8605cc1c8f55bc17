Read-back sequences in the white-box build
==========================================

Release 1.2 first left its four read-back sequences out of the white-box build of ``jtag_mbist``. The reason given
in the release 1.2 record (Before and after) was that the gate monitor found root gates open 24 cycles after the
read-back windows on the RTL as the mutant run reads it, and not on the plain RTL. This run put the sequences back
into the white-box build and found the cause in the testbench.

The failure
-----------

With the guard removed from the patch, the sign-off command's mutants check stopped at its baseline:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 388 s
           error run: with no mutant on, run test=jtag_mbist of paut_tb does not pass on the RTL as Yosys reads it

The white-box bench was then built on the plain RTL with the bench check's Verilator options, ``WHITE_BOX``
defined and the gate monitor and SRAM fault models added. Its ``jtag_mbist`` run failed with the same 30 error lines
at the same times, so the two readings of the RTL do not differ. The release 1.2 comparison had been made with the
testbench built without ``WHITE_BOX``, which has no gate monitor.

.. code-block:: text

   ERROR at 1091275.8 ns, cycle 125434: root gates open 24 cycles after rx_active fell:
     paut_tb.dut.u_core.u_delay.g_lane[1].u_lane.u_lane_gate

Both failing drains are rounds 0 and 6 of the drain commits, where the register packet follows the fall of
``rx_active`` by no link cycles. Round 3, with the same delay, passed.

Cause
-----

A waveform of round 0 with a few probed signals shows the order of events:

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Time (ns)
     - Cycle after the fall
     - Event
   * - 1,091,062.650
     - 0
     - ``rx_active`` falls on a rising ``clk`` edge
   * - 1,091,065.913
     - 0
     - The drain task queues the packet header, which sets the testbench's packet flag
   * - 1,091,067.000
     - 0
     - On the falling ``clk`` edge the gate check of the drain starts and clears the packet flag
   * - 1,091,075.913
     - 1
     - The header beat goes out (``link_ctl`` high)
   * - 1,091,201.850
     - 16
     - ``packet_committed``, then ``load_request`` one cycle later
   * - 1,091,236.650
     - 20
     - ``law_valid`` rises, and the law bus loads lanes 0 to 3, then lines 0 to 3, four words each
   * - 1,091,271.450
     - 24
     - Lane 1's gate enable rises for its law words, past the check's bound

The gate check ends at any packet, because a commit reloads the laws and opens the gates again. Here the header was
queued 1.1 ns before the check started, so the check never saw it. The race is between the testbench's link-side
thread and the check on the falling ``clk`` edge. The design behaves the same in both readings.

Fix
---

The drain task now queues the header no earlier than 0.75 of a ``clk`` period after ``rx_active`` falls. The link
driver takes the slot half a link period after the previous beat, so the header still goes out in the same beat,
and the commit and the law load keep their times. In round 0 the flag is now set at 1,091,069.175 ns, after the
check has started, and the check ends on the next falling edge. The comment above the sequences now says that they
run in the white-box build. The RTL hunks of the patch are unchanged, and the patched copy's RTL is byte for byte
that of the previous patch.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - White-box ``jtag_mbist``, plain RTL
     - fail, 30 error lines
     - pass, all 16 root gates closed within 24 cycles after 17 windows, the latest open in cycle 23
   * - White-box ``jtag_mbist``, RTL as the mutant run reads it
     - fail, the same 30 lines
     - pass, as above
   * - Testbench ``jtag_mbist`` (no ``WHITE_BOX``)
     - pass
     - pass, with the same log
   * - Mutants, both benches
     - baseline failed
     - 30 of 30, 20 of 20 in control
   * - Mutants, the testbench alone
     - not reached
     - 86.7% and 90.0%
   * - Coverage, both benches (lines, branches)
     - not run
     - 99.49%, 97.40%
   * - Coverage, the testbench alone
     - not run
     - 99.0%, 96.3%

The sign-off command ran with ``--only bench,coverage,mutants`` on the release 1.2 configuration and passed all three
checks in 15 minutes with four jobs (bench 765 s, coverage 767 s, mutants 912 s, side by side). With ``--only
bench`` on the release 1.3 configuration, which names the same patched testbench, it passed 17 of 17 items in
128 s. The white-box ``jtag_mbist`` run took 8.5 to 8.9 s in the mutants check.

Not run
-------

The gate-level runs, the simulator's runs of the patched testbench and a full ``make signoff`` were not run for this
change. The fix assumes the default clock ratio: with a link period below about 13 ns the wait could move the header
by one beat.
