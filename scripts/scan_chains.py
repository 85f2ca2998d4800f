#!/usr/bin/env python3
import argparse
import re
import sys

ROUTER_CHAINS = 8
ROUTERS = 4
CHAIN_LINE = re.compile(r"^scan: chain (\d+): (\w+), (\d+) flops, ")


def report(path):
    """Chain lengths by index from the flow's stitching log."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"FAIL scan chain report: {path}: {error.strerror}")
    lengths = {}
    for line in lines:
        if not line.startswith("scan: chain "):
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            sys.exit(f"FAIL scan chain report: unparsed line in {path}: {line[:80]}")
        index = int(match.group(1))
        if index in lengths:
            sys.exit(f"FAIL scan chain report: chain {index} is reported twice in {path}")
        lengths[index] = int(match.group(3))
    if not lengths:
        sys.exit(f"FAIL scan chain report: no chain in {path}")
    return lengths


parser = argparse.ArgumentParser()
parser.add_argument("--router-log", required=True)
parser.add_argument("--quad-log")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

router = report(arguments.router_log)
if sorted(router) != list(range(ROUTER_CHAINS)):
    sys.exit(f"FAIL scan chain report: the router reports chains {sorted(router)}, not 0 to {ROUTER_CHAINS - 1}")
lengths = dict(router)

# The quad's first 32 scan ports pass to the routers in the order NW, NE, SW, SE, eight a router, as
# the RTL connects them, and the flow stitches only the chains above.
if arguments.quad_log:
    top = report(arguments.quad_log)
    passed = ROUTER_CHAINS * ROUTERS
    if min(top) != passed or sorted(top) != list(range(passed, passed + len(top))):
        sys.exit(f"FAIL scan chain report: the quad reports chains {sorted(top)}, not {passed} upward")
    lengths = {index: router[index % ROUTER_CHAINS] for index in range(passed)}
    lengths.update(top)

ordered = [lengths[index] for index in range(len(lengths))]
with open(arguments.output, "w") as output:
    output.write(f"localparam int CHAINS = {len(ordered)};\n")
    output.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(length) for length in ordered)}}};\n")
print(f"{len(ordered)} chains of {min(ordered)} to {max(ordered)} flops")
