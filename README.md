# Samosa-DET

Samosa-DET is the soft-output MIMO detector of one 100 MHz uplink carrier: eight spatial layers,
64-QAM, selective-spanning fast enumeration (SSFE) over 16 programmed paths. It takes one rotated
receive vector every eight cycles of a 900 MHz clock and sends 48 max-log LLRs per vector to the
LDPC decoder. It is hardened on ASAP7 as two levels: the path tile `ssfe_tile`, hardened once and
placed 16 times, and the top `samosa_det`, which holds the spine logic, eight 256x64 SRAMs for the
R factors and the tiles.

![Top after detailed route and its ECO round, run top-r7: SRAMs at the west end, two mirrored rows of eight tiles, spine logic between them](runs/samosa_det_routed_r7.png)

**Status: not signed off.** The last `make signoff` from a clean checkout (run top-r6, commit
`cde6c67`, 3 h 31 min on 10 threads) rebuilt both levels to GDS and ran sign-off, the own checks and
the hand-off. The tile passes (`SIGNOFF PASS ssfe_tile`, the same figures as tile-r3). The top was
then routed again with a new clock balance and taken through the ECO stage's first repair round
(run top-r7, on top-r6's tile). Its sign-off passes routing, static IR drop (1.47% VDD, 1.27% VSS
against 2%), port skew, equivalence, RTL match, structure, crossings, constraints, LVS, gate-level
simulation and power. Setup (-37.3 ps at SS, on the vector input ports), one hold endpoint (-0.3 ps at
SS), clock slew (82.0 ps at TT on 32 pins) and 10 slew misses stay open in `signoff/pending`, where
each stands with its figure. Of the own checks, the four-state run, scan shift, SLVT share, channels
and the placed-flow checks pass, and the clock tree and flat timing fail. The flow at the head of the
repository was run again from a clean clone (run top-r8, `make signoff SIGNOFF_FLAGS=--release` at
`b22ef08`). Its tile repeats tile-r3, and its top routed clean through detailed route with the
leaves split at global route, parasitics read before the constraints in every session after the tree,
and the tile taps balanced again on extracted wires in the ECO round. That round's routing restarted
three times on DRT-1231 (a scan pin without an access point) and left 4,757 violations, and its
clean-up session stopped on the same error, so top-r8 ended in the ECO stage without a sign-off. Its
round's routed database, timed by the flow before the clean-up, read setup -22.8 ps with the vector
inputs repaired, hold -10.2 ps and 2 slew misses (`runs/top-route.rst`). The best signed-off top
stays top-r7.

**RTL freeze.** The RTL is frozen at commit `3684808`. The outlines derived from it are a tile of
81.648 x 51.840 um (core at 58% of the synthesized scan cells, 1.6:1) and a top of
749.088 x 197.640 um (channels of 9.632 um at the SRAMs and 4.32 um between tiles, under the
10 um rule). The derivations are in the specification, section Floorplan.

## Targets and measured results

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 1.111 ns, setup at SS | tile +40.0 ps (sign-off); top -37.3 ps (sign-off, 113 endpoints, TNS -1.11 ns, vector inputs) | tile-r3, top-r7 |
| Hold at FF, 8 ps uncertainty | tile +7.9 ps (sign-off); top passes at FF and TT, -0.3 ps at SS on one scan input (sign-off) | tile-r3, top-r7 |
| Register-port clock 5 ns, asynchronous | crossings pass at both levels; register-port port skew 1.9 ps | tile-r3, top-r6 |
| Port budgets: vector 722 ps, R 500 ps, LLR 444 ps, register port 2 ns | port skew passes (within 55.6 ps at SS); vector inputs miss setup by up to 37.3 ps | top-r7 |
| One vector per 8 cycles | 8.00 cycles per vector | bench, test=workload |
| Last LLR within 56 cycles | 54 cycles, worst vector | bench, test=workload |
| Recursion of exactly 4 cycles | 4 cycles, by the tile's schedule | tile bench, all runs |
| Tile utilization 58%, 1.6:1 | core sized at 58% of the synthesized scan cells, 1.59:1; 64.7% after the tree, hold buffers and repair (sign-off) | tile-r3 |
| Top channels at most 10 um | 9.632 um (SRAM), 4.32 um (between tiles) | top-p4, `check-channels` |
| SLVT at most 25% of cells per level | 0% at both levels | tile-p3, top-p4, `check-vt` |
| Static IR drop 3% (top 2%, tile 1%) | tile 0.31%, fed at its M6 pins; top 1.47% VDD, 1.27% VSS, fed over 20 um bump pads | tile-r3, top-r7 |
| Tile clock | insertion 186.3 ps at SS with the trunk's BUFx12 drive (own check); skew 17.7 ps, port skew 9.0 ps (sign-off) | top-r7, tile-r3 |
| Top clock | insertion 610.1 ps at SS; tiles' registers -34.7 to +28.5 ps from the mean (own check, limit 30 ps); clock slew 82.0 ps at TT on 32 pins against 60 | top-r7 |
| About 338,000 cells placed | 342,415 (16 x 17,903 + 55,967) | tile-p3, top-p4 |
| Bit-exact against the reference model | all 12 top and 5 tile runs pass | bench |
| Coverage, lines and branches | tile 100% and 100%; top 100% and 99.6% | `make ci` |

The tile figures come from the flow of commit `934341d` (reruns with the flows of `7fa3b6a` and
`cde6c67` gave the same sign-off figures). The top's come from run top-r7: the flow of `f0c9b11` to
the detailed route and the ECO stage of `80272e4`, on top-r6's tile. All are on the RTL of `3684808`.

The runs are described in `runs/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/` (the path tile), `top/` (the spine units and `samosa_det`), `lib/` (clock gate, synchronizer, reset and SRAM wrappers) |
| `tb/` | top and tile testbenches, and the simulation models of the SRAM and the clock gate cell |
| `model/` | the bit-exact reference model, its self-test and the case generator |
| `tests/cases/` | cases written by the model (generated, do not edit) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/`, `scripts/` | the Yosys and OpenROAD stages, the odb scripts and the project's own checks |
| `signoff/` | sign-off configurations, the locked limits, the top's feed points (generated by `make feed-points`) and the pending list |
| `doc/` | specification, interface specification, integration notes and design review |
| `runs/` | run table, run records, layout pictures and the sign-off record `signoff.csv` |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD and OpenSTA (`sta`), Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`),
Python 3, GNU make, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the four-state reset simulation, the tile flow through detailed placement with its
constraint and floorplan checks, and `signoff run --early` on the placed tile and the synthesized top.

`make tile` and `make top` build each level through placement, and `make tile-gds` and `make top-gds`
go on through the clock tree, global and detailed routing, the post-route timing ECO, fill,
extraction and GDS. The ECO stage (`11_eco`) extracts the routed database and times both modes at SS
and FF; where setup, hold, slew or capacitance is missed it repairs on those parasitics, legalizes
only the new and resized cells and routes again, and a level that misses nothing keeps its routed
database unchanged. `make handoff`
collects the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC,
pin order and scan chains) under `build/handoff`. `make signoff` rebuilds both levels to GDS,
runs `signoff` on the tile and then the top, then the project's own checks (`make own-checks`) and
the hand-off; every part runs, and the target fails if any of them fails. The own checks are the four-state reset run, the scan shift through every chain of
the routed levels, the SLVT share, the clock tree (insertion delay, skew and tile alignment), the top
channel widths, flat timing across both levels, and the floorplan and flow checks, which include the
tile utilization against 58%.

A release is `make signoff SIGNOFF_FLAGS=--release`, which runs both sign-offs with the release bars
(no open item may stand). `make latency-trace` runs the workload on the RTL and prints its worst
vector's events edge by edge against the 56-cycle bound (`runs/latency-trace.rst`).

Stages rerun when the content of their inputs changes. Set `NUM_THREADS` (default 8) to pin the
thread count.

## Known open items

- The top misses setup by 37.3 ps on the vector input ports after its ECO round (top-r7, sign-off).
  Those paths carry about 300 ps of hold buffers. The flow's own timing read them 29 ps better than
  sign-off because its sessions picked the port delays' reference register before the parasitics
  were read; read after the SPEF, the flow equals sign-off (`runs/port-reference.rst`). The flow now
  reads them first, and top-r8's ECO repaired the inputs on that view, but no sign-off has judged it
  yet. One scan input misses hold by 0.3 ps at SS.
- The ECO round's detailed route on top-r8 stopped three times with DRT-1231 on scan pins of
  untouched flops, each retry routed the round from its first pass again, and the clean-up session,
  which has no retry, stopped the stage on it. Its cause is not known.
- Clock slew is 82.0 ps at TT on 32 register clock pins of the LLR output rows, against 60 ps. The
  global-route stage now splits the leaves that are slow on the routed estimate, which on top-r7's
  placement took the pins over 60 ps on that estimate from 81 to 1 (`runs/top-clock.rst`). top-r8
  is the first routed run with that stage.
- 10 pins miss the slew limit at SS after the ECO round (222 on top-r6).
- Two tiles sit 30 to 35 ps early against the top's mean at SS (own clock tree check, top-r7), and
  flat timing misses setup by 41.9 ps into tile 15. The ECO round now moves each tile tap by delay
  buffers on extracted wires (top-r8: -27.7 to +29.0 ps before, -3.8 to +11.2 ps predicted after).
- The top's hold repair at global route runs on placement parasitics, because on global-route
  parasitics it did not end within 40 minutes (2,235 endpoints).
- One control mutant survives at the top: the tile's leaf register enable held open, which changes
  no top output, because the leaf banks capture the leaf bus only on a write. The interface does not
  say that the leaf outputs hold between results, so the tile bench does not check it.
- The tie rule (ties to the lower tile index) cannot be seen at the LLR port, because tied leaves
  give an LLR magnitude of 0 on every bit where they differ.
