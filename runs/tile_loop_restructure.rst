Restructuring the tile's loop and look-ahead
============================================

Release 1.0's routed tile misses setup by 1.050 ns, and every failing path starts at the decision registers:
the loop (decision to decision, path metric and branch symbol) and the look-ahead (decision to the table of
1D metrics). These runs of 2026-12-23 change the survivor depth, the synthesis and the RTL, and judge each
candidate first at zero wire against release 1.0's own netlist, then at placement and at the repaired global
route. The tile stages ran at three threads, as make pins them.

Zero wire
---------

``make tile-zero-wire`` times the synthesized tile with OpenSTA (scripts/zero_wire.tcl): slow corner, the
functional constraints with their 5% derates and 0.24 ns of uncertainty, an ideal clock and no wire. Release
1.0's netlist was synthesized again from commit a0ef496 and gives the figures of its own run. A candidate goes
on to placement when the loop gains at least 1.3 ns and the look-ahead at least 1.0 ns over it.

=========================================== ============== ============== ============= ==========
netlist                                     loop slack     look-ahead     netlist area  commit
                                            (arrival), ns  slack, ns      um2
=========================================== ============== ============== ============= ==========
release 1.0 (depth 14)                      +1.210 (6.297) +0.476 (7.081) 757,273       a0ef496
depth 12                                    +1.210 (6.297) +0.476 (7.081) 741,230       10b29c1
depth 12 and the loop's restructure         +1.647 (5.851) +0.500 (7.057) 749,831       ce9d5c1
(adopted)
depth 12, synthesis with buffering, flat    +2.041 (5.511) +2.019 (5.538) 736,796       c9db77a
and the loop's restructure                  +2.257 (5.290) +2.293 (5.264) 743,433       56a114c
and the carry-save look-ahead               +2.331 (5.228) +2.264 (5.299) 769,694       not kept
carry-save look-ahead alone, depth 14       +1.210 (6.297) +1.865 (5.699) 805,000 (1)   not kept
=========================================== ============== ============== ============= ==========

(1) Area of the report by unit, which counts each unit's port buffers and reads about 2% above the netlist.

No netlist passes both bars. With the synthesis below, the loop's restructure gains 1.047 ns on the loop and
1.817 ns on the look-ahead, so the look-ahead passes and the loop misses by 0.25 ns. These gains did not
survive placement, and the adopted netlist is the loop's restructure with release 1.0's synthesis, which
gains 0.437 ns on the loop and 0.024 ns on the look-ahead at zero wire and the most at global route.

Depth 12 removes 192 scan flops and their survivor muxes: the survivors go from 6,610 cells (116,515 um2) to
5,739 (100,508 um2), and the tile's cells after scan replacement from 826,626 um2 to 807,753 um2.

The synthesis of release 1.0 maps each unit on its own and without buffering, and ABC times it with a
wire-load model, which is why its ``stime`` read 41 ns and 220 ns. The candidate synthesis (commit 8e9eb00)
mapped the tile a second time after flattening, so that the cone from the decision registers through the look-ahead is mapped as one,
with buffer trees of at most eight loads and two rounds of sizing under a 4,000 ps target. The first mapping,
by unit, stayed for the report by unit. A target of 8,000 ps left the loop arriving at 6.04 ns, because downsizing
slows every path up to the target, and 3,000 ps gave the same netlist as 4,000 ps.

The loop's restructure (rtl/tcd_acs.sv) selects each entry by the branch symbol first and by the decision
last, so that only a four-term AND-OR follows the decision register. Each coset total carries the
predecessor's path metric relative to one predecessor of the state, so the radix-4 compare becomes a 9-bit
compare of the smaller totals and the clamped offsets go away. The candidate add is split with a carry select
on its upper four bits, and bit 0 of each decision is kept inverted, so that every kept decision register
resets to 0 and its load logic sits outside the kept submodule. Release 1.0's set flops cost about 0.8 ns
there (an ``o21ai_1`` driving an ``inv_8`` at the flop's input). Nine forms were synthesized. The compare of
all four coset pairs took the loop to +1.996 ns at zero wire but added 54,700 um2 to u_acs, and every other
form that gained more than the adopted one added 25,000 um2 or more.

The carry-save look-ahead sums the newest symbol's tap multiple and the two older terms carry-save once per
state and pair, then adds the early residual in one more 3:2 row per entry ahead of a single carry-propagate
add. It gains 1.39 ns on its own with release 1.0's synthesis, but the row per entry (160 entries of 12 bits)
costs about 44,000 um2 in u_lookahead, twice the area that depth 12 gives back for the whole restructure.
With the new synthesis it adds only 0.07 ns to the loop and nothing to the look-ahead, so it was not adopted.

Placement and global route
--------------------------

================================== ========= ========== ============ ============= ========= ============
tile (slow corner, ns)             placement clock and  global route global route  cells     die (mm2)
                                             repair     before       repaired
================================== ========= ========== ============ ============= ========= ============
release 1.0 (records)              -0.377    -0.572     -2.046       -1.221        86,994    1.557
depth 12                           -0.463    -0.599                  -1.269        87,117    1.521
depth 12 and synthesis             -0.462    -0.623     -1.936       -1.303        84,582    1.512
and the loop's restructure         -0.177    -0.413     -1.269       -1.060        81,484    1.523
and the carry-save look-ahead      -0.242    -0.502     -1.424       -1.019        84,410    1.575
depth 12 and the loop's            -0.162    -0.355     -1.280       -0.934        83,082    1.538
restructure (adopted)
================================== ========= ========== ============ ============= ========= ============

Every global route ended without overflow. The depth 12 run's database was not kept and its figures come
from its stage summary.

The synthesis lost 0.03 ns at the repaired global route without the loop's restructure and 0.13 ns with it,
although it gained about 0.8 ns at zero wire. Placement's repair buffers the same nets again, and the worst
look-ahead path of that placed tile carries twelve placement buffers. It was therefore taken out again
(commit ce9d5c1). The loop's restructure gained 0.335 ns at the repaired global route against depth 12 and
0.287 ns against release 1.0, and the carry-save look-ahead added only 0.04 ns for 3.4% of the die. With
the new synthesis, the failing endpoints at the repaired global route were split between the look-ahead's
table (-1.06 ns) and the loop (-0.96 ns). On the adopted tile the loop's decisions and path metrics lead at
-0.93 ns and the look-ahead's metrics follow at -0.88 ns.

The register picture shows why. The loop's registers lie in strands across the whole tile, between the
look-ahead's entries, whose registers ring the blocks of their own logic. Every state's compare reads the
tables of four predecessors, and every table reads its own state's last symbol, so the cycle through the
loop and the look-ahead holds about 650,000 um2 of the tile's 810,000 um2 and spans about 1 mm in each
direction.

The loop's clock
----------------

The clock stages now report the spread of the clock's arrival over the loop's registers (``loop_skew.rpt``).
On the adopted tile it reads 0.200 ns after the tree and 0.206 ns at the repaired global route, over 1,193
registers. Two other tree settings were built on the placement of depth 12 with the candidate synthesis,
where the committed tree read 0.210 ns. Clusters of at most 30 um with balanced levels read 0.193 ns (cell
area +10,500 um2, setup -0.647 ns against -0.623 ns), and two clustering levels with balanced levels
0.220 ns. Neither balances the loop's registers among themselves, and the tree was left as it was.

A square region around the loop
-------------------------------

``make tile-loop-cone`` (scripts/loop_cone.tcl) takes the adopted tile's global placement, from the build of
commit a5cd22f, and collects the loop by query: the 1,326 registers of ``u_acs`` and every cell in the fan-in
of their D pins back to the first register. It gives::

    loop_cone registers 1326 cells 35969 area_um2 467134 of_cells 80529 area_um2 970283
    loop_cone square_side_um 841.3 at_density 0.66 core_um 1190.4 x 1273.9
    loop_cone quantile 0.05 x_um 189.2 y_um 245.5
    loop_cone quantile 0.95 x_um 999.9 y_um 983.0

The cone holds 45% of the tile's placed cells and 48% of their area, since the look-ahead's tables and the
branch metrics feed the compare in the same cycle. A square that holds it at the placer's density of 0.66
is 841 um on a side, and the free placement already keeps 90% of these cells within 811 by 738 um. Such a
region would hold the loop no tighter than the free placement does, so it was not placed. A region around
only the cells named after ``u_acs`` would leave out half of the loop, as the band of release 1.0 showed
(runs/tile_loop_closure.rst).

What stays open
---------------

The repaired global route of the adopted tile reads -0.934 ns, far from the -0.1 ns at which detailed routing
was to start. The whole build of release 1.1 (commit a5cd22f, runs/release_1_1.rst) routed it anyway, as
the release asks: the route stage reads -1.063 ns with TNS -560 ns (release 1.0: -1.259 ns and -1,027 ns),
and after the final stage's sizing round and its routes the tile reads -0.781 ns with TNS -229.7 ns on the
flow's extraction (release 1.0: -1.050 ns and -389 ns), with 10 Metal Spacing markers left by the router. Not run: detailed routing, extraction and sign-off of any
other candidate, and the square region around the loop (above).
