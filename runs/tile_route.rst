Routing of the tile
===================

The repaired tile (70,123 cells, 900,572 um2, 60% of the core) is routed on Metal2 to Metal4, with Metal1 for
pin access only. The floorplan's tracks (0.48 um in x, 0.42 um in y on Metal1 to Metal5) lie on the cells'
grid. Global routing takes 65% of Metal2 away for pin access in the rows and 15% of Metal3 and Metal4, since
the tile has no Metal5 above them.

Global route
------------

The router needed 16 of its extra iterations and then ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          134751        101301           75.18%             0 /  0 /  0
    Metal3          405015        264332           65.26%             0 /  0 /  0
    Metal4          332939        164275           49.34%             0 /  0 /  0
    Total           872705        529908           60.72%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 5132160 um
    [INFO GRT-0303] Global routing runtime = 00:03:30

Setup estimated on the global routes reads -6.558 ns, 1.8 ns worse than after the tree, and hold -0.006 ns at
the fast corner.

Antenna repair
--------------

Antennas are repaired in a stage of their own on the saved global routes. 145 nets broke the rule with the
20% margin, and 180 diodes and 11 jumpers cleared them::

    [INFO GRT-0015] Inserted 180 diodes.
    [INFO GRT-0302] Inserted 11 jumpers for 10 nets.
    [INFO GRT-0012] Found 0 antenna violations.

Detailed route
--------------

The first detailed route stopped at once, since this OpenROAD takes the layers from set_routing_layers
only::

    [ERROR DRT-0510] -top_routing_layer is deprecated. Use set_routing_layers command instead.

The second converged through its first iterations and then stalled on a handful of Metal2 markers beside
clock nets, which the router's later passes move but do not clear:

========= ========== =========
iteration violations time (min)
========= ========== =========
0         about 30,000 24.5
1         12,898     21.7
2         12,573     16.4
3         1,675      11.2
7         70         1.9
9         57         3.9
13        7          15.8
19        6
42        5
========= ========== =========

A typical remaining pair is a short on Metal2 between a loop net and a clock-tree net
(``delaynet_2_sym_clk``, ``clknet_2_1_1_core_clk``). From iteration 13 the router alternates ordinary, guide
and "stubborn tile" passes of about 3, 0.2 and 10 minutes. At iteration 43, 3 h 45 min after the start, five
markers were left, and the default limit of 64 iterations was still about 1.5 hours away. The route stage
should bound the router (``-droute_end_iter``) and leave any last markers to a scripted repair, as the final
stage already does for its own round.

The route was stopped at iteration 43, for the end of the session. Not reached: the end of detailed routing,
the post-route antenna check, extraction and routed timing, fill, the final stage, the GDS and the hand-off
views.
