# Raccoon-TCD

Raccoon-TCD is the receive trellis decoder array of a quad-port 1000BASE-T PHY, hardened in IHP SG13G2 at
125 MHz. Each of four decoder tiles (`tcd_tile`) decodes one port's 8-state 4D trellis code over four PAM5
pairs at one symbol per cycle, so every port carries 1 Gb/s. The top level (`tcd_top`) places the tile four
times in one row and adds the pair-deskew feeders, the MSE monitors, the APB3 registers, capture control and
four 256x48 capture SRAMs. The front end's 128-bit ADC bus crosses the block west to east in 6 cycles.

![The top level after placement: four tiles at R0 in one row, SRAMs mirrored below them (floorplan of commit dd08258)](runs/tcd_top.place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

Not signed off. The RTL is frozen at commit 4b5cf86 (runs/rtl_freeze.rst), and every layout and sign-off
figure below comes from that RTL.

The tile is routed without a marker. Its setup miss in the add-compare-select loop is down from -1.259 to
-1.050 ns (TNS from -1,027 to -389 ns) after a sizing round on the extracted routes in its final stage; a
wire model set from the routes and a placement band for the loop were tried and dropped
(runs/tile_loop_closure.rst). Its whole sign-off run on that database ended FAIL with 26 checks passing:
slack stays open, 9 nets that the round routed again broke the antenna rule (the stage now repairs them),
and `record` fails because the setup figure improved. Its size and die goal now pass.

The top's symbol-clock chains now run through the tiles first and then the top's own registers, so that
every tile scan input is driven as in the RTL. On the routed top, `equiv` and `rtl` pass (the 'tool:' row
is gone) and the scan flush passes every chain. Its bands and zones are sized by the cells they hold at
52%, which takes the die from 9.38 to 8.69 mm2, above the goal of 8.3 mm2, with a starting utilization of
38.7% against 52%: the SRAM row leaves rows beside the SRAMs that only the capture logic can use
(runs/top_floorplan.rst, doc/plan.rst). This layout routes without a marker.

The top of this work, on the routed tile's views, has been through a whole sign-off run: 28 checks pass,
slack (+0.153 ns setup, +0.061 ns hold), equivalence, LVS and the kit's main DRC decks among them; `levels`
and the die goal stay open, and `record` fails on the figures that the new outline moves
(runs/top_floorplan.rst). Both levels were built by hand stage by stage from the committed scripts in
this work, not yet by one `make signoff` from a clean checkout, whose last run (commit 463d08c, the earlier
layouts) is in runs/make_signoff.rst. What stays open is listed below and in signoff/pending. runs/runs.csv
lists every run and runs/signoff.csv the recorded sign-off runs.

![The routed tile, Metal2 to Metal4 under the grid's TopMetal1 straps (route stage, flow of commit e94cd71)](runs/tcd_tile.route.png)

![The routed top of commit dd08258: four tiles in one row, the north band above them, the SRAMs below](runs/tcd_top.route.png)

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per port | at least 1.0 Gb/s | 1.000 Gb/s | tile sign-off `bench`, RTL 4b5cf86 |
| Decoder latency, tile input to decision | at most 22 cycles | 19 cycles | tile sign-off `bench`, RTL 4b5cf86 |
| ADC bus pass-through | exactly 6 cycles | 6 cycles | tile sign-off `bench`, RTL 4b5cf86 |
| Bench runs | all pass | tile 14 of 14, top 15 of 15 | tile and top sign-off |
| Coverage | 90% of lines and branches | passes at both levels (one top branch excluded) | tile and top sign-off |
| Mutants caught | 26 of 30, 14 of 20 control | tile 29/30, 15/20; top 28/30, 20/20 | `signoff run signoff/tcd_tile.toml --only lock,design,bench,coverage,mutants -j 4`, and the same for `signoff/tcd_top.toml`, on commit bec3978 |
| Tile size | 64,000 cells planned, 96,000 ceiling | 64,066 cells at synthesis, passes | `signoff run signoff/tcd_tile.toml --only size`, RTL 4b5cf86 |
| Top's own size at synthesis | 12,000 cells planned, 36,000 ceiling | 32,423 cells (the top's `size` check passes) | flow synthesis, commit 8fc4e48; top sign-off `size` |
| Tile setup WNS, extracted, slow corner | at least 0 | -1.050 ns, 1,566 of 9,545 endpoints, TNS -389 ns, after the final stage's sizing round; -1.259 ns before it (open) | tile sign-off `slack` on the sizing round's database (runs/tile_loop_closure.rst) |
| Tile hold WNS, extracted | at least 0 | +0.033 ns | tile sign-off `slack`, same run |
| Tile DRC, LVS, antennas | clean | DRC and LVS clean; 9 antenna nets after the sizing round (open), which the final stage now repairs (0 after 2 rounds on the same database) | tile sign-off `drc`, `lvs`, `antenna`, same run |
| Tile static IR drop | 1.5% | passes | tile sign-off `ir` |
| Tile power | | 78.1 mW (the run's `power_mw` figure) | tile sign-off `power`, same run |
| Top detailed route | no marker | 0 markers after the route, the eco stage and the final stage's sizing and hold round | top sign-off on the layout of commit b54dc01 (runs/top_floorplan.rst), `routing` |
| Top setup and hold WNS, extracted | at least 0 | passes, 36 of 36 (setup +0.153 ns slow, hold +0.061 ns fast) | top sign-off on the layout of commit b54dc01 (runs/top_floorplan.rst), `slack` |
| Top static IR drop | 1.5% | 0.45% (5.4 mV) at the worst rail (static) | top sign-off on the layout of commit b54dc01 (runs/top_floorplan.rst), `ir` |
| Top antennas | clean | clean; sign-off does not judge the tiles' inputs, and the strict antenna script passed on the earlier layouts but was not run on this one | top sign-off on the layout of commit b54dc01 (runs/top_floorplan.rst), `antenna`; `make strict-antenna`, commit bc26e55 |
| Top slew, load and fanout | Liberty and SDC limits | passes, 19 of 19 | top sign-off on the layout of commit b54dc01 (runs/top_floorplan.rst), `electrical` |
| Top port skew | at most 0.5 ns | passes, 16 of 16 (port skew 0.259 ns) | top sign-off on the layout of commit b54dc01 (runs/top_floorplan.rst), `clocks` |
| Top LVS | clean | clean (the tile and the SRAM as black boxes, the tile on its own run) | top sign-off on the layout of commit b54dc01 (runs/top_floorplan.rst), `lvs` |
| Top DRC | clean | the main decks pass; the kit's extra decks were not run on this layout, and decks 0 and 4 have never ended (open) | top sign-off on the layout of commit b54dc01 (runs/top_floorplan.rst), `drc`; `make signoff-top-extra-drc` on commit bc26e55 |
| Clock insertion, flat, slow corner | at most 4.6 ns | 4.368 ns | `make -k flat-timing clock-flat check-hold-area check-pins` on the final databases of both levels of this work (runs/top_floorplan.rst) |
| Clock skew, flat, slow corner | at most 0.6 ns | 0.361 ns (fast corner 0.140 ns) | `make -k flat-timing clock-flat check-hold-area check-pins` on the final databases of both levels of this work (runs/top_floorplan.rst) |
| Hold-buffer area | under 8% of cell area | tile 0.26%, top 1.61% | `make -k flat-timing clock-flat check-hold-area check-pins` on the final databases of both levels of this work (runs/top_floorplan.rst) |
| Starting utilization, at the floorplan stage | tile 54%, top 52%, each within 1 point | tile 53.84%; top 38.7% (open); the final databases, reported only, read tile 68.20% and top 33.66% | `flow/check_floorplan.py` on the floorplans of commits 96721e6 (tile) and dd08258 (top); `make check-hold-area` for the final figures, commit bc26e55 |
| Channels between tiles | at most 25 um | 24.96 um | `make check-top`, commit bc26e55; floorplan of dd08258 |
| Die area | tile at most 1.6 mm2, top at most 8.3 mm2 | tile 1.557 mm2; top 8.69 mm2 (open) | floorplans of the flow, commits 96721e6 and dd08258 (runs/top_floorplan.rst) |
| Top equivalence with scan stitched | every macro input driven alike | `equiv` 6 of 6 and `rtl` 7 of 7, every register decided | `signoff run --only equiv,rtl` on the routed top of dd08258 (runs/top_floorplan.rst) |
| Flat timing, final databases | met | every top path met flat; setup -1.050 ns inside the tiles; hold +0.062 ns (fast); views within 0.05 ns but the 8 hops from the scan_in ports into tile 0, up to 0.077 ns (open) | `make -k flat-timing clock-flat check-hold-area check-pins` on the final databases of both levels of this work (runs/top_floorplan.rst) |
| Pin-order files | written for both abstracts | tcd_top 232 west and 128 east pins, tcd_tile 136 and 136 | `make pin-order`, final abstracts, commit bc26e55 |
| Hand-off views | GDS, LEF, Liberty at 3 corners, netlists, SPEF, SDC of both modes, pin-order files | 26 views of both levels collected with their manifest; the check passes (VDD and VSS are supply pins in every Liberty view) | `make handoff HANDOFF_SOURCE=<build>` (commit aa1ee8b) on the final databases of this work |
| Tile pins, west against east | identical offsets | 128 ADC and 8 scan bits aligned | `make check-pins`, final abstract |
| Scan chains | every chain shifts | tile 8 of 8 chains of 596; top 8 sym_clk chains of 2,976 to 2,977 through the four tiles and the apb_clk chain of 1,934 | `make scan-sim-tile scan-sim-top GATESIM_STAGE=final`, final netlists, commit bc26e55; the new order on the routed top of dd08258 (runs/top_floorplan.rst) |
| Top power | | 386.43 mW with the four tiles at 78.09 mW each | top sign-off on the layout of commit b54dc01 (runs/top_floorplan.rst), `power` |
| Resets during a configuration commit | never a mixed configuration | 4,704 reset points over every sym_clk cycle of the handshake, none mixed | `tests/test_reset_sweep.py` in `make ci` |
| Four-state run after reset | no unknown control output | none in 1,546 sym_clk and 309 apb_clk cycles | `make xsim`, RTL 4b5cf86 |

The tile's figures come from its whole run on the database of its sizing round (runs/tile_loop_closure.rst),
and the top's and the own scripts' from the run on the top of commit b54dc01 with that tile
(runs/top_floorplan.rst). Rows that name another run or commit come from the earlier layouts.

## What is closed and what is open

Closed: the specification, the bit-exact Python model and its tests, the RTL of both levels (frozen), the
bench, coverage and mutants bars at both levels, the reset sweep of the configuration crossing, the
constraints of both modes at both levels, the power grids, the channels within 25 um, scan stitching with
its flush simulation, the clock trees of both levels, the tile's size, the top's equivalence with its
chains stitched, and on the earlier layout of commit bc26e55 every check of the tile's sign-off but size and
slack and the top's routing, antennas, slack, electrical limits, clocks, IR drop, LVS and DRC on the kit's
main decks, the own scripts (flat clock, pin alignment, hold-buffer area, pin order, scan flush, four-state
run, strict antennas), the views' check values timed on the layout, and a whole `make signoff` from a clean
checkout (runs/make_signoff.rst). `make handoff` collects both levels' views with a manifest, and
doc/integration.rst gives chip integration the outline, pins, budgets, clocks, resets, scan chains and
bring-up.

Open, in the order they block sign-off (signoff/pending lists each with its figure):

1. The tile's setup slack: -1.050 ns (TNS -389 ns) in the add-compare-select loop after the final stage's
   sizing round on the extracted routes. Three changes were tried at the cause (runs/tile_loop_closure.rst):
   a wire model set from the routes (worse at global route, dropped), a band for the loop (far worse at
   placement, dropped) and the sizing round (-1.259 to -1.050 ns). The worst paths take 8.4 to 8.7 ns of
   cell delay on the routes, so the next step is the loop's structure in the RTL. The top's `levels`
   check waits for the tile's sign-off, and flat timing shows the same loop.
2. The top's die, 8.69 mm2 against the goal of 8.3 mm2, and its starting utilization, 38.7% against 52%:
   every band and zone is sized by its cells at 52%, and the south band keeps the SRAM row and a 40 um
   capture strip, without which the global route overflowed (46,127). The north band's units cannot move
   beside the SRAMs, because every wire between the bands would pass through a channel or a zone
   (runs/top_floorplan.rst).
3. The tile's sizing round left 9 nets over the antenna rule, and its whole run fails `antenna` and
   `record` (the setup figure improved). The final stage now repairs those nets (0 after 2 rounds on the
   same database), but has not yet run in a whole build, and the top's `record` waits for the same
   rebuild. Both levels need one `make signoff` from a clean checkout on this flow.
4. Flat timing (`make flat-timing`): every top path meets flat, and every comparison with the tile's views
   is within 0.05 ns but the 8 hops from the `scan_in` ports into tile 0, which read up to 0.077 ns more
   optimistic for setup and 0.068 ns more pessimistic for hold on the views (slow corner, both modes). The
   0.282 ns on the last tile's scan outputs of the earlier layout is gone with the new chain order. The new
   difference is not traced.
5. The kit's extra rule decks on the top: decks 0 (181 rules) and 4 (the latch-up rules LU.c and LU.c1)
   have not ended in any run of the top. On the 24.96 um layout they had run for 4 hours 9 minutes without
   ending (runs/top_signoff.rst). They need a session that gives them most of its time.
6. Sign-off's benches cannot see a tile's core clock gate, because the gate changes no port and a bench
   may not reach inside the design. The tile's own gate bench (`tests/test_clock_gate.py` with
   tb/tcd_tile_gate_tb.sv, in `make ci`) checks every edge of the gated clock against the drain rule of the
   specification and reports eight broken copies of the tile. Sign-off still counts the drain changes as
   survivors: `signoff run signoff/tcd_tile.toml --only lock,design,bench,coverage,mutants -j 4` on commit
   bec3978 caught 29 of 30 mutants and 15 of 20 control mutants, as before, and four of the five control
   survivors and the other survivor (the gate's test enable held high) change only when the gate is open.
   The reset sweep of the configuration crossing runs the unit on its own, with ideal clocks at a 5:1
   ratio and no metastability model.
7. The kit's density rules are not checked: the block carries no metal fill.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3.11 with pytest, and
the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. No kit file is copied into the repository.

No sign-off item is open as a limit of the command. The earlier 'tool:' row for `tcd_top:equiv` is gone:
the check reported a real difference in how the tiles' scan inputs were driven, which the chain order now
removes.

Sign-off's DRC keeps the whole of each of a black box's shapes that lies near the top's metal, but merges
them property by property, and the tile's GDS names each wire's net in a property of its shapes: a via pad
near the tile's edge then came without the wire that it sits on and broke Metal3's minimum area (20 M3.d
markers in the second whole run of the top). The top's GDS therefore takes its cells' layouts without their
properties (`--no-cell-properties` in mk/top.mk); the shapes are the same, and the tile's own GDS keeps its
net names.

The flow's antenna check and sign-off's read the tile through its abstract, which carries no antenna values,
so the nets that cross the tile's edge are judged by neither. `make strict-antenna` runs a copy of the kit's
antenna deck, written at run time, over the top's GDS with the tiles' layouts in it. The copy counts a
junction only from the layer that joins it to a gate, where the kit's deck reads the finished net
(scripts/strict_antenna.py). It takes over an hour on this die.

## Building and testing

The test command is

    make ci

which runs the model and script tests (pytest, the tile's clock-gate bench among them), `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the tile's flow through global placement with the
floorplan check, and `signoff run --early` on the tile's placed database and the top's synthesized netlist,
side by side under one `make -k`. `.ci/run` installs what it needs and calls it. On a fresh clone of
commit 71dfbf8 with an empty HOME it passed in 7 min 18 s (12 min 40 s on commit 2c8d84d, with the
machine busy with layout runs), where the earlier order of the same checks took 22 to 25 minutes.

Each level is built stage by stage under `build/` (`make tile-place`, `tile-clock`, `tile-route`,
`tile-gds`, `tile-final-views`; `make top-place`, `top-clock`, `top-route`, `top-eco`, `top-gds`, `top-views`); each stage
saves a database and reruns only when the content of its inputs changes. `make -k -j3 signoff` builds both
levels to GDS, runs `signoff` on each level and the project's own scripts (`flat-timing`, `clock-flat`,
`check-pins`, `check-hold-area`, `pin-order`, `strict-antenna`, `gatesim`). The tile's sign-off run starts
as soon as its hand-off is written, beside the top's eco, final and view stages; the top's run follows it
whatever its verdict, and `signoff-levels` fails unless both passed. Each level's final Liberty views are
written one corner per session (flow/views.tcl), and their setup, hold and reset check values are then timed
again on the level's routed database (flow/model_checks.tcl): with the derates on, as tables over the input's
slew, and a reset's value without the clock latency that the model writer subtracts. Each corner writes
`model_checks_<corner>.report.csv` beside its view. The kit's extra rule decks on
the top are a target of their own, `make signoff-top-extra-drc`, since they take many hours on this die.
`make handoff` collects both levels' hand-off views from their final databases into `build/handoff/`,
with a manifest of each view's source and checksum and the pin-order files of the west and east edges
(doc/integration.rst describes them). `flow/correlate.tcl` with `scripts/correlate.py` times a stage's
worst paths with the placement's wire estimate and on the global routes, net by net.
`python3 tests/make_cases.py` regenerates the bench vectors in `tests/cases/` from the model, and
`python3 tests/make_antenna_cases.py` the layouts on which the strict antenna script is tried.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| model/ | Bit-exact Python model and stimulus generator |
| tb/, tests/ | Testbenches of `tcd_top` and of the configuration crossing under resets, vector generator and vectors, gate-level simulations, pytest tests |
| flow/ | Synthesis script, Tcl library, per-level stage scripts, SDC, floorplan check |
| scripts/, mk/ | Own sign-off scripts and their make fragments |
| designs/, signoff/ | Design descriptions and sign-off configurations (the limits files are the specification's) |
| doc/ | Specification, interface, review table |
| runs/ | Table of runs, run records, layout pictures |
