Repair and routing of the top
=============================

After the clock trees (``runs/top_clock.rst``) the top goes through four
stages, each with its own database: post-tree repair, global route with the
antenna diodes at the tiles, detailed route with fillers, and the final
database with its DEF, netlist and parasitics. The tile is placed by its
abstract from the clock-tree stage of the tile, so the top's layout and
figures rest on that abstract.

Placement with the registered APB read
--------------------------------------

With the APB read data registered in the RTL, the placed top came to -0.267
ns (MSE accumulator of port 1), and the APB outputs passed (``apb_pslverr``
+0.07 ns, ``apb_prdata[20]`` +0.82 ns). Before the change the read was the
top's worst path at -1.52 ns (``apb_paddr[8]`` to ``apb_prdata[2]``).

Post-tree repair
----------------

The constraints are read again with ``::clock_tree_built`` set, so that the
port budgets count from the built tree's mean arrival. Design repair, then
setup and hold repair at both corners, then legalization.

The first run ended at -0.62 ns on an MSE path of port 1, whose setup repair
had strung 48 ``sg13g2_buf_1`` one after another (``rebuffer8907`` to
``rebuffer8957``), 5 ns of buffers on one net. Removing every buffer that
drives another repair buffer took the legitimate buffer trees out as well,
and the tiles' ``in_valid`` fell to -1.25 ns. The stage now removes only runs
of five or more single-load ``sg13g2_buf_1`` and repairs again without
buffering.

========================== ============= ============== ==============
post-tree repair           first run     all chains out runs of 5 out
========================== ============= ============== ==============
setup WNS / TNS, slow (ns) -0.622 / -3.4 -1.250 / -2.6  -0.263 / -0.92
hold WNS / TNS, fast (ns)  -0.060        -0.061         -0.061 / -0.07
cell area (um2)            854,102       853,454        853,838
========================== ============= ============== ==============

The worst paths left are the capture address of port 1 (-0.26 ns), the tiles'
``in_valid`` (-0.24 ns at ``u_tile2``, from the live configuration through
the deskew's fill compare, with the tile keeping more than its budget of the
cycle) and the MSE accumulators of port 1 (-0.10 ns). The two hold misses are
scan paths (``SCD``) in the south band of tile 3, 0.28 ns apart in clock
arrival at the fast corner.

Global route on the first floorplan
-----------------------------------

Over the tiles and the SRAMs only Metal5 is free, so every wire between the
bands runs through a channel or a zone. The first global route, with the
layer adjustments that halved a flat block's detailed route on this kit
(0.65 on Metal2, 0.5 on Metal3, 0.15 above), did not converge in 14 rounds of
30 seconds and more. With 0.35, 0.3 and 0.1 it still had overflow after 30
rounds, took the non-default rules off the clock nets of the south band of
tile 1 and started another 30::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_1_clock_south1
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_1_apb_south1

It was stopped after 49 rounds. The cause is the strip between each SRAM's
pin edge and its tile. The floorplan gave it 30 um above the SRAM's halo, and
with the tile's halo that left five rows, into which the placer packed the
capture logic, the read register and the PCS registers. The cells there
come to 0.55 to 0.60 of the strip's whole height beside tile 1, which is
more than the rows can hold at a routable density:

================================= ==============================
south band beside tile 1 (x um)   cell area / strip area
================================= ==============================
2,200 to 2,400                    0.55
2,400 to 2,600                    0.60
2,600 to 2,800                    0.59
================================= ==============================

The strip is now a setting of its own (``capture_strip``, 70 um), which makes
the south band 211.68 um and the die 5,235.84 x 1,701.00 um.

Global route on the second floorplan
------------------------------------

With the wider strip the placement closed to -0.022 ns, but global route
still had overflow after 20 rounds, now in the north band above tiles 1 and
2, where both clocks' roots stand::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_1_apb_north1
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_1_clock_north1

Synthesis also ties every constant to one cell. One tie net reached 543
reset pins of the registers without reset, and another the 110 BIST pins
along each SRAM's pin edge. The floorplan now gives each load its own tie
cell (``repair_tie_fanout``, 445 low and 3,757 high), which the placer puts
beside it. That run was placed and repaired too (-0.799 ns at ``u_tile1/in_valid``,
TNS -1.39 ns, hold +0.020 ns, 46,957 cells, 882,562 um2), and global route
again did not converge, so a short probe (three rounds, congestion allowed, in a
scratch session on the repaired database) mapped the overflow:

=========================== ============= ======== ===================
where                       direction     gcells   overflow
=========================== ============= ======== ===================
over the tiles              vertical      9,885    10,869
over the tiles              horizontal    527      533
north band                  horizontal    724      974
channels                    vertical      115      167
=========================== ============= ======== ===================

Almost all of it lies over the tiles, in gcells of zero capacity. The tile's
abstract (``write_abstract_lef -bloat_occupied_layers``) blocks every layer
that the tile uses whole, Metal5 included, where the tile has only the via
stacks of its grid. Nothing can therefore cross a tile, and 199 nets do so
anyway, because their ends lie on either side of the tile row and the
channels (20.16 um, Metal2 and Metal4) are full. They are mostly the APB
side of the crossings: the shadow and holding registers of the
configuration (``shadow_taps``, ``hold_taps``), the capture's holding address
and read result (``hold_address``, ``wait_data``) and the MSE copies
(``mse_copy``), which the placer spreads between the APB registers in the
north band and the capture logic in the south band.

A fence for the APB slave (``u_regs``, 5,192 cells) over the whole west zone
was tried once. Global placement honoured it, but design repair then added
7,904 buffers on its long nets to the ports, and detailed placement failed on
cells that belong to no group but stand in the zone, such as the APB read
logic behind the port buffers::

    [ERROR DPL-0036] Detailed placement failed.

The fence was taken out again. A working one must leave the port buffers,
the ADC column and the reset synchronisers outside it.

Not run: detailed route, fillers, the final database, its DEF, netlist,
parasitics and views, and the GDS. The stages are in ``flow/tcd_top/`` and
``mk/top.mk`` but none of them has run yet.

Next steps, in order:

1. The tile's abstract must leave Metal5 free outside its via stacks, as
   the plan intends (top signals may cross the tiles on Metal5). An abstract
   of the routed tile, or one written without whole-layer blockage on
   Metal5, gives horizontal crossings back.
2. The north and south bands must meet through the zones and channels only.
   Keeping the capture's APB-side registers in the south band and the
   configuration's in the north band (placement regions), and the channels
   at the plan's 25 um, takes the 199 crossings off the tiles.
3. Global route then has to converge before detailed route is started.

Tile abstract with Metal5 open
------------------------------

The tile's abstract is now written twice: with occupied layers bloated, and with the exact shapes. The
Metal5 obstruction of the first is replaced by that of the second, so Metal5 is blocked only at the via pads
of the grid's stacks from Metal1 to TopMetal1. Written from the tile's post-tree repair database (previous
RTL) and read back in OpenROAD::

    obstructions Metal1 1 Metal2 1 Metal3 1 Metal4 1 Metal5 5208 TopMetal1 1

The top's global route on this abstract follows below.

Global route with 40 um channels
--------------------------------

Commits e60747f to a11f16f widened the channels to 40.32 um, ordered the scan chains so that only one link
crosses the tile row (101 before), and moved any copy that the tree builder makes of a region's root along
with the root. That last fault had left a copy of the south root of tile 1 on the clock port: the MSE level
registers behind it saw 0.9 ns of insertion, -0.305 ns of setup and chains of hold buffers 8 ns long. With
it mended (run of 2026-12-21, commit a11f16f, tile views of the post-tree repair):

============================ ============= ============= =============
stage                        setup (ns)    hold (ns)     cells
============================ ============= ============= =============
detailed placement           -0.194        -0.641        42,934
clock trees                  -0.400        -0.768        44,978
post-tree repair             -0.325        +0.019        45,704
============================ ============= ============= =============

Hold is repaired only after the trees, since the tiles' pins carry about 2 ns of insertion that ideal clocks
leave out. Global route did not converge: after two rounds of 30 iterations it had disabled the
non-default rules of four clock nets and started a third, and the run was stopped. A probe of three
iterations on the same database (scratch session, same layer adjustments) mapped the overflow by part of
the floorplan:

=============== ============ ======== =========
where           direction    gcells   overflow
=============== ============ ======== =========
over tile 0     horizontal   1,744    1,744
over tile 1     horizontal   5,251    5,408
over tile 1     vertical     6,958    7,301
over tile 2     horizontal   1,512    1,514
over tile 2     vertical     2,721    2,951
over tile 3     horizontal   784      784
north band      horizontal   619      857
channels        vertical     320      445
=============== ============ ======== =========

Total overflow 27,526 (Metal2 9,413, Metal3 10,260, Metal4 7,116, Metal5 737). Nearly all of it lies over the
tiles, in gcells of zero capacity, in both directions.

Metal5 over the tiles
---------------------

The tile's abstract leaves Metal5 open apart from the via pads of its grid, yet the global router gives
Metal5 no capacity over a tile. On the whole top, Metal5 has 842,702 resources with only the tiles placed
and 2,853,358 with the tiles removed. A test design of one tile in a 1,300 x 1,400 um die, with one net,
shows which obstruction does it (``global_route -verbose``, Metal5 resources):

=================================================== =====================
abstract                                            Metal5 resources
=================================================== =====================
no tile                                             596,607
as written (Metal1 to Metal4 whole, Metal5 pads)    78,999
without the Metal5 pads                             78,999
without the Metal5 pads, TopMetal1 and supply pins  78,999
Metal1 and Metal2 whole only                        596,607
Metal1 to Metal3 whole only                         596,607 (Metal4 free)
Metal1 to Metal4 whole, TopMetal1 as top layer      325,959
=================================================== =====================

So the router takes Metal5 away over any macro whose Metal4 is blocked whole, whatever the abstract says of
Metal5. Horizontal wires therefore cannot cross a tile in global routing, and the overflow over the tiles is
the router's attempt to do so. The detailed router reads the real obstructions and would find Metal5 open.

A fence for the APB slave
-------------------------

Most of the vertical overflow over tiles 1 and 2 comes from the APB slave, which the placer splits between
the north band (read data) and the south band (capture hold address and read results). A fence over the west
zone for ``u_regs`` was tried again in a scratch copy of the flow, now taking every cell that stands in the
zone, in its margins or nearer to the zone than to a band over tile 0 into the fence's group before each
legalization, so that detailed placement succeeds. It made the route worse: every net of the slave then
leaves the zone, which is 150 um wide, and runs over tile 0.

============================ ============== ==============
three-iteration probe        no fence       fence
============================ ============== ==============
setup after post-tree repair -0.325 ns      -0.744 ns
total overflow               27,526         81,665
over tile 0, both ways       1,745          25,691
west zone, vertical          0              3,364
============================ ============== ==============

The fence was not kept. The floorplan needs either Metal5 over the tiles in the global router or more
room between the bands (wider channels, or the APB slave and the capture's APB side in one band).

Routing with overflow
---------------------

So that the top reaches a layout and a GDS at all, its global route now ends with overflow after one round
of 10 iterations, and the detailed route is held to five passes (``-droute_end_iter 4``). Each round that
ended with overflow had dropped the non-default rule of a few clock nets and started again, for over an
hour, so the 79 clock nets that carry one take the default rule from the start. Timing repair and antenna
repair on these routes are left out: ``repair_design`` on them did not finish its first pass in 25 minutes,
and the antenna repair's incremental reroute of 427 nets did not end in 15.

Run of 2026-12-21, commits a11f16f to 5294e35 (global route) and d60cc85 (detailed route):

============================ ==================================================
global route                 18,473 overflow in 17,539 gcells (Metal2 5,447, Metal3 7,812,
                             Metal4 3,902, Metal5 1,312), 3 min
setup / hold on its routes   -2.356 ns / -0.837 ns (slow / fast)
============================ ==================================================

The detailed router reads the real obstructions, finds Metal5 open over the tiles and converges far better
than the global route suggests:

========= ============ ============
pass      markers      time (min)
========= ============ ============
0         61,854       13.0
1         7,899        11.9
2         7,092        9.8
3         1,162        5.7
4         988          1.2
========= ============ ============

Of the 988 markers, 971 are shorts, 952 on Metal5 over tiles 1 (710) and 2 (232), nearly all between two
signal nets. They are the wires between the bands that cross a tile: with Metal4 blocked there, a net can
only jog north-south on Metal5 against its direction, across the east-west wires. The final stage was given the
router for up to 12 more passes on the saved route: after three the markers stood at 988 still, and the
continuation was taken out again (commit 21ddeee). The final database is the route as it is, without an
ECO, since the ECO's own reroute needs a clean route. Wire length 4.82 m
(Metal2 846,806 um, Metal3 1,726,965 um, Metal4 456,558 um, Metal5 1,791,981 um).

Timing on the extracted wires of this route (the route stage's report): setup -1.634 ns (TNS -45.9 ns) at
the slow corner, worst at the APB read data output (``apb_prdata[12]`` -1.63 ns) and the MSE accumulators of
ports 1 and 2 (``g_port[1].u_mse.g_pair[3].partial_q`` -1.47 ns), and hold -0.180 ns (TNS -2.3 ns) at the fast corner, with no repair since the post-tree stage.

(The picture of that route was replaced by the one of the third floorplan below.)


Third floorplan: the north band sized for its placed cells
----------------------------------------------------------

Run of 2026-12-21, RTL 4b5cf86, commit 008a9ee. A census of the post-tree repair database of the run above
by part of the floorplan (scratch script, cell area by unit) showed where the wires between the bands came
from. The north band, sized on the synthesized area of its units at 52% (189 um), held 605,000 um2 of
placed cells in about 886,000 um2 of rows, 0.68 of it, above the placer's target density of 0.60. About
80,000 um2 of the MSE monitors had spilled into the west zone (39,000 um2), the south band (21,000 um2), the
east zone and the channels, and the APB slave's shadow configuration and MSE copies (94,000 um2) stood in
the north band although the floorplan had counted them in the west zone. Every spilled MSE cell is a wire
back to the north band; 161 nets spanned the tile row, 74 of them inside one tile's width.

The floorplan now counts the APB slave's per-port copies (``shadow_*``, ``mse_copy``, ``port_data_q``) in
the north band, as the plan places them, and grows the band's cell area by a fifth for scan, ties and
buffers (``placement_growth``). The band is 275.94 um (189.00 before) and the die 5,271.84 x 1,791.72 um.
After global placement the MSE monitors stand in the north band whole, and 107 nets span the tile row,
mostly the APB's capture read and control wires near the channel between tiles 1 and 2 and the scan
chains' ends at the west edge.

Two more changes came from reading the first global route on this floorplan and the IR map of the
previous sign-off run:

- The channels had rows, into which the placer put about 550 configuration and APB cells. Their pins took
  the channels' Metal2, and the global route ended with 541 overflow (467 gcells), 186 of it vertical in
  the channels and the rest over tiles 1 and 2 next to the channel between them. The channels now hold no
  rows (1,023 row pieces taken out); wires cross them, cells don't.
- The sign-off run's IR drop of 3.32% (39.8 mV) lay along the top row of the south band only, growing from
  11 mV under tile 0 to 40 mV under tile 3. That row's VDD rail reaches no TopMetal1 strap: the straps end
  one rail short of the tile's halo (at y = 200.97 um, the rail at 207.90 um), since a via pad there would
  stand closer to the halo than TopMetal1's spacing. The rail drew its current along 1.2 mm of Metal1. The
  bottom row of the north band had the same fault on VSS (10 mV). Rows whose rail lies within 3 um of a
  tile's halo are now cut along the tile row (20 pieces).

======================= ================= ================= ======================
stage                   setup (ns)        hold (ns)         cells
======================= ================= ================= ======================
detailed placement      +0.575            -0.635            42,285
clock trees             +0.516            -0.466            44,119
post-tree repair        +0.516            +0.020            44,903
global route            -0.358 / -0.863   -0.183            44,903 (before repair)
global route repaired   -0.092 / -0.530   +0.019            44,983
======================= ================= ================= ======================

Setup is WNS / TNS at the slow corner, hold the fast corner's WNS. The global route ended without overflow
(30 iterations allowed, 1 min 40 s), so design, setup and hold repair ran on its routes with incremental
rerouting, and antenna repair took the violations from 67 to 0 in three rounds. Usage: Metal2 19%, Metal3
35%, Metal4 4%, Metal5 22%.

Detailed route on clean global routes
-------------------------------------

Same run, 7 threads:

========= ============ ============
pass      markers      time (min)
========= ============ ============
0         15,173       8.1
1         3,794        7.0
2         2,870        6.6
3         29           2.9
4         0            0.0
========= ============ ============

Antenna check on the routed wires then found 18 violations; one round of diodes and a reroute of five passes
(737, 48, 16, 0 markers) left none. Wire length 3.80 m (Metal2 697,000 um, Metal3 1,578,000 um, Metal4
210,000 um, Metal5 1,315,000 um), against 4.82 m on the previous floorplan. Extracted timing of the route
stage: setup +0.364 ns (slow), hold -0.193 ns (fast, TNS -9.1 ns), before the final stage's ECO.

The picture of this route is replaced by that of the 24.96 um channels below.


Channels of 24.96 um
--------------------

The specification holds the channels to 25 um, and the layout above keeps the 40.32 um of the earlier
floorplans. The same flow was run once with 24.96 um channels (scratch copy of the flow, 6 threads up to
the global route): die 5,225.76 x 1,795.50 um, placement +0.922 ns, post-tree repair +0.748 / +0.025 ns,
global route without overflow and +0.054 / +0.027 ns after its repair, antennas 0. Its detailed route went
15,734, 3,587, 3,012 and 79 markers in four passes, and the fifth pass then stood at 80% with 33 markers on
one worker for 30 minutes; it was stopped, so this floorplan has no routed layout yet. The channel width
stays a listed miss of the top's floorplan check.

The same 24.96 um floorplan was run again on 2026-12-21 (scratch copy of the flow of commit 683625f with
``channel`` at 24.96, 4 threads), and its results up to the global route came out the same. This time
the detailed route was left to run: the fifth pass again stayed on one worker, for about 31 minutes, at
a cluster of Metal2 shorts and spacing markers in the north band (x 2,450 to 2,520 um, y 1,600 to
1,700 um; 79 markers after the fourth pass), and then went on to 3, 1, 1 and 0 markers in passes five to
eight (70 minutes in all). The antenna check then found 22 violations; after their diodes the second
route went 674, 64, 32 and 0 markers. The route stage ended at setup +0.152 ns and hold -0.195 ns (before
the eco and final stages), with no marker and one net over the antenna ratio.

On 2026-12-22 that routed database went on through the eco and final stages (7 threads), and with them
the 24.96 um channels became the flow's setting (commit bc26e55). The die is 5,225.76 x 1,795.50 um.

========================== ============== ============== ==============
24.96 um channels          route stage    eco stage      final stage
========================== ============== ============== ==============
setup WNS, slow (ns)       +0.152         +0.246         +0.246
hold WNS, fast (ns)        -0.195         -0.052         +0.060
detailed route markers     0              0              0
antenna violations         1 net          0              0
cells                                     45,058         45,096
========================== ============== ============== ==============

The eco stage's clock balance took 62 delay buffers out of the sym_clk groups and put 13 back (groups at
3.74 to 3.83 ns after both rounds, slow corner, against 3.58 to 4.61 ns before), and took 24 out of the
apb_clk groups and put one back. It buffered ``scan_mode`` with 11 buffers, split 9 nets over the fanout
limit and buffered one driver over its load limit. Its route went 465, 21, 9 and 0 markers, and after two
antenna diodes 85, 3, 2 and 0. The final stage added 37 hold buffers and routed them in four passes (32,
16, 16 and 0 markers). runs/top_signoff.rst has the sign-off of this layout.

.. image:: tcd_top.route.png
   :alt: The top with 24.96 um channels after detailed route, commit bc26e55

ECO on the clean route
----------------------

The final stage's ECO (``flow/lib/eco.tcl``) ran for the first time on this route, and it showed three
faults of its own, each mended before the next try:

1. Every new cell failed legalization (``DPL-0036``, 226 of 226). The ECO locked every placed cell and only
   then removed the fillers, and ``remove_fillers`` leaves locked fillers in place, so no site was free
   (a scratch test placed one delay cell only with the fillers removed first). The fillers now come out
   before the cells are locked, and the new cells may move up to 1,000 sites and 400 rows, since a cell
   that the repair puts into a channel, which has no rows, finds its row in a band.
2. The resized cells stayed locked where they had grown and overlapped their neighbours: the ECO's route
   ended its passes at 66 markers (Metal1 spacing and shorts on Metal1, Via1 and Metal2). Resized cells now
   move with the new ones.
3. With both mended, the ECO routed clean (16,065, 1,341, 1,154, 3 and 0 markers), but design repair on the
   routed top works from wire-load estimates (``EST-0027``): it counted 626 slew misses where the extraction
   has 11, resized 515 cells and added 121 buffers, some of them in the channels, which the legalizer moved
   up to 400 um. The sym_clk reset to the south band then ran through two ``sg13g2_buf_1`` driving 0.2 and
   0.4 pF (2.3 ns), and recovery missed by 1.956 ns (TNS -175.8 ns) at the capture and PCS registers of
   port 0; hold was -0.016 ns. The top's ECO now mends hold only, and the route's slew and load misses
   (the reset and ``sym_up`` nets, the SRAM read outputs) stay listed.

Targeted repairs on the routed top
----------------------------------

The final database above still broke three limits at sign-off, and its clock groups no longer stood where
the clock stage had put them:

- ``scan_mode``: the functional constraints hold it at 0 by case analysis, and design repair leaves a
  constant net alone at every stage, so the port drove its 5 mm net to the four tiles and the reset
  bypasses with no buffer. Every slew miss of the route (11 pins, up to 8.76 ns at the tiles' reset-pin
  diodes and at the reset bypass gates) was on this one net, not on the reset nets as first listed.
- Fanout: the antenna diodes that the global route and the route's antenna repair put beside the gates
  took four repair buffers' nets to 9, 13, 15 and 17 loads (``wire17167`` drives 8 NAND3 gates and 9
  diodes).
- Load: eight SRAM read outputs drove 66 to 76 fF of wire against 64 fF.
- Clock groups: on the extracted wires, the south band's groups arrived at 3.82 to 3.88 ns, the north
  band's at 4.73 to 4.86 ns and the tiles' registers at 4.62 to 4.71 ns (slow corner). The clock stage had
  balanced the groups on placement estimates, which put each drop through a channel to the south band at
  about 2 ns; routed, it takes about 1 ns, and the delay chains that the other groups got are 1 ns too
  long.

A stage between the route and the final stage (``flow/tcd_top/eco.tcl``, ``make top-eco``) mends these on
the routed database and routes only the nets that it touches: it takes delay buffers out of every group
that arrives later than the latest group without any (one buffer gave 0.128 ns), and in a second round
puts buffers back in front of the groups that then arrive early; it runs design repair on ``scan_mode``
alone, with its case analysis lifted and every other net held; it gives the eight loads farthest from
each driver over the fanout limit a buffer of their own; and it puts a buffer beside each driver over its
load limit. The final stage's hold repair follows as before.

Two runs, both on the route of commit d3e795e, 7 threads; group arrivals are the means on the stage's own
extraction:

============================ ===================================== =====================================
                             first run (commit 8f78ac3)            second run
============================ ===================================== =====================================
delay buffers                83 out                                83 out, 16 back in
sym_clk groups, slow         3.81 to 4.05 ns                       3.97 to 4.07 ns
apb_clk groups, slow         4.60 to 4.99 ns                       4.85 to 4.99 ns
scan_mode                    11 buffers                            11 buffers
fanout and load buffers      5 and 8                               5 and 8
nets routed again            120                                   141
detailed route               387, 29, 24, 0 markers                398, 28, 26, 0 markers
slew, load, fanout misses    none                                  none
setup / hold, eco stage      +0.441 / -0.030 ns                    +0.441 / -0.029 ns
============================ ===================================== =====================================

The first run's tile 3 kept 4.05 ns once its chain of five was gone, 0.17 ns after tile 2, and the flat
clock script then failed the ADC hop from tile 2 to tile 3 (+0.173 ns against 0.15 ns) while insertion
(4.224 ns) and skew (0.522 ns) passed; the second round was added for that. The legalizer's largest move
was 499.7 um in both runs; one of the ``scan_mode`` repeaters stands in the north band, since design repair
drew that net across the tile row, and the net met its slew limit all the same.
