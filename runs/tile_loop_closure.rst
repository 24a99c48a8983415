Closing the tile's add-compare-select loop
==========================================

The routed tile of the frozen RTL (commit 4b5cf86) misses setup by 1.259 ns after extraction, with 1,892 of
9,545 endpoints failing (TNS -1,027 ns), all in the add-compare-select loop and the look-ahead metrics that
feed it (runs/tile_route.rst). Placement saw far less of it. These runs, of 2026-12-22, look for the cause
and try three fixes, each judged at placement or global route before any detailed route. The tile stages
ran at three threads, as make pins them.

Baseline
--------

The rebuild of the committed flow reproduced the earlier stages exactly (slow corner, ns):

========================= ========= =========== ===========
stage                     WNS       TNS         cells
========================= ========= =========== ===========
placement                 -0.377    -144.9      85,731
clock tree and repair     -0.572    -301.1      86,846
global route, before      -2.046    -1,954.2    86,846
global route, repaired    -1.221    -1,584.1    86,994
extracted (earlier run)   -1.259    -1,026.8    86,994
========================= ========= =========== ===========

Correlation
-----------

flow/correlate.tcl loads the repaired global-route database, routes it globally again, times the 100 worst
setup endpoints on the routes, and then times the same endpoints with the placement's estimate, in one
session on the same cells. scripts/correlate.py tables the two reports
(``python3 scripts/correlate.py build/correlate/baseline``)::

    Worst paths, slow corner (ns): placement estimate against global routes
     paths  slack pl  slack gr  cell pl  cell gr  wire pl  wire gr
     worst    -0.344    -1.428    7.550    8.667    0.099    0.101
       all    -0.233    -1.273    7.424    8.446    0.109    0.112

    Wire capacitance of the nets on these paths, fF per um of half perimeter
       length um  nets  placement   routes  ratio
        0-20       670      0.175    0.372   2.13
       20-50       187      0.179    0.247   1.38
       50-100      108      0.177    0.215   1.21
      100-200       76      0.184    0.232   1.26
      200-400       19      0.192    0.222   1.15
      400-10000     22      0.199    0.230   1.15
    length-weighted ratio of wire capacitance: 1.32

The wires' own RC delay is about 0.1 ns on a path either way. The loss of about 1 ns is cell delay: the
routes give the 1,082 nets on these paths 1.31 times the wire capacitance of the estimate (12.3 pF against
9.4 pF, beside 6.9 pF of pins), and twice as much on the 670 nets under 20 um, whose routes climb to
Metal3 and Metal4 through via stacks and detour around the dense rows. The loop's gates are small and
slow, so every femtofarad counts. The routes' estimate held after detailed routing: the repaired global
routes read -1.221 ns and the extraction -1.259 ns.

Attempt 1: placement's wire model set from the routes
-----------------------------------------------------

The placement stages took a wire model 1.31 times the platform's (``set_wire_rc -signal -resistance
2.69e-3 -capacitance 2.27e-4``), so that timing-driven placement, its repairs and the tree stage see what
the routes give:

========================= ============ ============ ============ =============
stage                     WNS          TNS          cells        area (um2)
========================= ============ ============ ============ =============
placement                 -1.388       -1,554.1     92,723       1,101,658
clock tree and repair     -1.629       -1,804.1     93,976       1,130,195
global route, before      -1.873       -2,117.9     93,976       1,130,195
global route, repaired    -1.515       -1,843.3     94,105       1,132,648
========================= ============ ============ ============ =============

The same correlation on this run's repaired global routes, with the new model
(``python3 scripts/correlate.py build/correlate/rc_model``), shows the estimate now matching the routes::

     paths  slack pl  slack gr  cell pl  cell gr  wire pl  wire gr
     worst    -1.524    -1.512    8.529    8.584    0.164    0.069
       all    -1.183    -1.301    8.348    8.509    0.125    0.075
    length-weighted ratio of wire capacitance: 1.03

Nets under 20 um still get 1.65 times the estimate and long nets 0.86 to 0.92 times, since one factor per
unit length cannot give a short net its vias. Placement now predicts the routes within 0.5 ns instead of
1.5 ns, and the worst path before the route's
repair is 0.17 ns better. But repair at placement spent 7% more cells and 8% more area, the rows got
denser, and after the route's own repair the tile is 0.29 ns worse than the baseline, with its worst
endpoints back in the loop (``u_acs.path_metric[63]`` -1.52 ns) where the baseline's were look-ahead
metrics (``u_lookahead.metric_b[88]`` -1.22 ns). The model was dropped.

Attempt 2: the loop in a band of its own
----------------------------------------

The loop's cells were put in an inclusive region across the middle of the tile, between the look-ahead
above and the survivors below, before timing-driven global placement (a band of full width, its height
from the group's area at a density of 0.58). Two groups were tried:

* by name, with attempt 1's wire model, the cells whose names start with ``u_acs.``: 14,310 cells, 182,549 um2, a band of 264.60 um.
  Synthesis names the gates after the nets that they drive, so half of the loop was left out and placed
  apart from the rest. Placed: -6.628 ns, TNS -6,337 ns.
* by query, the loop's registers and every gate in the fan-in cones of their D pins back to the first
  register: 29,029 cells, 301,887 um2, a band of 434.70 um. Timing-driven placement inflated the cells by
  28% inside the band, global placement could not spread them (``Revert to iter: 523 overflow: 0.192``),
  and the placed tile read -7.510 ns, TNS -9,031 ns.

In the free placement the loop takes a compact patch of its own choosing, with the look-ahead metrics on
every side of it. A band of the tile's full width stretches the loop's 20-term mux trees over 1.2 mm,
which costs more than any wire that it saves. The band was dropped after placement. It was sized without
the timing-driven inflation; at a density that allows for it the band would take about 560 um, nearly
half of the tile, and hold the loop no tighter than the free placement does. A square region around the
loop's own patch was not tried.

Attempt 3: setup repair on the extracted routes
-----------------------------------------------

The tile's final stage now repairs setup on the extracted wires before hold, and routes the touched nets
again (flow/lib/eco.tcl). It sizes cells only. The first run of the stage also let the repair insert
buffers, and it stopped at its first one::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_acs.winner\[1\]_sg13g2_nor2_2_Y/Y'
    and net 'u_acs.winner\[1\]' at grid (781200, 486000): found route to 1 pins, expected 4

A routed database read from disk has no global routes for its nets, so a new buffer finds no Steiner tree.
The second run, at 8 threads on the routed tile of the baseline (route stage at -1.259 ns)::

    Routed: setup -1.259 ns at slow, hold 0.043 ns at fast, 0 slew and 0 capacitance misses
        Iter | Removed | Resized | Inserted | ... |   WNS    |   StTNS    |   EnTNS    |  Viol  | Worst
       final |       0 |    2248 |        0 | ... |   -0.816 |     -708.7 |     -281.3 |   1304 | u_acs.kept_registers_0.decision[18]
    ECO: 0 new cells, 5367 nets routed again

The router brought the 5,367 nets back to 0 markers in 12 iterations. Extracted again:

========================= ========= =========== ========= =============
final stage               WNS       TNS         hold      area (um2)
========================= ========= =========== ========= =============
before (route stage)      -1.259    -1,026.8    +0.043    1,046,983
after the setup round     -1.050    -389.0      +0.042    1,056,890
========================= ========= =========== ========= =============

The worst endpoint is now ``u_acs.kept_registers_0.decision[110]`` (-1.05 ns), and 0.23 ns of the gain
estimated on the old wires was lost to the moved cells' new routes. The round left 9 nets over the antenna
rule (``Found 9 net violations``), since their new routes were not checked; the stage now gives such nets
a diode and routes them again, up to three times, as the route stage does.

Where it stands
---------------

Three different changes were tried at the loop's cause. The wire model and the band were judged before
detailed routing and dropped, and the sizing round on the routes took the miss from -1.259 to -1.050 ns
and the TNS from -1,027 to -389 ns. The loop stays open at -1.050 ns. What limits it is the cell delay of
the loop itself on short, via-heavy nets: the worst paths take 8.4 to 8.7 ns of cell delay on the global
routes (the correlation above), in an 8 ns cycle.
The next step is the loop's structure in the RTL, the compare of every pair of predecessors from their
coset sums, which saved 0.5 ns of cells in a synthesis of the loop alone (runs/tile_loop_timing.rst) and
which the corrected planned size now allows.

A second sizing round on the release's database
-----------------------------------------------

The tile's final stage (flow/tcd_tile/eco.tcl, unchanged, 8 threads) was run once more in a scratch build.
Its input was the release 1.0 tile's final database and that database's extracted parasitics, which stood
in for the fill stage and the route stage's extraction. This is a figure only: the flow keeps one round.
04:24 to 05:26 on 2026-12-23, beside the top's extra rule decks::

    Routed: setup -1.050 ns at slow, hold 0.042 ns at fast, 0 slew and 0 capacitance misses
       final |       0 |    1983 |        0 |      0 |     0 |    +0.9% |   -0.996 |     -763.8 |     -204.4 |   1035 | u_acs.kept_registers_0.decision[1]
    ECO: 0 new cells, 4681 nets routed again
    [INFO ANT-0002] Found 9 net violations.     (the stage's repair left 0)

========================= ========= =========== ========= =============
final stage               WNS       TNS         hold      area (um2)
========================= ========= =========== ========= =============
release 1.0 (one round)   -1.050    -389.2      +0.042    1,056,890
a second round            -1.103    -284.6      +0.048    1,066,040
========================= ========= =========== ========= =============

The round sized 1,983 cells up and estimated -0.996 ns on the old wires. Once the 4,681 changed nets were
routed again and extracted, the worst endpoint (``u_acs.kept_registers_0.decision[9]``) read 0.053 ns worse
than before the round, while the total fell by 105 ns. Sizing on the routes spreads the gain over the loop's
many endpoints and gives the worst path nothing: its cells are already sized, and the moved cells' new
routes take back what the estimate promised. More rounds of this kind are not a way to close the loop.

Sign-off of the tile after the sizing round
-------------------------------------------

``signoff run signoff/tcd_tile.toml -j 6`` on the final database of the sizing round (the final stage run
by hand from the committed scripts of commit 2c8d84d's parent, before the antenna repair was added to the
stage), 22:10 to 22:38, beside the top's eco and final stages::

    FAIL  antenna      0 of 1 items passed, 118 s
            fail nets: 9 nets break an antenna rule: net47877 on Metal3 at u_adc_stage.adc_out[88]$_DFF_P_/D
            (ratio 306.21, at most 200.00), net48125 on Metal3 at output48125/A (ratio 606.65, at most 200.00), ...
    OPEN  slack        35 of 36 items passed, 870 s
            fail setup/func/slow_1p08V_125C: -1.0502 ns (at least 0), u_acs.branch_choice[94]$_DFFE_PN0P_/Q to
            u_acs.kept_registers_0.decision[110]$_DFF_PN0_/D; 1566 of 9545 endpoints miss, by 388.9 ns in all
    PASS  goals        1 of 1 items passed, 0 s
    FAIL  record       17 of 18 items passed, 0 s
            fail setup_slack_ns: -1.0502, recorded as -1.2589 (within 0.16)
    SIGNOFF FAIL tcd_tile (not signed off): 26 passed; failed: antenna, record; open: slack; not applicable:
    frozen, macros, rebuilt, levels, faults

``size`` and ``goals`` now pass (64,066 cells against 96,000; die 1.5567 mm2 against 1.6 mm2). ``record``
fails because the setup figure moved by more than its tolerance, here for the better; it was not renewed,
since this database is not the one that the committed stage builds. The 9 antenna nets are the sizing
round's rerouted nets. The stage now repairs them: the same repair on this database in a session of its own
(4 threads) gave ``Antenna violations before: 9`` and ``Antenna violations after: 0 in 2 rounds``, with 0
route markers. The stage as committed has not yet run in a whole build.

A second sizing round
---------------------

The same final stage was run again on the final database of the first round (its SPEF as the input
parasitics, in a clone of commit 6145b8f), to see whether a second round gains more. It stopped at once::

    [ERROR ODB-0359] Attempt to change the origin of LOCKED instance place35964

The stage locked every cell before the repairs, and sizing a locked cell that has to move is refused. The
stage now locks the unchanged cells only after the repairs, for the legalizer alone (flow/lib/eco.tcl).
Run again with that change::

    Routed: setup -1.050 ns at slow, hold 0.042 ns at fast, 0 slew and 0 capacitance misses
    ECO setup: -0.942 ns at slow
    ECO: 0 new cells, 4693 nets routed again

The router was still at 163 markers in its seventh pass over the 4,693 nets (from 13,335 in its first)
when this was written, so no extracted figure of the second round exists. If it loses as much of its
estimate on the new routes as the first round did (0.23 ns), it gains little, and the loop's structure
remains the step that can close it.

Further attempts on the loop
----------------------------

Five more changes were judged on 2026-12-23, each at the repaired global route, as the baseline above was.
Each ran at three threads, by hand from the committed scripts with one change in a scratch copy, on the
release 1.0 inputs (commit dd30e68). None of them was committed. Worst slack at the slow corner, in ns:

=================================== ========= =========== =========== =========== ==============
change                              placement after tree  global      TNS at      cell area at
                                                          route       global      global route
                                                          repaired    route       (um2)
=================================== ========= =========== =========== =========== ==============
none (release 1.0)                  -0.377    -0.572      -1.221      -1,584      1,043,783
compare of all coset pairs (RTL)    -0.294    -0.468      -1.079      -1,430      1,124,391
placement buffers removed           -1.330    -1.457      -1.932      -2,496      945,028
Metal2 adjustment 0.40 (not 0.65)   -0.377    -0.572      -1.311      -1,615      1,046,834
setup repair on all endpoints       -0.377    -0.572      -1.073      -1,187      1,056,834
=================================== ========= =========== =========== =========== ==============

Compare of all coset pairs. Each pair of predecessors was compared on all four pairs of their coset sums, so
that the coset choice and the branch-metric select leave the compare. The later predecessor wins when one of
its coset sums, with the path-metric offset, is below both of the earlier one's. The next path metric was
formed from both coset sums of each branch and selected by winner and coset choice together. This is the
restructure that the earlier synthesis of the loop alone put at 0.5 ns. The tile grew from 64,431 to 70,960
cells and from 760,978 to 815,146 um2 in synthesis (``u_acs`` from 29,399 to 35,848 cells), and its outline
from 1,207.68 x 1,288.98 um (1.557 mm2) to 1,244.64 x 1,326.78 um (1.651 mm2), over the goal of 1.6 mm2.
At the global route the loop's endpoints gained 0.13 to 0.17 ns (decisions -0.99 against -1.16 ns, path
metrics -1.07 against -1.20 ns), and the look-ahead metrics, which start at the same decision registers,
now lead at -1.08 ns (``u_lookahead.metric_b[450]``). The gain is a tenth of the miss, the look-ahead path
is as long, and the tile's die would break its goal, so the change was not made. It was not run through the
bench.

Placement buffers removed. Timing-driven global placement leaves about 20,000 buffers in the tile (``place*``,
19,980 in the release's final database), and 13,566 of them drive one or two loads. The worst routed path
holds several in series on short nets (``place38647`` and ``place38646``, two ``sg13g2_buf_1`` on 9.6 and
4.4 fF, 0.30 ns). They were removed at the start of the placement stage
(``[INFO RSZ-0026] Removed 13566 buffers.``) and left to the stage's repairs. The tile lost 10% of its cell
area and 0.7 ns of slack: on the placement's wires the buffers serve as repeaters, and the bounded repairs
put back only 1,166 of them.

Metal2 adjustment. With 0.40 instead of 0.65 on Metal2, short nets keep more Metal2, Metal4's demand fell from
148,472 to 83,977, and the routes before repair read -1.995 ns against -2.046 ns. After the stage's repair the
tile read -1.311 ns, 0.09 ns worse than the baseline, so the setting stays.

Setup repair on all endpoints. The global-route stage bounds its setup repair to the worst fifth of the
failing endpoints and 300 moves. Without the bound (``-repair_tns 100 -max_iterations 5000``) the repair ran
one pass of 3,500 moves and estimated -0.859 ns. The stage took 56 minutes, against about 9 with the bound
in the release run::

    3500* |      15 |    2034 |      501 |      0 |   641 |    +1.2% |   -0.866 |    -1008.8 |    -1211.9 |   1919 | u_lookahead.metric_b\[88\]
    final |      15 |    2154 |      501 |      0 |   671 |    +1.2% |   -0.859 |     -995.0 |    -1131.7 |   1862 | u_lookahead.metric_a\[512\]

Once the moved cells were routed again the tile read -1.073 ns, 0.15 ns better than the bounded repair, with
the TNS down by a quarter (decisions -1.07, path metrics -0.97, look-ahead metrics -0.91 ns). The stage keeps
its bound, since the gain is a seventh of the miss and the final stage's sizing round works on the same
endpoints after extraction.

Synthesis delay target. ABC maps each unit against a required time, and with ``map -D 5000`` and the same
target for ``upsize`` and ``dnsize``, the netlists of ``u_acs`` and ``u_lookahead`` came out with the same gate
count and area as with the clock period. ABC's view of the units is set by their unbuffered high-fanout nets (its
``stime`` reports 41 ns for ``u_acs`` and 220 ns for the look-ahead), so no target below those reaches the
loop's cones. The run stopped after synthesis.

What limits the loop
~~~~~~~~~~~~~~~~~~~~

Every failing path starts at the loop's decision registers, either through the entry select, the coset sums
and the compare back to the decisions and path metrics, or through the newest symbol, the ISI sum and the
slicer into the look-ahead metrics. On the final database of release 1.0 the decisions read -1.05 ns, the
path metrics -0.95 ns and the look-ahead metrics -0.75 ns (the final stage's ``setup_endpoints.rpt``). About
2 ns of the worst path is buffering of the select values, the coset choice and the winners across the
loop's patch of the tile. On the same path the capturing decision register's clock arrives 0.25 ns before
the launching register's (2.084 against 2.336 ns, of which pessimism removal returns 0.084 ns), so a tree
that balances the loop's registers more tightly could give back up to about 0.17 ns. That was not tried.
A faster compare alone leaves the look-ahead within 0.3 ns of the loop, so closing
the tile needs both cycles shortened by about 0.8 to 1.1 ns. In the plan each of them is one cycle by
definition, and no change to that pipeline was made.
