#!/usr/bin/env python3
import hashlib
import json
import subprocess
import sys
from pathlib import Path


def digest(data):
    return hashlib.sha256(data).hexdigest()


def main():
    constraints, report, output = (Path(name) for name in sys.argv[1:4])
    if not report.is_file():
        print(f"FAIL sdc {constraints}: {report} is missing, so nothing says which copy was signed off")
        return 1
    signed = json.loads(report.read_text()).get("inputs", {}).get(str(constraints))
    if signed is None:
        print(f"FAIL sdc {constraints}: {report} does not list it")
        return 1

    # the working copy first, then each committed version back from the newest
    candidates = [("working tree", constraints.read_bytes() if constraints.is_file() else b"")]
    commits = subprocess.run(["git", "log", "--format=%h", "--", str(constraints)],
                             capture_output=True, text=True, check=True).stdout.split()
    for commit in commits:
        shown = subprocess.run(["git", "show", f"{commit}:{constraints}"], capture_output=True)
        if shown.returncode == 0:
            candidates.append((f"commit {commit}", shown.stdout))

    for source, data in candidates:
        if digest(data) == signed:
            output.parent.mkdir(parents=True, exist_ok=True)
            output.write_bytes(data)
            note = "" if source == "working tree" else f", which differs from the working tree"
            print(f"PASS sdc {constraints}: the signed-off copy is that of the {source}{note}")
            return 0
    print(f"FAIL sdc {constraints}: no committed version matches the copy that {report} signed off")
    return 1


if __name__ == "__main__":
    sys.exit(main())
