# Mridangam-PAUT

Mridangam-PAUT is the receive chip of a phased-array ultrasonic corrosion-mapping instrument. It takes 16 channels
of 10-bit samples at 25 MS/s over a 40-bit DDR link, forms four receive lines with dynamic focusing from a 16-element
aperture, follows the back-wall echoes on each line and sends wall-thickness records and an 8-bit envelope over an
8-bit output link. It is a full chip on IHP SG13G2: a 115 MHz core of about 25,000 cells and 11 SRAMs inside a ring
of 96 pads.

<img src="doc/images/layout.png" alt="Routed chip" width="320">

The chip is **signed off**: `make signoff` rebuilt it from an empty build folder to a routed, filled and sealed
GDS, and the sign-off command's whole run on it ended in `SIGNOFF PASS` with 29 checks passed and nothing pending.
The project's own checks, which cover what the command does not measure, all passed on the final netlist and layout
in the same call.

## Targets and results

Every figure below comes from that one `make signoff` call at commit 79bc466 (RTL of 283bc58), recorded in
`runs/gated_roots.rst`.

| Target | Specification | Measured | Source |
| --- | --- | --- | --- |
| Setup, every mode at slow, typical and fast | no negative slack, 8.70 ns | +1.152 ns (func and mbist, slow corner) | sign-off `slack` |
| Hold, every mode and corner | no negative slack | +0.076 ns (capture and shift, fast corner) | sign-off `slack` |
| Throughput | one frame per 4 cycles | 4.00 cycles | bench `saturation`, sign-off |
| Latency beyond programmed delays | at most 24 cycles | 21 | bench `workload`, sign-off |
| Mutants caught by the bench | 26 of 30, and 14 of 20 in control | 26 of 30, 17 of 20 | sign-off `mutants` |
| RTL coverage | 90% of lines and branches | 98.9% of lines, 96.2% of branches | sign-off `coverage` |
| Cells | about 31,000 | 24,889 synthesized, 23,830 logic cells | sign-off `size` |
| Starting utilization | 53% | 52.9% (58.4% routed) | own floorplan check, sign-off |
| Clock insertion from the pad | at most 3.5 ns | 3.05 ns, slow corner, extracted wires | own clock tree check |
| Clock skew | at most 0.6 ns | 0.43 ns over 5,262 flop and SRAM clock pins | own clock tree check |
| Link port registers | within 300 ps of their mean | pass at every corner | sign-off `clocks` |
| Flops behind clock gates | at least 90% | 97.1% (5,886 of 6,063) | own gated-flop check |
| Idle power / full load | at most 15% | 11.8%, final netlist, typical corner | own power check |
| Partial load / full load | at most 45% | 44.1%, final netlist, typical corner | own power check |
| Full-load power | | 55.9 mW with pads, 42.4 mW without | sign-off `power`, own power check |
| Static IR drop | at most 2% at 1.25 x full load | 0.33% | sign-off `ir` |
| DRC and LVS | clean | 0 markers, LVS clean | sign-off `drc`, `lvs` |
| Memory test on the final netlist | all 11 SRAMs pass, a stuck bit is found | pass, stuck bit in L1 flagged | own memory test |

The partial load meets its limit by 0.9 points only. The testbench's mutants leave seven survivors, and the
remaining weaknesses of the verification are listed in `doc/verification.rst`.

The RTL is frozen at commit 283bc58, its last change. From there on an RTL change needs a reason from a report, a
review or a failing test, written in its commit message.

## Using the repository

You need the installed `signoff` command, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys, OpenROAD, KLayout, Verilator
and Python 3, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `make ci` | The checks of every landing. This is the test command that `.ci/run` calls |
| `make synth`, `make place` | Synthesis, then floorplan, power grid, scan and placement |
| `make gds`, `make handoff` | The routed, filled and sealed GDS, and the hand-off views in `build/handoff` |
| `make signoff` | Everything from nothing to GDS, the sign-off command's whole run and the own checks (about 75 minutes, most of it the DRC) |
| `make equivalence` | Proves the placed netlist equal to the RTL |
| `make bench-verilator`, `make bench-sim` | The testbench's eleven runs and the white-box bench's six, in Verilator and in the simulator |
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
