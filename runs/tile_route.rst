Routing of the tile
===================

Run of 2026-12-21 on the frozen RTL (commit 4b5cf86), flow of commit e94cd71: the post-tree repair of the
tile (86,846 cells, 1,043,783 um2, setup -0.572 ns, hold +0.048 ns) is routed on Metal2 to Metal4, with
Metal1 for pin access only. Global routing takes 65% of Metal2 for pin access in the rows and 15% of Metal3
and Metal4. The stages run at 3 threads, detailed routing and the final stage at 8.

Global route and its repair
---------------------------

The global route ends without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          138316        107966           78.06%             0 /  0 /  0
    Metal3          414578        261720           63.13%             0 /  0 /  0
    Metal4          342042        148472           43.41%             0 /  0 /  0
    Total           894936        518158           57.90%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5108587 um

On the global routes setup reads -2.046 ns (TNS -1,954 ns), 1.5 ns worse than the placement's estimate, so
the stage now repairs setup and hold again on the routes and routes the moved cells again (commit
e94cd71). The repair resized 410 cells, added 129 buffers and swapped 173 pins in 682 moves:

========================== ============ ============ ===========
global route               setup (ns)   TNS (ns)     hold (ns)
========================== ============ ============ ===========
before the repair          -2.046       -1,954.2     +0.035
after the repair           -1.221       -1,584.1     +0.035
========================== ============ ============ ===========

Antenna repair on the global routes: 81 nets broke the rule, 132 diodes and then 15 jumpers on 12 nets
cleared them (``Found 0 antenna violations``).

Detailed route
--------------

The router is bounded at 16 iterations (``-droute_end_iter``). It reached 0 markers at its eighth:

========= ============ ============
iteration markers      time (min)
========= ============ ============
0         26,109       18.2
1         10,574       17.5
2         10,178       15.5
3         468          5.7
4         12           0.7
5 to 6    3
7         0
========= ============ ============

Wires can leave their guides, so the post-route antenna check runs next: 33 nets broke the rule, got 42
diodes and were routed again (1,167 markers, 0 after five iterations); two more rounds of one net and one
diode each ended with::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Detailed routing took 1 h 54 min at 8 threads. Wire length: Metal2 907,108 um, Metal3 1,855,673 um and
Metal4 1,051,276 um, 3.81 m in all.

Timing on the extracted wires (OpenRCX with the platform's rules, slow and fast corners)::

    setup_wns_ns -1.259
    setup_tns_ns -1026.783
    hold_wns_ns 0.043

The worst endpoints are the loop's path metrics and decisions (``u_acs.path_metric[35]`` -1.26 ns,
``u_acs.kept_registers_0.decision[81]`` -1.16 ns), the add-compare-select loop that the RTL rework of
runs/tile_loop_timing.rst brought from -4.7 ns to -0.57 ns at placement.

.. image:: tcd_tile.route.png
   :alt: The routed tile, Metal2 to Metal4, with the grid's TopMetal1 straps
