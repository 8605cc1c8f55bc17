# Release 1.3 keeps release 1.2's layout, and adds the spare groups

[frozen]
start = "build/eco/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "netlist", "clock_tree"]
except = ["spare_*"]
reason = "release 1.3 adds groups of unconnected spare cells and their tie cells, all named spare_*, on runs of fillers in release 1.2's routed layout; no release 1.2 cell, net or clock sink changes"
