#!/usr/bin/env python3
import glob
import gzip
import itertools
import re
import sys

# The flop behind an output loses its synchronous reset. The gates between the reset synchroniser and its
# D pin are copied with the reset held at its released level, and the copy drives D. Every other flop keeps
# the original gates.
source, target, port, reset_port, liberty_folder = sys.argv[1:6]
PASSING = ("BUF", "INV", "HB", "CKINV")

with open(source) as handle:
    text = handle.read()

# NETLIST
instances = {}
drivers = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(([^;]*)\);", text, re.M):
    master, name, body = match.groups()
    if master in ("module", "input", "output", "wire"):
        continue
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    instances[name] = (master, pins, match)
    for pin in ("Y", "QN", "H", "L"):
        if pin in pins:
            drivers[pins[pin]] = (name, pin)


def root(net):
    """The net behind buffers and inverters, and whether an odd number of inverters lies between."""
    inverted = False
    while net in drivers and instances[drivers[net][0]][0].startswith(PASSING):
        master, pins, _ = instances[drivers[net][0]]
        inverted ^= master.startswith(("INV", "CKINV"))
        net = pins["A"]
    return net, inverted


def function_of(master):
    for path in sorted(glob.glob(f"{liberty_folder}/*_SS_*.lib*")):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            library = handle.read()
        cell = re.search(r"cell\s*\(\s*" + re.escape(master) + r"\s*\).*?pin\s*\(\s*Y\s*\).*?function\s*:\s*\"([^\"]+)\"",
                         library, re.S)
        if cell:
            return cell.group(1).replace("!", " not ").replace("*", " and ").replace("+", " or ")
    sys.exit(f"{liberty_folder}: no function for {master}")


# RESET SOURCE
# The gates that turn the synchroniser and the pin into the domain's reset, found forward from the pin and
# the synchroniser's flops for as long as their level follows from those alone; repair may have cloned some.
# Released, the synchroniser flops hold 1 and the pin is 1; in reset both are 0. scan_mode is 0.
readers = {}
for name, (master, pins, _) in instances.items():
    for pin, net in pins.items():
        if pin not in ("Y", "QN", "H", "L"):
            readers.setdefault(net, []).append(name)

stages = set()
for name, (master, pins, _) in instances.items():
    if master.startswith("SDFH") and root(pins["D"])[0] == reset_port:
        stages.add(name)
for name, (master, pins, _) in instances.items():
    base = root(pins["D"])[0] if master.startswith("SDFH") else None
    if base in drivers and drivers[base][0] in stages:
        stages.add(name)
if not stages:
    sys.exit(f"{source}: no synchroniser flop takes {reset_port}")

levels = {}


def net_level(net, released):
    if net == reset_port:
        return released
    base, inverted = root(net)
    if base == "scan_mode":
        return inverted
    if net in levels:
        return levels[net][released]
    driver = drivers.get(net)
    if driver and driver[0] in stages:
        return not released
    return None


def gate_level(gate, released):
    master, pins, _ = instances[gate]
    scope = {}
    for pin, net in pins.items():
        if pin == "Y":
            continue
        value = net_level(net, released)
        if value is None:
            return None
        scope[pin] = value
    return eval(function_of(master), {}, scope)


frontier = [reset_port] + [instances[flop][1]["QN"] for flop in stages]
while frontier:
    net = frontier.pop()
    for gate in readers.get(net, []):
        master, pins, _ = instances[gate]
        if master.startswith(("SDFH", "TIE")) or "Y" not in pins or pins["Y"] in levels:
            continue
        released_level = gate_level(gate, True)
        reset_level = gate_level(gate, False)
        if released_level is None or reset_level is None:
            continue
        levels[pins["Y"]] = {True: released_level, False: reset_level}
        frontier.append(pins["Y"])

reset_levels = {net: level[True] for net, level in levels.items() if level[True] != level[False]}
if not reset_levels:
    sys.exit(f"{source}: no gate turns {reset_port} into a reset")

# FLOP BEHIND THE OUTPUT
flop, _ = drivers.get(root(port)[0], (None, None))
if flop is None or not instances[flop][0].startswith("SDFH"):
    sys.exit(f"{source}: no flop drives {port}")

# COPY OF THE D CONE
added = []
copies = {}


def constant(value):
    name = "reset_cut_one" if value else "reset_cut_zero"
    if name not in copies:
        copies[name] = name
        cell = "TIEHIx1_ASAP7_75t_L {0}_tie (.H({0}));" if value else "TIELOx1_ASAP7_75t_L {0}_tie (.L({0}));"
        added.append((name, cell.format(name)))
    return name


def released(net):
    base, inverted = root(net)
    if base in reset_levels:
        return constant(reset_levels[base] ^ inverted)
    if net in copies:
        return copies[net]
    driver = drivers.get(net)
    if driver is None or driver[1] != "Y" or instances[driver[0]][0].startswith(("SDFH", "TIE")):
        return net
    master, pins, _ = instances[driver[0]]
    inputs = {pin: released(value) for pin, value in pins.items() if pin != "Y"}
    if all(inputs[pin] == pins[pin] for pin in inputs):
        copies[net] = net
        return net
    output = f"reset_cut_{len(added)}"
    connections = ", ".join(f".{pin}({value})" for pin, value in sorted(inputs.items()))
    added.append((output, f"{master} {output}_cell ({connections}, .Y({output}));"))
    copies[net] = output
    return output


sys.setrecursionlimit(100000)
flop_master, flop_pins, statement = instances[flop]
new_input = released(flop_pins["D"])
if new_input == flop_pins["D"]:
    sys.exit(f"{source}: the D cone of {flop} does not see the reset")

body = re.sub(r"\.D\([^()]*\)", f".D({new_input})", statement.group(0), count=1)
text = text[:statement.start()] + body + text[statement.end():]
declarations = "".join(f" wire {name};\n" for name, _ in added)
text = re.sub(r"^(\s*wire\s)", lambda match: declarations + match.group(1), text, count=1, flags=re.M)
cells = "".join(f" {cell}\n" for _, cell in added)
text = re.sub(r"^endmodule", lambda match: cells + "endmodule", text, count=1, flags=re.M)
with open(target, "w") as handle:
    handle.write(text)
print(f"{target}: {flop.lstrip(chr(92))} behind {port} takes its D pin from {len(added)} added cells with the "
      f"{reset_port} reset held released")
