#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_split.py   Static drop of each level against its share
# ----------------------------------------------------------------------------

import argparse
import hashlib
import json
import sys
import tomllib
from pathlib import Path


def setting(configuration, table, key):
    """A key of a sign-off configuration, through its includes."""
    path = Path(configuration)
    if not path.is_file():
        raise ValueError(f"{path} not found")
    data = tomllib.loads(path.read_text())
    value = data.get(table, {}).get(key)
    included = data.get("include")
    for name in ([included] if isinstance(included, str) else included or []):
        value = value if value is not None else setting(name, table, key)
    return value


def level_drop(name, report_path, configuration, corner):
    report_file = Path(report_path)
    if not report_file.is_file():
        raise ValueError(f"{name}: {report_file} not found")
    report = json.loads(report_file.read_text())
    if report.get("top") != name and report.get("name") != name:
        raise ValueError(f"{name}: {report_file} is a report of {report.get('name')}")
    if report.get("early"):
        raise ValueError(f"{name}: {report_file} is an early run, with no drop analysis")

    # The report's inputs must be the files as they stand
    for path, digest in report.get("inputs", {}).items():
        if Path(path).is_file() and hashlib.sha256(Path(path).read_bytes()).hexdigest() != digest:
            raise ValueError(f"{name}: {path} changed since {report_file} was written")

    found = setting(configuration, "power", "corner")
    if found != corner:
        raise ValueError(f"{name}: {configuration} judges power at {found}, not {corner}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{name}: {report_file} has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{name}: the ir check ended {check.get('status')}")
    drops = {key: figure["value"] for key, figure in check.get("figures", {}).items()
             if key.startswith("ir_drop_pct")}
    if not drops:
        raise ValueError(f"{name}: the ir check gives no ir_drop_pct")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "REPORT", "CONFIGURATION"))
    parser.add_argument("--corner", required=True, help="power corner of the targets")
    parser.add_argument("--total-pct", type=float, required=True)
    arguments = parser.parse_args()

    problems = []
    total = 0.0
    print(f"{'level':<16} {'figure':<22} {'drop %':>7} {'limit %':>8}")
    for name, report, configuration in arguments.level:
        try:
            limit = setting(configuration, "limits", "ir_drop_pct")
            if limit is None:
                raise ValueError(f"{name}: {configuration} sets no ir_drop_pct limit")
            drops = level_drop(name, report, configuration, arguments.corner)
        except (ValueError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
            problems.append(str(error))
            continue
        for key, value in sorted(drops.items()):
            print(f"{name:<16} {key:<22} {value:7.3f} {float(limit):8.2f}")
            if value > float(limit):
                problems.append(f"{name}: {key} {value:.3f}% over {float(limit):.2f}%")
        total += max(drops.values())
    if not problems:
        print(f"{'together':<16} {'worst of each':<22} {total:7.3f} {arguments.total_pct:8.2f}")
        if total > arguments.total_pct:
            problems.append(f"the levels together drop {total:.3f}%, over {arguments.total_pct:.2f}%")

    for problem in problems:
        print(f"IR FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"IR PASS: every level within its share at {arguments.corner}")


if __name__ == "__main__":
    main()
