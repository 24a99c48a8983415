Top floorplan from the first synthesis
======================================

The top's floorplan is computed from the area of its units after scan replacement, the tile's abstract and the
SRAM's size. The four tiles sit at R0 in one row, in the order of the ADC bus from west to east. Each SRAM is
mirrored (MX) below the tile whose echo and decisions it captures, so that its pins face the capture logic above
it. Macros get a 10 um halo, and the rows under macros and halos are cut, which also keeps cells out of the
20.16 um channels.

The floorplan script reported::

    Cell area: west 103805, north 511441, south 97442 um2
    Tiles from west to east: u_tile0 u_tile1 u_tile2 u_tile3
    Outline: west zone 150.24, east zone 150.24, south band 170.10, north band 185.22, die 5698.56 x 1787.94 um

=============================== ============================= =========================
Part                            Holds                         Size
=============================== ============================= =========================
north band                      deskew, MSE, configuration    185.22 um (511,000 um2 at 52%)
south band                      SRAMs, capture, PCS registers 170.10 um (SRAM, halos, 30 um of rows)
west zone                       APB, reset synchronisers,     150.24 um (the logic needs 111 um)
                                ADC input register
east zone                       ADC output register           150.24 um (the zone minimum)
channels                        ADC and scan hops             20.16 um
die                                                           5,698.56 x 1,787.94 um (3.2 to 1)
=============================== ============================= =========================

Global placement then measured a utilization of 0.36 (standard-cell area over the core less macros and halos),
against the planned 0.52. The zones and the south band are set by fixed sizes rather than by their logic: the
east zone holds only the 128 registers of the ADC bus, and the south band needs the SRAM's 119 um with its halos
and a few rows above its pins for the read register. Only the north band follows its own logic. Reaching 52%
would take zones narrower than 150 um, which the plan does not allow, so the check of the top's utilization
fails and stays open.

The first power grid had Metal5 straps in the core grid as well as over the SRAMs. pdngen could not connect the
Metal1 rails of the east zone with them::

    [WARNING PDN-0178] Remaining channel (5629.4400, 1250.9600) - (5769.6000, 1266.5200) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

The core grid now has Metal1 rails, TopMetal1 and TopMetal2, and Metal5 runs over the SRAMs only, where it
crosses their Metal4 supply pins. check_power_grid finds every shape connected on VDD and VSS. A core Metal5
grid at another pitch and offset was not tried.

Bands and zones sized by their cells
------------------------------------

Run of 2026-12-22 on the frozen RTL, flow of commit dd08258, on the views of the tile's repair stage. Every
part of the top is now sized by the cells that it holds at the floorplan (scan flops in) at 52%, without
the earlier growth factor and zone minimum. The zones keep a floor of 40 um (the tiles' halo and a register
column), and the south band is an SRAM with three halos and a 40 um capture strip::

    Cell area: west 23261, east 9057, north 586839, south 79659 um2
    Outline: west zone 40.32, east zone 40.32, south band 189.00, north band 241.92, die 5005.92 x 1735.02 um

=============================== ==================== ==================== =====================
figure                          zones of 150 um      sized by their cells  no capture strip
                                (commit bc26e55)     (commit dd08258)
=============================== ==================== ==================== =====================
die                             9.38 mm2             8.69 mm2             8.50 mm2
starting utilization            0.300 (placed)       0.387                0.432
global route overflow           0                    0                    46,127
setup, global route (ns)        met after repair     -0.407 (TNS -1.09)   not judged
detailed route markers          0                    0                    not routed
=============================== ==================== ==================== =====================

The starting utilization is measured on the floorplan database by flow/check_floorplan.py (the cells
there over the core less macros and halos). The die shrinks by 7%, and the north band, at 241.92 um, is
where the top's cells are. Without the capture strip the SRAM's pins and the tile's south pins have only
the 22 um between the SRAM's pin edge and the tile, nearly all of it halo, to reach the capture logic
beside the SRAM, and Metal2 and Metal3 overflow
there (``Total 1753751 677553 38.63% 16 / 11 / 46127``), so the strip stays.

The start stays far below 52% and the die above the goal of 8.3 mm2, because the south band holds about
0.36 mm2 of rows beside the SRAMs that only the capture logic can use. Moving north-band logic there was
not tried: only Metal5 crosses a tile, and it runs east-west, so each such cell's wires would pass through
a channel or a zone. One port's MSE monitor alone has about 290 of them, against about 640 vertical tracks
in the three channels and the two zones together.

The same layout routes without a marker or an antenna violation (``Number of violations = 0``), with
setup -0.340 ns (TNS -0.994 ns) and hold -0.104 ns on the tile's early views, which the eco and final
stages repair on the routed tile's views.

Scan order
----------

The symbol-clock chains now enter the tiles straight from ``scan_in`` and run through the top's own
registers after tile 3, ending in a lock-up latch before ``scan_out`` (flow/lib/scan.tcl, ``-blocks_first``).
Each tile scan input is then driven in the netlist as in the RTL. On the routed top, with the tile's
early views and a configuration that names the route stage's database,
``signoff run --only equiv,rtl`` gave::

    PASS  equiv        6 of 6 items passed, 16 s
    ...
    FAIL  rtl          6 of 7 items passed, 32 s
            fail pending/*: nothing fails under the pending row tcd_top:rtl: remove the row

so both pending rows were removed, the 'tool:' row among them. The same run's ``rtl`` check decided every
register, where the runs on the old order left 159 undecided. The scan flush of the routed top's netlist
(tile netlist of its global route) passed every chain::

    chain    clock registers blocks expected measured  result
        0  sym_clk       593      4     2977     2977  pass
        ...
        8  apb_clk      1934      0     1934     1934  pass
    scan registers 25744, on chains 25744, 3721 shift cycles, 48 s

Not run on this layout: the whole sign-off run, the views' comparison with flat timing (the 8 shift-mode
scan-out paths of the last run no longer exist; tile 3's scan outputs now feed the top's first registers),
and the kit's extra rule decks.

Whole sign-off of the new layout
--------------------------------

The top went on through its eco and final stages on the routed tile's views (the tile's sizing round,
runs/tile_loop_closure.rst), each stage run by hand from the committed scripts at 7 threads; the
placement stages had run at 8 threads, where make pins 6, so the database is close to, but not the same as,
the one that make builds. The eco stage left three MSE partial sums of port 2 at -0.335 ns, and the final
stage's sizing round, added for it (commit b54dc01), brought them to +0.153 ns (``ECO: 107 new cells, 218
nets routed again``, 0 markers, 0 antenna violations).

``signoff run signoff/tcd_top.toml -j 8``, 22:45 to 22:57::

    PASS  equiv, rtl, slack (36 of 36), electrical (19 of 19), clocks (16 of 16), antenna, routing, grid,
          power (4 of 4), ir, lvs (11 of 11), drc (3 of 3, main decks), gatesim, bench, coverage, mutants, ...
    OPEN  levels       0 of 1 items passed
            fail tcd_tile: build/signoff/tcd_tile/report.json says FAIL
    OPEN  goals        4 of 5 items passed
            fail die_area_um2: 8.6854e+06 (at most 8.3e+06)
    FAIL  record       15 of 18 items passed
            fail core_area_um2: 8.5767e+06, recorded as 9.2697e+06 (within 1.85e+05)
            fail die_area_um2: 8.6854e+06, recorded as 9.3828e+06 (within 1.88e+05)
            fail wire_length_um: 4.1508e+06, recorded as 3.773e+06 (within 7.55e+04)
    figures: ... power_mw=386.43 setup_slack_ns=0.15293 hold_slack_ns=0.061123 ...
    SIGNOFF FAIL tcd_top (not signed off): 28 passed; failed: record; open: levels, goals

``equiv`` and ``rtl`` pass in the whole run as well. ``record`` fails on the figures that the new outline
changes (the die is 7% smaller and the wires 10% longer); it was not renewed, since this database is not
exactly the one that make builds. The kit's extra rule decks were not run.

Own scripts on the final databases of both levels (``make -k flat-timing clock-flat check-hold-area
check-pins``):

================== ===========================================================================
script             result
================== ===========================================================================
clock-flat         PASS: slow insertion 4.368 ns, skew 0.361 ns over 23,854 registers; fast 1.795
                   and 0.140 ns
check-pins         PASS: 128 ADC and 8 scan bits at identical offsets
check-hold-area    FAIL on the top's starting utilization (38.69% against 51% to 53%); the tile
                   starts at 53.84%; hold buffers pass (tile 0.26%, top 1.61%)
flat-timing        FAIL, 5 items: flat setup -1.050 ns inside the tiles (slow, func); every view
                   comparison within 0.05 ns but the 8 hops from the ``scan_in`` ports into
                   ``u_tile0/scan_in[n]``, which read up to 0.077 ns more optimistic for setup and
                   0.068 ns more pessimistic for hold on the views (slow corner, both modes)
================== ===========================================================================

The 8 paths from the last tile's scan outputs to the ``scan_out`` ports, which read 0.282 ns apart on the
earlier layout, no longer exist: tile 3's scan outputs now feed the top's first registers, and those hops
agree within 0.039 ns. The new misses are the hops from the ports into tile 0, which before the reorder ran
from the top's lock-up latches. They were not traced. Flat hold there is met at both corners (the worst
top-to-tile hold is +0.498 ns slow and +0.147 ns fast).

A lower south band and a denser north band
------------------------------------------

Two more outlines were tried on 2026-12-23, each from the floorplan to the repaired global route at six threads.
They ran by hand from the committed scripts on the release 1.0 inputs (the top's synthesis and the tile's
repair-stage views of commit dd30e68), with the settings below changed in a scratch copy. Neither change was
committed.

* South band. Each SRAM stands on the core's south edge, so its lower halo lies outside the core, and the
  capture strip is 20 um instead of 40 um. The band is 162.54 um instead of 189.00 um.
* North band. The same south band, and the north band sized for the die goal, with its cells at 0.67 of its
  rows instead of 0.52. The band is 189.00 um instead of 241.92 um.

The floorplan script reported::

    Outline: west zone 40.32, east zone 40.32, south band 162.54, north band 241.92, die 5005.92 x 1708.56 um
    Outline: west zone 40.32, east zone 40.32, south band 162.54, north band 189.00, die 5005.92 x 1655.64 um

=============================== ==================== ==================== ====================
figure                          release 1.0          lower south band     and denser north
=============================== ==================== ==================== ====================
die                             8.69 mm2             8.55 mm2             8.29 mm2
starting utilization            38.69%               41.13%               48.69%
global route overflow           0                    1,600                80,641
setup, repaired global route    -0.407 ns            -12.964 ns           -10.929 ns
hold, repaired global route     +0.024 ns            -0.346 ns            -0.138 ns
=============================== ==================== ==================== ====================

The starting utilization is that of ``scripts/check_hold_area.py`` on each floorplan database. With the
lower south band, global routing overflowed where the capture logic meets the SRAMs' pin edges, mostly on
Metal3 (``Total 1804903 625504 34.66% 7 / 4 / 1600``). About 660 of the overflow lay in the south band and
900 in the channels and zones beside the tiles. A sym_clk reset net to the PCS registers of port 0 detoured through that region and read
-12.96 ns as a recovery path. The 40 um strip stays. The denser north band met the die goal, but the cells that
it could not hold spread into the zones and the south band. Their wires to the north band then crossed the
tile row in the channels, and global routing overflowed 80,641 times (``Total 1557603 764789 49.10% 15 / 13 /
80641``). Even that layout started at 48.69%, below the accepted 51%.

Each port's MSE monitor beside its SRAM
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A third outline put each port's MSE monitor in the south band below its tile, as an inclusive region from
the core's south edge to the tile's halo over the tile's width, and sized the north band without the
monitors (scratch copy of the same inputs, eight threads)::

    Cell area: west 23261, east 9057, north 290892, south 375606 um2
    Outline: west zone 40.32, east zone 40.32, south band 189.00, north band 124.74, die 5005.92 x 1617.84 um
    Cells beside SRAM 0: 4699

That outline would give a die of 8.10 mm2 and start at 57.18%, but it could not be placed. Each region holds
about 74,000 um2 of monitor and 20,000 um2 of capture logic in about 135,000 um2 of rows beside the SRAM and
in the strip. Timing-driven global placement warned that its density of 0.60 was too low for the free area,
stayed at an overflow of 0.634, and stopped when its buffering met a net from port 3's monitor to the north
band. At a density of 0.75 the warning went, but the overflow and the stop were the same::

    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    [CRITICAL RSZ-2008] buffering pin g_port\[3\].u_mse.take_q$_DFF_PN0_/Q: wire step options empty

Without timing-driven placement, global placement ended, the stage's design repair added 9,692 buffers, and
detailed placement could not fit the monitors' cells into their regions
(``[ERROR DPL-0017] cannot place instance g_port\[0\].u_mse.g_pair\[2\].older2\[0\]$_DFF_P_.``). The
crossing of the tile row was therefore not judged. Half a monitor (two of its pairs) would fit the rows, but
by the same sums it gives a die of about 8.4 mm2 and a start of about 46%, so neither figure passes and it
was not run.

Where 52% would need logic
~~~~~~~~~~~~~~~~~~~~~~~~~~

At 52% the top's 699,000 um2 of cells need 1.34 mm2 of free core. The tile row and the SRAM row take the rest
of an outline whose width is set by the tiles. Beside the SRAMs and in the capture strip, the south band has
about 0.55 mm2 of rows, and only the capture logic and the PCS registers (80,000 um2) connect there. Every
other unit of a port feeds the tile's north edge or the APB registers. To start at 52%, the south band would
need about 286,000 um2 of cells, which means about three of the four MSE monitors. One monitor needs about 290
wires across the tile row (samples, taps and results), and only Metal2 and Metal4 in the three channels and
two zones can carry them, about 640 tracks in all, of which the present layout already uses about 215. Its
80,000 um2 would also fill its port's rows beside the SRAM to about 70%. This was worked out from the
floorplan's figures before the run above. With the plan's arrangement (the SRAM row below the tiles, the capture
logic beside it and every other unit above the tiles), the starting utilization stays near 39% and the die
near 8.7 mm2. Only a change to that arrangement can move them, and none was made.

The SRAMs in the north band (release 1.1)
-----------------------------------------

Runs of 2026-12-23 on the views of the repaired tile, top stages at six threads through the repaired global
route. Each port's SRAM and capture logic moved into the north band above its tile, the SRAM at R0 in the
middle of the band's height with its pin edge facing the tile, and the top got rows only where its cells go:
one row under each tile for the PCS registers, which are fixed under their ``pcs<p>`` pins, an east zone of
its halo and the ADC column, and a north band solved for a 52% start (doc/plan.rst, Floorplan).
flow/check_floorplan.py now also holds each SRAM above its tile, centred in the band and facing it, and its
tests show the rule failing on a mirrored and on an off-centre SRAM.

========================================= ============ ============ ============= ============= ============
run                                       die (mm2)    start        GR overflow   setup, GR     hold, GR
                                                                                  repaired (ns) fast (ns)
========================================= ============ ============ ============= ============= ============
release 1.0 arrangement (release 1.0 run) 8.69         38.69%       0             +0.061 (2)
north band, release 1.0's tile, commit    8.218        52.12%       15,965
7f8aba6
north band, tile of depth 12, read word   8.148        52.24%       0             +0.022        -0.028
by port first, commit 69294a8
========================================= ============ ============ ============= ============= ============

(2) Release 1.0's figures are those of its routed top; the later rows stop at the global route.

The first run overflowed by 15,965 (Metal2 2,600, Metal3 10,626, Metal4 1,373, Metal5 1,366), 10,813 of it in
gcells over the tiles and 3,827 in the band, 2,672 of those over the SRAMs. The corridors were nearly clean
(44 in the channels, 56 in the zones). About 121 band nets made almost all of the overflow over the tiles,
each running about 155 gcells through a tile: shadow taps and delays, port 3's capture address and the
buffered APB nets. The router reports no capacity over a tile on any layer. On a test design of one tile and
one net across it, the net detoured on the real abstract (3,016 um against 1,497 um), and it did the same
with the abstract's Metal5 via pads and TopMetal1 obstruction deleted, while an obstruction on Metal1 alone
left Metal2 to Metal5 open. The router drops Metal5 over a block whose obstruction reaches Metal4, so the
band's traffic cannot use the tiles.

The cause in the band was the APB read path. ``tcd_apb_regs`` chose the port first and the register second,
so its 4:1 selection pulled about 1,100 tap, delay and MSE wires of all four ports to the read register near
x = 2,400 um, across the band and around the SRAMs of ports 1 and 2. The read word of each port is now
selected from that port's own registers first (commit 3e96bd2), so 32 wires per port reach the read
register. Yosys proved the old and the new module equivalent (``equiv_induct``, 1,469 of 1,469 cells, and a
copy with two fields swapped failed with 30 cells unproven). The band's nets that cross the middle fell from
790 to 378 at placement, global routing ended without overflow on every layer in 48 s instead of 15
minutes, and the wire fell from 6.69 m to 4.52 m. The tile also changed between the two runs, and the old
read path was not run on the new tile.

Own scripts on that database: ``make check-top`` passes (start 0.522, every chain), ``check-hold-area`` passes
(top 52.24%, hold buffers 1.41%; tile 53.84%, 0.32%), and ``clock-flat`` reads 4.065 ns of insertion and
0.463 ns of skew at the slow corner, but 0.667 ns of skew at the fast corner against 0.6 ns. The latest
registers at the fast corner are the PCS registers under the tiles. Their clock drops 1.3 mm down a channel
and about 600 um along the row, and the tree's delay buffers that balance them at the slow corner do not
scale with the corner as the wire does.

Echo, decision and PCS paths at the repaired global route, timed on a second global route of the same
database (ns):

=============== ============ ============ ============ ============
path            setup slow   setup fast   hold fast    hold slow
=============== ============ ============ ============ ============
echo            +2.191       +4.412       +0.616       +1.515
decision        +3.467       +5.857       +0.470       +1.261
PCS output      +2.620       +3.119       +0.074       -0.060
=============== ============ ============ ============ ============

Not run on this arrangement: detailed routing, the eco and final stages, and sign-off.

PCS registers in the band
-------------------------

The review of the arrangement traced the fast corner's skew to the PCS registers under the tiles (doc/design_review.rst,
fourth review, row 4). Two runs of the same evening moved all 52 PCS registers into the band's lowest row at the
mouth of each port's corridor, took out the rows and the TopMetal2 pair under the tiles, put the ``pcs<p>`` pins at
the west end of tile p, and built clock taps only for regions with registers (which also dropped apb_clk's four
unloaded south taps). Neither run was kept, and the flow stays as at commit 69294a8.

======================================== ========= ============ =============================================
run                                      start     GR overflow  result
======================================== ========= ============ =============================================
halo only under the tiles (11.34 um)     52.2%     433 gcells   wires of port 3 went round the east zone
strip of 26.46 um without rows           52.24%    119 gcells   MSE cells of ports 0 and 3 spilled into the
                                                                zones (GPL-0302, density 0.6 too low);
                                                                setup -4.954 ns, PCS output -2.399 ns
======================================== ========= ============ =============================================

The strip under the tiles counts as free core in the 52% start but holds no rows, so the band's rows fill
beyond the placer's density. A placement buffer between each PCS register and its port buffer was legalized
far away (0.97 pF, 3.66 ns). At the clock stage the PCS groups no longer set the target: the group spread at
the fast corner fell from 0.50 ns to 0.085 ns and the delay buffers from 66 to 48, but the latency spread over
the top's registers at the slow corner stayed at 0.90 ns (0.84 ns before), from inside the region trees, and
each tile adds 1.81 to 2.05 ns of its own insertion. Flat skew was not measured on these runs.

The clock on the extracted routes (release 1.1)
-----------------------------------------------

The whole build of commit a5cd22f (runs/release_1_1.rst) routed the top of this arrangement. Its eco stage was
run again by hand on a copy of that route database, with the eco script of commit 692ac56 and the tile's
early views (its repair stage) standing in for the routed tile's, which did not exist yet. At the clock
stage the PCS rows' groups had arrived last at the fast corner, 0.50 ns after the others, on placement
estimates. On the extracted routes the drops are much faster, and the picture turns round: the four PCS
groups arrive 0.45 ns before every other group at the slow corner (slow means 3.373 to 3.429 ns against
3.660 to 3.879 ns; group spread 0.506 ns slow, 0.182 ns fast).

The eco stage's first round only takes delay buffers out of late groups, and it found none, since the
latest group, tile 3, has no chain. The second round, which gives early groups buffers, ran only after a
first round that changed something, so the stage left the PCS groups 0.45 ns early. Commit 692ac56 lets
the second round always run, and then balances sym_clk at both corners: a descent over whole delay
buffers, in front of one group or of every group that stands at a corner's earliest or latest arrival,
takes a move when it lowers the larger of the two corners' group spreads. The eco log of that run:

=========================================== ================= ================= ===================
step                                        group spread,     group spread,     delay buffers
                                            slow (ns)         fast (ns)
=========================================== ================= ================= ===================
extracted routes, before the rounds         0.506             0.182
after both rounds (slow balance)            0.152             0.083             14 added
after the pass over both corners            0.119             0.116             2 removed
extracted again after the eco's routes      0.179 (slow)                        30 cells more in all
=========================================== ================= ================= ===================

The final stage on that eco database repaired setup by sizing to +0.009 ns on the old wires, and once the
resized cells' nets were routed again and extracted, ``g_port[0].u_mse.g_pair[0].partial_q[9]`` read
-0.031 ns (hold +0.059 ns). The worst paths run from a port's delay setting through the deskew select into
the MSE partial square in one cycle; on the route stage the worst of them read -0.809 ns, with weak
drivers on wires of 0.10 to 0.14 pF. The final stage now sizes to 0.1 ns past the constraints' setup
uncertainty, and then read setup +0.106 ns and hold +0.059 ns on the same inputs.

``scripts/clock_flat.py`` on that final database (the run without the margin; the clocks are the same) and
the tile's route stage of the same build passed: insertion 4.085 ns and a spread of 0.447 ns between the earliest and the latest register at the slow
corner (its notes), skew 0.216 ns over 23,110 registers at the fast corner, and every ADC hop within 0.15 ns at both corners. The slow
corner's top registers arrive from 3.638 to 4.085 ns and the tiles' from 3.647 to 3.922 ns. These are the
figures of a stand-in run; the release's own figures are those of the whole build.
