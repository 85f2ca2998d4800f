#!/usr/bin/env python3
"""Nets whose wiring an ECO changed, by what they touch.

It compares the NETS sections of the starting DEF and the ECO's DEF and sorts each net whose text
differs (pins or wiring) into: nets of the moved port (a pin named by --port), nets that reach a cell
that the ECO added, moved or gave another footprint, and the rest, which the ECO's edits did not need
to touch. It lists the clock nets among the rest. It stops with an error on a DEF without COMPONENTS
or NETS, or with no component read.
"""
import argparse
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
    nets, pins = {}, {}
    for block in section(text, "NETS", path).split(";\n"):
        match = NET_NAME.search(block)
        if match:
            nets[match.group(1)] = block
            pins[match.group(1)] = PIN.findall(block.split("+ ROUTED")[0])
    return components, nets, pins


def footprint(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--port", required=True, help="prefix of the moved port's pins")
    args = parser.parse_args()
    start_cells, start_nets, _ = read(args.start)
    eco_cells, eco_nets, eco_pins = read(args.eco)
    changed = {name for name, (master, x, y, orient) in eco_cells.items()
               if name not in start_cells or start_cells[name][1:] != (x, y, orient)
               or footprint(start_cells[name][0]) != footprint(master)}
    port, touching, rest = [], [], []
    for name, block in eco_nets.items():
        if start_nets.get(name) == block:
            continue
        pins = eco_pins[name]
        if any(inst == "PIN" and term.startswith(args.port) for inst, term in pins):
            port.append(name)
        elif {inst for inst, _ in pins} & changed:
            touching.append(name)
        else:
            rest.append(name)
    clocks = sorted(name for name in rest if name.startswith("clk"))
    print(f"cells added, moved or with another footprint: {len(changed)} (fill included)")
    print(f"nets changed: {len(port) + len(touching) + len(rest)}; on the {args.port}* pins {len(port)},"
          f" reaching a changed cell {len(touching)}, neither {len(rest)}")
    print(f"clock nets among the last: {len(clocks)} {' '.join(clocks)}")


if __name__ == "__main__":
    main()
