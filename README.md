# Samosa-DET

Samosa-DET is the soft-output MIMO detector of one 100 MHz uplink carrier: eight spatial layers,
64-QAM, selective-spanning fast enumeration (SSFE) over 16 programmed paths. It takes one rotated
receive vector every eight cycles of a 900 MHz clock and sends 48 max-log LLRs per vector to the
LDPC decoder. It is hardened on ASAP7 as two levels: the path tile `ssfe_tile`, hardened once and
placed 16 times, and the top `samosa_det`, which holds the spine logic, eight 256x64 SRAMs for the
R factors and the tiles.

![Top placed, run top-p4: SRAMs at the west end, two mirrored rows of eight tiles, spine logic between them](runs/samosa_det_place.png)

**Status: not signed off.** Both levels are placed on their designed floorplans. The tile has been
routed and streamed to GDS (run tile-r2), and misses hold by 5.2 ps after extraction on input ports.
The top has no clock tree yet and misses setup at placement by 6.9 ps (run top-p5).
`signoff` has not made a whole run at either level. Every open item stands in `signoff/pending`.

## Targets and measured results

| Target (the specification's) | Measured | Run |
|---|---|---|
| Core clock 1.111 ns at SS, setup | tile +80.7 ps at placement, +128.5 ps routed and extracted; top -6.9 ps (TNS -20.3 ps) at detailed placement, ideal clock | tile-p3, tile-r2, top-p5 |
| Hold at FF, 8 ps uncertainty | tile -5.2 ps (TNS -38.3 ps, input ports) after detailed route and extraction; top not run | tile-r2 |
| Register-port clock 5 ns, asynchronous | no failing path at placement | top-p4 |
| Port budgets: vector 722 ps, R 500 ps, LLR 444 ps, register port 2 ns | no failing port path at placement | top-p4 |
| One vector per 8 cycles | 8.00 cycles per vector | bench, test=workload |
| Last LLR within 56 cycles | 54 cycles, worst vector | bench, test=workload |
| Recursion of exactly 4 cycles | 4 cycles, by the tile's schedule | tile bench, all runs |
| Tile utilization 58%, 1.6:1 | core sized at 58% of the synthesized scan cells, 1.59:1 | tile-p3 |
| Top channels at most 10 um | 9.632 um (SRAM), 4.32 um (between tiles) | top-p4, `check-channels` |
| SLVT at most 25% of cells per level | 0% at both levels | tile-p3, top-p4, `check-vt` |
| Static IR drop 3% (top 2%, tile 1%) | not run yet | |
| About 338,000 cells placed | 342,415 (16 x 17,903 + 55,967) | tile-p3, top-p4 |
| Bit-exact against the reference model | all 12 top and 5 tile runs pass | bench |

The runs are described in `runs/README.rst`. The placement figures of tile-p3 and top-p4 come from the flow of commit `b34e2e0`, those of tile-r2 and
top-p5 from the flow of `c401897`, all on the RTL of `a1428fb`, as do the bench figures.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `tile/` (the path tile), `top/` (the spine units and `samosa_det`), `lib/` (clock gate, synchronizer, reset and SRAM wrappers) |
| `tb/` | top and tile testbenches, and the simulation models of the SRAM and the clock gate cell |
| `model/` | the bit-exact reference model, its self-test and the case generator |
| `tests/cases/` | cases written by the model (generated, do not edit) |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/`, `scripts/` | the Yosys and OpenROAD stages, the odb scripts and the project's own checks |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface specification and design review |
| `runs/` | run table, run records and layout pictures |

## Tools

The project needs the installed `signoff` command (the project's sign-off), Yosys with read_slang,
OpenROAD, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3, GNU make, and
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the model's self-test, `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the four-state reset simulation, the tile flow through detailed placement with its
constraint and floorplan checks, and `signoff run --early` on the placed tile and the synthesized top.

`make tile` and `make top` build each level through placement, and `make tile-gds` and `make top-gds`
go on through the clock tree, global and detailed routing, fill, extraction and GDS. `make -k signoff`
rebuilds both levels to GDS and runs `signoff` and the project's own checks (`make own-checks`). The
top's clock tree is still the stock one, which the top cannot use (see `runs/top-placement.rst`), so
that run does not pass yet.

Stages rerun when the content of their inputs changes. Set `NUM_THREADS` (default 8) to pin the
thread count.

## Known open items

- The top misses 1.111 ns at placement by 6.9 ps on the core reset's fanout into the reduction
  (`runs/top-placement.rst`), with an ideal clock. The flow runs no setup repair before the tree yet.
- The top needs its own clock trunk along the spine. The stock tree builder clocked the issue
  controller at 1,004 ps and the tile pins at 442 ps (setup -463 ps, hold -231 ps before repair).
- No whole `signoff` run, IR drop, DRC or LVS at either level yet. The hand-off views built so far are
  the tile's GDS, abstract LEF and Liberty models at SS, TT and FF (from tile-r2).
- One control mutant survives at the top: the tile's leaf register enable held open, which changes
  no top output, because the leaf banks capture the leaf bus only on a write. The interface does not
  say that the leaf outputs hold between results, so the tile bench does not check it.
- The tie rule (ties to the lower tile index) cannot be seen at the LLR port, because tied leaves
  give an LLR magnitude of 0 on every bit where they differ.
