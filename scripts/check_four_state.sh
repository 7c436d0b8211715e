#!/bin/bash
# Four-state check after reset

name=four_state
design=${1:-designs/samosa_det.json}
out=${OUT:-build/checks/four_state}
limit_s=${TIME_LIMIT:-600}

fail() {
  echo "CHECK $name FAIL $*"
  exit 1
}

# find the tools and sources
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$design" ] || fail "no design description $design"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the file list of $design"
bench="tests/four_state_tb.sv tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v"
for file in $files $bench; do
  [ -f "$file" ] || fail "missing source $file"
done
mkdir -p "$out" || fail "cannot make $out"

# compile the top RTL with the testbench
echo "$name: compiling $(echo $files | wc -w) RTL files of $design with Icarus"
iverilog -g2012 -gno-assertions -o "$out/four_state.vvp" -s four_state_tb $files $bench \
  > "$out/compile.log" 2>&1
status=$?
grep -v 'sorry: constant selects' "$out/compile.log" | head -20
[ $status -eq 0 ] || fail "Icarus stops: $(grep -m1 -i 'error' "$out/compile.log")"

# run it, passing the testbench's progress through
echo "$name: simulating, at most $limit_s s"
timeout "$limit_s" vvp -n "$out/four_state.vvp" > "$out/sim.log" 2>&1
status=$?
grep '^four_state_tb:' "$out/sim.log"
[ $status -ne 124 ] || fail "simulation ran past $limit_s s"
[ $status -eq 0 ] || fail "vvp exits with $status"
verdict=$(grep -E '^FOUR_STATE (PASS|FAIL)' "$out/sim.log" | tail -1)
case "$verdict" in
  "FOUR_STATE PASS") echo "CHECK $name PASS"; exit 0 ;;
  "FOUR_STATE FAIL"*) fail "${verdict#FOUR_STATE FAIL }" ;;
  *) fail "the testbench gave no verdict (see $out/sim.log)" ;;
esac
