#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_split.py   Static drop of each level against its share
# ----------------------------------------------------------------------------

import argparse
import csv
import hashlib
import json
import sys
import tomllib
from pathlib import Path


def read_configuration(configuration):
    path = Path(configuration)
    if not path.is_file():
        raise ValueError(f"{path} not found")
    return tomllib.loads(path.read_text())


def included(data):
    names = data.get("include")
    return [names] if isinstance(names, str) else names or []


def setting(configuration, table, key):
    """A key of a sign-off configuration, through its includes."""
    data = read_configuration(configuration)
    value = data.get(table, {}).get(key)
    for name in included(data):
        value = value if value is not None else setting(name, table, key)
    return value


def entries(configuration, table):
    """Every entry of an array of tables, through the includes."""
    data = read_configuration(configuration)
    found = list(data.get(table, []))
    for name in included(data):
        found += entries(name, table)
    return found


def read_report(name, report_path, configuration, corner):
    report_file = Path(report_path)
    if not report_file.is_file():
        raise ValueError(f"{name}: {report_file} not found")
    report = json.loads(report_file.read_text())
    if report.get("top") != name and report.get("name") != name:
        raise ValueError(f"{name}: {report_file} is a report of {report.get('name')}")
    run = read_configuration(configuration).get("name", Path(configuration).stem)
    if report.get("name") != run:
        raise ValueError(f"{name}: {report_file} is a run of {report.get('name')}, not of {configuration}")
    if report.get("early"):
        raise ValueError(f"{name}: {report_file} is an early run, with no drop analysis")

    # The report's inputs must be the files as they stand
    for path, digest in report.get("inputs", {}).items():
        if Path(path).is_file() and hashlib.sha256(Path(path).read_bytes()).hexdigest() != digest:
            raise ValueError(f"{name}: {path} changed since {report_file} was written")

    found = setting(configuration, "power", "corner")
    if found != corner:
        raise ValueError(f"{name}: {configuration} judges power at {found}, not {corner}")
    return report


def level_drop(name, report):
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{name}: the report has no ir check")
    if check.get("status") not in ("pass", "fail"):
        raise ValueError(f"{name}: the ir check ended {check.get('status')}")
    drops = {key: figure["value"] for key, figure in check.get("figures", {}).items()
             if key.startswith("ir_drop_pct")}
    if not drops:
        raise ValueError(f"{name}: the ir check gives no ir_drop_pct")
    return drops


def power_figure(name, report, key, needed=True):
    figure = report.get("checks", {}).get("power", {}).get("figures", {}).get(key)
    if figure is None and needed:
        raise ValueError(f"{name}: the report gives no {key}")
    return None if figure is None else figure["value"]


def instance_power(name, report_path):
    """Cell and milliwatts of each instance, from the run's power folder."""
    path = Path(report_path).parent / "power" / "instances.tsv"
    if not path.is_file():
        raise ValueError(f"{name}: {path} not found")
    with open(path, newline="") as handle:
        return [(row["cell"], 1e3 * float(row["total_w"])) for row in csv.DictReader(handle, delimiter="\t")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "REPORT", "CONFIGURATION"))
    parser.add_argument("--corner", required=True, help="power corner of the targets")
    parser.add_argument("--total-pct", type=float, required=True)
    parser.add_argument("--planning-mw", nargs="+", default=[], metavar="MACRO=MW",
                        help="planning power of each macro instance to judge the drop at")
    parser.add_argument("--label", default="", help="name of this line in the verdict")
    arguments = parser.parse_args()

    planning = {}
    for item in arguments.planning_mw:
        macro, _, value = item.partition("=")
        planning[macro] = float(value)
    prefix = f"{arguments.label}: " if arguments.label else ""

    problems = []
    levels = {}
    total = 0.0
    grade = f" {'grade %':>8}" if planning else ""
    print(f"{'level':<16} {'figure':<22} {'drop %':>7}{grade} {'limit %':>8}")
    for name, report_path, configuration in arguments.level:
        try:
            limit = setting(configuration, "limits", "ir_drop_pct")
            if limit is None:
                raise ValueError(f"{name}: {configuration} sets no ir_drop_pct limit")
            report = read_report(name, report_path, configuration, arguments.corner)
            drops = level_drop(name, report)
            power = power_figure(name, report, "power_mw", needed=False)
            planned = setting(configuration, "power", "macro_mw") or {}
            blocks = [entry["name"] for entry in entries(configuration, "macro") if "report" in entry]
            cells = instance_power(name, report_path) if blocks or planning else []

            # Every hardened block counts with the power of its own level's
            # run as given here, and every planned macro with its Liberty
            # and planning power. A block whose run the sign-off command did
            # not take counts nothing, and the drop is then far too low.
            counted = 0.0
            for cell, milliwatts in cells:
                if cell in blocks:
                    if levels.get(cell, {}).get("power") is None:
                        raise ValueError(f"{name}: its block {cell} is no level ahead of it here, with its power")
                    counted += levels[cell]["power"]
                elif cell in planned:
                    counted += milliwatts + planned[cell]
            macro_power = power_figure(name, report, "macro_power_mw", needed=bool(cells))
            if cells and abs(macro_power - counted) > 0.001 * max(counted, 1.0):
                raise ValueError(f"{name}: macro power {macro_power:.2f} mW, where its blocks' runs and "
                                 f"planned macros give {counted:.2f} mW")

            # The drop of a grid held at its sources is linear in the sink
            # currents, which all flow one way, so raising no instance's
            # power by more than a factor raises no drop by more than it.
            # The grade's planning power is judged by that bound.
            added = 0.0
            scale = 1.0
            for cell, milliwatts in cells if planning else []:
                if cell in blocks:
                    base, extra = levels[cell]["power"], levels[cell]["added"]
                elif cell in planned:
                    if cell not in planning:
                        raise ValueError(f"{name}: no planning power given for {cell}")
                    base, extra = milliwatts + planned[cell], planning[cell] - planned[cell]
                else:
                    continue
                added += extra
                scale = max(scale, (base + extra) / base)
            levels[name] = {"power": power, "added": added}
        except (ValueError, KeyError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
            problems.append(str(error))
            continue

        for key, value in sorted(drops.items()):
            judged = value * scale
            shown = f" {judged:8.3f}" if planning else ""
            print(f"{name:<16} {key:<22} {value:7.3f}{shown} {float(limit):8.2f}")
            if judged > float(limit):
                at = " with the planning power given" if planning else ""
                problems.append(f"{name}: {key} {judged:.3f}% over {float(limit):.2f}%{at}")
        if planning:
            print(f"{name:<16} planning power {added:+.2f} mW, drop scaled by at most {scale:.4f}")
        total += max(drops.values()) * scale
    if not problems:
        shown = f"{'':>7} {total:8.3f}" if planning else f"{total:7.3f}"
        print(f"{'together':<16} {'worst of each':<22} {shown} {arguments.total_pct:8.2f}")
        if total > arguments.total_pct:
            problems.append(f"the levels together drop {total:.3f}%, over {arguments.total_pct:.2f}%")

    for problem in problems:
        print(f"IR FAIL: {prefix}{problem}")
    if problems:
        sys.exit(1)
    print(f"IR PASS: {prefix}every level within its share at {arguments.corner}")


if __name__ == "__main__":
    main()
