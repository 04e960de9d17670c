#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# steps.py   Runs a set of make targets and counts the results
# ----------------------------------------------------------------------------

import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "steps"

# Step name, make target
CI = [
    ("lock",                "ci-lock"),
    ("model self-test",     "ci-model"),
    ("cluster function",    "ci-cluster-function"),
    ("partition function",  "ci-partition-function"),
    ("invariant checks",    "bench-checks"),
    ("six partitions",      "p6"),
    ("partition flow",      "ci-flow"),
    ("equivalence",         "ci-equivalence"),
    ("equivalence, bad",    "equivalence-rejects"),
    ("floorplan check",     "ci-floorplan-check"),
    ("floorplan check, bad","floorplan-check-rejects"),
    ("partition early",     "ci-partition-early"),
    ("cluster early",       "ci-cluster-early"),
]

# Every level from a clean checkout to GDS, the sign-off command, the kit
# update's ECO on each level and its sign-off, then the project's own scripts
SIGNOFF = [
    ("partition to GDS",       "partition-gds"),
    ("partition views",        "partition-views"),
    ("partition sign-off",     "signoff-partition"),
    ("cluster to GDS",         "cluster-gds"),
    ("cluster views",          "cluster-hand-off"),
    ("cluster sign-off",       "signoff-cluster"),
    ("partition ECO",          "partition-update"),
    ("partition ECO check",    "partition-update-check"),
    ("partition ECO sign-off", "signoff-partition-update"),
    ("cluster ECO",            "cluster-update"),
    ("cluster ECO check",      "cluster-update-check"),
    ("cluster ECO sign-off",   "signoff-cluster-update"),
    ("partition scan shift",   "scan-sim-partition"),
    ("cluster scan shift",     "scan-sim-cluster"),
    ("reset, four states",     "reset-sim"),
    ("utilization and cells",  "check-utilization"),
    ("SLVT share",             "check-slvt"),
    ("partition clock",        "check-clock-partition"),
    ("cluster clock",          "check-clock-cluster"),
    ("static drop split",      "check-ir"),
    ("flat timing",            "check-flat-timing"),
    ("partition kit update",   "partition-update-timing"),
    ("cluster kit update",     "cluster-update-timing"),
    ("rejected inputs",        "check-rejects"),
]

SETS = {"ci": CI, "signoff": SIGNOFF}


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
    steps = SETS[sys.argv[1]]
    only = set(sys.argv[2:])
    passed = 0
    failed = 0
    for name, target in steps:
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
