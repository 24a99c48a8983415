Sign-off of the top on the repaired database
============================================

No routed database of the top exists yet (``runs/top_route.rst``), so the
whole sign-off could only be run on the database after the clock trees and
their repair, from a scratch copy of ``signoff/tcd_top.toml`` whose
``files.odb`` names ``build/tcd_top/repair/tcd_top.odb``::

    signoff run build/tcd_top/signoff/tcd_top.repair.toml -j 4 --out build/signoff/tcd_top

The run was stopped in the bench, after every check that reads the layout
had reported. The verdict would have been SIGNOFF FAIL. The checks that need
wires, parasitics or a GDS fail as expected:

=========== ======= ==========================================================
check       result  figure or cause
=========== ======= ==========================================================
lock        PASS
design      PASS    14 of 14
size        PASS    cells inside the tiles not counted
parasitics  ERROR   extraction found no routed net
slack       ERROR   (no parasitics)
clocks      ERROR   (no parasitics)
electrical  ERROR   (no parasitics)
sdc         ERROR   (no parasitics)
constrained ERROR   (no parasitics)
exceptions  ERROR   (no parasitics)
corners     ERROR   6 of 7, the seventh needs parasitics
routing     FAIL    48,192 of 48,199 signal nets open (not routed)
drc, lvs    ERROR   no file build/tcd_top/final/tcd_top.gds
rtl         ERROR   the netlist written from the layout does not read back
structure   ERROR   (same)
crossings   ERROR   (same)
equiv       ERROR   (same)
power, ir   ERROR   (same)
=========== ======= ==========================================================

The netlist problem is real and will stay after routing. The scan stitching
gives each lock-up latch and the net behind it one name, which Verilog
cannot tell apart::

    final.v:187889: ERROR: Failed to detect width for identifier \scan_lockup_0!

    wire scan_lockup_0;
    sg13g2_dllrq_1 scan_lockup_0 (.D(\ram_wdata[0] ),
        .Q(scan_lockup_0));

The scan enable buffers and the latches' tie cells are named the same way,
and so were the clock buffers of the first version of the top's clock
stage. The top's clock nets now carry an ``_out`` suffix. The scan stitching
is shared by both levels, so the tile's netlist has the same fault.

Not run: bench, coverage, mutants, gatesim, placement, macros, grid,
antenna, levels, goals and the rest after the bench. ``make signoff``
(``mk/top.mk``) was not run, since neither level has a GDS.
