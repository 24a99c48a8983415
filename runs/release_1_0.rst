Release 1.0: whole sign-off from a clean checkout
==================================================

``make signoff`` and ``make handoff`` run on a fresh clone of commit dd30e68 (RTL frozen at commit 4b5cf86),
with ``build/`` an empty folder and 15 cores::

    git clone <repository> release && cd release
    make -k -j3 signoff handoff

Started at 00:06:00 on 2026-12-23 and ended at 03:27:40 (3 hours 22 minutes), with status 2. Every stage of
both levels was built from the committed files: synthesis, floorplan, power grid, placement, clock tree,
repair, global and detailed route, the eco and final stages, GDS, the hand-off views one corner per session
with their check values timed again, then the signoff command on each level, the own scripts and the
hand-off. The flow and RTL of the release are those of commit dd30e68. The commits after it change the
flat-timing script (runs/flat_timing.rst), the pending list, the recorded sign-off figures and the
documents; no stage input.

Stages
------

Times are the end of each stage, read from the dates of its files (UTC):

=================================== ======== ===================================================
stage                               ended    result (the stage's summary)
=================================== ======== ===================================================
top synthesis                       00:06    the tile as a black box
tile synthesis                      00:07    64,066 cells
tile placement                      00:13
tile clock tree and repair          00:16
tile early views                    00:17    the top's placement reads them
top placement, clock tree, repair   00:22
tile global route                   00:25
top global and detailed route       00:52
tile detailed route                 01:17    0 markers
tile final stage and GDS            02:03    sizing round: 2,248 cells resized, 5,367 nets routed
                                             again; 9 antenna nets given diodes, 0 after the
                                             repair; setup -1.050 ns, TNS -389.2 ns (slow), hold
                                             +0.042 ns (fast), 86,994 cells, 1,056,890 um2
tile final views, model checks      02:10    three corners, one session each
top eco stage                       02:18    99 nets routed again
top final stage and GDS             02:29    setup +0.147 ns, hold +0.060 ns, 45,558 cells
top final views, model checks       02:50    three corners, one session each
hand-off                            02:59    26 views, check passes
tile sign-off                       02:40    started 02:10, ``signoff run signoff/tcd_tile.toml -j 4``
top sign-off                        03:04    started 02:50, ``signoff run signoff/tcd_top.toml -j 8``
own scripts                         03:27    the strict antenna script last
=================================== ======== ===================================================

The tile's final stage gives the figures of the hand-built database of the sizing round
(runs/tile_loop_closure.rst) to the picosecond, and its antenna repair, run here for the first time in a
whole build, left no net over the rule.

Sign-off of the tile
--------------------

::

    FAIL  antenna      1 of 2 items passed, 62 s
            fail pending/*: nothing fails under the pending row tcd_tile:antenna: remove the row
    OPEN  slack        35 of 36 items passed, 692 s
            fail setup/func/slow_1p08V_125C: -1.0497 ns (at least 0),
            u_acs.branch_choice[94]$_DFFE_PN0P_/Q to u_acs.kept_registers_0.decision[110]$_DFF_PN0_/D;
            1565 of 9545 endpoints miss, by 389.1 ns in all
    OPEN  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: -1.0497, recorded as -1.2589 (within 0.16)
    SIGNOFF FAIL tcd_tile (not signed off): 26 passed; failed: antenna; open: slack, record; not
    applicable: frozen, macros, rebuilt, levels, faults

Every net meets the antenna rule (``antenna/nets`` passes); the check failed because the pending list of
commit dd30e68 still listed the 9 nets that the final stage now repairs. Other figures: hold +0.0322 ns
(fast), IR drop 0.090%, clock skew 0.310 ns, port skew 0.116 ns (slow), power 78.10 mW, 87,179 placed
cells, wire 3.826 m, DRC with the kit's main and extra decks and LVS clean, mutants 29 of 30 and 15 of 20
control, coverage 100% of lines and branches.

Sign-off of the top
-------------------

::

    PASS  slack        36 of 36 items passed
    OPEN  levels       0 of 1 items passed
            fail tcd_tile: build/signoff/tcd_tile/report.json says FAIL
    OPEN  goals        4 of 5 items passed
            fail die_area_um2: 8.6854e+06 (at most 8.3e+06)
    OPEN  record       15 of 18 items passed
            fail core_area_um2, die_area_um2 and wire_length_um: the figures of the floorplan of commit
            dd08258, against those recorded for the earlier outline
    SIGNOFF OPEN tcd_top (not signed off): 28 passed; open: levels, goals, record; not applicable: frozen,
    rebuilt, faults

Setup +0.147 ns (slow, func) and hold +0.061 ns (fast) on the tile's views, equivalence and the RTL check
with every register decided, LVS, the kit's main decks, antennas, IR drop 0.447% (5.4 mV), port skew
0.259 ns, power 386.45 mW with the four tiles, 46,809 placed cells, wire 4.151 m.

Records renewed
---------------

On the release's databases, each from the clone's root with its own ``--out``:

* ``signoff run signoff/tcd_tile.toml --only slack --record -j 4`` (02:48 to 03:00): setup_slack_ns
  -1.04965 (was -1.25887) and hold_slack_ns 0.032217 (was 0.030437).
* ``signoff run signoff/tcd_top.toml --only placement,routing --record -j 4`` (03:17 to 03:20):
  die_area_um2 8.68537e+06, core_area_um2 8.57666e+06, cell_area_um2 854,813 and wire_length_um
  4.15075e+06.

runs/signoff.csv carries them, and the rows ``tcd_tile:antenna``, ``tcd_tile:record`` and ``tcd_top:record``
are gone from signoff/pending. ``signoff run signoff/tcd_tile.toml --only antenna`` with that list then
passed (48 s).

The tile's record run started at 02:48, while the hand-off was being collected, and wrote
runs/signoff.csv in the clone before the manifest was written at 02:59, so the manifest named its commit
``dd30e68+changes``; the only changed file was that table of figures. With the clone's files back at
commit dd30e68, the manifest was written again by the same ``scripts/handoff.py collect`` command (04:20):
``26 views of commit dd30e68``, every file and checksum as before, and its check passed.

Whole runs with the renewed records
-----------------------------------

The whole ``signoff run`` of each level again, on the same databases, with the pending list and the
records of commit 62680af (03:26 to 04:20, tile with ``-j 4``, then the top with ``-j 8``)::

    OPEN  slack        35 of 36 items passed
            fail setup/func/slow_1p08V_125C: -1.0497 ns (at least 0), ...
    SIGNOFF OPEN tcd_tile (not signed off): 28 passed; open: slack; not applicable: frozen, macros,
    rebuilt, levels, faults

    OPEN  levels       0 of 1 items passed
            fail tcd_tile: build/signoff/tcd_tile/report.json says OPEN
    OPEN  goals        4 of 5 items passed
            fail die_area_um2: 8.6854e+06 (at most 8.3e+06)
    SIGNOFF OPEN tcd_top (not signed off): 29 passed; open: levels, goals; not applicable: frozen,
    rebuilt, faults

Every failing check of the two runs has its row on the pending list, and each of the list's rows for
these levels' checks still fails; the list's other rows are those of the own scripts.

Own scripts
-----------

================== ===========================================================================
script             result
================== ===========================================================================
clock-flat         PASS: slow insertion 4.368 ns, skew 0.361 ns over 23,854 registers; fast 1.795
                   and 0.140 ns
check-pins         PASS: 128 ADC and 8 scan bits at identical offsets
check-hold-area    FAIL on the top's starting utilization, 38.69% against 51% to 53%; the tile
                   starts at 53.84%; hold buffers pass (tile 0.26%, top 1.61%); final
                   utilization, reported only: tile 68.84%, top 46.94%
pin-order          PASS: tcd_top 232 west and 128 east pins, tcd_tile 136 and 136, 0 problems
gatesim            PASS: four-state run, no unknown control output in 1,546 sym_clk and 309
                   apb_clk cycles; scan flush of the final netlists, tile 8 chains, top 8 sym_clk
                   chains of 2,976 to 2,977 through the four tiles and the apb_clk chain of 1,934
flat-timing        FAIL, 5 items, with the script of commit dd30e68: flat setup -1.050 ns inside
                   the tiles (slow, func), and the 8 scan_in hops into tile 0 up to 0.077 ns apart
                   (setup, slow, both modes) and 0.068 ns (hold)
strict-antenna     PASS: no marker in 31 rules on the top's GDS with the tiles' layouts in it
handoff            PASS: 26 views, 0 problems
================== ===========================================================================

The flat-timing script of the commit after the release (runs/flat_timing.rst) was run on the release's
databases (``python3 scripts/flat_timing.py`` with the inputs of ``make flat-timing``, 03:17 to 03:27):
1 item misses, the tile's loop (flat setup -1.050 ns, TNS -1,556.6 ns, slow, func). Every comparison with
the tile's views is within 0.05 ns in both modes at both corners; the largest is +0.039 ns
(``u_tile3/echo_data``, setup, slow), and the 8 scan_in hops read -0.022 to +0.025 ns apart.

Result
------

Release 1.0 is built from commit dd30e68 and is not signed off. The misses, each in signoff/pending:

* ``tcd_tile:slack``: setup -1.050 ns in the add-compare-select loop (runs/tile_loop_closure.rst);
* ``tcd_top:levels``: follows from the tile's verdict;
* ``tcd_top:goals``: die 8.69 mm2 against 8.3 mm2 (runs/top_floorplan.rst);
* ``check_hold_area`` and ``check_top_floorplan``: the top starts at 38.7% against 52%;
* ``flat_timing``: the tile's loop, seen flat.

``signoff run --release`` was not run, since the release bars allow nothing open.
