RTL freeze
==========

The RTL of both levels is frozen at commit 4b5cf86. Every later result in runs/ (routing, GDS, hand-off
views and the sign-off runs) is built from that RTL, and ``git diff 4b5cf86 -- rtl/`` is empty at each
commit that records one. From now on an RTL change needs a reason from a report, a review or a failing test,
named in its commit message, and it reopens the levels that it touches.

The last two changes before the freeze came from the layout and sign-off runs:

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
