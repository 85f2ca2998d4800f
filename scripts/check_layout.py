#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from pathlib import Path

# names that the sign-off configuration gives the flow's corners
CORNER_NAMES = {"slow": "SS", "fast": "FF"}
UNMATCHED = re.compile(r"not found|does nothing|matches nothing|is empty", re.IGNORECASE)

failures = 0


def check(ok, what):
    global failures
    print(("pass  " if ok else "FAIL  ") + what)
    if not ok:
        failures += 1


def read(path):
    path = Path(path)
    if not path.is_file():
        check(False, f"{path} was not written, so its check did not run")
        return None
    return path.read_text()


def pending_keys(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, level, check_name, item):
    for key in keys:
        parts = key.split(":")
        if not fnmatch.fnmatch(level, parts[0]) or len(parts) < 2 or parts[1] != check_name:
            continue
        if len(parts) == 2 or fnmatch.fnmatch(item, ":".join(parts[2:])):
            return True
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--logs", nargs="+", required=True, help="the check session's log for each mode")
    parser.add_argument("--drc", required=True, help="the detailed router's report of violations")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    reports = Path(args.reports)
    keys = pending_keys(args.pending)

    # constraints
    for mode, log in zip(args.modes, args.logs):
        text = read(log)
        if text is None:
            continue
        begin = text.find("checks: constraints begin")
        end = text.find("checks: constraints end")
        check(0 <= begin < end, f"{mode}: the constraints were read to the end")
        if 0 <= begin < end:
            unmatched = [line for line in text[begin:end].splitlines() if UNMATCHED.search(line)]
            check(not unmatched, f"{mode}: every constraint matches something"
                  + "".join(f"\n      {line}" for line in unmatched[:10]))
        setup = read(reports / f"check_setup_{mode}.txt")
        if setup is not None:
            lines = [line for line in setup.splitlines() if line.strip()]
            check(not lines, f"{mode}: check_setup finds no unconstrained endpoint, unclocked register or loop"
                  + "".join(f"\n      {line}" for line in lines[:10]))

    # slack
    for mode in args.modes:
        text = read(reports / f"slack_{mode}.txt")
        if text is None:
            continue
        rows = [line.split() for line in text.splitlines() if line.strip()]
        check(len(rows) >= 2 * len(CORNER_NAMES), f"{mode}: setup and hold slack at every corner")
        for kind, corner, slack, endpoint in rows:
            item = f"{kind}/{mode}/{CORNER_NAMES.get(corner, corner)}"
            value = float(slack)
            if value >= 0:
                check(True, f"{item} slack {value:+.1f} ps")
            else:
                known = listed(keys, args.level, "slack", item)
                check(known, f"{item} slack {value:+.1f} ps at {endpoint}, "
                      + ("listed" if known else "not listed") + f" in {args.pending}")

    # macros and placement
    text = read(reports / "macros.txt")
    if text is not None:
        count = re.search(r"^macros (\d+)", text, re.MULTILINE)
        illegal = [line for line in text.splitlines() if line.startswith("illegal")]
        check(count is not None and not illegal,
              f"{count.group(1) if count else 'no'} macros fixed inside the core, on the grid and apart"
              + "".join(f"\n      {line}" for line in illegal[:10]))
    text = read(reports / "placement.txt")
    if text is not None:
        check(text.startswith("legal placement"), "check_placement is clean" + ("" if text.startswith("legal") else f": {text.strip()[:300]}"))

    # supplies
    text = read(reports / "supplies.txt")
    if text is not None:
        unconnected = [line for line in text.splitlines() if line.startswith("unconnected")]
        check(not unconnected, f"every supply pin is on a supply net ({len(unconnected)} are not)"
              + "".join(f"\n      {line}" for line in unconnected[:10]))
        grids = re.findall(r"^grid (\S+) (.*)$", text, re.MULTILINE)
        check(len(grids) >= 2, "a power and a ground net were checked")
        for net, verdict in grids:
            check(verdict == "connected", f"every shape of {net} is joined to the grid" + ("" if verdict == "connected" else f": {verdict}"))

    # routing
    text = read(reports / "routing.txt")
    if text is not None:
        count = re.search(r"^nets (\d+)", text, re.MULTILINE)
        unrouted = [line.split()[1] for line in text.splitlines() if line.startswith("unrouted")]
        check(count is not None and int(count.group(1)) > 0 and not unrouted,
              f"{count.group(1) if count else 'no'} signal nets routed, {len(unrouted)} not"
              + "".join(f"\n      {name}" for name in unrouted[:10]))
    text = read(args.drc)
    if text is not None:
        violations = len(re.findall(r"^\s*violation type", text, re.MULTILINE))
        known = listed(keys, args.level, "routing", "*")
        check(violations == 0 or known, f"{violations} violations left by the detailed router"
              + ("" if violations == 0 else ", " + ("listed" if known else "not listed") + f" in {args.pending}"))

    print(f"{args.level}: {failures} of the final checks failed" if failures else f"{args.level}: final checks pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
