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
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
