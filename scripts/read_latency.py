#!/usr/bin/env python3
# Clean-read latency in register stages, through the partition and top netlists

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "scan_shift"))
import netlist  # noqa: E402
from netlist import CheckError  # noqa: E402

# The specification's limit, registered ports included
LIMIT = 7
PARTITIONS = 4
DATA_BITS = 256
# Data bit k sits at codeword position 18 + k (ECC document, codeword layout).
CHECK_BITS = 18
MAXIMUM_LEVELS = 24

# Data pins of the sequential cells. Clock, scan and asynchronous set and
# reset pins start no data path.
REGISTER_PINS = [
    (r"SDF[HL]x\w+_ASAP7_75t_\w+", ["D"]),
    (r"DFF[HL]Q\w*_ASAP7_75t_\w+", ["D"]),
    (r"DFFASRHQNx\w+_ASAP7_75t_\w+", ["D"]),
]
# A latch counts as transparent, so that it never adds a stage.
LATCH = r"D[HL]Lx\w+_ASAP7_75t_\w+"
CLOCK_ONLY = r"ICGx\w+_ASAP7_75t_\w+"
SRAM = "fakeram7_64x256"
SRAM_PINS = ["ce_in", "we_in", "addr_in", "wd_in"]


class Graph:
    def __init__(self, modules, functions):
        self.modules = modules
        self.functions = functions
        self.net_count = 0
        self.combinational = []
        self.registers = []
        self.kinds = {}

    def new_net(self):
        self.net_count += 1
        return self.net_count - 1

    def kind(self, cell_type):
        if cell_type in self.kinds:
            return self.kinds[cell_type]
        module = self.modules.get(cell_type)
        if module is not None and not module["attributes"].get("blackbox"):
            kind = ("module", None)
        elif cell_type == SRAM:
            kind = ("register", SRAM_PINS)
        elif re.fullmatch(LATCH, cell_type):
            kind = ("combinational", ["D"])
        elif re.fullmatch(CLOCK_ONLY, cell_type):
            kind = ("clock", None)
        else:
            kind = None
            for pattern, pins in REGISTER_PINS:
                if re.fullmatch(pattern, cell_type):
                    kind = ("register", pins)
            if kind is None:
                function = self.functions.get(cell_type)
                if function is None:
                    raise CheckError(f"no Liberty function for cell {cell_type}")
                inner = {cell["type"] for cell in function["cells"].values()}
                if any(re.search(r"DFF|DLATCH|_SR_", name) for name in inner):
                    raise CheckError(f"sequential cell {cell_type} has no rule")
                kind = ("combinational", None)
        self.kinds[cell_type] = kind
        return kind

    def flatten(self, module_name, port_nets):
        module = self.modules[module_name]
        local = dict(port_nets)

        def net(bit):
            if not isinstance(bit, int):
                return None
            if bit not in local:
                local[bit] = self.new_net()
            return local[bit]

        for cell in module["cells"].values():
            if not cell["connections"]:
                continue
            kind, pins = self.kind(cell["type"])
            if kind == "clock":
                continue
            if kind == "module":
                inner_ports = self.modules[cell["type"]]["ports"]
                inner_nets = {}
                for port, bits in cell["connections"].items():
                    for inner_bit, bit in zip(inner_ports[port]["bits"], bits):
                        outer = net(bit)
                        inner_nets[inner_bit] = outer if outer is not None else self.new_net()
                self.flatten(cell["type"], inner_nets)
                continue
            directions = cell["port_directions"]
            inputs = []
            outputs = []
            for port, bits in cell["connections"].items():
                nets = [net(bit) for bit in bits]
                nets = [item for item in nets if item is not None]
                if directions[port] == "output":
                    outputs += nets
                elif pins is None or port in pins:
                    inputs += nets
            if kind == "register":
                self.registers.append((inputs, outputs))
            else:
                self.combinational.append((inputs, outputs))
        return local

    def order(self):
        drivers = {}
        for index, (_, outputs) in enumerate(self.combinational):
            for item in outputs:
                drivers[item] = index
        waiting = [0] * len(self.combinational)
        followers = [[] for _ in self.combinational]
        for index, (inputs, _) in enumerate(self.combinational):
            for item in inputs:
                if item in drivers:
                    waiting[index] += 1
                    followers[drivers[item]].append(index)
        ready = [index for index, count in enumerate(waiting) if count == 0]
        ordered = []
        while ready:
            index = ready.pop()
            ordered.append(index)
            for follower in followers[index]:
                waiting[follower] -= 1
                if waiting[follower] == 0:
                    ready.append(follower)
        if len(ordered) != len(self.combinational):
            raise CheckError(f"{len(self.combinational) - len(ordered)} cells lie on combinational loops")
        return [self.combinational[index] for index in ordered]


# Fewest register stages from each source net to its target net
def stages(graph, sources, targets):
    # Each net carries a mask of the sources that reach it through at most
    # as many registers as the round's number.
    ordered = graph.order()
    reach = [0] * graph.net_count
    for index, source in enumerate(sources):
        reach[source] |= 1 << index
    found = [None] * len(sources)
    for level in range(MAXIMUM_LEVELS + 1):
        if level > 0:
            loads = []
            for inputs, outputs in graph.registers:
                mask = 0
                for item in inputs:
                    mask |= reach[item]
                if mask:
                    loads.append((outputs, mask))
            for outputs, mask in loads:
                for item in outputs:
                    reach[item] |= mask
        for inputs, outputs in ordered:
            mask = 0
            for item in inputs:
                mask |= reach[item]
            if mask:
                for item in outputs:
                    reach[item] |= mask
        for index, target in enumerate(targets):
            if found[index] is None and reach[target] >> index & 1:
                found[index] = level
        if all(value is not None for value in found):
            break
    return found


def measure(modules, functions, top, source_ports, target_port):
    graph = Graph(modules, functions)
    port_nets = {}
    for port in modules[top]["ports"].values():
        for bit in port["bits"]:
            if isinstance(bit, int):
                port_nets[bit] = graph.new_net()
    local = graph.flatten(top, port_nets)
    ports = modules[top]["ports"]
    sources = []
    targets = []
    labels = []
    for name in source_ports:
        for bit in range(DATA_BITS):
            sources.append(local[ports[name]["bits"][CHECK_BITS + bit]])
            targets.append(local[ports[target_port]["bits"][bit]])
            labels.append(f"{name}[{CHECK_BITS + bit}] to {target_port}[{bit}]")
    return stages(graph, sources, targets), labels


def main():
    parser = argparse.ArgumentParser(description="Clean-read latency of the final netlists in register stages")
    parser.add_argument("--partition", default=netlist.PARTITION_NETLIST)
    parser.add_argument("--top", default=netlist.TOP_NETLIST)
    parser.add_argument("--limit", type=int, default=LIMIT)
    parser.add_argument("--work", default="build/own-checks/read_latency")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    started = time.time()

    try:
        modules = netlist.read_design([os.path.abspath(arguments.partition), os.path.abspath(arguments.top)],
                                      "shale_ldc", work)
        functions = netlist.cell_functions(work)
        inside, _ = measure(modules, functions, "ldc_partition", ["mram_rdata"], "ret_data")
        found, labels = measure(modules, functions, "shale_ldc",
                                [f"mram{p}_rdata" for p in range(PARTITIONS)], "tp_rsp_data")
    except CheckError as error:
        print(f"READ LATENCY FAIL: could not run: {error}")
        return 1

    unreached = [label for label, value in zip(labels, found) if value is None]
    over = [(value, label) for label, value in zip(labels, found) if value is not None and value > arguments.limit]
    for label in unreached[:10]:
        print(f"no path within {MAXIMUM_LEVELS} stages: {label}")
    for value, label in sorted(over, reverse=True)[:10]:
        print(f"{value} stages: {label}")
    reached = [value for value in found if value is not None]
    inside_reached = [value for value in inside if value is not None]
    passed = not unreached and not over and len(reached) == len(labels)
    worst = max(reached) if reached else "none"
    best = min(reached) if reached else "none"
    inside_text = (f"{min(inside_reached)} to {max(inside_reached)}" if len(inside_reached) == len(inside)
                   else f"{len(inside) - len(inside_reached)} bits unreached")
    print(f"READ LATENCY {'PASS' if passed else 'FAIL'}: {best} to {worst} register stages from mram<p>_rdata "
          f"to tp_rsp_data over {len(labels)} data bits of {PARTITIONS} partitions (limit {arguments.limit}), "
          f"{len(over)} over, {len(unreached)} unreached; partition alone {inside_text} stages; "
          f"{time.time() - started:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
