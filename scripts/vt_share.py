#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 25.0
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Unreadable(Exception):
    pass


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    # Escaped names may hold any character, a semicolon too, so they are taken out before splitting.
    text = re.sub(r"\\\S+", "ESCAPED", text)
    text = text.replace("endmodule", ";endmodule;")
    return [" ".join(part.split()) for part in text.split(";") if part.strip()]


def masters(path):
    """Instance counts by master, for each module of a netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    modules = {}
    current = None
    for statement in statements(text):
        first = statement.split(" ", 1)[0]
        if first == "module":
            current = modules.setdefault(statement.split(" ")[1].split("(")[0], Counter())
        elif first == "endmodule":
            current = None
        elif current is None:
            raise Unreadable(f"{path}: statement outside a module: {statement[:80]}")
        elif first in KEYWORDS:
            continue
        elif re.match(r"^[A-Za-z_]\w* (#\s*\(.*\) )?ESCAPED|^[A-Za-z_]\w* (#\s*\(.*\) )?[A-Za-z_]\w*(\s*\[\d+\])? ?\(", statement):
            current[first] += 1
        else:
            raise Unreadable(f"{path}: unparsed statement: {statement[:80]}")
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


def tally(counts):
    """Standard cells and SLVT cells of one module, with other modules' instances expanded."""
    cells = 0
    slvt = 0
    blocks = Counter()
    for master, count in counts.items():
        if PHYSICAL_ONLY.match(master):
            continue
        kit = KIT_CELL.match(master)
        if kit:
            cells += count
            if kit.group(1) == "SL":
                slvt += count
        else:
            blocks[master] += count
    return cells, slvt, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--router", required=True)
    parser.add_argument("--quad", required=True)
    parser.add_argument("--source", default="")
    arguments = parser.parse_args()

    try:
        router_modules = masters(arguments.router)
        quad_modules = masters(arguments.quad)
        if "router" not in router_modules:
            raise Unreadable(f"{arguments.router}: no module router")
        if "quad" not in quad_modules:
            raise Unreadable(f"{arguments.quad}: no module quad")
    except Unreadable as error:
        print(f"FAIL slvt share: cannot read {error}")
        return 1

    router_cells, router_slvt, router_blocks = tally(router_modules["router"])
    quad_cells, quad_slvt, quad_blocks = tally(quad_modules["quad"])
    copies = quad_blocks.pop("router", 0)
    expected_macros = {"router": {"fakeregfile_128x64", "fakeram7_256x32"}, "quad": {"fakeregfile_128x64"}}
    for level, blocks in (("router", router_blocks), ("quad", quad_blocks)):
        unknown = set(blocks) - expected_macros[level]
        if unknown:
            print(f"FAIL slvt share: the {level} netlist has cells that are neither kit cells nor its memories: "
                  f"{', '.join(sorted(unknown)[:5])}")
            return 1
    if copies != 4 or router_cells == 0 or quad_cells == 0:
        print(f"FAIL slvt share: expected four routers and cells at both levels, found {copies} routers, "
              f"{router_cells} router cells and {quad_cells} top cells")
        return 1

    block_cells = copies * router_cells + quad_cells
    block_slvt = copies * router_slvt + quad_slvt
    rows = [
        ("router", router_cells, router_slvt),
        ("quad top", quad_cells, quad_slvt),
        ("block (4 routers and top)", block_cells, block_slvt),
    ]
    worst = 0.0
    print(f"{'level':28} {'cells':>8} {'slvt':>8} {'share':>8}")
    for name, cells, slvt in rows:
        share = 100.0 * slvt / cells
        worst = max(worst, share)
        print(f"{name:28} {cells:8d} {slvt:8d} {share:7.2f}%")

    verdict = "PASS" if worst <= LIMIT_PCT else "FAIL"
    source = f" ({arguments.source})" if arguments.source else ""
    print(f"{verdict} slvt share {worst:.2f}% at most, limit {LIMIT_PCT:g}%{source}")
    if verdict == "FAIL":
        print(f"pending: slvt_share_pct  {worst:.2f}% of the standard cells are SLVT against 25%{source}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
