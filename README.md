# Mridangam-PAUT

Mridangam-PAUT is the receive chip of a phased-array ultrasonic corrosion-mapping instrument. It takes 16 channels
of 10-bit samples at 25 MS/s over a 40-bit DDR link, forms four receive lines with dynamic focusing from a 16-element
aperture, follows the back-wall echoes on each line and sends wall-thickness records and an 8-bit envelope over an
8-bit output link. It is a full chip on IHP SG13G2: a 115 MHz core of about 27,000 cells and 11 SRAMs inside a ring
of 96 pads.

<img src="doc/images/layout.png" alt="Routed chip" width="320">

The chip is **not signed off**. It has been routed, filled and sealed, and the sign-off command's whole run on it
ended in `SIGNOFF OPEN`: 28 checks passed, DRC and LVS among them, and the one open check is the testbench's mutant
score. The project's own checks miss three targets: clock skew, idle power and partial-load power. Each miss stands
in `signoff/pending` with its figure and cause, and in the table below.

## Targets and results

Figures from the sign-off command come from its whole run on the layout of commit 8e07807 (RTL of 320f420),
recorded in `runs/first_route.rst`; the own checks' figures from `runs/final_checks.rst`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Setup, every mode at slow, typical and fast | no negative slack, 8.70 ns | +0.360 ns (func and mbist, slow corner) | sign-off, runs/first_route |
| Hold, every mode and corner | no negative slack | +0.080 ns (capture and shift, fast corner) | sign-off, runs/first_route |
| Throughput | one frame per 4 cycles | 4.00 cycles | bench `saturation`, sign-off |
| Latency beyond programmed delays | at most 24 cycles | 21 (20 or 21) | bench `workload`, sign-off |
| Mutants caught by the bench | 26 of 30, and 14 of 20 in control | 25 of 30 (**miss**), 17 of 20 | sign-off `mutants` (a7a8e2a) |
| RTL coverage | 90% of lines and branches | 98.9% of lines, 96.2% of branches | sign-off, runs/first_route |
| Cells | about 31,000 | 27,385 synthesized, 26,372 logic cells | sign-off, runs/first_synthesis |
| Starting utilization | 53% | 52.9% (58.4% routed) | runs/first_placement, runs/first_route |
| Clock insertion from the pad | at most 3.5 ns | 2.68 ns over every sink, slow corner | runs/final_checks |
| Clock skew | at most 0.6 ns | 2.38 ns (**miss**: `rx_active` clocked early by design); 0.41 ns over the other 5,242 sinks | runs/final_checks |
| Link port registers | within 300 ps of their mean | pass at every corner | sign-off `clocks` |
| Flops behind clock gates | at least 90% | 92.2% (5,590 of 6,063) | runs/final_checks |
| Idle power / full load | at most 15% | 16.5% (**miss**), final netlist, typical corner | runs/final_checks |
| Partial load / full load | at most 45% | 48.1% (**miss**), final netlist, typical corner | runs/final_checks |
| Full-load power | | 60.3 mW with pads, 47.0 mW without | sign-off `power`, runs/final_checks |
| Static IR drop at full load | at most 1.6% (2% at 1.25 x full load) | 0.38% | sign-off `ir` |
| DRC and LVS | clean | 0 markers, LVS clean | sign-off `drc`, `lvs` |

The RTL is not frozen yet: the power misses call for an RTL change, a clock gate at the root of each unit's
subtree.

## Using the repository

You need the installed `signoff` command, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys, OpenROAD, KLayout, Verilator
and Python 3, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `make ci` | The checks of every landing. This is the test command that `.ci/run` calls |
| `make synth`, `make place` | Synthesis, then floorplan, power grid, scan and placement |
| `make gds`, `make handoff` | The routed, filled and sealed GDS, and the hand-off views in `build/handoff` |
| `make signoff` | Everything from nothing to GDS, the sign-off command's whole run and the own checks (about 90 minutes; each step has run, the single call not yet) |
| `make equivalence` | Proves the placed netlist equal to the RTL |
| `make bench-verilator`, `make bench-sim` | The testbench's eleven runs in Verilator and in the simulator |
| `make cases` | Regenerates the test cases from the reference model |

`make ci` checks the reference model and that the committed cases match it, runs `signoff run --only
lock,design,bench,coverage,mutants` on the sources, builds through detailed placement (the flow stops on an unconstrained endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply), proves the placed netlist equal to the
RTL, runs `signoff run --early` on the placed DEF and checks the floorplan and scan targets. It ends with a line
`N passed, N failed`.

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
