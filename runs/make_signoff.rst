Whole sign-off from a clean checkout
====================================

``make signoff`` run on a fresh clone of commit 463d08c (frozen RTL of commit 4b5cf86), with an empty
``build/`` and 15 cores::

    git clone <repository> cleanrun && cd cleanrun
    make -k -j3 signoff

Started at 11:37 on 2026-12-22. Every stage of both levels was built from the committed files: synthesis,
floorplan, power grid, placement, clock tree, repair, global and detailed route, the eco and final stages,
GDS, the hand-off views with their timed check values, then the signoff command on each level and the own
scripts.

An earlier start of the same run (commits 8a8787b to 463d08c, the same day) was stopped when its machine
was shut down, with the tile's detailed route and the top's repair running; nothing of it is used here.

Stages
------

Times are the end of each stage, read from the dates of its files (UTC):

=================================== ======== ===================================================
stage                               ended    result (the stage's summary)
=================================== ======== ===================================================
tile synthesis                      11:39
top synthesis                       11:37    with the tile as a black box
tile placement                      11:55
tile clock tree                     11:58
tile early views (repair)           12:02    the top's placement reads them
tile global route and repair        12:24
top placement, clock tree, repair   12:16
top global and detailed route       13:53
tile detailed route                 14:18    setup -1.259 ns, TNS -1,026.8 ns (slow); hold +0.043 ns
tile final stage and GDS            14:23    86,994 cells, 1,046,983 um2
tile final views, model checks      14:37    three corners, one session each, 11 to 12 minutes each
top eco stage                       14:58    setup +0.246 ns, hold -0.052 ns
top final stage and GDS             15:11    setup +0.246 ns, hold +0.060 ns, 45,096 cells
top final views, model checks       15:44    three corners, one session each, about 15 and 30 minutes
=================================== ======== ===================================================

Every figure of both levels' final stages equals the one recorded for the layout of commit bc26e55
(runs/tile_route.rst, runs/top_route.rst), so the rebuild gives the same layout.

Timing models
-------------

Each level's final Liberty views are written one corner per session, and their check values are timed
again on the routed database (flow/model_checks.tcl): each check arc with its input at 0 ns from the arc's
clock, with the derates on, at input slews of 0.01, 0.1, 0.25, 0.5, 1.0, 1.8 and 2.6 ns, and once nominal at
an ideal slew. A written value moves by the nominal slack less the derated slack at each slew, and becomes a
table over the input's slew; a reset's value becomes its bound less the derated slack, without the clock
latency that the model writer subtracted. The clocks are asynchronous in that session, so paths between
clocks stay out. Moves against the values as written (``model_checks_<corner>.log``):

======== ====== ========================= =========================
level    corner setup at 0.01 / 2.6 ns    hold at 0.01 / 2.6 ns
======== ====== ========================= =========================
tcd_tile slow   +0.103..+1.890 /           +0.092..+0.164 /
                +0.481..+2.355             -0.570..-0.216
tcd_tile typ    +0.067..+1.203 /           +0.058..+0.100 /
                +0.316..+1.532             -0.461..-0.148
tcd_tile fast   +0.046..+0.828 /           +0.040..+0.064 /
                +0.197..+1.069             -0.335..-0.085
tcd_top  slow   +0.197..+4.802 /           +0.105..+0.414 /
                +0.607..+5.327             -0.493..+0.023
tcd_top  typ    +0.125..+3.034 /           +0.065..+0.259 /
                +0.417..+3.417             -0.414..-0.007
tcd_top  fast   +0.083..+2.036 /           +0.043..+0.167 /
                +0.272..+2.315             -0.304..+0.002
======== ====== ========================= =========================

The tile has 599 setup and 598 hold values, the top 639 and 636. The hop traced in runs/top_signoff.rst,
``adc_in[80]`` at the slow corner (``model_checks_slow.report.csv``), in ns:

================= ========= ========== ========= =========
arc               written   0.01 slew  0.1 slew  1.0 slew
================= ========= ========== ========= =========
setup, rise       -0.003    0.169      0.224     0.511
setup, fall       -0.096    0.073      0.125     0.483
hold, rise        0.080     0.241      0.191     -0.069
hold, fall        0.200     0.358      0.310     -0.014
================= ========= ========== ========= =========

The tile's ``sym_rst_n`` setup value at the slow corner goes from -1.454 ns as written to 0.436 ns at
0.01 ns and 0.695 ns at 1.0 ns. The top's ``sym_rst_n`` goes from 2.776 to 4.628 ns against ``sym_clk`` and
from -2.841 to 1.961 ns against ``apb_clk``, and ``apb_rst_n`` from -4.249 to 0.388 ns (0.01 ns slew).

Sign-off of the tile
--------------------

Started at 14:37, when the tile's hand-off was written, beside the top's eco, final and view stages
(``signoff run signoff/tcd_tile.toml -j 4``), 3,264 s::

    OPEN  size         1 of 2 items passed
            fail cells: 64056 cells (at most 57000), buffers and ties aside; 38000 planned
    OPEN  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -1.2589 ns (at least 0),
            u_acs.kept_registers_0.decision[39]$_DFF_PN0_/Q to u_acs.path_metric[35]$_DFFE_PN0P_/D;
            1892 of 9545 endpoints miss, by 1027 ns in all
    PASS  lvs          9 of 9 items passed
    PASS  drc          3 of 3 items passed
    ...
    SIGNOFF OPEN tcd_tile (not signed off): 25 passed; open: size, slack; not applicable: lock, frozen,
    macros, rebuilt, levels, goals, faults

The same two items are open as in the tile's earlier whole runs (runs/tile_signoff.rst), with the same
figures. ``lock`` reads not applicable in this clone: it has no copy of the specification's lock beside
it, so nothing was compared there.

Sign-off of the top
-------------------

Started at about 15:45, after the top's views and once the tile's run had ended
(``signoff run signoff/tcd_top.toml -j 8``), about 36 minutes::

    OPEN  equiv        5 of 6 items passed
            fail macros: 8 of 2080 macro inputs differ from the synthesised netlist: u_tile0/scan_in[0], ...
            note: compared only with scan_en = 0, scan_mode = 0
    OPEN  rtl          4 of 6 items passed
            error registers: 159 of 6694 registers' next states are undecided, ...
            fail macros: 8 of 2080 macro inputs differ from the RTL: u_tile0/scan_in[0], ...
    PASS  slack        36 of 36 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    OPEN  levels       0 of 1 items passed
            fail tcd_tile: .../signoff/tcd_tile/report.json says OPEN
    FAIL  record       17 of 18 items passed
            fail power_mw: 384.05, recorded as 73.775 (within 1.48)
    figures: ... power_mw=384.05 period_ns=8 setup_slack_ns=0.24588 hold_slack_ns=0.028212 ...
    SIGNOFF FAIL tcd_top (not signed off): 26 passed; failed: record; open: equiv, rtl, levels; not
    applicable: lock, frozen, rebuilt, faults

``equiv``, ``rtl`` and ``levels`` are open under their rows as before; the ``equiv`` item is the 'tool:'
row, tried again in this run with the same result. ``record`` fails on the power figure alone. The power
check now counts each tile with the 77.57 mW of the tile's whole run ("each tcd_tile counts with the
77.57 mW of its own run"), and 73.78 + 4 x 77.57 = 384.05 mW, so the top's own power is unchanged; the
recorded 73.775 mW came from the top's fifth run, which did not count the tiles. The figure was renewed
with ``signoff run signoff/tcd_top.toml --only power --record -j 4`` on the same build (16:40 to 17:00):
``power_mw=384.05``, now in runs/signoff.csv.

Own scripts
-----------

Run by ``make signoff`` on the final databases of this build:

================== ===========================================================================
script             result
================== ===========================================================================
clock-flat         PASS: slow insertion 3.989 ns, skew 0.391 ns over 23,854 registers; fast 1.663
                   and 0.155 ns
check-pins         PASS: 128 ADC and 8 scan bits at identical offsets
check-hold-area    FAIL on utilization: tile 68.20%, top 33.66%; hold buffers pass (tile 0.26%,
                   top 1.71%)
pin-order          PASS: tcd_top and tcd_tile, 0 problems
gatesim            PASS: scan flush of the final netlists, tile 8 chains of 596, top 8 sym_clk
                   chains of 2,976 to 2,977 and the apb_clk chain of 1,934; four-state run, no
                   unknown control output in 1,546 sym_clk and 309 apb_clk cycles
flat-timing        FAIL, 5 items (29 on the views of the layout of commit bc26e55 as written):
                   flat setup -1.259 ns inside the tiles (slow, func); every view comparison
                   passes in func at both corners, and in shift the 8 paths from u_tile3's
                   scan outputs to the top's scan_out ports read 0.28 ns later on the views
                   (slow; 0.09 ns fast): setup more pessimistic, hold more optimistic
strict-antenna     PASS: no marker in 31 rules on the top's GDS with the tiles' layouts in it (4
                   threads, ended at 16:51)
================== ===========================================================================

Flat timing against the tile's views
------------------------------------

With the check values timed again, every ADC hop, scan hop and top-to-tile path reads within 0.05 ns of
flat timing in both modes at both corners (largest differences: ADC hop setup -0.005 ns and hold +0.010 ns,
top to tile 0.037 ns at ``u_tile1/in_valid``, slow). On the views of commit bc26e55's layout as written the
same comparison found ADC hop setup up to 0.224 ns and hold up to 0.139 ns more optimistic, and
``sym_rst_n`` up to 2.164 ns (runs/top_signoff.rst).

One comparison still fails, in shift mode only: the eight paths from ``u_tile3/scan_lockup_latch_<n>/Q``
through ``u_tile3/scan_out[n]`` to the top's ``scan_out[n]`` ports read 0.281 to 0.282 ns later on the
views at the slow corner (0.09 ns at the fast corner). The same latches' outputs into the next tile's
``scan_in`` agree within 0.005 ns, so the difference lies in the output arc's delay into the longer top
net to a port; it was not traced further. It makes setup more pessimistic and hold more optimistic on the
views; flat hold on these paths is at least 2.684 ns (slow) and 0.255 ns at worst over all tile-to-top
paths (fast), so it hides no miss on this layout.

Result
------

``make -k -j3 signoff`` ended at 16:51, 5 hours 14 minutes after its start, with status 2: ``signoff-levels`` fails (tile OPEN, top FAIL on ``record``),
``flat-timing`` fails on 5 items and ``check-hold-area`` on utilization. Every other target passed.
