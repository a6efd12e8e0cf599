#!/usr/bin/env python3
# Scan shift through every chain of the partition and top netlists

import argparse
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
from netlist import CheckError  # noqa: E402

PARTITION_CHAINS = 4
TOP_CHAINS = 20
COMPARE_CYCLES = 512

# Inputs held high in shift mode. Every other input is held low, the control
# clock's enable too, so that its gate opens only through its test input.
SHIFT_INPUTS = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "ctrl_rst_n": 1}


class Design:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top
        self.loads = {}
        self.outputs = {}

    def module_loads(self, name):
        if name not in self.loads:
            loads = {}
            for cell_name, cell in self.modules[name]["cells"].items():
                if not cell["connections"]:
                    continue
                directions = self.directions(cell)
                for port, bits in cell["connections"].items():
                    if directions.get(port) != "input":
                        continue
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            loads.setdefault(bit, []).append((cell_name, port, index))
            self.loads[name] = loads
        return self.loads[name]

    def module_outputs(self, name):
        if name not in self.outputs:
            outputs = {}
            for port_name, port in self.modules[name]["ports"].items():
                if port["direction"] == "output":
                    for index, bit in enumerate(port["bits"]):
                        outputs.setdefault(bit, []).append((port_name, index))
            self.outputs[name] = outputs
        return self.outputs[name]

    def directions(self, cell):
        if "port_directions" in cell:
            return cell["port_directions"]
        module = self.modules.get(cell["type"])
        if module is None:
            raise CheckError(f"cell type {cell['type']} is unknown")
        return {port: value["direction"] for port, value in module["ports"].items()}

    def is_hierarchical(self, cell_type):
        module = self.modules.get(cell_type)
        return module is not None and not module["attributes"].get("blackbox")

    def scan_flops(self, module_name, path=()):
        flops = set()
        for cell_name, cell in self.modules[module_name]["cells"].items():
            if self.is_hierarchical(cell["type"]):
                flops |= self.scan_flops(cell["type"], path + (cell_name,))
            elif "SI" in cell["connections"]:
                flops.add(path + (cell_name,))
        return flops


def link_polarity(cell_type, pin):
    if re.match(r"(BUF|HB)\w*_ASAP7", cell_type):
        return 0
    if re.match(r"INV\w*_ASAP7", cell_type):
        return 1
    # Lockup latches pass the bit on within the same shift cycle.
    if re.match(r"D[HL]Lx\w*_ASAP7", cell_type) and pin == "D":
        return 0
    return None


def scan_endpoints(design, stack, bit, inversion):
    found = []
    pending = [(stack, bit, inversion)]
    seen = set()
    while pending:
        stack, bit, inversion = pending.pop()
        module_name = stack[-1][1]
        key = (tuple(entry[0] for entry in stack), bit)
        if key in seen:
            continue
        seen.add(key)
        module = design.modules[module_name]

        # Ports: up to the parent, or out of the top. Flops at the ports
        # drive their pins and the next scan input from one net.
        for port_name, index in design.module_outputs(module_name).get(bit, []):
            if len(stack) == 1:
                if port_name == "scan_out":
                    found.append(("port", (port_name, index), inversion, stack))
            else:
                instance = stack[-1][0]
                parent = design.modules[stack[-2][1]]
                parent_bit = parent["cells"][instance]["connections"][port_name][index]
                if isinstance(parent_bit, int):
                    pending.append((stack[:-1], parent_bit, inversion))

        # Loads: scan inputs, buffers and latches, and our own modules
        for cell_name, pin, index in design.module_loads(module_name).get(bit, []):
            cell = module["cells"][cell_name]
            if pin == "SI":
                found.append(("flop", cell_name, inversion, stack))
            elif design.is_hierarchical(cell["type"]):
                inner = design.modules[cell["type"]]["ports"][pin]["bits"][index]
                pending.append((stack + [(cell_name, cell["type"])], inner, inversion))
            else:
                polarity = link_polarity(cell["type"], pin)
                if polarity is None:
                    continue
                directions = design.directions(cell)
                outputs = [port for port, direction in directions.items() if direction == "output"]
                for output in outputs:
                    for out_bit in cell["connections"][output]:
                        if isinstance(out_bit, int):
                            pending.append((stack, out_bit, inversion ^ polarity))
    unique = []
    for entry in found:
        if entry not in unique:
            unique.append(entry)
    return unique


def trace_chains(design, chain_count):
    top = design.modules[design.top]
    chains = []
    visited = {}
    errors = []
    for chain in range(chain_count):
        stack = [(None, design.top)]
        bit = top["ports"]["scan_in"]["bits"][chain]
        inversion = 0
        length = 0
        last = "scan_in"
        while True:
            found = scan_endpoints(design, stack, bit, inversion)
            if len(found) != 1:
                targets = ", ".join(describe(entry) for entry in found) or "no scan input"
                errors.append(f"chain {chain} after {last} reaches {targets}")
                break
            kind, target, inversion, stack = found[0]
            if kind == "port":
                name, index = target
                if (name, index) != ("scan_out", chain):
                    errors.append(f"chain {chain} ends at {name}[{index}]")
                break
            path = tuple(entry[0] for entry in stack[1:]) + (target,)
            if path in visited:
                errors.append(f"chain {chain} reaches {'/'.join(path)} again, already on chain {visited[path]}")
                break
            visited[path] = chain
            length += 1
            last = "/".join(path)
            # ASAP7 scan flops have only QN, so every flop inverts.
            cell = design.modules[stack[-1][1]]["cells"][target]
            if "QN" not in cell["connections"]:
                errors.append(f"chain {chain} reaches {last}, which has no QN")
                break
            bit = cell["connections"]["QN"][0]
            inversion ^= 1
        chains.append((length, inversion))
    missing = design.scan_flops(design.top) - set(visited)
    if missing:
        example = "/".join(sorted(missing)[0])
        errors.append(f"{len(missing)} scan flops on no chain, for example {example}")
    return chains, len(visited), errors


def describe(entry):
    kind, target, _, stack = entry
    if kind == "port":
        return f"port {target[0]}[{target[1]}]"
    return "/".join([item[0] for item in stack[1:]] + [target])


def port_connections(module, level):
    connections = []
    for name, port in module["ports"].items():
        width = len(port["bits"])
        if name == "clk":
            connections.append(".clk(clk)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name}[{level.first + width - 1}:{level.first}])")
        elif port["direction"] == "output":
            connections.append(f".{name}()")
        elif SHIFT_INPUTS.get(name, 0):
            connections.append(f".{name}({{{width}{{1'b1}}}})")
        else:
            connections.append(f".{name}({width}'d0)")
    return ",\n".join("        " + text for text in connections)


def write_testbench(levels, path):
    chains = [chain for level in levels for chain in level.chains]
    cycles = max(length for length, _ in chains) + COMPARE_CYCLES
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        f"    localparam CHAINS = {len(chains)};",
        f"    localparam CYCLES = {cycles};",
        "    reg clk = 1'b0;",
        "    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};",
        "    wire [CHAINS-1:0] scan_out;",
        "    reg [CHAINS-1:0] sent [0:CYCLES-1];",
        "    integer length [0:CHAINS-1];",
        "    reg invert [0:CHAINS-1];",
        "    integer compared [0:CHAINS-1];",
        "    integer mismatches [0:CHAINS-1];",
        "    integer cycle;",
        "    integer chain;",
        "    reg [31:0] state;",
        "",
        "    always #5 clk = ~clk;",
    ]
    for level in levels:
        module = level.design.modules[level.design.top]
        lines += ["", f"    {level.design.top} {level.name}_dut (", port_connections(module, level), "    );"]
    lines += ["", "    initial begin"]
    for chain, (length, inversion) in enumerate(chains):
        lines.append(f"        length[{chain}] = {length};")
        lines.append(f"        invert[{chain}] = 1'b{inversion};")
    lines += [
        "        for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "            compared[chain] = 0;",
        "            mismatches[chain] = 0;",
        "        end",
        "        state = 32'h2545f491;",
        "        for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "            @(negedge clk);",
        "            for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "                if (cycle >= length[chain]) begin",
        "                    compared[chain] = compared[chain] + 1;",
        "                    if (scan_out[chain] !== (sent[cycle - length[chain]][chain] ^ invert[chain]))",
        "                        mismatches[chain] = mismatches[chain] + 1;",
        "                end",
        "            end",
        "",
        "            // xorshift32, one fresh bit a chain each cycle",
        "            state = state ^ (state << 13);",
        "            state = state ^ (state >> 17);",
        "            state = state ^ (state << 5);",
        "            scan_in = state[CHAINS-1:0];",
        "            sent[cycle] = scan_in;",
        "        end",
        "        for (chain = 0; chain < CHAINS; chain = chain + 1)",
        "            $display(\"SCAN chain %0d compared %0d mismatches %0d\", chain, compared[chain], mismatches[chain]);",
        "        $finish;",
        "    end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def simulate(sources, work):
    # The partition is built once as a hierarchical block and used by both
    # levels, which halves the build time of the top.
    config = os.path.join(work, "hierarchy.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\nhier_block -module \"ldc_partition\"\n")
    # A hierarchical build over an old one calls itself without end, so
    # every build starts from an empty folder.
    folder = os.path.join(work, "verilator")
    shutil.rmtree(folder, ignore_errors=True)
    netlist.run(["verilator", "--binary", "--timing", "--hierarchical", "-O1", "-j", "3",
                 "--top-module", "scan_shift_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--x-initial", "unique", "--Mdir", folder, "-o", "scan_shift_tb", config] + sources,
                os.path.join(work, "build.log"), timeout=900)
    log_path = os.path.join(work, "simulation.log")
    netlist.run([os.path.join(folder, "scan_shift_tb"), "+verilator+rand+reset+2"], log_path, timeout=600)
    with open(log_path) as handle:
        text = handle.read()
    return {int(chain): (int(compared), int(mismatches)) for chain, compared, mismatches
            in re.findall(r"^SCAN chain (\d+) compared (\d+) mismatches (\d+)$", text, re.M)}


class Level:
    def __init__(self, name, design, chain_count, first):
        self.name = name
        self.design = design
        self.chain_count = chain_count
        self.first = first
        self.chains = []
        self.flops = 0
        self.errors = []


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of the final netlists")
    parser.add_argument("--partition", default=netlist.PARTITION_NETLIST)
    parser.add_argument("--top", default=netlist.TOP_NETLIST)
    parser.add_argument("--work", default="build/own-checks/scan_shift")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    netlists = [os.path.abspath(arguments.partition), os.path.abspath(arguments.top)]
    started = time.time()

    try:
        modules = netlist.read_design(netlists, "shale_ldc", work)
        levels = [Level("partition", Design(modules, "ldc_partition"), PARTITION_CHAINS, 0),
                  Level("top", Design(modules, "shale_ldc"), TOP_CHAINS, PARTITION_CHAINS)]

        # Chains from the netlist
        for level in levels:
            level.chains, level.flops, level.errors = trace_chains(level.design, level.chain_count)
            for error in level.errors:
                print(f"{level.name}: {error}")
            for chain, (length, inversion) in enumerate(level.chains):
                print(f"{level.name} chain {chain}: {length} flops, "
                      f"{'inverting' if inversion else 'not inverting'}")
        faults = [level for level in levels if level.errors]
        if faults:
            summary = "; ".join(f"{level.name} {len(level.errors)} chain faults ({level.errors[0]})"
                                for level in faults)
            print(f"SCAN SHIFT FAIL: {summary}")
            return 1

        # Shift
        testbench = os.path.join(work, "scan_shift_tb.v")
        write_testbench(levels, testbench)
        results = simulate([testbench] + netlist.write_cell_models(modules, work) + netlists, work)
    except CheckError as error:
        print(f"SCAN SHIFT FAIL: could not run: {error}")
        return 1

    passed = True
    summaries = []
    for level in levels:
        indices = range(level.first, level.first + level.chain_count)
        missing = [index for index in indices if index not in results]
        compared = sum(results[index][0] for index in indices if index in results)
        failing = [f"{index - level.first} ({results[index][1]} of {results[index][0]} bits wrong)"
                   for index in indices if index in results and (results[index][1] or not results[index][0])]
        failing += [f"{index - level.first} (no result)" for index in missing]
        lengths = [length for length, _ in level.chains]
        inverting = sum(inversion for _, inversion in level.chains)
        text = (f"{level.name} {level.chain_count} chains of {min(lengths)} to {max(lengths)} flops "
                f"({inverting} inverting, {level.flops} flops), {compared} bits compared")
        if failing:
            passed = False
            text += f", wrong sequence on chains {', '.join(failing)}"
        summaries.append(text)
    summaries.append(f"{time.time() - started:.0f} s")
    print(f"SCAN SHIFT {'PASS' if passed else 'FAIL'}: " + "; ".join(summaries))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
