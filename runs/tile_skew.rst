Tile: useful skew on the loop's registers
=========================================

Cause
-----

Release 1.2's routed tile misses setup by 0.781 ns, and the tree clocks the loop's registers anywhere
between 2.094 and 2.351 ns (``loop_skew.rpt``), in no order that suits the loop. The worst path, from
``u_acs.branch_choice[109]`` to ``u_acs.kept_registers_0.decision[76]``, launched at 2.324 ns and was
captured at 1.894 ns (the early arrival, 0.081 ns of it given back as common path). A table of the worst
input and output slack of each register family on the final tile (signoff's extraction, slow corner)
shows where time can move::

    family                                 regs  input slack  output slack
    u_acs.kept_registers_0.decision         128       -0.781        -0.624
    u_acs.kept_registers_0.history_decision  32       -0.748        -0.447
    u_acs.path_metric                        72       -0.737        -0.280
    u_lookahead.negative                    160       -0.659        +3.775
    u_lookahead.metric_a                    640       -0.529        -0.751
    u_acs.branch_choice                     640       -0.490        -0.781
    u_acs.survivor_decision                  32       -0.488        +3.500
    u_lookahead.metric_b                    640       -0.450        -0.680

The decision, history and path metric registers are tighter at their inputs than at their outputs, so a
later clock on them gains on the loop as a whole. The cycle through the loop stays one cycle, so skew
alone cannot close it.

Probe
-----

The skew stage (flow/tcd_tile/skew.tcl with flow/lib/skew.tcl, ``make tile-skew``) starts from the eco
stage, in the place of the final stage's input in commit 0fa33f9 and beside the flow since commit
ac3c37e. It extracts the eco stage in a session of its own (flow/extract.tcl), since extraction
drops the router's patches from the database that it reads. It then takes the registers of ``u_acs`` and
``u_lookahead`` whose input or output slack is under 0.4 ns and, round by round, gives each register
within 0.2 ns of the worst slack whose input slack is lower than its output slack by more than the next
step a delay cell ahead of its clock pin, or the next larger one: ``sg13g2_buf_1``,
``sg13g2_dlygate4sd1_1`` and ``sg13g2_dlygate4sd2_1``, about 0.11, 0.22 and 0.30 ns at the slow corner.
A step is taken only if hold at the register's input keeps 60% of it and 0.04 ns more. The new cells
are legalized with every other cell locked, their clock nets are routed again, and hold is repaired if
the routes took it below zero. In commit 0fa33f9 the final stage then moved the cell at the router's
markers as before.

An earlier form, which stepped wherever the imbalance passed 0.08 ns, swung between rounds. On the
final tile it placed 1,028 cells, read -0.549 ns on the estimate and -0.690 ns once routed and
extracted (TNS -516.7 ns). Run again on that result with its extraction and a fourth step
(``sg13g2_dlygate4sd3_1``), it moved the worst slack between -0.62 and -0.84 ns from round to round and
took hold to -0.11 ns. The committed rule settles in ten rounds, and its estimate came within 0.012 ns of
the extraction after routing.

Run
---

The stage was run on release 1.2's eco stage (the build of commit 492a49c) at 8 threads, with the
scripts of commit 0fa33f9 but for the guard that skips routing when no cell was placed. A clone of commit
0fa33f9 on a copy of the release 1.2 build took that database as its skew stage, and ``make -k -j3
signoff handoff SIGNOFF_ARGS=--record`` ran the final stage and everything after it, the top's eco and
later stages included, both whole runs and the own scripts, from 12:22 on 2026-12-25.

::

    Skew round 1: 87 changes, setup -0.781 to -0.707 ns, hold 0.034 ns, TNS -270.1 ns
    Skew round 2: 119 changes, setup -0.707 to -0.591 ns, hold 0.034 ns, TNS -324.2 ns
    Skew round 5: 130 changes, setup -0.570 to -0.560 ns, hold 0.034 ns, TNS -421.7 ns
    Skew round 10: 0 changes, setup -0.560 to -0.560 ns, hold 0.034 ns, TNS -425.8 ns
    Skew: 459 delay cells
    Skew: 658 clock nets routed again
    Marker round 1: 2 router markers
    Marker round 2: 0 router markers

=============================== ================= =================
tile, final stage               release 1.2       with skew stage
=============================== ================= =================
setup WNS, slow                 -0.781 ns         -0.548 ns
setup TNS, slow                 -231.689 ns       -486.009 ns
hold WNS, fast                  +0.033 ns         +0.037 ns
loop's clock arrival            2.094 to 2.351 ns 2.103 to 2.650 ns
cells                           83,087            83,546
cell area                       1,019,168 um2     1,024,024 um2
router markers                  0                 0
=============================== ================= =================

The cells went to 107 decision, 27 history decision and 70 path metric registers, to 244 of the
look-ahead's metric registers and to 11 others: 249 ``buf_1``, 104 ``dlygate4sd1_1`` and 106
``dlygate4sd2_1``. The worst slack gained 0.233 ns. The total doubled, since the loop's paths now sit
near the worst on both sides of each delayed register.

============================= ====================================================================
run                           result
============================= ====================================================================
tile whole run                SIGNOFF OPEN, 27 checks passed, open: ``slack`` (-0.54757 ns, 1,812 of
                              9,173 endpoints, TNS -485.9 ns; hold +0.036 ns). ``clocks`` port skew
                              0.159 ns, slew 92 ps; ``drc`` 862 rules clean, ``lvs`` clean, power
                              77.69 mW
top whole run                 SIGNOFF OPEN, 29 checks passed, open: ``levels``. Setup +0.252 ns,
                              hold +0.063 ns, sym_clk port skew 0.250 ns, ``lvs`` and ``drc`` clean
own scripts                   ``flat-timing`` misses the tile's loop (-0.548 ns, TNS -1,943.770 ns);
                              ``clock-flat`` fails: sym_clk skew 0.620 ns at the slow corner against
                              the limit of 0.6 ns (insertion 4.375 ns); ``check-pins``,
                              ``check-hold-area``, ``pin-order`` and ``handoff`` pass
============================= ====================================================================

Why it is not adopted
---------------------

The requirements limit the skew over all sym_clk registers of both levels to 0.6 ns, and the flat clock
check read 0.620 ns. The top's eco stage balances its register groups to the insertion that the tile's
model gives, the middle of its ``clock_tree_path`` values, and the delayed registers moved that middle
up. The sym_clk target of the top's eco stage rose from 3.857 to 4.017 ns, it placed 36 delay buffers
where release 1.2's placed 23, and the top's registers, which release 1.2 clocks between 3.647 and 4.114
ns, moved to between 3.888 and 4.375 ns, against the tiles' 3.755 to 4.304 ns. With the top as it was, the delayed tile registers
alone would reach 0.657 ns over the top's earliest register (3.647 ns). So the flow keeps the final
stage on the eco stage, and the skew stage stays a probe.

What stays open
---------------

On the probe's final tile the worst path runs between two decision registers, both behind delay cells::

    from u_acs.kept_registers_0.decision[97]  dlygate4sd1_1  input -0.488  output -0.548  clock 2.395 ns
    to   u_acs.kept_registers_0.decision[21]  dlygate4sd2_1  input -0.548  output -0.407  clock 2.586 ns

The capture register is at the largest step and still has 0.14 ns more slack at its output than at its
input. A linear program over the worst path between each pair of registers with slack under 0.6 ns, at
most 40 paths to each endpoint, put the limit of skew alone near -0.32 ns, but it left out paths that the
first form then made critical, so that figure is not a bound.

A cap on the clock arrival
--------------------------

The stage now keeps each register's late clock arrival under a cap of 2.55 ns, the loop's latest arrival
in release 1.2 (2.351 ns) and 0.2 ns more (commit be135d8). Release 1.2's flat sym_clk skew was
0.468 ns at the slow corner, and the top's balance follows the middle of the tile model's insertion, so
both ends of the flat spread move up. The capped stage was run the same way on release 1.2's eco stage::

    Skew round 2: 119 changes, setup -0.707 to -0.591 ns, hold 0.034 ns, TNS -324.2 ns
    Skew round 7: 0 changes, setup -0.591 to -0.591 ns, hold 0.034 ns, TNS -373.5 ns
    Skew: 252 delay cells
    Skew: 375 clock nets routed again

=============================== ================= ================= =================
tile after the skew stage       release 1.2       no cap            cap 2.55 ns
=============================== ================= ================= =================
delay cells                     0                 459               252
setup WNS, slow, extracted      -0.781 ns         -0.548 ns         -0.582 ns
setup TNS, slow, extracted      -231.689 ns       -485.5 ns         -402.3 ns
hold WNS, fast                  +0.033 ns         +0.037 ns         +0.042 ns
loop's clock arrival            2.094 to 2.351 ns 2.103 to 2.650 ns 2.103 to 2.587 ns
=============================== ================= ================= =================

These figures come from the flow's extraction of each skew stage's own database, before the final
stage. The cap is applied to the estimate, in which the new clock nets have a few microns of wire, and
the routes took the latest register 0.037 ns past it.

A clone of commit a62815e whose final stage reads the skew stage (the one-line change of commit 0fa33f9
in the Makefile, with its final.tcl and checks.mk) took that database as its skew stage on a copy of the
release 1.2 build, and ``make -k -j3 signoff handoff SIGNOFF_ARGS=--record`` ran everything after it
from 14:20 on 2026-12-25:

============================= ====================================================================
run                           result
============================= ====================================================================
tile final stage              setup -0.582 ns, TNS -402.412 ns, hold +0.042 ns, 83,339 cells,
                              1,022,050 um2, 0 router markers; loop's clock 2.103 to 2.587 ns
tile whole run                SIGNOFF OPEN, 27 checks passed, open: ``slack`` (-0.58177 ns, 1,753 of
                              9,173 endpoints, TNS -402.4 ns; hold +0.038 ns). Port skew 0.150 ns,
                              clock slew 93 ps, power 77.02 mW
top whole run                 SIGNOFF OPEN, 29 checks passed, open: ``levels``. Setup +0.222 ns,
                              hold +0.063 ns, sym_clk port skew 0.243 ns, ``lvs`` 11 of 11 and
                              ``drc`` clean, power 383.4 mW. The eco stage's sym_clk target was
                              3.982 ns (release 1.2: 3.857 ns)
own scripts                   ``clock-flat`` passes: sym_clk skew 0.491 ns slow and 0.313 ns fast,
                              insertion 4.245 ns slow (top 3.767 to 4.244 ns, tiles 3.754 to 4.245
                              ns); ``flat-timing`` misses the tile's loop alone (-0.582 ns, TNS
                              -1,609.415 ns; flat hold +0.255 ns slow, +0.059 ns fast);
                              ``check-pins``, ``check-hold-area``, ``pin-order`` and ``handoff`` pass
============================= ====================================================================

The capped stage keeps every other target and gains 0.199 ns on the tile. It is not in the flow yet,
because the kit's extra rule decks (runs/top_extra_drc.rst) ran on release 1.2's top, and this run's top
differs in the eco stage's delay buffers. Adopting it needs the Makefile change above and a run of the
extra decks on its top. The stage does not close the loop either way, and the tile's slack stays open.
