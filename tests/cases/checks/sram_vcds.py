#!/usr/bin/env python3
# Writes sram_access.vcd and sram_no_enable.vcd, the inputs of the SRAM energy count's own test

"""One single-port 512x32 SRAM, the focal-law memory's element store, over 40 ns with a 10 ns clock: a write at
10 ns, a read at 20 ns and an edge without access at 30 ns. The enables change 5 ns ahead of each edge. The second
file leaves out the memory enable, on which every access energy depends."""

import pathlib

HERE = pathlib.Path(__file__).resolve().parent
INSTANCE = ["u_core", "u_law", "u_element_ram", "u_macro"]
PINS = [("A_CLK", 1), ("A_MEN", 1), ("A_WEN", 1), ("A_REN", 1), ("A_DLY", 1), ("A_ADDR", 9), ("A_DIN", 32),
        ("A_BM", 32), ("A_DOUT", 32), ("A_BIST_EN", 1), ("A_BIST_CLK", 1), ("A_BIST_MEN", 1), ("A_BIST_WEN", 1),
        ("A_BIST_REN", 1), ("A_BIST_ADDR", 9), ("A_BIST_DIN", 32), ("A_BIST_BM", 32)]
STEPS = [(5000, {"A_MEN": 1, "A_WEN": 1}), (10000, {"A_CLK": 1}),
         (15000, {"A_CLK": 0, "A_WEN": 0, "A_REN": 1}), (20000, {"A_CLK": 1}),
         (25000, {"A_CLK": 0, "A_MEN": 0, "A_REN": 0}), (30000, {"A_CLK": 1}), (35000, {"A_CLK": 0}), (40000, {})]


def write(path, left_out=()):
    pins = [(name, width) for name, width in PINS if name not in left_out]
    codes = {name: chr(ord("!") + index) for index, (name, _) in enumerate(pins)}
    lines = ["$timescale 1 ps $end", "$scope module paut_tb $end", "$scope module dut $end"]
    lines += [f"$scope module {part} $end" for part in INSTANCE]
    for name, width in pins:
        lines.append(f"$var wire {width} {codes[name]} {name}" + (f" [{width - 1}:0]" if width > 1 else "")
                     + " $end")
    lines += ["$upscope $end"] * (len(INSTANCE) + 2) + ["$enddefinitions $end", "#0", "$dumpvars"]
    for name, width in pins:
        value = 1 if name == "A_DLY" else 0
        lines.append(f"{value}{codes[name]}" if width == 1 else f"b{value} {codes[name]}")
    lines.append("$end")
    for time, changes in STEPS:
        lines.append(f"#{time}")
        lines += [f"{value}{codes[name]}" for name, value in changes.items() if name in codes]
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    write(HERE / "sram_access.vcd")
    write(HERE / "sram_no_enable.vcd", left_out=("A_MEN",))
