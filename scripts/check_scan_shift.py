#!/usr/bin/env python3
# Scan shift check

import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys
import threading
import time

NAME = "scan_shift"
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBERTY_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
VTS = ["LVT", "RVT", "SLVT"]
CLOCK_GATE_MODELS = ["tb/models/ICGx1_ASAP7_75t_L.v", "tb/models/ICG_sizes_ASAP7_75t_L.v"]
MACRO_MODELS = ["tb/models/fakeram_256x64.v"]
SHIFT_PERIOD_NS = 10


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
    if result.returncode != 0:
        with open(log) as stream:
            lines = [line.strip() for line in stream if re.search(r"error|Error|ERROR", line)]
        fail(f"{what} exits with {result.returncode}: {lines[0] if lines else 'see ' + log}")
    say(f"{what} took {time.time() - start:.0f} s")


def run_streaming(command, log, limit_s, what):
    start = time.time()
    try:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    watchdog = threading.Timer(limit_s, process.kill)
    watchdog.start()
    verdict = None
    with open(log, "w") as stream:
        for line in process.stdout:
            stream.write(line)
            if line.startswith("scan_shift_tb:"):
                print(line.rstrip(), flush=True)
            elif line.startswith("SCAN_SHIFT "):
                verdict = line.split(None, 1)[1].strip()
    process.wait()
    watchdog.cancel()
    if time.time() - start >= limit_s:
        fail(f"{what} ran past {limit_s} s")
    if process.returncode != 0:
        fail(f"{what} exits with {process.returncode} (see {log})")
    say(f"{what} took {time.time() - start:.0f} s")
    return verdict


def read_chains(path):
    chains = {}
    if not os.path.isfile(path):
        fail(f"no chain file {path}")
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                fail(f"{path}:{number} cannot be read: {line.strip()}")
            chains[int(fields[0])] = int(fields[1])
    if not chains:
        fail(f"{path} lists no chains")
    return chains


def read_ports(netlist, module):
    ports = {}
    inside = False
    with open(netlist) as stream:
        for line in stream:
            if re.match(rf"\s*module\s+{re.escape(module)}\b", line):
                inside = True
            elif inside and re.match(r"\s*endmodule", line):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;", line)
                if match:
                    direction, high, low, port = match.groups()
                    width = int(high) - int(low) + 1 if high else 1
                    ports[port] = (direction, width)
    if not ports:
        fail(f"no ports of {module} in {netlist}")
    return ports


parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed netlist")
parser.add_argument("--design", default="ssfe_tile", choices=["ssfe_tile", "samosa_det"])
parser.add_argument("--odb", help="stitched database, default the latest stage in build/DESIGN")
parser.add_argument("--chains", help="chain file of the stitch, default build/DESIGN/DESIGN.chains")
parser.add_argument("--tile-odb", help="tile database for a top run, default the latest tile stage")
parser.add_argument("--out", help="work folder, default build/checks/scan_shift/DESIGN")
parser.add_argument("--extra-cycles", type=int, default=64)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--simulator", choices=["icarus", "verilator"], help="default Icarus for the tile, Verilator for the top")
parser.add_argument("--threads", type=int, default=3, help="compile jobs for Verilator")
parser.add_argument("--time-limit", type=int, default=600, help="seconds for each tool")
args = parser.parse_args()

design = args.design
out = args.out or f"build/checks/scan_shift/{design}"
os.makedirs(out, exist_ok=True)


def latest_stage(folder):
    for stage in ["final", "9_groute", "8_cts", "7_place"]:
        path = f"build/{folder}/{stage}.odb"
        if os.path.isfile(path):
            return path
    fail(f"no placed database in build/{folder}")


odb = args.odb or latest_stage(design)
chain_file = args.chains or f"build/{design}/{design}.chains"
for path in [odb] + CLOCK_GATE_MODELS:
    if not os.path.isfile(path):
        fail(f"missing {path}")
chains = read_chains(chain_file)
say(f"{len(chains)} chains in {chain_file}, {min(chains.values())} to {max(chains.values())} flops")

# write the netlists, leaving out cells without signal pins
databases = [(design, odb)]
if design == "samosa_det":
    databases.append(("ssfe_tile", args.tile_odb or latest_stage("ssfe_tile")))
netlists = []
for module, database in databases:
    if not os.path.isfile(database):
        fail(f"missing {database}")
    netlist = f"{out}/{module}.v"
    script = f"{out}/write_{module}.tcl"
    with open(script, "w") as stream:
        stream.write(f"""read_db {database}
set physical {{}}
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  if {{[lsearch -exact $physical [$master getName]] < 0 && [$master isCore]
    && ![llength [lmap mterm [$master getMTerms] {{expr {{[$mterm getSigType] in {{POWER GROUND}} ? [continue] : 1}}}}]]}} {{
    lappend physical [$master getName]
  }}
}}
puts "left out: $physical"
write_verilog -remove_cells $physical {netlist}
""")
    say(f"writing the netlist of {database}")
    run(["openroad", "-no_init", "-exit", "-threads", "1", script], f"{out}/write_{module}.log", args.time_limit,
        f"netlist of {module}")
    netlists.append(netlist)

# build the cell models from the kit's Liberty
libraries = []
for group in LIBERTY_GROUPS:
    for vt in VTS:
        found = sorted(glob.glob(f"{PLATFORM}/lib/NLDM/asap7sc7p5t_{group}_{vt}_TT_nldm_2*.lib*"))
        if not found:
            fail(f"no Liberty for {group} {vt} in {PLATFORM}/lib/NLDM")
        libraries.append(found[-1])
cells = f"{out}/cells.v"
with open(f"{out}/cells.ys", "w") as stream:
    for library in libraries:
        stream.write(f"read_liberty -ignore_miss_func {library}\n")
    stream.write(f"write_verilog -noattr {cells}\n")
say(f"building cell models from {len(libraries)} Liberty files")
run(["yosys", "-q", "-s", f"{out}/cells.ys"], f"{out}/cells.log", args.time_limit, "yosys")

# find the ports and clocks of the design
ports = read_ports(netlists[0], design)
for port in ["scan_in", "scan_out", "scan_en"]:
    if port not in ports:
        fail(f"{design} has no port {port}")
width = ports["scan_in"][1]
if ports["scan_out"][1] != width:
    fail(f"scan_in has {width} bits and scan_out {ports['scan_out'][1]}")
missing = sorted(set(range(width)) - set(chains))
if missing:
    fail(f"chains {missing[:8]} of {width} are not in {chain_file}")
with open(f"designs/{design}.json") as stream:
    description = json.load(stream)
clocks = [clock["port"] for clock in description["clocks"]]
resets = [description["reset"]["port"]] + [reset["port"] for reset in description.get("more_resets", [])]

# make the shift pattern and the expected stream
# Every SDFH stage inverts through QN, so a chain of odd length delivers the pattern inverted.
random.seed(args.seed)
cycles = max(chains.values()) + args.extra_cycles
stimulus = [random.getrandbits(width) for _ in range(cycles)]
expected = [0] * cycles
mask = [0] * cycles
for chain, length in chains.items():
    invert = length % 2
    for cycle in range(length - 1, cycles):
        bit = (stimulus[cycle - length + 1] >> chain) & 1
        expected[cycle] |= (bit ^ invert) << chain
        mask[cycle] |= 1 << chain
digits = (width + 3) // 4
for name, values in [("stimulus", stimulus), ("expected", expected), ("mask", mask)]:
    with open(f"{out}/{name}.hex", "w") as stream:
        stream.write(f"// Generated by scripts/check_scan_shift.py: {name} of the {design} shift\n")
        stream.writelines(f"{value:0{digits}x}\n" for value in values)

# write the testbench
declarations = []
connections = []
for port, (direction, bits) in ports.items():
    vector = f"[{bits - 1}:0] " if bits > 1 else ""
    if direction == "input":
        if port in clocks:
            value = "1'b0"
        elif port in resets or port in ("scan_en", "scan_mode"):
            value = "1'b1"
        else:
            value = "'0"
        if port != "scan_in":
            declarations.append(f"  reg {vector}{port} = {value};")
    else:
        declarations.append(f"  wire {vector}{port};")
    connections.append(f"    .{port}({port})")
lengths = "\n".join(f"    length[{chain}] = {length};" for chain, length in sorted(chains.items()))
half = SHIFT_PERIOD_NS // 2
with open(f"{out}/scan_shift_tb.v", "w") as stream:
    stream.write(f"""// Generated by scripts/check_scan_shift.py: shift testbench of {design}
`timescale 1ns/1ps
module scan_shift_tb;
  reg [{width - 1}:0] scan_in = 0;
{chr(10).join(declarations)}
  reg [{width - 1}:0] stimulus [0:{cycles - 1}];
  reg [{width - 1}:0] expected [0:{cycles - 1}];
  reg [{width - 1}:0] mask [0:{cycles - 1}];
  integer length [0:{width - 1}];
  integer wrong [0:{width - 1}];
  integer unknown [0:{width - 1}];
  integer cycle;
  integer chain;
  integer failed;

  {design} dut (
{("," + chr(10)).join(connections)}
  );

  initial begin
    $readmemh("{out}/stimulus.hex", stimulus);
    $readmemh("{out}/expected.hex", expected);
    $readmemh("{out}/mask.hex", mask);
{lengths}
    for (chain = 0; chain < {width}; chain = chain + 1) begin
      wrong[chain] = 0;
      unknown[chain] = 0;
    end
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{half};
      {" ".join(f"{clock} = 1'b1;" for clock in clocks)}
      #{half};
      {" ".join(f"{clock} = 1'b0;" for clock in clocks)}
      for (chain = 0; chain < {width}; chain = chain + 1) begin
        if (mask[cycle][chain]) begin
          if ($isunknown(scan_out[chain]))
            unknown[chain] = unknown[chain] + 1;
          else if (scan_out[chain] !== expected[cycle][chain])
            wrong[chain] = wrong[chain] + 1;
        end
      end
      if (cycle % 200 == 199)
        $display("scan_shift_tb: cycle %0d of {cycles}", cycle + 1);
    end
    failed = 0;
    for (chain = 0; chain < {width}; chain = chain + 1) begin
      $display("scan_shift_tb: chain %0d of %0d flops: %0d bits checked, %0d wrong, %0d unknown",
        chain, length[chain], {cycles} - length[chain] + 1, wrong[chain], unknown[chain]);
      if (wrong[chain] || unknown[chain])
        failed = failed + 1;
    end
    if (failed)
      $display("SCAN_SHIFT FAIL %0d of {width} chains", failed);
    else
      $display("SCAN_SHIFT PASS");
    $finish;
  end
endmodule
""")

# compile and run
sources = [f"{out}/scan_shift_tb.v", cells] + CLOCK_GATE_MODELS + netlists
if design == "samosa_det":
    sources += MACRO_MODELS
# Icarus takes about half a minute for the tile's 20,000 cells, so the top's 380,000 go to Verilator,
# which is two-state and counts an unknown bit as a wrong one.
simulator = args.simulator or ("icarus" if design == "ssfe_tile" else "verilator")
say(f"compiling {len(sources)} files with {simulator}")
if simulator == "icarus":
    run(["iverilog", "-g2012", "-o", f"{out}/scan_shift.vvp", "-s", "scan_shift_tb"] + sources,
        f"{out}/compile.log", args.time_limit, "iverilog")
    binary = ["vvp", "-n", f"{out}/scan_shift.vvp"]
else:
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-O1",
         "--x-initial", "unique", "--x-assign", "unique", "-j", str(args.threads), "--threads", "1",
         "--top-module", "scan_shift_tb", "-Mdir", f"{out}/obj", "-o", "scan_shift"] + sources,
        f"{out}/compile.log", 3 * args.time_limit, "verilator")
    binary = [f"{out}/obj/scan_shift", f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2"]
say(f"shifting {cycles} cycles with scan_en high")
verdict = run_streaming(binary, f"{out}/sim.log", args.time_limit, simulator)
if verdict is None:
    fail(f"the testbench gave no verdict (see {out}/sim.log)")
if verdict != "PASS":
    fail(verdict.removeprefix("FAIL "))
print(f"CHECK {NAME} PASS", flush=True)
