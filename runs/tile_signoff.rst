Sign-off of the tile
====================

The whole sign-off of the tile needs the routed database and its GDS (build/tcd_tile/final/tcd_tile.odb and
tcd_tile.gds). Detailed routing had not ended when this record was written, so the whole run was not made.
It is queued behind the router::

    signoff run signoff/tcd_tile.toml --out build/signoff/tcd_tile -j 6

The early run on the database after antenna repair (ideal clocks, no parasitics) passes every check that it
makes::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   placement    an early run judges only taps, and this kit needs none
    PASS  exceptions   3 of 3 items passed, 162 s
    PASS  constrained  19 of 19 items passed, 163 s
            note: timed by set_max_delay alone, with no port budget: sym_rst_n
    PASS  sdc          20 of 20 items passed, 164 s
    figures: timed_endpoints=24245 exceptions=8 excepted_endpoints=14 max_delays_ns=8

Misses that the whole run will show, from the flow's own figures:

================ ============================================ =====================================
check            figure                                       cause
================ ============================================ =====================================
slack            setup -4.7 ns after the tree (slow, func)    the select-add-compare loop, in the RTL
size             61,914 synthesized cells against 38,000      the look-ahead and loop trees
routing          5 router markers on Metal2 at iteration 42   stalled detailed route, see tile_route.rst
================ ============================================ =====================================

Not run: every check of the whole run (function, logic, layout, decks, timing with extracted parasitics).
