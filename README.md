# Mridangam-PAUT

Mridangam-PAUT is the receive chip of a phased-array ultrasonic corrosion-mapping instrument. It takes 16 channels
of 10-bit samples at 25 MS/s over a 40-bit DDR link, forms four receive lines with dynamic focusing from a 16-element
aperture, follows the back-wall echoes on each line and sends wall-thickness records and an 8-bit envelope over an
8-bit output link. It is a full chip on IHP SG13G2: a 115 MHz core of about 25,000 cells and 11 SRAMs inside a ring
of 96 pads.

<img src="doc/images/layout.png" alt="Routed chip" width="360">

The routed chip, from `make layout-image`. Its placement coloured by unit is `doc/images/placement_units.png`.

## Targets and results

Every figure below comes from the `make signoff` call of release 1.0, in a clean clone at commit e8f1f4c
(`runs/release_signoff.rst`), which each row names as its run.

| Target | Specification | Measured | Check | Run |
| --- | --- | --- | --- | --- |
| Setup, every mode at slow, typical and fast | no negative slack, 8.70 ns | +1.064 ns (func and mbist, slow corner) | sign-off `slack` | e8f1f4c |
| Hold, every mode and corner | no negative slack | +0.064 ns (shift and capture, fast corner) | sign-off `slack` | e8f1f4c |
| Throughput | one frame per 4 cycles | 4.00 cycles | bench `saturation`, sign-off | e8f1f4c |
| Latency beyond programmed delays | at most 24 cycles | 21 at the pins, the bench's bound of the specified 20, since the output pins add 0 or 1 cycle | bench `workload`, sign-off | e8f1f4c |
| Mutants caught | 26 of 30, and 14 of 20 in control | 30 of 30, 20 of 20 (testbench and white-box bench); the testbench alone 26 of 30 and 18 of 20, and 27 of 30 in the release run's draw | sign-off `mutants` | e8f1f4c |
| RTL coverage | 90% of lines and branches | 99.5% of lines, 97.1% of branches (the testbench alone 99.0%, 96.2%) | sign-off `coverage` | e8f1f4c |
| Cells | about 31,000 first estimated, about 25,000 planned for four lines | 24,984 synthesized, 23,986 logic cells | sign-off `size` | e8f1f4c |
| Die | outline goal at most 6,553,600 um² | 2,560 um square, 6,553,600 um² | sign-off `goals` | e8f1f4c |
| Starting utilization | 53% | 52.8% (58.4% routed) | own floorplan check, sign-off | e8f1f4c |
| Clock insertion from the pad | at most 3.5 ns | 2.88 ns, slow corner, extracted wires | own clock tree check | e8f1f4c |
| Clock skew | at most 0.6 ns | 0.47 ns over 5,334 flop and SRAM clock pins | own clock tree check | e8f1f4c |
| Link port registers | within 300 ps of their mean | pass at every corner | sign-off `clocks` | e8f1f4c |
| Flops behind clock gates | at least 90% | 97.1% (5,958 of 6,135) | own gated-flop check | e8f1f4c |
| Idle power / full load, slow, typical, fast | at most 15% | 9.8%, 9.4%, 9.0% | own power check | e8f1f4c |
| Partial load / full load, slow, typical, fast | at most 45% | **49.7%, 49.6%, 49.4%, missed** | own power check | e8f1f4c |
| Full-load power, typical |  | 57.3 mW of core and SRAMs, 14.2 mW of pads (the sign-off command: 71.4 mW with the pads) | own power check, sign-off `power` | e8f1f4c |
| Static IR drop | at most 2% at 1.25 x full load, so 1.6% at full load | 0.46% on VDD, 0.39% on VSS, at the sign-off command's 71.4 mW | sign-off `ir` | e8f1f4c |
| DRC and LVS | clean | 0 markers, LVS clean | sign-off `drc`, `lvs` | e8f1f4c |
| Memory test on the final netlist | all 11 SRAMs pass, a stuck bit is found | pass, a stuck bit in D2, L1 and O0 each flagged at its own bit | own memory test | e8f1f4c |

Power of the core cells and SRAMs on VDD, with the pads apart, from the final netlist's simulated activity and each
corner's parasitics in the same run. The SRAMs' internal power is their accesses counted one by one and priced by
their Liberty (`runs/sram_energy.rst`). The supply current step at a window's edges is in `doc/integration.rst`.

| Load | Slow, core | Slow, pads | Typical, core | Typical, pads | Fast, core | Fast, pads |
| --- | --- | --- | --- | --- | --- | --- |
| Idle | 4.66 mW | 7.46 mW | 5.37 mW | 9.27 mW | 6.47 mW | 11.37 mW |
| Partial load | 23.70 mW | 9.21 mW | 28.41 mW | 11.46 mW | 35.32 mW | 14.06 mW |
| Full load | 47.66 mW | 11.43 mW | 57.34 mW | 14.21 mW | 71.57 mW | 17.44 mW |

## Status

**Release 1.0, not signed off.** Release 1.0 is commit e8f1f4c. The chip is not signed off with every budget met. One
budget of the specification is missed: the partial load (one line, eight elements) draws 49.7% of full-load power at the
slow corner against 45%, 4.7 points over (49.6% typical, 49.4% fast), on the workload's own schedule of back-to-back
windows. The architecture sets this limit, not the implementation: with every unit at the share of its full-load work
that the partial load needs, the chip would draw 47.0%. The delay stage draws 57% of the full load and needs half of its
work for eight of sixteen elements, which alone is 28.7 points, and the link receiver, control and the clock root, which
run in every window, add 8.4 (`runs/partial_power.rst`). Three attempts missed it: root and read-register gates,
register-group gates, and a clock trunk with the root gates at their sinks. A fourth, the power plan for release 1.1,
was estimated before any RTL change (`make power-estimate`). Its four changes are channel-field clock gates on the link
side and in the crossbar, each unit's excess removed at its cause, the test flops on the clock root behind a gate, and
delay-lane words of two new samples. Together they would give 47.1% (46.8% to 47.5%) at the slow corner, and the plan
set 44.5% as the bar for making any of them, so none was made and release 1.0 stands. Most of each unit's excess is
control that runs alike in both loads, and halving the delay lanes' SRAM accesses lowers both loads nearly in
proportion. The miss stands in `signoff/pending` with the measured figure.

`make signoff` in a clean clone at e8f1f4c ended as follows (`runs/release_signoff.rst`):

```text
SIGNOFF PASS paut_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
signoff: check-power FAILED in 241 s
signoff: failed steps: check-power
12 passed, 1 failed
```

The twelve own steps that passed are the rebuild with the sign-off command's whole run, the hand-off views with
their 14 read-backs, the final netlist's equivalence proof, the floorplan, gated-flop, scan-shift, reset, memory-test
and clock-tree checks, the split of the partial load by unit, the supply step and the pin list. The power check
failed on the partial load alone, and passed idle at every corner. The sign-off command's release run on the same
layout (`signoff run --release`), at which only the testbench counts for coverage and mutants, printed:

```text
PASS  mutants      2 of 2 items passed, 224 s
SIGNOFF PASS paut_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
```

At the release bars the testbench alone caught 27 of 30 mutants and 18 of 20 in control logic, and covered 99.0% of
lines and 96.2% of branches. The sign-off command does not read the own steps, so the partial-load miss is in
neither verdict.

Release 1.1 was not made, because its plan's estimate did not reach 44.5% (`runs/partial_power.rst`, fourth
attempt).

Closed: setup, hold, DRC, LVS, IR drop, antennas, crossings, equivalence, the testbench on the RTL and the netlists,
coverage and mutants, idle power, clock gating, clock insertion and skew, scan shift, reset, the memory test on the
final netlist and the hand-off. Open: the partial-load budget.

## Known limits

- The partial-load budget is missed, as above (`runs/partial_power.rst`). After the fourth attempt's four changes
  about 0.8 mW would still have to come off the partial load alone, and the split by cause finds no such power.
- The sign-off command counts only the testbench at a release, where the bar is 26 of 30. In the draw of the
  `make signoff` call the testbench alone catches 26 of 30, with nothing to spare, and the release run, which proved
  one of the misses equivalent and drew another, passed at 27 of 30. The white-box bench, which reaches inside the
  chip, catches the rest, none of which can change an output at the pins (verification plan, Known weaknesses), but
  it counts only outside a release.
- The sign-off command gives the SRAMs the timer's estimate, about half of their counted access energy. The
  sign-off configuration adds the difference to each SRAM (design review T12), averaged over each macro's instances
  and fixed at the figures of the run at 0ce22fb, so it must be renewed when the RTL or the workload changes. The
  static drop then spreads that power evenly over a macro's instances.
- The SRAMs' abstracts carry no antenna values, so neither the router's antenna repair nor the sign-off command's
  antenna check sees the gates behind the SRAMs' input pins. This is a limit of the kit's views.
- The slow and fast parasitics are the typical extraction scaled, because the kit's extraction rules hold one
  corner.
- The remaining weaknesses of the verification are listed in `doc/verification.rst`.

The RTL is frozen. Its last change is at commit 42d9013, which keeps a window's line enables and tracking registers
through its drain, as the `drain` run showed was needed. From there on an RTL change needs a reason from a report, a
review or a failing test, written in its commit message.

## Using the repository

You need the installed `signoff` command, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys, OpenROAD, KLayout, Verilator
and Python 3, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `make ci` | The checks of every landing. This is the test command that `.ci/run` calls |
| `make synth`, `make place` | Synthesis, then floorplan, power grid, scan and placement |
| `make gds`, `make handoff` | The routed, filled and sealed GDS, and the hand-off views in `build/handoff`, each read back once (`doc/integration.rst`) |
| `make pinout` | Writes the board team's pin list, `doc/pinout.rst` and `doc/pinout.csv`, from the final layout's pads |
| `make power-units` | Splits the partial and full loads by unit at the slow corner after `check-power`, beside the share of each unit's work that the partial load needs |
| `make power-estimate` | Prices the release 1.1 power plan, change by change, in both loads at the slow corner after `check-power`, without changing the design |
| `make supply-step` | The supply current around a receive window's edges, from the workload's activity after `check-power` |
| `make signoff` | Everything from nothing to GDS, the sign-off command's whole run and the own checks (about an hour, most of it the DRC) |
| `make equivalence` | Proves the placed netlist equal to the RTL, or the final one with `EQUIVALENCE_STAGE=final` as `make signoff` does |
| `make bench-verilator`, `make bench-sim` | The testbench's twelve runs and the white-box bench's seven, in Verilator and in the simulator |
| `make cases` | Regenerates the test cases from the reference model |

`make ci` checks the reference model and that the committed cases match it, prices a hand-made SRAM activity as the
power check does, runs `signoff run --only
lock,design,bench,coverage,mutants` on the sources, builds through detailed placement (the flow stops on an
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
| `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
| `tools/` | Everything that names the project's tools |
