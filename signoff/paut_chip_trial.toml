# Mridangam-PAUT spare flop trial, leaf way: one spare flop clocked from a leaf of clk's tree in metal alone

include = [
  "signoff/paut_chip.limits.toml",
  "signoff/paut_chip.crossings.toml",
  "signoff/paut_chip_eco.crossings.toml",
  "signoff/paut_chip_trial.common.toml",
]
design = "build/eco/src/design.json"

# The way's build folder, and release 1.2's patched copy of the sources, whose function release 1.3 keeps. The
# trial adds no logic that the synthesized netlist holds: it wires spare cells of release 1.3 in metal.
[vars]
flow = "build/trial/flow"
source = "build/eco/src"

[files]
synth = "build/eco/flow/1_synth.v"
def = "$flow/final.def"

# Nets rerouted: exactly the changed nets of the edit (build/trial/flow/m_1_changed.txt), the leaf and the reset node
# among them
[[goal]]
figure = "nets_rerouted"
min = 7
max = 7

# The trial keeps release 1.3's cells, places, pins and clock tree. The check names a changed sink by its instance.
[frozen]
start = "build/spares/flow/final.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
except = ["spare_2_sdfrbpq_1_1"]
reason = "the trial moves the clock pin spare_2_sdfrbpq_1_1/CLK from its tie onto the leaf clknet_leaf_29__00504_ in metal alone, so the clock tree gains that one sink; every cell and place of release 1.3 stays"
