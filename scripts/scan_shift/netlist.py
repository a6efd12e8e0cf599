# Gate-level netlists and ASAP7 cell models for the netlist checks

import glob
import json
import os
import re
import signal
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
PARTITION_NETLIST = "build/flow/results/asap7/ldc_partition/base/6_final.v"
TOP_NETLIST = "build/flow/results/asap7/shale_ldc/base/6_final.v"
CLOCK_GATE_MODEL = os.path.join(ROOT, "tb", "models", "ICGx1_ASAP7_75t_R.v")
SRAM_MODEL = os.path.join(ROOT, "tb", "models", "fakeram7_64x256.v")


class CheckError(Exception):
    pass


def kit_libraries():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for flavour in ("LVT", "RVT", "SLVT"):
        libraries += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{flavour}_TT_nldm_2*.lib*")))
    sram = os.path.join(folder, "fakeram7_64x256.lib")
    if len(libraries) != 15 or not os.path.exists(sram):
        raise CheckError(f"ASAP7 Liberty files not found under {folder}")
    return libraries, sram


# A tool in its own process group, so that a time-out also ends its children
def run(command, log_path, timeout=None):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log_path}")
    if status != 0:
        raise CheckError(f"{command[0]} exited with {status}, see {log_path}")


def yosys(script, work, name):
    script_path = os.path.join(work, name + ".ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    run(["yosys", "-q", "-s", script_path], os.path.join(work, name + ".log"))


def require(paths):
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"netlist {path} not found")


# Netlists as yosys JSON, with the kit's cells as black boxes
def read_design(netlists, top, work):
    require(netlists)
    libraries, sram = kit_libraries()
    lines = [f"read_liberty -lib {path}" for path in libraries + [sram]]
    lines += [f"read_verilog {path}" for path in netlists]
    lines += [f"hierarchy -top {top}", f"write_json {work}/{top}.json"]
    yosys("\n".join(lines) + "\n", work, f"{top}_read")
    with open(os.path.join(work, f"{top}.json")) as handle:
        return json.load(handle)["modules"]


# Cell functions from Liberty, as yosys JSON
def cell_functions(work):
    libraries, _ = kit_libraries()
    lines = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    lines += [f"write_json {work}/cells.json"]
    yosys("\n".join(lines) + "\n", work, "cells_json")
    with open(os.path.join(work, "cells.json")) as handle:
        return json.load(handle)["modules"]


# Verilog models of the cells that the design uses
# Liberty gives the logic cells. yosys leaves out the clock-gating cells, so
# they take our own model, renamed for each drive and threshold voltage.
# Physical cells (taps, fill) get empty modules, and only while none of
# their instances has a connection.
def write_cell_models(design, work):
    libraries, _ = kit_libraries()
    lines = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    lines += [f"write_verilog -noattr {work}/cells.v"]
    yosys("\n".join(lines) + "\n", work, "cells_verilog")
    with open(os.path.join(work, "cells.v")) as handle:
        modelled = set(re.findall(r"^module (\S+)\(", handle.read(), re.M))
    modelled.add("fakeram7_64x256")

    with open(CLOCK_GATE_MODEL) as handle:
        gate_text = handle.read()
    extra = []
    used = {}
    for module in design.values():
        if module["attributes"].get("blackbox"):
            continue
        for cell in module["cells"].values():
            used.setdefault(cell["type"], []).append(bool(cell["connections"]))
    for cell_type, connected in sorted(used.items()):
        own_module = cell_type in design and not design[cell_type]["attributes"].get("blackbox")
        if cell_type in modelled or own_module:
            continue
        if re.fullmatch(r"ICGx\w+_ASAP7_75t_\w+", cell_type):
            extra.append(gate_text.replace("ICGx1_ASAP7_75t_R", cell_type))
        elif not any(connected):
            extra.append(f"module {cell_type}();\nendmodule\n")
        else:
            raise CheckError(f"no simulation model for cell {cell_type}")
    extra_path = os.path.join(work, "cells_extra.v")
    with open(extra_path, "w") as handle:
        handle.write("\n".join(extra))
    return [os.path.join(work, "cells.v"), extra_path, SRAM_MODEL]

