Clock trees of the top
======================

The top's two clocks reach the same places: the north band above the tiles
(deskew, MSE, live and shadow configuration), the south band below them
(capture, PCS registers and the SRAMs), the west zone (APB, reset
synchronisers, ADC input register) and the east zone (ADC output register).
sym_clk also reaches the four tile clock pins, behind which each tile's own
tree adds about 1.9 ns at the slow corner (its view's ``clock_tree_path``).
Both trees were built on the placement of the top on the tile's clock-tree
views, with the registered APB read in the RTL.

First run: the tree builder alone
---------------------------------

The tree builder was given the whole clock, with the tiles on its macro tree
and the SRAMs hung on a register leaf afterwards. Its register tree is one
H-tree over the 5.8 mm die, whose middle lies over the tiles, where no buffer
can stand. Legalization moved tree buffers by up to 650 um, and the path depth
reached 25 buffers::

    [INFO CTS-0098] Clock net "sym_clk_regs"
    [INFO CTS-0099]  Sinks 4742
    [INFO CTS-0101]  Average sink wire length 4727.39 um
    [INFO CTS-0102]  Path depth 25 - 26

The south band came out about 0.6 ns after the north band, and the tiles'
registers 0.6 ns after the mean of the top's registers. apb_clk spread over
1.5 ns.

Designed trees
--------------

``flow/tcd_top/clock.tcl`` now builds the trunk from the floorplan. Each
clock starts at a root in the middle of the north band (apb_clk runs there
from its west pin first), splits at the channels between tiles 0 and 1 and
between tiles 2 and 3, and ends in a tap above each tile. From each split a
drop runs down the channel to the south band, where it feeds a tap below each
tile. A tap drives the root of its region, which sits at the centre of that
region's registers, and the tree builder builds each region's tree below it.
The tap above tile 0 also feeds the west zone, and the tap above tile 3 the
east zone. Each tile pin has its own buffer just above it. The SRAMs hang on
the leaf of the nearest register cluster with room under the fanout limit of
8.

The regions are then balanced at the slow corner. A tile counts at its pin's
arrival plus its view's insertion (the mean of the early and late
``clock_tree_path``). Every group that arrives earlier than the latest one
gets a chain of ``sg13g2_buf_4`` in front of its root. The first round
measures the delay of one buffer (0.13 ns), and two more rounds correct.

Three tool problems came up on the way. With its roots below a trunk of our
buffers, the tree builder finds no clock for them and stops::

    [INFO CTS-0033] Balancing latency for clock
    [WARNING CTS-0179] No paths found for pin g_port\[1\].u_mse.g_pair\[0\].carry_q$_DFF_P_/CLK.

The region trees are therefore built while each region root still hangs on
its clock's port, and the trunk goes in afterwards. A second call of the tree
builder in one session fails its characterization (CTS-0065), so all regions
are built in one call. The capture logic above each SRAM is packed, and the
legalizer's default reach of 240 um does not get past the SRAM's end
(DPL-0036), so the stages after placement legalize with a reach of 1,300 um.
The first version named each new buffer and its net alike, which a netlist
written from the layout cannot express (``runs/top_signoff.rst``), so the
nets now carry an ``_out`` suffix.

Results
-------

Mean clock arrival of each group's registers, midway between early and late,
from ``estimate_parasitics -placement``:

================== ============== ============== ==============
group              tree builder   designed, slow designed, fast
================== ============== ============== ==============
north band         3.31 to 3.50   3.66 to 3.73   1.69 to 1.72
south band         3.90 to 4.18   3.65 to 3.69   1.86 to 1.88
west, east zones   3.42 to 3.65   3.63 to 3.70   1.83 to 1.85
tile registers     3.84 to 4.09   3.66 to 3.69   1.80 to 1.81
apb_clk groups     4.19 to 5.33   4.43 to 4.52   2.23 to 2.43
================== ============== ============== ==============

``report_clock_latency`` (early and late derates included) gives 3.38 to
4.20 ns for the top's sym_clk registers at the slow corner. The insertion to
the tiles' registers is 3.7 ns against the limit of 4.6 ns. At the fast
corner the north band arrives 0.19 ns before the south band, because its
longer delay chains shrink less there than the drops' wires.

============================== ============= ===========
after the tree                 tree builder  designed
============================== ============= ===========
setup WNS / TNS, slow (ns)     -1.289 / -65  -0.894 / -9
hold WNS / TNS, fast (ns)      -0.536 / -106 -0.270 / -23
delay buffers (sym, apb)       7 / 0         58 / 60
cells                          42,645        42,701
cell area (um2)                852,966       850,277
============================== ============= ===========

Not checked here: the arrivals after routing and extraction, and the fast
corner's view of the tile. In a session with both corners loaded, STA reports
the tile's slow insertion (1.975 ns) at the fast corner too, so the top's
fast-corner figures for paths into and out of the tiles are not trusted until
sign-off, which loads one corner at a time.
