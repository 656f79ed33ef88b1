#!/usr/bin/env python3
"""Copy of a netlist whose first spare flop takes its scan enable from the scan_en port, not its tie cell."""
import re
import sys

source, target, flop = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()
pattern = re.compile(r"(\b" + re.escape(flop) + r"\s*\([^;]*?\.SE\()([^()]*)(\))", re.S)
text, count = pattern.subn(r"\1scan_en\3", text)
if count != 1:
    sys.exit(f"loose_spare: {count} flops {flop} with an SE pin in {source}, not one")
with open(target, "w") as handle:
    handle.write(text)
