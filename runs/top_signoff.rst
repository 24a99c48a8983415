Sign-off of the top
===================

Fifth whole run, 24.96 um channels
----------------------------------

The whole sign-off of the top on the layout with 24.96 um channels between the tiles (runs/top_route.rst;
flow of commit bc26e55), on the frozen RTL of commit 4b5cf86 and the routed tile's final views::

    signoff run signoff/tcd_top.toml --record -j 8

Run of 2026-12-22 from 02:35 to 03:10, with the signoff/pending of commit bc26e55. A first start of the same
run at 01:25 was ended at 01:44 by the machine's out-of-memory killer, while the own scripts' flat timing
(two OpenSTA sessions of 6 and 8 GB) and three other KLayout runs shared the machine; it reported nothing.
The run's 16 figures replace those of the fourth run in runs/signoff.csv.

=========== ======= ==============================================================================
check       result  figure
=========== ======= ==============================================================================
lock        PASS    2 of 2
design      PASS    14 of 14
size        PASS    2 of 2 (cells inside the tiles not counted)
structure   PASS    7 of 7
crossings   PASS    12 of 12
placement   PASS    3 of 3
bench       PASS    15 of 15
grid        PASS    7 of 7
antenna     PASS    1 of 1 (the tiles' inputs not judged, for want of antenna values in the abstract)
parasitics  PASS    3 of 3
electrical  PASS    19 of 19 (worst slew 0.404 ns against 0.595 ns at ``u_ram0.u_sram/A_ADDR[3]``)
slack       PASS    36 of 36 (setup +0.246 ns slow, hold +0.028 ns fast, recovery +2.016 ns)
corners     PASS    12 of 12
coverage    PASS    4 of 4
macros      PASS    11 of 11
gatesim     PASS    22 of 22
equiv       OPEN    5 of 6: the 8 tile scan inputs, under the 'tool:' row
constrained PASS    19 of 19
clocks      PASS    16 of 16 (sym_clk port skew at most 0.072 ns, apb_clk 0.237 ns)
exceptions  PASS    3 of 3
sdc         PASS    21 of 21
power       PASS    4 of 4 (73.78 mW on the workload, typical corner)
routing     PASS    6 of 6
rtl         OPEN    4 of 6: those 8 inputs, and 159 of 6,694 registers' next states undecided
ir          PASS    2 of 2 (0.213% on VDD, 0.141% on VSS)
mutants     PASS    2 of 2 (28 of 30 caught, control 20 of 20)
lvs         PASS    11 of 11 (the tile and the SRAM as black boxes)
drc         PASS    3 of 3, 590 rules of the main decks, 0 markers (extra rules not run, density
                    not checked)
levels      OPEN    0 of 1: the tile's sign-off does not pass
goals       PASS    4 of 4
record      N/A     16 figures written to runs/signoff.csv
=========== ======= ==============================================================================

The verdict line::

    SIGNOFF OPEN tcd_top (not signed off): 27 passed; open: equiv, rtl, levels; not applicable: frozen,
    rebuilt, faults, record

The same three items as in the fourth run stay open under their rows. ``levels`` read the tile's verdict
from its drc and lvs run on the streamed-again GDS (``PARTIAL``); after the tile's whole run was repeated on
that GDS (runs/tile_signoff.rst), the check run alone reads ``OPEN`` from it. Sign-off reads hold 0.032 ns worse than
the final stage's report (+0.028 against +0.060 ns, ``eq2_valid`` into the port 2 deskew register), within
the stage's margin of 0.06 ns.

The tile's views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing fails where the tile's Liberty views read the boundary more optimistically than flat timing. One
hop was traced in scratch OpenSTA sessions on the final databases of this layout (slow corner, functional
mode, one session at a time): ``u_tile1/adc_out[80]`` to ``u_tile2/adc_in[80]``, setup slack 3.955 ns flat
and 4.179 ns on the views.

================================================ ======== ========
view slack less flat slack, ns                   setup    hold
================================================ ======== ========
5% derates missing from the view's check arcs    +0.166   +0.163
data pin slew (0.089 ns at the top, 0 written)   +0.055   -0.040
capture clock pin (ideal when written)           -0.033   +0.036
launch clock pin (ideal when written)            +0.036   -0.033
total                                            +0.224   +0.126
================================================ ======== ========

The tile's SDC carries the derates when flow/views.tcl writes the views, but every setup and hold value of
``adc_in[80]`` in tcd_tile_slow.lib equals the nominal margin to 1e-5, and the top derates the view's delay
arcs and not its check arcs. So the variation on the data path and the capture clock inside the receiving
tile is lost. With the derates taken off in both sessions the difference fell to 0.052 / -0.042 ns, and a
copy of the view with only the ``adc_in[80]`` checks replaced by the derated margins gave 0.058 / -0.036 ns.
CRPR, uncertainty and the views' clock insertion latency contribute nothing.

``sym_rst_n`` reads 2.164 ns better on the views for another reason. Its arc in the view subtracts the tile's
clock latency to its reset synchroniser (1.876 ns), which the top's ``set_max_delay -ignore_clock_latency``
never adds back, and the view was written with an ideal input slew where the top drives the pin with
1.09 ns (0.276 ns more).

The views can be brought to flat timing by replacing their check values with the margins timed in the
same session with the derates on, by writing them with the top's input transitions, and by leaving the
reset input's arc without the clock latency. This was the state of the views when this run was made;
flow/model_checks.tcl now times every check value again on the routed database in that way, as a table
over the input's slew, and on the rebuilt layout of runs/make_signoff.rst every ADC hop and top-to-tile
comparison in functional mode reads within 0.05 ns of flat timing. Flat hold meets on every hop
(+0.637 ns at the fast corner at worst), so the optimism hides no miss in this layout, but a top that is
built on the views alone can take up to 0.22 ns of setup and 0.13 ns of hold that the tile does not have.
Fast and typical corners, shift mode, the other input buses and the scan hops were not traced.

Extra rule decks
~~~~~~~~~~~~~~~~

The kit's extra rule decks on the same layout, with the main decks again (``make signoff-top-extra-drc``,
started at 01:26)::

    signoff run signoff/tcd_top_extra.toml --only drc -j 4 --out build/signoff/tcd_top_extra

The main decks and extra decks 1, 2, 3 and 5 ended without a marker (extra decks by 02:55, the main decks by
03:08). Decks 0 (181 rules) and 4 (the latch-up rules LU.c and LU.c1), each on one thread, were still running
at 05:50, after 4 hours 9 minutes, when the work landed, and the end of the session stops them. The run has
not reported, and the two decks stay open.

On the 40.32 um layout (the fourth run's) the same run started at 00:24. The main decks and extra decks 1,
2, 3 and 5 ended without a marker, and decks 0 and 4 were stopped at 02:30 after 114 minutes, to make room
for the fifth run after its first start was killed.

Own scripts on the final databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run on the final databases of both levels of the fifth run (``TILE_STAGE=final TOP_STAGE=final
TILE_VIEW_DIR=build/tcd_tile/final``):

================== ===========================================================================
script             result
================== ===========================================================================
clock-flat         PASS: slow insertion 3.989 ns, skew 0.391 ns over 23,854 registers; fast 1.663
                   and 0.155 ns; ADC hops capture minus launch -0.068 to +0.063 ns (slow)
check-hold-area    FAIL on utilization: tile 68.20%, top 33.66%; hold buffers pass (tile 0.26%,
                   top 1.71%)
check-top          FAIL on utilization (0.300 at placement); channels 24.96 um pass, 9 chains
pin-order          PASS: tcd_top 232 west and 128 east pins, tcd_tile 136 and 136
check-pins         PASS: 128 ADC and 8 scan bits at identical offsets
flat-timing        FAIL, 29 items: flat setup -1.259 ns inside the tiles (slow, func); flat hold
                   +0.031 ns (fast); views up to 0.224 ns optimistic on ADC hop setup and 2.164 ns
                   on sym_rst_n
scan-sim-top       PASS: 8 sym_clk chains of 2,976 to 2,977 and the apb_clk chain of 1,934
strict-antenna     PASS: no marker in 31 rules (63 minutes at 2 threads); it passed on the
                   fourth run's layout too (81 minutes)
================== ===========================================================================

Fourth whole run
----------------

The whole sign-off of the top on the same layout as the third run (frozen RTL of commit 4b5cf86, the
routed tile's final views, the top's final database of the flow of commit 7bd4bb5), with the configuration
of commit 8adfe7d, which leaves the kit's extra rule decks out of the whole run as a release run does above
10,000 cells::

    signoff run signoff/tcd_top.toml --record -j 8

Run of 2026-12-22 from 00:24 to 01:15, with the signoff/pending of commit f3360b8. It is the first whole run
of the top that has ended, and its 16 figures are in runs/signoff.csv.

=========== ======= ==============================================================================
check       result  figure
=========== ======= ==============================================================================
lock        PASS    2 of 2
design      PASS    14 of 14
size        PASS    2 of 2 (cells inside the tiles not counted)
structure   PASS    7 of 7
crossings   PASS    12 of 12
placement   PASS    3 of 3
bench       PASS    15 of 15
grid        PASS    7 of 7
antenna     PASS    1 of 1
parasitics  PASS    3 of 3
electrical  PASS    19 of 19
slack       PASS    36 of 36 (setup +0.441 ns, hold +0.041 ns)
corners     PASS    12 of 12
coverage    PASS    4 of 4
macros      PASS    11 of 11
gatesim     PASS    22 of 22
equiv       OPEN    5 of 6: the 8 tile scan inputs, under the 'tool:' row
constrained PASS    19 of 19
clocks      PASS    16 of 16
exceptions  PASS    3 of 3
sdc         PASS    21 of 21
power       PASS    4 of 4 (73.39 mW on the workload, typical corner)
routing     PASS    6 of 6
rtl         OPEN    4 of 6: those 8 inputs, and 159 of 6,694 registers' next states undecided
ir          PASS    2 of 2
mutants     PASS    2 of 2 (28 of 30 caught, control 20 of 20)
lvs         PASS    11 of 11 (the tile and the SRAM as black boxes)
drc         PASS    3 of 3, 590 rules of the main decks, 0 markers (extra rules not run, density
                    not checked)
levels      OPEN    0 of 1: the tile's sign-off does not pass
goals       PASS    4 of 4
record      N/A     16 figures written to runs/signoff.csv
=========== ======= ==============================================================================

The verdict line::

    SIGNOFF OPEN tcd_top (not signed off): 27 passed; open: equiv, rtl, levels; not applicable: frozen,
    rebuilt, faults, record

Three items stay open, each under its row of signoff/pending. The levels check read the tile's verdict from
the report of its drc and lvs run on the streamed-again GDS (``build/signoff/tcd_tile_decks/report.json
says PARTIAL``); the tile's whole run is OPEN on its size and slack, so the item would stay open on either
report. The run notes that the kit's density rules were not checked: the block carries no metal fill. The
kit's extra rule decks on this layout run on their own (``make signoff-top-extra-drc``, below).

Third whole run
---------------

The whole sign-off of the top on the frozen RTL (commit 4b5cf86), the routed tile's final views and the
top's final database after the eco stage and the final stage's hold repair with its 0.06 ns margin
(runs/top_route.rst; flow of commit 7bd4bb5, whose successor 683625f changes a comment only)::

    signoff run signoff/tcd_top.toml --record -j 8

Run of 2026-12-21 from 20:43, with the signoff/pending of that layout (the rows of electrical, clocks and
drc taken out). The top's decks take the tile as a black box on the tile's own passing drc and lvs run.

=========== ======= ==============================================================================
check       result  figure
=========== ======= ==============================================================================
lock        PASS    2 of 2
design      PASS    14 of 14
size        PASS    2 of 2 (cells inside the tiles not counted)
structure   PASS    7 of 7
crossings   PASS    12 of 12
placement   PASS    3 of 3
antenna     PASS    1 of 1 (the tiles' inputs are not checked, for want of ANTENNAGATEAREA)
bench       PASS    15 of 15
grid        PASS    7 of 7
parasitics  PASS    3 of 3
electrical  PASS    19 of 19 (was 9 of 19 before the eco stage)
slack       PASS    36 of 36
corners     PASS    12 of 12
coverage    PASS    4 of 4
constrained PASS    19 of 19
clocks      PASS    16 of 16 (port skew failed at 0.872 ns before the eco stage)
exceptions  PASS    3 of 3
gatesim     PASS    22 of 22
sdc         PASS    21 of 21
macros      PASS    11 of 11
power       PASS    4 of 4 (the tile's power only as far as its Liberty states it)
equiv       OPEN    5 of 6: the 8 tile scan inputs, under the 'tool:' row
routing     PASS    6 of 6
ir          PASS    2 of 2
rtl         OPEN    4 of 6: those 8 inputs, and 159 of 6,694 registers' next states undecided
mutants     PASS    2 of 2 (survivors 1 and 4 of all; control mutants all caught)
lvs         PASS    11 of 11 (the tile and the SRAM as black boxes)
drc         --      not reported: extra decks 0 and 4 still running after 161 minutes;
                    the main decks (front end, back end, wells) and extra decks 1, 2, 3 and 5 had
                    no marker, extra deck 5's M3.d markers of the second run among them
levels      --      not reported
record      --      not reported
=========== ======= ==============================================================================

When this record was written (23:40), drc, levels and record had not reported, and the run had written
no figures to runs/signoff.csv. Every check that reported passed, but rtl and equiv, which stay open under
their rows. The extra decks 0 (181 rules) and 4 (the latch-up rules LU.c and LU.c1) have not yet ended in
any run of the top. The session's end stopped the run before they ended, so it recorded nothing.

Own scripts on the third run's final databases
----------------------------------------------

Run on the final databases of both levels of the third run (``TILE_STAGE=final TOP_STAGE=final
TILE_VIEW_DIR=build/tcd_tile/final``):

================== ===========================================================================
script             result
================== ===========================================================================
clock-flat         passes: slow insertion 4.246 ns (4.6 ns) and skew 0.381 ns (0.6 ns) over 23,854
                   registers of both levels; fast 1.757 ns and 0.146 ns; ADC hops between
                   neighbouring tiles -0.073 to +0.052 ns slow, -0.028 to +0.013 ns fast (0.15 ns)
check-hold-area    hold buffers pass (tile 0.26%, top 1.61%); utilization fails at both levels:
                   tile 68.20% (50% to 62%), top 32.76% (48% to 60%)
pin-order          passes; tcd_top 232 west and 128 east pins, tcd_tile 136 and 136
check-pins         passes: 128 ADC and 8 scan bits at identical offsets
flat-timing        fails 29 items: flat setup -1.259 ns (slow, func), the tiles' own loop, with every
                   top path met; flat hold met (+0.049 ns fast, +0.234 ns slow); the tile's views
                   read ADC hop setup up to 0.228 ns and hold up to 0.136 ns more optimistic than flat
                   timing, and sym_rst_n setup up to 2.152 ns
scan-sim-top       passes: 8 sym_clk chains of 2,976 to 2,977 through the four tiles, the apb_clk
                   chain of 1,934 (3,721 shift cycles), on netlists written from the final
                   databases
================== ===========================================================================

Runs on the way to the third
----------------------------

Three more whole runs (``--record -j 8``) were started on 2026-12-21 and stopped before they recorded, each
once a newer layout made it moot:

- On the final database of the second run (flow of commit d3e795e), started first so that DRC's extra
  decks could end: stopped after 77 minutes, when the eco stage's first layout was ready. It had the
  second run's results up to lvs (electrical, equiv and rtl open, clocks open under its new row, lvs
  PASS in 1,753 s); of DRC's decks the back end and extra decks 1 and 2 had ended without a marker, and
  extra decks 0 and 4 were still running after 62 minutes.
- On the eco stage's first layout (flow of commit 8f78ac3): electrical 19 of 19 and clocks 16 of 16
  passed with their rows taken out, but slack failed: hold -0.025 ns at the fast corner from
  ``eq2_data[30]`` into port 2's deskew registers, 5 of 14,730 endpoints. Stopped after 50 minutes, when
  the second round of the eco stage's clock balance was ready. A run of only clocks and electrical on
  the same layout (``--out build/signoff/tcd_top_quick``) passed both.
- On the eco stage's second layout (commit c020a38): slack failed again, by 0.003 ns at one endpoint
  (``eq2_data[5]``): sign-off's capture clock at the deskew register arrived 0.031 ns later than in the
  final stage's session (1.785 against 1.754 ns, fast corner), while the registers that the two took as
  the inputs' reference arrived at nearly the same time (1.618 and 1.620 ns). The final stage's hold
  repair now keeps a margin of 0.06 ns. The run was stopped after 45 minutes (lvs had passed, no DRC
  deck had ended), once the third whole run had passed slack on the layout with that margin.

Second whole run
----------------

The whole sign-off of the top on the frozen RTL (commit 4b5cf86), the routed tile's final views and the
top's final database of the third floorplan (runs/top_route.rst: global route without overflow, detailed
route to 0 markers, antenna repair, hold-only ECO; flow of commit 1e1612a)::

    signoff run signoff/tcd_top.toml --out build/signoff/tcd_top --record -j 8

Run of 2026-12-21, with signoff/pending of commit 1e1612a. The tile's GDS had been streamed again after the
tile's whole run, so its drc and lvs were run once more on that file
(``signoff run signoff/tcd_tile.toml --only drc,lvs --out build/signoff/tcd_tile_decks``: both pass, drc
in 3,038 s and lvs in 934 s), and the top's decks take the tile as a black box on that run.

=========== ======= ==============================================================================
check       result  figure
=========== ======= ==============================================================================
lock        PASS    2 of 2
design      PASS    14 of 14
size        PASS    2 of 2 (cells inside the tiles not counted)
structure   PASS    7 of 7
crossings   PASS    12 of 12
antenna     PASS    1 of 1 (the tiles' inputs are not checked, for want of ANTENNAGATEAREA)
parasitics  PASS    3 of 3
placement   PASS    3 of 3
electrical  OPEN    9 of 19: slew up to 8.757 ns at ``antenna_tile_978/A`` (limit 2.507 ns) on the
                    sym_clk reset, 11 pins at the slow corner and 8 at the typical; SRAM read outputs up
                    to 76.18 fF (limit 64 fF), 8 pins; fanout up to 17 (limit 8)
slack       PASS    36 of 36
corners     PASS    12 of 12
grid        PASS    7 of 7
bench       PASS    15 of 15
exceptions  PASS    3 of 3
macros      PASS    11 of 11
constrained PASS    19 of 19
clocks      FAIL    15 of 16: port skew 0.872 ns (limit 0.5 ns), func, slow, sym_clk:
                    ``pcs1_valid`` clocked at 3.812 ns against a mean of 4.684 ns, 53 of 448 port
                    registers over; this run had no pending row for it
sdc         PASS    21 of 21
coverage    PASS    4 of 4
routing     PASS    6 of 6
gatesim     PASS    22 of 22
power       PASS    4 of 4 (the tile's power only as far as its Liberty states it)
equiv       OPEN    5 of 6: the same 8 tile scan inputs as in the first run, under the 'tool:' row
rtl         OPEN    4 of 6: those 8 inputs, and 159 of 6,694 registers' next states undecided
ir          PASS    2 of 2
mutants     PASS    2 of 2 (survivors 1 and 4 of all; control mutants all caught)
lvs         PASS    11 of 11 (the tile and the SRAM as black boxes)
drc         --      not reported: stopped after 88 minutes with extra decks 0, 3 and 4 still running;
                    of the decks that had ended, the main decks (front, back, wells) and extra decks
                    1 and 2 had no marker, and extra deck 5 had 20 markers of M3.d (Metal3 area
                    under 0.144 um2), five in each tile at the same tile coordinates, 3.2 um inside its
                    west edge, with the tile as a black box
levels      --      not reported
record      --      not reported
=========== ======= ==============================================================================

The run was stopped at 17:56, 105 minutes in, so that the session's work could land; drc, levels and
record had not reported, and the run wrote no figures to runs/signoff.csv. The clocks check failed with no
pending row, and signoff/pending now lists it (``tcd_top:clocks``), as it does the M3.d markers
(``tcd_top:drc``), for the next whole run. ``tcd_top:levels`` stays open while the tile's own sign-off is
not a pass. The top is not signed off.

Own scripts on the final databases
----------------------------------

Run on the final databases of both levels of the second run (``TILE_STAGE=final TOP_STAGE=final``):

================== ===========================================================================
script             result
================== ===========================================================================
check-hold-area    hold buffers pass (tile 0.26%, top 1.74%); utilization fails at both levels:
                   tile 68.20% (50% to 62%), top 32.83% (48% to 60%)
pin-order          passes; tcd_top 232 west and 128 east pins, tcd_tile 136 and 136
check-pins         passes: 128 ADC and 8 scan bits at identical offsets
clock-flat         fails: slow insertion 4.886 ns (4.6 ns) and skew 1.074 ns (0.6 ns), the earliest
                   the south band's capture registers of port 3 (3.812 ns); ADC hops between
                   neighbouring tiles within 0.06 ns
flat-timing        fails 29 items: flat setup -1.259 ns (slow, func), the tiles' own loop, with every
                   top path met; flat hold met (+0.002 ns fast, +0.064 ns slow); the tile's views
                   read ADC hop setup up to 0.228 ns and hold up to 0.136 ns more optimistic than flat
                   timing, and sym_rst_n setup up to 2.152 ns
scan-sim-top       passes: 8 sym_clk chains of 2,976 to 2,977 through the four tiles, the apb_clk
                   chain of 1,934 (3,721 shift cycles)
================== ===========================================================================

First whole run
---------------

The whole sign-off of the top, on the frozen RTL (commit 4b5cf86), the routed tile's final views and the top's
final database of runs/top_route.rst: five detailed-routing passes that left 988 markers, no ECO, no hold or
antenna repair after the route (flow of commit 54ff63e)::

    signoff run signoff/tcd_top.toml --out build/signoff/tcd_top --record -j 8

Run of 2026-12-21, with signoff/pending of commit 54ff63e. Its result, check by check, as far as it had got
when this record was written:

=========== ======= ==============================================================================
check       result  figure
=========== ======= ==============================================================================
lock        PASS    2 of 2
design      PASS    14 of 14
size        PASS    2 of 2 (cells inside the tiles not counted)
structure   PASS    7 of 7
crossings   PASS    12 of 12
antenna     FAIL    155 nets break an antenna rule (no antenna repair since the global route, which
                    had overflow); the tiles' inputs are not checked, for want of ANTENNAGATEAREA
grid        PASS    7 of 7
placement   PASS    3 of 3
bench       PASS    15 of 15
parasitics  PASS    3 of 3
electrical  FAIL    7 of 19: slew up to 9.98 ns at the antenna diodes beside the tiles
                    (``antenna_tile_995/A``, limit 2.507 ns) and load up to 804.5 fF at placement
                    buffers (``place15543/X``, limit 600 fF), with no repair after the route
slack       OPEN    27 of 36: setup -1.468 ns (func, slow) from ``g_port[1].u_config.live_delay[10]``
                    to the MSE accumulator ``g_port[1].u_mse.g_pair[3].partial_q[10]``, 52 of 14,781
                    endpoints; output setup -1.634 ns, ``apb_paddr[3]`` to ``apb_prdata[12]``, 30 of
                    214; hold -0.155 ns at the fast corner (MSE level to magnitude of port 1), 59
                    endpoints, and -0.143 ns at the slow corner from ``eq3_data[24]``
corners     PASS    12 of 12
macros      PASS    11 of 11
clocks      PASS    16 of 16
constrained PASS    19 of 19
exceptions  PASS    3 of 3
sdc         PASS    21 of 21
gatesim     PASS    22 of 22
power       PASS    4 of 4
coverage    PASS    4 of 4
equiv       FAIL    5 of 6: 8 of 2,080 macro inputs differ from the synthesized netlist, the scan
                    inputs of ``u_tile0``, which the stitched chains now drive through lock-up latches
routing     OPEN    4 of 13: 950 shorts on Metal5, 11 on Metal2, 7 on Metal4 and 2 on Metal3, and 17
                    spacing markers, nearly all over tiles 1 and 2 or at the channel beside tile 2
rtl         FAIL    4 of 6: the same 8 tile scan inputs, and 159 of 6,694 registers whose next state
                    the proof left undecided (MSE partial sums of port 0 and others)
ir          FAIL    1 of 2: static drop 3.32% on VDD (limit 1.5%), 39.8 mV at (4,425.84, 207.39) um,
                    in the south band beside tile 3
mutants     PASS    2 of 2 (survivors 1 and 4 of all; control mutants all caught)
lvs         OPEN    10 of 12: 14 shorts between supply or signal nets at the channel beside tile 2
                    (under the pending row); and the tile is taken as unproven inside, since the
                    tile's own sign-off is not a pass
=========== ======= ==============================================================================

The pending rows for slack, routing and lvs hold the route's figures, so those show as open; antenna,
electrical, equiv, rtl and ir had no row and fail, and signoff/pending now lists each of them with its
figure. DRC (the KLayout decks on the 230 MB GDS), levels and record had not reported after an hour, when the run
was stopped; none of DRC's decks had finished, and the run wrote no figures to runs/signoff.csv. The top is
not signed off.

Own scripts on the first final databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run on the final databases of both levels of the first run (``TILE_STAGE=final TOP_STAGE=final``):

================== ===========================================================================
script             result
================== ===========================================================================
check-hold-area    hold buffers pass (tile 0.26%, top 1.35%); utilization fails at both levels:
                   tile 68.20% (50% to 62%), top 40.37% (48% to 60%)
pin-order          passes; tcd_top 232 west and 128 east pins, tcd_tile 136 and 136
clock-flat         fails: slow insertion 5.242 ns (4.6 ns) and skew 1.606 ns (0.6 ns), fast skew
                   0.670 ns, at the top's MSE registers; ADC hops between neighbouring tiles
                   -0.059 to +0.057 ns (0.15 ns)
flat-timing        fails 32 items: flat setup -1.634 ns (slow), hold -0.180 ns (fast); the tile's
                   views read hop setup up to 0.234 ns more optimistic than flat timing
scan-sim-top       passes: 8 sym_clk chains of 2,976 to 2,977 through the four tiles, the apb_clk
                   chain of 1,934
================== ===========================================================================

The tile scan inputs in ``equiv`` and ``rtl``: the stitching connects each top chain's last register to a
tile's ``scan_in`` through a lock-up latch, so the tile's input no longer equals the synthesized one. The
checks compare with ``scan_en`` and ``scan_mode`` at 0, where the tile does not read ``scan_in``, but they see
the tile as a box and compare its inputs. The scan shift simulation of the final netlists (``make
scan-sim-top GATESIM_STAGE=final``) shifts every chain through the four tiles and stands in for these eight
inputs; the row ``tcd_top:equiv`` names it.
