#!/usr/bin/env python3
"""Resident memory of running sign-off runs, sampled over their whole process trees.

With --out, it samples until stopped (SIGTERM or SIGINT) and writes one line a sample and run: the
time, the run (the stem of the configuration that `signoff run` was given), its resident memory in MB
over the run's process and all its descendants, and that memory split by check. The check of a
descendant is the folder under the run's --out that its command line or working folder names; the
run's own process counts as "signoff". The machine's memory in use (MemTotal less MemAvailable) is
written with each sample as run "machine". With --steps, a make process whose command line names one
of the given targets is sampled as well, as a run of that name with one part, "tree", its whole process
tree. A run inside such a step counts as part of the step.

With --summary, it reads such a file and prints each run's peak, the peak of all runs (or those named by
--runs) together with the checks that made it up, and the machine's peak; --from and --to keep only the
samples inside that window of the day (HH:MM:SS, UTC). It fails on a file with no sample in the window or
an unparsed line, and on a window that ends before it starts.
"""
import argparse
import collections
import os
import re
import signal
import sys
import time

def processes():
    table = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as handle:
                stat = handle.read()
            with open(f"/proc/{name}/cmdline", "rb") as handle:
                command = handle.read().replace(b"\0", b" ").decode(errors="replace").strip()
            with open(f"/proc/{name}/status") as handle:
                status = handle.read()
            try:
                folder = os.readlink(f"/proc/{name}/cwd")
            except OSError:
                folder = ""
        except OSError:
            continue
        parent = int(stat[stat.rfind(")") + 2:].split()[1])
        match = re.search(r"^VmRSS:\s+(\d+) kB", status, re.M)
        table[int(name)] = (parent, command, folder, int(match.group(1)) if match else 0)
    return table


def machine_used():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            key, value = line.split(":")
            values[key] = int(value.split()[0])
    return (values["MemTotal"] - values["MemAvailable"]) / 1024


def sample(out, steps=()):
    table = processes()
    roots = {}
    for pid, (_, command, folder, _) in table.items():
        words = command.split()
        if words and os.path.basename(words[0]) == "make":
            named = [word for word in words[1:] if word in steps]
            if named:
                roots[pid] = (named[0], None)
            continue
        match = re.search(r"\srun\s+(\S+)\.toml\b", command)
        if match and words and os.path.basename(words[0]) not in ("sh", "bash", "make", "time") \
                and ("signoff.cli" in command or os.path.basename(words[0]) == "signoff"):
            name = os.path.basename(match.group(1))
            option = re.search(r"--out\s+(\S+)", command)
            out_dir = option.group(1) if option else f"build/signoff/{name}"
            roots[pid] = (name, os.path.realpath(os.path.join(folder, out_dir)))
    for pid in list(roots):
        ancestor, seen = table[pid][0], 0
        while ancestor in table and seen < 64:
            if ancestor in roots and roots[ancestor][1] is None:
                del roots[pid]
                break
            ancestor = table[ancestor][0]
            seen += 1
    usage = collections.defaultdict(lambda: collections.Counter())
    for pid, (parent, command, folder, rss) in table.items():
        ancestor, seen = pid, 0
        while ancestor not in roots and ancestor in table and seen < 64:
            ancestor = table[ancestor][0]
            seen += 1
        if ancestor not in roots:
            continue
        name, out_dir = roots[ancestor]
        check = "signoff"
        if out_dir is None:
            check = "tree"
        elif pid != ancestor:
            check = "other"
            for text in (command, folder):
                found = re.search(re.escape(out_dir) + r"/([\w.-]+)", text)
                if found:
                    check = found.group(1)
                    break
        usage[name][check] += rss / 1024
    stamp = time.strftime("%H:%M:%S", time.gmtime())
    for name in sorted(usage):
        checks = " ".join(f"{check}={mb:.0f}" for check, mb in usage[name].most_common())
        out.write(f"{stamp} {name} {sum(usage[name].values()):.0f} {checks}\n")
    out.write(f"{stamp} machine {machine_used():.0f}\n")
    out.flush()


def summary(path, only, start=None, end=None):
    if start and end and start > end:
        print(f"FAIL memory summary: the window {start} to {end} ends before it starts")
        return 1
    samples = collections.defaultdict(dict)
    line_pattern = re.compile(r"^(\d\d:\d\d:\d\d) (\S+) (\d+)((?: [\w.-]+=\d+)*)$")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = line_pattern.match(line.rstrip("\n"))
            if not match:
                print(f"FAIL memory summary: line {number} of {path} not understood: {line.strip()}")
                return 1
            checks = dict((item.split("=")[0], int(item.split("=")[1])) for item in match.group(4).split())
            if (start and match.group(1) < start) or (end and match.group(1) > end):
                continue
            if not only or match.group(2) in only or match.group(2) == "machine":
                samples[match.group(1)][match.group(2)] = (int(match.group(3)), checks)
    if not samples:
        window = f" between {start or 'the start'} and {end or 'the end'}" if start or end else ""
        print(f"FAIL memory summary: no sample in {path}{window}")
        return 1
    runs = sorted({name for entry in samples.values() for name in entry} - {"machine"})
    for name in runs:
        stamp, (peak, checks) = max(((stamp, entry[name]) for stamp, entry in samples.items() if name in entry),
                                    key=lambda item: item[1][0])
        parts = ", ".join(f"{check} {mb / 1024:.1f}" for check, mb in sorted(checks.items(), key=lambda i: -i[1])[:6])
        print(f"peak {name}: {peak / 1024:.1f} GB at {stamp} ({parts})")
    if len(runs) > 1:
        stamp, entry = max(samples.items(),
                           key=lambda item: sum(item[1][name][0] for name in runs if name in item[1]))
        total = sum(entry[name][0] for name in runs if name in entry)
        parts = "; ".join(f"{name} {entry[name][0] / 1024:.1f} GB: " + ", ".join(
            f"{check} {mb / 1024:.1f}" for check, mb in sorted(entry[name][1].items(), key=lambda i: -i[1])[:5])
            for name in runs if name in entry)
        print(f"peak together: {total / 1024:.1f} GB at {stamp} ({parts})")
    machine = [(stamp, entry["machine"][0]) for stamp, entry in samples.items() if "machine" in entry]
    if machine:
        stamp, peak = max(machine, key=lambda item: item[1])
        print(f"peak machine: {peak / 1024:.1f} GB in use at {stamp}")
    print(f"samples: {len(samples)}, from {min(samples)} to {max(samples)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", help="file that the samples are appended to")
    parser.add_argument("--interval", type=float, default=5.0)
    parser.add_argument("--summary", help="file of samples to sum up")
    parser.add_argument("--runs", nargs="+", help="with --summary, the runs to sum up, all if not given")
    parser.add_argument("--steps", nargs="+", default=[], help="with --out, make targets sampled as runs")
    parser.add_argument("--from", dest="start", help="with --summary, the first time of day kept (HH:MM:SS)")
    parser.add_argument("--to", dest="end", help="with --summary, the last time of day kept (HH:MM:SS)")
    args = parser.parse_args()
    for value in (args.start, args.end):
        if value and not re.fullmatch(r"\d\d:\d\d:\d\d", value):
            parser.error(f"a time of day is HH:MM:SS, not {value}")
    if args.summary:
        return summary(args.summary, args.runs, args.start, args.end)
    if not args.out:
        parser.error("give --out or --summary")
    running = [True]
    signal.signal(signal.SIGTERM, lambda *_: running.__setitem__(0, False))
    signal.signal(signal.SIGINT, lambda *_: running.__setitem__(0, False))
    with open(args.out, "a") as out:
        while running[0]:
            sample(out, set(args.steps))
            end = time.time() + args.interval
            while running[0] and time.time() < end:
                time.sleep(0.2)
    return 0


if __name__ == "__main__":
    sys.exit(main())
