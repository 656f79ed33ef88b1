#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict


# SETTINGS
def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            # A derivative's settings source the block's and then override some of them.
            included = re.match(r"source \[file dirname \[info script\]\]/(\S+)\s*$", line)
            if included:
                settings.update(read_settings(os.path.join(os.path.dirname(path), included.group(1))))
                continue
            match = re.match(r"\s*set\s+(\w+)\s+(.*)", line)
            if not match:
                continue
            text = match.group(2)
            if text.startswith("{"):
                depth = 0
                for position, character in enumerate(text):
                    depth += {"{": 1, "}": -1}.get(character, 0)
                    if depth == 0:
                        break
                value = text[1:position]
            else:
                value = text.split()[0]
            settings[match.group(1)] = value
    return settings


# LEF
def read_lefs(paths):
    sizes = {}
    directions = {}
    classes = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif macro and words[0] == "CLASS" and pin is None:
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    directions[macro][pin] = words[1]
                elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, directions, classes


# DEF
def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "wires": defaultdict(set)}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in re.findall(r"-?\d+", line)]
                    design["die"] = numbers[:4]
                elif words[0] == "ROW":
                    design["rows"].append({
                        "name": words[1], "x": float(words[3]), "y": float(words[4]),
                        "count": int(words[7]), "step": float(words[11])})
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text = statement.strip()
            statement = ""
            if section == "COMPONENTS":
                parse_component(design, text)
            elif section == "PINS":
                parse_pin(design, text)
            elif section == "NETS":
                parse_net(design, text)
    return design


def parse_component(design, text):
    match = re.match(r"- (\S+) (\S+)", text)
    placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
    component = {"master": match.group(2), "status": None}
    if placed:
        component.update(status=placed.group(1), x=float(placed.group(2)), y=float(placed.group(3)),
                         orient=placed.group(4))
    design["components"][match.group(1).replace("\\", "")] = component


def parse_pin(design, text):
    match = re.match(r"- (\S+) \+ NET (\S+)", text)
    if "+ SPECIAL" in text:
        return
    layer = re.search(r"\+ LAYER (\S+)", text)
    placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
    design["pins"][match.group(1)] = {
        "net": match.group(2).replace("\\", ""),
        "layer": layer.group(1) if layer else None,
        "x": float(placed.group(2)) if placed else None,
        "y": float(placed.group(3)) if placed else None}


def parse_net(design, text):
    match = re.match(r"- (\S+)", text)
    name = match.group(1).replace("\\", "")
    head = text.split("+")[0]
    connections = [(instance.replace("\\", ""), pin)
                   for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
    design["nets"][name] = connections
    for layer in re.findall(r"(?:ROUTED|NEW) (\S+)", text):
        design["wires"][layer].add(name)


# CHECKS
def stop(message):
    print(f"check_floorplan: {message}", file=sys.stderr)
    sys.exit(2)


class Report:
    def __init__(self):
        self.failures = []
        self.figures = []

    def fail(self, message):
        self.failures.append(message)

    def figure(self, message):
        self.figures.append(message)


def box(component, sizes, dbu):
    width, height = sizes[component["master"]]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"] / dbu, component["y"] / dbu,
            component["x"] / dbu + width, component["y"] / dbu + height)


def overlaps(first, second, margin=0.0005):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin
            and first[1] < second[3] - margin and second[1] < first[3] - margin)


def core_box(design):
    dbu = design["dbu"]
    rows = design["rows"]
    height = row_height(design)
    return (min(row["x"] for row in rows) / dbu, min(row["y"] for row in rows) / dbu,
            max(row["x"] + row["count"] * row["step"] for row in rows) / dbu,
            max(row["y"] for row in rows) / dbu + height)


def row_height(design):
    ys = sorted({row["y"] for row in design["rows"]})
    return min(b - a for a, b in zip(ys, ys[1:])) / design["dbu"]


def check_utilisation(report, design, sizes, classes, settings):
    dbu = design["dbu"]
    core = core_box(design)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        width, height = sizes[component["master"]]
        if classes.get(component["master"], "").startswith("BLOCK"):
            macro_area += width * height
        elif "WELLTAP" not in classes.get(component["master"], ""):
            cell_area += width * height
    utilisation = (cell_area + macro_area) / core_area
    target = float(settings["target_utilisation"])
    tolerance = float(settings["utilisation_tolerance"])
    report.figure(f"floorplan utilisation {100 * utilisation:.1f}% (cells {cell_area:.0f} um2, macros "
                  f"{macro_area:.0f} um2, core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um)")
    if abs(utilisation - target) > tolerance:
        report.fail(f"utilisation {100 * utilisation:.1f}% at the floorplan is not within "
                    f"{100 * tolerance:.1f} points of {100 * target:.0f}%")
    width = (design["die"][2] - design["die"][0]) / dbu
    height = (design["die"][3] - design["die"][1]) / dbu
    if not 1.3 <= width / height <= 1.7:
        report.fail(f"die {width:.1f} x {height:.1f} um is not near 1.5:1 with the long side east-west")


def check_macros(report, design, sizes, classes, settings):
    dbu = design["dbu"]
    core = core_box(design)
    halo = float(settings["macro_halo"])
    low = float(settings["min_channel_width"])
    high = float(settings["max_channel_width"]) + float(settings["min_pair_gap"])
    macros = {name: component for name, component in design["components"].items()
              if classes.get(component["master"], "").startswith("BLOCK")}
    boxes = {name: box(component, sizes, dbu) for name, component in macros.items()}
    report.figure(f"{len(macros)} macros")

    # Pins face west in R0 and MX, east in MY and R180.
    facing = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
    for name, component in sorted(macros.items()):
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            report.fail(f"macro {name} is not placed")
            continue
        if component["orient"] not in facing:
            report.fail(f"macro {name} has orientation {component['orient']}, not R0, MY, MX or R180")
            continue
        this = boxes[name]
        if this[0] < core[0] - 0.001 or this[1] < core[1] - 0.001 or this[2] > core[2] + 0.001 \
                or this[3] > core[3] + 0.001:
            report.fail(f"macro {name} leaves the core")
        for gap in (this[0] - core[0], core[2] - this[2], this[1] - core[1], core[3] - this[3]):
            if 0.05 < gap < halo + 1.0:
                report.fail(f"macro {name} stands {gap:.3f} um from the core edge, neither flush nor clear")
        partner = None
        for other, that in boxes.items():
            if other == name:
                continue
            if other > name and overlaps(this, that):
                report.fail(f"macros {name} and {other} overlap")
            if macros[other]["orient"] not in facing or min(this[3], that[3]) - max(this[1], that[1]) <= 0:
                continue
            if facing[component["orient"]] == "east" and facing[macros[other]["orient"]] == "west":
                channel = that[0] - this[2]
            elif facing[component["orient"]] == "west" and facing[macros[other]["orient"]] == "east":
                channel = this[0] - that[2]
            else:
                continue
            if low - 0.001 <= channel <= high + 0.001:
                partner = other
        if partner is None:
            report.fail(f"macro {name} faces no macro across a channel of {low} to {high} um")

    # Keep-outs: no cell but taps within the halo of a macro.
    grown = [(b[0] - halo + 0.001, b[1] - halo + 0.001, b[2] + halo - 0.001, b[3] + halo - 0.001)
             for b in boxes.values()]
    intruders = 0
    for name, component in design["components"].items():
        if name in macros or component["status"] is None or "WELLTAP" in classes.get(component["master"], ""):
            continue
        cell = box(component, sizes, dbu)
        if any(overlaps(cell, keep_out) for keep_out in grown):
            intruders += 1
            if intruders <= 5:
                report.fail(f"cell {name} lies within {halo} um of a macro")
    if intruders > 5:
        report.fail(f"{intruders} cells in all lie within the macro halos")


# Lane 0's samples are smp_data[0] to smp_data[63], lane 1's the rest.
PIN_GROUPS = [
    ("lane 0", r"smp_valid|clk_smp|rst_smp_n"),
    ("report", r"rpt_.*"),
    ("registers", r"reg_.*|clk_reg|rst_reg_n"),
    ("core clock", r"clk_core|rst_core_n"),
    ("scan", r"scan_.*"),
]


def pin_group(name):
    sample = re.fullmatch(r"smp_data\[(\d+)\]", name)
    if sample:
        return "lane 0" if int(sample.group(1)) < 64 else "lane 1"
    for group, pattern in PIN_GROUPS:
        if re.fullmatch(pattern, name):
            return group
    return None


# The bands are the logic between the outer macro rows and the centre row, whose macros are centred on
# the core's middle. Every row is as tall as the tallest macro. With two macro rows there is one band,
# and lane 0's samples take all of it.
def pin_spans(design, settings, ram):
    dbu = design["dbu"]
    x_low, _, x_high, _ = [value / dbu for value in design["die"]]
    middle_x = (x_low + x_high) / 2
    quarter = (x_high - x_low) / 4
    clock = float(settings["clock_pin_span"]) / 2
    spans = {}
    if ram is not None:
        core = core_box(design)
        middle_y = (core[1] + core[3]) / 2
        if settings.get("macro_rows", "3") == "2":
            spans["lane 0"] = ("west", core[1] + ram, core[3] - ram)
        else:
            spans["lane 0"] = ("west", middle_y + ram / 2, core[3] - ram)
            spans["lane 1"] = ("west", core[1] + ram, middle_y - ram / 2)
        spans["report"] = ("east", core[1] + ram, core[3] - ram)
    spans["registers"] = ("north", middle_x - quarter, middle_x + quarter)
    spans["core clock"] = ("south", middle_x - clock, middle_x + clock)
    spans["scan"] = ("south", x_low, x_high)
    return spans


# The routed check gives no LEF sizes, so it holds the sample and report pins to their edge alone. The
# placed layout is held to their bands.
def check_pins(report, design, settings, sizes=None, classes=None):
    dbu = design["dbu"]
    x_low, y_low, x_high, y_high = [value / dbu for value in design["die"]]
    ram = None
    if sizes is not None:
        heights = [sizes[component["master"]][1] for component in design["components"].values()
                   if classes.get(component["master"], "").startswith("BLOCK")]
        if not heights:
            report.fail("no macro gives the height of the pin bands")
            return
        ram = max(heights)
    spans = pin_spans(design, settings, ram)
    sides = {"lane 0": "west", "lane 1": "west", "report": "east"}
    layers = {"west": settings["pin_hor_layer"], "east": settings["pin_hor_layer"],
              "north": settings["pin_ver_layer"], "south": settings["pin_ver_layer"]}
    for name, pin in sorted(design["pins"].items()):
        group = pin_group(name)
        if group is None:
            report.fail(f"port {name} has no side in the floorplan")
            continue
        if pin["x"] is None:
            report.fail(f"port {name} is not placed")
            continue
        x = pin["x"] / dbu
        y = pin["y"] / dbu
        edges = {"west": abs(x - x_low), "east": abs(x_high - x), "south": abs(y - y_low),
                 "north": abs(y_high - y)}
        actual = min(edges, key=edges.get)
        wanted, low, high = spans.get(group, (sides.get(group), None, None))
        along = y if wanted in ("west", "east") else x
        if actual != wanted:
            report.fail(f"port {name} is on the {actual} edge, not the {wanted}")
        elif low is not None and not low - 0.0005 <= along <= high + 0.0005:
            report.fail(f"port {name} lies at {along:.3f} um on the {wanted} edge, outside its span "
                        f"({group}) of {low:.3f} to {high:.3f} um")
        if pin["layer"] != layers[actual]:
            report.fail(f"port {name} is on {pin['layer']}, not {layers[actual]}")
    report.figure(f"{len(design['pins'])} signal ports checked for side, span and layer")
    report.figure("pin spans: " + ", ".join(f"{group} {edge} {low:.3f}-{high:.3f} um"
                                            for group, (edge, low, high) in spans.items()))


def check_layers(report, design, settings):
    if settings.get("min_routing_layer") != "M2" or settings.get("max_routing_layer") != "M7":
        report.fail(f"signal layers are {settings.get('min_routing_layer')} to "
                    f"{settings.get('max_routing_layer')}, not M2 to M7")
    top = int(settings.get("max_routing_layer", "M0")[1:])
    for layer, nets in design["wires"].items():
        if layer.startswith("M") and int(layer[1:]) > top:
            report.fail(f"{len(nets)} signal nets are wired on {layer}")
    for name, pin in design["pins"].items():
        if pin["layer"] and pin["layer"].startswith("M") and int(pin["layer"][1:]) > top:
            report.fail(f"port {name} is on {pin['layer']}")


def check_taps(report, design, sizes, classes, settings):
    dbu = design["dbu"]
    macros = [box(component, sizes, dbu) for component in design["components"].values()
              if classes.get(component["master"], "").startswith("BLOCK") and component["status"]]
    taps = defaultdict(list)
    for component in design["components"].values():
        if "WELLTAP" in classes.get(component["master"], "") and component["status"]:
            taps[component["y"]].append(component["x"])
    halo = float(settings["macro_halo"])
    height = row_height(design)
    bare = 0
    channel_rows = 0
    channel_taps = 0
    for row in design["rows"]:
        start = row["x"]
        end = row["x"] + row["count"] * row["step"]
        count = sum(1 for x in taps[row["y"]] if start <= x < end)
        if count == 0:
            bare += 1
            if bare <= 5:
                report.fail(f"row {row['name']} has no tap")

        # A channel row piece ends at a macro's halo on both sides.
        y = row["y"] / dbu
        left = any(abs(m[2] + halo - start / dbu) < 0.3 and m[1] - halo <= y < m[3] + halo for m in macros)
        right = any(abs(m[0] - halo - end / dbu) < 0.3 and m[1] - halo <= y < m[3] + halo for m in macros)
        if left and right:
            channel_rows += 1
            channel_taps += count
    if bare > 5:
        report.fail(f"{bare} rows in all have no tap")
    report.figure(f"{len(design['rows'])} row pieces, {channel_rows} of them in channels with "
                  f"{channel_taps} taps, {bare} without a tap")
    if channel_rows == 0:
        report.fail("no row piece lies in a macro channel")


def clock_root(net, design, drivers, roots):
    """The clock port behind a net, through buffers, inverters and clock gates."""
    if net is None:
        return None
    if net not in roots:
        roots[net] = None
        root = design["port_of_net"].get(net)
        driver = drivers.get(net)
        if root is None and driver is not None:
            inputs = dict(design["inputs_of"][driver[0]])
            for pin in ("CLK", "A"):
                if pin in inputs:
                    root = clock_root(inputs[pin], design, drivers, roots)
                    break
        roots[net] = root
    return roots[net]


def check_scan(report, design, directions, settings):
    components = design["components"]
    prefix = settings["scan_master_prefix"]
    first_stage = settings["sync_first_stage"].split()
    domains = {}
    tokens = settings["scan_domains"].replace("{", " { ").replace("}", " } ").split()
    position = 0
    while position < len(tokens):
        clock = tokens[position]
        end = tokens.index("}", position + 2)
        for index in tokens[position + 2:end]:
            domains[int(index)] = clock
        position = end + 1

    # Net of each instance pin, and the driver of each net
    pin_net = {}
    drivers = {}
    design["inputs_of"] = defaultdict(list)
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
            master = components[instance]["master"] if instance in components else None
            direction = directions.get(master, {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = (instance, pin)
            elif direction == "INPUT":
                design["inputs_of"][instance].append((pin, net))
    loads = defaultdict(list)
    for (instance, pin), net in pin_net.items():
        if pin == "SI":
            loads[net].append(instance)
    port_of_net = {pin["net"]: name for name, pin in design["pins"].items()}
    design["port_of_net"] = port_of_net
    roots = {}

    flops = {name for name, component in components.items() if component["master"].startswith(prefix)}
    plain = [name for name, component in components.items()
             if component["master"].startswith("DFF")]
    for name in plain[:5]:
        report.fail(f"flop {name} ({components[name]['master']}) has no scan input")
    if len(plain) > 5:
        report.fail(f"{len(plain)} plain flops in all")

    # Repair may have put buffers or inverter pairs between two stages of a chain.
    def reach(net):
        found = []
        ports = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in port_of_net:
                ports.append(port_of_net[current])
            for instance, pin in design["nets"].get(current, []):
                master = components[instance]["master"] if instance in components else ""
                if pin == "SI":
                    found.append(instance)
                elif pin == "A" and master.startswith(("BUF", "INV", "CKINV", "HB")):
                    output = pin_net.get((instance, "Y"))
                    if output is not None:
                        pending.append(output)
        return found, ports

    stitched = set()
    lengths = defaultdict(list)
    for index, clock in sorted(domains.items()):
        start = f"scan_in[{index}]"
        if start not in design["pins"]:
            report.fail(f"port {start} is missing")
            continue
        net = design["pins"][start]["net"]
        chain = []
        while True:
            followers, ports = reach(net)
            if f"scan_out[{index}]" in ports and not followers:
                break
            if len(followers) != 1:
                report.fail(f"chain {index} breaks after {len(chain)} flops: net {net} feeds "
                            f"{len(followers)} scan inputs and no scan_out[{index}]")
                chain = None
                break
            flop = followers[0]
            if flop in stitched or flop in chain:
                report.fail(f"chain {index} meets {flop} a second time")
                chain = None
                break
            chain.append(flop)
            net = pin_net.get((flop, "QN"))
            if net is None:
                report.fail(f"chain {index} ends at {flop}, whose output is open")
                chain = None
                break
        if chain is None:
            continue
        if not chain:
            report.fail(f"chain {index} holds no flop")
            continue
        stitched.update(chain)
        lengths[clock].append(len(chain))
        wrong = [flop for flop in chain
                 if clock_root(pin_net.get((flop, "CLK")), design, drivers, roots) != clock]
        if wrong:
            report.fail(f"chain {index} on {clock} holds {len(wrong)} flops of other clocks, such as {wrong[0]}")
        leaf = re.sub(r"\$.*$", "", chain[-1].split(".")[-1])
        leaf = re.sub(r"(_reg)?(\[\d+\])*$", "", leaf)
        if leaf in first_stage:
            report.fail(f"chain {index} ends on the synchroniser first stage {chain[-1]}")
    missing = flops - stitched
    if missing:
        report.fail(f"{len(missing)} scan flops are on no chain, such as {sorted(missing)[0]}")
    for clock, counts in lengths.items():
        if max(counts) - min(counts) > 1:
            report.fail(f"chains on {clock} are unbalanced: {min(counts)} to {max(counts)} flops")
    report.figure("chains: " + ", ".join(f"{clock} {'/'.join(map(str, counts))}"
                                         for clock, counts in lengths.items()))

    # Scan enable reaches every scan flop through buffers only, with bounded fanout.
    fanout = int(settings["scan_enable_fanout"])
    widest = 0
    cut = 0
    depths = set()
    for flop in flops:
        net = pin_net.get((flop, "SE"))
        hops = 0
        while net is not None and port_of_net.get(net) != "scan_en" and hops < 10:
            widest = max(widest, sum(1 for _, pin in design["nets"][net] if pin in ("SE", "A")))
            driver = drivers.get(net)
            if driver is None or not components[driver[0]]["master"].startswith("BUF"):
                net = None
                break
            net = pin_net.get((driver[0], "A"))
            hops += 1
        if net is None or hops >= 10:
            cut += 1
        else:
            depths.add(hops)
    if cut:
        report.fail(f"scan_en does not reach {cut} scan flops through a tree of buffers")
    if widest > fanout:
        report.fail(f"a scan_en buffer drives {widest} loads, over {fanout}")
    report.figure(f"scan_en tree: {'/'.join(map(str, sorted(depths)))} levels of buffers, widest net {widest} loads")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets.")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    parser.add_argument("--lef-dir", required=True, help="folder of the platform's LEF files")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before the scan swap")
    parser.add_argument("--placed", required=True, help="DEF of the placed design")
    args = parser.parse_args()

    for path in (args.settings, args.floorplan, args.placed):
        if not os.path.isfile(path):
            stop(f"cannot read {path}")
    settings = read_settings(args.settings)
    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    if not lefs:
        stop(f"no LEF in {args.lef_dir}")
    sizes, directions, classes = read_lefs(lefs)

    report = Report()
    try:
        floorplan = read_def(args.floorplan)
        placed = read_def(args.placed)
        unknown = {c["master"] for c in list(floorplan["components"].values()) + list(placed["components"].values())
                   if c["master"] not in sizes}
        if unknown:
            stop(f"no LEF for {', '.join(sorted(unknown))}")
        check_utilisation(report, floorplan, sizes, classes, settings)
        check_macros(report, placed, sizes, classes, settings)
        check_pins(report, placed, settings, sizes, classes)
        check_layers(report, placed, settings)
        check_taps(report, placed, sizes, classes, settings)
        check_scan(report, placed, directions, settings)
    except (KeyError, ValueError, AttributeError, IndexError) as error:
        stop(f"cannot read the inputs ({type(error).__name__}: {error})")

    for line in report.figures:
        print(line)
    for line in report.failures:
        print(f"FAIL {line}")
    passed = not report.failures
    print(f"check_floorplan: {'pass' if passed else 'fail'}, {len(report.failures)} faults")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
