Release 1.4 rebuilt from its commit
===================================

From the derivative's groundwork on, ``rtl/`` on main holds release 1.2's read-back and IDCODE 0x10C2B001, so main's
flow no longer makes the layouts of releases 1.0 to 1.4. Each release is now rebuilt from its own commit.
``make release-rebuild-N`` (``scripts/release_rebuild.py``) clones this repository into ``build/releases/N/src``,
checks out the release's commit from ``runs/release_digests.csv``, builds the GDS of the release and of each
release that it starts from with that commit's own Makefile, and compares every final DEF and GDS with the digests
in today's ``runs/release_digests.csv``. With ``RELEASE_POWER=1`` it then runs release 1.4's own power check there,
with the settings that its ``make signoff`` gave it, for the derivative's estimate (:doc:`derivative_estimate`).

First attempt
-------------

The first call, in a fresh clone of 4e0de4e, asked the release's Makefile for ``metal-gds`` alone. That
goal makes the DEFs of releases 1.0 to 1.3 but not their GDS, so three of the four comparisons stopped on a missing
GDS, and release 1.4's power check found no rule for its VCDs, because its testbench comes from the patched copy of
the sources that ``metal-source`` makes::

   release compare: ERROR: [Errno 2] No such file or directory: '.../src/build/flow/paut_chip.gds'
   release compare: PASS: release 1.4 def .../src/build/metal/flow/final.def: a2abe6a8b47c3888, recorded a2abe6a8b47c3888
   make[1]: *** No rule to make target 'build/checks_metal/power/idle.vcd', needed by 'check-power'.  Stop.
   release rebuild: release 1.4 at fc0d70b: 4 layouts compared, 4 failed, 7.2 min

The script now asks for each release's GDS goal (``gds``, ``eco-gds``, ``spares-gds``, ``metal-gds``) and makes
``metal-source`` before the power check. The power check fails on the partial-load budget in every release, so the
power step stands on its report being written for all three corners, and the check's verdict lines are printed as
they are.

Clean checkout
--------------

The run that counts was made in a fresh clone of 39bbc76 with an empty build folder, an empty home and an
environment holding only ``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``, with ``make release-rebuild-1.4
RELEASE_POWER=1``. It took 15.7 minutes: 647 s for the four layouts to GDS, 85 s for release 1.4's hand-off views,
and the rest for its power check. Every layout equals its record::

   release compare: PASS: release 1.0 def .../src/build/flow/final.def: fd674c9fb9afd6d9, recorded fd674c9fb9afd6d9
   release compare: PASS: release 1.0 gds .../src/build/flow/paut_chip.gds: 4a30f7c7ea3b7cd0, recorded 4a30f7c7ea3b7cd0
   release compare: PASS: release 1.2 def .../src/build/eco/flow/final.def: 2279e9fed98e392e, recorded 2279e9fed98e392e
   release compare: PASS: release 1.2 gds .../src/build/eco/flow/paut_chip.gds: 0961a8960fda219c, recorded 0961a8960fda219c
   release compare: PASS: release 1.3 def .../src/build/spares/flow/final.def: ebb15a5ec2bf6b22, recorded ebb15a5ec2bf6b22
   release compare: PASS: release 1.3 gds .../src/build/spares/flow/paut_chip.gds: 5dcf9d28b93648ed, recorded 5dcf9d28b93648ed
   release compare: PASS: release 1.4 def .../src/build/metal/flow/final.def: a2abe6a8b47c3888, recorded a2abe6a8b47c3888
   release compare: PASS: release 1.4 gds .../src/build/metal/flow/paut_chip.gds: 60304ceacdac84b2, recorded 60304ceacdac84b2
   release rebuild: release 1.4 at fc0d70b: 4 layouts compared, 0 failed, 15.7 min

Release 1.4's power check gave the figures of its record (:doc:`metal_revision`) at every corner::

   power ratio: PASS: slow: idle 9.9% of full load (4.707 of 47.721 mW), limit 15%
   power ratio: FAIL: slow: partial 49.8% of full load (23.756 of 47.721 mW), limit 45%
   power ratio: PASS: typical: idle 9.4% of full load (5.420 of 57.409 mW), limit 15%
   power ratio: FAIL: typical: partial 49.6% of full load (28.476 of 57.409 mW), limit 45%
   power ratio: PASS: fast: idle 9.1% of full load (6.529 of 71.648 mW), limit 15%
   power ratio: FAIL: fast: partial 49.4% of full load (35.393 of 71.648 mW), limit 45%

Repeating a release's sign-off
------------------------------

The checkout under ``build/releases/N/src`` holds the release's own ``make signoff``, which you can run there after
the rebuild. The sign-off command's lock check compares the project with the locked files that it finds beside the
project's root. The release's checkout has none beside it, so its lock check reports N/A with that reason and
compares nothing, and a run there is a repeat without today's lock. A clone of the release's commit placed where
today's locked files lie beside it compares those instead, which may be newer than the release. To leave the lock
out anywhere, give ``signoff run`` every other check with ``--only``, which ends in SIGNOFF PARTIAL.

Not run here: the releases' own ``make signoff`` and their hand-off views other than release 1.4's, which the
records of the releases hold (:doc:`release_signoff`, :doc:`eco_readback`, :doc:`spare_cells`,
:doc:`metal_revision`).
