Sign-off of the pad ring's fillers
==================================

main's layout with a 1 um I/O filler at three pad joints (:doc:`pad_ring`), whose final DEF is d13d251f from 962c961
on, had passed every check of the sign-off command's whole run but ``record``, whose figures were those of 119226a's
layout, and ``make signoff`` had failed release 1.4's rebuild on a missing GDS of release 1.0. This record holds the
renewal of the sign-off record, the cause of the missing GDS and its mends, and the ``make signoff`` call that signs
the layout off.

Sign-off record
---------------

``make signoff-run SIGNOFF_ARGS=--record`` (``signoff run signoff/paut_chip.toml --record``) on the layout made from
nothing at 6c2e3f2 wrote the run's 18 figures into ``runs/signoff.csv`` (commit b8cd47c). The run passed its other 29
checks in 40 minutes. The tolerances are the command's own and were not changed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Record of 119226a's layout
     - Renewed on d13d251f
   * - Setup slack, slow
     - 1.000 ns
     - 0.814 ns
   * - Hold slack, fast
     - 0.058 ns
     - 0.031 ns
   * - Excepted endpoints
     - 27,764
     - 27,716
   * - Power over the windows, typical
     - 80.61 mW
     - 80.68 mW
   * - Cell area
     - 662,234 um²
     - 662,131 um²
   * - Wire length
     - 2.334 m
     - 2.328 m

The other twelve figures (the bench's cycles, die and core area, exceptions, multicycles, maximum delays, period,
synthesized cells and timed endpoints) did not move.

Release 1.4's rebuild inside ``make signoff``
--------------------------------------------

``make signoff`` at 962c961 and again at b8cd47c failed ``release-rebuild-1.4`` the same way: the release's make
ended with status 0 after building releases 1.0 to 1.4, releases 1.2 to 1.4 came out equal to their records, and
the comparison found no GDS of release 1.0::

   release compare: ERROR: [Errno 2] No such file or directory: '.../releases/1.4/src/build/flow/paut_chip.gds'

962c961's logs were not kept. At b8cd47c the rebuild named the missing file with the end of its stage's logs (added
in cb74503), and the merge's log began::

   ERROR: .../sg13g2_pycell_lib/__init__.py:244: FileNotFoundError: [Errno 2] No such file or directory:
   '/tmp/NoFillerStack_code_pre.py'
   gds merge: read build/flow/final.def, top cell paut_chip
   gds merge: 401097 instances of 109 cells

Cause
~~~~~

Two faults met.

- The kit's PyCell library writes each of its modules to the temporary folder under a fixed name
  (``MODULE_pre.py``), imports it and removes it, while it loads. Release 1.0's merge in the rebuild started
  beside main's own merge in ``make signoff`` (its log last written at 18:38:59, main's merge from 18:38 to
  18:39:28), both in ``/tmp``, and one removed the other's file. The merge that lost started without the kit's
  library.
- The merge then stopped with ``sys.exit("gds merge: ERROR: the kit's cell library SG13_dev is not loaded")``.
  KLayout's ``-r`` ends a script's ``sys.exit`` with a message with status 0 and prints nothing, so make took the
  merge as done. The fill's eight parts failed to read the missing merged GDS, and the fill stopped the same way
  with status 0. The GDS merge, the fill and the bond pad script all stopped that way on their own errors.

The pad ring's decks, which had been added beside the rebuild, load no PyCell library and are not part of it.
Before the logs were read, a rebuild beside main's layout, the pad pairs and the long bench, and six fills of
release 1.0's merged GDS beside the pad ring and a whole sign-off run, all wrote their GDS.

Mends and checks
~~~~~~~~~~~~~~~~

- The GDS merge, the fill and the bond pad script print their errors and end with status 1 (cb74503). ``make
  check-layout-script-errors`` runs each on a wrong input: a missing layout to fill, a fill and a merge without a
  setting, and a bond pad from a merge script without its constants. Each must end with a status other than 0,
  print its error line and write nothing. On the scripts before the mend it failed all 4 cases (status 0, no
  line). It passes 4 of 4 now.
- ``flow/kit_klayout.sh`` runs KLayout with the kit's technology and library in a fresh temporary folder of its
  own, removed at its end. The GDS merge and the bond pad rule use it (7584289).
- Release 1.4's commit keeps its own merge, so the rebuild runs the release's make with a temporary folder of its
  own (a short path under the system's, since Yosys's abc can hang on a long one).
- ``make check-kit-library-race`` starts 24 runs of the launcher at once with one shared temporary folder, four
  times, and requires each run to load the kit's library. With the launcher as it stood (``KLAYOUT_PATH=...
  PDK=ihp-sg13g2`` before the command) it failed in 5 tries of 5, with 11 to 37 of the 96 runs started without the
  library. With ``flow/kit_klayout.sh`` all 96 load it, in 26 to 30 s.

Both checks run in ``make ci`` and at the start of ``make signoff``. main's final DEF (d13d251f) and its GDS (digest
6d9e5055 with timestamps cleared) came out unchanged by these mends. In a clean clone with them,
``make release-rebuild-1.4`` beside ``make layout-rebuild`` and ``make handoff`` found all 8 digests equal in
10.8 minutes.

``make signoff`` at 7584289
---------------------------

The call ran in a fresh clone of 7584289 with an empty build folder, an empty home and an environment holding only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``TMPDIR=/tmp``. It laid main out from nothing in 227 s,
ran the sign-off command's whole run beside the own checks and the pad ring's decks, and rebuilt release 1.4 from
its commit beside them, in 40.6 minutes:

.. code-block:: text

   SIGNOFF PASS paut_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   release rebuild: release 1.4 at fc0d70b: 4 layouts compared, 0 failed, 20.2 min
   kit library race: PASS: 96 of 96 runs, 24 at once, loaded the kit's library, with flow/kit_klayout.sh
   layout script errors: PASS: 4 of 4 wrong inputs refused
   clock tree: PASS: insertion 2.933 ns, limit 3.50 ns
   clock tree: PASS: skew 0.397 ns, limit 0.60 ns
   power ratio: FAIL: slow: partial 48.3% of full load (26.389 of 54.591 mW), limit 45%
   pad ring drc: ERROR: 12 markers of 1 rules in the pad ring
   signoff: failed steps: own/check-power pads/check-pad-ring
   29 passed, 2 failed

The whole run's checks, from its log (``build/signoff/signoff-run.log``), in the order they ended:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 6 s
   PASS  structure    6 of 6 items passed, 36 s
   PASS  placement    3 of 3 items passed, 275 s
   PASS  equiv        6 of 6 items passed, 408 s
   PASS  grid         11 of 11 items passed, 421 s
   PASS  parasitics   3 of 3 items passed, 431 s
   PASS  antenna      1 of 1 items passed, 436 s
   PASS  electrical   37 of 37 items passed, 437 s
   PASS  corners      18 of 18 items passed, 453 s
   PASS  slack        78 of 78 items passed, 458 s
   PASS  bench        17 of 17 items passed, 479 s
   PASS  crossings    19 of 19 items passed, 488 s
   PASS  exceptions   3 of 3 items passed, 543 s
   PASS  constrained  33 of 33 items passed, 544 s
   PASS  clocks       38 of 38 items passed, 544 s
   PASS  sdc          40 of 40 items passed, 544 s
   PASS  routing      6 of 6 items passed, 548 s
   PASS  macros       15 of 15 items passed, 558 s
   PASS  coverage     3 of 3 items passed, 610 s
   PASS  power        4 of 4 items passed, 624 s
   PASS  gatesim      24 of 24 items passed, 667 s
   PASS  ir           2 of 2 items passed, 696 s
   PASS  rtl          7 of 7 items passed, 750 s
   PASS  mutants      2 of 2 items passed, 770 s
   PASS  lvs          21 of 21 items passed, 1295 s
   PASS  drc          3 of 3 items passed, 2201 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS paut_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The whole run's ``record`` passed on all 20 items. Its figures are those of the record above: setup +0.814 ns (slow,
functional and memory test modes), hold +0.031 ns (shift and capture, fast), 0 DRC markers, LVS clean with every pad
a black box, static drop 0.536% at 80.68 mW with 15.0 mW of pads, port skew 0.533 ns and the command's clock skew
0.768 ns, 99.5% of lines and 97.4% of branches, and 30 of 30 mutants (the testbench alone 26 of 30 and 18 of 20 in
control). The clean clone's final DEF equals the working tree's (d13d251f).

The two failed steps are listed misses. ``check-power`` fails on the partial load alone: 48.3%, 48.2% and 48.0% of
full load at the slow, typical and fast corners against 45%, with idle at 8.5%, 8.1% and 7.8%. ``check-pad-ring``
fails on the 12 metal1_pin_Offgrid markers inside the kit's 30 mA output pad (design review K2) and on no other. The
other 29 steps passed, among them release 1.4's rebuild with all 8 digests equal, its power check and the
derivative's estimate from it, the comparison's probe, the pad pairs, the gated flops (97.1%), the memory test, the
read-back and the case mutants.

The heaviest steps were the whole run at 17.0 GiB, the pad ring at 14.7 GiB, the pad pairs at 4.9 GiB, the race
check at 4.8 GiB and the rebuild at 3.7 GiB, by the call's own peak sampling.

Not run here: the antenna and density rules on the pad ring's cut (:doc:`pad_ring`). The partial-load budget and
the kit's offgrid markers stay open.
