Placement of the tile at both corners
=====================================

The tile (91,305 synthesized cells, 4,520 scan flops, core 1,340 x 1,433 um) was placed and repaired at the slow
and the fast corner together, with 5% derates on cells and nets, 0.24 ns of setup and 0.05 ns of hold uncertainty,
and ideal clocks, since the tree is not built yet.

The first placement run repaired design rules against the kit's own transition limit of 2.5 ns. repair_design then
built the fanout trees of the large nets from sg13g2_buf_1 with transitions of 1 to 2.4 ns, and setup repair started
from a worst slack of -17.0 ns on the loop::

    [INFO RSZ-0094] Found 4868 endpoints with setup violations.
           0* |  ... |  -17.003 |   -18681.5 |   -17888.0 |   4868 | u_acs.history\[128\]$_DFFE_PN0P_/D

It made no progress for ten minutes and was stopped. Design repair now aims at 40% of the kit's limit
(``-slew_margin 60``), and setup repair is bounded to the worst fifth of the failing endpoints and a few hundred
moves, because no sizing can recover the loop's present miss::

    [INFO RSZ-0094] Found 2380 endpoints with setup violations.
           0* |  ... |   -7.653 |    -7835.8 |   -11661.7 |   2380 | u_acs.symbol\[27\]$_DFFE_PN1P_/D
        final |  ... |   -5.488 |    -6072.6 |    -7882.2 |   2380 | u_acs.history\[7\]$_DFFE_PN0P_/D
    [INFO RSZ-0032] Inserted 128 hold buffers.

========================== ================= =================
Placed tile                first run         bounded repair
========================== ================= =================
setup WNS, slow (ns)       -17.0 (stopped)   -5.491
setup TNS, slow (ns)       -18,681           -7,894
hold WNS, fast (ns)        not reached       +0.099
cells                      93,696            95,039
cell area (um2)            1,060,000         1,084,434 (58%)
stage time (8 threads)     over 17 min       7 min 9 s
========================== ================= =================

The worst path is the select-add-compare loop, from ``u_acs.metric_decision[9]`` through the path-metric
compare and the winner select to ``u_acs.history[13]``: 12.9 ns of arrival against 7.4 ns required. The loop must
shrink in the RTL by about 5.5 ns. The only hold repairs are the 128 delay cells at the ADC inputs, as planned
for the -0.35 ns hold budget of ``adc_in``.

Not checked: timing with a clock tree, routing and extraction.

The same flow on the RTL of 17:45 (72,286 synthesized cells, core 1,223.52 x 1,307.88 um) started setup repair
from -7.244 ns and ended at -4.442 ns::

           0* |  ... |   -7.244 |   -11570.0 |   -13160.7 |   2707 | u_acs.select_term\[191\]$_DFFE_PN0P_/D
        final |  ... |   -4.442 |    -7317.2 |    -7266.4 |   2707 | u_acs.select_term\[367\]$_DFFE_PN0P_/D

========================== =================
Placed tile, RTL of 17:45  value
========================== =================
setup WNS, slow (ns)       -4.447
setup TNS, slow (ns)       -7,277
hold WNS, fast (ns)        +0.087
cells                      75,969
cell area (um2)            929,140 (58%)
stage time (8 threads)     6 min
========================== =================

The worst path stays in the loop, from ``u_acs.select_term[455]`` to ``u_acs.select_term[367]``, 11.8 ns of
arrival. check_floorplan.py and check_logs.py pass on this placement, and check_power_grid finds every supply
pin on the grid.
