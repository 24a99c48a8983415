# Raccoon-TCD

Raccoon-TCD is the receive trellis decoder array of a quad-port 1000BASE-T PHY, hardened in IHP SG13G2 at
125 MHz. Each of four decoder tiles (`tcd_tile`) decodes one port's 8-state 4D trellis code over four PAM5
pairs at one symbol per cycle, so every port carries 1 Gb/s. The top level (`tcd_top`) places the tile four
times in one row and adds the pair-deskew feeders, the MSE monitors, the APB3 registers, capture control and
four 256x48 capture SRAMs. The front end's 128-bit ADC bus crosses the block west to east in 6 cycles.

![The top level after placement: four tiles at R0 in one row, SRAMs mirrored below them](runs/tcd_top.place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

Not signed off. The RTL, the model and the testbench agree bit for bit, and the bench reaches every line and
branch of the RTL at both levels. With the loop rebuilt for placement (runs/tile_loop_timing.rst), the tile
places at -0.377 ns of setup slack at the slow corner, inside the -0.4 ns target. The top places at -0.439 ns,
just outside it, after each constant got a tie cell of its own. Neither level is routed: the tile's detailed
route of the previous RTL was left with five Metal2 shorts beside clock nets after 43 iterations, the current
tile's route was stopped unfinished, and the top's global route overflowed over the tiles, whose abstract
blocked Metal5. No GDS and no whole sign-off run exist yet. The figures below come from the runs and commits
named in the table; runs/runs.csv lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per port | at least 1.0 Gb/s | 1.000 Gb/s | bench `workload`, commit 8fc4e48 |
| Decoder latency, tile input to decision | at most 22 cycles | 19 cycles (depth 14) | bench `workload`, commit 8fc4e48 |
| ADC bus pass-through | exactly 6 cycles | 6 cycles | bench `workload`, commit 8fc4e48 |
| Bench runs, both levels | all pass | 11 of 11 | `signoff --only lock,design,bench`, commit 8fc4e48 |
| Coverage, both levels | 90% of lines and branches | 100% and 100% (one branch excluded at the top) | `signoff --only coverage`, commit 8fc4e48 |
| Mutants caught | 26 of 30, 14 of 20 control | top 28/30, 19/20; tile 28/30, 15/20 | `signoff --only mutants`, commit 8fc4e48 |
| Tile size at synthesis | 19,000 cells planned, 57,000 ceiling | 64,066 cells, 757,000 um2 | flow synthesis, commit 8fc4e48 |
| Top's own size at synthesis | 12,000 cells planned, 36,000 ceiling | 32,423 cells | flow synthesis, commit 8fc4e48 |
| Tile setup WNS at placement, slow corner | no worse than -0.4 ns | -0.377 ns (TNS -145 ns) | runs/tile_loop_timing.rst, commit 8fc4e48 |
| Tile hold WNS at placement, fast corner | at least 0 | +0.087 ns | runs/tile_loop_timing.rst, commit 8fc4e48 |
| Tile setup WNS after the clock tree | 0 at sign-off | -0.572 ns (hold +0.048 ns) | runs/tile_loop_timing.rst, commit 8fc4e48 |
| Top setup WNS at placement, slow corner | no worse than -0.4 ns | -0.439 ns (-0.022 ns before each constant got a tie cell of its own) | runs/top_route.rst (previous tile views) |
| Top setup WNS after the post-tree repair | 0 at sign-off | -0.799 ns (hold +0.020 ns) | runs/top_route.rst (previous tile views) |
| Clock insertion, flat, slow corner | at most 4.6 ns | 3.91 ns | `make clock-flat`, placement parasitics |
| Clock skew, flat, slow corner | at most 0.6 ns | 0.618 ns | `make clock-flat`, placement parasitics |
| Hold-buffer area | under 8% of cell area | tile 0.26%, top 2.11% | `make check-hold-area`, placed databases |
| Scan chains | every chain shifts | tile 8 of 600, top 9 (2,991 to 2,992 and 1,934) | `make scan-sim-tile scan-sim-top`, placed databases of commit b3ea463 |
| Four-state run after reset | no unknown control output | none in 1,546 sym_clk cycles | `make xsim`, commit b3ea463 |
| Static IR drop | 1.5% per level | not measured | |
| DRC, LVS, routing | clean | not routed | |

## What is closed and what is open

Closed: the specification, the bit-exact Python model and its tests, the RTL of both levels, the eleven bench
runs, coverage and the mutants bars at both levels, the constraints of both modes at both levels, the
floorplans and power grids, scan stitching with its flush simulation, the tile's placement within the timing
target, the clock trees of both levels, and the own scripts (flat timing, flat clock, pin alignment,
hold-buffer area, pin order, scan flush, four-state run).

Open, in the order they block sign-off (signoff/pending lists each with its figure):

1. Routing. The tile must route with the current RTL; the last route of the previous RTL was left with five
   Metal2 shorts between clock-tree and signal nets after 43 iterations (runs/tile_route.rst), so the route
   stage needs a bound on the router's iterations and a scripted repair. The top's global route does not
   converge: the tile's abstract blocks the whole of Metal5, since the grid's via stacks from Metal1 to
   TopMetal1 touch it, so about 199 nets between the north and south bands must share the 20 um channels
   (runs/top_route.rst). The abstract now keeps only the grid's via pads on Metal5; the top's global route
   has not been run on it. The top still places on views of the previous tile.
2. Timing after the tree: tile -0.572 ns, top -0.799 ns, both before routing and extraction; the flat skew
   is 0.618 ns against 0.6 ns.
3. Size. The tile synthesizes to 64,066 cells, above the sign-off ceiling of 57,000, most of it in the
   look-ahead's residual slicers and the loop's mux trees; the specification gives the corrected size.
4. GDS, hand-off views from routed databases and the whole sign-off run at both levels; then the RTL freeze.
5. The sweep of both resets over every sym_clk phase of a handshake is not run (the bench covers a few
   phases). The bench does not observe when a tile's clock gate closes after a disable.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. No kit file is copied into the repository.

## Building and testing

The test command is

    make ci

which runs the model and script tests (pytest), `signoff run --only lock,design,bench,coverage,mutants` at
both levels, the tile's flow through global placement with the floorplan check, and `signoff run --early` on
the tile's placed database and the top's synthesized netlist. `.ci/run` installs what it needs and calls it.

Each level is built stage by stage under `build/` (`make tile-place`, `tile-clock`, `tile-route`,
`tile-gds`, `tile-final-views`; `make top-place`, `top-clock`, `top-route`, `top-gds`, `top-views`); each stage
saves a database and reruns only when the content of its inputs changes. `make signoff` builds both levels to
GDS, runs `signoff` on each level and then the project's own scripts (`flat-timing`, `clock-flat`,
`check-pins`, `check-hold-area`, `pin-order`, `gatesim`). `python3 tests/make_cases.py` regenerates the
bench vectors in `tests/cases/` from the model.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | Bit-exact Python model and stimulus generator |
| tb/, tests/ | Testbench of `tcd_top`, vector generator and vectors, gate-level simulations, pytest tests |
| flow/ | Synthesis script, Tcl library, per-level stage scripts, SDC, floorplan check |
| scripts/, mk/ | Own sign-off scripts and their make fragments |
| designs/, signoff/ | Design descriptions and sign-off configurations (the limits files are the specification's) |
| doc/ | Specification, interface, review table |
| runs/ | Table of runs, run records, layout pictures |
