#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
flops = list(re.finditer(r"\bSDFH\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S))
if len(flops) < 1000:
    sys.exit(f"{source} has only {len(flops)} scan flops")


def pin(match, name):
    found = re.search(rf"\.{name}\(([^)]*)\)", match.group(2))
    return found.group(1).strip() if found else None


driver = {pin(flop, "QN"): flop for flop in flops}
victim = next((flop for flop in flops[1000:] if pin(flop, "SI") in driver), None)
if victim is None:
    sys.exit(f"no scan flop in {source} takes its scan input from another")
before = driver[pin(victim, "SI")]
bypassed_input = pin(before, "SI")

start, end = victim.span(2)
connections = victim.group(2).replace(f".SI({pin(victim, 'SI')})", f".SI({bypassed_input})")
open(target, "w").write(text[:start] + connections + text[end:])
print(f"{victim.group(1).strip()} now takes its scan input from ahead of {before.group(1).strip()}")
