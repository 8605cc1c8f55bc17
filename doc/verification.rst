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
     - ``rst_n`` in mid-window and in mid-packet, then configuration and a window from the first access after it
     - R1, R7
   * - ``jtag_mbist``
     - IDCODE and BYPASS, the memory test of all 11 SRAMs, a request as a window closes, triggers refused until the
       laws are rewritten, ``rst_n`` and ``trst_n`` alone with the request held high, and each reset in mid-traffic
     - R6, R8, R14, S5, S6
   * - ``test_mode``
     - Test mode with ``link_clk`` stopped and the link pins driven on ``clk``: configuration and two windows
     -

Every run also asserts that ``mux_sel`` changes only while ``rx_active`` is low, which backs the false path on
``mux_sel`` in the constraints, that ``rx_active`` keeps each level for at least two cycles, which backs its two-cycle
path to the pin, that each output byte is held for a whole ``out_clk`` period and changes only with its
rising edge, which backs the output link's multicycle path, that no control output is unknown after reset, and that
nothing leaves the chip while ``rst_n`` is low.

Checks on netlists
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Check
     - Method
   * - Equivalence
     - The placed netlist is proved equal to the RTL in functional mode
   * - Gate-level testbench
     - The sign-off command runs every testbench run on the synthesized and the final netlist from random starts
   * - Scan shift
     - A pattern shifted through all eight chains of the stitched netlist, every cell checked against the chain list
   * - Reset with unknowns
     - A four-state simulation of the netlist from X, in which no control output may be unknown after the resets
   * - Memory test
     - All 11 SRAMs tested through the JTAG pins on the netlist, then again with a stuck bit in L1, which must fail
   * - Power ratio
     - Idle and partial-load power against full load, from the netlist's simulated activity
   * - Clock tree
     - Insertion from the ``clk`` pin and skew over every flop and SRAM clock pin of ``clk`` at the slow corner, with
       extracted wires. Clock gates are nodes of the tree and are reported apart

Each of the project's checks is shown failing on a bad input kept in ``tests/cases/checks``.

Known weaknesses
----------------

The sign-off command's mutants leave four survivors among the 30 drawn over all modules, and three among the 20 in
control logic, which meets both bars. Of the first four, three change nothing at the pins: the missing reset of
``line_valid_q`` (the register is clocked during reset and clears), the scan-only test enable of one clock gate, and
the frame assembler's payload count, which the configuration counts again. The fourth, the fail-map bit of SRAM D2,
shows only when that SRAM fails, which the RTL testbench cannot model. The netlist memory test covers fail reporting
for L1 only. The three control survivors change only which cycles a clock runs: the line-law memory's read register
taking its unchanged output again, tracker 0's timing gate held open, and lane 0's busy count stuck, which keeps its
pipeline clocked.

The testbench does not fill the link FIFO or the output buffer, and does not shift scan chains, which the netlist
scan check does. Outputs in test mode are checked only for ``out_valid`` and ``out_start``, because ``out_data``
carries the scan outputs.
