#!/usr/bin/env python3
import argparse
import csv
import json
import pathlib
import re
import sys

LIMIT_PCT = 3.0
COPIES = ("u_router_nw", "u_router_ne", "u_router_sw", "u_router_se")
DROP_TEXT = re.compile(r"^([-+0-9.eE]+) % \(at most [-+0-9.eE]+\), ([-+0-9.eE]+) mV at ")


class CannotRun(Exception):
    pass


def drops(folder):
    """Worst drop of each supply net as (share in %, millivolts), from a level's report."""
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except FileNotFoundError:
        raise CannotRun(f"{path} is missing")
    except json.JSONDecodeError as error:
        raise CannotRun(f"{path} is not JSON: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CannotRun(f"{path} has no ir check")
    found = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        net = item["name"][len("drop/"):]
        match = DROP_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            raise CannotRun(f"{path}: drop/{net} has no figure: {item.get('text', '')[:80]}")
        found[net] = (float(match.group(1)), float(match.group(2)))
    if not found:
        raise CannotRun(f"{path}: the ir check gave no drop, status {check.get('status')}")
    return found


def drop_at_copies(folder, net, share, millivolts):
    """The quad's worst drop at each router's supply pins, in % of the supply, from its voltage file."""
    path = folder / "ir" / (re.sub(r"[^\w.!-]", "_", net) + ".voltage.csv")
    try:
        rows = list(csv.DictReader(open(path)))
    except FileNotFoundError:
        raise CannotRun(f"{path} is missing")
    if not rows or "Instance" not in rows[0] or "Voltage" not in rows[0]:
        raise CannotRun(f"{path} has no Instance and Voltage columns")
    if share <= 0:
        raise CannotRun(f"the quad's drop on {net} is {share} %, from which no supply voltage follows")
    supply = millivolts / 1000.0 / (share / 100.0)
    voltages = sorted(float(row["Voltage"]) for row in rows)
    # A ground net sits near 0 V and a power net near the supply.
    ground = voltages[len(voltages) // 2] < supply / 2
    found = {}
    for row in rows:
        instance = row["Instance"].replace("\\", "")
        if instance in COPIES:
            voltage = float(row["Voltage"])
            drop = voltage if ground else supply - voltage
            found[instance] = max(found.get(instance, 0.0), 100.0 * drop / supply)
    missing = [copy for copy in COPIES if copy not in found]
    if missing:
        raise CannotRun(f"{path} has no voltage at {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True, type=pathlib.Path, help="the router's sign-off folder")
    parser.add_argument("--quad", required=True, type=pathlib.Path, help="the quad's sign-off folder")
    arguments = parser.parse_args()

    try:
        router = drops(arguments.router)
        quad = drops(arguments.quad)
        if set(router) != set(quad):
            raise CannotRun(f"the levels name different supply nets: {sorted(router)} and {sorted(quad)}")
        rows = []
        for net in sorted(quad):
            at_copies = drop_at_copies(arguments.quad, net, *quad[net])
            for copy, top_share in at_copies.items():
                rows.append((net, copy, router[net][0], top_share, router[net][0] + top_share))
            rows.append((net, "top cells", 0.0, quad[net][0], quad[net][0]))
    except CannotRun as error:
        print(f"pending: quad_ir_sum_pct  not measured, {error}")
        print(f"FAIL ir sum: cannot run, {error}")
        return 1

    print(f"{'net':6} {'where':12} {'router %':>9} {'top %':>7} {'sum %':>7}")
    for net, where, inner, outer, total in rows:
        print(f"{net:6} {where:12} {inner:9.3f} {outer:7.3f} {total:7.3f}")
    worst = max(rows, key=lambda row: row[4])
    net, where, inner, outer, total = worst
    verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
    print(f"{verdict} ir sum {total:.3f}% on {net} at {where}, limit {LIMIT_PCT:g}% per rail")
    if verdict == "FAIL":
        print(f"pending: quad_ir_sum_pct  {total:.3f}% on {net} at {where} ({inner:.3f}% in the router and "
              f"{outer:.3f}% in the top) against 3%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
