# Mridangam-PAUT chip sign-off

include = ["signoff/paut_chip.limits.toml", "signoff/paut_chip.crossings.toml"]
design = "design.json"

# the layout flow's build folder, which a trial layout may replace with -D flow=FOLDER
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/final.def"
gds = "$flow/paut_chip.gds"

# kit views as the layout was made with them
[platform]
lef = [
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
]

# board drivers
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"

# The board's 10 pF lies above the output pads' Liberty limits, though inside their tables' range.
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_mux_sel_*/pad", "u_pad_rx_active/pad", "u_pad_tdo/pad"]
reason = "the specification's 10 pF board load exceeds the pad's Liberty max_capacitance; the pad's tables reach 30 pF"

# Cell Liberty by corner: the kit's own files, which the flow reads, in place of the older revision (0.1.3) that the
# command reads by default; the kit's revision 0.1.4 gives each input pin a capacitance range. Pad Liberty beside it.
[[corner]]
name = "slow_1p08V_125C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/paut_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/paut_chip.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/paut_chip.capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/paut_chip.mbist.sdc"]

# SRAMs
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# Full load is taken over the workload's receive windows, from the first rise of rx_active to its last fall: eight
# windows, with rx_active high for 87% of the span and low in the gaps before each trigger and in one
# reconfiguration. The times are those of the workload's VCD on the final netlist of main's layout at 524cfae, as the
# power check finds them (make check-power, spans.csv of its report). make check-power-span fails when either lies
# more than one core cycle from the final netlist's own VCD.
# The timer weighs an SRAM's access energy by the product of its enables' probabilities, as though they were
# independent, and so gives only part of each access. The power check counts the accesses one by one. Each macro
# here gets the difference, averaged over its instances, in the workload's windows at the typical corner (make
# check-power on the same layout: 8.959, 2.519 and 1.273 mW over the four delay, four line and three 1P memories),
# so that the static drop is judged at the counted power. make macro-mw prints these lines from a power check.
[power]
workload = "test=workload,case=workload"
from_ns = 4841.55
to_ns = 46357.95
macro_mw.RM_IHPSG13_2P_512x32_c2_bm_bist = 2.240
macro_mw.RM_IHPSG13_2P_256x16_c2_bm_bist = 0.630
macro_mw.RM_IHPSG13_1P_512x32_c2_bm_bist = 0.424

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the scan flops and chains are put in by the layout flow; functional mode holds scan_en and test_mode low"

# The white-box bench: the testbench with its checks inside the chip, which bind to the kit's clock gate cells and SRAM
# models. It runs the idle stream, the windows whose root gates must close, the drain whose trackers must keep the
# window's registers, scan mode and the stuck-bit memory tests.
[[extra_bench]]
top = "paut_tb"
files = ["tb/gate_monitor.sv", "tb/sram_fault.sv", "tb/paut_tb.sv"]
inc = ["tb"]
defines = ["WHITE_BOX"]
plusargs = [
  "+test=idle +case=idle",
  "+test=workload +case=workload",
  "+test=laws +case=laws",
  "+test=drain +case=drain",
  "+test=jtag_mbist",
  "+test=test_mode",
  "+test=mbist_faults",
  "+test=mbist_macros",
]
