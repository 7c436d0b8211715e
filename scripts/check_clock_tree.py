#!/usr/bin/env python3
# Clock tree check across both levels

import argparse
import json
import os
import subprocess
import sys

NAME = "clock_tree"
CORNERS = ["ss", "ff"]

# Each tile's registers must sit within the kit's port skew of the top's mean arrival, because the
# tile's port budgets count from the mean arrival at its own registers, as the top's do.
ALIGNMENT_PS = 30.0


def fail(reason):
    print(f"CHECK {NAME} FAIL {reason}", flush=True)
    sys.exit(1)


def say(message):
    print(f"{NAME}: {message}", flush=True)


def arrivals(design, odb, corner, out, spef, limit_s):
    if not os.path.isfile(odb):
        fail(f"missing {odb}")
    with open(f"designs/{design}.json") as stream:
        clocks = {clock["port"]: clock["port"] for clock in json.load(stream)["clocks"]}
    folder = f"{out}/{design}"
    os.makedirs(folder, exist_ok=True)
    environment = dict(os.environ, DESIGN=design, ODB=odb, OUT=folder, CORNERS=corner, NUM_THREADS="1",
                       CLOCKS=" ".join(f"{port} {clock}" for port, clock in clocks.items()),
                       BLOCK="ssfe_tile" if design == "samosa_det" else "", BLOCK_CLOCK="clk",
                       SPEF=spef or "")
    log = f"{folder}/arrivals_{corner}.log"
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-no_init", "-exit", "scripts/clock_arrivals.tcl"],
                                    stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=limit_s)
    except FileNotFoundError:
        fail("openroad not found")
    except subprocess.TimeoutExpired:
        fail(f"openroad ran past {limit_s} s on {odb} at {corner}")
    found = {"latency": {}, "skew": {}, "registers": {}, "block": {}}
    done = False
    with open(log) as stream:
        for line in stream:
            if not line.startswith("arrivals: "):
                continue
            fields = line.split()[1:]
            kind = fields[0] if fields else ""
            try:
                values = [float(field) for field in fields[2:]] if kind in ("latency", "skew", "registers", "block") \
                    else []
            except ValueError:
                fail(f"cannot read '{line.strip()}' in {log}")
            if kind == "error":
                fail(f"{design} at {corner}: {' '.join(fields[1:])}")
            if kind == "no_tree":
                fail(f"no clock tree in {odb}: {' '.join(fields[1:])}")
            if kind == "latency" and len(values) == 2:
                found["latency"][fields[1]] = tuple(values)
            elif kind == "skew" and len(values) == 1:
                found["skew"][fields[1]] = values[0]
            elif kind == "registers" and len(values) == 4:
                found["registers"][fields[1]] = (int(values[0]), *values[1:])
            elif kind == "block" and len(values) == 1:
                found["block"][fields[1]] = values[0]
            elif kind == "done":
                done = True
            elif kind not in ("parasitics",):
                fail(f"cannot read '{line.strip()}' in {log}")
    if result.returncode != 0 or not done:
        fail(f"openroad stopped on {design} at {corner} (see {log})")
    for clock in clocks.values():
        if clock not in found["latency"] or clock not in found["skew"]:
            fail(f"report_clock_latency gave no rise figures for {clock} of {design} at {corner} (see {log})")
    return found


parser = argparse.ArgumentParser(description="Insertion delay and skew of both levels, and tile alignment")
parser.add_argument("--tile-odb", default="build/ssfe_tile/final.odb")
parser.add_argument("--top-odb", default="build/samosa_det/final.odb")
parser.add_argument("--tile-spef", help="tile parasitics, CORNER replaced by ss or ff; default estimated")
parser.add_argument("--top-spef", help="top parasitics, CORNER replaced by ss or ff; default estimated")
parser.add_argument("--tile-only", action="store_true", help="judge the tile alone, before the top has a tree")
parser.add_argument("--out", default="build/checks/clock_tree")
parser.add_argument("--time-limit", type=int, default=900)
args = parser.parse_args()

failures = []
for corner in CORNERS:

    # measure the tile's own tree
    say(f"reading the tile at {corner} from {args.tile_odb}")
    tile = arrivals("ssfe_tile", args.tile_odb, corner, args.out, args.tile_spef, args.time_limit)
    count, insertion, early, late = tile["registers"]["clk"]
    low, high = tile["latency"]["clk"]
    say(f"ssfe_tile {corner}: {count} registers, insertion {insertion:.1f} ps (midpoints {early:.1f} to {late:.1f}), "
        f"report_clock_latency {low:.1f} to {high:.1f} ps, skew {tile['skew']['clk']:.1f} ps")
    if args.tile_only:
        continue

    # measure the top's tree and place each tile's registers on it
    say(f"reading the top at {corner} from {args.top_odb}")
    top = arrivals("samosa_det", args.top_odb, corner, args.out, args.top_spef, args.time_limit)
    for clock, (count, mean, early, late) in sorted(top["registers"].items()):
        low, high = top["latency"][clock]
        say(f"samosa_det {corner} {clock}: {count} registers, insertion {mean:.1f} ps (midpoints {early:.1f} to "
            f"{late:.1f}), report_clock_latency {low:.1f} to {high:.1f} ps, skew {top['skew'][clock]:.1f} ps")
    if not top["block"]:
        fail(f"no ssfe_tile instance in {args.top_odb}")
    top_mean = top["registers"]["clk"][1]
    offsets = {name: pin + insertion - top_mean for name, pin in top["block"].items()}
    worst = max(offsets, key=lambda name: abs(offsets[name]))
    say(f"samosa_det {corner}: tile registers at {min(offsets.values()):+.1f} to {max(offsets.values()):+.1f} ps "
        f"from the top's mean, worst {worst}, limit {ALIGNMENT_PS:.0f} ps")
    late_tiles = [name for name, offset in offsets.items() if abs(offset) > ALIGNMENT_PS]
    if late_tiles:
        failures.append(f"{len(late_tiles)} tiles more than {ALIGNMENT_PS:.0f} ps from the top's mean at {corner} "
                        f"(worst {offsets[worst]:+.1f} ps)")

if failures:
    fail(", ".join(failures))
print(f"CHECK {NAME} PASS" + (" (tile alone)" if args.tile_only else ""), flush=True)
