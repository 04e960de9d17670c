#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# steps.py   Runs a set of make targets and counts the results
# ----------------------------------------------------------------------------

import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "steps"
PRINT = threading.Lock()

# Step name, make target
CI = [
    ("lock",                "ci-lock"),
    ("model self-test",     "ci-model"),
    ("cluster function",    "ci-cluster-function"),
    ("partition function",  "ci-partition-function"),
    ("invariant checks",    "bench-checks"),
    ("first tree late",     "first-tree"),
    ("first tree, bad",     "first-tree-rejects"),
    ("six partitions",      "p6"),
    ("partition flow",      "ci-flow"),
    ("equivalence",         "ci-equivalence"),
    ("equivalence, bad",    "equivalence-rejects"),
    ("floorplan check",     "ci-floorplan-check"),
    ("floorplan check, bad","floorplan-check-rejects"),
    ("partition early",     "ci-partition-early"),
    ("cluster early",       "ci-cluster-early"),
    ("revision B function", "revision-b-function"),
    ("revision C function", "revision-c-function"),
]

# Every level from a clean checkout to GDS, the sign-off command, the kit
# update's ECO on each level and its sign-off at 1.06 GHz and at the
# 1.20 GHz grade, the planted metal-only ECO on both ECO'd levels, revision
# B's metal-only ECO and its sign-off at both periods, then the project's own
# scripts. Each wave runs its chains side by side, each chain in order, on
# cores of its own; a chain (a list) stops at its first failure, while the
# steps of a tuple are independent and each runs whatever the one before
# gave. Revision C is taken on revision B's layout. Revision A's own scripts
# run, mostly on cores 11-14, beside revision B's sign-off, revision B's own
# scripts, which read its sign-off reports, beside revision C's, and
# revision C's own scripts after it. A stage's stamp holds its command, cores and threads
# included, so both ECO stages take the same ones: the cluster's ECO with
# other cores ran the partition's ECO again and rewrote its GDS after the
# partition's sign-off had judged it.
ECO = {"ECO_CPUS": "4-6", "ECO_THREADS": "3"}
SIGNOFF = [
    [[("kit update variant",     "tech-check",               {})]],
    [[("partition to GDS",       "partition-gds",            {}),
      ("partition views",        "partition-views",          {})]],
    [[("partition sign-off",     "signoff-partition",        {"SIGNOFF_CPUS": "0-3", "SIGNOFF_JOBS": "4"})],
     [("cluster to GDS",         "cluster-gds",              {"CLUSTER_CPUS": "7-14", "CLUSTER_THREADS": "8"}),
      ("cluster views",          "cluster-hand-off",         {"CLUSTER_CPUS": "7-14", "CLUSTER_THREADS": "8"})],
     [("partition ECO",          "partition-update",         ECO),
      ("partition ECO check",    "partition-update-check",   {})]],
    [[("partition ECO sign-off", "signoff-partition-update", {"ECO_CPUS": "0-3", "ECO_JOBS": "4"})],
     [("partition grade",        "signoff-partition-grade",  {"ECO_CPUS": "7-10", "ECO_JOBS": "4"})],
     [("cluster ECO",            "cluster-update",           ECO),
      ("cluster ECO check",      "cluster-update-check",     {})]],
    [[("cluster sign-off",       "signoff-cluster",          {"SIGNOFF_CPUS": "0-4", "SIGNOFF_JOBS": "5"})],
     [("cluster ECO sign-off",   "signoff-cluster-update",   {"ECO_CPUS": "5-9", "ECO_JOBS": "5"})],
     [("cluster grade",          "signoff-cluster-grade",    {"ECO_CPUS": "10-14", "ECO_JOBS": "5"})],
     [("revision B ECO",         "revision-b",               {}),
      ("revision C ECO",         "revision-c",               {})]],
    [[("partition metal ECO",    "partition-metal-proof",    {"METAL_CPUS": "0-6", "METAL_THREADS": "3", "METAL_JOBS": "7"})],
     [("cluster metal ECO",      "cluster-metal-proof",      {"METAL_CPUS": "7-14", "METAL_THREADS": "3", "METAL_JOBS": "8"})]],
    [[("revision B electrical",  "revision-b-electrical",    {"REVB_CPUS_SIGNOFF": "0-5", "REVB_JOBS": "6"}),
      ("revision B sign-off",    "signoff-cluster-revb",     {"REVB_CPUS_SIGNOFF": "0-5", "REVB_JOBS": "6"})],
     [("revision B grade",       "signoff-cluster-revb-grade", {"REVB_CPUS_SIGNOFF": "6-10", "REVB_JOBS": "5"})],
     (("hand-off views",         "views",                    {}),
      ("planted ECO",            "eco-planted",              {}),
      ("partition scan shift",   "scan-sim-partition",       {}),
      ("cluster scan shift",     "scan-sim-cluster",         {}),
      ("reset, four states",     "reset-sim",                {}),
      ("utilization and cells",  "check-utilization",        {}),
      ("SLVT share",             "check-slvt",               {}),
      ("partition clock",        "check-clock-partition",    {}),
      ("cluster clock",          "check-clock-cluster",      {}),
      ("static drop split",      "check-ir",                 {}),
      ("flat timing",            "check-flat-timing",        {}),
      ("spare cells",            "check-spares",             {}),
      ("spare reach",            "check-spare-reach",        {}),
      ("partition kit update",   "partition-update-timing",  {}),
      ("cluster kit update",     "cluster-update-timing",    {}),
      ("own scripts, update",    "update-checks",            {}))],
    [[("revision C electrical",  "revision-c-electrical",    {"REVB_CPUS_SIGNOFF": "0-5", "REVB_JOBS": "6"}),
      ("revision C sign-off",    "signoff-cluster-revc",     {"REVB_CPUS_SIGNOFF": "0-5", "REVB_JOBS": "6"})],
     [("revision C grade",       "signoff-cluster-revc-grade", {"REVB_CPUS_SIGNOFF": "6-10", "REVB_JOBS": "5"})],
     [("own scripts, revision B", "revision-b-checks",       {"REVB_CHECKS_CPUS": "11-13"})]],
    [[("own scripts, revision C", "revision-c-checks",       {})]],
    [[("spare reach, revision B", "revision-b-spare-reach",  {})],
     [("spare reach, revision C", "revision-c-spare-reach",  {"REVB_CHECKS_CPUS": "3-5"})]],
    [[("rejected inputs",        "check-rejects",            {})]],
]

SETS = {"ci": CI, "signoff": SIGNOFF}


def run_step(name, target, settings):
    log = LOGS / f"{target}.log"
    start = time.monotonic()
    command = ["make", "-C", str(ROOT), target] + [f"{key}={value}" for key, value in settings.items()]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    verdict = "PASS" if result.returncode == 0 else "FAIL"
    lines = [f"{verdict}  {name:<22} {seconds:7.1f} s  ({log.relative_to(ROOT)})"]
    if result.returncode != 0:
        tail = log.read_text(errors="replace").splitlines()[-25:]
        lines += [f"      {line}" for line in tail]
    with PRINT:
        print("\n".join(lines), flush=True)
    return result.returncode == 0


def run_chain(chain, only, results):
    for position, (name, target, settings) in enumerate(chain):
        if only and target not in only:
            continue
        passed = run_step(name, target, settings)
        results.append(passed)
        if not passed and isinstance(chain, list):
            for later_name, later_target, _ in chain[position + 1:]:
                if not only or later_target in only:
                    with PRINT:
                        print(f"FAIL  {later_name:<22}     not run, an earlier step of its chain failed", flush=True)
                    results.append(False)
            return


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    steps = SETS[sys.argv[1]]
    only = set(sys.argv[2:])
    results = []
    if steps and isinstance(steps[0], tuple):
        for name, target in steps:
            run_chain([(name, target, {})], only, results)
    else:
        for wave in steps:
            threads = [threading.Thread(target=run_chain, args=(chain, only, results)) for chain in wave]
            for thread in threads:
                thread.start()
            for thread in threads:
                thread.join()
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
