#!/usr/bin/env python3
# Release comparison probes

import os
import re
import struct
import subprocess
import sys


def run_compare(record, release, def_file, gds):
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(__file__), "release_compare.py"), "--record",
                             record, "--release", release, "--def", def_file, "--gds", gds],
                            capture_output=True, text=True)
    print(result.stdout.rstrip())
    return result.returncode, result.stdout


def main():
    record, release, def_file, gds, work = sys.argv[1:6]
    os.makedirs(work, exist_ok=True)

    # Move one placed cell by a site in a copy of the DEF: the comparison must fail on the DEF alone
    text = open(def_file).read()
    match = re.search(r"^(\s*- \S+ sg13g2_\S+ .*?\+ PLACED \( )(\d+)( \d+ \))", text, re.M)
    if not match:
        print("release probe: ERROR: no placed cell found in the DEF")
        return 2
    changed = text[:match.start(2)] + str(int(match.group(2)) + 480) + text[match.end(2):]
    changed_def = os.path.join(work, "changed.def")
    open(changed_def, "w").write(changed)
    print(f"release probe: moved {match.group(0).split()[1]} by 0.48 um in {changed_def}")
    code, output = run_compare(record, release, changed_def, gds)
    def_caught = code == 1 and f"FAIL: release {release} def" in output and f"PASS: release {release} gds" in output

    # Stamp other times into a copy of the GDS: the comparison must still pass
    data = bytearray(open(gds, "rb").read())
    offset = 0
    stamped = 0
    while offset < len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if kind in (0x0102, 0x0502):
            data[offset + 4:offset + 28] = struct.pack(">12H", 1999, 12, 31, 23, 59, 59, 1999, 12, 31, 23, 59, 59)
            stamped += 1
        if kind == 0x0400:
            break
        offset += length
    restamped_gds = os.path.join(work, "restamped.gds")
    open(restamped_gds, "wb").write(data)
    print(f"release probe: {stamped} timestamps changed in {restamped_gds}")
    code, output = run_compare(record, release, def_file, restamped_gds)
    stamps_ignored = code == 0

    print(f"release probe: {'PASS' if def_caught else 'FAIL'}: a moved cell fails the DEF comparison")
    print(f"release probe: {'PASS' if stamps_ignored else 'FAIL'}: new timestamps leave the GDS comparison passing")
    return 0 if def_caught and stamps_ignored else 1


if __name__ == "__main__":
    sys.exit(main())
