#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ci.py   Runs the landing checks and counts the results
# ----------------------------------------------------------------------------

import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci" / "logs"

# Step name, make target
STEPS = [
    ("lock",                "ci-lock"),
    ("model self-test",     "ci-model"),
    ("cluster function",    "ci-cluster-function"),
    ("partition function",  "ci-partition-function"),
    ("invariant checks",    "bench-checks"),
    ("six partitions",      "p6"),
    ("partition flow",      "ci-flow"),
    ("equivalence",         "ci-eqcheck"),
    ("floorplan check",     "ci-floorplan-check"),
    ("floorplan check, bad","floorplan-check-rejects"),
    ("partition early",     "ci-partition-early"),
    ("cluster early",       "ci-cluster-early"),
]


def run_step(name, target):
    log = LOGS / f"{target}.log"
    start = time.monotonic()
    with open(log, "w") as handle:
        result = subprocess.run(["make", "-C", str(ROOT), target],
                                stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    verdict = "PASS" if result.returncode == 0 else "FAIL"
    print(f"{verdict}  {name:<22} {seconds:7.1f} s  ({log.relative_to(ROOT)})", flush=True)
    if result.returncode != 0:
        lines = log.read_text(errors="replace").splitlines()
        for line in lines[-25:]:
            print(f"      {line}")
    return result.returncode == 0


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    only = set(sys.argv[1:])
    passed = 0
    failed = 0
    for name, target in STEPS:
        if only and target not in only:
            continue
        if run_step(name, target):
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
