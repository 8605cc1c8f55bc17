#!/usr/bin/env python3
# Corner parasitics from the typical extraction

import sys

# Scale capacitance alone and keep resistance as extracted, as the sign-off timing derives its slow and fast
# corners. The kit's OpenRCX rules hold a single model, so no corner can be extracted on its own.
FACTORS = {"slow": 1.12, "fast": 0.88}


def main(source, corner, target):
    factor = FACTORS[corner]
    in_cap = False
    scaled = 0
    nets = 0
    with open(source) as infile, open(target, "w") as outfile:
        for line in infile:
            fields = line.split()
            if not fields:
                outfile.write(line)
                continue

            # Follow the sections of each net
            keyword = fields[0]
            if keyword == "*CAP":
                in_cap = True
            elif keyword in ("*RES", "*CONN", "*END", "*D_NET"):
                in_cap = False

            # Scale each net's total, ground and coupling capacitance
            if keyword == "*D_NET" and len(fields) == 3:
                line = f"*D_NET {fields[1]} {float(fields[2]) * factor:.6g}\n"
                nets += 1
            elif in_cap and keyword.isdigit() and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            outfile.write(line)
    if nets == 0:
        sys.exit(f"spef corner: no *D_NET in {source}")
    print(f"spef corner: {nets} nets and {scaled} capacitances of {source} scaled by {factor} for the {corner} "
          f"corner into {target}, resistance as extracted")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: spef_corner.py TYPICAL.spef slow|fast CORNER.spef")
    main(*sys.argv[1:])
