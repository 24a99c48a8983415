Release 1.1: whole build from a clean checkout
==============================================

``make -k -j3 signoff handoff`` on a fresh clone of commit a5cd22f, with ``build/`` an empty folder and 15
cores, started at 21:19:49 on 2026-12-23. The RTL is that of the freeze at commit 3e96bd2. The tile's
detailed route took 1 hour 49 minutes (52 minutes at release 1.0), and its final stage 2 hours 36 minutes
(46 minutes at release 1.0), most of it in routing the nets of its sizing round again, three times with
antenna diodes. That make was stopped at 02:54 on 2026-12-24, once the tile's final database, GDS and
views were written and the top was routed.

The same clone was then brought to commit a53976b, whose only stage inputs that differ from a5cd22f are
the top's eco and final scripts of commits 692ac56 and 0faf2d9, and ``make -k -j3 signoff handoff
SIGNOFF_ARGS=--record`` was started in it at 03:07. Make found every tile stage and the top's stages up
to its route current, and ran the top's eco and final stages, the views and GDS, the tile's whole sign-off
run and the own scripts. It was stopped at 05:15, during the top's whole run and the flat scripts,
because the machine's memory ran out beside a run of the top's extra rule decks (the kernel's
out-of-memory killer ended three of its decks). The top's whole run, the hand-off, the own scripts and
the extra decks were then run again on the same databases, one command each (below). Every figure here
comes from the databases of this one build, whose flow and RTL are those of commit a53976b.

Stages
------

Times are the end of each stage, read from the dates of its files (UTC, 2026-12-23 until midnight):

=================================== ======== ===================================================
stage                               ended    result (the stage's summary)
=================================== ======== ===================================================
top synthesis                       21:20    the tile as a black box
tile synthesis                      21:21    62,813 cells, 752,580 um2 (with the scan flops'
                                             ties)
tile placement                      21:34    setup -0.162 ns (slow), 81,760 cells
tile clock tree and repair          21:40    setup -0.355 ns, hold +0.050 ns (fast)
tile early views                    21:40    the top's placement reads them
top placement                       21:49    setup +0.061 ns, 43,529 cells
top clock tree                      21:53    setup -0.428 ns, hold -0.405 ns
top repair                          21:55    setup +0.038 ns, hold +0.021 ns, 45,740 cells
tile global route                   22:00    setup -0.934 ns, TNS -1,048 ns, hold +0.022 ns,
                                             83,082 cells; no overflow
top global route                    22:07    setup +0.022 ns, hold -0.028 ns, 45,972 cells; no
                                             overflow
top detailed route                  22:42    0 markers; setup -0.809 ns (TNS -3.67 ns, 13 MSE
                                             partial sums), hold -0.066 ns, extracted
tile detailed route                 23:49    4 markers; setup -1.063 ns, TNS -560.2 ns, hold
                                             -0.015 ns, extracted
tile fill                           23:52
tile final stage and GDS            02:28    sizing round on the extracted routes: 1,639 cells
                                             resized, setup -0.738 ns estimated on the old
                                             wires, 5 hold buffers, 3,812 nets routed again;
                                             antenna diodes in two rounds (11 nets, then 1), 0
                                             nets over the rule after them. Extracted: setup
                                             -0.781 ns, TNS -229.7 ns, 200 endpoints (slow),
                                             hold +0.034 ns (fast), 83,087 cells, 1,019,168
                                             um2, loop clock spread 0.258 ns. The router left
                                             10 Metal Spacing markers (``droute_end_iter`` 12)
tile final views, model checks      02:43    three corners, one session each
top eco stage                       03:30    commit a53976b from here; clock rounds: 14 delay
                                             buffers added at the slow corner, then the pass
                                             over both corners removed 2 (group spread 0.152
                                             to 0.119 ns slow, 0.096 to 0.112 ns fast); 30
                                             cells more, 49 nets routed again, 0 markers;
                                             setup -0.819 ns, hold -0.016 ns, extracted
top final stage                     03:50    routed: setup -0.919 ns, hold -0.021 ns; sizing at
                                             the uncertainty and 0.1 ns on 14 endpoints, 63 hold
                                             buffers, 148 nets routed again, 0 markers.
                                             Extracted: setup +0.109 ns, hold +0.059 ns, 46,065
                                             cells, 838,302 um2
top GDS                             03:52    209 cells, 357,311 vias of 357,311 in the DEF
tile sign-off                       04:04    started 03:07, ``signoff run signoff/tcd_tile.toml -j 4 --record``
top final views, model checks       04:27    three corners, one session each
=================================== ======== ===================================================

Both levels repeat the figures of the earlier runs of these commits to the picosecond at the global route
(tile -0.934 ns, top +0.022 ns and -0.028 ns; runs/tile_loop_restructure.rst, runs/top_floorplan.rst), and
the top's final stage repeats the stand-in run of runs/top_floorplan.rst within 3 ps (+0.109 ns against
+0.106 ns, hold +0.059 ns in both). The pictures runs/tcd_tile.route.png and runs/tcd_top.route.png are of
this build's route stages.

Sign-off of the tile
--------------------

``signoff run signoff/tcd_tile.toml -j 4 --record`` on the final database, 03:07 to 04:04::

    FAIL  routing      5 of 6 items passed, 1691 s
            fail rules/Metal_Spacing/Metal2: 2 in build/signoff/tcd_tile/routing/violations.txt:
            delaynet_6_sym_clk and metric_b[431]_sg13g2_a22oi_1_B1_B2 at 536.997 826.140 um,
            delaynet_6_sym_clk and metric_b[431]_sg13g2_a22oi_1_B1_B2 at 537.000 826.352 um
    OPEN  slack        35 of 36 items passed, 1305 s
            fail setup/func/slow_1p08V_125C: -0.78102 ns (at least 0),
            u_acs.branch_choice[109]$_DFFE_PN0P_/Q to u_acs.kept_registers_0.decision[76]$_DFF_PN0_/D;
            1206 of 9173 endpoints miss, by 229.6 ns in all
    FAIL  drc          3 of 4 items passed, 3230 s
            fail rule/M2.b: 2 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (537.00, 826.14)
            in tcd_tile, (537.00, 826.50) in tcd_tile
    SIGNOFF FAIL tcd_tile (not signed off): 24 passed; failed: routing, drc; open: slack; not
    applicable: lock, frozen, macros, rebuilt, levels, faults, record

The tile reads -0.781 ns after the final stage's sizing round against -1.050 ns at release 1.0 (TNS
-229.7 ns against -389 ns), 0.269 ns better and still 0.78 ns short; the miss stays in the loop. The 10
router markers of the final stage are these two Metal2 spacings, in one place: the clock tree's
delay net from ``delaybuf_6_sym_clk`` to ``delaybuf_7_sym_clk`` (a 60 um drop between two
``sg13g2_buf_16``) runs on Metal2 past the pins of two loop cells at x = 536 to 537 um. Every other check
passes: the bench (14 of 14), coverage (100% of lines and branches), mutants (29 of 30, control 15 of
20), gate-level simulation, equivalence, LVS, antennas, electrical limits, clocks (port skew 0.140 ns,
clock slew 93 ps), the SDC and exceptions, IR drop 0.093% (1.12 mV), power 76.17 mW and the die goal
(1.5377 mm2). Hold is +0.033964 ns at the fast corner. The run wrote 16 figures to runs/signoff.csv
(``--record``): 62,532 cells at synthesis, 83,277 placed cells, 1,020,203 um2 of cells (67.3% of the
core), 3.433 m of wire, setup -0.78102 ns and hold +0.033964 ns.

Sign-off of the top
-------------------

``signoff run signoff/tcd_top.toml -j 3 --record`` on the final database, started at 05:53 (the run that
make started at 04:20 was stopped with it at 05:15)::

    PASS  slack        36 of 36 items passed, 1221 s
    ERROR lvs          11 of 12 items passed, 3488 s
            error inside/tcd_tile: nothing shows that this macro is clean: give its SPICE as netlist, or
            give its gds and sign that off first
    PASS  routing      6 of 6 items passed, 5281 s
    PASS  mutants      2 of 2 items passed, 7003 s
    FAIL  drc          3 of 4 items passed, 7498 s
            fail rule/M2.b: 8 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 μm.' at (584.52, 852.60)
            in tcd_top, (584.52, 852.96) in tcd_top, (1809.48, 852.60) in tcd_top and 5 more
    OPEN  levels       0 of 1 items passed, 0 s
            fail tcd_tile: build/signoff/tcd_tile/report.json says FAIL
    FAIL  goals        5 of 6 items passed, 0 s
            fail pending/*: nothing fails under the pending row tcd_top:goals: remove the row
    SIGNOFF FAIL tcd_top (not signed off): 25 passed; failed: drc, lvs, goals; open: levels; not
    applicable: lock, frozen, rebuilt, faults, record

The top's own checks pass but for ``lvs``, whose one error is the tile: the run accepts a black box only
when its own run passed or stays open, and the tile's run failed on its two Metal2 spacings. The other
eleven LVS items (the top's opens, shorts, GDS against the database) pass. The eight M2.b markers are the tile's two, once in each tile: 584.52, 852.60 um is 537.00, 826.14 um
in tile 0, whose origin is at 47.52, 26.46 um, and the others lie 1,224.96 um apart. While the tile's
run fails, the top checks its layout inside and does not take it as a clean black box in LVS. The die
goal passes (8.1477 mm2 against 8.3 mm2); ``goals`` failed only because the pending list of commit
a53976b still held the row for the die, which is now removed. Every other check passes: the bench (15
of 15), coverage (100% of 750 lines and 266 branches, one branch excluded), mutants (28 of 30, control
20 of 20), equivalence and the RTL checks with scan stitched, gate-level simulation, crossings,
antennas, electrical limits, clocks (port skew 0.206 ns for sym_clk and 0.232 ns for apb_clk, clock
slew 82 ps), the SDC, exceptions, IR drop 0.307% (3.68 mV, VSS) and power 378.17 mW. Setup is +0.109 ns
(slow) and hold +0.057 ns (fast) on the tile's views, 33,554 cells at synthesis and 47,364 placed. The
run wrote 16 figures to runs/signoff.csv.

Own scripts
-----------

On the same databases, each command from the checkout's root (the make targets of mk/checks.mk and
mk/gatesim.mk; the flat scripts with one job each, for memory)::

    check-pins        PASS, 128 ADC and 8 scan bits at identical offsets on one layer
    check-hold-area   PASS at both levels: hold buffers 0.32% of the tile's cell area and 1.53% of
                      the top's; starting utilization 53.84% (tile) and 52.24% (top); final, reported
                      only: 67.21% and 62.18%
    check-top         PASS on the build's placement: start 0.522, channels 24.96 um, each SRAM above
                      its tile with its pins south, 545 pins on their sides, 9 scan chains
    clock-flat        PASS: slow insertion 4.085 ns, slow skew 0.447 ns over 23,110 registers, fast
                      insertion 1.721 ns, fast skew 0.216 ns; every ADC and scan hop within limits
    flat-timing       FAIL, 1 item: flat setup -0.781 ns at the slow corner in functional mode (TNS
                      -918.4 ns over the four tiles), the tile's loop; the top's paths with the tiles
                      as views +0.109 ns. Flat hold +0.056 ns (fast) in both modes; every ADC hop
                      meets hold flat (+0.617 ns at the fast corner). All 32 comparisons with the
                      tile's views agree within 0.05 ns (-0.040 to +0.044 ns)
    pin-order         PASS, tcd_top 232 west and 128 east pins
    gatesim           PASS: tile scan flush 8 of 8 chains (4,582 registers), top 8 sym_clk chains of
                      2,880 to 2,885 through the four tiles and the apb_clk chain of 1,934 (25,000
                      registers), four-state run after reset with no unknown control output
    strict-antenna    FAIL, 6 gates of one cell at 743.6 to 744.6, 1,516.9 to
                      1,518.6 um (north band), cumulative ratio 200.1 from Metal5 up
                      against 200; 18 markers in 3 of 31 rules (07:25 to 08:35)
    handoff           PASS, 26 views of both levels with their manifest

The tile's markers
------------------

The two Metal2 spacings are one place: the clock tree's delay net ``delaynet_6_sym_clk`` runs on Metal2
from ``delaybuf_6_sym_clk`` (an ``sg13g2_buf_16`` at 530.4, 835.4 um) down to ``delaybuf_7_sym_clk``
(520.3, 774.9 um) and passes the pins of a ``sg13g2_nand2_1`` and an ``sg13g2_o21ai_1`` of the loop at
x = 536 to 537 um, y = 825 to 827 um. Three ECO reroutes were tried on copies of the final database,
each loading it, removing the wires of the named nets and routing them again from new global routes
(``detailed_route``, 20 iterations at most):

======================================================== ======= =============================================
reroute                                                  threads markers left (router)
======================================================== ======= =============================================
the three marker nets                                    6 and 8 2 shorts, the delay net against the pin net
                                                                 of the nand2 (both thread counts)
then the delay net without the tree's spacing rule       8       4 (2 shorts, 2 spacings), same two nets
(CTS_NDR_0, 0.42 um on Metal2 to Metal4)
then the nets of every cell within 3 um (27 nets)        8       not ended: stopped to free memory for
                                                                 the sign-off runs
the three nets with the clock nets' guides from Metal3   4       3 after 7 of 20 iterations; stopped for
up (``set_routing_layers -clock Metal3-Metal4``)                 memory
======================================================== ======= =============================================

The first two rounds were a stage of the flow at commit d5983ec (flow/tcd_tile/clean.tcl, after the eco
stage), run in a copy of this build; the stage was taken out again at commit 5a30e64, since it did not
clear the place and its third round had not ended. The rows name the runs; none of them was signed off.
The delay net's Metal2 drop meets the pins of one row, so moving the nand2 or the delay buffer by a few
sites, then routing their nets again, is the next step.

The top's extra rule decks
--------------------------

``signoff run signoff/tcd_top_extra.toml --only drc -j 4``, started at 04:12 on the top of this build
beside the other runs, lost decks 2, 0 and 1 to the kernel's out-of-memory killer (04:33, 04:43 and
05:15), and was started again at 05:16 with ``-j 3``. In that run extra deck 1 ended at 06:56 with no
marker, and deck 0, which ran on one thread and had grown to 11 GB, was ended again by the
out-of-memory killer at 07:12, while the flat scripts had started beside it. The run was stopped at
07:44, with decks 2 to 5 unfinished, so that the top's whole run could end. The extra decks were not
run to their end on release 1.1. On release 1.0's top they passed, deck 0 alone taking 2 hours 41
minutes (runs/top_extra_drc.rst); they need a run of their own on a quiet machine.

Not run
-------

``signoff run --release`` at either level, since neither passes. The extra rule decks' deck 0 to its end
(above). A build from an empty ``build/`` of one commit in one make: the build here is one clone, whose
first make ran commit a5cd22f and whose second ran commit a53976b on the first one's databases, and the
top's run, hand-off and own scripts were run again by hand after the second make was stopped.
