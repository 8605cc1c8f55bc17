#!/usr/bin/env python3
# Errors of the layout scripts that KLayout runs
#
# KLayout's -r ends with status 0, and prints nothing, when a script calls sys.exit with a message, so a make rule
# would take a failed GDS merge or fill as done. Each script here is run on a wrong input and must end with a non-zero
# status, print its own error line and leave no output file.

import argparse
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def cases(args, folder):
    missing = folder / "no_such_input.gds"
    return [
        ("fill of a missing layout", args.fill,
         {"input_file": missing, "output": folder / "fill.gds"}, "gds fill: ERROR: the fill of ", folder / "fill.gds"),
        ("fill without an output setting", args.fill,
         {"input_file": missing}, "gds fill: ERROR: no setting output", None),
        ("merge without a DEF setting", args.merge,
         {"output": folder / "merged.gds"}, "gds merge: ERROR: no setting def_file", folder / "merged.gds"),
        ("bond pad from a merge script without its constants", args.bond_pad,
         {"bond_pad": "70", "bond_exit": "7.5", "output": folder / "bond_pad.gds", "merge_script": folder / "empty.py"},
         "bond pad: ERROR: ", folder / "bond_pad.gds"),
    ]


def main():
    parser = argparse.ArgumentParser(description="run each KLayout layout script on a wrong input and require a "
                                     "non-zero status, its error line and no output")
    parser.add_argument("--fill", default=str(ROOT / "flow" / "gds_fill.py"))
    parser.add_argument("--merge", default=str(ROOT / "flow" / "gds_merge.py"))
    parser.add_argument("--bond-pad", default=str(ROOT / "scripts" / "bond_pad.py"))
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--klayout", default=os.environ.get("KLAYOUT", "klayout"))
    args = parser.parse_args()

    if shutil.which(args.klayout) is None:
        print(f"layout script errors: ERROR: {args.klayout} is not installed")
        return 2
    if "PDK_ROOT" not in os.environ:
        print("layout script errors: ERROR: PDK_ROOT is not set, which the GDS merge reads")
        return 2
    folder = pathlib.Path(args.run_dir).resolve()
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    (folder / "empty.py").write_text("# no constants\n")

    failed = 0
    for name, script, settings, expected, output in cases(args, folder):
        command = [args.klayout, "-zz", "-r", os.path.abspath(script)]
        for key, value in settings.items():
            command += ["-rd", f"{key}={value}"]
        try:
            result = subprocess.run(command, capture_output=True, text=True, timeout=300)
        except subprocess.TimeoutExpired:
            print(f"layout script errors: FAIL: {name}: no end within 300 s")
            failed += 1
            continue
        text = result.stdout + result.stderr
        (folder / f"{name.replace(' ', '_')}.log").write_text(text)
        faults = []
        if result.returncode == 0:
            faults.append("ended with status 0")
        if not any(line.startswith(expected) for line in text.splitlines()):
            faults.append(f"printed no line starting '{expected}'")
        if output is not None and output.exists():
            faults.append(f"wrote {output.name}")
        if faults:
            print(f"layout script errors: FAIL: {name} ({pathlib.Path(script).name}): {'; '.join(faults)}")
            failed += 1
        else:
            print(f"layout script errors: pass: {name} ({pathlib.Path(script).name}): status {result.returncode}, "
                  f"'{expected.strip()}' printed, no output")
    total = len(cases(args, folder))
    if failed:
        print(f"layout script errors: FAIL: {failed} of {total} wrong inputs were not refused")
        return 1
    print(f"layout script errors: PASS: {total} of {total} wrong inputs refused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
