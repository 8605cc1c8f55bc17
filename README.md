# Mridangam-PAUT

Mridangam-PAUT is the receive chip of a phased-array ultrasonic corrosion-mapping instrument. It takes 16 channels
of 10-bit samples at 25 MS/s over a 40-bit DDR link, forms four receive lines with dynamic focusing from a 16-element
aperture, follows the back-wall echoes on each line and sends wall-thickness records and an 8-bit envelope over an
8-bit output link. It is a full chip on IHP SG13G2: a 115 MHz core of about 25,000 cells and 11 SRAMs inside a ring
of 96 pads.

The latest release is 1.4, at commit fc0d70b. It is release 1.0's layout with three later changes: a read-back of
the configuration registers through the JTAG TAP, made as a functional ECO (release 1.2, `runs/eco_readback.rst`),
56 groups of spare cells (release 1.3, `runs/spare_cells.rst`), and IDCODE 0x30C2A001 wired in metal alone from one
spare gate (release 1.4, `runs/metal_revision.rst`).

main holds the groundwork of release 2.0, a low-power derivative on new base layers whose delay lanes hold words
of two new samples in two-port 256x32 SRAMs, and is not a release. Its RTL is release 1.4's function with the
read-back folded into `rtl/`, IDCODE 0x10C2B001, and the mends of three faults: the records of lines 1 to 3 in
back-to-back windows, the output buffer's overflow at the shortest windows, and WINDOW's reset value
(`runs/back_to_back.rst`). main is laid out from nothing with release 1.0's flow and an I/O filler at each of the
three pad joints that the kit's rules forbid (`runs/pad_ring.rst`). On that layout the sign-off command's whole run
ends in SIGNOFF PASS, in one `make signoff` call at 7584289 whose own checks fail on two listed misses alone: the
partial-load budget and 12 markers inside the kit's 30 mA output pad (`runs/filler_signoff.rst`). The power is taken
over the workload's receive windows (`runs/power_span.rst`). It also holds the derivative's
specification (`doc/derivative.rst`, `doc/derivative_layout.rst`), the testbench cases for the new lanes and the
estimate of the derivative's power (`runs/derivative_estimate.rst`).

<img src="doc/images/layout.png" alt="Routed chip" width="360">

main's routed chip, drawn by `make layout-image` at 962c961 from final DEF d13d251f, which the clean clone's
`make signoff` at 7584289 made again byte for byte. It keeps release 1.0's floorplan, which releases 1.2 to 1.4 also keep, but
for a seal band 0.5 um narrower and three 1 um fillers in the pad ring. Release 1.0's placement
coloured by unit is `doc/images/placement_units.png`.

## Targets and results

The table gives main's figures, all from one `make signoff` call in a clean clone at 7584289 with an empty build
folder and an empty home. It laid main out from nothing with the pad ring's fillers, ran the sign-off command's whole
run (SIGNOFF PASS, its record included) and the own checks on that layout, and rebuilt release 1.4 from its commit
(`runs/filler_signoff.rst`). Release 1.4's
figures are in `runs/metal_revision.rst`, and each earlier release's in the record that the table of releases below
names.

| Target | Specification | main | Check | Run |
| --- | --- | --- | --- | --- |
| Setup, every mode at slow, typical and fast | no negative slack, 8.70 ns | +0.814 ns (slow corner) | sign-off `slack` | 7584289 |
| Hold, every mode and corner | no negative slack | +0.031 ns (shift and capture, fast corner) | sign-off `slack` | 7584289 |
| Throughput | one frame per 4 cycles | 4.00 cycles | bench `saturation`, sign-off | 7584289 |
| Latency beyond programmed delays | at most 24 cycles | 21 at the pins, the bench's bound of the specified 20, since the output pins add 0 or 1 cycle | bench `workload`, sign-off | 7584289 |
| Mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 20 of 20 (testbench and white-box bench); the testbench alone 26 of 30 and 18 of 20 | sign-off `mutants` | 7584289 |
| RTL coverage | 90% of lines and branches | 99.5% of lines, 97.4% of branches (the testbench alone 99.0%, 96.3%) | sign-off `coverage` | 7584289 |
| IDCODE | 0x10C2B001 for the derivative's groundwork | 0x10C2B001 read at the pins on the final netlist | own read-back check | 7584289 |
| Cells | about 31,000 first estimated, about 25,000 planned for four lines | 24,297 logic cells; synthesis 25,373 | sign-off `size` | 7584289 |
| Die | outline goal at most 6,553,600 um² | 2,560 um square, 6,553,600 um², with a 1 um I/O filler at three pad joints | sign-off `goals` | 7584289 |
| Release 1.4 rebuilt | equal to its records | the DEF and GDS of releases 1.0 to 1.4, all 8 equal to their records (20.2 min) | own release comparison | 7584289 |
| Clock insertion from the pad | at most 3.5 ns | 2.93 ns, slow corner, extracted wires and the bond pad | own clock tree check | 7584289 |
| Clock skew | at most 0.6 ns | 0.397 ns over the flop and SRAM clock pins (the sign-off command's `clocks` passes and reports 0.768 ns by its own measure) | own clock tree check, sign-off `clocks` | 7584289 |
| Link port registers | within the command's window of their mean, 0.6 ns for a design with macros (3% of the 20 ns period) | 0.533 ns | sign-off `clocks` | 7584289 |
| Flops behind clock gates | at least 90% | 97.1% (6,118 of 6,299) | own gated-flop check | 7584289 |
| Idle power / full load, slow, typical, fast | at most 15% | 8.5%, 8.1%, 7.8% | own power check | 7584289 |
| Partial load / full load, slow, typical, fast | at most 45% | **48.3%, 48.2%, 48.0%, missed** | own power check | 7584289 |
| Full-load power over the windows, typical |  | 65.7 mW of core and SRAMs (the sign-off command: 80.7 mW with 15.0 mW of pads) | own power check, sign-off `power` | 7584289 |
| Static IR drop | at most 2% at 1.25 x full load, so 1.6% at full load | 0.54% at the sign-off command's 80.7 mW over the windows | sign-off `ir` | 7584289 |
| DRC and LVS | clean | 0 markers, LVS clean, with every pad read as a black box | sign-off `drc`, `lvs` | 7584289 |
| DRC inside the pad ring, the kit's main and maximal decks | clean | no Cnt.b at the pad joints (123 markers at ab65db8); **12 markers of metal1_pin_Offgrid inside the kit's 30 mA output cell, missed** | own pad ring check | 7584289 |
| Equivalence | the final netlist equal to the RTL | proved by the own proof; the command proves it equal to the synthesized netlist (`equiv`) and compares it with the RTL, 306 of 21,356 points by random simulation (`rtl`) | own proof, sign-off `equiv`, `rtl` | 7584289 |
| Memory test on the final netlist | all 11 SRAMs pass, a stuck bit is found | pass, a stuck bit in D2, L1 and O0 each flagged at its own bit | own memory test | 7584289 |
| Configuration read-back on the final netlist | every register reads back | pass, before and after register packets | own read-back check | 7584289 |

Power of the core cells and SRAMs on VDD, with the pads apart, from the final netlist's simulated activity and each
corner's parasitics in the same run. The partial and full loads are taken over their receive windows, from the first
rise of `rx_active` to its last fall in each run's own simulation (4,841.55 to 46,357.95 ns of the workload), and
idle, which has no window, over its whole run. The SRAMs' internal power is their accesses counted one by one over
the same span and priced by their Liberty (`runs/sram_energy.rst`). The core figures are main's, from the call
above. The pads' figures are release 1.0's, taken over whole runs (`runs/release_signoff.rst`), whose pads, pins and
workloads main keeps; over the windows the sign-off command gives the pads 15.0 mW at typical. Release 1.4 took
every load over its whole run, which gave a full load of 57.4 mW at typical, about 13% below its windows
(`runs/power_span.rst`). The supply current step at a window's edges is in `doc/integration.rst`.

| Load | Slow, core | Slow, pads | Typical, core | Typical, pads | Fast, core | Fast, pads |
| --- | --- | --- | --- | --- | --- | --- |
| Idle | 4.62 mW | 7.46 mW | 5.33 mW | 9.27 mW | 6.44 mW | 11.37 mW |
| Partial load | 26.39 mW | 9.21 mW | 31.68 mW | 11.46 mW | 39.43 mW | 14.06 mW |
| Full load | 54.59 mW | 11.43 mW | 65.73 mW | 14.21 mW | 82.08 mW | 17.44 mW |

## Release 1.4

**Release 1.4, not signed off.** Release 1.4 changes IDCODE's version field from 2 to 3 in metal alone on release
1.3's base layers. One spare `nand2_1` (`spare_3_nand2_1_3`) makes bit 28 of the TAP's data register capture 1
under IDCODE, five nets are routed with every other net held, and no cell is added, removed, moved or resized. Its
sign-off configuration `signoff/paut_chip_metal.toml` (at fc0d70b) holds the same locked limits, release 1.2's crossings, the
patched RTL and its synthesized netlist, and a frozen table that keeps release 1.3's base layers, ports, pins, pin
order, outline and clock tree, with goals of 0 cells changed and exactly 5 nets rerouted. As in every release, the
chip is not signed off with every budget met: the partial load (one line, eight elements) draws 49.8% of full-load
power at the slow corner, both taken over whole runs, against 45% (49.6% typical, 49.4% fast), within 0.1 point of release 1.3. The miss stands in
`signoff/pending`.

`make signoff` in a clean clone at fc0d70b rebuilt releases 1.0 to 1.3 and found each equal to its record, made
release 1.4, and ran the sign-off command and the own steps on it in one call of 45 minutes, with the whole run and
the release run side by side. Both passed. Every own step passed but the power check, which failed on the partial
load alone and passed idle at every corner. These are the hand-off views with their read-backs and the spare list,
the tied-clock probe, the equivalence proof against the patched RTL, the gated-flop, scan-shift, reset, memory-test,
read-back (IDCODE 0x30C2A001 read at the pins), clock-tree and pin-list checks, the power comparison with release
1.3 and its probe, the split by unit, the supply step, the DEF comparison's probe, the base-layer XOR against
release 1.3 and its probe, and the spare list, reach and probe of release 1.4 (`runs/metal_revision.rst`):

```text
signoff: failed steps: metal/check-power
31 passed, 1 failed                                                                (make signoff)
SIGNOFF PASS paut_chip_metal: 31 passed; not applicable: rebuilt, levels, faults  (whole run)
SIGNOFF PASS paut_chip_metal: 31 passed; not applicable: rebuilt, levels, faults  (release run)
signoff: check-base-layers passed in 143 s                                         (every base layer equal)
```

At the release run's bars the testbench alone caught 27 of 30 mutants and 18 of 20 in control logic, and covered
99.0% of lines and 96.3% of branches; with the white-box bench the whole run caught 30 of 30 and 20 of 20 and
covered 99.5% of lines and 97.4% of branches. The sign-off command does not read the own steps, so the
partial-load miss is in no verdict. Release 1.4's final DEF came out byte for byte as in the working tree's build,
and its GDS equal once the writer's timestamps are cleared (`scripts/gds_digest.py`). Both digests are recorded in
`runs/release_digests.csv` for the next revision. The same call repeated in a clean clone of 49947b1 gave the same
results in 41 minutes, and that commit's `make release-compare-1.4` then found release 1.4's rebuilt DEF and GDS equal to those
digests (`runs/metal_revision.rst`).

The spare flop trial, outside the release, found that a metal-only fix can add a clocked register: a spare flop on a
buffer-only leaf of `clk`'s tree, or behind its group's spare clock gate on a tree node one gate delay ahead of the
leaves, keeps the skew at 0.495 ns and toggles in gate-level simulation (`runs/spare_flop_trial.rst`). Together the
two ways reach 35 of the 56 groups.

The partial-load miss, found first in release 1.0, has one cause, the architecture: with every unit at the share of its full-load work that the
partial load needs, the chip would draw 47.0%. The delay stage draws 57% of the full load and needs half of its work
for eight of sixteen elements, which alone is 28.7 points, and the link receiver, control and the clock root, which
run in every window, add 8.4 (`runs/partial_power.rst`). Three attempts missed it: root and read-register gates,
register-group gates, and a clock trunk with the root gates at their sinks. A fourth, the power plan for release
1.1, was estimated before any RTL change (`make power-estimate`) at 47.1% (46.8% to 47.5%) at the slow corner, above
the 44.5% that the plan set as its bar, so release 1.1 was not made.

Closed: setup, hold, the sign-off command's DRC, LVS, IR drop, antennas, crossings, equivalence, the testbench on the RTL and the netlists,
coverage and mutants, idle power, clock gating, clock insertion and skew, scan shift, reset, the memory test, the
read-back and IDCODE on the final netlist, release 1.4's frozen table and goals, the base layers against release
1.3, the reach of the free spares, the rebuild of releases 1.0 to 1.3 equal to their records, and the hand-off of
release 1.4. Release 1.3's findings G1 to G5 are closed: the hand-off read-back takes a tie-held clock pin on spare
flops alone (G1), `make signoff` ends in one call with each step's peak memory and at most two sign-off runs at once
(G2), the link path that lost 10 ps in release 1.3 is named with its cause (G3, `runs/metal_revision.rst`), the
plan gives the derivative's rule for the spare grid (G4), and the mapping of a change onto spares is Python (G5).
Open: the partial-load budget, and the pad ring. The sign-off command reads the pads as black boxes, and the kit's
own decks on release 1.4's rebuilt pad ring find the contact spacing rule (Cnt.b) broken at three pad joints, 123
markers, which main mends with a filler at each (design review K1, `runs/pad_ring.rst`).

## Release 2.0 groundwork on main

main holds what the derivative's power work will be checked against. It is not a release, and nothing on main is
signed off as one.

- **Specification.** `doc/derivative.rst` specifies the derivative: IDCODE 0x10C2B001, the delay lanes with words of
  two new samples in two-port 256x32 memories (word layout, holding registers, held word, slot schedule, the port-B
  prefetch two slots ahead at a zone change, the element-law bank refilled once a zone's last frame has left the
  lanes, clearing at a window's start, disabled elements and stopped lanes, resets), the latency of 20 cycles stage
  by stage, the memory test's passes by type, the other three power changes with the clock root as review row D3
  asks, and the requirement lines that the derivative departs from. `doc/derivative_layout.rst` gives the floorplan
  at 53% with every SRAM's place, the link clock's branches, the spare groups and the scan chains. The design review
  table holds D1 to D5 from the review of the plan, V1 to V8 from the team's own review of the lanes and W1 to W9
  found while the specification was written.
- **RTL.** `rtl/` takes release 1.2's read-back and release 1.4's IDCODE change from their patches, with IDCODE
  0x10C2B001, and mends three faults that release 1.4 still has (`runs/back_to_back.rst`). The packer holds every
  line's record until it is written, so the records of lines 1 to 3 are no longer lost when the next window's frame
  0 follows within 8 cycles of the last frame. A trigger is refused and counted while the output buffer holds 256
  words or more, so back-to-back windows of 16 frames with four lines no longer fill it. WINDOW left at its reset
  value gives a window of 16 frames, as its header counts. The lanes, memories, clock gates and floorplan are
  release 1.4's.
- **Testbench.** `tb/` takes the read-back tests and the expected IDCODE from the patches. Against release 1.0's
  testbench its diff changes only the expected IDCODE and otherwise adds. Eight lane cases, written from the
  specification and checked against the model sample by sample, cover even and odd read indices and a delay of one
  sample, mixed parity, zones at the minimum length with the largest delay jumps (D1), back-to-back windows and a
  window after a memory test (D2), a memory test then law packets then a trigger (D3), enables and aperture start
  changed between shots with disabled elements and stopped lanes (V1 to V3), and a core reset in mid-window (V4).
  They play after the cases of five existing runs, since the sign-off command takes at most twelve runs, and a case
  command now runs a memory test through the TAP. Each passes on the baseline and fails on a mutant of it that
  touches what it exercises (`make check-case-mutants`, 20 pairs, named in `doc/verification.rst`). The three
  faults have tests of their own, which fail on release 1.4's RTL: streamed windows with the trigger swept across
  the close (`back_to_back`, in `link_phase`), 420 windows that outrun the output link at the saturation run's link
  clock (`output_backlog_saturated`, in `saturation`), 2,600 such windows at the link rate (`output_backlog`, too
  long for the sign-off command's bench list, run by `make bench-long`), and the case `default_window` (in `reset`).
- **Memory test benches.** The netlist memory test finds the SRAM macros of the netlist that it is given and their
  types, and plants a stuck bit in a delay memory, a line memory and the output buffer with the model of each
  macro's type. `make check-netlist` runs it, scan shift, the four-state reset and the read-back with IDCODE
  0x10C2B001 at the pins on the baseline's scanned netlist. `make check-mbist-scratch` runs it on a scratch netlist,
  not a release, whose delay memories are each two two-port 256x32, and the white-box bench's `mbist_macros` does
  the same on that RTL (`make bench-mbist-scratch`).
- **Estimate.** `make power-estimate-2.0` prices the four changes and the fixes of D1 to D3 from release 1.4's
  instance power and counted accesses with the 256x32's energies. At the slow corner it gives a full load of
  35.94 mW (bar 38.0), idle 13.2% of it (bar 14%) and a partial load of 47.2% (bar 49.8%), all three bars met at the
  least favourable end of each range, so the RTL power change can go ahead (`runs/derivative_estimate.rst`). The
  partial-load budget of 45% would still be missed.

`make signoff` in a clean clone at 7584289 with an empty home laid main out from nothing in 227 s, ran the sign-off
command's whole run on it beside the own checks, the testbench's long run and the pad checks, and rebuilt release 1.4
from its commit, in 40.6 minutes (`runs/filler_signoff.rst`). The sign-off command's verdict is SIGNOFF PASS, with
30 checks passed, its record among them, renewed on this layout at b8cd47c. The chip's budgets are not all met: two
of the call's 31 steps fail, each on a listed miss and on nothing else: `check-power` on the partial load (48.3% of full load at slow against 45%) and
`check-pad-ring` on the 12 metal1_pin_Offgrid markers inside the kit's 30 mA output pad (design review K2). The
other 29 passed, among them release 1.4's rebuild with all 8 digests equal, `check-pad-pairs`, the layout scripts'
refusal of wrong inputs, the kit library's loading by 24 KLayout runs at once (design review K3), the clock tree
(2.933 ns, 0.397 ns), `check-case-mutants` and `bench-long`. The clean clone's final DEF equals the working tree's.

```text
SIGNOFF PASS paut_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
release rebuild: release 1.4 at fc0d70b: 4 layouts compared, 0 failed, 20.2 min
power ratio: FAIL: slow: partial 48.3% of full load (26.389 of 54.591 mW), limit 45%
pad ring drc: ERROR: 12 markers of 1 rules in the pad ring          (metal1_pin_Offgrid, inside the 30 mA pad)
signoff: failed steps: own/check-power pads/check-pad-ring
29 passed, 2 failed
```

Open: the 12 markers inside the kit's 30 mA pad; the derivative's RTL power change, its layout on the new
floorplan, its sign-off and release, and the partial-load budget of 45%, which the architecture bounds at 46.2% over
the windows.

## Releases and their records

Each release is built from its own commit. `make release-rebuild-N` clones this repository into
`build/releases/N/src`, checks out the release's commit, builds the GDS of that release and of every release that it
starts from with the commit's own Makefile, and compares each final DEF and GDS with `runs/release_digests.csv`
(`runs/release_rebuild.rst`). In a clean clone of 39bbc76, `make release-rebuild-1.4 RELEASE_POWER=1` rebuilt
releases 1.0, 1.2, 1.3 and 1.4, all eight views equal to their records, in 647 s, and then ran release 1.4's own
power check there, which gave its recorded figures, in 15.7 minutes in all.

| Release | Commit | Change | Record | Repeat |
| --- | --- | --- | --- | --- |
| 1.0 | e8f1f4c | the chip | `runs/release_signoff.rst` | `make release-rebuild-1.0` |
| 1.2 | 92d596d | configuration read-back, an ECO on release 1.0's layout | `runs/eco_readback.rst` | `make release-rebuild-1.2` |
| 1.3 | 3bc343d | 56 spare groups on release 1.2's layout | `runs/spare_cells.rst` | `make release-rebuild-1.3` |
| 1.4 | fc0d70b | IDCODE 0x30C2A001 in metal alone on release 1.3's base layers | `runs/metal_revision.rst` | `make release-rebuild-1.4` |

A release's sign-off is repeated by `make signoff` inside `build/releases/N/src` after its rebuild. The sign-off
command's lock check compares the project with the locked files that it finds beside the project's root, where the
release's checkout has none, so the check there reports N/A with that reason and today's lock is not compared. To
leave the lock out elsewhere, give `signoff run` every other check with `--only`.

## Known limits

These are release 1.4's, with those of main after them.

- Release 1.4 has the three faults that main mends (`runs/back_to_back.rst`). Its records of lines 1 to 3 are lost
  when the next window's frame 0 follows the last frame within 8 cycles, its output buffer fills when windows of 16
  frames with four lines follow each other at once, and a WINDOW never written gives a window of 512 frames that its
  header does not count. With release 1.4, leave 8 cycles or more between a window's close and the next frame 0,
  and write WINDOW after every reset.
- The partial-load budget is missed, as above (`runs/partial_power.rst`). After the fourth attempt's four changes
  about 0.8 mW would still have to come off the partial load alone, and the split by cause finds no such power.
- The sign-off command counts only the testbench at a release, where the bar is 26 of 30. In release 1.4's release
  run the testbench alone caught 27 of 30 and 18 of 20, as in releases 1.2 and 1.3. The white-box bench, which reaches
  inside the chip, catches the rest, none of which can change an output at the pins (verification plan, Known
  weaknesses), but it counts only outside a release.
- The sign-off command gives the SRAMs the timer's estimate, well below their counted access energy. The sign-off
  configuration adds the difference to each SRAM (design review T12), averaged over each macro's instances, from the
  workload's windows at the typical corner. The values are fixed numbers, so they must be renewed with `make macro-mw`
  from a power check when the RTL or the workload changes. The static drop then spreads that power evenly over a
  macro's instances.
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
  clock pin that a tie cell holds apart from a missing clock, on `spare_*` alone, and fail on any other.
- A fix that needs a register can clock a spare flop in metal only near 35 of the 56 spare groups, by a buffer-only
  leaf or by the group's clock gate on a tree node (`runs/spare_flop_trial.rst`). The fit near the other groups is a
  prediction from the offsets measured at three groups, and the trial timed functional mode alone.
- Release 1.4's link input `link_data[7]` has 10 ps less setup at slow than in release 1.2 (+1.047 against
  +1.057 ns), from the coupling of release 1.3's spare tie net and a spare flop's net beside its pad's net. It is
  left as it is.
- The link port registers lie 0.581 ns from their mean at slow in the sign-off command's `clocks` check, 19 ps
  inside its window of 0.6 ns, and the plan's aim of 300 ps is met at the fast corner alone. The worst register is
  `rise_q[23]`, on a leaf of the rising-edge group behind its matching delay cell. Release 1.4 keeps release 1.3's
  clock tree as its frozen table asks, so it is left as it is.
- The spare reach is measured between cell origins; a fix's real wire also depends on the routing between the two
  cells.
- On main the sign-off command's bench alone caught 26 of 30 mutants, at the release bar, and 18 of 20 in control
  logic. The packer's count of lost output words is no longer reached in operation, so its line stays uncovered.
- On main the full and partial loads span the reconfiguration of 200 cycles between the sixth and seventh windows,
  since they run from the first rise of `rx_active` to its last fall. Over the windows the pads were measured at the
  typical corner alone (by the sign-off command), and the power table keeps release 1.0's whole-run pad figures.
- The refusal at a half-full output buffer is shown at the saturation run's link clock by `output_backlog_saturated`
  in the sign-off command's bench, and at the link rate only by `output_backlog`, which `make signoff` runs apart.
  The two-line build is not simulated.
- The kit's 30 mA output pad (`sg13g2_IOPadOut30mA`) holds Metal1 pin shapes off the 5 nm grid inside its clamp
  cells, 12 markers of metal1_pin_Offgrid, wherever it stands. The chip has 12 such pads, so `make check-pad-ring`
  fails on main's layout on these markers alone (design review K2, `runs/pad_ring.rst`). The sign-off command does
  not read inside the pads.
- The sign-off command reads the kit's pads as black boxes, so a rule broken inside a pad or where two pads abut is
  seen only by `make check-pad-ring`, which `make signoff` runs apart from the command. Release 1.4 abuts every pad,
  and its rebuilt pad ring breaks Cnt.b at the three joints that main now spaces (design review K1). Its pads stand
  where release 1.0 placed them.
- The ECO's netlist comparison settles a pin by every input pattern only where its cone has 16 leaves or fewer, and
  by 4,096 random patterns elsewhere (1,153 pins, none in the TAP). The sign-off command's `equiv` check then proves
  the ECO's final netlist equal to the patched copy's synthesized netlist, and its `rtl` check and the own proof
  compare it with the patched RTL.

Release 1.0's RTL was frozen at commit 42d9013, which keeps a window's line enables and tracking registers through
its drain, as the `drain` run showed was needed. Releases 1.2 to 1.4 left `rtl/`, `constraints/`, `flow/` and the
testbench as they were and made their changes as a patch on a copy (release 1.2), a spare insertion on the routed
database (release 1.3) and a metal change from spares (release 1.4), all of which stand at those releases' commits.
On main, `rtl/` and `tb/` take release 1.2's read-back and release 1.4's IDCODE change from their patches, with
IDCODE 0x10C2B001 (commit 071908e), and `rtl/` then mends the records, the output buffer and WINDOW's reset value
(bd1ad03, 8121490, 28b1f9f). main holds no ECO or metal-change scripts: those of releases 1.2 to 1.4 stand at the
commits that the table of releases names, where `make release-rebuild-N` runs them.

## Using the repository

You need the installed `signoff` command, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys, OpenROAD, KLayout, Magic (the
bond pad's extraction for the hand-off SPEF), Verilator and Python 3, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `make ci` | The checks of every landing. This is the test command that `.ci/run` calls |
| `make synth`, `make place` | Synthesis, then floorplan, power grid, scan and placement of main's sources |
| `make gds`, `make handoff` | The routed, filled and sealed GDS, and the hand-off views in `build/handoff`, each read back once (`doc/integration.rst`) |
| `make signoff` | main's layout from nothing to GDS, the sign-off command's whole run on it beside the own checks and the testbench's long run, and release 1.4's rebuild from its commit with the derivative's estimate on its power |
| `make release-rebuild-1.0` to `make release-rebuild-1.4` | A release built from its commit under `build/releases`, every layout on the way compared with its record; `RELEASE_POWER=1` adds release 1.4's power check |
| `make release-compare-probe` | Sees the comparison fail on release 1.4's rebuilt DEF with one cell moved, and pass on its GDS with every timestamp changed |
| `make power-estimate-2.0`, `make power-estimate-2.0-probe` | The derivative's power estimate from release 1.4's rebuilt power check, and its checks seen failing on four wrong inputs (`runs/derivative_estimate.rst`) |
| `make link-clock` | `link_clk`'s arrival at the link port registers of release 1.4's rebuilt layout at slow, against their own mean and every sink's |
| `make derivative-floorplan`, `make crossbar-wire` | The derivative's core size and SRAM places from main's synthesis, checked, and the crossbar's wire length on a placement (`doc/derivative_layout.rst`) |
| `make pinout` | Writes the board team's pin list, `doc/pinout.rst` and `doc/pinout.csv`, from the final layout's pads |
| `make check-power-span`, `make check-power-span-probe` | Compares the sign-off configuration's power span with the receive windows of the workload's simulation, and sees it refuse a start two cycles early |
| `make check-pad-ring` | Runs the kit's main and maximal DRC decks on the pad ring cut out of the final GDS, side by side on the four sides, where the sign-off command reads each pad as a black box (about 10 minutes) |
| `make check-pad-pairs` | Runs the same decks on every ordered pair of the chip's pad cells, abutting and with the 1 um filler between, and holds the pad plan's spaced joints to the pairs that break a rule (about 4 minutes) |
| `make check-layout-script-errors` | Runs the GDS merge, the fill and the bond pad script on wrong inputs, where each must end with a non-zero status, print its error and write nothing |
| `make check-kit-library-race` | Starts 24 KLayout runs with the kit's library at once, four times, with one shared temporary folder, where each must load the library (design review K3) |
| `make macro-mw` | Prints the SRAM power that the sign-off configuration adds to each macro, from the power check's workload at typical |
| `make power-units` | Splits the partial and full loads by unit at the slow corner after `check-power`, beside the share of each unit's work that the partial load needs |
| `make power-estimate` | Prices the release 1.1 power plan, change by change, in both loads at the slow corner after `check-power POWER_WHOLE_RUNS=1`, without changing the design |
| `make supply-step` | The supply current around a receive window's edges, from the workload's activity after `check-power` |
| `make equivalence` | Proves the placed netlist equal to the RTL, or the final one with `EQUIVALENCE_STAGE=final` as `make signoff` does |
| `make bench-verilator`, `make bench-sim` | The testbench's twelve runs and the white-box bench's eight, in Verilator and in the simulator |
| `make bench-long` | The testbench's runs too long for the sign-off command's bench list (`output_backlog`), in the simulator |
| `make cases` | Regenerates the test cases from the reference model |
| `make check-case-mutants` | Each delay lane case on its mutants of the RTL, where it must fail, and on the RTL, in Verilator (about 9 minutes at four threads) |

`make ci` checks the reference model and that the committed cases match it, prices a hand-made SRAM activity as the
power check does, runs the layout scripts on wrong inputs and the kit's library in many KLayout runs at once, runs `signoff run --only lock,design,bench,coverage,mutants` on the sources, builds through
detailed placement (the flow stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), proves the
placed netlist equal to the RTL, runs `signoff run --early` on the placed DEF, checks the floorplan and scan targets
and compares the committed pin list with the placed pads. It ends with a line `N passed, N failed`.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `doc/` | The plan, the interface specification, the derivative's specification and layout plan, the design review table, the verification plan, the integration notes and the board team's pin list |
| `rtl/` | SystemVerilog, one module per file. `paut_chip` is the top |
| `model/` | The bit-exact reference model and the case generator |
| `tb/`, `tests/cases/` | The top-level testbench and its generated cases |
| `constraints/` | One SDC per mode: func, shift, capture, mbist |
| `flow/` | The layout stages and their Python planners |
| `scripts/` | The project's own checks and CI steps |
| `signoff/` | The sign-off configuration of main's sources, their crossings, the locked limits and the pending list. The configurations of releases 1.2 to 1.4 are at their commits |
| `runs/` | The table of runs, a record of each run that decided something, the sign-off figures that the command's record check compares, and the releases' layout digests |
| `tools/` | Everything that names the project's tools |
