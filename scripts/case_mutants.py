#!/usr/bin/env python3
# Lane case mutants

import argparse
import concurrent.futures
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
PDK_ROOT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
KIT = PDK_ROOT / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = KIT / "sg13g2_sram" / "verilog"
KIT_FILES = [
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
    KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
    SRAM_MODELS / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    SRAM_MODELS / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    SRAM_MODELS / "RM_IHPSG13_1P_512x32_c2_bm_bist.v",
    SRAM_MODELS / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    SRAM_MODELS / "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
]
KIT_PADS = KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"
PERIOD_NS = 8.7


def read_pairs(path):
    pairs = []
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 2:
            raise SystemExit(f"{path}:{number}: expected a case and a mutant, found {line!r}")
        pairs.append(tuple(fields))
    if not pairs:
        raise SystemExit(f"{path}: no pairs")
    return pairs


def prepare(folder, patch):
    # Copy the sources and apply the mutant's patch to the copy
    shutil.rmtree(folder, ignore_errors=True)
    source = folder / "src"
    for name in ("rtl", "tb"):
        shutil.copytree(ROOT / name, source / name)
    shutil.copy(ROOT / "design.json", source / "design.json")
    if patch is None:
        return source
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch", "-d", str(source),
                             "-i", str(patch)], capture_output=True, text=True)
    (folder / "patch.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(f"{patch.name}: does not apply, see {folder / 'patch.log'}", flush=True)
        return None
    return source


def build(folder, source):
    # Build the testbench in Verilator from the copy
    # The bench's main process becomes one function of several megabytes, which the compiler takes many minutes to
    # optimize, so the build compiles without optimization. A case then runs about eight times slower.
    design = json.loads((source / "design.json").read_text())
    files = ["tb/paut_tb.sv"] + design["files"] + [str(path) for path in KIT_FILES]
    files += sorted(str(path.relative_to(source)) for path in (source / "tb" / "models").glob("*.v"))
    binary = folder / "paut_tb"
    command = ["verilator", "--binary", "--timing", "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MODDUP", "-j", "1", "--output-split-cfuncs", "1000", "-MAKEFLAGS", "OPT_FAST=-O0",
               "--top-module", "paut_tb", "--Mdir", str(folder / "obj"),
               "-o", str(binary)] + files + ["-v", str(KIT_PADS)]
    log = folder / "build.log"
    start = time.time()
    try:
        with log.open("w") as output:
            result = subprocess.run(command, cwd=source, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    except subprocess.TimeoutExpired:
        print(f"{folder.name}: build timed out, see {log}", flush=True)
        return None
    if result.returncode != 0 or not binary.exists():
        print(f"{folder.name}: build failed, see {log}", flush=True)
        return None
    print(f"{folder.name}: built in {time.time() - start:.0f} s", flush=True)
    return binary


def run_case(binary, case, log, seconds):
    # Run one case from the repository root, where the bench reads tests/cases
    command = [str(binary), f"+test={case}", f"+case={case}", f"+period_ns={PERIOD_NS}"]
    start = time.time()
    try:
        with log.open("w") as output:
            result = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=seconds)
    except subprocess.TimeoutExpired:
        return "timed out", f"after {seconds} s", time.time() - start
    elapsed = time.time() - start
    text = log.read_text(errors="replace")
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    last = lines[-1] if lines else ""
    errors = [line for line in lines if line.startswith("ERROR")]
    if result.returncode != 0:
        return "crashed", f"exit code {result.returncode}", elapsed
    if last == "BENCH PASS" and not errors and "%Error" not in text:
        return "passed", "", elapsed
    if last == "BENCH FAIL" and errors:
        return "failed", errors[0], elapsed
    return "crashed", f"no verdict, last line {last!r}", elapsed


def main():
    parser = argparse.ArgumentParser(description="Show that each case fails on its mutants of the RTL.")
    parser.add_argument("pairs", type=pathlib.Path, help="file of case and mutant pairs, one a line")
    parser.add_argument("--build", type=pathlib.Path, default=ROOT / "build" / "case_mutants")
    parser.add_argument("--jobs", type=int, default=4, help="builds and runs at once, one thread each")
    parser.add_argument("--seconds", type=int, default=120, help="time limit of each run")
    parser.add_argument("--cases", nargs="+", help="run only the pairs of these cases")
    arguments = parser.parse_args()

    pairs = read_pairs(arguments.pairs)
    if arguments.cases:
        unknown = sorted(set(arguments.cases) - {case for case, _ in pairs})
        if unknown:
            raise SystemExit(f"{arguments.pairs}: no pairs for {', '.join(unknown)}")
        pairs = [(case, mutant) for case, mutant in pairs if case in arguments.cases]
    patches = arguments.pairs.resolve().parent
    mutants = sorted({mutant for _, mutant in pairs})
    cases = sorted({case for case, _ in pairs})
    build_folder = arguments.build.resolve()
    build_folder.mkdir(parents=True, exist_ok=True)
    problems = []
    results = []

    # Copy the sources for the unpatched build and each mutant
    sources = {}
    for name in ["unpatched"] + mutants:
        folder = build_folder / name
        patch = None
        if name != "unpatched":
            patch = patches / f"{name}.patch"
            if not patch.exists():
                problems.append(f"{name}: no patch {patch}")
                continue
        print(f"{name}: copying the sources to {folder}", flush=True)
        source = prepare(folder, patch)
        if source is None:
            problems.append(f"{name}: the patch does not apply")
            continue
        sources[name] = source

    # Build them
    binaries = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        builds = {name: pool.submit(build, build_folder / name, source) for name, source in sources.items()}
        for name, future in builds.items():
            if future.result() is None:
                problems.append(f"{name}: the build failed")
            else:
                binaries[name] = future.result()

    # Run every case on the unpatched build, where it must pass, and on each of its mutants, where it must fail
    runs = [(case, "unpatched") for case in cases] + pairs
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {}
        for case, mutant in runs:
            if mutant in binaries:
                log = build_folder / mutant / f"{case}.log"
                futures[(case, mutant)] = (log, pool.submit(run_case, binaries[mutant], case, log, arguments.seconds))
        for (case, mutant), (log, future) in futures.items():
            verdict, detail, seconds = future.result()
            print(f"{case} on {mutant}: {verdict} in {seconds:.1f} s {detail}".rstrip(), flush=True)
            results.append((case, mutant, verdict, detail))
            if mutant == "unpatched":
                if verdict != "passed":
                    problems.append(f"{case} does not pass on the unpatched build ({verdict}), log in {log}")
            elif verdict == "passed":
                problems.append(f"{case} passes on {mutant}, which it must catch")
            elif verdict != "failed":
                problems.append(f"{case} on {mutant}: {verdict} ({detail}), log in {log}")

    # Report
    print("", flush=True)
    for case, mutant, verdict, detail in results:
        print(f"{case:14} {mutant:22} {verdict:9} {detail}".rstrip(), flush=True)
    for problem in problems:
        print(f"FAIL: {problem}", flush=True)
    if problems:
        return 1
    print(f"PASS: {len(pairs)} pairs, every case fails on its mutants and passes without them", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
