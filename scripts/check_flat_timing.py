#!/usr/bin/env python3
# Flat timing check across both levels

import argparse
import os
import re
import shutil
import subprocess
import sys
import threading
import time

NAME = "flat_timing"
TILE = "ssfe_tile"
TOP = "samosa_det"
VT_OF_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
KIT_CELL = re.compile(r"^\s*\w+_ASAP7_75t_(L|R|SL|SRAM)\s+\\?\S+\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\S+?)\s*[(;]", re.M)
SPEF_WARNING_LIMIT = 10000
STEPS = {"step", "libraries", "link", "spef", "annotation", "unannotated", "slack", "boundary", "memory", "error",
         "done"}


def fail(reason):
    print(f"CHECK {NAME} FAIL {reason}", flush=True)
    sys.exit(1)


def say(message):
    print(f"{NAME}: {message}", flush=True)


# name the modules, Vts and tile copies of a netlist
def scan_netlist(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as stream:
        text = stream.read()
    vts = {VT_OF_SUFFIX[suffix] for suffix in KIT_CELL.findall(text)}
    copies = len(re.findall(rf"^\s*{TILE}\s+\\?\S+\s*\(", text, re.M))
    return MODULE.findall(text), vts, copies


# read the design name from a SPEF header
def spef_design(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream):
            match = re.match(r'\*DESIGN\s+"?([^"\s]+)"?', line)
            if match:
                return match.group(1)
            if number > 50:
                break
    fail(f"{path} has no *DESIGN line in its header")


# run one corner's session and gather its figures
def run_corner(corner, args, vts, copies):
    folder = os.path.join(args.out, corner)
    os.makedirs(folder, exist_ok=True)
    log = os.path.join(folder, "sta.log")
    environment = dict(os.environ)
    sdc = args.top_sdc.replace("CORNER", corner)
    if not os.path.isfile(sdc):
        fail(f"missing {sdc}")
    environment.update(CORNER=corner, OUT=folder, VTS=" ".join(sorted(vts)), PATHS=str(args.paths), SDC=sdc,
                       TOP_NETLIST=args.top_netlist, TOP_SPEF=args.top_spef,
                       TILE_NETLIST=args.tile_netlist, TILE_SPEF=args.tile_spef)
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", "scripts/flat_timing.tcl"]
    start = time.time()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment)
    except FileNotFoundError:
        fail("sta not found")
    watchdog = threading.Timer(args.time_limit, process.kill)
    watchdog.daemon = True
    watchdog.start()

    def stop(reason):
        process.kill()
        process.wait()
        fail(reason)

    found = {"slack": {}, "boundary": {}, "spef": {}, "unannotated": []}
    warnings = {"netlist": [], "spef": [], "sdc": []}
    stage = ""
    errors = []
    with open(log, "w") as stream:
        for line in process.stdout:
            stream.write(line)
            if line.startswith(("Error", "Warning")):
                if stage in warnings:
                    warnings[stage].append(line.strip())
                if line.startswith("Error"):
                    errors.append(line.strip())
                if stage == "spef" and len(warnings["spef"]) >= SPEF_WARNING_LIMIT:
                    stop(f"over {SPEF_WARNING_LIMIT} warnings while reading SPEF at {corner}, first "
                         f"'{warnings['spef'][0]}'")
                continue
            if not line.startswith(f"{NAME}: "):
                continue
            fields = line.split()[1:]
            kind = fields[0] if fields else ""
            if kind not in STEPS:
                stop(f"cannot read '{line.strip()}' in {log}")
            try:
                if kind == "step":
                    text = " ".join(fields[3:])
                    stage = "spef" if " SPEF " in f" {text} " else "sdc" if text.startswith("reading constraints") \
                        else "netlist" if text.startswith("reading netlists") else ""
                    say(f"{corner} {' '.join(fields[1:])}")
                elif kind == "libraries":
                    found["libraries"] = int(fields[1])
                elif kind == "link":
                    leaves, tiles, modules, unlinked = (int(field) for field in fields[1:5])
                    say(f"{corner}: linked {leaves} cells and {modules} of {tiles} tiles as modules, "
                        f"{unlinked} cells without Liberty")
                    if unlinked:
                        stop(f"{unlinked} instances have no Liberty cell at {corner}")
                    if tiles != copies or modules != copies:
                        stop(f"{modules} of {copies} tile copies linked as modules at {corner}")
                    found["link"] = True
                elif kind == "spef":
                    found["spef"][fields[1]] = int(fields[2])
                elif kind == "unannotated":
                    found["unannotated"] = fields[1:]
                elif kind == "annotation":
                    loaded, partial, dangling = (int(field) for field in fields[1:4])
                    if warnings["spef"]:
                        shared = re.search(r"pin (\S+):\d+ not found", warnings["spef"][0])
                        hint = f" (an instance and a net are both named {shared.group(1)})" if shared else ""
                        stop(f"{len(warnings['spef'])} warnings while reading SPEF at {corner}, first "
                             f"'{warnings['spef'][0]}'{hint}")
                    say(f"{corner}: top SPEF annotated {found['spef']['top']} drivers, tile SPEFs "
                        f"{found['spef']['tiles']}")
                    for level in ("top", "tiles"):
                        if found["spef"][level] <= 0:
                            stop(f"the {level} SPEF annotated nothing at {corner}")
                    say(f"{corner}: {loaded} driven nets without parasitics, {partial} partly annotated, "
                        f"{dangling} drivers without loads left out")
                    if loaded or partial:
                        stop(f"{loaded + partial} signal nets without parasitics at {corner}, for example "
                             f"{' '.join(found['unannotated'][:3])}")
                    found["annotation"] = True
                elif kind == "slack":
                    found["slack"][fields[1]] = (float(fields[2]), float(fields[3]), int(fields[4]))
                elif kind == "boundary":
                    key = (fields[1], fields[2])
                    found["boundary"][key] = None if fields[3] == "none" else \
                        (float(fields[3]), fields[4], fields[5])
                elif kind == "memory":
                    found["memory"] = int(fields[1])
                elif kind == "error":
                    first = f", first '{warnings[stage][0]}'" if warnings.get(stage) else ""
                    stop(f"{corner}: {' '.join(fields[1:])}{first} (see {log})")
                elif kind == "done":
                    found["done"] = True
            except (IndexError, KeyError, ValueError):
                stop(f"cannot read '{line.strip()}' in {log}")
    process.wait()
    watchdog.cancel()
    found["seconds"] = time.time() - start

    # refuse a session that stopped, crashed or left a figure out
    if found["seconds"] >= args.time_limit:
        fail(f"sta ran past {args.time_limit} s at {corner}")
    if process.returncode != 0:
        reason = errors[0] if errors else f"sta exits with {process.returncode}"
        fail(f"{corner}: {reason} (see {log})")
    missing = [key for key in ("libraries", "link", "annotation", "memory", "done") if key not in found]
    missing += [f"{check} slack" for check in ("setup", "hold") if check not in found["slack"]]
    missing += [f"{way} {check} paths" for way in ("into", "from") for check in ("setup", "hold")
                if (way, check) not in found["boundary"]]
    if missing:
        fail(f"sta gave no {', '.join(missing)} at {corner} (see {log})")
    for warning in warnings["sdc"]:
        say(f"{corner}: {warning}")
    for check in ("setup", "hold"):
        if abs(found["slack"][check][0]) >= 1e20:
            fail(f"no constrained {check} path at {corner}")

    # show the figures
    for check in ("setup", "hold"):
        worst, total, failing = found["slack"][check]
        say(f"{corner} {check}: worst slack {worst:.1f} ps, TNS {total:.1f} ps, {failing} failing endpoints")
    for way, label in (("into", "top to tile"), ("from", "tile to top")):
        for check in ("setup", "hold"):
            path = found["boundary"][(way, check)]
            if path:
                say(f"{corner} {check} {label}: {path[0]:.1f} ps from {path[1]} to {path[2]}")
            else:
                say(f"{corner} {check} {label}: no path")
    say(f"{corner}: {found['seconds']:.0f} s, peak memory {found['memory'] / 1024:.1f} GB")
    return found


parser = argparse.ArgumentParser(description="Setup and hold of the top with every tile flat, with parasitics")
parser.add_argument("--top-netlist", default=f"build/{TOP}/final.v")
parser.add_argument("--top-spef", default=f"build/{TOP}/final.spef")
parser.add_argument("--tile-netlist", default=f"build/{TILE}/final.v")
parser.add_argument("--tile-spef", default=f"build/{TILE}/final.spef")
parser.add_argument("--top-sdc", default=f"build/{TOP}/handoff/{TOP}_func_CORNER.sdc",
                    help="the top's hand-off constraints, CORNER replaced by the session's corner")
parser.add_argument("--corners", default="ss,ff", help="sessions to run, setup judged at ss and hold at ss and ff")
parser.add_argument("--setup-slack", type=float, default=0.0, help="least setup slack at ss, ps")
parser.add_argument("--hold-slack", type=float, default=0.0, help="least hold slack at ss and ff, ps")
parser.add_argument("--paths", type=int, default=10, help="paths in each report")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--out", default="build/checks/flat_timing")
parser.add_argument("--time-limit", type=int, default=900, help="seconds for each corner")
args = parser.parse_args()

corners = [corner.strip() for corner in args.corners.split(",") if corner.strip()]
if not corners or any(corner not in ("ss", "tt", "ff") for corner in corners):
    fail(f"cannot read the corners '{args.corners}'")
if shutil.which("sta") is None:
    fail("sta not found")
if not os.path.isdir(os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")):
    fail("FLOW_HOME does not hold platforms/asap7")

# check the inputs before the long sessions
say(f"reading {args.tile_netlist} and {args.top_netlist}")
tile_modules, tile_vts, _ = scan_netlist(args.tile_netlist)
top_modules, top_vts, copies = scan_netlist(args.top_netlist)
if tile_modules != [TILE]:
    fail(f"{args.tile_netlist} holds modules {' '.join(tile_modules) or 'none'}, not {TILE} alone")
if TOP not in top_modules or TILE in top_modules:
    fail(f"{args.top_netlist} holds modules {' '.join(top_modules) or 'none'}, not {TOP} without {TILE}")
if copies == 0:
    fail(f"{args.top_netlist} places no {TILE}")
for path, design in ((args.top_spef, TOP), (args.tile_spef, TILE)):
    named = spef_design(path)
    if named != design:
        fail(f"{path} is for {named}, not {design}")
vts = tile_vts | top_vts
say(f"{copies} tile copies, cells of {' '.join(sorted(vts))}")
os.makedirs(args.out, exist_ok=True)

results = {corner: run_corner(corner, args, vts, copies) for corner in corners}

# write the summary table
rows = [("corner", "check", "worst ps", "TNS ps", "failing", "top to tile ps", "tile to top ps")]
for corner, found in results.items():
    for check in ("setup", "hold"):
        worst, total, failing = found["slack"][check]
        crossing = [found["boundary"][(way, check)] for way in ("into", "from")]
        rows.append((corner, check, f"{worst:.1f}", f"{total:.1f}", str(failing),
                     *(f"{path[0]:.1f}" if path else "none" for path in crossing)))
widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
with open(os.path.join(args.out, "summary.txt"), "w") as stream:
    for row in rows:
        stream.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    for corner, found in results.items():
        stream.write(f"{corner}: {found['seconds']:.0f} s, peak memory {found['memory'] / 1024:.1f} GB\n")

# judge setup at the slow corner and hold at the slow and fast ones, the corners of the clock target
failures = []
judged = (("ss", "setup", args.setup_slack), ("ss", "hold", args.hold_slack), ("ff", "hold", args.hold_slack))
for corner, check, limit in judged:
    if corner not in results:
        failures.append(f"{check} not judged without the {corner} corner")
        continue
    worst, total, failing = results[corner]["slack"][check]
    if worst < limit:
        failures.append(f"{check} slack {worst:.1f} ps at {corner} below {limit:.1f} ps "
                        f"(TNS {total:.1f} ps, {failing} endpoints)")
if failures:
    fail(", ".join(failures))
ss_setup = results["ss"]["slack"]["setup"][0]
ss_hold = results["ss"]["slack"]["hold"][0]
ff_hold = results["ff"]["slack"]["hold"][0]
print(f"CHECK {NAME} PASS setup {ss_setup:.1f} ps at ss, hold {ss_hold:.1f} ps at ss and {ff_hold:.1f} ps at ff",
      flush=True)
