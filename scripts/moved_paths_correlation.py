#!/usr/bin/env python3
"""Correlation of revision B's moved paths (to and from the SE core port), setup at the slow corner.

Four measures of each path's slack are read:
  estimate   the ECO's global-route estimate after its last repair round (core_paths_global_route.txt:
             "slack startpoint endpoint" in ps)
  extracted  the final checks' extraction of the routed layout (moved_paths.txt of make quad-b-checks:
             "setup slow slack startpoint endpoint")
  signoff    sign-off's quad-level slack (the timing facts of sign-off's slack check at SS in func,
             timing/func/SS/sta.tsv: its "slack max setup" and "slack max output setup" rows, in ns)
  flat       the flat timing of the quad with its four routers (moved_paths.txt of make targets-b:
             "setup slow slack startpoint endpoint")
For inputs and outputs apart, it prints the worst slack of each measure and the range of each difference,
over all paths and over the paths that sign-off or the flat timing puts under 60 ps. It stops with an
error on a missing file, a line that it cannot read, or a path that is missing from one of the measures.
"""
import argparse
import sys


def fail(text):
    print(f"FAIL moved paths correlation: {text}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_estimate(path):
    paths = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}:{number}: cannot read '{line}'")
        paths[(fields[1], fields[2])] = float(fields[0])
    return paths


def read_setup_lines(path):
    paths = {}
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in ("setup", "hold"):
            fail(f"{path}:{number}: cannot read '{line}'")
        if fields[0] == "setup":
            paths[(fields[3], fields[4])] = float(fields[2])
    return paths


def read_signoff(path, wanted):
    paths = {}
    for line in read_lines(path):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "max" or fields[2] not in ("setup", "output setup"):
            continue
        if len(fields) < 7:
            fail(f"{path}: cannot read '{line}'")
        key = (fields[6], fields[5])
        if key in wanted:
            paths[key] = min(float(fields[4]) * 1000.0, paths.get(key, float("inf")))
    return paths


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--name", default="")
    args = parser.parse_args()

    estimate = read_estimate(args.estimate)
    if not estimate:
        fail(f"{args.estimate} holds no path")
    measures = {
        "estimate": estimate,
        "extracted": read_setup_lines(args.extracted),
        "signoff": read_signoff(args.signoff, estimate),
        "flat": read_setup_lines(args.flat),
    }
    for name, paths in measures.items():
        missing = [key for key in estimate if key not in paths]
        if missing:
            fail(f"{len(missing)} of {len(estimate)} moved paths have no {name} slack, such as {missing[0]}")

    print(f"moved paths {args.name}: {len(estimate)} setup paths at SS")
    pairs = [("estimate", "signoff"), ("extracted", "signoff"), ("estimate", "flat"),
             ("extracted", "flat"), ("signoff", "flat")]
    for side in ("input", "output"):
        keys = [key for key in estimate if key[0].startswith("core_se_") == (side == "input")]
        if not keys:
            fail(f"no path from the {side} ports")
        worst = ", ".join(f"{name} {min(paths[key] for key in keys):.1f}" for name, paths in measures.items())
        print(f"{side} paths ({len(keys)}), worst slack in ps: {worst}")
        near = [key for key in keys if min(measures["signoff"][key], measures["flat"][key]) < 60.0]
        for label, chosen in (("all", keys), ("sign-off or flat under 60 ps", near)):
            if not chosen:
                print(f"  {label}: none")
                continue
            print(f"  {label} ({len(chosen)}):")
            for first, second in pairs:
                differences = [measures[first][key] - measures[second][key] for key in chosen]
                print(f"    {first} - {second}: {min(differences):.1f} to {max(differences):.1f} ps")


if __name__ == "__main__":
    main()
