RTL freeze
==========

Release 1.1
-----------

The RTL of both levels is frozen again at commit 3e96bd2 for release 1.1. ``git diff 3e96bd2 -- rtl/`` is
empty at each later commit that records a result. Two changes reopened the tile after release 1.0, and one
the top:

============================= ========== ===============================================================
change                        commit     reason
============================= ========== ===============================================================
survivor depth 12             10b29c1    every accepted depth gives more than three times the size
                                         estimate, so the depth nearest it is taken (doc/plan.rst)
loop restructure (tcd_acs)    c5fe006    release 1.0's routed tile misses setup by 1.050 ns, every
                                         failing path starting at the decision registers
APB read word by port first   3e96bd2    the top's global route overflowed by 15,965 in the north band
(tcd_apb_regs)                           arrangement, most of it from the read selection's wires
                                         (runs/top_floorplan.rst); equivalent to the old module
============================= ========== ===============================================================

The tile's figures decide it as far as they go. Of the candidates judged at the repaired global route, this
RTL reads -0.934 ns against -1.269 ns at depth 12 alone (runs/tile_loop_restructure.rst). It misses the
plan's zero-wire bar for the loop (it gains 0.437 ns of the 1.3 ns asked) and gains only 0.024 ns on the
look-ahead. The carry-save look-ahead, which passed its own bar, was left out because of its area.

The bench, coverage and mutants were run on this RTL at both levels (``signoff run --only
lock,design,bench,coverage,mutants``): the tile 14 of 14 bench items, 100% of lines and branches, mutants
29 of 30 and control mutants 15 of 20 (RTL of 56a114c); the top 15 of 15, 100% and 100%, mutants 28 of 30
and 20 of 20, both before and after the read path's change. The
decoder latency is 17 cycles. The loop's restructure got one review against the requirements and the plan
(doc/design_review.rst, fourth review), whose co-simulation of the old and the new loop agreed in every
cycle. The new compare is exact while the path metrics of a state's predecessors lie within 195 of each
other; a proof of that by induction did not finish in 900 s and is not claimed.

Release 1.0
-----------

The RTL of both levels was frozen at commit 4b5cf86. Every result of release 1.0 in runs/ (routing, GDS,
hand-off views and the sign-off runs) is built from that RTL. An RTL change needs a reason from a report, a
review or a failing test, named in its commit message, and it reopens the levels that it touches.

The last changes before that freeze came from the layout and sign-off runs:

========================= ========== ==================================================================
change                    commit     reason
========================= ========== ==================================================================
loop and look-ahead       8fc4e48    the placed loop missed 8 ns by 4 ns (runs/tile_loop_timing.rst)
registered APB read       b3ea463    the top's worst placed path ran from apb_paddr to apb_prdata
capture BUSY register     4b5cf86    crossings: the BUSY synchroniser was fed by the OR of two flops
========================= ========== ==================================================================

The BUSY register equals ``sampling | ram_write`` in every cycle. ``tests/test_capture_busy.py`` proves it by
one-step induction in Yosys and fails on a register that clears one cycle early. The top's bench, coverage
and mutants were run again on this RTL (``signoff run --only lock,design,bench,coverage,mutants``): 15 of 15
bench items, 100% of lines and branches, mutants 28 of 30 and control mutants 20 of 20.

Known gaps that the freeze leaves in place: the bench does not observe when a tile's clock gate closes after a
disable (four of the tile's five control-mutant survivors change that drain count), and the sweep of both
resets over every sym_clk phase of a handshake is not run.
