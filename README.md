# Raccoon-TCD

Raccoon-TCD is the receive trellis decoder array of a quad-port 1000BASE-T PHY, hardened in IHP SG13G2 at
125 MHz. Each of four decoder tiles (`tcd_tile`) decodes one port's 8-state 4D trellis code over four PAM5
pairs at one symbol per cycle, so every port carries 1 Gb/s. The top level (`tcd_top`) places the tile four
times in one row and adds the pair-deskew feeders, the MSE monitors, the APB3 registers, capture control and
four 256x48 capture SRAMs. The front end's 128-bit ADC bus crosses the block west to east in 6 cycles.

![The top level of release 1.1 after placement: four tiles at R0 in one row, each port's SRAM in the north band above its tile (place stage of commit 3e96bd2)](runs/tcd_top.place.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the review table is [doc/design_review.rst](doc/design_review.rst).

## Status

**Release 1.1 is not signed off, and its whole build has not finished. The last whole sign-off run is release
1.0, which is not signed off either.** Release 1.1 changes the tile's RTL (survivor depth 12 and a restructured
add-compare-select loop, frozen at commit 3e96bd2, runs/rtl_freeze.rst) and the top's arrangement
(each port's SRAM and capture logic in the north band, rows only where the top's cells go, and the APB
read word selected by port last). A `make -k -j3 signoff handoff` from a clean clone of commit a5cd22f
(runs/release_1_1.rst) routed both levels and finished the tile: its final database reads setup -0.781 ns
(TNS -229.7 ns) on the flow's extraction against -1.050 ns at release 1.0, and sign-off's `slack` check
alone gives -0.78102 ns with hold +0.034 ns, with 10 Metal Spacing markers that its last route left. The tile's final stage took 2 hours 36 minutes, so the top's eco and final
stages, which wait for the tile's views, did not run in the session. The top routes with 0 markers. No
`signoff` run, own script or `--release` run exists for release 1.1. The route showed two faults of the
top's eco stage, mended in commits 692ac56 and 0faf2d9 and tried on a copy of that route database
(runs/top_floorplan.rst). The bench, coverage and mutants pass on the RTL at both levels, with a decoder
latency of 17 cycles.

Release 1.0 was built by one `make -k -j3 signoff handoff` from a clean clone of commit dd30e68 (RTL of
commit 4b5cf86) with an empty `build/`. That took 3 hours 22 minutes on one machine of 15 cores
(runs/release_1_0.rst); another build of the same commit took about 7 hours, most of it in the tile's
detailed route. `make signoff` on this commit builds release 1.1's RTL and flow, not those layouts. The
release 1.0 figures below come from the release 1.0 run. Its sign-off ended SIGNOFF OPEN at both levels.
The misses that stay, each in signoff/pending with its best figure:

1. `tcd_tile:slack`: setup -1.050 ns on release 1.0's routed tile (TNS -389 ns, 1,565 of 9,545 endpoints,
   slow corner) in the add-compare-select loop; release 1.1's RTL reads -0.934 ns at the repaired global
   route and -0.781 ns (TNS -229.6 ns) on its final database, by sign-off's `slack` check alone; that
   database also has 10 Metal Spacing markers.
2. `tcd_top:levels`: the tile's run does not pass.
3. `tcd_top:goals`: the die of release 1.0 is 8.69 mm2 against 8.3 mm2; release 1.1's outline is
   8.148 mm2 and routes with 0 markers, with no final database yet.
4. `check_hold_area` and `check_top_floorplan`: release 1.0's top starts at 38.7% against 52%; release
   1.1's starts at 52.24% and passes both on its global-route database.
5. `clock_flat`: on release 1.1's top at global route, the fast corner's skew is 0.667 ns against 0.6 ns,
   set by the PCS registers under the tiles. On the extracted routes those registers arrive early at
   the slow corner instead; the eco stage now balances both corners, and a stand-in run of it passes
   (fast skew 0.216 ns), but the release's own final database has not been measured.
6. `flat_timing`: the same loop, seen flat. Every comparison with the tile's views agrees within 0.05 ns
   on release 1.0 (runs/flat_timing.rst).

| Release 1.1, run so far | Specification | Measured | Run |
|---|---|---|---|
| Decoder latency, tile input to decision | at most 22 cycles | 17 cycles | tile and top `bench` on the RTL of commit 56a114c |
| Bench runs, coverage, mutants | all pass; 90%; 26 of 30, 14 of 20 control | tile 14 of 14, 100% and 100%, 29/30 and 15/20; top 15 of 15, 100% and 100%, 28/30 and 20/20 | `signoff run --only lock,design,bench,coverage,mutants` at both levels, RTL of commit 3e96bd2 (the tile's RTL as at 56a114c) |
| Tile size | 96,000 cells ceiling | 62,532 cells at synthesis | tile `size`, commit ce9d5c1 |
| Loop and look-ahead at zero wire | 1.3 ns and 1.0 ns better than release 1.0 | 0.437 ns and 0.024 ns better (open) | `make tile-zero-wire` (runs/tile_loop_restructure.rst) |
| Tile setup WNS, repaired global route, slow corner | at least 0 | -0.934 ns, TNS -1,048 ns, no overflow (open) | tile global route, commit ce9d5c1 |
| Tile die | at most 1.6 mm2 | 1.538 mm2 (1,200.00 x 1,281.42 um) | tile floorplan, commit ce9d5c1 |
| Top die | at most 8.3 mm2 | 8.148 mm2 (4,966.56 x 1,640.52 um) | top floorplan, commit 69294a8 |
| Top starting utilization | 52%, within 1 point | 52.24% | `check-hold-area` and `check-top` on the top's global-route database, commit 69294a8 |
| Top global route | no overflow | 0; setup +0.022 ns (slow), hold -0.028 ns (fast) at the repaired global route | top global route, commit 69294a8, and the build of a5cd22f |
| Tile detailed route, extracted | at least 0 at the final stage | -1.063 ns, TNS -560 ns, hold -0.015 ns, 4 markers, before the final stage | tile route stage, build of commit a5cd22f (runs/release_1_1.rst) |
| Tile final database | setup and hold at least 0, no marker | setup -0.781 ns, TNS -229.6 ns, 1,206 of 9,173 endpoints (slow); hold +0.034 ns (fast); 10 Metal Spacing markers (open) | tile final stage, build of commit a5cd22f, and `signoff run signoff/tcd_tile.toml --only slack` on it |
| Top detailed route, extracted | 0 markers | 0 markers; setup -0.809 ns and hold -0.066 ns before the eco and final stages | top route stage, build of commit a5cd22f |
| Top eco and final stages, stand-in | at least 0 | setup +0.106 ns, hold +0.059 ns, on the tile's early views | the eco and final scripts of commit 0faf2d9 on a copy of that build's route database (runs/top_floorplan.rst) |
| Clock insertion and skew, flat | at most 4.6 ns and 0.6 ns | 4.065 ns and 0.463 ns (slow); fast skew 0.667 ns (open) at global route; the stand-in final: 4.085 ns, fast skew 0.216 ns | `clock-flat` on the global-route databases of both levels, commit 69294a8; `scripts/clock_flat.py` on the stand-in final and the build's routed tile |

![The routed tile of release 1.1, Metal2 to Metal4 under the grid's TopMetal1 straps (route stage of the build of commit a5cd22f)](runs/tcd_tile.route.png)

![The routed top of release 1.1 (route stage of the build of commit a5cd22f): four tiles in one row, each port's SRAM in the north band above its tile](runs/tcd_top.route.png)

Unless a row names another run, the figures of the next table come from the release 1.0 run
(runs/release_1_0.rst): the tile's and the top's whole `signoff` runs on their final databases, and the own
scripts of the same build.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per port | at least 1.0 Gb/s | 1.000 Gb/s | release 1.0, tile `bench` |
| Decoder latency, tile input to decision | at most 22 cycles | 19 cycles | release 1.0, tile `bench` |
| ADC bus pass-through | exactly 6 cycles | 6 cycles | release 1.0, tile `bench` |
| Bench runs | all pass | tile 14 of 14, top 15 of 15 | release 1.0, `bench` at both levels |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels (one top branch excluded) | release 1.0, `coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | tile 29/30, 15/20; top 28/30, 20/20 | release 1.0, `mutants` |
| Tile size | 64,000 cells planned, 96,000 ceiling | 64,066 cells at synthesis | release 1.0, tile `size` |
| Top's own size at synthesis | 12,000 cells planned, 36,000 ceiling | 32,407 cells (passes) | release 1.0, top `size` |
| Tile setup WNS, extracted, slow corner | at least 0 | -1.050 ns, 1,565 of 9,545 endpoints, TNS -389 ns (open) | release 1.0, tile `slack` |
| Tile hold WNS, extracted | at least 0 | +0.032 ns (fast) | release 1.0, tile `slack` |
| Tile DRC, LVS, antennas | clean | clean, the kit's main and extra decks | release 1.0, tile `drc`, `lvs`, `antenna` (`antenna/nets`) |
| Tile static IR drop | 1.5% | 0.090% (1.08 mV) | release 1.0, tile `ir` |
| Tile power | | 78.10 mW | release 1.0, tile `power` |
| Top detailed route | no marker | 0 markers | release 1.0, top `routing` |
| Top setup and hold WNS, extracted | at least 0 | setup +0.147 ns (slow), hold +0.061 ns (fast), on the tile's views | release 1.0, top `slack` |
| Top static IR drop | 1.5% | 0.447% (5.4 mV) at the worst rail | release 1.0, top `ir` |
| Top antennas | clean | clean; the strict antenna script passes on the top's GDS with the tiles' layouts in it | release 1.0, top `antenna`, `strict-antenna` |
| Top slew, load and fanout | Liberty and SDC limits | passes, 19 of 19 | release 1.0, top `electrical` |
| Top port skew | at most 0.5 ns | 0.259 ns | release 1.0, top `clocks` |
| Top LVS | clean | clean (the tile and the SRAM as black boxes) | release 1.0, top `lvs` |
| Top DRC | clean | the kit's main and extra decks pass (862 rules, the tiles as black boxes, each checked by its own run with every deck); density not checked | release 1.0, top `drc`, and `signoff run signoff/tcd_top_extra.toml --only drc` on the release top, 2 h 41 min (runs/top_extra_drc.rst) |
| Top equivalence with scan stitched | every macro input driven alike | `equiv` 6 of 6 and `rtl` 6 of 6, every register decided | release 1.0, top `equiv`, `rtl` |
| Clock insertion, flat, slow corner | at most 4.6 ns | 4.368 ns | release 1.0, `clock-flat` |
| Clock skew, flat, slow corner | at most 0.6 ns | 0.361 ns (fast corner 0.140 ns) | release 1.0, `clock-flat` |
| Hold-buffer area | under 8% of cell area | tile 0.26%, top 1.61% | release 1.0, `check-hold-area` |
| Starting utilization, at the floorplan stage | tile 54%, top 52%, each within 1 point | tile 53.84%; top 38.69% (open); final, reported only: tile 68.84%, top 46.94% | release 1.0, `check-hold-area` |
| Channels between tiles | at most 25 um | 24.96 um | `make check-top`, commit bc26e55; floorplan of dd08258 |
| Die area | tile at most 1.6 mm2, top at most 8.3 mm2 | tile 1.557 mm2; top 8.69 mm2 (open) | release 1.0, `goals` at both levels |
| Flat timing | met, views within 0.05 ns | every top path met; setup -1.050 ns inside the tiles (open); hold +0.062 ns (fast); every view comparison within 0.05 ns in both modes at both corners | the script of commit 4702cb3 on the release 1.0 databases (runs/release_1_0.rst) |
| Pin-order files | written for both abstracts | tcd_top 232 west and 128 east pins, tcd_tile 136 and 136 | release 1.0, `pin-order` |
| Hand-off views | GDS, LEF, Liberty at 3 corners, netlists, SPEF, SDC of both modes, pin-order files | 26 views of both levels with their manifest; the check passes | release 1.0, `make handoff` |
| Tile pins, west against east | identical offsets | 128 ADC and 8 scan bits aligned | release 1.0, `check-pins` |
| Scan chains | every chain shifts | tile 8 of 8; top 8 sym_clk chains of 2,976 to 2,977 through the four tiles and the apb_clk chain of 1,934 | release 1.0, `gatesim` scan flush of the final netlists |
| Top power | | 386.45 mW with the four tiles | release 1.0, top `power` |
| Resets during a configuration commit | never a mixed configuration | 4,704 reset points over every sym_clk cycle of the handshake, none mixed | `tests/test_reset_sweep.py` in `make ci` |
| Four-state run after reset | no unknown control output | none in 1,546 sym_clk and 309 apb_clk cycles | release 1.0, `xsim` |

## What is closed and what is open

Closed on the release 1.0 layouts: the specification, the bit-exact Python model and its tests, the RTL of
both levels (frozen), the bench, coverage and mutants bars at both levels, the reset sweep of the
configuration crossing, the constraints of both modes at both levels, the power grids, the channels within
25 um, scan stitching with its flush simulation, the clock trees of both levels, the tile's size and die,
every check of the tile's sign-off but slack, and every check of the top's but `levels` and its die goal:
equivalence, routing, antennas, slack, electrical limits, clocks, IR drop, LVS and the kit's main DRC decks,
with the extra decks on their own run (runs/top_extra_drc.rst).
The own scripts pass but for the top's starting utilization and the tile's loop seen flat. Flat timing agrees
with the tile's views within 0.05 ns everywhere. `make handoff` collects both levels' views with a
manifest, and doc/integration.rst gives chip integration the outline, pins, budgets, clocks, resets, scan
chains and bring-up.

Open, in the order they block sign-off (signoff/pending lists each with its figure):

1. The tile's setup slack: -1.050 ns (TNS -389 ns) after the final stage's sizing round on the extracted
   routes. Every failing path starts at the add-compare-select loop's decision registers. Nine changes were
   tried at the cause (runs/tile_loop_closure.rst). A wire model set from the routes and a band for the loop
   were worse before detailed routing. The sizing round took the slack from -1.259 to -1.050 ns and stays in
   the flow, and a second round left -1.103 ns. Comparing every pair of predecessors on their coset sums, in
   the RTL, gained 0.14 ns at the global route but added 7% of cell area and would give a die of 1.651 mm2
   over the goal of 1.6 mm2, so it was not made. Removing the placement's buffers cost 0.7 ns and a lower
   Metal2 adjustment 0.09 ns. Setup repair on every endpoint at the global route gained 0.15 ns, in a
   stage of 56 minutes instead of about 9. A tighter delay target in synthesis left the loop's gate count
   and area as they were. The look-ahead's one-cycle path starts at the same registers and reads -0.75 ns, so a faster
   compare alone cannot close the tile, and in the plan each of the two paths is one cycle. Release 1.1
   tried four changes at the structure (runs/tile_loop_restructure.rst). The loop's restructure is kept:
   -0.934 ns at the repaired global route against -1.269 ns at depth 12 alone. A carry-save look-ahead
   gained 1.39 ns at zero wire but only 0.04 ns more at global route for about 44,000 um2, and synthesis
   that maps the loop's cone as one with buffering gained 0.8 ns at zero wire and lost 0.13 ns at global
   route, so neither is kept. Two clock-tree settings left the spread over the loop's registers at 0.19 to
   0.22 ns. A square region around the loop was sized by query and not placed: the loop's cone holds 48%
   of the tile's placed area, and a square for it would be looser than the free placement
   (`make tile-loop-cone`). Routed in the release 1.1 build, the tile reads -1.063 ns before its final
   sizing round and -0.781 ns after it, on the flow's extraction; that last route left 10 Metal Spacing
   markers, which the next run of the stage has to clear. The loop and the look-ahead form one cycle over about 650,000 um2 of the tile's 810,000 um2,
   and placement adds about 2 ns of buffering and wire to each path. The top's `levels` check waits for
   the tile's sign-off, and flat timing shows the same loop.
2. The top's die and starting utilization: release 1.0's top is 8.69 mm2 and starts at 38.7%, because its
   south band's rows beside the SRAMs served only the capture logic (four other outlines of that
   arrangement are in runs/top_floorplan.rst). Release 1.1 puts each port's SRAM and capture logic in the
   north band and gives the top rows only where its cells go. It starts at 52.24% on 8.148 mm2 and routes
   globally without overflow, once each port's APB read word is selected before the port. The first run
   of the arrangement overflowed by 15,965 in the band and over the tiles, where the router cannot use
   Metal5. At the global route the fast corner's clock skew reads 0.667 ns against 0.6 ns, set by the PCS
   registers under the tiles, and one hold path reads -0.028 ns. Two runs with the PCS registers moved
   into the band removed that group's spread but overflowed at the global route, so they were not kept.
   The release 1.1 build routed the top with 0 markers. On the extracted routes the PCS groups arrived
   0.45 ns early at the slow corner, which the eco stage did not mend, and the MSE partial sums missed
   setup after the last sizing round; the eco and final stages now mend both (commits 692ac56 and
   0faf2d9), tried on a copy of that route with the tile's early views. The release has no final
   database of the top yet.
3. Sign-off's benches cannot see a tile's core clock gate, because the gate changes no port and a bench
   may not reach inside the design. The tile's own gate bench (`tests/test_clock_gate.py` with
   tb/tcd_tile_gate_tb.sv, in `make ci`) checks every edge of the gated clock against the drain rule of the
   specification and reports eight broken copies of the tile. Sign-off still counts the drain changes as
   survivors: 29 of 30 mutants and 15 of 20 control mutants are caught. Four of the five control survivors
   and the other survivor (the gate's test enable held high) change only when the gate is open. The reset
   sweep of the configuration crossing runs the unit on its own, with ideal clocks at a 5:1 ratio and no
   metastability model.
4. The kit's density rules are not checked: the block carries no metal fill.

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
(scripts/strict_antenna.py). It took 33 minutes on the release 1.0 layout.

## Building and testing

The test command is

    make ci

which runs the model and script tests (pytest, the tile's clock-gate bench among them), `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the tile's flow through global placement with the
floorplan check, and `signoff run --early` on the tile's placed database and the top's synthesized netlist,
side by side under one `make -k`. `.ci/run` installs what it needs and calls it. On a fresh clone of
commit d8127c1 with an empty HOME it passed in 7 min 1 s (421 s),
and in 7 min 41 s (461 s) on commit 5ab13f0 while a run of the top's flow shared the machine. On commit 4d4687d it
passed in 15 min 44 s (944 s) while the tile's final stage of the release 1.1 build ran beside it.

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
the top are a target of their own, `make signoff-top-extra-drc`, since they take hours on this die (2 hours
41 minutes on the release 1.0 top, runs/top_extra_drc.rst). From an empty `build/`, `make -k -j3 signoff
handoff` took 3 hours 22 minutes (runs/release_1_0.rst).
`make handoff` collects both levels' hand-off views from their final databases into `build/handoff/`,
with a manifest of each view's source and checksum and the pin-order files of the west and east edges
(doc/integration.rst describes them). `flow/correlate.tcl` with `scripts/correlate.py` times a stage's
worst paths with the placement's wire estimate and on the global routes, net by net.
`make tile-loop-cone` reports the tile's loop cone (its cells, area and spread) on the global placement.
`make signoff SIGNOFF_ARGS=--record` renews runs/signoff.csv from the whole runs of both levels.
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
