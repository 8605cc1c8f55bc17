#!/usr/bin/env python3
# Earlier release rebuilt from its commit

import argparse
import atexit
import csv
import os
import pathlib
import shutil
import subprocess
import sys
import tempfile
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# The make goals that build each release's layout to GDS at its own commit, with the layouts of the releases that it
# starts from, and the folder of each one's final DEF and GDS
LAYOUTS = {"1.0": ("gds", "build/flow"), "1.2": ("eco-gds", "build/eco/flow"),
           "1.3": ("spares-gds", "build/spares/flow"), "1.4": ("metal-gds", "build/metal/flow")}
RELEASES = {
    "1.0": ["1.0"],
    "1.2": ["1.0", "1.2"],
    "1.3": ["1.0", "1.2", "1.3"],
    "1.4": ["1.0", "1.2", "1.3", "1.4"],
}

# Release 1.4's power check on its final layout, with the settings that its make signoff gave it
POWER = {
    "1.4": ["metal-source", "metal-handoff", "check-power",
            "POWER_DEF=build/metal/flow/final.def",
            "POWER_NETLIST=build/metal/flow/final.v",
            "POWER_SPEF_SLOW=build/metal/handoff/paut_chip_slow.spef",
            "POWER_SPEF_TYPICAL=build/metal/handoff/paut_chip_typ.spef",
            "POWER_SPEF_FAST=build/metal/handoff/paut_chip_fast.spef",
            "CHECKS_BUILD=build/checks_metal",
            "CHECKS_TB=build/metal/src/tb"],
}


# The release's make runs with a temporary folder of its own. At the release's commit, the GDS merge loads the kit's
# PyCell library in the shared temporary folder, where the library writes its modules under fixed names, so a merge
# that starts beside another run that loads the library can start without it.
def run(command, log, cwd, temporary):
    print(f"release rebuild: {' '.join(command)}, log in {log}", flush=True)
    start = time.time()
    with open(log, "w") as output:
        result = subprocess.run(command, cwd=cwd, stdout=output, stderr=subprocess.STDOUT,
                                env=dict(os.environ, TMPDIR=str(temporary)))
    print(f"release rebuild: {'done' if result.returncode == 0 else 'FAILED'} in {time.time() - start:.0f} s",
          flush=True)
    if result.returncode != 0:
        print("".join(open(log).readlines()[-20:]), end="")
    return result.returncode == 0


def commit_of(record, release):
    with open(record) as table:
        commits = {row["commit"] for row in csv.DictReader(table) if row["release"] == release}
    if len(commits) != 1:
        raise ValueError(f"{record} gives {len(commits)} commits for release {release}")
    return commits.pop()


def main():
    parser = argparse.ArgumentParser(description="check an earlier release out of the repository's history, build "
                                     "its layout there and compare it with the recorded digests")
    parser.add_argument("release", choices=sorted(RELEASES))
    parser.add_argument("--record", default=str(ROOT / "runs" / "release_digests.csv"))
    parser.add_argument("--folder", required=True, help="folder under build/ for the release's checkout")
    parser.add_argument("--power", action="store_true", help="also run the release's own power check")
    parser.add_argument("--jobs", default="1", help="make jobs inside the release's checkout")
    arguments = parser.parse_args()
    started = time.time()

    try:
        commit = commit_of(arguments.record, arguments.release)
    except (OSError, KeyError, csv.Error, ValueError) as error:
        print(f"release rebuild: ERROR: {error}")
        return 2

    # Check the commit out into an empty folder, with a build folder of its own
    folder = pathlib.Path(arguments.folder).resolve()
    source = folder / "src"
    if source.exists():
        shutil.rmtree(source)
    folder.mkdir(parents=True, exist_ok=True)
    print(f"release rebuild: release {arguments.release} at {commit} into {source}", flush=True)
    try:
        subprocess.run(["git", "clone", "--quiet", "--no-checkout", str(ROOT), str(source)], check=True)
        subprocess.run(["git", "-C", str(source), "checkout", "--quiet", "--detach", commit], check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"release rebuild: ERROR: cannot check out {commit}: {error}")
        return 2
    (source / "build").mkdir()
    # A short path under the system's temporary folder, since abc in Yosys can hang on a long TMPDIR
    temporary = pathlib.Path(tempfile.mkdtemp(prefix="release_"))
    atexit.register(shutil.rmtree, temporary, True)

    # Build the layouts with the release's own Makefile
    layouts = [(release, LAYOUTS[release][1]) for release in RELEASES[arguments.release]]
    make = ["make", "--no-print-directory", f"-j{arguments.jobs}"]
    goals = [LAYOUTS[release][0] for release in RELEASES[arguments.release]]
    if not run(make + goals, folder / "build.log", source, temporary):
        return 1

    # Compare every layout made on the way with today's record. A file that the release's make left unwritten though
    # it ended with status 0 is named with the end of the logs of the stages that write it.
    failed = 0
    for release, layout in layouts:
        for name, pattern in (("final.def", "*final*.log"), ("paut_chip.gds", "*gds_*.log")):
            if (source / layout / name).is_file():
                continue
            print(f"release rebuild: ERROR: release {release}'s make ended with status 0 but wrote no {layout}/{name}")
            for log_path in sorted((source / layout / "logs").glob(pattern)):
                print(f"release rebuild: end of {log_path}:")
                print("".join(open(log_path).readlines()[-20:]), end="")
        command = [sys.executable, str(ROOT / "scripts" / "release_compare.py"), "--record", arguments.record,
                   "--release", release, "--def", str(source / layout / "final.def"),
                   "--gds", str(source / layout / "paut_chip.gds")]
        result = subprocess.run(command)
        failed += result.returncode != 0

    # Measure the release's power where asked. The check fails on the partial-load budget, which every release
    # misses, so the step stands on its report being written, and the check's verdict lines are printed as they are.
    if arguments.power:
        if arguments.release not in POWER:
            print(f"release rebuild: ERROR: no power check is set up for release {arguments.release}")
            return 2
        steps = POWER[arguments.release]
        goals = [step for step in steps if "=" not in step]
        settings = [step for step in steps if "=" in step]
        for goal in goals[:-1]:
            if not run(make + [goal] + settings, folder / f"{goal}.log", source, temporary):
                failed += 1
                break
        else:
            log = folder / f"{goals[-1]}.log"
            run(make + [goals[-1]] + settings, log, source, temporary)
            lines = [line.rstrip() for line in open(log) if line.startswith("power ratio: ")]
            verdicts = [line for line in lines if line.startswith(("power ratio: PASS", "power ratio: FAIL"))]
            report = source / "build" / "checks_metal" / "power" / "report" / "instances.csv"
            print("\n".join(verdicts))
            if not report.is_file() or not any("3 of 3 corners estimated" in line for line in verdicts):
                print(f"release rebuild: ERROR: the power check wrote no report for the three corners ({report})")
                failed += 1
            else:
                print(f"release rebuild: release {arguments.release}'s power report: {report}")

    minutes = (time.time() - started) / 60
    print(f"release rebuild: release {arguments.release} at {commit}: {len(layouts)} layouts compared, "
          f"{failed} failed, {minutes:.1f} min")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
