#!/usr/bin/env python3
"""Merge a partition's timing models written at several input slews.

write_timing_model gives each input pin one setup and one hold value, at
the slew that the pin had when the model was written. flow/tcl/abstract.tcl
writes the model once for each input slew, and this script keeps the first
model whole but turns each input's scalar constraints into tables indexed
by the pin's own transition (constrained_pin_transition), one point a
model, and gives those pins the last slew as their max_transition, so that
the top's repair and sign-off keep to the range the tables cover.

  view_tables.py OUTPUT SLEW=MODEL [SLEW=MODEL ...]

Slews in the models' time unit, in rising order. Fails on models whose
input constraints differ in pins or arcs, and on any constraint it cannot
read.
"""

import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)')
GROUP = re.compile(r'^\s*(bus|bundle|cell)\s*\(')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;')
SCALAR = re.compile(r'^(\s*)(rise|fall)_constraint\(scalar\)\s*\{\s*$')
VALUES = re.compile(r'^\s*values\("([-+0-9.eE]+)"\);\s*$')
TEMPLATE = "input_slew"


def fail(message):
    sys.exit(f"view_tables.py: {message}")


def walk(lines):
    """Each line with the pin, related pin and timing type it stands under"""
    pin = related = kind = None
    for number, line in enumerate(lines):
        if match := PIN.match(line):
            pin, related, kind = match.group(1), None, None
        elif GROUP.match(line):
            pin = related = kind = None
        elif match := RELATED.match(line):
            related = match.group(1)
        elif match := TYPE.match(line):
            kind = match.group(1)
        yield number, line, pin, related, kind


def constraints(lines):
    """(pin, related pin, timing type, rise or fall) -> value of every scalar constraint"""
    found = {}
    for number, line, pin, related, kind in walk(lines):
        if match := SCALAR.match(line):
            values = VALUES.match(lines[number + 1]) if number + 1 < len(lines) else None
            if pin is None or kind is None or values is None:
                fail(f"unreadable constraint at line {number + 1}")
            key = (pin, related, kind, match.group(2))
            if key in found:
                fail(f"constraint {key} twice")
            found[key] = float(values.group(1))
    return found


def main():
    if len(sys.argv) < 4:
        fail("usage: view_tables.py OUTPUT SLEW=MODEL SLEW=MODEL [...]")
    output = sys.argv[1]
    models = []
    for argument in sys.argv[2:]:
        slew, _, path = argument.partition("=")
        try:
            models.append((float(slew), open(path).read().split("\n")))
        except (ValueError, OSError) as error:
            fail(f"{argument}: {error}")
    slews = [slew for slew, _ in models]
    if slews != sorted(set(slews)):
        fail(f"slews not rising: {slews}")

    tables = [constraints(lines) for _, lines in models]
    if not tables[0]:
        fail("no input constraint in the first model")
    for slew, table in zip(slews[1:], tables[1:]):
        if table.keys() != tables[0].keys():
            fail(f"the model at {slew:g} has other constraints than the first")

    index = ", ".join(f"{slew:.5f}" for slew in slews)
    limit = f"{slews[-1]:g}"
    constrained = {key[0] for key in tables[0]}
    base = models[0][1]
    merged = []
    skip = False
    templates = 0
    for number, line, pin, related, kind in walk(base):
        if skip:
            skip = False
            continue
        if (match := SCALAR.match(line)) and pin in constrained:
            key = (pin, related, kind, match.group(2))
            indent = match.group(1)
            values = ", ".join(f"{table[key]:.5f}" for table in tables)
            merged.append(f"{indent}{match.group(2)}_constraint({TEMPLATE}) {{")
            merged.append(f'{indent}  index_1("{index}");')
            merged.append(f'{indent}  values("{values}");')
            skip = True
            continue
        merged.append(line)
        if re.match(r"^\s*direction\s*:\s*input\s*;", line) and pin in constrained:
            indent = re.match(r"^(\s*)", line).group(1)
            merged.append(f"{indent}max_transition : {limit};")
        if line.strip().startswith("lu_table_template(") and templates == 0:
            templates = number
    if not templates:
        fail("no lu_table_template in the first model")
    # the new template goes ahead of the first one
    at = merged.index(base[templates])
    merged[at:at] = [f"  lu_table_template({TEMPLATE}) {{",
                     "    variable_1 : constrained_pin_transition;",
                     f'    index_1("{index}");',
                     "  }"]
    with open(output, "w") as file:
        file.write("\n".join(merged))
    print(f"view_tables.py: {len(constrained)} input pins, {len(tables[0])} constraints "
          f"at {len(slews)} slews ({index}), max_transition {limit}")


main()
