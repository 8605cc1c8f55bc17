#!/usr/bin/env python3
# KLayout runs that load the kit's PyCell library at once
#
# Starts RUNS runs of the flow's kit launcher at the same moment, all with one shared temporary folder, as the GDS
# merge, the bond pad and a release's rebuild can start beside each other, and does so ROUNDS times. Each run must
# load the kit's library (SG13_dev) and end with status 0.

import argparse
import os
import pathlib
import shlex
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description="start KLayout runs with the kit's library at once and require "
                                     "each to load it")
    parser.add_argument("--launcher", required=True, help="the command that runs KLayout with the kit, as the flow "
                        "gives it")
    parser.add_argument("--klayout", default="klayout")
    parser.add_argument("--runs", type=int, default=24)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--run-dir", required=True)
    args = parser.parse_args()

    if shutil.which(args.klayout) is None:
        print(f"kit library race: ERROR: {args.klayout} is not installed")
        return 2
    if args.runs < 2:
        print("kit library race: ERROR: at least two runs are needed")
        return 2
    folder = pathlib.Path(args.run_dir).resolve()
    shutil.rmtree(folder, ignore_errors=True)
    shared = folder / "tmp"
    shared.mkdir(parents=True)
    environment = dict(os.environ, TMPDIR=str(shared))
    command = shlex.split(args.launcher) + [args.klayout, "-n", "sg13g2", "-zz", "-r",
                                            str(ROOT / "scripts" / "kit_library_probe.py")]

    failed = 0
    for round_number in range(args.rounds):
        logs = [folder / f"round_{round_number}_run_{number}.log" for number in range(args.runs)]
        outputs = [open(log, "w") for log in logs]
        jobs = [subprocess.Popen(command, cwd=ROOT, env=environment, stdout=output, stderr=subprocess.STDOUT)
                for output in outputs]
        for number, (job, output, log) in enumerate(zip(jobs, outputs, logs)):
            try:
                status = job.wait(timeout=300)
            except subprocess.TimeoutExpired:
                job.kill()
                status = "no end within 300 s"
            output.close()
            text = log.read_text()
            if status != 0 or "kit library: loaded" not in text.splitlines():
                failed += 1
                reason = next((line for line in text.splitlines() if "Error" in line), text.strip()[-200:])
                print(f"kit library race: FAIL: round {round_number}, run {number}: status {status}: {reason}")
    total = args.runs * args.rounds
    if failed:
        print(f"kit library race: FAIL: {failed} of {total} runs, {args.runs} at once, did not load the kit's "
              f"library, with {args.launcher}")
        return 1
    print(f"kit library race: PASS: {total} of {total} runs, {args.runs} at once, loaded the kit's library, "
          f"with {args.launcher}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
