#!/usr/bin/env python3
"""Content stamps for the flow's stages.

ORFS decides what to rebuild by file dates, and does not see our hook
scripts at all. A fresh checkout onto a kept build folder makes every
source newer than every result, while a changed hook leaves the stage
that runs it untouched. This script puts content first:

  stage_stamp.py sync LEVEL     before ORFS runs: stages whose inputs hash
                                as they did when they were built are made
                                newer than every source, in their order;
                                the first stage whose inputs changed, and
                                every stage after it, lose their results
  stage_stamp.py record LEVEL   after ORFS ran: the hash of each built
                                stage's inputs is stored

A stage's inputs are those of every stage before it plus its own: the
level's RTL, constraints and configuration (and, at the top, the
partition's views) for synthesis, and for later stages the hook scripts
that the configuration names for them, with the scripts that those
source or run. The top's finishing stage also reads the partition's GDS.

A level without stamps (a build made before this script) is left to the
dates. Fails on a source that cannot be read; a built input that does
not exist yet is hashed as missing.

What flow.mk gives ORFS on its command line (thread count, cells left
out, extra variables) comes in FLOW_STAMP_KEY and counts as an input of
synthesis; flow.mk's own text does not, so that a new target there
keeps the build.

The top's repair stage, and the partition's repairs on its routed
database and its views, run outside ORFS's stages, in sessions of their
own. Each is stamped as a step:

  stage_stamp.py step-check STEP DATABASE OUTPUT... -- SCRIPT...
                                exit 0 if STEP's outputs exist and its
                                inputs hash as they did when it was built
  stage_stamp.py step-record STEP DATABASE OUTPUT... -- SCRIPT...
                                after the step ran: its hash is stored

A step's inputs are the content of the database it starts from (so that
a step before it that was redone, and came out otherwise, counts as a
change), its scripts with those they source, the partition's views (for
the top's steps, those not named partition_*), FLOW_STAMP_KEY, and the
repair options read from the environment (STEP_OPTIONS).
"""

import hashlib
import json
import os
import re
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
FLOW_BUILD = os.environ.get("FLOW_BUILD", os.path.join(ROOT, "build", "flow"))
PARTITION_VIEWS = os.environ.get("PARTITION_VIEWS", os.path.join(FLOW_BUILD, "views", "ldc_partition"))

STAGES = ["synth", "floorplan", "place", "cts", "grt", "route", "finish"]

# ORFS variables that name a hook script, by the stage that runs it
HOOKS = {
    "floorplan": ["FOOTPRINT_TCL", "MACRO_PLACEMENT_TCL", "PDN_TCL", "POST_FLOORPLAN_TCL"],
    "place": ["PRE_GLOBAL_PLACE_TCL", "POST_GLOBAL_PLACE_TCL", "POST_DETAIL_PLACE_TCL"],
    "cts": ["PRE_CTS_TCL", "POST_CTS_TCL"],
    "grt": ["PRE_GLOBAL_ROUTE_TCL"],
    "route": ["PRE_DETAIL_ROUTE_TCL", "POST_DETAIL_ROUTE_TCL"],
    "finish": ["PRE_FINAL_REPORT_TCL"],
}

# Result files by stage: ORFS's numbered prefixes, and the few unnumbered
# files it writes
PREFIXES = [("synth", "1_"), ("floorplan", "2_"), ("place", "3_"), ("cts", "4_"),
            ("grt", "5_1_"), ("route", "5_"), ("finish", "6_")]
UNNUMBERED = {"clock_period.txt": "synth", "mem.json": "synth",
              "updated_clks.sdc": "cts", "route.guide": "grt"}


def fail(message):
    print(f"stage_stamp: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path, "rb") as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def config_of(level):
    path = os.path.join(ROOT, "flow", f"{level}.mk")
    text = read(path).decode()
    joined = re.sub(r"\\\n", " ", text)
    modules = re.search(r"^(?:TOP|PARTITION)_MODULES\s*=\s*(.*)$", joined, re.M)
    if not modules:
        fail(f"no module list in {path}")
    rtl = [os.path.join(ROOT, "rtl", f"{name}.v") for name in modules.group(1).split()]
    hooks = {}
    for stage, names in HOOKS.items():
        hooks[stage] = []
        for name in names:
            match = re.search(rf"^export {name}\s*=\s*\$\(LDC_ROOT\)/(\S+)", joined, re.M)
            if match:
                hooks[stage].extend(sourced(os.path.join(ROOT, match.group(1))))
    return path, rtl, hooks


def sourced(path, seen=None):
    """A script and every project script it names (sourced or run), depth first"""
    seen = [] if seen is None else seen
    if path in seen:
        return seen
    seen.append(path)
    for match in re.finditer(r"\$::env\(LDC_ROOT\)/(\S+?\.tcl)", read(path).decode()):
        sourced(os.path.join(ROOT, match.group(1)), seen)
    return seen


def stage_inputs(level):
    config, rtl, hooks = config_of(level)
    inputs = {"synth": [config, os.path.join(ROOT, "flow", f"{level}.sdc")] + rtl}
    if level == "shale_ldc":
        inputs["synth"] += [os.path.join(PARTITION_VIEWS, name) for name in
                            ("ldc_partition.lef", "ldc_partition_slow.lib", "ldc_partition_fast.lib")]
    for stage in STAGES[1:]:
        inputs[stage] = list(hooks.get(stage, []))
    if level == "shale_ldc":
        inputs["finish"].append(os.path.join(FLOW_BUILD, "results", "asap7", "ldc_partition", "eco", "6_final.gds"))
    return inputs


def hashes(level):
    """Cumulative hash of each stage's inputs"""
    digest = hashlib.sha256()
    digest.update(b"key\0" + flow_key().encode())
    result = {}
    for stage, paths in stage_inputs(level).items():
        for path in paths:
            # Built inputs (the partition's views and GDS) may not exist yet
            # when an earlier stage runs; their absence is hashed, so that
            # their arrival counts as a change. Sources must exist.
            if not os.path.exists(path) and os.path.abspath(path).startswith(os.path.abspath(FLOW_BUILD)):
                content = b"missing"
            else:
                content = hashlib.sha256(read(path)).digest()
            digest.update(os.path.relpath(path, ROOT).encode() + b"\0" + content)
        result[stage] = digest.copy().hexdigest()
    return result


def flow_key():
    key = os.environ.get("FLOW_STAMP_KEY")
    if not key:
        fail("FLOW_STAMP_KEY is not set (flow.mk sets it)")
    return key


# Options of the top's repair stage, read by its scripts from the
# environment
STEP_OPTIONS = ["TOP_ECO_KEEP_CLOCK", "PORT_CLOCK_PS", "LEAF_SPLIT_UM", "TOP_TOUCH_PORT_PS"]


def step_path(step):
    return os.path.join(FLOW_BUILD, "stamps", f"step_{step}.json")


def step_hash(step, database, scripts):
    digest = hashlib.sha256()
    digest.update(step.encode() + b"\0" + flow_key().encode())
    for name in STEP_OPTIONS:
        digest.update(f"\0{name}={os.environ.get(name, '')}".encode())
    if not os.path.exists(database):
        return None
    content = hashlib.sha256()
    with open(database, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 24), b""):
            content.update(block)
    digest.update(b"\0database\0" + content.digest())
    files = []
    for script in scripts:
        files.extend(sourced(os.path.abspath(script)) if script.endswith(".tcl") else [os.path.abspath(script)])
    if not step.startswith("partition_"):
        files += [os.path.join(PARTITION_VIEWS, name) for name in
                  ("ldc_partition.lef", "ldc_partition_slow.lib", "ldc_partition_fast.lib")]
    for path in files:
        # By the path from the project's root, so that a build folder
        # moved to another checkout keeps its steps
        digest.update(os.path.relpath(path, ROOT).encode() + b"\0" + hashlib.sha256(read(path)).digest())
    return digest.hexdigest()


def step(command, args):
    if "--" not in args or args.index("--") < 3:
        fail("usage: stage_stamp.py step-check|step-record STEP DATABASE OUTPUT... -- SCRIPT...")
    split = args.index("--")
    name, database, outputs, scripts = args[0], args[1], args[2:split], args[split + 1:]
    current = step_hash(name, database, scripts)
    if command == "step-record":
        missing = [path for path in outputs if not os.path.exists(path)]
        if current is None or missing:
            fail(f"step {name}: cannot record: missing " + ", ".join(missing or [database]))
        os.makedirs(os.path.dirname(step_path(name)), exist_ok=True)
        with open(step_path(name), "w") as handle:
            json.dump({"hash": current}, handle, indent=1)
        print(f"stage_stamp: step {name} recorded")
        return
    if current is not None and all(os.path.exists(path) for path in outputs) and os.path.exists(step_path(name)) \
            and json.loads(read(step_path(name)))["hash"] == current:
        print(f"stage_stamp: step {name} is up to date; kept")
        sys.exit(0)
    if os.path.exists(step_path(name)):
        os.remove(step_path(name))
    print(f"stage_stamp: step {name} to be done")
    sys.exit(1)


def results_dir(level):
    return os.path.join(FLOW_BUILD, "results", "asap7", level, "base")


def stage_of(name):
    if name in UNNUMBERED:
        return UNNUMBERED[name]
    for stage, prefix in PREFIXES:
        if name.startswith(prefix):
            return stage
    return None


def results_by_stage(level):
    found = {stage: [] for stage in STAGES}
    directory = results_dir(level)
    if os.path.isdir(directory):
        for name in os.listdir(directory):
            path = os.path.join(directory, name)
            stage = stage_of(name)
            if stage and os.path.isfile(path):
                found[stage].append(path)
    return found


def stamp_path(level):
    return os.path.join(FLOW_BUILD, "stamps", f"{level}.json")


def sync(level):
    path = stamp_path(level)
    if not os.path.exists(path):
        print(f"stage_stamp: {level} has no stamps; its stages follow file dates")
        return
    stored = json.loads(read(path))
    current = hashes(level)
    found = results_by_stage(level)
    fresh = []
    stale = None
    for stage in STAGES:
        if stale is None and found[stage] and stored.get(stage) == current[stage]:
            fresh.append(stage)
        elif stale is None:
            stale = stage
    files = sorted((path for stage in fresh for path in found[stage]), key=os.path.getmtime)
    now = time.time()
    for index, file in enumerate(files):
        os.utime(file, (now + index * 0.01, now + index * 0.01))
    removed = 0
    if stale is not None:
        for stage in STAGES[STAGES.index(stale):]:
            for file in found[stage]:
                os.remove(file)
                removed += 1
            stored.pop(stage, None)
    with open(path, "w") as handle:
        json.dump(stored, handle, indent=1)
    print(f"stage_stamp: {level}: up to date through {fresh[-1] if fresh else 'nothing'}"
          + (f"; {stale} and later redone ({removed} results removed)" if stale else ""))


def record(level):
    current = hashes(level)
    found = results_by_stage(level)
    stored = {stage: current[stage] for stage in STAGES if found[stage]}
    os.makedirs(os.path.dirname(stamp_path(level)), exist_ok=True)
    with open(stamp_path(level), "w") as handle:
        json.dump(stored, handle, indent=1)
    print(f"stage_stamp: {level}: stamps for {', '.join(stored) or 'no stage'}")


def main():
    if len(sys.argv) > 1 and sys.argv[1] in ("step-check", "step-record"):
        step(sys.argv[1], sys.argv[2:])
        return
    if len(sys.argv) != 3 or sys.argv[1] not in ("sync", "record") or sys.argv[2] not in ("ldc_partition", "shale_ldc"):
        fail("usage: stage_stamp.py sync|record ldc_partition|shale_ldc")
    {"sync": sync, "record": record}[sys.argv[1]](sys.argv[2])


if __name__ == "__main__":
    main()
