# Raccoon-TCD

Raccoon-TCD is the receive trellis decoder array of a quad-port 1000BASE-T PHY, hardened in IHP SG13G2 at
125 MHz. Each of four decoder tiles (`tcd_tile`) decodes one port's 8-state 4D trellis code over four PAM5
pairs at one symbol per cycle, so every port carries 1 Gb/s. The top level (`tcd_top`) places the tile four
times in one row and adds the pair-deskew feeders, the MSE monitors, the APB3 registers, capture control and
four 256x48 capture SRAMs. The front end's 128-bit ADC bus crosses the block west to east in 6 cycles.

![The routed top of release 1.2: four tiles in one row, each port's SRAM in the north band above its tile (route stage of the build of commit 7125a6b, whose top is the same through that stage as the build of commit 492a49c)](runs/tcd_top.route.png)

The specification is [doc/plan.rst](doc/plan.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), the review table is in [doc/design_review.rst](doc/design_review.rst)
and chip integration's notes are in [doc/integration.rst](doc/integration.rst).

## Release 1.2 against its targets

Release 1.2 is **not signed off**. Its layout and sign-off figures come from one build, `make -k -j3
signoff handoff SIGNOFF_ARGS=--record` of commit 492a49c from an empty `build/` (2026-12-25), continued on
a copy of it with the top's eco stage of commit 270511b (runs/top_capture_reset.rst) and the tile's final
stage of commit 39a2506, which moves the cell at the router's last markers (runs/tile_markers.rst). Every
stage after those two, both whole runs and the project's own scripts were run again on them. The last three
rows come from CI. A row that keeps a release 1.1 figure says so, because release 1.2 did not measure it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput per port | at least 1.0 Gb/s | 1.000 Gb/s | `bench`, tile and top runs |
| Decoder latency, tile input to decision | at most 22 cycles | 17 cycles | `bench`, tile and top runs |
| ADC bus pass-through | exactly 6 cycles | 6 cycles | `bench`, tile and top runs |
| Bench | all pass | tile 14 of 14 items, top 15 of 15 (11 runs each) | `bench`, tile and top runs |
| Coverage | 90% of lines and branches | 100% at both levels (tile 347 lines and 70 branches, top 743 and 262) | `coverage`, tile and top runs |
| Mutants caught | 26 of 30, 14 of 20 control | tile 29 of 30 and 15 of 20; top 28 of 30 and 20 of 20 | `mutants`, tile and top runs |
| Tile size at synthesis | 64,000 cells planned, 96,000 ceiling | 62,522 cells | `size`, tile run |
| Top's own size at synthesis | 24,000 cells planned, 36,000 ceiling | 33,310 cells | `size`, top run |
| Loop and look-ahead at zero wire | 1.3 ns and 1.0 ns better than release 1.0 | release 1.1: 0.437 ns and 0.024 ns better (open); the tile's RTL is unchanged and this was not run again | `make tile-zero-wire` (runs/tile_loop_restructure.rst) |
| Tile setup WNS, extracted, slow corner | at least 0 | -0.78111 ns, TNS -231.6 ns, 1,212 of 9,173 endpoints (open) | `slack`, tile run |
| Tile hold WNS, extracted | at least 0 | +0.034 ns (fast corner) | `slack`, tile run |
| Tile routing and DRC | no marker | 0 router markers; all 862 rules of the kit's main and extra decks clean | `routing`, `drc`, tile run |
| Tile LVS and antennas | clean | clean | `lvs`, `antenna`, tile run |
| Tile static IR drop | at most 1.5% | 0.093% (1.12 mV, VSS) | `ir`, tile run |
| Tile power | | 76.16 mW | `power`, tile run |
| Tile clocks | port skew at most 0.3 ns, slew at most 150 ps | port skew 0.141 ns (slow), slew 92 ps | `clocks`, tile run |
| Top detailed route | no marker | 0 markers | `routing`, top run |
| Top setup and hold WNS, extracted | at least 0 | setup +0.222 ns (slow corner), hold +0.063 ns (fast corner) | `slack`, top run |
| Top port skew | sym_clk at most 0.5 ns (1.2 ns in shift), apb_clk at most 1.2 ns | sym_clk 0.241 ns (0.283 ns in shift), apb_clk 0.238 ns, slow corner | `clocks`, top run |
| Top clock slew | at most 150 ps | 112 ps | `clocks`, top run |
| Top slew, load and fanout | Liberty and SDC limits | passes, 19 of 19 | `electrical`, top run |
| Top static IR drop | at most 1.5% | 0.484% (5.81 mV, VSS) | `ir`, top run |
| Top power | | 379.89 mW with the four tiles | `power`, top run |
| Top antennas | clean | clean | `antenna`, top run |
| Top antennas, strict | clean | no marker in 31 rules | `strict-antenna`, own scripts |
| Top equivalence with scan stitched | every macro input driven alike | `equiv` 6 of 6, `rtl` 6 of 6 | `equiv`, `rtl`, top run |
| Top LVS | clean | clean, 11 of 11 items | `lvs`, top run |
| Top DRC, main deck | clean | clean, 590 rules | `drc`, top run |
| Top DRC, extra decks | clean | all decks clean, 862 rules with the main deck (deck 0 in 2 hours 3 minutes) | `make signoff-top-extra-drc` on the release 1.2 top (runs/top_extra_drc.rst) |
| Clock insertion, flat | at most 4.6 ns | sym_clk 4.114 ns slow, 1.793 ns fast; apb_clk 3.621 ns slow, 1.570 ns fast | `clock-flat`, own scripts |
| Clock skew, flat | at most 0.6 ns | sym_clk 0.468 ns slow, 0.277 ns fast; apb_clk 0.424 ns slow, 0.220 ns fast | `clock-flat`, own scripts |
| Flat timing | met, views within 0.05 ns | setup -0.781 ns inside the tiles (TNS -926.478 ns, open); every top path met (+0.222 ns); hold +0.256 ns slow and +0.063 ns fast in both modes; all 32 view comparisons within 0.05 ns | `flat-timing`, own scripts |
| Hold-buffer area | under 8% of cell area | tile 0.32%, top 1.42% | `check-hold-area`, own scripts |
| Starting utilization, at the floorplan stage | tile 54%, top 52%, each within 1 point | tile 53.84%, top 51.96% (final, reported only: 67.21% and 62.05%) | `check-hold-area`, own scripts |
| Top floorplan | channels at most 25 um, SRAMs in the band, pins on their sides | passes: channels 24.96 um, each SRAM above its tile with its pins south, 9 chains | `flow/check_floorplan.py` on the top placement of 492a49c (the check of `make check-top`, run on its own) |
| Die area | tile at most 1.6 mm2, top at most 8.3 mm2 | tile 1.5377 mm2 (1,200.00 x 1,281.42 um), top 8.148 mm2 (4,966.56 x 1,640.52 um) | `goals`, tile and top runs |
| Tile pins, west against east | identical offsets | 128 ADC and 8 scan bits aligned | `check-pins`, own scripts |
| Scan chains | every chain shifts | tile 8 of 8; top 8 sym_clk chains of 2,880 to 2,885 through the four tiles and the apb_clk chain of 1,934 (25,000 registers) | `gatesim`, own scripts |
| Four-state run after reset | no unknown control output | none, on the synthesized netlists | `xsim` in `gatesim`, own scripts |
| Hand-off views | GDS, LEF, Liberty at 3 corners, netlists, SPEF, SDC of both modes, pin-order files | 26 views of both levels with their manifest; the check passes; tcd_top 232 west and 128 east pins | `handoff` and `pin-order`, own scripts |
| SRAM pins under `sym_rst_n` | change only at sym_clk edges | 6 of 6 reset phases pass; no SRAM pin has a cleared register in its fan-in | `tests/test_capture_reset.py`, `tests/test_macro_pins.py`, CI |
| Capture read held through an APB reset | at most nine waits after the release, complete by the twelfth apb_clk edge | 1,296 runs at six or seven waits, complete at the ninth or tenth edge, word and error right | `tests/test_apb_reset_hold.py`, CI |
| Resets during a configuration commit | never a mixed configuration | 4,704 reset points over every sym_clk cycle of the handshake, none mixed | `tests/test_reset_sweep.py`, CI |

The runs named in the table:

| Run | Command | Commit |
|---|---|---|
| tile run | `signoff run signoff/tcd_tile.toml -j 4 --record` | 5630908, on the tile's final stage of 39a2506 |
| top run | `signoff run signoff/tcd_top.toml -j 8 --record` | 5630908, on the top above that tile |
| own scripts | the scripts of `make -k -j3 signoff handoff` on the final databases | 5630908 (stage scripts of 39a2506) |
| CI | `make ci` in a dry run of `.ci/run` on a fresh clone | a8cfe16 |

## Status

Release 1.2 is release 1.1's tile and a top whose capture unit changes the SRAMs' address and enable pins
only at sym_clk edges, also when `sym_rst_n` falls (fault F1 in doc/design_review.rst). The top is laid
out again, and the tile's last stage moves the one loop cell whose pin the router could not clear of a
clock delay net.

- Tile: SIGNOFF OPEN. 27 checks pass; `slack` is open.
- Top: SIGNOFF OPEN. 29 checks pass; `levels` is open, because the tile's run is.
- Own scripts: all pass except `flat-timing`, which shows the tile's loop.
- The kit's extra rule decks on the top: clean.

## What is closed and what is open

Closed: the specification, the bit-exact Python model and its tests, the RTL of both levels, the bench,
coverage and mutant bars at both levels, the reset tests of the configuration crossing and of the capture
SRAMs, the constraints of both modes at both levels, the power grids, the floorplan, the top's die and
starting utilization, scan stitching with its flush simulation, the clock trees of both levels and the
flat clocks, every check of the tile's sign-off but slack, every check of the top's own layout and logic,
the kit's main and extra rule decks on the top, and the own scripts but flat timing. `make handoff` collects both levels' views with a manifest, and
doc/integration.rst gives chip integration the outline, pins, budgets, clocks, resets, scan chains and
bring-up.

Open, in the order they block sign-off (signoff/pending lists each with its figure):

1. The tile's setup slack: -0.78111 ns at the slow corner, every failing path in the add-compare-select
   loop. The loop and the look-ahead form one cycle over about 650,000 um2 of the tile's 810,000 um2, so
   placement adds about 2 ns of buffering and wire to each path. The attempts so far are in
   runs/tile_loop_closure.rst and runs/tile_loop_restructure.rst. A useful-skew stage on the routed tile
   (`make tile-skew`, runs/tile_skew.rst) with a cap on the clock arrival took it to -0.58177 ns in a whole
   run with every other check and the flat clock limits met. It stays a probe beside the flow until the
   kit's extra rule decks have run on the top that it gives.
2. The top's `levels` follows from 1, and flat timing shows 1.
3. Sign-off's benches cannot see a tile's core clock gate, because the gate changes no port and a bench
   may not reach inside the design. The tile's own gate bench (`tests/test_clock_gate.py`, in `make ci`)
   checks every edge of the gated clock and reports eight broken copies of the tile; sign-off still
   counts the gate's drain changes among the tile's mutant survivors.
4. The bound on the wait of an APB access held through an APB reset is derived in the plan (Clocks and
   crossings). The bench measures it for held reads of CAP_DATA_LO (`tests/test_apb_reset_hold.py`, six
   or seven waits against nine) but not for a held write of CAPTURE or an access phase that begins in the
   cycle after the release.
5. The kit's density rules are not checked: the block carries no metal fill.

Earlier releases are recorded in runs/release_1_0.rst (SIGNOFF OPEN at both levels on the tile's slack
and the top's die) and runs/release_1_1.rst (SIGNOFF FAIL at both levels, every top failure from the
tile).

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
side by side under one `make -k`. `.ci/run` installs what it needs and calls it. A dry run of `.ci/run`
on a fresh clone of commit a8cfe16 with an empty HOME passed in 467 s (126 tests) beside a layout run, and
the landing CI of commit 6e659a4 passed in 446 s.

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
3 minutes on the release 1.2 top, runs/top_extra_drc.rst). From an empty `build/`, `make -k -j3 signoff
handoff SIGNOFF_ARGS=--record` of commit 492a49c took 3 hours 51 minutes on one machine of 15 cores (00:22
to 04:13 on 2026-12-25, runs/top_capture_reset.rst).
`make handoff` collects both levels' hand-off views from their final databases into `build/handoff/`,
with a manifest of each view's source and checksum and the pin-order files of the west and east edges
(doc/integration.rst describes them). `flow/correlate.tcl` with `scripts/correlate.py` times a stage's
worst paths with the placement's wire estimate and on the global routes, net by net.
`make tile-loop-cone` reports the tile's loop cone (its cells, area and spread) on the global placement.
`make tile-skew` runs the useful-skew probe on the tile's eco stage into `build/tcd_tile/skew/`, beside the
flow (runs/tile_skew.rst).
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
