#!/usr/bin/env python3
import os
import re
import sys

CLOCK_PORTS = ("clk_core", "clk_smp", "clk_reg")
KEPT = ("g_lane[0].u_lane.u_fft.u_d512.", "g_lane[0].u_lane.u_fft.u_d128.")
FREE_RUNNING = ("g_lane[0].u_lane.u_fft.u_d512.u_macro.clk", "g_lane[0].u_lane.u_fft.u_d512.u_gate.u_cell.GCLK",
                "g_lane[0].u_lane.u_fft.u_d128.g_64x64.u_macro.wclk",
                "g_lane[0].u_lane.u_fft.u_d128.u_write_gate.u_cell.GCLK")
MACRO_PINS = re.compile(r"\.u_macro\.(clk|rclk|wclk|ce_in|we_in|ren_in|wen_in)$|\.u_cell\.\w+$")
LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+ \S+)\}$')


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: free_running.py ACTIVITY.tcl INSTANCES.tsv OUT_DIR")
    source_activity, source_instances, out = sys.argv[1:]

    # ACTIVITY
    kept = {}
    tail = []
    with open(source_activity) as handle:
        for line in handle:
            if tail or line.startswith("foreach {objects setter}"):
                tail.append(line)
                continue
            match = LINE.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"{source_activity}: cannot parse '{line.strip()[:80]}'")
            name = match.group(1).replace("\\", "")
            if name in CLOCK_PORTS or (name.startswith(KEPT) and MACRO_PINS.search(name)):
                kept[name] = line
    if not tail:
        sys.exit(f"{source_activity}: no annotation block at the end")
    core = LINE.match(kept["clk_core"].rstrip("\n")).group(2)
    for name in FREE_RUNNING:
        if name not in kept:
            sys.exit(f"{source_activity}: no activity for {name}")
        kept[name] = re.sub(r"\{\S+ \S+\}$", "{" + core + "}", kept[name].rstrip("\n")) + "\n"

    # INSTANCES
    rows = []
    with open(source_instances) as handle:
        header = handle.readline()
        for line in handle:
            instance = line.split("\t", 1)[0]
            if instance.startswith(KEPT) and re.search(r"\.(u_macro|u_cell)$", instance):
                rows.append(line)
    if len(rows) != 5:
        sys.exit(f"{source_instances}: {len(rows)} macros and gates kept, 5 expected")

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "activity.tcl"), "w") as handle:
        handle.writelines(kept[name] for name in sorted(kept))
        handle.writelines(tail)
    with open(os.path.join(out, "instances.tsv"), "w") as handle:
        handle.write(header)
        handle.writelines(rows)


if __name__ == "__main__":
    main()
