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

**No release is signed off.** Release 1.1 ends SIGNOFF FAIL at both levels (below). Release 1.2 is built
and not signed off. It changes only the top's RTL: the capture SRAMs' address and enable pins change only at sym_clk
edges, also when sym_rst_n falls (commit 518d6fb; fault F1 in doc/design_review.rst). `clock-flat` now
measures apb_clk as well as sym_clk (commit 7f25c71). The tile's RTL and flow are release 1.1's. Its
results (runs/top_capture_reset.rst):

- Top RTL: bench 15 of 15, coverage 4 of 4 and mutants 28 of 30 (`signoff run signoff/tcd_top.toml --only
  lock,design,bench,coverage,mutants` on commit 518d6fb). The capture reset bench
  (`tests/test_capture_reset.py`) and the SRAM pin test (`tests/test_macro_pins.py`) pass, and each is seen
  to fail on the RTL before the fix.
- Build: `make -k -j3 signoff handoff SIGNOFF_ARGS=--record` of commit 492a49c from an empty `build/`,
  started 00:22 on 2026-12-25. Every stage through detailed route repeats the two earlier builds of the
  same RTL and flow, and the tile repeats release 1.1's figures at every stage. Its top missed sym_clk's
  port skew (0.853 ns against 0.5 ns): the eco stage's new clock delay buffers for the south-band group
  under tile 0 had been left to the legaliser, which spread them up to 403 um along that band's one row.
  Commit 270511b places each new delay buffer in a free place of its own before legalisation, and the top's
  eco and later stages, its whole run and the own scripts were run again on that commit, on a copy of the
  same build. The figures below are those of this top and of the build's tile.
- Tile: SIGNOFF OPEN, 25 checks passed; open: slack (-0.78102 ns), routing and DRC (the two Metal2
  spacings of release 1.1), each in signoff/pending.
- Top: SIGNOFF FAIL, 26 checks passed, among them `clocks` (sym_clk port skew 0.283 ns against 0.5 ns),
  `slack` (setup +0.222 ns at the slow corner, hold +0.063 ns), `routing` (0 markers), `ir` (0.484%) and
  `goals`. Failed: `lvs`, whose one error is the tile as a black box while the tile's run has not passed.
  Open: `drc` (the tile's two Metal2 spacings inside each of the four tiles; the top's own layout has none)
  and `levels` (the tile's OPEN). Its `lock` check was not applicable in that clone, whose place lies
  outside where the check finds its reference; the same limits files passed `lock` in the build's own
  runs of both levels.
- Clocks, flat on the final databases (`clock-flat`): sym_clk insertion 4.114 ns and skew 0.468 ns at the
  slow corner, 1.793 ns and 0.277 ns at the fast corner, over 23,110 registers; apb_clk 3.621 ns and 0.424
  ns at the slow corner, 1.570 ns and 0.220 ns at the fast corner, over 1,935 registers; all within 4.6 ns
  and 0.6 ns.
- Own scripts on the final databases: `clock-flat`, `strict-antenna`, `check-hold-area`, `check-pins`,
  `pin-order`, `gatesim` and `handoff` pass; `flat-timing` misses only the tile's loop (-0.781 ns).
- Not run to their end on release 1.2: the kit's extra rule decks on the top. They were started beside the
  whole runs of the first top and stopped when the machine's memory ran out, and again for the eco
  stage's rerun. The tables below are release 1.1's; the top's figures there belong to the capture RTL
  that has fault F1.

Release 1.1 was built from a clean clone and run through the whole `signoff run`
at both levels (runs/release_1_1.rst): the tile's run ends SIGNOFF FAIL and the top's SIGNOFF FAIL, every failure of the top coming from the tile.
Release 1.1 changes the tile's RTL (survivor depth 12 and a restructured add-compare-select loop, frozen at
commit 3e96bd2, runs/rtl_freeze.rst) and the top's arrangement (each port's SRAM and capture logic in the
north band, rows only where the top's cells go, and the APB read word selected by port last). The build
is one clone: `make -k -j3 signoff handoff` of commit a5cd22f from 21:19 on 2026-12-23 up to the tile's
final views and the top's route, then, in the same clone, `make -k -j3 signoff handoff
SIGNOFF_ARGS=--record` of commit a53976b, whose only changed stage inputs are the top's eco and final
scripts. The top's whole run, the hand-off and the own scripts were then run once more on the same
databases, one command each, after the machine's memory ran out beside the top's extra rule decks. The
tile's RTL and flow at this commit are those of commit a53976b; the top's RTL changed in commit 518d6fb
and its eco stage in commit 270511b. Every figure below comes from this build unless
its row names another run.

Release 1.1's misses, each in signoff/pending with its best figure:

1. `tcd_tile:slack`: setup -0.78102 ns at the slow corner (TNS -229.6 ns, 1,206 of 9,173 endpoints), all
   in the add-compare-select loop; release 1.0 read -1.050 ns. Hold passes (+0.034 ns).
2. `tcd_tile:routing` and `tcd_tile:drc`: two Metal2 spacings (M2.b) in one place, where a clock tree
   delay net runs past two loop cells' pins; the final stage's bounded route left them.
3. `tcd_top:levels`: the tile's run does not pass. Because it fails rather than stays open, the top's
   `lvs` does not accept the tile as a clean black box and reports an error on it; every other LVS item of
   the top passes. The top's `goals` also failed, only because the pending list still held the row of the
   release 1.0 die; the die passes, and the row is removed.
4. `tcd_top:drc`: 8 of M2.b, which are the tile's two Metal2 spacings inside each of the four tiles; since
   the tile's run fails, the top's DRC checks the tile's layout too. The top's own layout has no marker.
5. `flat_timing`: the tile's loop seen flat (-0.781 ns at the slow corner). Every top path meets timing,
   flat hold passes (+0.056 ns), and every comparison with the tile's views agrees within 0.05 ns.
6. `strict_antenna`: 6 gate fingers of one cell in the north band (743.6 to 744.6, 1,517 to 1,519 um) read
   a cumulative antenna ratio of 200.1 from Metal5 up against 200; the flow's and sign-off's antenna checks
   pass. The cell was not yet looked up.
7. The kit's extra rule decks on the top did not run to their end: the kernel's out-of-memory killer ended
   deck 0 twice beside the other runs, and the run was stopped. Extra deck 1 ended with no marker.
   Release 1.0's top passed all of them (runs/top_extra_drc.rst).

Closed by this release: the top's die (8.148 mm2 against 8.3 mm2), its starting utilization (52.24%,
`check-hold-area` and `check-top` pass), the flat clock (`clock-flat`: insertion 4.085 ns, skew 0.447 ns
slow and 0.216 ns fast) and the top's setup and hold on the tile's views (setup +0.109 ns at the slow corner, hold +0.057 ns at the fast corner).

| Release 1.1 | Specification | Measured | Run |
|---|---|---|---|
| Throughput per port | at least 1.0 Gb/s | 1.000 Gb/s | tile `bench` |
| Decoder latency, tile input to decision | at most 22 cycles | 17 cycles | tile `bench` |
| ADC bus pass-through | exactly 6 cycles | 6 cycles | tile `bench` |
| Bench runs | all pass | tile 14 of 14, top 15 of 15 | `bench` at both levels |
| Coverage | 90% of lines and branches | 100% of lines and branches at both levels | `coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | tile 29/30, 15/20; top 28/30, 20/20 | `mutants` |
| Tile size | 64,000 cells planned, 96,000 ceiling | 62,522 cells at synthesis | tile `size` |
| Top's own size at synthesis | 24,000 cells planned, 36,000 ceiling | 33,554 cells (passes) | top `size` |
| Loop and look-ahead at zero wire | 1.3 ns and 1.0 ns better than release 1.0 | 0.437 ns and 0.024 ns better (open) | `make tile-zero-wire` (runs/tile_loop_restructure.rst) |
| Tile setup WNS, extracted, slow corner | at least 0 | -0.78102 ns, 1,206 of 9,173 endpoints, TNS -229.6 ns (open) | tile `slack` |
| Tile hold WNS, extracted | at least 0 | +0.034 ns (fast) | tile `slack` |
| Tile routing and DRC | no marker | 2 Metal2 spacings (M2.b) at one place (open); every other rule of the kit's main and extra decks clean | tile `routing`, `drc` |
| Tile LVS, antennas | clean | clean | tile `lvs`, `antenna` |
| Tile static IR drop | 1.5% | 0.093% (1.12 mV) | tile `ir` |
| Tile power | | 76.17 mW | tile `power` |
| Tile clocks | port skew at most 0.3 ns, slew at most 150 ps | port skew 0.140 ns (slow), slew 93 ps | tile `clocks` |
| Top detailed route | no marker | 0 markers | top `routing` |
| Top setup and hold WNS, extracted | at least 0 | setup +0.109 ns at the slow corner, hold +0.057 ns at the fast corner | top `slack` |
| Top static IR drop | 1.5% | 0.307% (3.68 mV) at the worst rail (VSS) | top `ir` |
| Top power | | 378.17 mW with the four tiles | top `power` |
| Top antennas | clean | clean | top `antenna` |
| Top slew, load and fanout | Liberty and SDC limits | passes, 19 of 19 | top `electrical` |
| Top port skew | at most 0.5 ns | 0.206 ns (sym_clk), 0.232 ns (apb_clk, limit 1.2 ns) | top `clocks` |
| Top LVS | clean | the top's own items pass (opens, shorts, GDS against the database, the SRAM's and the tile's edges); error on the tile as a black box while its run fails (open) | top `lvs` |
| Top DRC, main deck | clean | 8 of M2.b, the tile's two inside each tile (open); the top's own layout clean | top `drc` |
| Top equivalence with scan stitched | every macro input driven alike | `equiv` 6 of 6 and `rtl` 6 of 6 | top `equiv`, `rtl` |
| Clock insertion, flat, slow corner | at most 4.6 ns | 4.085 ns | `clock-flat` |
| Clock skew, flat | at most 0.6 ns | 0.447 ns slow, 0.216 ns fast | `clock-flat` |
| Flat timing | met, views within 0.05 ns | setup -0.781 ns inside the tiles (open); every top path met (+0.109 ns on the views); hold +0.056 ns (fast) in both modes; all 32 view comparisons within 0.05 ns | `flat-timing` |
| Hold-buffer area | under 8% of cell area | tile 0.32%, top 1.53% | `check-hold-area` |
| Starting utilization, at the floorplan stage | tile 54%, top 52%, each within 1 point | tile 53.84%, top 52.24%; final, reported only: tile 67.21%, top 62.18% | `check-hold-area` |
| Top floorplan | channels at most 25 um, SRAMs in the band, pins on their sides | passes: channels 24.96 um, each SRAM above its tile with its pins south | `make check-top` on the build's placement |
| Die area | tile at most 1.6 mm2, top at most 8.3 mm2 | tile 1.5377 mm2 (1,200.00 x 1,281.42 um); top 8.148 mm2 (4,966.56 x 1,640.52 um) | `goals` at both levels |
| Pin-order files | written for both abstracts | tcd_top 232 west and 128 east pins | `pin-order` |
| Hand-off views | GDS, LEF, Liberty at 3 corners, netlists, SPEF, SDC of both modes, pin-order files | 26 views of both levels with their manifest; the check passes | `make handoff` |
| Tile pins, west against east | identical offsets | 128 ADC and 8 scan bits aligned | `check-pins` |
| Scan chains | every chain shifts | tile 8 of 8; top 8 sym_clk chains of 2,880 to 2,885 through the four tiles and the apb_clk chain of 1,934 | `gatesim` scan flush of the final netlists |
| Four-state run after reset | no unknown control output | none | `xsim` |
| Top antennas, strict | clean | 6 gates of one cell in the north band at a cumulative ratio of 200.1 against 200, from Metal5 up (open) | `strict-antenna` |
| Top DRC, extra decks | clean | not run to its end (open): deck 0 ended twice by the out-of-memory killer; extra deck 1 ended with no marker | `signoff run signoff/tcd_top_extra.toml --only drc` |
| Resets during a configuration commit | never a mixed configuration | 4,704 reset points over every sym_clk cycle of the handshake, none mixed | `tests/test_reset_sweep.py` in `make ci` |

![The routed tile of release 1.1, Metal2 to Metal4 under the grid's TopMetal1 straps (route stage of the build of commit a5cd22f)](runs/tcd_tile.route.png)

![The routed top of release 1.2 before its eco stage (route stage of the build of commit 7125a6b): four tiles in one row, each port's SRAM in the north band above its tile](runs/tcd_top.route.png)

Release 1.0 (commit dd30e68, RTL of 4b5cf86) was built by one `make -k -j3 signoff handoff` from a clean
clone in 3 hours 22 minutes on one machine of 15 cores; another build of the same commit took about 7
hours. It ended SIGNOFF OPEN at both levels, on the tile's slack (-1.050 ns) and the top's die (8.69 mm2)
and starting utilization (38.7%); its figures are in runs/release_1_0.rst. The release 1.1 build took
longer on this machine: the tile's detailed route 1 hour 49 minutes and its final stage 2 hours 36
minutes (52 and 46 minutes at release 1.0).

## What is closed and what is open

Closed on the release 1.1 layouts: the specification, the bit-exact Python model and its tests, the RTL of
both levels (frozen for release 1.1; the top's changed since for fault F1), the bench, coverage and mutants bars at both levels, the reset sweep of the
configuration crossing, the constraints of both modes at both levels, the power grids, the channels within
25 um, the top's die and starting utilization, scan stitching with its flush simulation, the clock trees
of both levels and the flat clock, the tile's size and die, every check of the tile's sign-off but slack,
routing and DRC, and every check of the top's own layout and logic (its `levels`, DRC and one `lvs` item
fail only on the tile), and the own scripts but flat timing, which shows the tile's loop, and the strict antenna script (6 gates at
a ratio of 200.1 against 200). `make handoff` collects both levels' views with a manifest, and doc/integration.rst gives
chip integration the outline, pins, budgets, clocks, resets, scan chains and bring-up.

Open, in the order they block sign-off (signoff/pending lists each with its figure):

1. The tile's setup slack: -0.78102 ns (TNS -229.6 ns) on release 1.1's final database, against -1.050 ns
   at release 1.0. Every failing path runs from the add-compare-select loop's decision registers back into
   the loop. Release 1.0 tried nine changes of settings and sizing (runs/tile_loop_closure.rst). Release
   1.1 changed the structure four times (runs/tile_loop_restructure.rst): the loop's restructure is kept
   (-0.934 ns at the repaired global route against -1.269 ns at depth 12 alone); a carry-save look-ahead
   gained 1.39 ns at zero wire but only 0.04 ns more at global route for about 44,000 um2, and synthesis
   that maps the loop's cone as one with buffering gained 0.8 ns at zero wire and lost 0.13 ns at global
   route, so neither is kept; two clock-tree settings left the spread over the loop's registers at 0.19 to
   0.22 ns. A square region around the loop was sized by query and not placed: the loop's cone holds 48%
   of the tile's placed area, and a square for it would be looser than the free placement (`make
   tile-loop-cone`). The loop and the look-ahead form one cycle over about 650,000 um2 of the tile's
   810,000 um2, and placement adds about 2 ns of buffering and wire to each path. The top's `levels`
   check and flat timing show the same loop.
2. The tile's routing and DRC: two Metal2 spacings (M2.b, 0.21 um) at 537.0, 826.1 um, between the clock
   tree's delay net `delaynet_6_sym_clk` (a 60 um drop between two `sg13g2_buf_16`) and the pins of two
   loop cells. The final stage's route is bounded at 12 iterations after its antenna rounds and left 10
   router markers there. Three ECO reroutes of that place on copies of the final database did not clear
   it: the marker nets alone (2 shorts left), the same without the tree's spacing rule on the delay net (4
   left), and the clock nets' guides from Metal3 up (3 left after 7 of 20 iterations, when it was stopped for memory). A stage with
   the first two (commit d5983ec) was taken out again (commit 5a30e64). Moving one of the cells is the
   next step.
3. The top's `levels`, its DRC (the tile's markers inside the four tiles) and its `lvs` item on the tile
   follow from 1 and 2.
4. The kit's extra rule decks on the top: deck 0 takes about 2.5 hours on one thread and 11 GB or more,
   and was ended twice by the out-of-memory killer while the whole runs and the flat scripts shared the
   machine. It needs a run of its own on an otherwise quiet machine.
5. Sign-off's benches cannot see a tile's core clock gate, because the gate changes no port and a bench
   may not reach inside the design. The tile's own gate bench (`tests/test_clock_gate.py` with
   tb/tcd_tile_gate_tb.sv, in `make ci`) checks every edge of the gated clock against the drain rule of the
   specification and reports eight broken copies of the tile. Sign-off still counts the drain changes as
   survivors: 29 of 30 mutants and 15 of 20 control mutants are caught. Four of the five control survivors
   and the other survivor (the gate's test enable held high) change only when the gate is open. The reset
   sweep of the configuration crossing runs the unit on its own, with ideal clocks at a 5:1 ratio and no
   metastability model.
6. The kit's density rules are not checked: the block carries no metal fill.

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
passed in 15 min 44 s (944 s) while the tile's final stage of the release 1.1 build ran beside it. On commit 278a026 it passed in 16 min 45 s (1,005 s) beside
the release 1.1 sign-off runs. On commit f24d193 it passed in 10 min 57 s (657 s) beside the release 1.2 top's
whole run.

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
handoff` took 3 hours 22 minutes for release 1.0 (runs/release_1_0.rst); release 1.1's tile took about
4 hours 25 minutes to its final stage on one machine (runs/release_1_1.rst).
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
