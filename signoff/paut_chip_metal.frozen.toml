# Release 1.4 keeps release 1.3's base layers, and changes the metal alone

[frozen]
start = "build/spares/flow/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
