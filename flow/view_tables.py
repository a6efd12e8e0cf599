#!/usr/bin/env python3
"""Merge a partition's timing models written at several slews.

write_timing_model gives each input pin one setup and one hold value, at
the slew that the pin had when the model was written, and each output one
clock-to-output table, at the clock pin's slew of that moment.
flow/tcl/abstract.tcl writes the model once for each input slew, and once
more at a second clock slew. This script keeps the first model whole but
turns each input's scalar constraints into tables indexed by the pin's own
transition (constrained_pin_transition), one point a model, and gives
those pins the last slew as their max_transition, so that the top's repair
and sign-off keep to the range the tables cover.

With an offsets file, one line for each pin and clock slew that gives the
pin's name, the clock slew and the shifts of its setup and hold values, the
constraint tables gain the clock pin's transition (related_pin_transition)
as a first index, at the file's two clock slews, and each row is shifted by
the offsets at its clock slew. The clock model, written at the second of
those clock slews, then gives the clock-to-output tables their second row,
indexed by the clock pin's transition (input_net_transition).

  view_tables.py OUTPUT [--offsets FILE --clock-model MODEL] SLEW=MODEL [SLEW=MODEL ...]

Slews in the models' time unit, in rising order. Fails on models whose
input constraints or output arcs differ, on any table it cannot read, and
on a constrained pin without its offsets.
"""

import re
import sys

PIN = re.compile(r'^\s*pin\("([^"]+)"\)')
GROUP = re.compile(r'^\s*(bus|bundle|cell)\s*\(')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
RELATED = re.compile(r'^\s*related_pin\s*:\s*"([^"]+)"\s*;')
SCALAR = re.compile(r'^(\s*)(rise|fall)_constraint\(scalar\)\s*\{\s*$')
VALUES = re.compile(r'^\s*values\("([-+0-9.eE]+)"\);\s*$')
ARC = re.compile(r'^(\s*)(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\)\s*\{\s*$')
ARC_INDEX = re.compile(r'^\s*index_1\("([^"]+)"\);\s*$')
ARC_VALUES = re.compile(r'^\s*values\("([^"]+)"\);\s*$')
TEMPLATE = "input_slew"
CLOCK_TEMPLATE = "clock_and_input_slew"
CHECKS = ("setup_rising", "hold_rising")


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


def arcs(lines):
    """(pin, related pin, timing type, table) -> (template, index, values) of every clock-to-output table"""
    found = {}
    for number, line, pin, related, kind in walk(lines):
        if (match := ARC.match(line)) and kind in ("rising_edge", "falling_edge"):
            index = ARC_INDEX.match(lines[number + 1]) if number + 2 < len(lines) else None
            values = ARC_VALUES.match(lines[number + 2]) if index else None
            if pin is None or values is None:
                fail(f"unreadable output table at line {number + 1}")
            key = (pin, related, kind, match.group(2))
            if key in found:
                fail(f"output table {key} twice")
            found[key] = (match.group(3), index.group(1), values.group(1))
    return found


def table_head(indent, name, template, indexes, rows):
    """A table's lines up to its closing brace, which stays the model's own"""
    lines = [f"{indent}{name}({template}) {{"]
    lines += [f'{indent}  index_{number}("{index}");' for number, index in enumerate(indexes, 1)]
    lines.append(f'{indent}  values({", ".join(chr(34) + row + chr(34) for row in rows)});')
    return lines


def read_offsets(path):
    """pin -> {clock slew: {timing type: shift}}"""
    offsets = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.replace("{", "").replace("}", "").split()
        if len(fields) != 4:
            fail(f"{path} line {number}: expected a pin, a clock slew and two shifts")
        pin, clock, setup, hold = fields
        shifts = {}
        for kind, text in ((None, clock), ("setup_rising", setup), ("hold_rising", hold)):
            try:
                value = float(text) if text != "none" or kind is None else None
            except ValueError:
                fail(f"{path} line {number}: {text} is no number")
            if kind is None:
                clock = value
            elif value is not None:
                shifts[kind] = value
        if clock in offsets.get(pin, {}):
            fail(f"{path} line {number}: {pin} at clock slew {clock:g} twice")
        offsets.setdefault(pin, {})[clock] = shifts
    if not offsets:
        fail(f"{path}: no offsets")
    return offsets


def main():
    arguments = sys.argv[1:]
    offsets = clock_model = None
    while len(arguments) > 2 and arguments[1] in ("--offsets", "--clock-model"):
        if arguments[1] == "--offsets":
            offsets = read_offsets(arguments[2])
        else:
            try:
                clock_model = open(arguments[2]).read().split("\n")
            except OSError as error:
                fail(f"{arguments[2]}: {error}")
        del arguments[1:3]
    if len(arguments) < 3 or (offsets is None) != (clock_model is None):
        fail("usage: view_tables.py OUTPUT [--offsets FILE --clock-model MODEL] SLEW=MODEL SLEW=MODEL [...]")
    output = arguments[0]
    models = []
    for argument in arguments[1:]:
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

    # Shifts of each constraint, a row for each clock slew
    clocks = [0.0]
    shift = {key: [0.0] for key in tables[0]}
    if offsets is not None:
        clocks = sorted(next(iter(offsets.values())))
        if len(clocks) != 2:
            fail(f"offsets at {len(clocks)} clock slews, two expected")
        for key in tables[0]:
            pin, _, kind, _ = key
            if kind not in CHECKS or pin not in offsets:
                fail(f"no {kind} offset for {pin}")
            if sorted(offsets[pin]) != clocks:
                fail(f"{pin} has offsets at other clock slews than {clocks}")
            if any(kind not in offsets[pin][clock] for clock in clocks):
                fail(f"no {kind} offset for {pin}")
            shift[key] = [offsets[pin][clock][kind] for clock in clocks]

    # Clock-to-output tables at both clock slews
    outputs = {}
    if clock_model is not None:
        outputs = arcs(models[0][1])
        second = arcs(clock_model)
        if not outputs or second.keys() != outputs.keys():
            fail("the clock model has other output tables than the first model")
        for key, (template, index, _) in outputs.items():
            if second[key][:2] != (template, index):
                fail(f"output table {key} has another index in the clock model")

    index = ", ".join(f"{slew:.5f}" for slew in slews)
    clock_index = ", ".join(f"{clock:.5f}" for clock in clocks)
    limit = f"{slews[-1]:g}"
    constrained = {key[0] for key in tables[0]}
    base = models[0][1]
    merged = []
    skip = 0
    templates = 0
    output_templates = {}
    for number, line, pin, related, kind in walk(base):
        if skip:
            skip -= 1
            continue
        if (match := SCALAR.match(line)) and pin in constrained:
            key = (pin, related, kind, match.group(2))
            indent = match.group(1)
            rows = [", ".join(f"{table[key] + offset:.5f}" for table in tables) for offset in shift[key]]
            if offsets is None:
                merged += table_head(indent, f"{match.group(2)}_constraint", TEMPLATE, [index], rows)
            else:
                merged += table_head(indent, f"{match.group(2)}_constraint", CLOCK_TEMPLATE, [clock_index, index], rows)
            skip = 1
            continue
        if (match := ARC.match(line)) and (key := (pin, related, kind, match.group(2))) in outputs:
            indent = match.group(1)
            template, load_index, values = outputs[key]
            output_templates[template] = load_index
            merged += table_head(indent, match.group(2), f"clock_{template}", [clock_index, load_index],
                                 [values, second[key][2]])
            skip = 2
            continue
        merged.append(line)
        if re.match(r"^\s*direction\s*:\s*input\s*;", line) and pin in constrained:
            indent = re.match(r"^(\s*)", line).group(1)
            merged.append(f"{indent}max_transition : {limit};")
        if line.strip().startswith("lu_table_template(") and templates == 0:
            templates = number
    if not templates:
        fail("no lu_table_template in the first model")
    # the new templates go ahead of the first one
    added = [f"  lu_table_template({TEMPLATE}) {{",
             "    variable_1 : constrained_pin_transition;",
             f'    index_1("{index}");',
             "  }"]
    if offsets is not None:
        added = [f"  lu_table_template({CLOCK_TEMPLATE}) {{",
                 "    variable_1 : related_pin_transition;",
                 "    variable_2 : constrained_pin_transition;",
                 f'    index_1("{clock_index}");',
                 f'    index_2("{index}");',
                 "  }"]
    for template, load_index in sorted(output_templates.items()):
        added += [f"  lu_table_template(clock_{template}) {{",
                  "    variable_1 : input_net_transition;",
                  "    variable_2 : total_output_net_capacitance;",
                  f'    index_1("{clock_index}");',
                  f'    index_2("{load_index}");',
                  "  }"]
    at = merged.index(base[templates])
    merged[at:at] = added
    with open(output, "w") as file:
        file.write("\n".join(merged))
    print(f"view_tables.py: {len(constrained)} input pins, {len(tables[0])} constraints "
          f"at {len(slews)} slews ({index}), max_transition {limit}")
    if offsets is not None:
        for position, clock in enumerate(clocks):
            for kind in CHECKS:
                moved = [rows[position] for key, rows in shift.items() if key[2] == kind]
                print(f"view_tables.py: {kind} shifted {min(moved):.1f} to {max(moved):.1f} at a clock slew of {clock:g}")
        print(f"view_tables.py: {len(outputs)} clock-to-output tables at clock slews {clock_index}")


main()
