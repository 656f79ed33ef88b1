#!/usr/bin/env python3
import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys


def liberty_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)", line)
                if match:
                    cells.add(match.group(1))
    return cells


# Exit 5, as eqcheck does when it cannot run, so that no setup fault reads as a difference.
def fail(message):
    print(f"eqcheck: {message}", file=sys.stderr)
    sys.exit(5)


# The copy has the removed outputs as inner wires, and lacks the cells that no library holds and that have
# no pins; it returns how many of those were left out, by cell.
def copy_netlist(source, target, top, removed_ports, known_cells, gate_cell=None, gate_list=None):
    with open(source) as handle:
        text = handle.read()

    # GATES
    if gate_cell:
        text, lines = open_gates(text, gate_cell)
        with open(gate_list, "w") as handle:
            handle.write("gate macro macro_cell clock_pin clock enable_pins\n")
            handle.writelines(line + "\n" for line in lines)

    # PORTS
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        fail(f"{source} has no module {top}")
    ports = [name.strip() for name in header.group(1).split(",")]
    for name in removed_ports:
        if name not in ports:
            fail(f"{source} has no port {name} to take off")
    kept = [name for name in ports if name not in removed_ports]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for name in removed_ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;)", re.M)
        text, count = declaration.subn(r"\1wire\2", text)
        if count != 1:
            fail(f"{source} declares output {name} {count} times")

    # PHYSICAL CELLS
    # Taps, fillers and decaps have no library and no pins in the netlist; any other cell that no library
    # holds is left for eqcheck to refuse.
    dropped = {}

    def drop(match):
        cell = match.group(2)
        if cell in known_cells or cell in ("module", "input", "output", "inout", "wire", "assign"):
            return match.group(0)
        dropped[cell] = dropped.get(cell, 0) + 1
        return ""

    text = re.sub(r"^(\s*)([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\n", drop, text, flags=re.M)

    with open(target, "w") as handle:
        handle.write(text)
    return dropped


# A gate of this kind is taken out of the copy and its macro clock pin tied to the free clock, since eqcheck
# compares a macro clock pin as a plain signal and reads no clock gate before it as an enable. Each gate must
# have its test pin tied low and its enable on a pin of the macro that it clocks, so the macro's own enable
# pin, which the check compares, carries exactly the gate's enable. Returns one line for each gate.
def open_gates(text, cell):
    instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\n\s*\);\n", re.M | re.S)
    pin = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
    header = re.search(r"\bmodule\s+\w+\s*\((.*?)\)\s*;", text, re.S)
    ports = {name.strip() for name in header.group(1).split(",")}
    gates = []
    readers = {}
    tied_low = set()
    for match in instance.finditer(text, header.end()):
        kind, name, pins = match.group(1), match.group(2).strip(), dict(pin.findall(match.group(3)))
        if kind == cell:
            gates.append((match.span(), name, pins))
            continue
        if kind.startswith("TIELO"):
            tied_low.update(pins.values())
        for key, net in pins.items():
            readers.setdefault(net, []).append((kind, name, key, pins))
    if not gates:
        fail(f"the netlist has no {cell}")

    lines = []
    assigns = []
    for span, name, pins in gates:
        clock, enable, test, gated = (pins.get(key) for key in ("CLK", "ENA", "SE", "GCLK"))
        if clock not in ports:
            fail(f"{name}: clock {clock} is not an input of the top")
        if test not in tied_low:
            fail(f"{name}: test pin on {test}, not tied low")
        if len(readers.get(gated, [])) != 1:
            fail(f"{name}: gated clock {gated} reaches {len(readers.get(gated, []))} pins, not one macro clock pin")
        macro_cell, macro, clock_pin, macro_pins = readers[gated][0]
        enable_pins = [key for key, net in macro_pins.items() if net == enable]
        if not enable_pins:
            fail(f"{name}: enable {enable} is on no pin of {macro}")
        assigns.append(f"  assign {gated} = {clock};\n")
        lines.append(f"{name} {macro} {macro_cell} {clock_pin} {clock} {' '.join(enable_pins)}")

    for (first, last), _, _ in reversed(gates):
        text = text[:first] + text[last:]
    end = text.rindex("endmodule")
    return text[:end] + "".join(assigns) + text[end:], lines


def main():
    parser = argparse.ArgumentParser(description="Prove a netlist equal to the RTL with eqcheck.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="folder of gatesyn's synthesize -stages, a hint to the search")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--vt", nargs="+", required=True)
    parser.add_argument("--lanes", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--resets", nargs="+", required=True, help="active-low reset inputs")
    parser.add_argument("--reset-cycles", default="8")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--wall", default="3600", help="budget_wall_s")
    parser.add_argument("--constant", nargs="*", default=[], metavar="PORT=VALUE", help="inputs held in both designs")
    parser.add_argument("--remove-port", nargs="*", default=[], metavar="PORT",
                        help="outputs taken off the reference and the copy of the netlist")
    parser.add_argument("--clock-gates", choices=("as_cells", "as_enables"),
                        help="how eqcheck reads a library clock gate of the netlist that the reference lacks")
    parser.add_argument("--open-gates", metavar="CELL",
                        help="clock gates before macro clock pins, taken out of the copy with the clock tied through")
    parser.add_argument("--out", required=True)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    # eqcheck refuses paths through links and inputs in its working folder: it runs in the real folder, with
    # copies of its inputs one level below.
    out = os.path.realpath(args.out)
    if os.path.exists(out):
        shutil.rmtree(out)
    for folder in ("ref", "net"):
        os.makedirs(os.path.join(out, folder))
    if args.stages:
        shutil.copytree(args.stages, os.path.join(out, "stages"))
    constants = {}
    for item in args.constant:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not PORT=0 or PORT=1")
        constants[name] = value

    nldm = os.path.join(args.platform, "lib", "NLDM")
    cells = []
    for vt in args.vt:
        cells.append(os.path.join(nldm, f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"))
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            cells += sorted(glob.glob(os.path.join(nldm, f"asap7sc7p5t_{group}_{vt}_SS_nldm_2*.lib*")))
    macros = sorted(glob.glob(os.path.join(nldm, "fakeram*.lib")) + glob.glob(os.path.join(nldm, "fakeregfile*.lib")))
    libraries = [os.path.realpath(path) for path in cells + macros]

    # REFERENCE
    reference = [
        "gatesyn", "ref", "--top", args.top, "-G", f"LANES={args.lanes}", "-o", os.path.join(out, "ref", "ref.v"),
        "--findings", os.path.join(out, "ref", "findings.txt"), "--threads", args.threads,
    ]
    for name in args.remove_port:
        reference += ["--remove-port", name]
    for path in libraries:
        reference += ["--lib", path]
    reference += [os.path.abspath(path) for path in args.sources]
    with open(os.path.join(out, "ref.log"), "w") as log:
        if subprocess.run(reference, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"the reference was not written, see {out}/ref.log")
    with open(os.path.join(out, "ref", "findings.txt")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    loose = kinds & {"x", "undriven", "full_case", "parallel_case"}

    # NETLIST
    netlist = os.path.join(out, "net", os.path.basename(args.netlist))
    gate_list = os.path.join(out, "opened_gates.txt")
    dropped = copy_netlist(args.netlist, netlist, args.top, args.remove_port, liberty_cells(libraries),
                           args.open_gates, gate_list)
    if args.open_gates:
        with open(gate_list) as handle:
            count = sum(1 for line in handle) - 1
        print(f"eqcheck: {count} gates {args.open_gates} taken out, each clock tied through, see {gate_list}")
    if dropped:
        listing = ", ".join(f"{count} {cell}" for cell, count in sorted(dropped.items()))
        print(f"eqcheck: left out {sum(dropped.values())} cells with no library and no pins: {listing}")
    if args.remove_port:
        print(f"eqcheck: outputs taken off both designs: {' '.join(args.remove_port)}")

    # JOB
    job = os.path.join(out, "job.yaml")
    with open(job, "w") as handle:
        handle.write("input_paths:\n")
        handle.write("  - ['ref/ref.v', 'ref/ref.v.boxes']\n")
        handle.write(f"  - ['net/{os.path.basename(netlist)}', 'ref/ref.v.boxes']\n")
        handle.write(f"verilog_design1_top: '{args.top}'\n")
        handle.write(f"verilog_design2_top: '{args.top}'\n")
        handle.write(f"liberty_files: [{', '.join(repr(path) for path in libraries)}]\n")
        handle.write("mode: replace\n")
        handle.write(f"golden_x: {'dont_care' if loose else 'free'}\n")
        handle.write("coarse_cells: true\n")
        handle.write(f"clock: [{', '.join(args.clocks)}]\n")
        handle.write(f"reset: {{{', '.join(f'{name}: 0' for name in args.resets)}}}\n")
        handle.write(f"reset_cycles: {args.reset_cycles}\n")
        if constants:
            handle.write(f"constants: {{{', '.join(f'{name}: {value}' for name, value in constants.items())}}}\n")
        # Several clocks: glitches and crossings are left to the crossing check of sign-off.
        handle.write("control_rule: off\n")
        if args.clock_gates:
            handle.write(f"clock_gates: {args.clock_gates}\n")
        if args.stages:
            handle.write("hints: ['stages']\n")
        handle.write(f"budget_wall_s: {args.wall}\n")
        handle.write(f"threads: {args.threads}\n")
        handle.write("report_json: 'report.json'\n")
        handle.write("log_file: 'eqcheck.log'\n")

    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=out)
    if result.returncode != 0:
        print(f"eqcheck: exit {result.returncode} (0 is a proof, 1 a difference, 2 no answer), see {out}", file=sys.stderr)
        sys.exit(result.returncode)
    print(f"eqcheck: {args.netlist} is equal to the RTL")


if __name__ == "__main__":
    main()
