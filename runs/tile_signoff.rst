Sign-off of the tile
====================

The whole sign-off of the routed tile, on the frozen RTL (commit 4b5cf86) and the final database, GDS and
views of runs/tile_route.rst (flow of commit e94cd71)::

    signoff run signoff/tcd_tile.toml --out build/signoff/tcd_tile -j 6

First whole run
---------------

Run of 2026-12-21, 49 min at 6 cores, with signoff/pending as it stood before the route (commit a11f16f)::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    OPEN  size         1 of 2 items passed
            fail cells: 64056 cells (at most 57000), buffers and ties aside; 38000 planned
    PASS  placement    3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  equiv        5 of 5 items passed
            note: compared only with scan_en = 0, scan_mode = 0
    PASS  grid         7 of 7 items passed
    PASS  crossings    3 of 3 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    OPEN  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -1.2589 ns (at least 0),
            u_acs.kept_registers_0.decision[39]$_DFF_PN0_/Q to u_acs.path_metric[35]$_DFFE_PN0P_/D;
            1892 of 9545 endpoints miss, by 1027 ns in all
    PASS  corners      12 of 12 items passed
    PASS  coverage     3 of 3 items passed
    FAIL  lvs          9 of 10 items passed
            fail pending/*: nothing fails under the pending row tcd_tile:lvs: remove the row
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  power        3 of 3 items passed
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row tcd_tile:routing: remove the row
    PASS  bench        14 of 14 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          5 of 5 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row tcd_tile:drc: remove the row
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for tcd_tile: run once with --record, and commit it
    figures: synth_cells=64066 die_area_um2=1.5567e+06 core_area_um2=1.5352e+06 cell_area_um2=1.0479e+06
    wire_length_um=3.8141e+06 power_mw=77.569 period_ns=8 setup_slack_ns=-1.2589 hold_slack_ns=0.030437
    SIGNOFF FAIL tcd_tile (not signed off): 22 passed; failed: routing, drc, lvs, record; open: size, slack

DRC, LVS and routing pass on the layout: they failed only because signoff/pending still held a row for each
from before the route. Those rows are removed, the size and slack rows carry the figures above, and the run
is repeated with ``--record``.

Whole run with the pending rows brought up to date
--------------------------------------------------

Run of 2026-12-21, 53 min at 6 cores, same databases, with signoff/pending of commit dafdd1c::

    signoff run signoff/tcd_tile.toml --out build/signoff/tcd_tile --record -j 6

    OPEN  size         1 of 2 items passed
    OPEN  slack        35 of 36 items passed
    PASS  lvs          9 of 9 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN tcd_tile (not signed off): 25 passed; open: size, slack; not applicable: frozen, macros,
    rebuilt, levels, goals, faults, record

Every other check passed as in the first run. runs/signoff.csv holds the 16 figures of this run. The tile
is therefore closed in every check but size and slack, and not signed off.

The two open items are the ones the flow's own figures foresaw. Size: the tile is 1.5 times its planned
cell count, from the look-ahead's residual slicers and the loop's mux trees. Slack: the add-compare-select
loop misses 8 ns by 1.26 ns at the slow corner in the functional mode; every other mode, corner and check
type passes, hold included (+0.030 ns).

Whole run on the tile's GDS as handed off
-----------------------------------------

The tile's GDS was streamed again after the run above (commit 54ff63e) and passed drc and lvs in a run of
its own, which is the report that the top's ``levels`` check then read. The whole run was repeated on the
same databases and that GDS, with signoff/pending of commit 900efb6 (2026-12-22, 04:00 to 04:30 at 6 cores,
the kit's extra rule decks included)::

    signoff run signoff/tcd_tile.toml --out build/signoff/tcd_tile --record -j 6

    OPEN  size         1 of 2 items passed
    OPEN  slack        35 of 36 items passed
    PASS  lvs          9 of 9 items passed
    PASS  drc          3 of 3 items passed
            note: density was not checked
    SIGNOFF OPEN tcd_tile (not signed off): 25 passed; open: size, slack; not applicable: frozen, macros,
    rebuilt, levels, goals, faults, record

Every check came out as before, with the same 16 figures in runs/signoff.csv. The top's ``levels`` check,
run alone afterwards, reads this report (``build/signoff/tcd_tile/report.json says OPEN``) and stays open.
