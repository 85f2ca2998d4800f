#!/usr/bin/env python3
import argparse
import re
import sys

# Fill, decap and tap cells and macros are not counted, as in the tables of runs.
SKIPPED_CLASSES = {"CORE SPACER", "CORE WELLTAP", "BLOCK", "PAD", "ENDCAP"}
# Macros are frozen instead: each must keep its master, place and orientation.
MACRO_CLASSES = {"BLOCK", "PAD"}


def lef_classes(paths):
    classes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 2 and words[0] == "CLASS":
                    classes[master] = " ".join(word for word in words[1:] if word != ";")
                elif master and len(words) >= 2 and words[0] == "END" and words[1] == master:
                    master = None
    return classes


def components(path):
    cells = {}
    with open(path) as handle:
        inside = False
        entry = ""
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            entry += line
            if not line.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
            if match:
                name = match.group(1).replace("\\", "")
                location = (place.group(2), place.group(3), place.group(4)) if place else None
                cells[name] = (match.group(2), location)
            entry = ""
    if not cells:
        raise ValueError(f"{path} has no components")
    return cells


def count(level, before_path, after_path, classes, limit_pct):
    before = components(before_path)
    after = components(after_path)
    unknown = sorted({master for master, _ in list(before.values()) + list(after.values())
                      if master not in classes})
    if unknown:
        raise ValueError(f"no LEF class for {', '.join(unknown[:5])}")

    def counted(cells):
        return {name: value for name, value in cells.items() if classes[value[0]] not in SKIPPED_CLASSES}

    def macros(cells):
        return {name: value for name, value in cells.items() if classes[value[0]] in MACRO_CLASSES}

    macros_ok = compare_macros(level, macros(before), macros(after))
    before = counted(before)
    after = counted(after)
    added = [name for name in after if name not in before]
    removed = [name for name in before if name not in after]
    kept = [name for name in after if name in before]
    moved = [name for name in kept if after[name][1] != before[name][1]]
    resized = [name for name in kept if after[name][0] != before[name][0]]
    resized_in_place = [name for name in resized if name not in moved]
    changed = len(added) + len(moved)
    share = 100.0 * changed / len(before)
    limit = int(len(before) * limit_pct / 100.0)
    print(f"{level}: {len(before)} instances in the start, {len(added)} added, {len(moved)} moved, "
          f"{len(removed)} removed, {len(resized)} resized ({len(resized_in_place)} in place)")
    verdict = "PASS" if changed <= limit else "FAIL"
    print(f"{verdict} eco count {level}: {changed} added or moved, {share:.2f} % against {limit_pct:g} % "
          f"({limit} instances)")
    return verdict == "PASS" and macros_ok


def compare_macros(level, before, after):
    """Every macro instance of the start keeps its master, place and orientation, and none is added."""
    if not before:
        print(f"FAIL macro places {level}: the start has no macro instance")
        return False
    changes = []
    for name in sorted(set(before) | set(after)):
        if name not in after:
            changes.append(f"{name} removed")
        elif name not in before:
            changes.append(f"{name} added")
        elif after[name] != before[name]:
            changes.append(f"{name} {before[name][0]} at {before[name][1]} is now {after[name][0]} at {after[name][1]}")
    if changes:
        print(f"FAIL macro places {level}: {len(changes)} of {len(before)} macro instances changed: "
              + "; ".join(changes[:10]))
        return False
    print(f"PASS macro places {level}: all {len(before)} macro instances keep master, place and orientation")
    return True


def main():
    parser = argparse.ArgumentParser(description="instances added or moved by an ECO, level by level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files that give each master its class")
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "START_DEF", "ECO_DEF", "LIMIT_PCT"))
    args = parser.parse_args()
    try:
        classes = lef_classes(args.lef)
    except OSError as error:
        print(f"FAIL eco count: cannot run, {error}")
        return 1
    status = 0
    for name, before, after, limit in args.level:
        try:
            if not count(name, before, after, classes, float(limit)):
                status = 1
        except (OSError, ValueError) as error:
            print(f"FAIL eco count {name}: cannot run, {error}")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
