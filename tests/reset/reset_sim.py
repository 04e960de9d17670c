#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_sim.py   Runs a four-state reset bench and judges its log
# ----------------------------------------------------------------------------

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path


def judge(text, status, phases):
    problems = []
    if status != 0:
        problems.append(f"the simulator exited with {status}")
    seen = {}
    for match in re.finditer(r"^RESET PHASE (\S+) clk_cycles (\d+) pclk_cycles (\d+) unknown (\d+)", text, re.M):
        seen[match.group(1)] = tuple(int(match.group(index)) for index in (2, 3, 4))
    for phase in phases:
        if phase not in seen:
            problems.append(f"phase {phase} has no result line")
            continue
        clk_cycles, pclk_cycles, unknown = seen[phase]
        if clk_cycles == 0:
            problems.append(f"phase {phase} checked no cycle")
        if unknown:
            problems.append(f"phase {phase}: {unknown} checked cycles with an unknown output")
    if not re.search(r"^RESET PASS: ", text, re.M):
        problems.append("no RESET PASS line")
    return problems, seen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--top", required=True, help="module name of the bench")
    parser.add_argument("--sources", nargs="+", required=True, help="netlists and RTL under test")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--phases", nargs="+", required=True, help="phases that the bench must report")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files}, {top} and {folder} filled in")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    missing = [path for path in [arguments.bench] + arguments.sources + arguments.models if not Path(path).is_file()]
    if missing:
        for path in missing:
            print(f"RESET FAIL: {path} not found")
        sys.exit(1)

    files = folder / "files.f"
    lines = [str(Path(path).resolve()) for path in [arguments.bench] + arguments.sources]
    lines += [f"-v {Path(path).resolve()}" for path in arguments.models]
    files.write_text("\n".join(lines) + "\n")

    log = folder / "reset_sim.log"
    command = arguments.simulate.format(files=files, top=arguments.top, folder=folder)
    print(f"simulating {arguments.top}, log {log}")
    try:
        with open(log, "w") as handle:
            status = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        print(f"RESET FAIL: the simulation ran over {arguments.timeout} s")
        sys.exit(1)
    except OSError as error:
        print(f"RESET FAIL: the simulator did not start ({error})")
        sys.exit(1)

    text = log.read_text(errors="replace")
    for line in text.splitlines():
        if line.startswith(("RESET UNKNOWN", "RESET PHASE", "RESET FAIL")):
            print(line)
    problems, seen = judge(text, status, arguments.phases)
    if problems:
        for problem in problems:
            print(f"RESET FAIL: {problem}")
        sys.exit(1)
    print(f"RESET PASS: {arguments.top}, " + ", ".join(
        f"{phase} {seen[phase][0]} clk and {seen[phase][1]} pclk cycles" for phase in arguments.phases))


if __name__ == "__main__":
    main()
