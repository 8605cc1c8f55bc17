#!/usr/bin/env python3
# Point a patched copy's design file at the copy

import json
import os
import sys


def main():
    copy = sys.argv[1]
    final = sys.argv[2] if len(sys.argv) > 2 else copy
    path = os.path.join(copy, "design.json")
    design = json.load(open(path))

    # Sources, bench and model come from the copy; spec, constraints and flow settings stay the project's
    def inside(name):
        return os.path.join(final, name)

    design["files"] = [inside(name) for name in design["files"]]
    design["inc"] = [inside(name) for name in design.get("inc", [])]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [inside(name) for name in bench.get(key, [])]
    design["model"] = inside(design["model"])
    for name in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not os.path.exists(name.replace(final, copy, 1)):
            print(f"copy design: ERROR: {name} does not exist", file=sys.stderr)
            return 1
    json.dump(design, open(path, "w"), indent=2)
    with open(os.path.join(copy, "rtl.f"), "w") as file:
        file.write("\n".join(design["files"]) + "\n")
    print(f"copy design: {len(design['files'])} RTL files and the bench in {final}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
