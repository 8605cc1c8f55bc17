# Mridangam-PAUT

Mridangam-PAUT is the receive chip of a phased-array ultrasonic corrosion-mapping instrument. It takes 16 channels
of 10-bit samples at 25 MS/s over a 40-bit DDR link, forms four receive lines with dynamic focusing from a 16-element
aperture, follows the back-wall echoes on each line and sends wall-thickness records and an 8-bit envelope over an
8-bit output link. It is a full chip on IHP SG13G2: a 115 MHz core of about 25,000 cells and 11 SRAMs inside a ring
of 96 pads. Release 1.2 adds a read-back of the configuration registers through the JTAG TAP, made as a functional
ECO on release 1.0's routed layout (`runs/eco_readback.rst`). Release 1.3 adds 56 groups of spare cells to release
1.2's routed layout, so that a fix found after the base layers are made can be wired in metal alone
(`runs/spare_cells.rst`, picture `doc/images/spare_cells.png`). Its function, RTL and IDCODE (0x20C2A001) are
release 1.2's.

<img src="doc/images/layout.png" alt="Routed chip" width="360">

The routed chip, from `make layout-image`. Its placement coloured by unit is `doc/images/placement_units.png`.

## Targets and results

Every figure below comes from the `make signoff` call of release 1.3, in a clean clone at commit 3bc343d with an
empty build folder and an empty home (`runs/spare_cells.rst`), which rebuilt release 1.0's layout from nothing,
release 1.2's ECO from it and release 1.3's spares from that, compared the first two with their records, and ran the
own checks on release 1.3; its two sign-off steps were run again alone in the same build after the machine ran out
of memory (below). Release 1.2's figures are in `runs/eco_readback.rst`, release 1.0's in
`runs/release_signoff.rst`.

| Target | Specification | Release 1.3 | Check | Run |
| --- | --- | --- | --- | --- |
| Setup, every mode at slow, typical and fast | no negative slack, 8.70 ns | +1.064 ns (func and mbist, slow corner), as release 1.2 | sign-off `slack` | 3bc343d |
| Hold, every mode and corner | no negative slack | +0.059 ns (fast corner; release 1.2 +0.058 ns) | sign-off `slack` | 3bc343d |
| Throughput | one frame per 4 cycles | 4.00 cycles | bench `saturation`, sign-off | 3bc343d |
| Latency beyond programmed delays | at most 24 cycles | 21 at the pins, the bench's bound of the specified 20, since the output pins add 0 or 1 cycle | bench `workload`, sign-off | 3bc343d |
| Mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 20 of 20 (testbench and white-box bench); the testbench alone 27 of 30 and 18 of 20 | sign-off `mutants` | 3bc343d |
| RTL coverage | 90% of lines and branches | 99.5% of lines, 97.4% of branches (the testbench alone 99.0%, 96.3%) | sign-off `coverage` | 3bc343d |
| Cells | about 31,000 first estimated, about 25,000 planned for four lines | 25,248 synthesized, 24,169 logic cells, and 1,568 spare and tie cells | sign-off `size`, `frozen` | 3bc343d |
| Die | outline goal at most 6,553,600 um² | 2,560 um square, 6,553,600 um² | sign-off `goals` | 3bc343d |
| Release 1.2 cells kept in place | none moved, removed or resized (goals) | 0, 0, 0 | sign-off `frozen`, `goals` | 3bc343d |
| Cells added, nets rerouted | exactly the 1,568 placed spare and tie cells, at most 700 nets (goals) | 1,568 cells, 641 nets | sign-off `goals` | 3bc343d |
| Spare reach | a spare of each type within 250 um of every logic cell | 238.9 um at worst (`inv_4`), 56 groups | own reach check | 3bc343d |
| Releases 1.0 and 1.2 rebuilt | equal to their records | final DEF and GDS digests equal (`runs/release_digests.csv`) | own release comparison | 3bc343d |
| Clock insertion from the pad | at most 3.5 ns | 2.99 ns, slow corner, extracted wires and the bond pad (release 1.2 on the same extraction: 2.99 ns) | own clock tree check | 3bc343d |
| Clock skew | at most 0.6 ns | 0.495 ns over release 1.2's 5,370 flop and SRAM clock pins (release 1.2: 0.494 ns); the 168 spare clock pins tied, off the tree | own clock tree check | 3bc343d |
| Link port registers | within 300 ps of their mean | pass at every corner | sign-off `clocks` | 3bc343d |
| Flops behind clock gates | at least 90% | 97.1% (5,998 of 6,179), the 112 spare flops counted apart | own gated-flop check | 3bc343d |
| Idle power / full load, slow, typical, fast | at most 15% | 9.9%, 9.4%, 9.1% | own power check | 3bc343d |
| Partial load / full load, slow, typical, fast | at most 45% | **49.8%, 49.6%, 49.4%, missed** (release 1.2 the same, release 1.0 49.7%) | own power check | 3bc343d |
| Full-load power, typical |  | 57.4 mW of core and SRAMs (the sign-off command: 71.5 mW with the pads; leakage 0.0107 mW, release 1.2 0.0105 mW) | own power check, sign-off `power` | 3bc343d |
| Static IR drop | at most 2% at 1.25 x full load, so 1.6% at full load | 0.46% at the sign-off command's 71.5 mW | sign-off `ir` | 3bc343d |
| DRC and LVS | clean | 0 markers, LVS clean | sign-off `drc`, `lvs` | 3bc343d |
| Equivalence | the final netlist equal to the patched RTL | proved | sign-off `equiv`, own proof | 3bc343d |
| Memory test on the final netlist | all 11 SRAMs pass, a stuck bit is found | pass, a stuck bit in D2, L1 and O0 each flagged at its own bit | own memory test | 3bc343d |
| Configuration read-back on the final netlist | every register reads back | pass, before and after register packets | own read-back check | 3bc343d |

Power of the core cells and SRAMs on VDD, with the pads apart, from the final netlist's simulated activity and each
corner's parasitics in the same run. The SRAMs' internal power is their accesses counted one by one and priced by
their Liberty (`runs/sram_energy.rst`). The core figures are release 1.3's. The pads' figures are release 1.0's
(`runs/release_signoff.rst`), whose pads, pins and workloads the later releases keep. The supply current step at a
window's edges is in `doc/integration.rst`.

| Load | Slow, core | Slow, pads | Typical, core | Typical, pads | Fast, core | Fast, pads |
| --- | --- | --- | --- | --- | --- | --- |
| Idle | 4.71 mW | 7.46 mW | 5.42 mW | 9.27 mW | 6.53 mW | 11.37 mW |
| Partial load | 23.76 mW | 9.21 mW | 28.48 mW | 11.46 mW | 35.39 mW | 14.06 mW |
| Full load | 47.72 mW | 11.43 mW | 57.41 mW | 14.21 mW | 71.65 mW | 17.44 mW |

## Status

**Release 1.3, not signed off.** Release 1.3 is commit 3bc343d. It adds 1,176 spare cells in 56 groups and their 392 tie cells to release 1.2's
routed database, and its sign-off configuration `signoff/paut_chip_spares.toml` holds the same locked limits,
release 1.2's crossings, a frozen table that keeps every release 1.2 cell, net and clock sink, and goals of its own.
As in releases 1.0 and 1.2, the chip is not signed off with every budget met: the partial load (one line, eight
elements) draws 49.8% of full-load power at the slow corner against 45% (49.6% typical, 49.4% fast), as in release
1.2, since the spares draw leakage alone. The miss stands in `signoff/pending`.

`make signoff` in a clean clone at 3bc343d rebuilt release 1.0 and release 1.2 and found both equal to their records,
added the spares, and ran the own steps on release 1.3's layout. Every own step passed but the power check, which
failed on the partial load alone and passed idle at every corner. These are the hand-off views with their
read-backs and the spare list, the equivalence proof against release 1.2's patched RTL, the gated-flop, scan-shift,
reset, memory-test, read-back, clock-tree and pin-list checks, the split by unit, the supply step, and the spares'
reach check and its probe. Its two sign-off steps were killed when the machine ran out of memory, because a second
`make signoff` had been started beside it, and were then run again alone in the same clone and build
(`runs/spare_cells.rst`):

```text
signoff: failed steps: spares/check-power spares/signoff-spares-release spares/signoff-spares-run
19 passed, 3 failed                                                                       (make signoff)
SIGNOFF PASS paut_chip_spares: 31 passed; not applicable: rebuilt, levels, faults        (make signoff-spares-run)
SIGNOFF PASS paut_chip_spares: 31 passed; not applicable: rebuilt, levels, faults        (make signoff-spares-release)
```

At the release run's bars the testbench alone caught 27 of 30 mutants and 18 of 20 in control logic, and covered
99.0% of lines and 96.3% of branches; with the white-box bench, which now runs the read-back sequences too, the
whole run caught 30 of 30 and 20 of 20 and covered 99.5% of lines and 97.4% of branches. The sign-off command does not read the own steps, so
the partial-load miss is in no verdict. An earlier `make signoff` on the working tree at a6cc576, before F1's
testbench fix, ended with both sign-off runs passing and the same own-step results.

**Release 1.2** (commit 92d596d) and **release 1.0** (commit e8f1f4c) rebuilt in the same call to final DEFs and GDS
equal to the digests recorded from fresh clones of those commits. Their sign-off records stand in
`runs/eco_readback.rst` and `runs/release_signoff.rst`; `make signoff SIGNOFF_RELEASES=all` repeats their sign-off
runs and own checks beside release 1.3's, but it was not run to its end for this release (Known limits). Release
1.0's partial-load miss has one cause, the architecture: with every unit at the share of its full-load work that the
partial load needs, the chip would draw 47.0%. The delay stage draws 57% of the full load and needs half of its work
for eight of sixteen elements, which alone is 28.7 points, and the link receiver, control and the clock root, which
run in every window, add 8.4 (`runs/partial_power.rst`). Three attempts missed it: root and read-register gates,
register-group gates, and a clock trunk with the root gates at their sinks. A fourth, the power plan for release
1.1, was estimated before any RTL change (`make power-estimate`) at 47.1% (46.8% to 47.5%) at the slow corner, above
the 44.5% that the plan set as its bar, so release 1.1 was not made.

Closed: setup, hold, DRC, LVS, IR drop, antennas, crossings, equivalence, the testbench on the RTL and the netlists,
coverage and mutants, idle power, clock gating, clock insertion and skew (the spare clock pins tied, off the tree),
scan shift, reset, the memory test and the read-back on the final netlist, release 1.3's frozen table and goals, the
spares' reach, the rebuild of releases 1.0 and 1.2 equal to their records, and the hand-off of release 1.3, whose
SPEF now annotates every net, the port-to-pad nets with the bond pad's capacitance (design review F2). The white-box
build runs release 1.2's read-back sequences again, after a testbench race that had kept them out was found and
fixed in the patch's testbench (design review F1, run record "Read-back sequences in the white-box build"). Open:
the partial-load budget.

## Known limits

- The partial-load budget is missed, as above (`runs/partial_power.rst`). After the fourth attempt's four changes
  about 0.8 mW would still have to come off the partial load alone, and the split by cause finds no such power.
- The sign-off command counts only the testbench at a release, where the bar is 26 of 30. In release 1.3's release
  run the testbench alone caught 27 of 30 and 18 of 20, as in release 1.2's. The white-box bench, which reaches
  inside the chip, catches the rest, none of which can change an output at the pins (verification plan, Known
  weaknesses), but it counts only outside a release.
- The sign-off command gives the SRAMs the timer's estimate, about half of their counted access energy. The
  sign-off configuration adds the difference to each SRAM (design review T12), averaged over each macro's instances
  and fixed at the figures of the run at 0ce22fb, so it must be renewed when the RTL or the workload changes. The
  static drop then spreads that power evenly over a macro's instances.
- The SRAMs' abstracts carry no antenna values, so neither the router's antenna repair nor the sign-off command's
  antenna check sees the gates behind the SRAMs' input pins. This is a limit of the kit's views.
- The slow and fast parasitics are the typical extraction scaled, because the kit's extraction rules hold one
  corner.
- The remaining weaknesses of the verification are listed in `doc/verification.rst`.
- Release 1.2's read-back sequences run inside the `jtag_mbist` run, because the sign-off command takes at most
  twelve bench runs and release 1.0 has twelve. They run in the white-box build too, whose gate monitor checks the
  read-back windows (run record "Read-back sequences in the white-box build"). Read-back in scan mode, at other clock
  ratios than 8.70 ns against 50 ns, and a core reset with the clock stopped are not tested.
- The spare flops are on no scan chain and their clock and reset are tied, so scan cannot test them; a metal fix
  that uses one must put it on a chain in the same change or leave it untested. The own checks count a register
  clock pin that a tie cell holds apart from a missing clock and fail on any other, so a real register whose clock
  a tie cell held would pass them; release 1.2's netlist has none.
- `make signoff SIGNOFF_RELEASES=all` starts five sign-off runs side by side. Started beside another `make signoff`
  on this 47 GB machine, seven runs at once ran out of memory; the call was stopped and has not been run to its end
  for release 1.3. Alone it may still need more memory than the machine has.
- The spare reach is measured between cell origins; a fix's real wire also depends on the routing between the two
  cells.
- The ECO's netlist comparison settles a pin by every input pattern only where its cone has 16 leaves or fewer, and
  by 4,096 random patterns elsewhere (1,153 pins, none in the TAP). The sign-off command's `equiv` check then proves
  the ECO's final netlist equal to the patched copy's synthesized netlist, and its `rtl` check and the own proof
  compare it with the patched RTL.

The RTL is frozen. Its last change is at commit 42d9013, which keeps a window's line enables and tracking registers
through its drain, as the `drain` run showed was needed. Releases 1.2 and 1.3 leave `rtl/`, `constraints/`, `flow/`
and the locked testbench as they are: release 1.2's change is the patch `eco/readback.patch`, which make applies to
a copy, and release 1.3's is the spare insertion, `eco/spares.mk`, on release 1.2's routed database.

## Using the repository

You need the installed `signoff` command, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys, OpenROAD, KLayout, Magic (the
bond pad's extraction for the hand-off SPEF), Verilator and Python 3, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `make ci` | The checks of every landing. This is the test command that `.ci/run` calls |
| `make synth`, `make place` | Synthesis, then floorplan, power grid, scan and placement |
| `make gds`, `make handoff` | The routed, filled and sealed GDS, and the hand-off views in `build/handoff`, each read back once (`doc/integration.rst`) |
| `make pinout` | Writes the board team's pin list, `doc/pinout.rst` and `doc/pinout.csv`, from the final layout's pads |
| `make power-units` | Splits the partial and full loads by unit at the slow corner after `check-power`, beside the share of each unit's work that the partial load needs |
| `make power-estimate` | Prices the release 1.1 power plan, change by change, in both loads at the slow corner after `check-power`, without changing the design |
| `make supply-step` | The supply current around a receive window's edges, from the workload's activity after `check-power` |
| `make signoff` | Everything from nothing: release 1.0's layout, release 1.2's ECO and release 1.3's spares to GDS, the comparison of releases 1.0 and 1.2 with their records, the sign-off command's whole run and release run on release 1.3, and the own checks on its layout (about an hour and forty minutes, most of it the DRC). `make signoff SIGNOFF_RELEASES=all` runs the sign-off and own checks of releases 1.0 and 1.2 beside them |
| `make eco-gds`, `make eco-handoff` | Release 1.2: the patched copy in `build/eco/src`, its synthesis, the netlist comparison, the ECO stages on release 1.0's routed database and the GDS, then its hand-off views |
| `make signoff-eco-function` | The release 1.2 configuration's lock, design and bench checks on the patched copy, as CI runs them |
| `make spares-gds`, `make spares-handoff` | Release 1.3: the spare groups on release 1.2's routed database and the GDS, then the hand-off views with the spare list `paut_chip_spares.csv` in `build/spares/handoff` |
| `make check-spare-reach`, `make check-spare-probe` | The worst distance from a logic cell to a spare of each type, and the same check and the spare list's check of the ties seen failing on a layout without group 30 and with one input off its tie |
| `make release-compare-1.0`, `make release-compare-1.2`, `make release-compare-probe` | Compare a rebuilt release's final DEF and GDS with `runs/release_digests.csv`, and see the comparison fail on a moved cell |
| `make signoff-spares-run`, `make signoff-spares-release` | The sign-off command's whole run and release run on release 1.3 |
| `make spares-image` | Draws the spare groups and the nets that the router moved, `doc/images/spare_cells.png` |
| `make eco-image` | Draws the ECO's added cells and rerouted nets, `doc/images/eco_readback.png` |
| `make equivalence` | Proves the placed netlist equal to the RTL, or the final one with `EQUIVALENCE_STAGE=final` as `make signoff` does |
| `make bench-verilator`, `make bench-sim` | The testbench's twelve runs and the white-box bench's seven, in Verilator and in the simulator |
| `make cases` | Regenerates the test cases from the reference model |

`make ci` checks the reference model and that the committed cases match it, prices a hand-made SRAM activity as the
power check does, runs `signoff run --only
lock,design,bench,coverage,mutants` on the sources and `--only lock,design,bench` on release 1.2's patched copy,
builds through detailed placement (the flow stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), proves the
placed netlist equal to the RTL, runs `signoff run --early` on the placed DEF, checks the floorplan and scan targets
and compares the committed pin list with the placed pads. It ends with a line `N passed, N failed`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | The plan, the interface specification, the design review table, the verification plan, the integration notes and the board team's pin list |
| `rtl/` | SystemVerilog, one module per file. `paut_chip` is the top |
| `model/` | The bit-exact reference model and the case generator |
| `tb/`, `tests/cases/` | The top-level testbench and its generated cases |
| `constraints/` | One SDC per mode: func, shift, capture, mbist |
| `flow/` | The layout stages and their Python planners |
| `scripts/` | The project's own checks and CI steps |
| `eco/` | Release 1.2: the patch of RTL and testbench, the netlist comparison and the ECO's stages on release 1.0's routed database. Release 1.3: the spare insertion on release 1.2's routed database and its hand-off views |
| `signoff/` | The sign-off configurations of release 1.0, of the release 1.2 ECO and of release 1.3's spares, the locked limits and the pending list |
| `runs/` | The table of runs, a record of each run that decided something, the sign-off figures that the command's record check compares, and the releases' layout digests |
| `tools/` | Everything that names the project's tools |
