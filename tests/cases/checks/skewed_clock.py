#!/usr/bin/env python3
# Skewed clock case

"""Writes clock_skewed.def from clock_unbuffered.def: the 80 flops are split into ten leaves of eight, each driven
by its own buffer from the clock pin, and the first leaf's buffer sits behind two delay cells. The tree is within
the fanout limit and the insertion limit, and its skew is far above 0.6 ns."""

import pathlib
import re

HERE = pathlib.Path(__file__).resolve().parent


def main():
    text = (HERE / "clock_unbuffered.def").read_text()
    text = text.replace("DESIGN clock_unbuffered ;", "DESIGN clock_skewed ;")

    # Split the clock net's sinks into leaves
    clock_net = re.search(r"^    - clk \( PIN clk \).*?;\n", text, re.S | re.M)
    sinks = re.findall(r"\( (u_core\.\S+) CLK \)", clock_net.group(0))
    leaves = [sinks[index:index + 8] for index in range(0, len(sinks), 8)]

    # Place the leaf buffers and the delay cells along the bottom row
    components = []
    nets = []
    roots = []
    for number, leaf in enumerate(leaves):
        buffer = f"clock_leaf_{number}"
        components.append(f"    - {buffer} sg13g2_buf_4 + PLACED ( {20160 + 14400 * number} 11340 ) N ;\n")
        pins = " ".join(f"( {sink} CLK )" for sink in leaf)
        nets.append(f"    - clock_leaf_net_{number} ( {buffer} X ) {pins} + USE CLOCK ;\n")
        roots.append(f"( {buffer} A )")
    for number in range(2):
        components.append(f"    - clock_delay_{number} sg13g2_dlygate4sd3_1 + PLACED ( {20160 + 4800 * number} 15120 ) FS ;\n")
    nets.append("    - clock_delay_net_0 ( clock_delay_0 X ) ( clock_delay_1 A ) + USE CLOCK ;\n")
    nets.append("    - clock_delay_net_1 ( clock_delay_1 X ) ( clock_leaf_0 A ) + USE CLOCK ;\n")
    roots[0] = "( clock_delay_0 A )"
    nets.append(f"    - clk ( PIN clk ) {' '.join(roots)} + USE CLOCK ;\n")

    # Put the new cells and nets in place of the unbuffered clock net
    text = text.replace(clock_net.group(0), "".join(nets))
    count = int(re.search(r"^NETS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^NETS \d+ ;", f"NETS {count + len(nets) - 1} ;", text, flags=re.M)
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count + len(components)} ;", text, flags=re.M)
    text = text.replace("END COMPONENTS", "".join(components) + "END COMPONENTS")
    (HERE / "clock_skewed.def").write_text(text)
    print(f"skewed clock: wrote {HERE / 'clock_skewed.def'} with {len(leaves)} leaves")


if __name__ == "__main__":
    main()
