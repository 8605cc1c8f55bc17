SRAM access energy counted transition by transition
===================================================

The power check estimated every cell, the SRAMs included, with the timer's power report on the simulated activity.
An SRAM's access energy sits on its clock pin, in Liberty groups whose ``when`` condition names the enables, such as
``A_MEN & A_WEN & !A_REN`` for a write. The timer weighs each group by the probability that its condition holds and
takes that probability as a product of the pins' own probabilities, as though the pins were independent. An access
raises its memory enable and its write or read enable together, so the product gives about half of each access.

Count of one delay-lane SRAM
----------------------------

Lane 0's two-port 512x32 SRAM in the partial run on the final netlist of the sign-off run at commit 6c802c5
(``runs/closure_signoff.rst``), counted from the run's VCD at each rising clock edge, with the enables' values
before the edge:

.. code-block:: text

   port A, A_MEN & A_WEN & !A_REN (write)     3,648 edges   x 35.0454 pJ
   port B, B_MEN & !B_WEN & B_REN (read)      3,520 edges   x 29.1692 pJ
   edges without an access                    1,560 edges   x 0 pJ
   in 48.546 us                               4.75 mW (slow Liberty)
   the timer's report for the same instance   2.46 mW

Method
------

``scripts/macro_energy.py`` reads the internal-power groups of every memory cell in the Liberty files that the check
is given. At every transition of every pin of an SRAM instance in a VCD it adds the energy of each group whose
condition holds on the pins' values just before that time step. The SRAM tables are scalar, so an energy does not
depend on slew or load. Values inside ``$dumpvars`` are starting values, a pin that leaves an unknown value (as after
reset) is not priced, and the check fails when more than 0.5% of the transitions cannot be decided because a pin or
a condition's pin is unknown. The transitions are counted once for each run, beside the timer's sessions, and priced
at each corner's Liberty. The SRAMs' leakage and the switching of the nets that they drive stay the timer's.
``make check-sram-energy`` (in CI) prices a hand-made VCD of one SRAM at 1.606 mW, the figure summed by hand from
the slow Liberty, and must see the same VCD without its memory enable refused (``tests/cases/checks``).

The supply step at a window's edges (``scripts/supply_step.py``) replaces the SRAMs' part of each slice the same way.

Before and after
----------------

The power check was run again at commit 5909d0c on the same final netlist, DEF, parasitics and simulations as the
sign-off run at 6c802c5. Core cells and SRAMs, without the pads:

.. code-block:: text

   power ratio: typical: idle: SRAM internal power 0.303 mW counted transition by transition, against the timer's 0.021 mW
   power ratio: typical: partial: SRAM internal power 13.759 mW counted transition by transition, against the timer's 6.314 mW
   power ratio: typical: full: SRAM internal power 30.731 mW counted transition by transition, against the timer's 15.013 mW
   power ratio: PASS: slow: idle 9.8% of full load (4.719 of 47.967 mW), limit 15%
   power ratio: FAIL: slow: partial 49.7% of full load (23.860 of 47.967 mW), limit 45%
   power ratio: PASS: typical: idle 9.4% of full load (5.446 of 57.706 mW), limit 15%
   power ratio: FAIL: typical: partial 49.6% of full load (28.613 of 57.706 mW), limit 45%
   power ratio: PASS: fast: idle 9.1% of full load (6.575 of 72.012 mW), limit 15%
   power ratio: FAIL: fast: partial 49.4% of full load (35.571 of 72.012 mW), limit 45%

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Slow corner
     - Idle
     - Partial
     - Full
   * - Timer's SRAM figure
     - 4.488 mW, 12.8%
     - 17.759 mW, 50.6%
     - 35.081 mW
   * - SRAMs counted
     - 4.719 mW, 9.8%
     - 23.860 mW, 49.7%
     - 47.967 mW

Full-load power of the core at the typical corner is 57.7 mW with the SRAMs counted, against 42.0 mW before. The
sign-off command's ``power`` figure for that run, 55.5 mW with the pads, comes from the command's own estimate; its
report gives the SRAMs 15.05 mW in all and lane 0's SRAM 2.96 mW at the typical corner, where the count gives
30.73 mW and 5.83 mW. How the command reaches its figure was not examined. Its static drop is judged at its own
figure, 41.3 mW of core. A drop scales with the current, so at the counted 57.7 mW the 0.345% of that run would be
about 0.48%, within the 1.6% limit; this is an estimate, not a run.

What the count means for the partial load
-----------------------------------------

By unit at the slow corner, with the SRAMs counted:

.. code-block:: text

   unit (mW)                      idle    partial       full
   u_core.u_delay                0.249     14.202     27.586
   u_core.u_line                 0.270      3.189     10.814
   u_core.g_line[*].u_track      0.074      0.807      2.644
   u_core.u_link_rx              2.771      2.544      2.575
   u_core.u_law                  0.551      1.081      2.087
   u_core.u_xbar                 0.111      0.794      0.917
   (other units)                 0.693      1.243      1.344
   total                         4.719     23.860     47.967

The units whose work follows the enabled elements and lines (delay stage, line former, trackers and law memory)
come to (14.202 + 3.189 + 0.807 + 1.081) / (27.586 + 10.814 + 2.644 + 2.087) = 44.7% of their own full load. The
link receiver, which assembles the link's frames whatever the load, adds 2.5 mW to both loads, and with it alone
the ratio would be 47.7%. The budget of 45% on the workload's schedule therefore leaves no room for any logic that
runs in every window, and the miss does not depend on how the SRAMs are counted.

The sign-off command's power at the counted energy
--------------------------------------------------

The sign-off command's report of the run at 0ce22fb gives the SRAMs 15.05 mW in the workload at the typical corner,
the same figure as the timer's estimate in the power check, which weighs each access by its enables as though they
were independent. Its ``power`` figure (55.73 mW with 14.19 mW of pads) and the static drop that it judges at that
figure therefore carried about half of the SRAMs' access energy.

The sign-off configuration now adds the missing part to each SRAM with the command's ``macro_mw`` setting: the
counted power less the timer's, per instance in the typical workload of that run, averaged over each macro's
instances. The counted figures differ little between the instances of the delay and line memories (2.87 to 2.95 mW
and 0.65 to 0.66 mW added), and the three single-port memories get 0.485 mW each where the two law memories need
0.73 and 0.69 mW and the output buffer 0.04 mW. ``signoff run --only power,ir --record`` on the layout of that run
then gave:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Sign-off command, typical corner
     - Before
     - After
   * - SRAMs
     - 15.05 mW
     - 30.77 mW
   * - Power with the pads
     - 55.73 mW
     - 71.45 mW
   * - Core and SRAMs (without the 14.19 mW of pads)
     - 41.54 mW
     - 57.26 mW
   * - Static drop, VDD
     - 0.325%
     - 0.456%
   * - Static drop, VSS
     - 0.278%
     - 0.393%

The core figure now agrees with the power check's 57.34 mW to 0.1%, and the drop stays within the specification's
1.6% at the workload's power. The added powers are fixed numbers, so they must be renewed from the power check if
the RTL, the workload or the memories change.
