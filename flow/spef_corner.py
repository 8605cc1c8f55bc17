#!/usr/bin/env python3
# Corner parasitics from the typical extraction

import re
import sys

# Scale resistance and capacitance alike, as the sign-off extraction spreads the kit's rules around nominal
FACTORS = {"slow": 1.12, "fast": 0.88}


def main(source, corner, target):
    factor = FACTORS[corner]
    section = None
    scaled = 0
    with open(source) as infile, open(target, "w") as outfile:
        for line in infile:
            stripped = line.strip()
            if stripped.startswith("*CAP"):
                section = "cap"
            elif stripped.startswith("*RES"):
                section = "res"
            elif stripped.startswith("*CONN") or stripped.startswith("*END") or stripped.startswith("*D_NET"):
                section = None
            fields = stripped.split()
            if stripped.startswith("*D_NET") and len(fields) == 3:
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
            elif section in ("cap", "res") and fields and fields[0].isdigit() and len(fields) >= 3:
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            outfile.write(line)
    print(f"spef corner: {scaled} values of {source} scaled by {factor} for the {corner} corner into {target}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: spef_corner.py TYPICAL.spef slow|fast CORNER.spef")
    main(*sys.argv[1:])
