#!/usr/bin/env python3
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "flow"))
from check_scan_shift import read_chains  # noqa: E402

# The middle flop of one chain takes its scan input from the net that feeds the flop before it, so the chain
# loses a stage. It comes out one shift early and with the opposite polarity.
source, chain_list, target, chain = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

flops = read_chains(chain_list)[chain][1]
if len(flops) < 3:
    sys.exit(f"{chain_list}: chain {chain} has {len(flops)} flops")
before, middle = flops[len(flops) // 2 - 1], flops[len(flops) // 2]

with open(source) as handle:
    text = handle.read()


def scan_input(name):
    escaped = re.escape("\\" + name + " ") if re.search(r"[^\w]", name) else re.escape(name) + r"\s"
    match = re.search(r"^\s*\w+\s+" + escaped + r"\s*\([^;]*?\.SI\(([^)]*)\)", text, re.M | re.S)
    if not match:
        sys.exit(f"{source}: no scan input on {name}")
    return match


feed = scan_input(before).group(1)
wired = scan_input(middle)
text = text[:wired.start(1)] + feed + text[wired.end(1):]
with open(target, "w") as handle:
    handle.write(text)
print(f"{target}: {middle} on chain {chain} takes its scan input from {feed.strip()}, bypassing {before}")
