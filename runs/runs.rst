Runs
====

Each row is one run of the flow on the full chip. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and
the specification's uncertainty. Until the clock tree exists, clocks are ideal. Area is the standard-cell area
without pads and SRAMs. A record of each run that decided something is linked from its name.

.. list-table::
   :header-rows: 1
   :widths: 22 10 16 9 9 9 9 8 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um²)
   * - :doc:`first_synthesis`
     - 13a8de0
     - synthesis
     - -1.19
     - -48.97
     - not run
     - not run
     - not run
     - 499,000
   * - :doc:`first_placement`
     - 48e606b
     - detailed placement
     - +0.917
     - 0.000
     - -0.671
     - 0.099
     - not run
     - 619,000

Power and other estimates made on these runs are in :doc:`placement_power`.
