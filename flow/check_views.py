#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

DIRECTIONS = {"input": "input", "output": "output", "inout": "inout"}


def read(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def bits(name, high, low):
    if high is None:
        return [name]
    step = 1 if low >= high else -1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


# NETLIST

def netlist_ports(path, design):
    """{port bit: direction} of the module design."""
    text = re.sub(r"//[^\n]*", " ", read(path))
    module = re.search(rf"\bmodule\s+\\?{re.escape(design)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError(f"{path} has no module {design}")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s*(?:wire\s*)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                             module.group(1), re.M):
        high = int(match.group(2)) if match.group(2) else None
        low = int(match.group(3)) if match.group(3) else None
        for name in match.group(4).split(","):
            for bit in bits(name.strip().lstrip("\\"), high, low):
                ports[bit] = match.group(1)
    if not ports:
        raise ValueError(f"{path}: module {design} declares no port")
    return ports


# LEF

def lef_pins(path, design):
    """({signal pin: direction}, {supply pin: use}) of the MACRO design."""
    text = read(path)
    macro = re.search(rf"^[ \t]*MACRO[ \t]+{re.escape(design)}[ \t]*$(.*?)^[ \t]*END[ \t]+{re.escape(design)}[ \t]*$",
                      text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no MACRO {design}")
    signals = {}
    supplies = {}
    for match in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+(\S+)[ \t]*$", macro.group(1),
                             re.M | re.S):
        if match.group(3) != match.group(1):
            raise ValueError(f"{path}: PIN {match.group(1)} ends as {match.group(3)}")
        name = match.group(1).replace("\\", "")
        use = re.search(r"^\s*USE\s+(\w+)", match.group(2), re.M)
        use = use.group(1).upper() if use else "SIGNAL"
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", match.group(2), re.M)
        direction = direction.group(1).lower() if direction else ""
        if use in ("POWER", "GROUND"):
            supplies[name] = use
        else:
            signals[name] = DIRECTIONS.get(direction, direction)
    return signals, supplies


def lef_layout(path, design):
    """Outline, origin, {pin: {(layer, rect)}} and {layer: [rect]} of the obstructions, in microns."""
    text = read(path)
    macro = re.search(rf"^[ \t]*MACRO[ \t]+{re.escape(design)}[ \t]*$(.*?)^[ \t]*END[ \t]+{re.escape(design)}[ \t]*$",
                      text, re.M | re.S)
    if not macro:
        raise ValueError(f"{path} has no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError(f"{path}: MACRO {design} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    origin = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    pins = {}
    for match in re.finditer(r"^[ \t]*PIN[ \t]+(\S+)[ \t]*$(.*?)^[ \t]*END[ \t]+\1[ \t]*$", body, re.M | re.S):
        pins[match.group(1).replace("\\", "")] = set(shapes(match.group(2), origin))
    obstructions = {}
    for match in re.finditer(r"^[ \t]*OBS[ \t]*$(.*?)^[ \t]*END[ \t]*$", body, re.M | re.S):
        for layer, rect in shapes(match.group(1), origin):
            obstructions.setdefault(layer, []).append(rect)
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


def shapes(body, origin):
    """(layer, rect) of every RECT in a PORT or OBS body, moved by the macro's origin."""
    words = body.replace(";", " ; ").split()
    layer = None
    for index, word in enumerate(words):
        if word == "LAYER":
            layer = words[index + 1]
        elif word == "RECT":
            statement = words[index + 1:words.index(";", index)]
            values = [float(value) for value in statement[2 if statement[:1] == ["MASK"] else 0:]]
            if layer is None or len(values) != 4:
                raise ValueError(f"RECT not understood: {' '.join(statement)}")
            left, bottom, right, top = values
            yield layer, (min(left, right) + origin[0], min(bottom, top) + origin[1],
                          max(left, right) + origin[0], max(bottom, top) + origin[1])
        elif word == "POLYGON":
            raise ValueError(f"a POLYGON on {layer} is not compared")


# DEF

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
WIRE_LAYER = re.compile(rb"\s(?:ROUTED|NEW|FIXED|COVER|RECT|POLYGON) +([A-Za-z]\w*)")


def def_layout(path):
    """Outline, {pin: (use, {(layer, rect)})} and the layers of every wire, pin and special wire, in microns."""
    with open(path, "rb") as handle:
        text = handle.read()
    units = re.search(rb"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(rb"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not area:
        raise ValueError(f"{path} lacks UNITS or DIEAREA")
    scale = int(units.group(1))
    points = [(int(x), int(y)) for x, y in re.findall(rb"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) != 2:
        raise ValueError(f"{path}: the die is a polygon of {len(points)} points, which a LEF SIZE cannot hold")
    left, bottom = min(x for x, _ in points), min(y for _, y in points)
    outline = ((max(x for x, _ in points) - left) / scale, (max(y for _, y in points) - bottom) / scale)

    sections = {}
    for name in (b"PINS", b"NETS", b"SPECIALNETS"):
        start = text.find(b"\n%s " % name)
        end = text.find(b"\nEND %s" % name, start)
        if start < 0 or end < 0:
            raise ValueError(f"{path} has no {name.decode()} section")
        sections[name] = text[text.index(b";", start) + 1:end]

    pins = {}
    for statement in sections[b"PINS"].decode().split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not words or words[0] != "-":
            continue
        name = words[1].replace("\\", "")
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        placed = []
        ports = [[]]
        index = 2
        while index < len(words):
            word = words[index]
            if word == "PORT":
                ports.append([])
            elif word == "LAYER":
                layer = words[index + 1]
                start = words.index("(", index)
                x1, y1, x2, y2 = (int(words[start + offset]) for offset in (1, 2, 5, 6))
                ports[-1].append((layer, (x1, y1, x2, y2)))
                index = start + 7
                continue
            elif word in ("PLACED", "FIXED", "COVER"):
                placed.append((int(words[index + 2]), int(words[index + 3]), words[index + 5]))
                index += 6
                continue
            elif word in ("POLYGON", "VIA"):
                raise ValueError(f"{path}: pin {name} has a {word}, which is not compared")
            index += 1
        ports = [port for port in ports if port]
        if len(ports) != len(placed):
            raise ValueError(f"{path}: pin {name} has {len(ports)} shapes groups and {len(placed)} placements")
        found = set()
        for port, (x, y, orient) in zip(ports, placed):
            turn = ORIENTATIONS[orient]
            for layer, (x1, y1, x2, y2) in port:
                (ax, ay), (bx, by) = turn(x1, y1), turn(x2, y2)
                found.add((layer, ((min(ax, bx) + x - left) / scale, (min(ay, by) + y - bottom) / scale,
                                   (max(ax, bx) + x - left) / scale, (max(ay, by) + y - bottom) / scale)))
        pins[name] = (use, found)

    layers = {layer for _, shapes in pins.values() for layer, _ in shapes}
    for name in (b"NETS", b"SPECIALNETS"):
        layers |= {match.group(1).decode() for match in WIRE_LAYER.finditer(sections[name])}
    return outline, pins, layers


# LIBERTY

def liberty_pins(path, design):
    """{pin: direction} of the cell design, with buses given bit by bit."""
    text = re.sub(r"/\*.*?\*/", " ", read(path), flags=re.S)
    types = {}
    for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
        start = re.search(r"bit_from\s*:\s*(\d+)", match.group(2))
        end = re.search(r"bit_to\s*:\s*(\d+)", match.group(2))
        if start and end:
            types[match.group(1)] = (int(start.group(1)), int(end.group(1)))
    cell = re.search(rf"\bcell\s*\(\s*\"?{re.escape(design)}\"?\s*\)\s*\{{", text)
    if not cell:
        raise ValueError(f"{path} has no cell {design}")
    body = text[cell.end():]
    heads = list(re.finditer(r"(?<![\w])(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{", body))
    pins = {}
    buses = {}
    for index, head in enumerate(heads):
        end = heads[index + 1].start() if index + 1 < len(heads) else len(body)
        group = body[head.end():end]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", group)
        direction = direction.group(1) if direction else ""
        if head.group(1) == "bus":
            kind = re.search(r"\bbus_type\s*:\s*\"?(\w+)", group)
            if not kind or kind.group(1) not in types:
                raise ValueError(f"{path}: bus {head.group(2)} has no known bus_type")
            buses[head.group(2)] = (types[kind.group(1)], direction)
        else:
            pins[head.group(2)] = direction
    for name, ((start, end), direction) in buses.items():
        if not any(pin.startswith(name + "[") for pin in pins):
            for bit in bits(name, start, end):
                pins[bit] = direction
    return pins


def compare(kind, path, found, ports):
    faults = []
    missing = sorted(set(ports) - set(found))
    extra = sorted(set(found) - set(ports))
    if missing:
        faults.append(f"{kind} {path} lacks {len(missing)} of the netlist's ports: {' '.join(missing[:10])}")
    if extra:
        faults.append(f"{kind} {path} has {len(extra)} pins that the netlist lacks: {' '.join(extra[:10])}")
    turned = sorted(name for name in set(found) & set(ports) if found[name] != ports[name])
    if turned:
        faults.append(f"{kind} {path} gives {len(turned)} pins another direction than the netlist: "
                      f"{' '.join(turned[:10])}")
    return faults


# LEF AGAINST DEF

def edges(rect, outline):
    left, bottom, right, top = rect
    found = []
    for side, touches in (("west", left <= 0), ("east", right >= outline[0]), ("south", bottom <= 0),
                          ("north", top >= outline[1])):
        if touches:
            found.append(side)
    return "-".join(found) or "inside"


def covered(rects, outline):
    """Whether the rectangles cover the whole outline."""
    xs = sorted({0.0, outline[0]} | {value for rect in rects for value in (rect[0], rect[2])})
    for low, high in zip(xs, xs[1:]):
        if high <= 0 or low >= outline[0] or high - low < 1e-9:
            continue
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= low and rect[2] >= high)
        reach = 0.0
        for bottom, top in spans:
            if bottom > reach + 1e-6:
                break
            reach = max(reach, top)
        if reach < outline[1] - 1e-6:
            return False
    return True


def layer_order(name):
    number = re.search(r"(\d+)$", name)
    return (0 if name.upper().startswith("M") else 1, int(number.group(1)) if number else 0, name)


def compare_layout(lef_path, def_path, design):
    """Faults of the abstract against the routed block, and a line on what agrees."""
    lef_outline, lef_shapes, obstructions = lef_layout(lef_path, design)
    def_outline, def_pins, used = def_layout(def_path)
    faults = []
    if any(abs(lef - found) > 5e-4 for lef, found in zip(lef_outline, def_outline)):
        faults.append(f"LEF {lef_path} outline is {lef_outline[0]:g} x {lef_outline[1]:g} um, the DEF's "
                      f"{def_outline[0]:g} x {def_outline[1]:g} um")

    def key(shapes):
        return {(layer, tuple(round(value, 3) for value in rect)) for layer, rect in shapes}

    layers, sides, moved = [], [], []
    for name, (use, shapes) in sorted(def_pins.items()):
        if name not in lef_shapes:
            if use in ("POWER", "GROUND"):
                faults.append(f"LEF {lef_path} lacks the DEF's {use.lower()} pin {name}")
            continue
        lef = lef_shapes[name]
        def_layers = " ".join(sorted({layer for layer, _ in shapes}))
        lef_layers = " ".join(sorted({layer for layer, _ in lef}))
        def_sides = " ".join(sorted({edges(rect, def_outline) for _, rect in shapes}))
        lef_sides = " ".join(sorted({edges(rect, def_outline) for _, rect in lef}))
        if def_layers != lef_layers:
            layers.append(f"{name} on {def_layers} in the DEF, {lef_layers or 'no layer'} in the LEF")
        elif def_sides != lef_sides:
            sides.append(f"{name} on the {def_sides} edge in the DEF, the {lef_sides} edge in the LEF")
        elif key(shapes) != key(lef):
            moved.append(f"{name} ({len(shapes)} shapes in the DEF, {len(lef)} in the LEF)")
    for found, what in ((layers, "on another layer than in the DEF"), (sides, "on another edge than in the DEF"),
                        (moved, "with other shapes than in the DEF")):
        if found:
            count = f"{len(found)} pin" if len(found) == 1 else f"{len(found)} pins"
            faults.append(f"LEF {lef_path} has {count} {what}: {'; '.join(found[:5])}")

    ordered = sorted(used, key=layer_order)
    for layer in ordered:
        if layer not in obstructions:
            faults.append(f"LEF {lef_path} has no obstruction on {layer}, which the DEF uses")
        elif not covered(obstructions[layer], def_outline):
            faults.append(f"LEF {lef_path} leaves part of the outline open on {layer}, which the DEF uses")
    supplies = sorted(f"{name} on {' '.join(sorted({layer for layer, _ in shapes}))}"
                      for name, (use, shapes) in def_pins.items() if use in ("POWER", "GROUND"))
    summary = (f"the LEF matches the DEF's outline {def_outline[0]:g} x {def_outline[1]:g} um, the layers, edges and "
               f"shapes of its {len(def_pins)} pins ({', '.join(supplies)}), and blocks every layer that it uses "
               f"({' '.join(ordered)})")
    return faults, summary


# SDC

FILE_COMMANDS = re.compile(r"(?:^|[;\[{])\s*(source|read_\w+|open|exec|glob|load|package|file|socket|cd|interp|"
                           r"uplevel|eval|at_mean_arrival|mean_clock_arrival)\b")


def sdc_reads(path):
    """The commands by which an SDC reads a file or leans on a procedure it does not define."""
    found = []
    lines = read(path).splitlines()
    for number, line in enumerate(lines, 1):
        if line.lstrip().startswith("#"):
            continue
        code = re.sub(r";\s*#.*$", "", line)
        for match in FILE_COMMANDS.finditer(code):
            found.append(f"{match.group(1)} at line {number}")
        if re.search(r"\benv\(", code):
            found.append(f"env at line {number}")
    return found


def main():
    parser = argparse.ArgumentParser(
        description="Check that a block's hand-off views exist, are not empty, agree with the netlist's ports and "
                    "the routed layout, and that its constraints read no file.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--def", dest="def_file", help="routed block, which the LEF must match")
    parser.add_argument("--sdc", action="append", default=[], help="constraints, which must read no file")
    parser.add_argument("--file", action="append", default=[], help="another view, which must not be empty")
    parser.add_argument("--manifest", help="sha256 list of the views, checked line by line")
    args = parser.parse_args()

    faults = []
    views = [args.netlist, args.lef] + args.lib + args.sdc + args.file
    if args.def_file:
        views.append(args.def_file)
    for path in views:
        if not os.path.isfile(path):
            faults.append(f"{path} is missing")
        elif os.path.getsize(path) == 0:
            faults.append(f"{path} is empty")
    if faults:
        sys.exit(f"views: fail, {len(faults)} faults: {'; '.join(faults)}")

    try:
        ports = netlist_ports(args.netlist, args.design)
        signals, supplies = lef_pins(args.lef, args.design)
        faults += compare("LEF", args.lef, signals, ports)
        for use in ("POWER", "GROUND"):
            if use not in supplies.values():
                faults.append(f"LEF {args.lef} has no {use.lower()} pin")
        for path in args.lib:
            faults += compare("Liberty", path, liberty_pins(path, args.design), ports)
        layout = ""
        if args.def_file:
            found, layout = compare_layout(args.lef, args.def_file, args.design)
            faults += found
        for path in args.sdc:
            reads = sdc_reads(path)
            if reads:
                faults.append(f"SDC {path} reads a file or calls what it does not define: {', '.join(reads[:10])}")
    except (OSError, ValueError) as error:
        sys.exit(f"views: fail, cannot read {error}")

    if args.manifest:
        folder = os.path.dirname(args.manifest)
        listed = set()
        try:
            for line in read(args.manifest).splitlines():
                match = re.fullmatch(r"([0-9a-f]{64})  (\S+)", line)
                if not match:
                    faults.append(f"manifest line not understood: {line!r}")
                    continue
                listed.add(os.path.normpath(os.path.join(folder, match.group(2))))
                with open(os.path.join(folder, match.group(2)), "rb") as handle:
                    if hashlib.file_digest(handle, "sha256").hexdigest() != match.group(1):
                        faults.append(f"{match.group(2)} differs from its manifest line")
        except OSError as error:
            sys.exit(f"views: fail, cannot read {error.filename}")
        unlisted = sorted(path for path in views if os.path.normpath(path) not in listed)
        if unlisted:
            faults.append(f"the manifest leaves out {' '.join(unlisted)}")

    for fault in faults:
        print(f"views: {fault}")
    if faults:
        sys.exit(f"views: fail, {len(faults)} faults")
    print(f"views: pass, {len(views)} views, the netlist's {len(ports)} ports in the LEF and {len(args.lib)} "
          f"Liberty models, supplies {' '.join(sorted(supplies))}"
          + (f"; {layout}" if layout else "") + (f"; {len(args.sdc)} SDC files read no file" if args.sdc else ""))


if __name__ == "__main__":
    main()
