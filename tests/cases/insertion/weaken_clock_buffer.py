#!/usr/bin/env python3
import re
import sys


def unescape(name):
    return name.replace("\\", "")


def net_of(path, instance, pin):
    """Instance and pin pairs of the net that reaches instance/pin."""
    inside = False
    connections = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["NETS"]:
                inside = True
                continue
            if not inside or not words:
                continue
            if words[:2] == ["END", "NETS"]:
                break
            if words[0] == "-":
                connections = []
                header = True
            if connections is not None and header:
                head, plus, _ = line.partition("+")
                connections += [(unescape(a), b) for a, b in re.findall(r"\( (\S+) (\S+) \)", head)]
                header = not plus
            if connections is not None and line.rstrip().endswith(";"):
                if (instance, pin) in connections:
                    return connections
                connections = None
    return None


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: weaken_clock_buffer.py IN.def OUT.def INSTANCE/PIN MASTER")
    source, target, sink, master = sys.argv[1:]
    instance, _, pin = sink.rpartition("/")
    connections = net_of(source, instance, pin)
    if connections is None:
        sys.exit(f"weaken_clock_buffer: no net reaches {sink} in {source}")
    # A macro clock pin behind a clock gate: weaken the buffer that feeds the gate.
    gates = [name for name, port in connections if port == "GCLK"]
    if len(gates) == 1:
        sink = f"{gates[0]}/CLK"
        connections = net_of(source, gates[0], "CLK")
        if connections is None:
            sys.exit(f"weaken_clock_buffer: no net reaches {sink} in {source}")
    drivers = [name for name, port in connections if port == "Y"]
    if len(drivers) != 1:
        sys.exit(f"weaken_clock_buffer: the net of {sink} has {len(drivers)} buffer outputs")
    driver = drivers[0]

    # COPY
    changed = None
    with open(source) as handle, open(target, "w") as out:
        section = None
        for line in handle:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                section = "COMPONENTS"
            elif words[:2] == ["END", "COMPONENTS"]:
                section = None
            elif section == "COMPONENTS" and changed is None and len(words) > 2 and words[0] == "-" \
                    and unescape(words[1]) == driver:
                if not words[2].startswith("BUF"):
                    sys.exit(f"weaken_clock_buffer: {driver} is a {words[2]}, not a buffer")
                changed = words[2]
                line = line.replace(f" {words[2]} ", f" {master} ", 1)
            out.write(line)
    if changed is None:
        sys.exit(f"weaken_clock_buffer: no component {driver} in {source}")
    print(f"weaken_clock_buffer: {driver} ({changed}, {len(connections) - 1} loads) is now {master} in {target}")


if __name__ == "__main__":
    main()
