#!/usr/bin/env python3
# Four-state reset simulation of the top netlist with its partitions

import argparse
import os
import re
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "scan_shift"))
import netlist  # noqa: E402
from netlist import CheckError  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the final netlists")
    parser.add_argument("--partition", default=netlist.PARTITION_NETLIST)
    parser.add_argument("--top", default=netlist.TOP_NETLIST)
    parser.add_argument("--work", default="build/own-checks/reset_xsim")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    netlists = [os.path.abspath(arguments.partition), os.path.abspath(arguments.top)]
    started = time.time()

    try:
        modules = netlist.read_design(netlists, "shale_ldc", work)
        sources = [os.path.join(HERE, "reset_xsim_tb.v")] + netlist.write_cell_models(modules, work) + netlists
        binary = os.path.join(work, "reset_xsim.vvp")
        netlist.run(["iverilog", "-g2005", "-s", "reset_xsim_tb", "-o", binary] + sources,
                    os.path.join(work, "build.log"), timeout=1200)
        log_path = os.path.join(work, "simulation.log")
        netlist.run(["vvp", "-n", binary], log_path, timeout=1200)
    except CheckError as error:
        print(f"RESET XSIM FAIL: could not run: {error}")
        return 1

    with open(log_path) as handle:
        text = handle.read()
    result = re.search(r"^XSIM checked (\d+)$", text, re.M)
    if not result:
        print(f"RESET XSIM FAIL: the simulation printed no result, see {log_path}")
        return 1
    checked = int(result.group(1))
    misses = re.findall(r"^XSIM (\S+) unknown in (\d+) cycles from (-?\d+)$", text, re.M)
    for name, count, first in misses:
        when = f"{-int(first)} cycles before" if int(first) < 0 else f"{first} cycles after"
        print(f"{name} unknown in {count} checked cycles, first {when} the release")
    unknown = sum(int(count) for _, count, _ in misses)
    passed = not misses and checked > 0
    figures = f"{checked} port samples in and after reset, {unknown} unknown"
    if misses:
        figures += f" ({', '.join(name for name, _, _ in misses)})"
    print(f"RESET XSIM {'PASS' if passed else 'FAIL'}: {figures}, {time.time() - started:.0f} s")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
