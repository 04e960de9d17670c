#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# netlist_equivalence.py   eqcheck job of one netlist against another
# ----------------------------------------------------------------------------

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="prove two gate-level netlists equal with eqcheck")
    parser.add_argument("--top", required=True)
    parser.add_argument("--golden", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clock", nargs="+", default=["clk"])
    parser.add_argument("--hold", nargs="*", default=["scan_en", "test_mode"],
                        help="test inputs held at 0")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--budget", type=int, default=600, help="wall-clock budget in seconds")
    parser.add_argument("--expect-difference", action="store_true",
                        help="pass only where the candidate is seen to differ")
    arguments = parser.parse_args()

    # eqcheck refuses a path through a link and inputs in its own folder
    folder = Path(os.path.realpath(arguments.folder))
    inputs = folder / "in"
    if folder.exists():
        shutil.rmtree(folder)
    inputs.mkdir(parents=True)
    shutil.copy(arguments.golden, inputs / "golden.v")
    shutil.copy(arguments.candidate, inputs / "candidate.v")

    libraries = ", ".join(f"'{os.path.realpath(name)}'" for name in arguments.libs)
    clocks = ", ".join(f"'{name}'" for name in arguments.clock)
    held = ", ".join(f"{name}: 0" for name in arguments.hold)
    job = [
        "input_paths:",
        "  - 'in/golden.v'",
        "  - 'in/candidate.v'",
        f"verilog_design1_top: '{arguments.top}'",
        f"verilog_design2_top: '{arguments.top}'",
        f"liberty_files: [{libraries}]",
        "mode: replace",
        "golden_x: free",
        f"clock: [{clocks}]",
        *(["crossings: best_effort"] if len(arguments.clock) > 1 else []),
        f"constants: {{{held}}}",
        f"threads: {arguments.threads}",
        f"budget_wall_s: {arguments.budget}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder)
    verdict = "equivalent" if result.returncode == 0 else f"not proved (eqcheck exit {result.returncode})"
    print(f"equivalence: {arguments.top} {arguments.candidate} against {arguments.golden} {verdict}; "
          f"job in {folder}")
    if not arguments.expect_difference:
        return result.returncode

    # A difference shows as exit 1 with a trace, or as exit 2 where the
    # search names the points that differ but finds no run that reaches them
    log = folder / "eqcheck.log"
    differing = [line for line in log.read_text(errors="replace").splitlines()
                 if "points that differ" in line] if log.is_file() else []
    if result.returncode == 1 or (result.returncode == 2 and differing):
        for line in differing:
            print(f"equivalence: {line.split('diagnosis: ', 1)[-1]}")
        print(f"equivalence: {arguments.candidate} differs from {arguments.golden}")
        return 0
    print(f"equivalence: {arguments.candidate} is not seen to differ from {arguments.golden}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
