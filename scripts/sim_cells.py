#!/usr/bin/env python3
import pathlib
import re
import sys

# The platform models only regular Vt, so the low and super-low Vt cells get renamed copies of the
# same models, which are equal in function.
source = pathlib.Path(sys.argv[1])
target = pathlib.Path(sys.argv[2])
models = sorted(source.glob("asap7sc7p5t_*_RVT_TT_*.v")) + [source / "empty.v"]
if len(models) < 6:
    sys.exit(f"cell models missing in {source}")

text = "\n".join(model.read_text() for model in models)

# Each flop and latch output gets 10 ps, because a gated clock arrives some delta cycles after an
# ungated one, and in zero delay the later flop would take its neighbour's new value during shift.
text, delayed = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", text)
if delayed == 0:
    sys.exit("no flop output found in the cell models")

target.parent.mkdir(parents=True, exist_ok=True)
with open(target, "w") as output:
    for suffix in ("R", "L", "SL"):
        output.write(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{suffix}"))
        output.write("\n")
print(f"{target}: {len(models)} model files in three Vt flavours, {delayed} delayed outputs")
