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

Not signed off. The RTL is frozen at commit 4b5cf86 (runs/rtl_freeze.rst): every layout and sign-off figure
below comes from that RTL. The tile is routed without a marker or an antenna violation and has its GDS and
hand-off views; its whole sign-off run passes every check but two, which stay open: its size (64,056 cells
against a ceiling of 57,000) and its setup slack (-1.259 ns in the add-compare-select loop at the slow
corner, functional mode). The top is routed without a marker or an antenna violation on its third
floorplan, whose north band is sized for its placed cells and whose channels hold no rows: global route
without overflow, five detailed-routing passes to 0 markers, and a hold ECO (runs/top_route.rst). Its
setup and hold are met in the final stage's report (+0.368 ns, +0.015 ns). Its second whole sign-off run
(runs/top_signoff.rst) passed routing, antenna, slack, IR, LVS and every function check, left electrical,
equiv and rtl open under their rows and failed clocks (port skew 0.872 ns); it was stopped before DRC
ended (no marker in the main decks, 20 Metal3 min-area markers in one extra deck), so it recorded no
figures. What stays open at the top is listed below and in signoff/pending: slew on the reset nets, port
skew, the extra deck's markers, channels of 40.32 um against 25, and the tile's own sign-off. The figures below come from the runs and commits named in the table; runs/runs.csv
lists every run and runs/signoff.csv the recorded sign-off runs.

![The routed tile, Metal2 to Metal4 under the grid's TopMetal1 straps](runs/tcd_tile.route.png)

![The routed top: four tiles in one row, the north band above them, the SRAMs below](runs/tcd_top.route.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per port | at least 1.0 Gb/s | 1.000 Gb/s | tile sign-off `bench`, RTL 4b5cf86 |
| Decoder latency, tile input to decision | at most 22 cycles | 19 cycles | tile sign-off `bench`, RTL 4b5cf86 |
| ADC bus pass-through | exactly 6 cycles | 6 cycles | tile sign-off `bench`, RTL 4b5cf86 |
| Bench runs | all pass | tile 14 of 14, top 15 of 15 | tile and top sign-off |
| Coverage | 90% of lines and branches | passes at both levels (one top branch excluded) | tile and top sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | tile 29/30, 15/20; top 28/30, 20/20 | tile and top sign-off |
| Tile size | 38,000 cells planned, 57,000 ceiling | 64,056 cells (open) | tile sign-off `size` |
| Top's own size at synthesis | 12,000 cells planned, 36,000 ceiling | 32,423 cells (the top's `size` check passes) | flow synthesis, commit 8fc4e48; top sign-off `size` |
| Tile setup WNS, extracted, slow corner | at least 0 | -1.259 ns, TNS -1,027 ns (open) | tile sign-off `slack`; runs/tile_route.rst |
| Tile hold WNS, extracted | at least 0 | +0.030 ns | tile sign-off `slack` |
| Tile DRC, LVS, antennas | clean | clean | tile sign-off `drc`, `lvs`, `antenna` |
| Tile static IR drop | 1.5% | passes | tile sign-off `ir` |
| Tile power | | 77.6 mW (the run's `power_mw` figure) | tile sign-off `power` |
| Top setup WNS after the post-tree repair | 0 at sign-off | +0.516 ns (hold +0.020 ns) | runs/top_route.rst, commit 008a9ee |
| Top global route | no overflow | 0 overflow; -0.092 ns / +0.019 ns after repair on its routes | runs/top_route.rst, commit 008a9ee |
| Top detailed route | no marker | 0 markers after five passes, 0 after the antenna reroute and the hold ECO | runs/top_route.rst; top sign-off `routing` |
| Top setup and hold WNS, extracted | at least 0 | passes (final stage's report: setup +0.368 ns, hold +0.015 ns) | top sign-off `slack`, 36 of 36 |
| Top static IR drop | 1.5% | passes | top sign-off `ir` |
| Top antennas | clean | clean | top sign-off `antenna` |
| Top slew, load and fanout | Liberty and SDC limits | 10 of 19 items fail: slew up to 8.76 ns on the reset nets, fanout up to 17, SRAM read outputs up to 76 fF (open) | top sign-off `electrical` |
| Top port skew | at most 0.5 ns | 0.872 ns at the south band's port registers (open) | top sign-off `clocks` |
| Top LVS | clean | clean (tile black-boxed on its own passing run) | top sign-off `lvs` |
| Top DRC | clean | main decks clean; 20 M3.d markers in extra deck 5; extra decks 0, 3 and 4 not finished (open) | top sign-off `drc`, stopped run |
| Clock insertion, flat, slow corner | at most 4.6 ns | 4.886 ns (open) | `make clock-flat`, final databases of both levels |
| Clock skew, flat, slow corner | at most 0.6 ns | 1.074 ns (open); neighbouring tiles within 0.06 ns | `make clock-flat`, same |
| Hold-buffer area | under 8% of cell area | tile 0.26%, top 1.74% | `make check-hold-area`, final databases |
| Utilization | tile 50% to 62%, top 48% to 60% | tile 68.20%, top 32.83% (open) | `make check-hold-area`, same |
| Channels between tiles | at most 25 um | 40.32 um (open; a 24.96 um run did not finish its detailed route) | runs/top_route.rst |
| Flat timing, final databases | met | every top path met flat; setup -1.259 ns inside the tiles; hold +0.002 ns; views up to 0.228 ns optimistic on ADC hops (open) | `make flat-timing` |
| Pin-order files | written for both abstracts | tcd_top 232 west and 128 east pins, tcd_tile 136 and 136 | `make pin-order`, final abstracts |
| Tile pins, west against east | identical offsets | 128 ADC and 8 scan bits aligned | `make check-pins`, final abstract |
| Scan chains | every chain shifts | tile 8 of 8 chains of 596; top 8 sym_clk chains of 2,976 to 2,977 through the four tiles and the apb_clk chain of 1,934 | `make scan-sim-tile scan-sim-top GATESIM_STAGE=final`, final netlists |
| Four-state run after reset | no unknown control output | none in 1,546 sym_clk and 309 apb_clk cycles | `make xsim`, RTL 4b5cf86 |

The tile's sign-off figures come from the whole run recorded in runs/tile_signoff.rst (flow of commit
e94cd71; its GDS, streamed again after that run with commit 54ff63e, passed drc and lvs in a run of its own);
the top's from the second whole run in runs/top_signoff.rst (flow of commit 1e1612a); the own scripts ran on
the final databases of the same commits.

## What is closed and what is open

Closed: the specification, the bit-exact Python model and its tests, the RTL of both levels (frozen), the
bench, coverage and mutants bars at both levels, the constraints of both modes at both levels, the floorplans
and power grids, scan stitching with its flush simulation, the clock trees of both levels, the routes of both
levels with their GDS and hand-off views (GDS, abstract, Liberty at three corners each written in a session
of its own, netlist, SPEF, SDC), every check of the tile's sign-off but size and slack, the top's routing,
antennas, slack, IR drop and LVS, and the own scripts (flat timing, flat clock, pin alignment, hold-buffer
area and utilization, pin order, scan flush, four-state run).

Open, in the order they block sign-off (signoff/pending lists each with its figure):

1. The tile's setup slack: -1.259 ns in the add-compare-select loop after repair on the global routes; the
   RTL is frozen, so the next gains must come from the loop's placement and from sizing on the routes. The
   top's `levels` check waits for the tile's sign-off, and flat timing shows the same loop.
2. Size: the tile is 1.5 times its planned cell count, above the sign-off ceiling.
3. The top's slew, load and fanout misses (runs/top_route.rst): the reset nets reach up to 8.76 ns at the
   tiles' reset pins, four repair buffers drive up to 17 loads, and eight SRAM read outputs carry up to
   76 fF. Design repair in the top's ECO works from wire-load estimates and broke reset recovery, so the
   ECO mends hold only; these nets need buffering of their own on the routed database.
4. The top's clocks: port skew 0.872 ns at the south band's port registers (sign-off `clocks`), flat
   insertion 4.886 ns and skew 1.074 ns; the ADC hops between neighbouring tiles are within 0.06 ns. The
   south band below tile 1 has no delay chain in its tree and is clocked at 3.62 ns (scratch timing of the
   final database) against the tiles' 4.7 ns; not diagnosed further.
5. The top's DRC: a whole run of the decks to the end, and the 20 M3.d markers that extra deck 5 finds
   five to a tile, 3.2 um inside each tile's west edge, with the tile as a black box.
6. The floorplan: channels of 40.32 um against at most 25 um (a run at 24.96 um routed globally without
   overflow and met timing there, but its detailed route stopped in its fifth pass), and utilization
   outside the accepted band at both levels.
7. The sweep of both resets over every sym_clk phase of a handshake is not run (the bench covers a few
   phases). The bench does not observe when a tile's clock gate closes after a disable; four of the tile's
   five control-mutant survivors change that drain count.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. No kit file is copied into the repository.

One sign-off item stays open as a limit of the command rather than of the design, in a row of
signoff/pending whose reason starts with 'tool:': `tcd_top:equiv` (and the same eight inputs under
`tcd_top:rtl`). The equivalence checks compare the tiles' `scan_in` inputs, which the stitched chains drive
through lock-up latches, although they compare with `scan_en` and `scan_mode` at 0, where a tile does not
read them. The scan shift simulation of the final netlists (`make scan-sim-top GATESIM_STAGE=final`) stands
in for those eight inputs.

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
