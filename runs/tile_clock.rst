Clock tree and post-tree repair of the tile
===========================================

The tile was rebuilt from synthesis on the RTL with the restructured loop and look-ahead (61,914 synthesized
cells, 739,300 um2). Scan replacement brought the cells to 809,100 um2, so the floorplan derived a core of
1,185.12 x 1,266.30 um (die 1,194.72 x 1,273.86 um) at 54%. The eight chains hold 600 registers each.

The tree is built from the north middle with clusters of at most eight sinks, as the kit's fanout limit
requires, buffers 100 um apart at most, and without dummy loads::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_4.

An earlier tree, given sg13g2_buf_4, buf_8 and buf_16, used buf_16 for every one of its 1,150 buffers
(52,200 um2). The branches now take buf_4 and buf_8 only, with buf_16 at the root, and the builder chose::

    Total number of Buffers Inserted: 1137.
    Buffers used:
      sg13g2_buf_16: 13
      sg13g2_buf_8: 1133

The tree added 27,300 um2 instead of 52,900 um2. The registers' clock latencies, measured with sign-off's
mean-arrival code on placement parasitics, are within the 4.6 ns insertion and 0.6 ns skew limits:

====== ========= ======== ======== ======== ==========
corner registers min (ns) max (ns) mean (ns) spread (ns)
====== ========= ======== ======== ======== ==========
slow   4,808     2.014    2.230    2.160    0.216
fast   4,808     0.933    1.052    1.002    0.118
====== ========= ======== ======== ======== ==========

report_clock_skew counts the clock gate's pin as well and reads 1.98 ns, which is not the registers' spread.

Post-tree repair is a stage of its own (``repair``). It sets ``::clock_tree_built``, reads the constraints again
so that the port budgets count from the tree's mean arrival, and repairs. The bounded setup pass that placement
runs (the worst fifth of the failing endpoints, 300 moves) had printed only its first row after 18 minutes with
the propagated tree, and was stopped::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -4.729 |    -7809.3 |    -7010.8 |   2593 | u_acs.select_term\[547\]$_DFFE_PN0P_/D

The stage now repairs design rules and hold only, the latter with a margin of 0.05 ns, since routing and
extraction move hold by a few tens of picoseconds. It added 13 hold buffers.

============================== ========= ========== ==========
Tile, RTL of 21:05             placed    clock tree post-tree
                                                    repair
============================== ========= ========== ==========
setup WNS, slow (ns)           -4.638    -4.729     -4.729
setup TNS, slow (ns)           -6,695    -7,010     -7,010
hold WNS, fast (ns)            +0.086    -0.031     +0.050
cells                          68,963    70,109     70,123
cell area (um2)                873,017   900,331    900,572 (60% of the core)
stage time, 6 threads          4.5 min   2 min      4 min
============================== ========= ========== ==========

On the RTL of 20:10 the same flow gave -4.355 ns placed and -4.477 ns after a tree of buf_16 only, with hold
repaired in the clock stage (+0.020 ns, 72,521 cells, 956,133 um2).

The worst path is still the select-add-compare loop, from ``u_acs.select_term[463]`` to
``u_acs.select_term[487]``, with 14.3 ns of arrival including 2.2 ns of clock latency. The whole flow from
synthesis to the tree took 11 minutes.

Not checked here: the tree after routing and extraction, and the skew across the tiles and the top.
