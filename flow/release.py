import glob
import os
import re
import struct

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "parameter", "localparam", "tri", "logic"}


# LEF

def lef_macros(folder):
    """Every MACRO of the LEF files below folder: {name: {"class", "width", "height", "file"}}."""
    macros = {}
    for path in sorted(glob.glob(os.path.join(folder, "**", "*.lef"), recursive=True)):
        with open(path, errors="replace") as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            name, body = match.group(1), match.group(2)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            macros.setdefault(name, {
                "class": kind.group(1) if kind else "",
                "width": float(size.group(1)) if size else 0.0,
                "height": float(size.group(2)) if size else 0.0,
                "file": path,
            })
    return macros


def block_macros(folder):
    return {name: data for name, data in lef_macros(folder).items() if data["class"] == "BLOCK"}


# LIBERTY

def memory_shape(path):
    """Words, bits and port kind of a memory macro, from its Liberty view."""
    with open(path, errors="replace") as handle:
        text = handle.read()
    widths = {}
    for match in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{(.*?)\}", text, re.S):
        width = re.search(r"bit_width\s*:\s*(\d+)", match.group(2))
        if width:
            widths[match.group(1)] = int(width.group(1))
    buses = {}
    for match in re.finditer(r"bus\s*\(\s*(\w+)\s*\)\s*\{\s*bus_type\s*:\s*(\w+)", text):
        buses[match.group(1)] = widths.get(match.group(2), 0)
    addresses = [name for name in buses if "addr" in name]
    outputs = [name for name in buses if name.endswith("_out")]
    if not addresses or len(outputs) != 1:
        return None
    return {
        "words": 2 ** buses[addresses[0]],
        "bits": buses[outputs[0]],
        "ports": "1rw" if len(addresses) == 1 else "1r1w",
    }


def memory_shapes(folder):
    """Memory macros that the release offers: a BLOCK macro with both a LEF and a Liberty view."""
    shapes = {}
    for name, data in sorted(block_macros(folder).items()):
        liberty = os.path.join(folder, "lib", "NLDM", name + ".lib")
        if not os.path.exists(liberty):
            continue
        shape = memory_shape(liberty)
        if shape is None:
            continue
        shape.update(name=name, area=round(data["width"] * data["height"], 3),
                     width=data["width"], height=data["height"])
        shapes[name] = shape
    return shapes


# VERILOG NETLIST

def netlist_modules(paths):
    """{module: [(master, instance)]} of structural Verilog files."""
    modules = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
            name, body = match.group(1).lstrip("\\"), match.group(2)
            instances = []
            for statement in re.finditer(r"(?:^|;)\s*(\\\S+|\w+)\s*(#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*(\[[^\]]*\]\s*)?\(",
                                         body, re.S):
                master = statement.group(1).lstrip("\\")
                if master in KEYWORDS:
                    continue
                instances.append((master, statement.group(3).lstrip("\\")))
            modules[name] = instances
    return modules


# DEF

def def_components(path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    section = re.search(r"^\s*COMPONENTS\s+\d+\s*;(.*?)^\s*END\s+COMPONENTS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path} has no COMPONENTS section")
    return [(master, name) for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M)]


# GDSII

def gds_structures(path):
    """Names of the structures that the file defines, and the references from each."""
    defined = {}
    current = None
    reference = False
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HB", data[position:position + 3])
        if length < 4:
            raise ValueError(f"{path}: broken record at byte {position}")
        payload = data[position + 4:position + length]
        if record == 0x06:                              # STRNAME
            current = payload.rstrip(b"\0").decode("ascii", "replace")
            defined[current] = []
        elif record in (0x0A, 0x0B):                    # SREF, AREF
            reference = True
        elif record == 0x12 and reference:              # SNAME
            defined[current].append(payload.rstrip(b"\0").decode("ascii", "replace"))
            reference = False
        elif record == 0x04:                            # ENDLIB
            return defined
        position += length
    raise ValueError(f"{path}: no ENDLIB record")
