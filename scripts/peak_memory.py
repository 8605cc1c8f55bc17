#!/usr/bin/env python3
# Peak memory of a command

import argparse
import ctypes
import os
import signal
import subprocess
import sys
import time

PR_SET_CHILD_SUBREAPER = 36
KIB_PER_GIB = 1024 * 1024


class Unreadable(Exception):
    pass


# Process table

def parents():
    try:
        names = os.listdir("/proc")
    except OSError as error:
        raise Unreadable(f"/proc: {error}")
    parent = {}
    for name in names:
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
        except (FileNotFoundError, ProcessLookupError):
            continue
        except OSError as error:
            raise Unreadable(f"/proc/{name}/stat: {error}")
        parent[int(name)] = int(fields[1])
    return parent


# The command and every orphan adopted from it, without this process
def tree():
    children = {}
    for pid, parent in parents().items():
        children.setdefault(parent, []).append(pid)
    found = list(children.get(os.getpid(), []))
    for pid in found:
        found.extend(children.get(pid, []))
    return found


# Memory of one process, in KiB

def memory(pid, measure):
    path, key = (f"/proc/{pid}/smaps_rollup", "Pss:") if measure == "PSS" else (f"/proc/{pid}/status", "VmRSS:")
    try:
        with open(path) as table:
            for line in table:
                if line.startswith(key):
                    return int(line.split()[1])
    except (FileNotFoundError, ProcessLookupError):
        return 0
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    return 0


# Take PSS where the kernel gives it, else RSS, and fail where /proc says neither
def choose_measure():
    for measure, path, key in (("PSS", "/proc/self/smaps_rollup", "Pss:"), ("RSS", "/proc/self/status", "VmRSS:")):
        try:
            with open(path) as table:
                if any(line.startswith(key) for line in table):
                    return measure
        except OSError:
            continue
    raise Unreadable("/proc gives neither Pss in smaps_rollup nor VmRSS in status")


def write_record(path, record):
    if not path:
        return
    partial = path + ".partial"
    with open(partial, "w") as output:
        output.writelines(f"{key}: {value}\n" for key, value in record.items())
    os.replace(partial, path)


def main():
    parser = argparse.ArgumentParser(description="Run a command and record the peak memory of its process tree.")
    parser.add_argument("--output", "-o", help="record file, written while the peak rises and at the end")
    parser.add_argument("--interval", type=float, default=1.0, help="seconds between samples")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- COMMAND [ARGUMENTS]")
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no command after --")

    # Check /proc before the command starts
    try:
        measure = choose_measure()
        parents()
    except Unreadable as error:
        print(f"peak memory: ERROR: {error}", file=sys.stderr)
        return 125

    # Adopt orphaned grandchildren, so a process that leaves its parent stays in the tree
    libc = ctypes.CDLL(None, use_errno=True)
    libc.prctl(PR_SET_CHILD_SUBREAPER, 1, 0, 0, 0)

    # Start the command
    start = time.time()
    try:
        child = subprocess.Popen(command)
    except OSError as error:
        print(f"peak memory: ERROR: cannot start {command[0]}: {error}", file=sys.stderr)
        return 127

    # Pass stop signals on to the command
    def forward(number, frame):
        try:
            child.send_signal(number)
        except ProcessLookupError:
            pass

    for number in (signal.SIGINT, signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, forward)

    record = {
        "command": " ".join(command),
        "measure": measure,
        "status": "running",
        "peak_gib": "0.000",
        "peak_kib": 0,
        "peak_processes": 0,
        "peak_after_s": 0,
        "peak_time": "",
        "run_s": 0,
        "samples": 0,
        "exit": "",
    }
    error = None
    written = 0.0
    status = None

    # Sample the tree until the command ends, reaping adopted orphans on the way
    while status is None:
        try:
            pids = tree()
            total = sum(memory(pid, measure) for pid in pids)
        except Unreadable as unreadable:
            error = error or str(unreadable)
            pids, total = [], 0
        now = time.time()
        record["samples"] += 1
        if total > record["peak_kib"]:
            record.update(peak_kib=total, peak_gib=f"{total / KIB_PER_GIB:.3f}", peak_processes=len(pids),
                          peak_after_s=round(now - start), peak_time=time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(now)))
            if now - written > 30:
                record["run_s"] = round(now - start)
                write_record(arguments.output, record)
                written = now
        deadline = now + arguments.interval
        while status is None and time.time() < deadline:
            try:
                pid, code = os.waitpid(-1, os.WNOHANG)
            except ChildProcessError:
                status = 125
                error = error or "the command's exit status was lost"
                break
            if pid == child.pid:
                status = os.waitstatus_to_exitcode(code)
                child.returncode = status
            elif pid == 0:
                time.sleep(min(0.1, max(0.0, deadline - time.time())))

    # Write the record
    exit_code = status if status >= 0 else 128 - status
    record.update(status="done", run_s=round(time.time() - start), exit=exit_code)
    if error:
        record.update(status="unmeasured", error=error)
    write_record(arguments.output, record)
    print(f"peak memory: {record['peak_gib']} GiB {measure} in {record['peak_processes']} processes at "
          f"{record['peak_after_s']} s of {record['run_s']} s, exit {exit_code}")
    if error:
        print(f"peak memory: ERROR: {error}", file=sys.stderr)
        return exit_code or 125
    return exit_code


if __name__ == "__main__":
    sys.exit(main())
