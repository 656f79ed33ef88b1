#!/usr/bin/env python3
import re
import sys

# The inverter or buffer that drives the given output becomes its opposite, so the output flips. A control
# output is chosen because its reset value is defined, which gives a difference in the first cycle.
source, target, port = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

cell = r"(INV|BUF)x\w+?_ASAP7_75t_(L|SL)"
pattern = re.compile(r"^(\s*)" + cell + r"(\s+(\S+)\s*\(\.A\([^)]*\)\s*,\s*\.Y\(" + re.escape(port) + r"\)\);)", re.M)
match = pattern.search(text)
if not match:
    sys.exit(f"{source}: no inverter or buffer drives {port}")

kind, vt = match.group(2), match.group(3)
swapped = f"BUFx2_ASAP7_75t_{vt}" if kind == "INV" else f"INVx1_ASAP7_75t_{vt}"
text = text[:match.start()] + match.group(1) + swapped + match.group(4) + text[match.end():]
with open(target, "w") as handle:
    handle.write(text)
print(f"{target}: {match.group(5)} driving {port} is now {swapped}")
