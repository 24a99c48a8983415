Placed timing of the tile's loop and look-ahead
===============================================

The runs were made at three OpenROAD threads on copies of the repository, before and after the RTL changes
below, which were committed with this record. With the shortened look-ahead and loop of commit b3ea463, the
tile was placed at -4.64 ns of setup slack at the slow corner (ideal clocks, 5% derates and 0.24 ns of
uncertainty). The loop alone takes about 6 ns in cells,
so most of the miss was wire and buffering. We printed the worst path with the position of every cell. The loop
reached its winner at 7.7 ns, and the winner's fanout then took another 4.3 ns. Each winner drove 55 loads (20
select terms, 24 history bits, 10 path-metric bits and the survivor copy), and repair_design had buffered them
with trees that crossed the tile several times::

    7.680 sg13g2_buf_4    784.32  608.58   130  wire743/A
    7.985 sg13g2_buf_4   1146.24  601.02   369  fanout741/A
    9.576 sg13g2_buf_2     619.2   680.4   531  fanout607/A
   11.778 sg13g2_o21ai_1  844.32   661.5   562  u_acs.select_term[547]$_DFFE_PN0P__D_sg13g2_o21ai_1_Y/A2

(arrival in ns, cell, x and y in um, Manhattan step from the cell before). Every register group of the loop was
spread over the whole tile (select_term flops from x = 133 to 1,161 um and y = 155 to 1,123 um). The look-ahead
path (loop register, last symbol, ISI sum, residual and slice) also missed, by 3.7 ns, with hops of about 300 um.

Three changes close most of it.

* Global placement is timing-driven. It then weights the critical nets and keeps the buffer trees that its own
  repair passes build on the placement. Setup repair started from -1.88 ns instead of -6.96 ns. A run that took
  those buffers out again (``-keep_resize_below_overflow 0``) and left the trees to repair_design ended at
  -3.08 ns, so they stay in.
* The winner of each state loads only its decision registers and the path-metric select. The loop registers the
  one-hot symbol of all four branches ahead of the compare and keeps the winner as a one-hot decision: one copy
  for each pair's entry select and one for the histories, all kept through synthesis. The select term is
  decision AND branch symbol at the start of the next cycle. The histories are no longer registered. They are read
  through the history decision from the predecessors' previous histories, which prior_history already holds.
* The look-ahead takes the newest symbol of each state one-hot, so the tap multiple of a(k-2) needs no decode of
  the two's complement code.

Both RTL changes are bit-exact. The tile and top benches pass (``signoff run ... --only lock,design,bench``: 14 of
14 and 15 of 15 items, 1 Gb/s per port, decoder latency 19 cycles, ADC latency 6 cycles).

========================== ============== ================ ==================
Placed tile, slow corner   before         timing-driven    timing-driven and
                                          placement        both RTL changes
========================== ============== ================ ==================
setup WNS (ns)             -4.638         -0.799           -0.377
setup TNS (ns)             -6,695         -791             -145
hold WNS, fast (ns)        +0.086         +0.091           +0.087
synthesized cells          62,245         62,245           64,431
placed cells               68,963         86,655           85,731
cell area (um2)            873,017        1,037,753        1,017,476
worst endpoint             select_term    select_term      look-ahead metric
========================== ============== ================ ==================

The worst path now starts at a decision register, runs through the newest symbol into the look-ahead's ISI sum,
residual and slice, and ends at ``u_lookahead.metric_b[592]`` with 7.777 ns of arrival against 7.400 ns required.
The loop's own endpoints are at -0.34 ns (decision and path metric), and the branch-symbol registers have 0.27 ns to
spare. The port paths keep their budgets: inputs +0.62 ns, ``adc_in`` +1.16 ns, outputs +2.17 ns, ``adc_out``
+1.56 ns, and their hold slack is +0.09 ns or more.

One more restructuring of the loop was tried and dropped. Comparing every pair of predecessors from their four
coset sums takes the coset choice out of the compare and saves 0.5 ns of cells in a synthesis of the loop alone,
but it adds 22% to the loop's area (7,000 cells), while the worst path is the look-ahead's.

With the clock tree built (1,064 buffers, propagated clocks, placement parasitics) the same tile reads -0.572 ns
(TNS -300 ns), and the worst endpoints are path metrics of the loop and the same look-ahead metric. The clock and
repair stages do not repair setup. A bounded setup pass added after the tree reported no progress in 11 minutes
and was stopped. Hold reads -0.033 ns after the tree and +0.048 ns after the repair stage's hold pass.

Timing-driven global placement takes about 12 minutes instead of 2 at three threads. It adds 22% of cell area before
placement repair, so the utilization of the global placement reads 0.655 against the accepted 0.50 to 0.62, and the
placed tile is at 0.66. Runs with other thread counts place differently (the flow's eight-thread run of the old RTL
read -4.355 ns where three threads read -4.638 ns). Not checked: the figures after routing and with extracted
parasitics, and routability at this utilization.

Routing of the reworked tile
----------------------------

The same database went on through the flow's later stages at three threads (four for global routing). Global
routing ended without overflow at 0.66 utilization, with Metal2 at 78% of its resource::

    Metal2          138316        107966           78.06%             0 /  0 /  0
    Metal3          414578        261720           63.13%             0 /  0 /  0
    Metal4          342042        148472           43.41%             0 /  0 /  0
    Total           894936        518158           57.90%             0 /  0 /  0

Setup on the global routes reads -2.046 ns (TNS -1,954 ns), 1.5 ns worse than after the tree, with hold at
+0.035 ns. Antenna repair on the global routes left 0 violations. Detailed routing was stopped after 1 hour
40 minutes, in its first optimization pass with about 18,000 markers, because it could not end within the
session; the routing of the previous RTL (tile_route.rst) needed over three hours and stalled at six markers.
No figure after extraction exists for this RTL yet.
