#!/usr/bin/env python3
# Latency trace of the worst workload vector

import argparse
import json
import os
import re
import subprocess
import sys
import time

NAME = "latency_trace"
MONITOR = "scripts/latency_trace.sv"
CLOCK_GATE_MODEL = "tb/models/ICGx1_ASAP7_75t_L.v"


def fail(reason):
    print(f"CHECK {NAME} FAIL {reason}", flush=True)
    sys.exit(1)


def say(message):
    print(f"{NAME}: {message}", flush=True)


def run(command, log, limit_s, what):
    start = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=limit_s,
                                    env=dict(os.environ, TMPDIR="/tmp"))
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{what} ran past {limit_s} s")
    with open(log) as stream:
        text = stream.read()
    if result.returncode != 0:
        lines = [line.strip() for line in text.splitlines() if re.search(r"error|Error|ERROR|BENCH FAIL", line)]
        fail(f"{what} exits with {result.returncode}: {lines[0] if lines else 'see ' + log}")
    say(f"{what} took {time.time() - start:.0f} s")
    return text


# Print a reStructuredText simple table, which reads as plain text too
def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


parser = argparse.ArgumentParser(description="Trace the worst vector of the sustained workload run from acceptance "
                                             "to its last LLR word")
parser.add_argument("--design", default="designs/samosa_det.json")
parser.add_argument("--bound", type=int, default=56, help="latency limit in cycles")
parser.add_argument("--vector", type=int, help="trace this vector in place of the worst one")
parser.add_argument("--out", default="build/latency_trace", help="work folder")
parser.add_argument("--threads", type=int, default=2, help="compile jobs for Verilator")
parser.add_argument("--time-limit", type=int, default=900, help="seconds for the compile")
parser.add_argument("--run-limit", type=int, default=120, help="seconds for each simulation")
args = parser.parse_args()

# collect the sources
if not os.path.isfile(args.design):
    fail(f"no design description {args.design}")
with open(args.design) as stream:
    design = json.load(stream)
sources = design["files"] + design["bench"]["files"] + [CLOCK_GATE_MODEL, MONITOR]
for source in sources:
    if not os.path.isfile(source):
        fail(f"missing source {source}")
period_ns = design["clocks"][0]["period_ns"]
os.makedirs(args.out, exist_ok=True)

# build the testbench with the monitor as a second top, unless the build is newer than every source
binary = f"{args.out}/obj/samosa_det_trace"
compile_command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-MULTITOP", "-j", str(args.threads), "--threads", "1",
                   "-Mdir", f"{args.out}/obj", "-o", "samosa_det_trace"] + sources
stamp = f"{args.out}/compile.cmd"
current = (os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == " ".join(compile_command)
           and all(os.path.getmtime(source) < os.path.getmtime(binary) for source in sources))
if current:
    say(f"testbench build in {args.out}/obj is current")
else:
    say(f"compiling {len(sources)} files with Verilator, {args.threads} jobs")
    if os.path.isfile(stamp):
        os.remove(stamp)
    run(compile_command, f"{args.out}/compile.log", args.time_limit, "verilator")
    with open(stamp, "w") as stream:
        stream.write(" ".join(compile_command))


# run the workload and read the testbench's verdict and worst vector
def workload(extra, log):
    text = run([binary, "+test=workload"] + extra + [f"+period_ns={period_ns}"], log, args.run_limit,
               "workload run")
    lines = [line.strip() for line in text.splitlines()]
    failures = [line for line in lines if line.startswith("BENCH FAIL") or line.startswith("%Error")]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if failures:
        fail(f"workload run: {failures[0]}")
    if not verdicts or verdicts[-1] != "BENCH PASS":
        fail(f"workload run gave no BENCH PASS (see {log})")
    figure = re.search(r"^FIGURE latency_cycles (\d+)$", text, re.M)
    worst = re.search(r"^case workload done: .* worst latency so far (\d+) cycles \(vector (\d+)\)", text, re.M)
    if not figure or not worst:
        fail(f"workload run printed no latency figure or worst vector (see {log})")
    if int(figure.group(1)) != int(worst.group(1)):
        fail(f"FIGURE latency_cycles {figure.group(1)} differs from the case's worst {worst.group(1)}")
    return text, int(figure.group(1)), int(worst.group(2))


say("running the workload to find its worst vector")
_, latency, worst = workload([], f"{args.out}/workload.log")
say(f"BENCH PASS, FIGURE latency_cycles {latency}, worst vector {worst}")
vector = worst if args.vector is None else args.vector

say(f"running the workload again with vector {vector} traced")
text, traced_latency, _ = workload([f"+trace_vector={vector}"], f"{args.out}/trace.log")
if traced_latency != latency:
    fail(f"the traced run gave latency_cycles {traced_latency}, the first run {latency}")

# read the events of the vector
errors = re.findall(r"^LATENCY_TRACE_ERROR (.*)$", text, re.M)
if errors:
    fail(f"monitor: {errors[0]}")
events = {}
for edge, key, signal in re.findall(r"^LATENCY_TRACE (\d+) (\S+) (.*)$", text, re.M):
    if key in events:
        fail(f"event {key} seen twice, at edges {events[key][0]} and {edge}")
    events[key] = (int(edge), signal)
bench = re.search(r"^LATENCY_TRACE_BENCH (-?\d+) (-?\d+)$", text, re.M)

expected = (["accept"] + [f"sram_read_{word}" for word in range(3)] + [f"rset_load_{word}" for word in range(3)]
            + ["select"]
            + [f"{step}_{layer}" for layer in range(8, 0, -1)
               for step in ["broadcast", "tile_input", "decision", "metric"]]
            + ["leaf", "leaf_bank", "ranking", "search_select", "window", "choice", "difference", "output_register"]
            + [f"word_{word}" for word in range(1, 9)])
missing = [key for key in expected if key not in events]
if missing:
    fail(f"{len(missing)} events of vector {vector} missing: {', '.join(missing)}")
say(f"{len(events)} events of vector {vector} found")

accept = events["accept"][0]


def at(key):
    return events[key][0] - accept


# check the trace against the testbench's own edges
if not bench or int(bench.group(1)) != accept or int(bench.group(2)) + 7 != events["word_8"][0]:
    fail(f"testbench edges {bench.groups() if bench else 'missing'} differ from the trace "
         f"(accept {accept}, last word {events['word_8'][0]})")
total = at("word_8")
if args.vector is None and total != latency:
    fail(f"traced total {total} differs from FIGURE latency_cycles {latency}")

# events by edge
labels = {
    "accept": "vector accepted (edge A)",
    "sram_read_0": "SRAM address of R word 0 captured",
    "sram_read_1": "SRAM address of R word 1 captured",
    "sram_read_2": "SRAM address of R word 2 captured",
    "rset_load_0": "R word 0 in the context's R set",
    "rset_load_1": "R word 1 in the context's R set",
    "rset_load_2": "R word 2 in the context's R set",
    "select": "layer-8 step select registered",
    "broadcast_8": "layer-8 step in the broadcast register (S)",
    "decision_1": "layer-1 decision in the loop register",
    "leaf": "leaf results in every tile's output register",
    "leaf_bank": "leaf results in the leaf bank",
    "ranking": "ranking of the leaf metrics registered",
    "search_select": "serializer select of layer 1 registered",
    "window": "layer-1 bits in the search window (X)",
    "choice": "both minima of each layer-1 bit registered",
    "difference": "layer-1 metric differences registered",
    "output_register": "layer-1 LLR word in the output register",
}
for layer in range(8, 0, -1):
    labels[f"tile_input_{layer}"] = f"layer {layer} step in the tile input registers"
for word in range(1, 9):
    labels[f"word_{word}"] = f"LLR word {word} transferred" + (" (llr_last)" if word == 8 else "")
rows = sorted((events[key][0], expected.index(key), key) for key in labels)
say(f"events of vector {vector} by edge, A = {accept}")
table(["Edge", "Event", "Signal"], [[f"A+{edge - accept}", labels[key], events[key][1]] for edge, _, key in rows])

# layer steps, each on the tile inputs four edges after the one before
say("layer steps of tile 0")
table(["Layer", "Broadcast", "Tile inputs", "Decision", "Metric written"],
      [[layer] + [f"A+{at(f'{step}_{layer}')}" for step in ["broadcast", "tile_input", "decision", "metric"]]
       for layer in range(8, 0, -1)])
for layer in range(7, 0, -1):
    spacing = at(f"tile_input_{layer}") - at(f"tile_input_{layer + 1}")
    if spacing != 4 or at(f"decision_{layer + 1}") != at(f"tile_input_{layer}"):
        fail(f"layer {layer} is on the tile inputs {spacing} edges after layer {layer + 1}, whose decision is in "
             f"the loop register at A+{at(f'decision_{layer + 1}')}")

# the latency budget, row by row
issue_wait = int(re.search(r"dec_delay (\d+)", events["accept"][1]).group(1))
serial_wait = at("window") - at("ranking")
steps = [
    ("Accept to issue", 3, at("broadcast_8") - issue_wait, f"A to A+{at('broadcast_8')}, less the issue wait"),
    ("Issue wait and serializer wait", 3, issue_wait + serial_wait,
     f"issue wait {issue_wait}, serializer wait {serial_wait} (A+{at('ranking')} to A+{at('window')})"),
    ("Broadcast register to the tile inputs", 1, at("tile_input_8") - at("broadcast_8"),
     f"A+{at('broadcast_8')} to A+{at('tile_input_8')}"),
    ("Eight layers, layer-1 metric term, tile output register", 34, at("leaf") - at("tile_input_8"),
     f"A+{at('tile_input_8')} to A+{at('leaf')}"),
    ("Tile output register to the leaf bank", 1, at("leaf_bank") - at("leaf"),
     f"A+{at('leaf')} to A+{at('leaf_bank')}"),
    ("Ranking, layer-1 search, metric difference", 3,
     at("difference") - at("leaf_bank") - serial_wait,
     f"A+{at('leaf_bank')} to A+{at('difference')}, less the serializer wait"),
    ("LLR format and flight to the output register", 1, at("output_register") - at("difference"),
     f"A+{at('difference')} to A+{at('output_register')}"),
    ("Eight words", 8, at("word_8") - at("output_register"), f"A+{at('output_register')} to A+{at('word_8')}"),
]
say("latency budget against the trace")
table(["Step", "Budget", "Measured", "Edges"],
      [[name, budget, measured, span] for name, budget, measured, span in steps]
      + [["Total", sum(step[1] for step in steps), sum(step[2] for step in steps), f"A to A+{total}"]])
if sum(step[2] for step in steps) != total:
    fail(f"the steps add to {sum(step[2] for step in steps)}, the trace to {total}")

if total > args.bound:
    fail(f"vector {vector} takes {total} cycles from acceptance to its last word, bound {args.bound}")
print(f"CHECK {NAME} PASS vector {vector}, {total} of {args.bound} cycles", flush=True)
