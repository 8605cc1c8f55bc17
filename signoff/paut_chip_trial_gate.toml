# Mridangam-PAUT spare flop trial, gate way: one spare flop clocked through its group's spare clock gate in metal alone

include = [
  "signoff/paut_chip.limits.toml",
  "signoff/paut_chip.crossings.toml",
  "signoff/paut_chip_eco.crossings.toml",
  "signoff/paut_chip_trial.common.toml",
]
design = "build/eco/src/design.json"

# The way's build folder, and release 1.2's patched copy of the sources, whose function release 1.3 keeps
[vars]
flow = "build/trial_gate/flow"
source = "build/eco/src"

[files]
synth = "build/eco/flow/1_synth.v"
def = "$flow/final.def"

# Nets rerouted: exactly the changed nets of the edit (build/trial_gate/flow/m_1_changed.txt), the tree node and the
# reset node among them
[[goal]]
figure = "nets_rerouted"
min = 9
max = 9

# The trial keeps release 1.3's cells, places, pins and clock tree. The check names a changed sink by its instance.
[frozen]
start = "build/spares/flow/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_4_slgcp_1_1", "spare_4_sdfrbpq_1_1"]
reason = "the trial moves the clock pin spare_4_slgcp_1_1/CLK from its tie onto the tree node clknet_7_3__f__00504_, and spare_4_sdfrbpq_1_1/CLK onto that gate's output, in metal alone, so the clock tree gains one gate and one sink; every cell and place of release 1.3 stays"
