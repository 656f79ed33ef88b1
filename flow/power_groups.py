#!/usr/bin/env python3
import argparse
import collections
import gzip
import itertools
import json
import math
import os
import re
import statistics
import sys

GATE_CELL = "ICGx4_ASAP7_75t_SL"
CORE_CLOCK = "clk_core"
CLOCK_PORTS = ("clk_core", "clk_smp", "clk_reg")
CLOCK_SLEW_PS = 20.0  # reproduces the idle flops' power in sign-off within 1%
ASSUMED_MACRO_MW = {"fakeram_256x64": 1.2}
ASSUMED_SMALL_MACRO_MW = 0.6
MACRO_ENABLE = {"clk": "ce_in", "rclk": "ren_in", "wclk": "wen_in"}
MACRO_CLOCKS = {"fakeram": ("clk",), "fakeregfile": ("rclk", "wclk")}
KIT_CELL = re.compile(r"_ASAP7_75t_\w+$")
# A one-cycle offset between an enable and its gated edges moves one edge per workload window, which is
# under 1% of the core clock's edges for any window over 100 cycles, while a gate stuck open adds the
# enable's low fraction of them.
GATE_TOLERANCE = 0.01
LANE_UNITS = ("u_ibuf", "u_fft", "u_power", "u_corr")
SHARED_UNITS = ("u_reftab", "u_decide", "u_rptq", "u_regs", "u_bridge", "u_fifo", "u_sched")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC|ICG)")
BUFFER = re.compile(r"^(BUF|INV|CKINV|HB)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KINDS = ("macros", "flip-flops", "clock gates", "clock buffers and inverters", "other logic")
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class InputError(Exception):
    pass


def opener(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


# INPUTS

def read_instances(path):
    rows = []
    with opener(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != HEADER:
            raise InputError(f"{path}:1: header is not {' '.join(HEADER)}")
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER) or not fields[0] or not fields[1]:
                raise InputError(f"{path}:{line_number}: cannot parse '{line.strip()[:80]}'")
            where = f"{path}:{line_number}"
            internal, switching, leakage, total = (number(field, where) for field in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise InputError(f"{where}: total is not the sum of internal, switching and leakage")
            rows.append((fields[0], fields[1], internal, switching, leakage, total))
    if not rows:
        raise InputError(f"{path}: no instance")
    return rows


def read_activity(path):
    activity = {}
    applied = False
    with opener(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach {objects setter}"):
                applied = True
                break
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise InputError(f"{path}:{line_number}: cannot parse '{line[:80]}'")
            where = f"{path}:{line_number}"
            activity[match.group(1).replace("\\", "")] = (number(match.group(2), where), number(match.group(3), where))

    # The annotation block comes last, so a cut file ends without it.
    if not applied:
        raise InputError(f"{path}: the annotation block at the end is missing (file cut short?)")
    for port in CLOCK_PORTS:
        if port not in activity:
            raise InputError(f"{path}: no activity for the clock port {port}")
    return activity


def read_library_list(path):
    with opener(path) as handle:
        match = re.search(r"^set ::so::libs \[list (.*)\]$", handle.read(), re.M)
    if not match:
        raise InputError(f"{path}: no library list (set ::so::libs)")
    libraries = re.findall(r'"([^"]+)"', match.group(1))
    if not libraries:
        raise InputError(f"{path}: the library list is empty")
    return libraries


# LIBERTY

LIBERTY_TOKEN = re.compile(r"""\s*(?:
    (?P<open>[\w.]+)\s*\((?P<group>[^)]*)\)\s*\{
  | (?P<close>\})
  | (?P<name>[\w.]+)\s*:\s*(?P<value>"[^"]*"|[^;\n]*?)\s*;?[ \t]*(?=\n|\}|$)
  | (?P<complex>[\w.]+)\s*\((?P<arguments>[^)]*)\)\s*;?
)""", re.X)


def parse_group(text, where):
    root = {"kind": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        if not text[position:].strip():
            break
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise InputError(f"{where}: cannot parse Liberty near '{text[position:position + 60].strip()}'")
        position = match.end()
        if match.group("open"):
            group = {"kind": match.group("open"), "name": match.group("group").strip().strip('"'),
                     "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group("close"):
            if len(stack) == 1:
                raise InputError(f"{where}: unbalanced braces in Liberty")
            stack.pop()
        elif match.group("name"):
            stack[-1]["attributes"][match.group("name")] = match.group("value").strip().strip('"')
        else:
            stack[-1]["attributes"][match.group("complex")] = match.group("arguments").strip()
    if len(stack) != 1:
        raise InputError(f"{where}: unbalanced braces in Liberty")
    return root


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        with opener(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S).replace("\\\n", " ")
        capacitance = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
        time_unit = re.search(r'time_unit\s*:\s*"1(\w+)"', text)
        if not capacitance or not time_unit:
            raise InputError(f"{path}: no capacitive_load_unit or time_unit")
        scale = {"ff": 1e-15, "pf": 1e-12}.get(capacitance.group(2).lower())
        to_library_time = {"ps": 1.0, "ns": 1e-3}.get(time_unit.group(1).lower())
        if scale is None or to_library_time is None:
            raise InputError(f"{path}: unknown units {capacitance.group(0)}, {time_unit.group(0)}")
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            if match.group(1) not in wanted:
                continue
            depth = 0
            for brace in re.finditer(r"[{}]", text[match.end() - 1:]):
                depth += 1 if brace.group() == "{" else -1
                if depth == 0:
                    break
            body = text[match.end():match.end() - 1 + brace.start()]
            cell = parse_group(body, f"{path} cell {match.group(1)}")
            cell["energy_j"] = float(capacitance.group(1)) * scale
            cell["slew"] = CLOCK_SLEW_PS * to_library_time
            cells[match.group(1)] = cell
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise InputError(f"no Liberty cell for {', '.join(missing[:8])}")
    return cells


def outputs(cell):
    return {group["name"] for group in cell["groups"]
            if group["kind"] in ("pin", "bus") and group["attributes"].get("direction") == "output"}


def table_value(group, slew):
    values = [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", group["attributes"].get("values", ""))]
    if not values:
        raise InputError(f"power table {group['name']} has no values")
    if "index_1" not in group["attributes"] or len(values) == 1:
        return values[0]
    index = [float(value) for value in re.findall(r"-?[\d.]+", group["attributes"]["index_1"])]
    if len(index) != len(values):
        raise InputError(f"power table {group['name']} is not one-dimensional")
    if slew <= index[0]:
        return values[0]
    for low, high, first, second in zip(index, index[1:], values, values[1:]):
        if slew <= high:
            return first + (second - first) * (slew - low) / (high - low)
    return values[-1]


def clock_pin_energies(cell, pin):
    """(when, energy of a rise plus a fall in J) for each condition of a pin's own internal power."""
    groups = [group for group in cell["groups"] if group["kind"] == "pin" and group["name"] == pin]
    if not groups:
        raise InputError(f"cell {cell['name']} has no pin {pin}")
    energies = collections.defaultdict(float)
    for power in groups[0]["groups"]:
        if power["kind"] != "internal_power" or "related_pin" in power["attributes"]:
            continue
        when = power["attributes"].get("when", "1")
        for table in power["groups"]:
            if table["kind"] in ("rise_power", "fall_power"):
                energies[when] += table_value(table, cell["slew"]) * cell["energy_j"]
    if not energies:
        raise InputError(f"cell {cell['name']} pin {pin} has no internal power")
    return dict(energies)


CONDITIONS = {}


def probability(when, high):
    """Chance that a when condition holds, pins independent, high = {pin: fraction of time high}."""
    if when == "1":
        return 1.0
    if when not in CONDITIONS:
        pins = sorted(set(re.findall(r"[A-Za-z_]\w*", when)))
        code = compile(when.replace("!", " not ").replace("*", " and ").replace("+", " or "), when, "eval")
        states = [state for state in itertools.product((False, True), repeat=len(pins))
                  if eval(code, {"__builtins__": {}}, dict(zip(pins, state)))]
        CONDITIONS[when] = (pins, states)
    pins, states = CONDITIONS[when]
    for pin in pins:
        if pin not in high:
            raise InputError(f"no activity for pin {pin} of condition {when}")
    total = 0.0
    for state in states:
        weight = 1.0
        for pin, level in zip(pins, state):
            weight *= high[pin] if level else 1.0 - high[pin]
        total += weight
    return total


# ATTRIBUTION

def unit_of(instance):
    match = re.match(r"g_lane\[(\d+)\]\.u_lane\.(\w+)\.", instance)
    if match:
        return f"lane {match.group(1)} {match.group(2)}"
    match = re.match(r"(u_\w+)\.", instance)
    if match:
        return "u_rst (reset synchronisers)" if match.group(1).startswith("u_rst_") else match.group(1)
    return None


def read_netlist(path, directions):
    loads = collections.defaultdict(list)
    drivers = {}
    masters = {}
    with opener(path) as handle:
        text = handle.read()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        match = re.match(r"(\w+)\s+\\?(\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise InputError(f"{path}: cannot parse '{statement[:80]}'")
        master, instance, body = match.groups()
        if master.startswith("endmodule"):
            continue
        masters[instance] = master
        for connection in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", body):
            pin, expression = connection.groups()
            nets = [net.strip().lstrip("\\") for net in expression.strip().strip("{}").split(",")]
            for net in filter(None, nets):
                if pin in directions.get(master, ()):
                    drivers[net] = instance
                else:
                    loads[net].append(instance)
    if not masters:
        raise InputError(f"{path}: no instance")
    return masters, drivers, loads


def majority(seen):
    return max(seen.items(), key=lambda item: (item[1], item[0]))[0]


def attribute(units, clock_cells, masters, drivers, loads):
    """Give each unnamed cell the unit its output feeds, or the unit that drives it when it feeds none."""
    fanout = collections.defaultdict(set)
    fanin = collections.defaultdict(set)
    for net, driver in drivers.items():
        for load in loads.get(net, ()):
            fanout[driver].add(load)
            fanin[load].add(driver)
    open_cells = {instance for instance in masters if units.get(instance) is None}
    pending = {instance: sum(1 for load in fanout[instance] if load in open_cells) for instance in open_cells}
    ready = [instance for instance, count in pending.items() if count == 0]
    shared = "clock tree (shared)"
    while ready:
        instance = ready.pop()
        seen = collections.Counter(units[load] for load in fanout[instance] if units.get(load))
        if instance in clock_cells:
            units[instance] = next(iter(seen)) if len(seen) == 1 else (shared if seen else None)
        elif seen:
            units[instance] = majority(seen)
        for driver in fanin[instance]:
            if driver in pending:
                pending[driver] -= 1
                if pending[driver] == 0:
                    ready.append(driver)

    # Cells that feed only ports take their driver's unit.
    changed = True
    while changed:
        changed = False
        for instance in sorted(open_cells):
            if units.get(instance) is None and instance not in clock_cells:
                seen = collections.Counter(units[driver] for driver in fanin[instance] if units.get(driver))
                if seen:
                    units[instance] = majority(seen)
                    changed = True
    return units


# TABLES

def table(headers, rows, title=None):
    cells = [headers] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = []
    if title:
        lines += [title, "-" * len(title), ""]
    lines += [rule, "  ".join(cell.ljust(width) for cell, width in zip(headers, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return "\n".join(lines)


def mw(watts, places=2):
    return f"{watts * 1e3:.{places}f}"


def fraction(value):
    return f"{value:.3f}"


# GATE CHECK

def check_gates(instances, activity):
    """Lines of the report and the count of macro clock pins with more edges than their enable allows."""
    expected = {}
    kinds = collections.defaultdict(list)
    for instance, cell, *_ in instances:
        if KIT_CELL.search(cell):
            continue
        family = cell.split("_", 1)[0]
        if family not in MACRO_CLOCKS:
            raise InputError(f"instance {instance} is of {cell}, neither a kit cell nor a known macro")
        for clock in MACRO_CLOCKS[family]:
            expected[f"{instance}.{clock}"] = (instance, cell, clock)
    if not expected:
        raise InputError("no macro in the instances")

    found = {name for name in activity if name.rpartition(".")[2] in MACRO_ENABLE}
    missing = sorted(set(expected) - found)
    extra = sorted(found - set(expected))
    if missing or extra:
        raise InputError(f"{len(found)} macro clock pins in the activity against {len(expected)} expected from the "
                         f"instances, " + (f"missing {missing[0]}" if missing else f"unexpected {extra[0]}"))

    core_edges = activity[CORE_CLOCK][0] / 2
    if core_edges <= 0:
        raise InputError(f"{CORE_CLOCK} does not toggle")
    tolerance = GATE_TOLERANCE * core_edges
    for name, (instance, cell, clock) in sorted(expected.items()):
        enable = f"{instance}.{MACRO_ENABLE[clock]}"
        if enable not in activity:
            raise InputError(f"no activity for {enable}")
        rate, _ = activity[name]
        _, high = activity[enable]
        if rate < 0 or not 0 <= high <= 1:
            raise InputError(f"activity of {name} or {enable} is out of range")
        if (1 - high) * core_edges <= tolerance:
            raise InputError(f"{enable} is high {high:.6f} of the time, so a gate stuck open would pass")
        kinds[cell].append((instance, clock, rate / 2, core_edges * high))

    lines = []
    failed = 0
    for cell in sorted(kinds):
        pins = kinds[cell]
        over = [pin for pin in pins if pin[2] > pin[3] + tolerance]
        failed += len(over)
        worst = max(pins, key=lambda pin: pin[2] - pin[3])
        clocks = " and ".join(sorted({pin[1] for pin in pins}))
        lines.append(f"{cell}: {len(pins) - len(over)} of {len(pins)} {clocks} pins within their enabled edges, "
                     f"largest excess {(worst[2] - worst[3]) / 1e6:+.3f} M edges/s "
                     f"({short_macro(worst[0])} {worst[1]})")
        for instance, clock, edges, enabled in over:
            lines.append(f"  over: {instance}.{clock} {edges / 1e6:.3f} M edges/s, enabled {enabled / 1e6:.3f} M")
    total = len(expected)
    lines.append(f"gates: {'fail' if failed else 'pass'}, {failed if failed else total} of {total} macro clock pins "
                 + ("take more edges than their enable allows" if failed else "within their enabled edges")
                 + f" ({CORE_CLOCK} {core_edges / 1e6:.1f} M edges/s, tolerance {tolerance / 1e6:.2f} M edges/s)")
    return lines, failed


def short_macro(instance):
    return re.sub(r"\.u_macro$", "", re.sub(r"^g_lane\[(\d+)\]\.u_lane\.", r"lane \1 ", instance)).replace("u_bank", "").rstrip(".").replace("..", ".")


def main():
    parser = argparse.ArgumentParser(
        description="Break sign-off power down by kind, unit, macro and register group, with clock-gating savings.")
    parser.add_argument("--instances", required=True, help="sign-off power/instances.tsv")
    parser.add_argument("--activity", required=True, help="sign-off activity/activity.tcl")
    parser.add_argument("--power-script", help="sign-off power/power.tcl, for the libraries (default: next to --instances)")
    parser.add_argument("--report", help="sign-off report.json, to check the totals against")
    parser.add_argument("--netlist", help="routed netlist, to give unnamed cells a unit")
    parser.add_argument("--top", type=int, default=30, help="register groups to list")
    parser.add_argument("--out", help="reStructuredText file (default: standard output)")
    parser.add_argument("--check-gates", action="store_true",
                        help="only check that each macro clock pin takes no more edges than its enable allows")
    args = parser.parse_args()

    if args.check_gates:
        try:
            lines, failed = check_gates(read_instances(args.instances), read_activity(args.activity))
        except InputError as error:
            print(f"gates: fail, {error}")
            sys.exit(1)
        except OSError as error:
            print(f"gates: fail, cannot read {error}")
            sys.exit(1)
        print("\n".join(lines))
        sys.exit(1 if failed else 0)
    if not args.report:
        parser.error("--report is needed for the breakdown")

    try:
        instances = read_instances(args.instances)
        activity = read_activity(args.activity)
        libraries = read_library_list(args.power_script or os.path.join(os.path.dirname(args.instances), "power.tcl"))
        with opener(args.report) as handle:
            report = json.load(handle)
        wanted = {cell for _, cell, *_ in instances if not PHYSICAL.match(cell)} | {GATE_CELL}
        liberty = read_liberty(libraries, wanted)
        for name, cell in liberty.items():
            cell["name"] = name
        text = build(args, instances, activity, liberty, report)
    except InputError as error:
        sys.exit(f"power_groups: {error}")
    except (OSError, json.JSONDecodeError) as error:
        sys.exit(f"power_groups: cannot read {error}")

    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)


def build(args, instances, activity, liberty, report):
    def pin(instance, name):
        key = f"{instance}.{name}"
        if key not in activity:
            raise InputError(f"no activity for {key}")
        return activity[key]

    clock_rates = {activity[port][0]: port for port in CLOCK_PORTS}
    core_cycles = activity[CORE_CLOCK][0] / 2

    # KINDS
    kinds = {}
    units = {}
    clock_cells = set()
    for instance, cell, _, _, _, total in instances:
        if PHYSICAL.match(cell):
            if total:
                raise InputError(f"{args.instances}: {cell} {instance} draws power but has no logic")
            kinds[instance] = "physical"
        elif any(group["kind"] == "memory" for group in liberty[cell]["groups"]):
            kinds[instance] = "macros"
        elif cell.startswith("ICG"):
            kinds[instance] = "clock gates"
        elif SEQUENTIAL.match(cell):
            kinds[instance] = "flip-flops"
        elif BUFFER.match(cell) and f"{instance}.A" in activity and activity[f"{instance}.A"][0] in clock_rates:
            kinds[instance] = "clock buffers and inverters"
            clock_cells.add(instance)
        else:
            kinds[instance] = "other logic"
        units[instance] = unit_of(instance)
    directions = {cell: outputs(liberty[cell]) for cell in liberty}

    attributed = False
    if args.netlist:
        masters, drivers, loads = read_netlist(args.netlist, directions)
        powered = [instance for instance, _, _, _, _, total in instances if total > 0]
        absent = [instance for instance in powered if instance not in masters]
        if len(absent) > 0.01 * len(powered):
            raise InputError(f"{args.netlist}: {len(absent)} of {len(powered)} powered instances are missing, "
                             f"for example {absent[0]}")
        units = attribute(units, clock_cells, masters, drivers, loads)
        attributed = True

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    assumed = 0.0
    for instance, cell, internal, switching, leakage, total in instances:
        kind = kinds[instance]
        entry = sums[kind]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage
        entry[4] += total
        if kind == "macros":
            assumed += ASSUMED_MACRO_MW.get(cell, ASSUMED_SMALL_MACRO_MW) * 1e-3
        if kind != "physical":
            by_unit[units.get(instance) or "unattributed"][kind] += total
    # Release 1.0 has no clock gates; every other kind must be there.
    for kind in KINDS:
        if not sums[kind][0] and kind != "clock gates":
            raise InputError(f"{args.instances}: no instance of kind '{kind}'")
    liberty_total = sum(sums[kind][4] for kind in KINDS) + sums["physical"][4]
    design_total = liberty_total + assumed

    out = []
    rows = []
    for kind in KINDS:
        count, internal, switching, leakage, total = sums[kind]
        rows.append([kind, f"{count:,}", mw(internal), mw(switching), mw(leakage), mw(total),
                     f"{100 * total / design_total:.1f}%"])
    rows.append(["macros, assumed by sign-off", f"{sums['macros'][0]:,}", "", "", "", mw(assumed),
                 f"{100 * assumed / design_total:.1f}%"])
    rows.append(["all", f"{sum(sums[kind][0] for kind in KINDS):,}",
                 mw(sum(sums[kind][1] for kind in KINDS)), mw(sum(sums[kind][2] for kind in KINDS)),
                 mw(sum(sums[kind][3] for kind in KINDS)), mw(design_total), "100.0%"])
    out.append(table(["kind", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"], rows,
                     "Power by kind"))
    out.append(f"{sums['physical'][0]:,} fill, tap and decap cells draw {mw(sums['physical'][4], 3)} mW. "
               f"Clock buffers and inverters are those whose input toggles at a clock port's rate.\n")

    # CHECK AGAINST SIGN-OFF
    figures = report.get("figures", {})
    compare = [("power_mw", design_total), ("macro_power_mw", sums["macros"][4] + assumed),
               ("sequential_power_mw", sums["flip-flops"][4]),
               ("clock_power_mw", sums["clock buffers and inverters"][4]),
               ("combinational_power_mw", sums["other logic"][4] + sums["physical"][4])]
    rows = []
    for figure, ours in compare:
        if figure not in figures:
            raise InputError(f"{args.report}: no figure {figure}")
        theirs = figures[figure]
        if not isinstance(theirs, (int, float)):
            raise InputError(f"{args.report}: figure {figure} is not a number")
        rows.append([figure, f"{theirs:.2f}", mw(ours)])
        if figure == "power_mw" and abs(theirs - ours * 1e3) > 0.05:
            raise InputError(f"{args.report}: power_mw {theirs:.2f} against {ours * 1e3:.2f} here")
    out.append(table(["sign-off figure", "report.json mW", "this breakdown mW"], rows, "Against sign-off's figures"))

    # UNITS
    order = [f"lane {lane} {unit}" for lane in (0, 1) for unit in LANE_UNITS] + list(SHARED_UNITS)
    order += sorted(name for name in by_unit if name not in order and name not in ("unattributed",))
    order.append("unattributed")
    rows = []
    for lane in (0, 1):
        names = [f"lane {lane} {unit}" for unit in LANE_UNITS]
        rows.append([f"lane {lane}"] + [mw(sum(by_unit[name][kind] for name in names)) for kind in KINDS] +
                    [mw(sum(by_unit[name][kind] for name in names for kind in KINDS))])
    for name in order:
        if name not in by_unit and name != "unattributed":
            continue
        rows.append([name] + [mw(by_unit[name][kind]) for kind in KINDS] + [mw(sum(by_unit[name].values()))])
    out.append(table(["unit", "macros mW", "flip-flops mW", "clock gates mW", "clock mW", "other logic mW", "total mW"], rows,
                     "Liberty power by unit"))
    if attributed:
        out.append("Unnamed cells take the unit that most of their loads belong to, or their driver's if they "
                   "feed only ports. A clock buffer whose loads lie in more than one unit is shared.\n")
    else:
        out.append("Without the netlist, unnamed cells and the clock tree are unattributed.\n")

    # GATE
    gate = liberty[GATE_CELL]
    gate_energies = clock_pin_energies(gate, "CLK")
    gate_states = {"open": {"ENA": 1.0, "SE": 0.0, "GCLK": 0.0}, "closed": {"ENA": 0.0, "SE": 0.0, "GCLK": 0.0}}
    gate_cycle = {state: sum(energy for when, energy in gate_energies.items() if probability(when, levels) > 0.5)
                  for state, levels in gate_states.items()}
    gate_energy = max(gate_cycle.values())

    def gate_power(cycles):
        return gate_energy * cycles

    # MACROS
    rows = []
    macro_totals = [0.0, 0.0, 0.0, 0]
    for instance, cell, internal, switching, leakage, total in sorted(instances):
        if kinds[instance] != "macros":
            continue
        clocks = [name for name in MACRO_ENABLE
                  if any(group["kind"] == "pin" and group["name"] == name for group in liberty[cell]["groups"])]
        if not clocks:
            raise InputError(f"macro cell {cell} has no clock pin of {', '.join(MACRO_ENABLE)}")
        for clock in clocks:
            rate, _ = pin(instance, clock)
            enable = MACRO_ENABLE[clock]
            _, high = pin(instance, enable)
            energies = clock_pin_energies(liberty[cell], clock)
            clock_power = sum(energy / 2 * rate for energy in energies.values())
            saving = clock_power * (1 - high) - gate_power(rate / 2)
            rows.append([short_macro(instance), cell.replace("fake", ""), clock, enable, fraction(high),
                         mw(clock_power, 3), mw(total, 3) if clock == clocks[0] else "", mw(saving, 3)])
            macro_totals[0] += clock_power
            macro_totals[1] += saving
            macro_totals[3] += 1
        macro_totals[2] += total
    rows.append([f"all {macro_totals[3]} clock pins", "", "", "", "", mw(macro_totals[0]), mw(macro_totals[2]),
                 mw(macro_totals[1])])
    out.append(table(["macro", "cell", "clock", "enable", "high", "clock pin mW", "Liberty mW", "saving mW"], rows,
                     "Macros"))
    out.append("The enable's fraction of time high is read at the macro's own pin; the wrapper's enable register "
               "launches it on the core clock, so it equals the fraction of core cycles with an access. The saving "
               "is the clock pin's power times the fraction with the enable low, less one gate per clock pin.\n")

    # REGISTER GROUPS
    flop_cells = {cell for instance, cell, *_ in instances if kinds[instance] == "flip-flops"}
    flop_energies = {cell: clock_pin_energies(liberty[cell], "CLK") for cell in flop_cells}
    groups = collections.defaultdict(lambda: {"count": 0, "power": 0.0, "clock": 0.0, "changed": 0.0, "cycles": 0.0})
    idle = []
    core_flops = collections.defaultdict(list)
    for instance, cell, internal, switching, leakage, total in instances:
        if kinds[instance] != "flip-flops":
            continue
        rate, _ = pin(instance, "CLK")
        high = {name: pin(instance, name)[1]
                for name in {pin_name for when in flop_energies[cell] for pin_name in re.findall(r"[A-Za-z_]\w*", when)}
                if name != "1"}
        clock_power = sum(probability(when, high) * energy / 2 * rate for when, energy in flop_energies[cell].items())
        output = "QN" if f"{instance}.QN" in activity else "Q"
        toggles, _ = pin(instance, output)
        changed = toggles / (rate / 2) if rate else 0.0
        if rate == activity[CORE_CLOCK][0]:
            core_flops[cell].append(clock_power)
        if all(pin(instance, name)[0] == 0 for name in high):
            idle.append((clock_power, internal))

        name = re.sub(r"\$_\w+$", "", instance)
        path, _, register = name.rpartition(".")
        register = re.sub(r"\[.*$", "", register)
        unit = units.get(instance) or "unattributed"
        group = groups[(unit, f"{path}.{register}")]
        group["count"] += 1
        group["power"] += total
        group["clock"] += clock_power
        group["changed"] = max(group["changed"], changed)
        group["cycles"] = max(group["cycles"], rate / 2)
    if not groups:
        raise InputError(f"{args.instances}: no flip-flop")
    for group in groups.values():
        group["saving"] = group["clock"] * (1 - group["changed"]) - gate_power(group["cycles"])

    rows = []
    ranked = sorted(groups.items(), key=lambda item: -item[1]["power"])
    for (unit, name), group in ranked[:args.top]:
        local = re.sub(r"^(g_lane\[\d+\]\.u_lane\.)?u_\w+\.", "", name)
        rows.append([unit, local, group["count"], mw(group["power"], 3), mw(group["clock"], 3),
                     fraction(group["changed"]), mw(group["saving"], 3)])
    paying = [group for group in groups.values() if group["saving"] > 0]
    rows.append([f"all {len(groups)} groups", "", sum(group["count"] for group in groups.values()),
                 mw(sum(group["power"] for group in groups.values()), 3),
                 mw(sum(group["clock"] for group in groups.values()), 3), "",
                 mw(sum(group["saving"] for group in paying), 3) + f" ({len(paying)} groups)"])
    out.append(table(["unit", "register group", "flops", "power mW", "clock pins mW", "changed", "saving mW"], rows,
                     f"Register groups, the {min(args.top, len(ranked))} largest"))
    out.append("\"Changed\" is the largest fraction of clock cycles in which any one bit of the group changes "
               "value (Q or QN toggle rate over the clock's cycle rate). It is a lower bound of how often the "
               "group loads, because loads of an equal value and loads of different bits in different cycles "
               "do not add to it, so the saving (clock pins times one minus it, less one gate) is an upper "
               "bound. The last row sums only the groups that pay.\n")

    # BREAK-EVEN
    if not core_flops:
        raise InputError("no flip-flop on the core clock")
    typical_cell = max(core_flops, key=lambda cell: len(core_flops[cell]))
    flop_clock = statistics.median(core_flops[typical_cell])
    gate_core = gate_power(core_cycles)
    rows = [[f"{closed:.2f}", math.floor(gate_core / (flop_clock * closed)) + 1] for closed in (0.1, 0.25, 0.5, 0.75, 0.9)]
    out.append(table(["closed fraction", "smallest group that pays (flops)"], rows, "Gate break-even"))
    ratio = statistics.mean(estimate / internal for estimate, internal in idle if internal > 0) if idle else None
    out.append(f"One {GATE_CELL} takes {gate_cycle['open'] * 1e15:.3f} fJ per cycle on its clock pin while open "
               f"and {gate_cycle['closed'] * 1e15:.3f} fJ while closed (TT, {CLOCK_SLEW_PS:g} ps clock slew); the "
               f"larger gives {gate_core * 1e6:.3f} uW on {CORE_CLOCK}. The median {typical_cell} on {CORE_CLOCK} "
               f"takes {flop_clock * 1e6:.3f} uW on its clock pin. "
               + (f"For the {len(idle):,} flops whose data, scan and output pins never toggle, the clock-pin "
                  f"estimate is {ratio:.3f} of their internal power in sign-off.\n" if idle else
                  "No flop is idle, so the clock-pin estimate is not checked against sign-off.\n"))

    # SUMMARY
    register_saving = sum(group["saving"] for group in paying)
    rows = [["design in the workload", mw(design_total, 1)],
            [f"saving, {macro_totals[3]} macro clock pins gated by their enables", mw(macro_totals[1], 1)],
            ["after macro gating", mw(design_total - macro_totals[1], 1)],
            [f"saving, {len(paying)} register groups gated (upper bound)", mw(register_saving, 1)],
            ["after both", mw(design_total - macro_totals[1] - register_saving, 1)]]
    out.append(table(["figure", "mW"], rows, "Savings"))
    return "\n".join(out)


if __name__ == "__main__":
    main()
