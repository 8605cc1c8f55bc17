Release 2.0 baseline and its testbench
======================================

The baseline is what release 2.0's power work starts from and is checked against: release 1.4's function, with
release 1.2's read-back and release 1.4's IDCODE change taken into ``rtl/`` and ``tb/`` from their patches, IDCODE
0x10C2B001 and no other change (071908e). The delay lanes, memories, clock gates, constraints and flow are release
1.4's. This record gives the runs that show the baseline, its new testbench cases and its memory test benches
working, before the testbench is locked for the RTL change. None of it is a release.

Testbench and cases
-------------------

Against release 1.0's testbench (e8f1f4c) the diff of ``tb/`` removes two lines, the expected IDCODE in
``tb/paut_tb.sv`` and in ``tb/netlist/jtag_access.svh``, and otherwise adds. A first version of the white-box memory
test by macro replaced the body of ``mbist_faults``, and so removed its check of exactly one SRAM model for each fail
bit. It was put back as it was, and the test by macro became a run of its own, ``mbist_macros``.

Eight lane cases, written from the derivative's specification apart from any lane RTL, run after the cases of five
of the twelve runs, each from a power-on reset of its own (``+case`` lists). Each was seen to fail on one or more
mutants of the baseline that touch what it exercises, 20 pairs in all, and to pass without them
(``make check-case-mutants``, the mutants and the first failing word of each in ``doc/verification.rst``). While
the reset case was written, the model's timing of the link side's release after a core reset was found to disagree
with the testbench (it took beat 13 after a 24-cycle reset as dropped where the RTL accepts it) and was corrected.
Every locked case still comes out of the generator unchanged.

CI in a clean clone of 80c62d4, with an empty home, took 5 minutes 56 seconds:

.. code-block:: text

   ci: signoff-function passed in 262 s
   ci: place passed in 14 s
   ci: equivalence passed in 6 s
   ci: check-netlist passed in 20 s
   ci: check-mbist-scratch passed in 12 s
   ci: signoff-early passed in 33 s
   ci: derivative-floorplan passed in 2 s
   12 passed, 0 failed

Its ``signoff run --only lock,design,bench,coverage,mutants`` passed every run of the bench, with the testbench's
runs taking 5.4 s of simulation together, covered 99.5% of lines and 97.4% of branches, and caught 30 of 30 mutants
and 20 of 20 in control logic. The workload, saturation and drain runs printed their figures::

   FIGURE frame_latency_cycles 21
   FIGURE frame_cycles 4.00
   FIGURE drain_header_cycles_min 4
   FIGURE drain_header_cycles_max 12

Memory test benches
-------------------

The netlist memory test now finds every SRAM macro of the netlist that it is given, with its type, under its SRAM
by instance name, and plants a stuck bit in each macro of D2, L1 and O0 with the stuck-bit model of that macro's
type. ``make check-netlist`` runs it, scan shift, the four-state reset and the read-back on the scan-stitched
netlist. In CI the four passed in 20 s: the good run and the three stuck-bit runs, each found at its own fail bit,
eight chains shifted, no control output unknown after reset, and IDCODE 0x10C2B001 and every register read back
at the pins.

``make check-mbist-scratch`` synthesizes a scratch copy of the RTL whose delay memory wrapper holds two two-port
256x32 macros banked by the top address bit (``tests/cases/memory_types``), with the lanes unchanged, and runs the
memory test on it, requiring every delay memory to be of 256x32 macros. It passed in 12 s in CI, with a stuck bit in
each of D2's two 256x32 macros found at D2's fail bit alone. The white-box bench's ``mbist_macros`` passed on the
same scratch RTL in the simulator at 80c62d4, in 18.7 s, listing two 256x32 macros under each of D0 to D3, and both
``mbist_faults`` and ``mbist_macros`` passed on the baseline RTL, in 14.1 s each. Each check was seen to fail on a
bad input (``tests/cases/checks/README.rst``).

make signoff
------------

``make signoff`` in a clean clone of 80c62d4, with an empty build folder and home, built the baseline's layout with
release 1.0's flow from nothing, ran the sign-off command's whole run on it beside the own checks, and rebuilt
release 1.4 from its commit with the derivative's estimate on its power, in 27 minutes. The first such call, at
3430ed1 with the same layout, failed only the command's ``record`` check, whose figures were release 1.0's::

   fail excepted_endpoints: 27324, recorded as 26564 (within 0.02)
   fail setup_slack_ns: 0.87405, recorded as 1.0636 (within 0.174)
   fail wire_length_um: 2.3012e+06, recorded as 2.219e+06 (within 4.44e+04)

The read-back's logic, folded into the RTL, is placed with the rest of the chip rather than on fillers of a routed
layout, so the figures moved. A whole run with ``--record`` on that layout renewed the record (SIGNOFF PASS, 29
passed). At 80c62d4 the whole run then passed with the record compared::

   SIGNOFF PASS paut_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   figures: ... setup_slack_ns=0.87405 hold_slack_ns=0.056778 ... power_mw=71.725 ... cell_area_um2=6.5167e+05
   clock tree: PASS: insertion 3.013 ns, limit 3.50 ns
   clock tree: PASS: skew 0.429 ns, limit 0.60 ns
   PASS: 20 pairs, every case fails on its mutants and passes without them
   release rebuild: release 1.4 at fc0d70b: 4 layouts compared, 0 failed, 12.6 min
   signoff: failed steps: own/check-power
   22 passed, 1 failed

The power check failed on the partial load alone, as in every release::

   power ratio: PASS: slow: idle 10.0% of full load (4.770 of 47.867 mW), limit 15%
   power ratio: FAIL: slow: partial 49.7% of full load (23.812 of 47.867 mW), limit 45%

The whole run peaked at 14.1 GiB, the lane mutants at 10.9 GiB with four builds at once.

Not run here
------------

The white-box bench in Verilator on the scratch RTL: its build takes about 40 minutes outside the sign-off command,
so the simulator ran it. The scratch netlist is synthesized only and never placed. The lane cases exercise the
baseline's lanes, which are release 1.4's; they become a test of the new lanes only when those are written.
