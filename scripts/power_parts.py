#!/usr/bin/env python3
"""Copies the power split of whole sign-off runs into runs/power.csv.

Sign-off's record check fails a whole run on any figure of runs/signoff.csv that is not one of its
main figures, so the parts of the power are kept in a file of their own, taken from each run's
report.json and replacing that level's earlier parts. Each report must be a whole run that passed
and must hold every part; otherwise nothing is written.
"""
import os
import argparse
import csv
import json
import sys

PARTS = ["internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
         "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]


def parts_of(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ValueError(f"{path} can't be read: {error}")
    if report.get("verdict") != "PASS" or report.get("not_run"):
        raise ValueError(f"{path} is not a whole run that passed (verdict {report.get('verdict')}, "
                         f"not run: {', '.join(report.get('not_run') or []) or 'none'})")
    figures = report.get("figures", {})
    missing = [part for part in PARTS + ["power_mw"] if not isinstance(figures.get(part), (int, float))]
    if missing:
        raise ValueError(f"{path} has no figure {', '.join(missing)}")
    groups = sum(figures[part] for part in PARTS[3:])
    if abs(groups - figures["power_mw"]) > 1e-3 * figures["power_mw"]:
        raise ValueError(f"{path}: the groups add up to {groups:.3f} mW against a total of {figures['power_mw']:.3f} mW")
    return report["name"], {part: figures[part] for part in PARTS}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--csv", default="runs/power.csv")
    parser.add_argument("reports", nargs="+", help="report.json of each whole run")
    args = parser.parse_args()
    try:
        levels = dict(parts_of(path) for path in args.reports)
    except ValueError as error:
        print(f"FAIL power parts: {error}")
        return 1
    rows = [["name", "figure", "value"]]
    if os.path.exists(args.csv):
        with open(args.csv) as handle:
            rows = list(csv.reader(handle))
    header, body = rows[0], rows[1:]
    body = [row for row in body if not (row[0] in levels and row[1] in PARTS)]
    for name, parts in levels.items():
        body += [[name, part, f"{value:.6g}"] for part, value in parts.items()]
        print(f"{name}: " + ", ".join(f"{part} {value:.3f}" for part, value in parts.items()))
    body.sort(key=lambda row: (row[0], row[1]))
    with open(args.csv, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        writer.writerow(header)
        writer.writerows(body)
    return 0


if __name__ == "__main__":
    sys.exit(main())
