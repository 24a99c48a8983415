Global placement of the tile without timing-driven mode
=======================================================

The first global placement of the full tile (91,305 cells, 1,034,500 um2 with scan flops, core 1,340 x 1,433 um at
54%) ran timing-driven and routability-driven on 8 threads. It took 16 minutes of the global stage's 22, which
alone would use up the continuous-integration budget of about 20 minutes, since the path there also synthesizes
the tile (5 minutes) and runs the early sign-off of both levels.

The timing-driven mode resized and buffered the netlist virtually twice and kept the changes::

    [INFO GPL-0106] Timing-driven: worst slack -2.5080946e-09
    [INFO GPL-0107] Timing-driven: repair_design delta area: 284121.375 um^2 (+23.82%)
    [INFO GPL-1005] Routability final weighted congestion: 1.0086
    [INFO GPL-1013] Total timing-driven delta area: 322555.40 (+27.05%)

Most of that area is repair_design's slew and fanout buffering of the large nets (the gated clock with 4,350 sinks,
the synchronised reset with 4,391, the valid enables with about 1,900), which the placement stage repeats in any case.
With the worst slack at -2.5 ns, the loop has to be closed in the RTL before placement weights can help.

The global stage now places routability-driven only, and the placement stage repairs the design and then timing
at both corners. The same stage without timing-driven mode:

================================ ================= =================
Global stage, tile               timing-driven     routability only
================================ ================= =================
run time (8 threads)             21 min 40 s       6 min 39 s
final HPWL                       4.22e6 um         3.40e6 um
weighted congestion              1.0086            0.9607
cell area after the stage        +27% (kept)       +1%
================================ ================= =================

The supply check of the global stage also failed on the first run (``PSM-0039 Unconnected instance``), because
check_power_grid judges pins against the rails and globally placed cells sit off the rows. The global stage now
checks only that every supply pin is on a net, and the placement stage runs check_power_grid on legal cells.

Not checked: whether timing-driven placement would leave better slack after repair. That comparison is worth a run
once the loop meets its budget.
