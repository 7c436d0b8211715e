# Samosa-DET

Samosa-DET is the soft-output MIMO detector of one 100 MHz uplink carrier: eight spatial layers,
64-QAM, selective-spanning fast enumeration (SSFE) over 16 programmed paths. It takes one rotated
receive vector every eight cycles of a 900 MHz clock and sends 48 max-log LLRs per vector to the
LDPC decoder. It is hardened on ASAP7 as two levels: the path tile `ssfe_tile`, hardened once and
placed 16 times, and the top `samosa_det`, which holds the spine logic, eight 256x64 SRAMs for the
R factors and the tiles.

![Top of run top-r13d after detailed route and its two ECO stages: SRAMs at the west end, two mirrored rows of eight tiles, spine logic between them](runs/samosa_det_routed_r13d.png)

**Release 1.0: the tile is signed off, the top is not.** Release 1.0 is commit `b8764ba`, run as
`make signoff SIGNOFF_FLAGS=--release` in a clean clone of it, with the stage databases of top-r8's
clone wherever their inputs' content was unchanged (run top-r9 and tile-r4, `runs/release-1.0.rst`).
`SIGNOFF PASS ssfe_tile` under the release bars. The top ends `SIGNOFF FAIL samosa_det`: it passes
routing, DRC, LVS, static IR drop, port skew, equivalence, RTL match, structure, crossings,
constraints, gate-level simulation and power, and fails setup (-132.8 ps at SS), hold (-11.2 ps at
FF on SRAM address inputs, -2.8 ps at TT on one scan input), slew (162 pins at SS) and clock slew
(63.3 ps at TT on one pin against 60). Of the own checks, the four-state run, scan shift at both
levels, SLVT share, channels and the clock tree pass, and flat timing fails. The top's ECO round of
this commit routes every net again, which ended clean but detoured nets on critical paths; the best
top timing so far is top-r7's (setup -37.3 ps, 10 slew misses, clock slew 82.0 ps), from a round that
routed only the changed nets (`runs/top-route.rst`).

**Since release 1.0.** The causes of the top's misses were fixed in the flow (`runs/top-closure.rst`):
chains stitched along the clock gates, SLVT swaps in setup repair, setup and hold closed on the
routed estimate at global route with the slew buffers kept and slew repaired with a margin, tile
views taken at the top's edges and carrying their registers' mean clock insertion for the tap
balance, an early derate on the tile's view that matches flat timing, registers on branch nets of the
tree given leaf buffers of their own, and an ECO round that routes only the changed nets. The previous
signed-off run, tile-r7 and top-r12 (`make -j2 signoff NUM_THREADS=10 SIGNOFF_FLAGS=--record` of
`77880d6`, the tile from its tree and the top from its floorplan), ends `SIGNOFF PASS ssfe_tile` and
`SIGNOFF FAIL samosa_det`: the top meets setup (+16.8 ps at SS) and clock slew (39.9 ps at TT), and
misses hold by 3.9 ps at FF on two SRAM write-data inputs and one tile pin's slew (102.3 ps against
100); its only failed check, clocks, failed on a pending row that nothing failed under any more,
removed since. Routing, DRC, LVS, IR (1.38%), power (119.131 mW) and levels pass, and the wire is
1.630 m. Flat timing agrees with the top (the same -3.9 ps hold endpoint, setup +15.4 ps), and the
clock tree check passes.

Since top-r12 the top's RTL decides retire rule (a) at the acceptance, the ECO stage and the final
report time SS, TT and FF, and flat timing judges hold at SS too. Their run, tile-r8 and top-r13,
signed the tile off again (`SIGNOFF PASS ssfe_tile`, tile-r7's figures). The top was stopped in
detailed route and then resumed from its global route with the flow of `9c05347`. It ends
`SIGNOFF FAIL samosa_det`: setup misses by 5.2 ps at SS on five vector inputs, four register-port
input buffers exceed the 320 ps slew limit at SS, and hold, which passes, leaves top-r12's pending
hold row with nothing to excuse (removed since). Clocks, routing, DRC, LVS, IR, power (119.363 mW) and the bench pass. The own checks pass except
flat timing, which fails on the same five setup endpoints and passes hold at SS and FF
(`runs/top-closure.rst`, sign-off of top-r13).

**Latest: tile-r8 and top-r13d.** A second ECO stage (`12_eco`) now runs one more round on the first
stage's result where it still misses. On top-r13's routed database it swapped 30 cells on the vector
inputs to a faster threshold voltage, trading hold margin that the first round had left there (+25 to
+28 ps at FF) for setup, and gave each of the four register-port inputs over the slew limit a buffer at
the spine end of the channel beside the tile that their pins lie over. Both levels sign off: `SIGNOFF PASS samosa_det` (29 passed; setup +9.8 ps at SS, hold +8.2 ps at FF, no slew miss, DRC, LVS, IR, clocks and power at 119.364 mW pass) beside `SIGNOFF PASS ssfe_tile`, and the own checks pass, flat timing included (setup +9.8 ps at SS, hold +26.6 ps at SS and +7.0 ps at FF); the hand-off views were built. The layout was resumed from top-r13's first ECO stage in a clone that kept its stage databases, not built from an empty folder. Release 1.1,
one run from an empty folder with the release bars, is not made yet (`runs/top-closure.rst`, top-r13c
and top-r13d). The record (`runs/signoff.csv`) holds tile-r8's and top-r13d's figures.

**RTL freeze.** The RTL is frozen at commit `3684808`, and the top's vector input changed once
since, at `8c0b4b1`, to decide retire rule (a) at the acceptance (specification, section RTL freeze). The outlines derived from it are a tile of
81.648 x 51.840 um (core at 58% of the synthesized scan cells, 1.6:1) and a top of
749.088 x 197.640 um (channels of 9.632 um at the SRAMs and 4.32 um between tiles, under the
10 um rule). The derivations are in the specification, section Floorplan.

## Targets and measured results

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 1.111 ns, setup at SS | tile +40.0 ps (sign-off); top -132.8 ps (sign-off, 236 endpoints, TNS -10.85 ns, reduction); latest: top +9.8 ps at SS, tile +33.4 ps (sign-off) | tile-r4 and top-r9 (release 1.0); top-r13d, tile-r8 |
| Hold at FF, 8 ps uncertainty | tile +7.9 ps (sign-off); top -11.2 ps at FF on 44 SRAM address inputs, -2.8 ps at TT on one scan input (sign-off); latest: top +8.2 ps at FF, tile +8.1 ps (sign-off) | tile-r4 and top-r9 (release 1.0); top-r13d, tile-r8 |
| Register-port clock 5 ns, asynchronous | crossings pass at both levels; register-port port skew 1.9 ps | tile-r3, top-r6 |
| Port budgets: vector 722 ps, R 500 ps, LLR 444 ps, register port 2 ns | port skew passes (34.1 ps at SS against 55.6 ps); the port paths are not among the setup misses | top-r9 |
| One vector per 8 cycles | 8.00 cycles per vector | bench, test=workload |
| Last LLR within 56 cycles | 54 cycles, worst vector | bench, test=workload |
| Recursion of exactly 4 cycles | 4 cycles, by the tile's schedule | tile bench, all runs |
| Tile utilization 58%, 1.6:1 | core sized at 58% of the synthesized scan cells, 1.59:1; 64.7% after the tree, hold buffers and repair (sign-off) | tile-r3 |
| Top channels at most 10 um | 9.632 um (SRAM), 4.32 um (between tiles) | top-p4, `check-channels` |
| SLVT at most 25% of cells per level | 0% at both levels in release 1.0; top-r13d 3.5% (2,638 of 74,860 cells), tile 0% | top-r9, top-r13d, `check-vt` |
| Static IR drop 3% (top 2%, tile 1%) | tile 0.31%, fed at its M6 pins; top 1.55% VDD, 1.25% VSS, fed over 20 um bump pads | tile-r4, top-r9 |
| Tile clock | insertion 186.3 ps at SS with the trunk's BUFx12 drive (own check); skew 17.7 ps, port skew 9.0 ps (sign-off) | top-r9, tile-r4 |
| Top clock | insertion 606.0 ps at SS; tiles' registers -21.5 to +14.1 ps from the mean at SS, -9.4 to +11.9 ps at FF (own check, limit 30 ps); clock slew 63.3 ps at TT on one pin against 60 (sign-off); latest: insertion 610.7 ps at SS, tiles -20.9 to -8.0 ps at SS and -17.7 to +5.3 ps at FF (own check), clocks pass (sign-off) | top-r9; top-r13d |
| About 338,000 cells placed | 342,415 (16 x 17,903 + 55,967) | tile-p3, top-p4 |
| Bit-exact against the reference model | all 12 top and 5 tile runs pass | bench |
| Coverage, lines and branches | tile 100% and 100%; top 100% and 99.6% | `make ci` |
| Power (sustained workload, TT) | 119.5 mW for the top with its 16 tiles (4.619 mW each) and 8 SRAMs, 100% of 240,310 pins annotated; tile 4.619 mW, 100% of 67,517 pins (sign-off); latest: top 119.364 mW, tile 4.607 mW | top-r9, tile-r4; top-r13d, tile-r8 |

The release figures come from release 1.0 (commit `b8764ba`, `runs/release-1.0.rst`): the tile of
tile-r4 (the flow of `b22ef08`, with the same sign-off figures as tile-r3), and the top of top-r9 (the
flow of `b22ef08` to the detailed route, the ECO stage of `53e3c6d`). The best top figures, where
named, come from top-r7: the flow of `f0c9b11` to the detailed route and the ECO stage of `80272e4`.
All are on the RTL of `3684808`.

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
extraction and GDS. The ECO stage (`11_eco`) extracts the routed database and times both modes at SS,
TT and FF; where setup, hold, slew or capacitance is missed at any of them it repairs on those
parasitics, legalizes only the new and resized cells and routes again the nets that changed. On the
tile a second round, with small margins and only the repairs of what is still missed, runs where the
first leaves a miss (the top's settings allow one round). A second ECO stage (`12_eco`) times the
first one's result in the same way and, where it still misses, runs one more round with the small
margins, and repairs hold after that round's setup repair; the first stage's clean-up routes can move
a net that its repair did not touch. The last round's result is timed by the final stage, and a level
that misses nothing keeps its routed database unchanged. `make handoff`
collects the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC,
pin order and scan chains) under `build/handoff`. `make signoff` rebuilds both levels to GDS,
runs `signoff` on the tile while the top is built (on `TILE_SIGNOFF_THREADS`, default 2) and then on
the top, beside the project's own checks (`make own-checks`) and the hand-off; every part runs, and
the target fails if any of them fails. The own checks are the four-state reset run, the scan shift through every chain of
the routed levels, the SLVT share, the clock tree (insertion delay, skew and tile alignment), the top
channel widths, flat timing across both levels, and the floorplan and flow checks, which include the
tile utilization against 58%.

A release is `make signoff SIGNOFF_FLAGS=--release`, which runs both sign-offs with the release bars
(no open item may stand). `make latency-trace` runs the workload on the RTL and prints its worst
vector's events edge by edge against the 56-cycle bound (`runs/latency-trace.rst`).

Stages rerun when the content of their inputs changes. Set `NUM_THREADS` (default 8) to pin the
thread count.

## Known open items

- top-r13 misses setup by 5.2 ps at SS on five vector inputs (TNS -11.5 ps), after the ECO round's
  hold repair put 648 buffers on mostly these inputs, and four register-port input buffers
  (`reg_addr[8]`, `reg_wdata[1]`, `reg_addr[10]`, `reg_addr[11]`) reach 376 ps of slew at SS against
  320 ps, on nets that the detailed route took through many short M2 to M4 segments. Flat timing
  fails on the same setup endpoints. The pending rows are keyed to these items
  (`runs/top-closure.rst`, sign-off of top-r13).
- A whole run on one machine takes more than a working session: top-r13's detailed route took 3 hours
  42 minutes (31,254 violations after the first pass, half of the 3,975 after the second in the middle
  of the spine) and its ECO stage 2 hours 6 minutes.
- On top-r13's global route the vector inputs miss setup by 5.8 ps on the routed estimate after the
  last hold repair: with a minimum input delay of 0 and the constraints' 5% clock derates, hold at FF
  needs about 89 ps of data path, which the hold buffers give as about 230 ps at SS, against about
  280 ps that the 722 ps input budget leaves. The port registers lie within 28 ps of the mean clock
  arrival at SS and FF (sign-off allows 55.6 ps) (`runs/top-closure.rst`, tile-r8 and top-r13).
- The clock tree check drives the tile's clock port from a BUFx12 with no wire, a sharper edge than
  the tile's pin sees in the top (about 55 ps at SS), so it reads the tile's mean insertion about
  8 ps below the view's (187.0 against 195.1 ps at SS).
- The own floorplan check's threshold-voltage line reads the placed database, before any setup swap
  ("SLVT 0.0%"), so it says nothing of the routed top; the SLVT share check reads the final one.
- The ECO clean-up session retries a DRT-1231 stop in the same session, where the round's route
  goes on in a new one.
- Setup: release 1.0's top misses by 132.8 ps at SS (top-r9, 236 endpoints, reduction paths), because
  its ECO round routes every net again and the detailed router detoured nets on critical paths (one
  net from 73 to 119 um, mostly onto M2 and M3, on the same placement and global-route guides). The
  best top figure is top-r7's -37.3 ps on the vector inputs, whose round routed only the changed
  nets. That kind of round stopped on DRT-1231 on top-r8's route, at scan pins of flops whose
  neighbours had not moved, and held thousands of violations; its cause is not known
  (`runs/top-route.rst`, top-r7 to top-r9). top-r12's round, which routes only the changed nets and
  goes on in a new session after such a stop, met setup (+16.8 ps).
- Hold: -11.2 ps at FF on 44 SRAM address inputs and -2.8 ps at TT on one scan input (release 1.0).
  top-r7 passed at FF and TT and missed by 0.3 ps at SS.
- Slew: 162 pins over the limit at SS in release 1.0, on the nets that the round's route detoured
  (top-r7: 10).
- The ECO route's DRT-1231 stop comes from a wire that an untouched net keeps; the round now goes on
  in a new session, and top-r11's round did not stop. Its cause inside the router is not known.
- Most of the hold buffers at the tree now serve input ports (2,477 of 3,749 at the top), whose
  requirement comes from the reference register's uncredited trunk derate and the port registers'
  late clock (design review R7).
- The tile SDC's clock port keeps a BUFx2 driving cell where the top's trunk drives a BUFx12,
  because sign-off accepts no port driver above drive 8; the clock tree check uses the BUFx12 (a
  'tool:' row in `signoff/pending`).
- The early run of the synthesized top cannot judge the scan ports' functional bounds (a 'tool:'
  row in `signoff/pending`).
- The top's hold repair at global route runs on placement parasitics, because on global-route
  parasitics it did not end within 40 minutes (2,235 endpoints).
- One control mutant survives at the top: the tile's leaf register enable held open, which changes
  no top output, because the leaf banks capture the leaf bus only on a write. The interface does not
  say that the leaf outputs hold between results, so the tile bench does not check it.
- The tie rule (ties to the lower tile index) cannot be seen at the LLR port, because tied leaves
  give an LLR magnitude of 0 on every bit where they differ.
