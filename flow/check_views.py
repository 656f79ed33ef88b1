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


def main():
    parser = argparse.ArgumentParser(
        description="Check that a block's hand-off views exist, are not empty and agree with the netlist's ports.")
    parser.add_argument("--design", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--file", action="append", default=[], help="another view, which must not be empty")
    parser.add_argument("--manifest", help="sha256 list of the views, checked line by line")
    args = parser.parse_args()

    faults = []
    views = [args.netlist, args.lef] + args.lib + args.file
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
          f"Liberty models, supplies {' '.join(sorted(supplies))}")


if __name__ == "__main__":
    main()
