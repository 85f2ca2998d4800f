#!/usr/bin/env python3
"""Nets whose wiring an ECO changed, by cause.

It compares the NETS sections of the starting DEF and the ECO's DEF and sorts each net whose text
differs (pins or wiring) into: nets of the moved port (a pin named by --port), nets that reach a cell
that the ECO added, moved or gave another footprint, and the rest, which the ECO's edits did not need
to touch. The rest are split again by the cause that the ECO gave when it left a net to the router
(--released, one net a line with its cause); a net of the rest without one was re-wired against the
ECO's hold. Clock nets (USE CLOCK) are counted over all changed nets.

With --clock-limit and --rest-limit it judges the count: it fails when more clock nets changed than
the first allows, when more of the rest changed than the second allows, or when any of the rest has
no cause. It fails on a DEF without COMPONENTS or NETS, or with no component read.
"""
import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                       re.M)
NET_NAME = re.compile(r"^\s*-\s+(\S+)", re.M)
PIN = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")


def fail(text):
    print(f"FAIL eco net changes: {text}")
    sys.exit(1)


def section(text, name, path):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}", start)
    if start < 0 or end < 0:
        fail(f"{path} has no {name} section")
    return text[start:end]


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    components = {match.group(1): (match.group(2), match.group(4), match.group(5), match.group(6))
                  for match in COMPONENT.finditer(section(text, "COMPONENTS", path))}
    if not components:
        fail(f"no component read from {path}")
    nets, pins, clocks = {}, {}, set()
    for block in section(text, "NETS", path).split(";\n"):
        match = NET_NAME.search(block)
        if match:
            head = block.split("+ ROUTED")[0]
            nets[match.group(1)] = block
            pins[match.group(1)] = PIN.findall(head)
            if re.search(r"\+\s+USE\s+CLOCK\b", head):
                clocks.add(match.group(1))
    return components, nets, pins, clocks


def read_released(path):
    causes = {}
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split(maxsplit=1)
                if len(words) != 2:
                    fail(f"line {number} of {path} has no net and cause: {line.strip()}")
                causes[words[0]] = words[1].strip()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    return causes


def footprint(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--port", required=True, help="prefix of the moved port's pins")
    parser.add_argument("--released", help="nets that the ECO left to the router, each with its cause")
    parser.add_argument("--clock-limit", type=int)
    parser.add_argument("--rest-limit", type=int)
    args = parser.parse_args()
    start_cells, start_nets, _, start_clocks = read(args.start)
    eco_cells, eco_nets, eco_pins, eco_clocks = read(args.eco)
    causes = read_released(args.released) if args.released else {}
    changed = {name for name, (master, x, y, orient) in eco_cells.items()
               if name not in start_cells or start_cells[name][1:] != (x, y, orient)
               or footprint(start_cells[name][0]) != footprint(master)}
    port, touching, rest, clocks = [], [], [], []
    for name, block in eco_nets.items():
        if start_nets.get(name) == block:
            continue
        if name in start_clocks or name in eco_clocks:
            clocks.append(name)
        pins = eco_pins[name]
        if any(inst == "PIN" and term.startswith(args.port) for inst, term in pins):
            port.append(name)
        elif {inst for inst, _ in pins} & changed:
            touching.append(name)
        else:
            rest.append(name)
    by_cause = collections.Counter(causes.get(name, "no cause") for name in rest)
    print(f"cells added, moved or with another footprint: {len(changed)} (fill included)")
    print(f"nets changed: {len(port) + len(touching) + len(rest)}; on the {args.port}* pins {len(port)},"
          f" reaching a changed cell {len(touching)}, neither {len(rest)}")
    for cause, count in sorted(by_cause.items()):
        print(f"  neither, {cause}: {count}")
    print(f"clock nets changed: {len(clocks)} {' '.join(sorted(clocks))}")
    status = 0
    if args.clock_limit is not None:
        verdict = "PASS" if len(clocks) <= args.clock_limit else "FAIL"
        status |= verdict == "FAIL"
        print(f"{verdict} clock nets re-wired: {len(clocks)} against at most {args.clock_limit}")
    if args.rest_limit is not None:
        uncaused = sorted(name for name in rest if name not in causes)
        verdict = "PASS" if len(rest) <= args.rest_limit and not uncaused else "FAIL"
        status |= verdict == "FAIL"
        print(f"{verdict} nets re-wired beyond the change: {len(rest)} against at most {args.rest_limit},"
              f" {len(uncaused)} without a cause {' '.join(uncaused[:10])}")
    return status


if __name__ == "__main__":
    sys.exit(main())
