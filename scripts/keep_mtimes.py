#!/usr/bin/env python3
# Source dates that follow content

import hashlib
import json
import os
import subprocess
import sys

RECORD = os.path.join("build", "source_dates.json")


def main():
    # Leave a fresh checkout without a build alone
    if not os.path.isdir("build"):
        return 0
    try:
        files = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout.decode().split("\0")
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"keep_mtimes: cannot list the sources ({error}); dates left as they are", file=sys.stderr)
        return 0
    try:
        record = json.load(open(RECORD))
    except (OSError, ValueError):
        record = {}

    # Give each unchanged file the date it had when its content was first seen
    restored = 0
    for path in filter(None, files):
        if not os.path.isfile(path):
            continue
        digest = hashlib.sha256(open(path, "rb").read()).hexdigest()
        seen = record.get(path)
        if seen and seen[0] == digest:
            if os.stat(path).st_mtime != seen[1]:
                os.utime(path, (seen[1], seen[1]))
                restored += 1
        else:
            record[path] = [digest, os.stat(path).st_mtime]
    json.dump(record, open(RECORD, "w"))
    if restored:
        print(f"keep_mtimes: {restored} unchanged sources given back their earlier dates", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
