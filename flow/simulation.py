import glob
import os
import re
import signal
import subprocess
import sys

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
VT_TAG = re.compile(r"_ASAP7_75t_(\w+)$")


class CannotRun(Exception):
    pass


def stop(check, message):
    """A check that cannot run fails with exit 2, never as a pass or a miss."""
    print(f"{check}: cannot run, {message}")
    sys.exit(2)


# NETLIST
def netlist_masters(path):
    if not os.path.isfile(path):
        raise CannotRun(f"no netlist at {path}")
    masters = set()
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", line)
            if match and match.group(1) not in KEYWORDS:
                masters.add(match.group(1))
    if not masters:
        raise CannotRun(f"{path} instantiates nothing")
    return masters


def module_names(paths):
    names = set()
    for path in paths:
        with open(path, errors="replace") as handle:
            names.update(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.M))
    return names


# CELL MODELS
# The kit ships RVT models only. Each threshold flavour that the netlist uses gets a copy with its own
# suffix, made below the work folder at every run.
def cell_models(platform, masters, work):
    sources = sorted(glob.glob(os.path.join(platform, "verilog", "stdcell", "asap7sc7p5t_*_RVT_*.v")))
    empty = os.path.join(platform, "verilog", "stdcell", "empty.v")
    if not sources or not os.path.isfile(empty):
        raise CannotRun(f"no standard-cell models below {platform}/verilog/stdcell")
    flavours = sorted({match.group(1) for match in map(VT_TAG.search, masters) if match})
    folder = os.path.join(work, "cells")
    os.makedirs(folder, exist_ok=True)
    files = []
    for flavour in flavours:
        for source in sources + [empty]:
            with open(source, errors="replace") as handle:
                text = handle.read()
            target = os.path.join(folder, f"{flavour}_{os.path.basename(source)}")
            with open(target, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            files.append(target)
    return files


def rtl_cell_models(platform, paths, work):
    """Kit models for the kit cells that RTL files instantiate, such as the clock gate; none if there are none."""
    cells = set()
    for path in paths:
        with open(path, errors="replace") as handle:
            cells.update(re.findall(r"\b(\w+_ASAP7_75t_[A-Z]+)\b", handle.read()))
    if not cells:
        return []
    if not platform:
        raise CannotRun(f"the RTL instantiates kit cells ({', '.join(sorted(cells))}) and needs --platform")
    return cell_models(platform, cells, work)


def design_files(netlist, platform, models, work):
    """Cell models, the netlist and the macro models, after a check that every master has a model."""
    masters = netlist_masters(netlist)
    macro_files = sorted(glob.glob(os.path.join(models, "*.sv")))
    files = cell_models(platform, masters, work)
    missing = sorted(masters - module_names(files + macro_files))
    if missing:
        raise CannotRun(f"no model for {len(missing)} masters, such as {', '.join(missing[:5])}")
    return files + [netlist] + macro_files


# RUN
def simulate(simulator, files, top, threads, plusargs, timeout, work, name, defines=()):
    """Runs one bench through the simulator hook and returns its output. Defines (NAME=VALUE) reach the hook
    in SIM_DEFINES, which is empty without them."""
    if not os.access(simulator, os.X_OK):
        raise CannotRun(f"no simulator hook at {simulator}")
    for path in files:
        if not os.path.isfile(path):
            raise CannotRun(f"no file {path}")
    file_list = os.path.join(work, f"{name}.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    log = os.path.join(work, f"{name}.log")
    command = [simulator, file_list, top, str(threads)] + plusargs
    environment = dict(os.environ, SIM_DEFINES=" ".join(defines))
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True,
                                   env=environment)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"the simulation passed its time-out of {timeout} s (log {log})")
    with open(log, errors="replace") as handle:
        text = handle.read()
    if status != 0:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise CannotRun(f"the simulator exited {status} (log {log}): {tail}")
    return text
