Runs
====

Each row is one run of the flow on the full chip. Slack is at the slow corner (1.08 V, 125 C) with 5% derates and
the specification's uncertainty. Until the clock tree exists, clocks are ideal. From the clock trees on, clocks are
propagated and hold is the worst of the slow and fast corners, and a routed run gives the sign-off command's own
figures. Overflow is that left by global routing, and DRC counts the markers of the kit's rule decks on the GDS.
Area is the standard-cell area without pads, SRAMs and filler cells. A record of each run that decided something is
linked from its name.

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
   * - :doc:`clock_trees`
     - 0944f34
     - clock trees, repair
     - +0.425
     - 0.000
     - +0.052
     - not run
     - not run
     - 653,503
   * - :doc:`first_signoff`
     - 66e98f3
     - GDS, sign-off
     - +0.342
     - 0.000
     - +0.017
     - 3 tracks
     - 519
     - 663,786
   * - :doc:`first_route`
     - 320f420
     - GDS, sign-off
     - +0.360
     - 0.000
     - +0.080
     - 1 track
     - 0
     - 662,408
   * - :doc:`gated_roots`
     - 79bc466
     - GDS, sign-off
     - +1.152
     - 0.000
     - +0.076
     - 3 tracks
     - 0
     - 640,608
   * - :doc:`clock_trunk`
     - 0a7b678
     - final, sign-off slack, clocks, electrical
     - +1.152
     - 0.000
     - +0.076
     - 3 tracks
     - not run
     - 635,896
   * - :doc:`metal5_grid`
     - dbb6313
     - GDS, sign-off IR and DRC
     - +0.896
     - 0.000
     - +0.087
     - 1 track
     - 0
     - 643,232
   * - :doc:`closure_signoff`
     - 6c802c5
     - GDS, sign-off
     - +1.014
     - 0.000
     - +0.068
     - 6 tracks
     - 0
     - 643,237
   * - :doc:`clean_checkout`
     - 62b7bf3
     - GDS, sign-off
     - +1.014
     - 0.000
     - +0.068
     - 6 tracks
     - 0
     - 643,237
   * - :doc:`drain_signoff`
     - 181d568
     - GDS, sign-off
     - +1.064
     - 0.000
     - +0.064
     - 1 track
     - 0
     - 648,824
   * - :doc:`repeat_signoff`
     - 0ce22fb
     - GDS, sign-off
     - +1.064
     - 0.000
     - +0.064
     - 1 track
     - 0
     - 648,824
   * - :doc:`release_signoff`
     - e8f1f4c
     - GDS, sign-off, release
     - +1.064
     - 0.000
     - +0.064
     - 1 track
     - 0
     - 648,824
   * - :doc:`eco_readback` (release 1.2)
     - 92d596d
     - ECO, GDS, sign-off, release
     - +1.064
     - 0.000
     - +0.058
     - 37 edges over adjusted capacity
     - 0
     - 653,819
   * - :doc:`spare_cells` (release 1.3)
     - 3bc343d
     - spares, GDS, sign-off, release
     - +1.064
     - 0.000
     - +0.059
     - tie nets routed incrementally
     - 0
     - 675,360
   * - :doc:`metal_revision` (release 1.4)
     - fc0d70b
     - metal-only change, GDS, sign-off, release
     - +1.064
     - 0.000
     - +0.059
     - changed nets alone, the rest held
     - 0
     - 675,360
   * - :doc:`metal_revision` (release 1.4, repeated)
     - 49947b1
     - the release's make signoff repeated from a clean clone, release 1.4 compared with its record
     - +1.064
     - 0.000
     - +0.059
     - changed nets alone, the rest held
     - 0
     - 675,360
   * - :doc:`spare_flop_trial` (outside the releases)
     - f83e08f
     - both ways routed on release 1.3, frozen check; slack on the flow's extraction
     - +1.097
     - 0.000
     - +0.053
     - changed nets alone, the rest held
     - not run
     - 675,360
   * - :doc:`release_rebuild` (release 1.4 from its commit, clean clone)
     - 39bbc76
     - releases 1.0 to 1.4 to GDS at fc0d70b, each DEF and GDS equal to its record
     - as release 1.4
     - as release 1.4
     - as release 1.4
     - as release 1.4
     - not run
     - as release 1.4
   * - :doc:`derivative_baseline` (release 2.0's baseline, not a release)
     - 80c62d4
     - routed with release 1.0's flow, whole sign-off run (SIGNOFF PASS), netlist checks, scratch 256x32 memory test
     - +0.874
     - 0.000
     - +0.057
     - not read
     - 0
     - 651,673
   * - :doc:`derivative_estimate` (release 2.0, estimate)
     - 7f3290e
     - power estimate from release 1.4's power check and final netlist, no layout
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - :doc:`power_span` (main's baseline, power over the windows)
     - 524cfae
     - routed with release 1.0's flow, power check and the sign-off command's power and static drop
     - +0.915 (flow)
     - 0.000
     - +0.074 (flow)
     - not read
     - not run
     - not read
   * - :doc:`back_to_back` (main, the three mends)
     - 119226a
     - routed with release 1.0's flow, whole sign-off run (SIGNOFF PASS), own checks, release 1.4 rebuilt
     - +1.000
     - 0.000
     - +0.058
     - not read
     - 0
     - 662,234

   * - :doc:`pad_ring` (main, I/O fillers at three pad joints)
     - 962c961
     - routed with the pad plan's fillers and the ECO stage's clock buffer sizing, whole sign-off run (record failed), own checks, release 1.4 rebuilt
     - +0.814
     - 0.000
     - +0.031
     - not read
     - 0 (sign-off), 12 in the pad ring
     - not read
   * - :doc:`filler_signoff` (main, the same layout signed off)
     - 7584289
     - the same final DEF laid out from nothing, whole sign-off run with the renewed record (SIGNOFF PASS), own checks, release 1.4 rebuilt
     - +0.814
     - 0.000
     - +0.031
     - not read
     - 0 (sign-off), 12 in the pad ring
     - 662,131

Power and other estimates made on these runs are in :doc:`placement_power`, :doc:`final_checks`,
:doc:`partial_power`, :doc:`sram_energy`, :doc:`derivative_estimate` and :doc:`power_span`. :doc:`white_box_readback`
puts release 1.2's read-back sequences into the white-box build.
