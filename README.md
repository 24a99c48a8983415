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

Not signed off. The RTL, the model and the testbench are complete and agree bit for bit; both levels are
synthesized and placed on their floorplans at 8 ns. The top meets its placed timing target. The tile's
select-add-compare loop misses its budget by about 4 ns at placement, and both levels are larger than the plan
estimated. Nothing has been routed yet. The figures below come from the runs and commits named in the table;
runs/runs.csv lists every run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per port | at least 1.0 Gb/s | 1.000 Gb/s | bench `workload`, commit 5d4f3a2 |
| Decoder latency, tile input to decision | at most 22 cycles | 19 cycles (depth 14) | bench `workload`, commit 5d4f3a2 |
| ADC bus pass-through | exactly 6 cycles | 6 cycles | bench `workload`, commit 5d4f3a2 |
| Bench runs, both levels | all pass | 11 of 11 | `signoff --only lock,design,bench`, commit 5d4f3a2 |
| Mutants caught | 26 of 30, 14 of 20 control | top 27/30, 19/20; tile 27/30, 14/20 | `signoff --only mutants`, commit ddfda65 |
| Tile size at synthesis | 19,000 cells planned, 57,000 ceiling | 68,535 cells, 787,000 um2 | flow synthesis of commit 5d4f3a2 |
| Top's own size at synthesis | 12,000 cells planned, 36,000 ceiling | about 38,700 cells | runs/top_placement.rst |
| Tile setup WNS at placement, slow corner | no worse than -0.4 ns | -3.965 ns (TNS -6,611 ns) | runs/tile_placement.rst |
| Tile hold WNS at placement, fast corner | at least 0 | +0.086 ns | runs/tile_placement.rst |
| Top setup WNS at placement, slow corner | no worse than -0.4 ns | -0.320 ns (hold +0.022 ns) | runs/top_placement.rst |
| Clock insertion and skew | at most 4.6 ns and 0.6 ns | not measured (no clock tree yet) | |
| Static IR drop | 1.5% per level | not measured | |
| DRC, LVS, routing | clean | not run | |

## What is closed and what is open

Closed: the specification, the bit-exact Python model and its tests, the RTL of both levels, the eleven bench
runs at both levels, the mutants bars at both levels, the constraints of both modes at both levels, the
floorplans and power grids, and placement of both levels.

Open, in the order they block sign-off:

1. Tile timing. The loop (decision and last-symbol registers, mux trees, branch metrics, path-metric compare,
   winner select) arrives at about 11.8 ns against 7.4 ns required at placement. See runs/tile_placement.rst.
2. Size. The tile synthesizes to about three times the planned 19,000 cells, most of it in the look-ahead
   table (160 residual subtractors and slicers) and the loop's mux trees; the top's own logic is about twice
   its plan, most of it in the MSE monitors. The corrected sizes are in the specification.
3. Scan stitching, clock trees, routing, GDS, hand-off views and the whole sign-off run are not done. The own
   scripts for scan shift, four-state simulation, flat timing, pin alignment, insertion and skew are not built.
4. The sweep of both resets over every sym_clk phase of a handshake is not run (the bench covers a few phases).

signoff/pending is not written yet, since no whole sign-off run has been made.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. No kit file is copied into the repository.

## Building and testing

The test command is

    make ci

which runs the model and check tests (pytest), `signoff run --only lock,design,bench,mutants` at both levels,
the tile's flow through global placement with the floorplan check, and `signoff run --early` on the tile's
placed database and the top's synthesized netlist. `.ci/run` installs what it needs and calls it.

`make tile-place`, `make top-place` and `make views` build the levels stage by stage under `build/`; each
stage saves a database and reruns only when the content of its inputs changes. `python3 tests/make_cases.py`
regenerates the bench vectors in `tests/cases/` from the model.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | Bit-exact Python model and stimulus generator |
| tb/, tests/ | Testbench of `tcd_top`, vector generator and vectors, pytest tests |
| flow/ | Synthesis script, Tcl library, per-level setup, floorplan and power-grid scripts, SDC, checks |
| designs/, signoff/ | Design descriptions and sign-off configurations (the limits files are the specification's) |
| doc/ | Specification, interface, review table |
| runs/ | Table of runs, run records, layout pictures |
