#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

from check_floorplan import Report, check_layers, check_pins, check_taps, read_def, read_lefs, read_settings
from check_scan_shift import read_chains
from check_utilisation import utilisation

CHECK = "check_routed"
# Masters that a chain may pass between two flops, and whether they invert.
PASSING = {"BUF": False, "HB": False, "INV": True, "CKINV": True}


# VIAS
def lef_vias(paths):
    metals = defaultdict(set)
    for path in paths:
        via = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["VIA"] and len(words) > 1:
                    via = words[1]
                elif via and words[:1] == ["LAYER"] and re.fullmatch(r"M\d+", words[1].rstrip(";")):
                    metals[via].add(words[1].rstrip(";"))
                elif via and words[:2] == ["END", via]:
                    via = None
    return metals


def scan_routing(path, metals):
    """Metals that the vias of each signal net touch, and the special nets with their use."""
    section = None
    net = None
    via_nets = defaultdict(set)
    special = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section == "VIAS":
                if words[0] == "-":
                    net = words[1]
                layers = re.findall(r"\+ LAYERS (\S+) \S+ (\S+)", line) + re.findall(r"\+ (?:RECT|POLYGON) ()(\S+)", line)
                metals[net].update(name for pair in layers for name in pair if re.fullmatch(r"M\d+", name))
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                for via in re.findall(r"\) (\w+)", line):
                    for layer in metals.get(via, ()):
                        via_nets[layer].add(net)
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1]
                    special[net] = None
                use = re.search(r"\+ USE (\w+)", line)
                if use and net:
                    special[net] = use.group(1)
    return via_nets, special


# NETLIST
def read_netlist(path):
    """Masters, pin nets and net loads of a flat gate netlist, with the nets that drive output ports."""
    with open(path) as handle:
        text = handle.read()
    masters = {}
    pin_net = {}
    loads = defaultdict(list)
    ports = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if statement.startswith("output"):
            bus = re.match(r"output\s+\[(\d+):(\d+)\]\s+(\w+)$", statement)
            if bus:
                low, high = sorted((int(bus.group(1)), int(bus.group(2))))
                ports.update({f"{bus.group(3)}[{bit}]": f"{bus.group(3)}[{bit}]" for bit in range(low, high + 1)})
            else:
                ports[statement.split()[-1]] = statement.split()[-1]
            continue
        if not statement or statement.startswith(("module", "input", "wire", "inout", "//")):
            continue
        assign = re.match(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)$", statement)
        if assign:
            ports[net_name(assign.group(2))] = net_name(assign.group(1))
            continue
        head = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not head:
            raise ValueError(f"{path}: cannot read '{statement[:80]}'")
        instance = head.group(2).lstrip("\\")
        masters[instance] = head.group(1)
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", head.group(3)):
            if net:
                pin_net[(instance, pin)] = net_name(net)
                loads[net_name(net)].append((instance, pin))
    return masters, pin_net, loads, ports


def net_name(text):
    return text.strip().lstrip("\\")


# CHECKS
def check_macros_kept(report, floorplan, routed, classes):
    def macros(design):
        dbu = design["dbu"]
        return {name: (component["x"] / dbu, component["y"] / dbu, component["orient"])
                for name, component in design["components"].items()
                if classes.get(component["master"], "").startswith("BLOCK")}

    planned = macros(floorplan)
    built = macros(routed)
    for name in sorted(set(planned) - set(built)):
        report.fail(f"macro {name} of the floorplan is missing")
    for name in sorted(set(built) - set(planned)):
        report.fail(f"macro {name} is not in the floorplan")
    moved = [name for name in sorted(set(planned) & set(built)) if planned[name] != built[name]]
    for name in moved[:5]:
        report.fail("macro {} is at {:.3f} {:.3f} {}, in the floorplan at {:.3f} {:.3f} {}".format(
            name, *built[name], *planned[name]))
    if len(moved) > 5:
        report.fail(f"{len(moved)} macros in all left their floorplan place or orientation")
    report.figure(f"{len(built)} macros, {len(built) - len(moved)} at their floorplan place and orientation")


def check_power(report, special, settings):
    top = int(settings["max_routing_layer"][1:])
    for use in ("POWER", "GROUND"):
        if use not in special.values():
            report.fail(f"no special net of use {use}")
    others = sorted(name for name, use in special.items() if use not in ("POWER", "GROUND"))
    if others:
        report.fail(f"special nets other than power and ground: {', '.join(others[:5])}")
    report.figure(f"special nets {', '.join(sorted(special)) or 'none'}, the only ones allowed above M{top}")


def check_chains(report, netlist, chains, settings):
    masters, pin_net, loads, ports = netlist
    prefix = settings["scan_master_prefix"]
    domains = {}
    tokens = settings["scan_domains"].replace("{", " { ").replace("}", " } ").split()
    position = 0
    while position < len(tokens):
        end = tokens.index("}", position + 2)
        for index in tokens[position + 2:end]:
            domains[int(index)] = tokens[position]
        position = end + 1
    if sorted(chains) != sorted(domains):
        report.fail(f"the chain list holds chains {sorted(chains)}, the settings {sorted(domains)}")

    def reach(net):
        """Scan inputs and scan outputs behind a net, through buffers and inverters, with the cells passed and
        the inversions among them."""
        found = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            current, cells, inversions = pending.pop()
            if current in seen or cells > 20:
                continue
            seen.add(current)
            if ports.get(current, "").startswith("scan_out["):
                found.append((ports[current], cells, inversions))
            for instance, pin in loads.get(current, ()):
                master = masters[instance]
                if pin == "SI":
                    found.append((instance, cells, inversions))
                    continue
                kind = next((word for word in PASSING if master.startswith(word)), None)
                if pin == "A" and kind and (instance, "Y") in pin_net:
                    pending.append((pin_net[(instance, "Y")], cells + 1, inversions + PASSING[kind]))
        return found

    links = 0
    buffered = 0
    broken = defaultdict(list)
    lengths = defaultdict(list)
    for index, (clock, flops) in sorted(chains.items()):
        if domains.get(index) != clock:
            report.fail(f"chain {index} is on {clock} in the list, on {domains.get(index)} in the settings")
        lengths[clock].append(len(flops))
        absent = [flop for flop in flops if flop not in masters]
        plain = [flop for flop in flops if flop in masters and not masters[flop].startswith(prefix)]
        if absent:
            report.fail(f"chain {index}: {len(absent)} listed flops are not in the netlist, such as {absent[0]}")
        if plain:
            report.fail(f"chain {index}: {len(plain)} listed flops are no scan flops, such as {plain[0]}")
        if absent or plain:
            continue
        stops = [f"scan_in[{index}]"] + flops + [f"scan_out[{index}]"]
        for before, after in zip(stops, stops[1:]):
            net = before if before.startswith("scan_in[") else pin_net.get((before, "QN"))
            found = reach(net) if net else []
            if [name for name, _, _ in found] != [after]:
                names = ", ".join(name for name, _, _ in found[:3]) or "nothing"
                broken[index].append(f"{before} reaches {names}, not {after}")
            elif found[0][2] % 2:
                broken[index].append(f"{before} reaches {after} through {found[0][2]} inverters")
            else:
                links += 1
                buffered += found[0][1] > 0
    for index, faults in sorted(broken.items()):
        for fault in faults[:3]:
            report.fail(f"chain {index}: {fault}")
        if len(faults) > 3:
            report.fail(f"chain {index}: {len(faults)} broken links in all")
    report.figure(f"chains: {len(chains) - len(broken)} of {len(chains)} connected from scan_in to scan_out, "
                  f"{links} links, {buffered} of them through buffers")
    report.figure("chain lengths: " + ", ".join(f"{clock} {'/'.join(map(str, counts))}"
                                                for clock, counts in lengths.items()))


def main():
    parser = argparse.ArgumentParser(description="Hold a routed layout to its floorplan, layers, taps and scan chains.")
    parser.add_argument("--settings", required=True, help="the flow's settings.tcl")
    parser.add_argument("--lef-dir", required=True, help="folder of the platform's LEF files")
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, judged by the floorplan check")
    parser.add_argument("--routed", required=True, help="DEF of the routed design")
    parser.add_argument("--netlist", required=True, help="netlist of the routed design")
    parser.add_argument("--chains", required=True, help="chain list written by scan stitching")
    args = parser.parse_args()

    def stop(message):
        print(f"{CHECK}: cannot run, {message}")
        sys.exit(2)

    for path in (args.settings, args.floorplan, args.routed, args.netlist, args.chains):
        if not os.path.isfile(path):
            stop(f"cannot read {path}")
    lefs = sorted(glob.glob(os.path.join(args.lef_dir, "*.lef")))
    if not lefs:
        stop(f"no LEF in {args.lef_dir}")

    report = Report()
    try:
        settings = read_settings(args.settings)
        sizes, directions, classes = read_lefs(lefs)
        floorplan = read_def(args.floorplan)
        routed = read_def(args.routed)
        unknown = sorted({component["master"] for component in routed["components"].values()
                          if component["master"] not in sizes})
        if unknown:
            stop(f"no LEF for {', '.join(unknown[:5])}")
        via_nets, special = scan_routing(args.routed, lef_vias(lefs))
        for layer, nets in via_nets.items():
            routed["wires"][layer].update(nets)
        netlist = read_netlist(args.netlist)
        chains = read_chains(args.chains)

        check_macros_kept(report, floorplan, routed, classes)
        check_pins(report, routed, settings)
        check_layers(report, routed, settings)
        check_power(report, special, settings)
        check_taps(report, routed, sizes, classes, settings)
        check_chains(report, netlist, chains, settings)
        start = utilisation(args.floorplan, sizes, classes)[0]
        finish = utilisation(args.routed, sizes, classes)[0]
    except (KeyError, ValueError, AttributeError, IndexError, OSError) as error:
        stop(f"cannot read the inputs ({type(error).__name__}: {error})")

    # REPORT
    # Utilisation is measured here and judged at the floorplan only.
    report.figure(f"utilisation {100 * finish:.1f}% routed, {100 * start:.1f}% at the floorplan (measured)")
    for line in report.figures:
        print(line)
    for line in report.failures:
        print(f"FAIL {line}")
    passed = not report.failures
    print(f"{CHECK}: {'pass' if passed else 'fail'}, {len(report.failures)} faults, routed utilisation "
          f"{100 * finish:.1f}% ({args.routed})")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
