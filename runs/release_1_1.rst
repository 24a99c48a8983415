Release 1.1: whole build from a clean checkout (not finished)
=============================================================

``make -k -j3 signoff handoff`` on a fresh clone of commit a5cd22f, with ``build/`` an empty folder and 15
cores, started at 21:19:49 on 2026-12-23. The RTL is that of the freeze at commit 3e96bd2. The build did not
reach sign-off in the session: the tile's detailed route took 1 hour 49 minutes (52 minutes at release 1.0),
and its final stage 2 hours 36 minutes (46 minutes at release 1.0), most of it in routing the nets of its
sizing round again, three times with antenna diodes. The tile's final database and its views were written;
the top's eco and final stages, which wait for those views, were not run in the session. No whole
``signoff`` run, no own script on final databases, no run of the top's extra rule decks and no
``--release`` run was made on release 1.1.

Stages
------

Times are the end of each stage, read from the dates of its files (UTC, 2026-12-23 unless said):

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
tile final stage and GDS            02:28    on 2026-12-24; sizing round on the extracted routes:
                                             1,639 cells resized, setup -0.738 ns estimated on the old wires,
                                             5 hold buffers, 3,812 nets routed again; antenna
                                             diodes in two rounds (11 nets, then 1), 0 nets over
                                             the rule after them. Extracted: setup -0.781 ns, TNS
                                             -229.7 ns, 200 endpoints (slow), hold +0.034 ns
                                             (fast), 83,087 cells, 1,019,168 um2, loop clock
                                             spread 0.258 ns. The router left 10 Metal Spacing
                                             markers (``droute_end_iter`` 12)
=================================== ======== ===================================================

Both levels repeat the figures of the earlier runs of these commits to the picosecond at the global route
(tile -0.934 ns, top +0.022 ns and -0.028 ns; runs/tile_loop_restructure.rst, runs/top_floorplan.rst). The
pictures runs/tcd_tile.route.png and runs/tcd_top.route.png are of this build's route stages.

What the tile gives
-------------------

The routed tile of release 1.1 reads -1.063 ns against -1.259 ns for release 1.0 at the route stage, and its
TNS -560 ns against -1,027 ns. After the final stage's sizing round and its routes it reads -0.781 ns with
TNS -229.7 ns on the flow's extraction, against -1.050 ns and -389 ns at release 1.0: 0.269 ns better, and
still 0.78 ns short. The miss stays in the loop: the worst endpoint is
``u_acs.kept_registers_0.decision[76]``, and the 200 failing endpoints are the loop's decisions, history
decisions and path metrics. The final route left 10 Metal Spacing markers, which sign-off's routing and DRC
checks would report; release 1.0's final stage left none.

``signoff run signoff/tcd_tile.toml --only slack -j 4`` on this final database (02:46 to 02:54, 318 s)::

    OPEN  slack        35 of 36 items passed, 318 s
            fail setup/func/slow_1p08V_125C: -0.78102 ns (at least 0),
            u_acs.branch_choice[109]$_DFFE_PN0P_/Q to u_acs.kept_registers_0.decision[76]$_DFF_PN0_/D;
            1206 of 9173 endpoints miss, by 229.6 ns in all
    figures: period_ns=8 setup_slack_ns=-0.78102 hold_slack_ns=0.033964

Every other item of the check, hold and the shift mode among them, passed. The rest of the tile's
sign-off was not run.

The top on the extracted routes
-------------------------------

The route stage showed two faults of the top's eco stage, which were mended in commits 692ac56 and 0faf2d9
and tried on a copy of this build's route database with the tile's early views standing in for the
routed tile's (runs/top_floorplan.rst, "The clock on the extracted routes"): the PCS rows' clock groups
arrived 0.45 ns early at the slow corner, and the MSE partial sums missed setup by 0.031 ns after the last
round. With both mended, that stand-in run reads setup +0.106 ns and hold +0.059 ns at the final stage, and
``clock_flat.py`` passes on it (fast skew 0.216 ns). These are not the release's figures: its eco and final
stages wait for the tile's final views.

Not run
-------

On release 1.1: the top's eco and final stages and views as the build makes them, the whole
``signoff run`` of either level, ``--record``, the own scripts on final databases (flat timing, clock-flat,
check-pins, check-hold-area, pin-order, strict antenna, gate-level simulations), the hand-off, the top's
extra rule decks and ``signoff run --release``. Release 1.0's whole run (runs/release_1_0.rst) stays the
last one.
