Tile: the router's last markers moved out of the clock delay net's way
=======================================================================

Cause
-----

Release 1.1 and release 1.2 left the tile with two Metal2 spacings (M2.b, 0.21 um) at 537.00, 826.14
and 537.00, 826.50 um, and the router's report of the eco repairs held ten markers in that one place::

    violation type: Metal Spacing
        srcs: net:metric_b\[431\]_sg13g2_a22oi_1_B1_B2 net:delaynet_6_sym_clk
        bbox = (536.7750, 825.2000) - (537.0200, 826.0600) on Layer Metal2

The clock tree's delay net ``delaynet_6_sym_clk`` drops on Metal2 from ``delaybuf_6_sym_clk`` (530.4,
835.4 um) to ``delaybuf_7_sym_clk`` (520.3, 774.9 um) and passes, at x = 537 um, the A1 pin of the
loop's ``sg13g2_o21ai_1`` that drives ``u_acs.branch_choice[527]`` (eight markers) and the A pin of a
``sg13g2_nand2_1`` beside it (two markers). The delay net keeps the tree's double spacing, and the
row there is full. Routing these nets again did not clear the place (runs/release_1_1.rst), and neither
did mirroring the two cells in their row, a probe on a copy of the final tile that left five shorts
between the mirrored nand2's pins and its west neighbour's nets and an illegal placement.

Fix
---

The tile's last stage is split (commit 39a2506). The eco stage (flow/tcd_tile/eco.tcl) makes the same
repairs as before and saves ``build/tcd_tile/eco``. The new final stage (flow/tcd_tile/final.tcl with
flow/lib/markers.tcl) reads the eco stage's router report, takes the standard cell with a pin on a
signal net of the most markers, and moves it to the nearest free sites in another row within 20 um,
outside the markers' x span and 2 um more, so that it does not meet the same vertical wire again. The
fillers come out first and go back afterwards. The cell's nets and the marker nets lose their wires and
are routed again, up to three rounds, followed by the antenna rounds of the eco stage. The final stage
then writes the hand-off database, DEF, netlist and parasitics as the eco stage used to.

A probe of the move on a copy of release 1.2's final tile, to free sites in the row below, routed with
0 markers. The stage's own search chose the row above.

Run
---

The run is a clone of commit 39a2506 whose ``build/`` is a copy of the release 1.2 build (commit
492a49c, with the top's eco stage of commit 270511b). Its eco stage database and report are the release
1.2 final stage's, since the eco stage saves the same database at the same point of the same script;
a build from an empty folder runs it instead. ``make -k -j3 signoff handoff SIGNOFF_ARGS=--record``
started at 08:20 on 2026-12-25 and ran the tile's final stage, views and GDS, the top's eco and later
stages, the whole runs of both levels and the project's own scripts. The tile's whole run was started
again by hand at 08:46 on commit 5630908, whose pending list no longer holds the tile's routing and DRC
rows (the first run failed ``routing`` only because its row was stale). The top's whole run in the same
make found no tile report, since it started while the tile's second run had emptied its folder, and read
``levels`` as "no run of its own has judged this GDS". It was started again by hand at 09:45 on the same
databases and commit.

The final stage ran from 08:20 to 08:26::

    Marker round 1: 10 router markers
    Marker cell u_acs.branch_choice\[527\]$_DFFE_PN1P__D_sg13g2_o21ai_1_Y moved from 536.64 824.04 to 543.84 827.82
    Marker round: 6 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    Marker round 2: 0 router markers
    [INFO ANT-0002] Found 0 net violations.

================================= ======================= =======================
tile, slow setup and fast hold    release 1.2 final stage this final stage
================================= ======================= =======================
router markers                    10                      0
setup WNS                         -0.781 ns               -0.781 ns
setup TNS                         -229.681 ns             -231.689 ns
hold WNS                          +0.034 ns               +0.033 ns
cells                             83,087                  83,087
================================= ======================= =======================

The tile's Liberty views changed by a few picoseconds (3 ps in one output table at the slow corner), its
LEF not at all, and the top's eco and final stages gave the same summaries as before (setup +0.222 ns,
hold +0.063 ns, 45,925 cells).

Sign-off
--------

=========================== ==================================================================
run                         result
=========================== ==================================================================
tile whole run              SIGNOFF OPEN, 27 checks passed, open: ``slack`` (-0.78111 ns, 1,212
                            of 9,173 endpoints, TNS -231.6 ns; hold +0.033956 ns). ``routing``
                            6 of 6 (0 router markers), ``drc`` 862 rules with no marker, ``lvs``
                            and ``antenna`` clean, power 76.16 mW
top whole run               SIGNOFF OPEN, 29 checks passed, open: ``levels`` (the tile's OPEN).
                            ``drc`` 590 rules with no marker, ``lvs`` 11 of 11, ``clocks`` 16 of
                            16 (sym_clk port skew 0.241 ns), ``slack`` 36 of 36 (setup +0.221533
                            ns, hold +0.063211 ns), IR drop 0.484%, power 379.89 mW
own scripts                 ``clock-flat``, ``check-pins``, ``check-hold-area``, ``pin-order``,
                            ``gatesim``, ``strict-antenna`` and ``handoff`` (26 views) pass;
                            ``flat-timing`` misses the tile's loop alone (-0.781 ns, TNS
                            -926.478 ns; flat hold +0.256 ns slow and +0.063 ns fast)
=========================== ==================================================================

Before this stage the tile's run ended OPEN on slack, routing and DRC, and the top's FAIL on an LVS
error on the tile as a black box, with DRC open on the tile's eight M2.b inside the four tiles. Now that
the tile's run passes every check but slack, the top's LVS reports no error on the tile, and its DRC
reads no marker. The kit's extra rule decks were not run on this top.
