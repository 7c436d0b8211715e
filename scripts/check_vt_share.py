#!/usr/bin/env python3
# SLVT share check

import argparse
import json
import os
import re
import subprocess
import sys

NAME = "vt_share"
SLVT_LIMIT = 0.25
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"^\w+_ASAP7_75t_(SL|L|R)$")
INSTANCE = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def fail(reason):
    print(f"CHECK {NAME} FAIL {reason}", flush=True)
    sys.exit(1)


def say(message):
    print(f"{NAME}: {message}", flush=True)


# list the masters of a database's instances
def masters_of_database(path, out):
    script = f"{out}/masters.tcl"
    with open(script, "w") as stream:
        stream.write(f"read_db {path}\n"
                     "foreach inst [[ord::get_db_block] getInsts] {\n"
                     "  puts \"master [[$inst getMaster] getName]\"\n"
                     "}\n")
    try:
        result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", script],
                                capture_output=True, text=True, timeout=600)
    except FileNotFoundError:
        fail("openroad not found")
    except subprocess.TimeoutExpired:
        fail(f"openroad ran past 600 s on {path}")
    if result.returncode != 0:
        fail(f"openroad exits with {result.returncode} on {path}")
    masters = [line.split()[1] for line in result.stdout.splitlines() if line.startswith("master ")]
    if not masters:
        fail(f"no instances in {path}")
    return masters


# list the masters of a netlist's instances, which must hold one module
def masters_of_netlist(path):
    masters = []
    modules = 0
    with open(path) as stream:
        for line in stream:
            if re.match(r"\s*module\b", line):
                modules += 1
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS and not line.lstrip().startswith("."):
                masters.append(match.group(1))
    if modules != 1:
        fail(f"{path} holds {modules} modules, so its level is not clear")
    if not masters:
        fail(f"no instances in {path}")
    return masters


parser = argparse.ArgumentParser(description="SLVT share of the cells at each level")
parser.add_argument("levels", nargs="+", metavar="DESIGN=FILE", help="a level and its database or netlist")
parser.add_argument("--out", default="build/checks/vt_share")
args = parser.parse_args()
os.makedirs(args.out, exist_ok=True)

failures = []
for level in args.levels:
    if "=" not in level:
        fail(f"cannot read the argument {level}")
    design, path = level.split("=", 1)
    if not os.path.isfile(f"designs/{design}.json"):
        fail(f"no design description designs/{design}.json")
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(f"designs/{design}.json") as stream:
        macros = set(json.load(stream).get("macros") or [])

    # count the level's own cells by Vt, leaving out macros and cells without logic
    say(f"reading {design} from {path}")
    masters = masters_of_database(path, args.out) if path.endswith(".odb") else masters_of_netlist(path)
    counts = {"L": 0, "R": 0, "SL": 0}
    skipped = 0
    unknown = set()
    for master in masters:
        if master in macros or PHYSICAL.match(master):
            skipped += 1
            continue
        match = KIT_CELL.match(master)
        if not match:
            unknown.add(master)
            continue
        counts[match.group(1)] += 1
    if unknown:
        fail(f"{design} has cells of no known Vt: {' '.join(sorted(unknown)[:5])}")
    cells = sum(counts.values())
    if cells == 0:
        fail(f"{design} has no standard cells in {path}")
    share = counts["SL"] / cells
    say(f"{design}: {cells} cells ({skipped} macros and physical cells left out), "
        f"LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} ({100 * share:.1f}%, limit {100 * SLVT_LIMIT:.0f}%)")
    if share > SLVT_LIMIT:
        failures.append(f"{design} SLVT {100 * share:.1f}%")

if failures:
    fail(", ".join(failures) + f" over {100 * SLVT_LIMIT:.0f}%")
print(f"CHECK {NAME} PASS", flush=True)
