# Mridangam-PAUT

Mridangam-PAUT is the receive chip of a phased-array ultrasonic corrosion-mapping instrument. It takes 16 channels
of 10-bit samples at 25 MS/s over a 40-bit DDR link, forms four receive lines with dynamic focusing from a 16-element
aperture, follows the back-wall echoes on each line and sends wall-thickness records and an 8-bit envelope over an
8-bit output link. It is a full chip on IHP SG13G2: a 115 MHz core of about 27,000 cells and 11 SRAMs inside a ring
of 96 pads.

<img src="doc/images/placement.png" alt="Placed chip" width="320">

The chip is **not signed off**. It has been placed, not yet routed, and the sign-off command has been run only on the
sources and on the placed layout. The open items are in `signoff/pending` and below.

## Targets and results

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Core clock, setup at slow corner | 8.70 ns, WNS within 5% at placement | +0.917 ns, ideal clocks | runs/first_placement (48e606b) |
| Throughput | one frame per 4 cycles | 4.00 cycles | bench `saturation` (8f2bd9e) |
| Latency beyond programmed delays | at most 24 cycles | 21 (20 or 21) | bench `workload` (8f2bd9e) |
| Mutants caught by the bench | 26 of 30, and 14 of 20 in control | 25 of 30 (miss, see `signoff/pending`), 17 of 20 | sign-off `mutants` (08b10a6) |
| RTL coverage | 90% of lines and branches | 98.9% of lines, 96.2% of branches | sign-off `coverage` (08b10a6) |
| Cells | about 31,000 | 27,313 standard cells | runs/first_synthesis (13a8de0) |
| Starting utilization | 53% | 52.9% | runs/first_placement (48e606b) |
| Setup and hold, every mode and corner | no negative slack | not run (no clock tree yet) | |
| Clock insertion and skew | 3.5 ns, 0.6 ns | not run (no clock tree yet) | |
| Flops behind clock gates | at least 90% | 92.2% (5,590 of 6,063), synthesized netlist | `make check-gated-flops` (RTL of 13a8de0) |
| Idle power / full load | at most 15% | 11.3%, estimate at placement, no clock tree | runs/placement_power |
| Partial load / full load | at most 45% | 44.1%, estimate at placement, no clock tree | runs/placement_power |
| Static IR drop at 1.25 x full load | at most 2% | not run | |
| DRC and LVS | clean | not run | |

## Using the repository

You need the installed `signoff` command, the IHP SG13G2 kit at `$PDK_ROOT`, Yosys, OpenROAD, KLayout, Verilator
and Python 3, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst).

| Command | What it does |
| --- | --- |
| `make ci` | The checks of every landing. This is the test command that `.ci/run` calls |
| `make synth`, `make place` | Synthesis, then floorplan, power grid, scan and placement |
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
| `doc/` | The plan, the interface specification, the design review table |
| `rtl/` | SystemVerilog, one module per file. `paut_chip` is the top |
| `model/` | The bit-exact reference model and the case generator |
| `tb/`, `tests/cases/` | The top-level testbench and its generated cases |
| `constraints/` | One SDC per mode: func, shift, capture, mbist |
| `flow/` | The layout stages and their Python planners |
| `scripts/` | The project's own checks and CI steps |
| `signoff/` | The sign-off configuration, the locked limits and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
| `tools/` | Everything that names the project's tools |
