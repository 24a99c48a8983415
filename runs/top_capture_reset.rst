Release 1.2: capture SRAM pins on sym_clk edges only, and apb_clk measured
============================================================================

Cause
-----

In release 1.1 the capture unit's ``ram_write``, ``ram_read`` and ``ram_address`` were cleared by the
sequencing block's asynchronous reset and drove the SRAM's A_MEN, A_WEN, A_REN and A_ADDR directly. The
macro samples those pins only at A_CLK, so a ``sym_rst_n`` assertion changed them at whatever phase it
fell, where no timing check relates the clear to A_CLK. In the kit's slow-corner Liberty view of
RM_IHPSG13_1P_256x48_c2_bm_bist a falling A_ADDR needs about 0.3 ns more hold than a falling A_MEN or
A_WEN (0.70 ns against 0.38 ns at the smallest slews). A clear 0.5 ns after the edge that writes word 200
meets the enables' hold and breaks the address's, so sample 200 could be written at address 0 or at a
partly cleared address, over a word that the capture had already written. The same holds in all four
ports, which share the module.

Fix
---

The registers on the SRAM's pins (``ram_write``, ``ram_read``, ``ram_address`` and the sample register
``ram_wdata``) and the read register's enable ``read_q`` have no asynchronous reset (commit 518d6fb). A
reset stops a capture or a read through ``sampling`` and ``accept_read``, which are 0 throughout a reset,
and reaches the pins at the next rising edge only. The address is loaded at every start and every read,
and the sample register now loads in every cycle, so the write that may still go ahead at that edge
stores the right sample at the right address. ``tcd_capture_ram`` lost its reset port.

The tile does not change. The SRAMs' other inputs are A_CLK and constants.

Checks
------

=============================== ==================================================================
check                           result
=============================== ==================================================================
tests/test_capture_reset.py     new bench tb/tcd_capture_reset_tb.sv: six captures with
                                ``sym_rst_n`` asserted 0.1, 0.5, 1.1, 4.0, 7.5 and 7.9 ns after the
                                edge that writes a chosen word, on the kit's SRAM model with the
                                slow-corner setup and hold windows of its pins. Mended RTL: 6 of 6
                                runs pass. Pre-mend copy (tests/cases/capture_premend): 6 of 6 runs
                                fail, for example ``A_ADDR moved to 000000000000 0.10 ns after a
                                sym_clk edge`` and words 0, 8, 64, 72, 128, 136, 192 and 200
                                unknown. Two further broken copies are reported.
tests/test_macro_pins.py        no synchronous pin of the four SRAMs has a register with an
                                asynchronous reset in its fan-in; the pre-mend RTL shows A_MEN,
                                A_WEN, A_REN and A_ADDR of all four, and a write enable put back on
                                the reset is seen to fail
top bench, coverage, mutants    ``signoff run signoff/tcd_top.toml --only
                                lock,design,bench,coverage,mutants`` on commit 518d6fb: bench 15 of
                                15, coverage 4 of 4, mutants 2 of 2 (28 of 30, two survivors below)
tests/test_capture_busy.py      the BUSY invariant still proves
=============================== ==================================================================

The two mutant survivors are ``u_ram3.read_q`` stuck at 1 and an inversion in ``tcd_apb_regs`` at the
MSE acknowledge. With ``read_q`` stuck at 1 the read register follows the SRAM's output in every cycle.
No access to the SRAM can come between a read and the APB side taking its word, because the APB side
launches no start while the read's handshake is under way, so the ports do not show it.

Other registers sampled at an edge
----------------------------------

A Yosys pass over the flattened top (the tile as a black box) listed every register without an
asynchronous reset whose input cone holds a register that ``sym_rst_n`` or ``apb_rst_n`` clears. After
the fix no SRAM pin is among them. The rest hold no state that a reset must keep:

=========================================== =========================================================
registers (each port)                       why a clear between edges does no harm
=========================================== =========================================================
``u_capture.ram_address``, ``ram_read``,    their inputs move only while a start or read is
``ram_write``                               being accepted, when no write can follow, or when a
                                            capture ends, when the address and data are settled
``u_capture.hold_address``                  apb_clk holding register of the read address; at worst
                                            a read of another word, which changes no word
``u_capture.start_error``, ``read_error``   refusal bits of a handshake that the reset cancels
``u_config.hold_*``                         loaded only by an accepted COMMIT write; the request that
                                            reads them is cleared by the same reset
``u_mse.g_pair[k].*`` data path             window sums that a sym_clk reset restarts
``u_regs.port_data_q``, ``wait_data``       APB read data, loaded again for each access
=========================================== =========================================================

Layout
------

The top is laid out again from synthesis, with the tile's views of release 1.1 rebuilt from the same
commit. ``make`` on commit 7125a6b, build started at 17:36 on 2026-12-24:

================== ===== ========================================================================
stage              ended result (the stage's summary, slow setup and fast hold)
================== ===== ========================================================================
top synthesis      17:42 33,366 cells (33,554 at release 1.1)
top placement      18:11 setup +0.609 ns, 43,416 cells
top clock tree     18:13 setup +0.241 ns, hold -0.393 ns; apb_clk groups 3.45 to 3.49 ns (slow)
top repair         18:14 setup +0.249 ns, hold +0.018 ns, 45,673 cells
top global route   18:27 setup +0.042 ns, hold +0.023 ns, 45,855 cells, no overflow
top detailed route 18:45 0 markers; setup -0.331 ns (TNS -0.634 ns, MSE partial sums), hold -0.042 ns,
                         extracted (release 1.1: -0.809 ns and -0.066 ns)
================== ===== ========================================================================

A second build of the same RTL and flow, ``make -k -j3 signoff handoff SIGNOFF_ARGS=--record`` in an
empty ``build/`` on another machine, started at 19:47 on 2026-12-24 (commit a30f8ad, whose changes from
7125a6b are documents only). It gave the same figures at every top stage above: placement +0.609 ns and
43,416 cells, clock tree +0.241 and -0.393 ns, repair +0.249 and +0.018 ns, global route +0.042 and +0.023
ns with 45,855 cells, detailed route -0.331 ns (TNS -0.634 ns) and -0.042 ns. Its tile, on release 1.1's
RTL and flow, repeated release 1.1's route stage: setup -1.063 ns (TNS -560.159 ns), hold -0.015 ns,
83,082 cells, ended at 22:35. The tile's final stage started at 22:35.

apb_clk
-------

``make clock-flat TOP_STAGE=route TILE_STAGE=antenna`` on this build's routed top (before its eco and
final stages; the tile at its antenna stage on estimated wires)::

    PASS slow apb_clk insertion: 3.633 ns at u_regs.shadow_taps[386]$_DFFE_PN0P_, limit 4.6 ns
    PASS slow apb_clk skew: 0.435 ns over 1935 registers, 3.197 ns at u_regs.shadow_mse_shift[15]$_DFFE_PN1P_, limit 0.6 ns
    PASS fast apb_clk insertion: 1.576 ns at u_regs.shadow_taps[386]$_DFFE_PN0P_, limit 4.6 ns
    PASS fast apb_clk skew: 0.227 ns over 1935 registers, 1.349 ns at u_regs.shadow_mse_shift[15]$_DFFE_PN1P_, limit 0.6 ns

The same run failed ``sym_clk`` skew at the slow corner (0.941 ns). The eco stage balances the clock
groups again on the extracted wires (flow/tcd_top/eco.tcl); release 1.1's final top read 0.447 ns.

In the second build, ``make clock-flat TOP_STAGE=route TILE_STAGE=route`` (the tile's routed and
extracted database) gave the same four apb_clk lines, and again ``FAIL slow sym_clk skew: 0.941 ns over
23110 registers, 3.139 ns at pcs2_data[1]$_DFF_PN0_`` with sym_clk insertion 4.081 ns (slow) and 1.717 ns
(fast) and skew 0.335 ns (fast). The apb_clk figures depend on the top alone.

Third build, eco and final stages and sign-off
----------------------------------------------

A third build, ``make -k -j3 signoff handoff SIGNOFF_ARGS=--record`` in an empty ``build/`` on another
machine, started at 00:22 on 2026-12-25 on commit 492a49c, whose changes from 7125a6b are documents only.
Every stage through detailed route gave the figures above again, at both levels, and the tile's final
stage gave release 1.1's: setup -0.781 ns (TNS -229.681 ns), hold +0.034 ns, 83,087 cells, 10 router
markers at the end of its bounded route. The top's later stages (each stage's summary):

================== ===== ========================================================================
stage              ended result
================== ===== ========================================================================
tile final         02:46 setup -0.781 ns, hold +0.034 ns, 83,087 cells
top eco            03:06 setup -0.331 ns (TNS -0.634 ns), hold -0.028 ns, 45,897 cells, 0 markers
top final          03:16 setup +0.222 ns, hold +0.060 ns, 45,926 cells, 0 markers
================== ===== ========================================================================

Whole runs (``signoff run ... --record``, from the make's log and each run's report):

- ``tcd_tile``: SIGNOFF OPEN, 25 checks passed; open: slack (-0.78102 ns), routing and DRC (the same two
  Metal2 spacings as release 1.1). Every figure equals release 1.1's, and runs/signoff.csv is unchanged
  for the tile.
- ``tcd_top``: SIGNOFF FAIL, 26 checks passed; failed: ``clocks`` and ``lvs``; open: ``drc`` and
  ``levels``. Setup +0.221533 ns at the slow corner and hold +0.063211 ns, 0 router markers, IR drop
  0.484% (5.81 mV), 379.96 mW, die 8.148 mm2, bench 15 of 15, coverage 100% of lines and branches,
  mutants 28 of 30 and 20 of 20 control. ``lvs`` passes 11 of 12 items and reports an error on the tile as a
  black box, because the tile's run has not passed; ``drc`` reads the tile's two Metal2 spacings in each
  of the four tiles (8 of M2.b), the top's own layout having none; ``levels`` reads the tile's OPEN.
- ``clocks`` fails on sym_clk's port skew: 0.85334 ns at the slow corner and 0.5895 ns at the typical
  corner against 0.5 ns, ``pcs0_data[5]$_DFF_PN0_/CLK at 4.662, mean 3.809; 13 of 440 port registers
  over``.

Own scripts on the final databases: ``strict-antenna`` passes (no marker in 31 rules; release 1.1's one
cell at 200.1 is gone with the new layout), ``check-hold-area`` passes at both levels, ``check-pins``,
``pin-order``, ``gatesim`` (scan flush: tile 4,582 registers on 8 chains, top 25,000 on 9 chains) and
``handoff`` (26 views) pass. ``flat-timing`` misses only the tile's loop (-0.781 ns, TNS -918.427 ns at
the slow corner; every top path met, flat hold +0.256 ns slow and +0.060 ns fast). ``clock-flat``::

    FAIL slow sym_clk insertion: 4.662 ns at pcs0_data[5]$_DFF_PN0_, limit 4.6 ns
    FAIL slow sym_clk skew: 1.016 ns over 23110 registers, 3.647 ns at u_ram1.rdata[33]$_DFFE_PP_, limit 0.6 ns
    PASS slow apb_clk insertion: 3.621 ns at u_regs.shadow_taps[386]$_DFFE_PN0P_, limit 4.6 ns
    PASS slow apb_clk skew: 0.424 ns over 1935 registers, 3.197 ns at u_regs.shadow_mse_shift[15]$_DFFE_PN1P_, limit 0.6 ns
    PASS fast sym_clk insertion: 1.924 ns at pcs0_data[5]$_DFF_PN0_, limit 4.6 ns
    PASS fast sym_clk skew: 0.409 ns over 23110 registers, 1.515 ns at u_ram1.rdata[33]$_DFFE_PP_, limit 0.6 ns
    PASS fast apb_clk insertion: 1.570 ns at u_regs.shadow_taps[386]$_DFFE_PN0P_, limit 4.6 ns
    PASS fast apb_clk skew: 0.220 ns over 1935 registers, 1.349 ns at u_regs.shadow_mse_shift[15]$_DFFE_PN1P_, limit 0.6 ns

apb_clk meets 4.6 ns and 0.6 ns on the final top at both corners.

The sym_clk miss
----------------

The eco stage balances the clock groups on the extracted wires (flow/tcd_top/eco.tcl). At the routed top
the four south-band groups arrived at 3.17 to 3.26 ns and the latest groups without delay buffers, the
tiles', at 3.86 ns, so its second round put five delay buffers (``sg13g2_buf_4``) in front of each south
group's root and predicted 3.77 to 3.86 ns for them. Extracted after the stage, ``clock_south0`` arrived
at 4.653 ns and the other south groups at 3.80 to 3.99 ns. Under tile 0 the south band is one row
(``ROW_0_pcs0`` at 7.56 um), full near the root at 779.04 um, and the stage places a new buffer on its
root and leaves it to the legaliser, which moved clock_south0's five to 375.84, 400.80, 404.64, 430.08 and
1,178.88 um along that row. The chain runs back and forth over about 2.2 mm of wire, and two of its buffers drive
0.18 and 0.19 pF at about 0.3 ns of slew. ``pcs0_data[5]``, the latest of the 13 port registers over the
limit, is below that group; the other 12 were not traced.

A first search for the free place nearest to each root before legalisation (commit fbe2562) was run on
a copy of this build's route stage. It took its gaps by row height rather than row by row, so it gave
places 3.78 to 11.34 um above the root, where no row lies under the tile; the legaliser moved the buffers
to the same places as before, and clock_south0 arrived at 4.448 ns.

The eco stage mended
--------------------

Commit 270511b takes the gaps row by row, each ending at its row's end, with every placed cell, macro,
tile and hard blockage counted and the south band's soft blockage, which the legaliser places through, not
counted. The first new buffer of a group goes to the free place nearest to the driver of the root's net
and each next one to the free place nearest to the one before, so the chain stays in one place. On a copy
of the route stage the legaliser then moved none of them, and clock_south0's five buffers sit at 366.72
to 430.08 um in ROW_0_pcs0, with about 0.64 mm of chain wire against 2.2 mm.

The top's eco and later stages, its whole sign-off and the own scripts were run again on commit 270511b,
in a clone whose ``build/`` is a copy of the build above (the tile's final stage and views, and the top
through detailed route, unchanged). The eco stage ended at 04:29 on 2026-12-25 (setup -0.331 ns, hold
-0.028 ns, 45,897 cells, 42 cells more and 60 nets routed again, 0 markers) and the final stage at 04:39
(setup +0.222 ns, hold +0.063 ns, 45,925 cells, 0 markers). The groups' mean sym_clk arrivals, extracted
after the eco stage, lie between 3.770 and 3.975 ns at the slow corner (clock_south0 3.975 ns, against
4.653 ns before). ``clock-flat`` on the final databases::

    PASS slow sym_clk insertion: 4.114 ns at g_port[1].u_capture.ram_wdata[43]$_DFF_P_, limit 4.6 ns
    PASS slow sym_clk skew: 0.468 ns over 23110 registers, 3.647 ns at u_ram1.rdata[33]$_DFFE_PP_, limit 0.6 ns
    PASS slow apb_clk insertion: 3.621 ns at u_regs.shadow_taps[386]$_DFFE_PN0P_, limit 4.6 ns
    PASS slow apb_clk skew: 0.424 ns over 1935 registers, 3.197 ns at u_regs.shadow_mse_shift[15]$_DFFE_PN1P_, limit 0.6 ns
    PASS fast sym_clk insertion: 1.793 ns at g_port[1].u_capture.ram_wdata[43]$_DFF_P_, limit 4.6 ns
    PASS fast sym_clk skew: 0.277 ns over 23110 registers, 1.515 ns at u_ram1.rdata[33]$_DFFE_PP_, limit 0.6 ns
    PASS fast apb_clk insertion: 1.570 ns at u_regs.shadow_taps[386]$_DFFE_PN0P_, limit 4.6 ns
    PASS fast apb_clk skew: 0.220 ns over 1935 registers, 1.349 ns at u_regs.shadow_mse_shift[15]$_DFFE_PN1P_, limit 0.6 ns

Both clocks meet 4.6 ns and 0.6 ns at both corners.

The top's whole run on this database (``signoff run signoff/tcd_top.toml -j 8 --record``, started
05:07, after the pending rows for the top's clocks and clock-flat were removed, since a run with them
failed ``clocks`` only on the stale row): SIGNOFF FAIL, 26 checks passed; failed: ``lvs`` (11 of 12 items,
the error on the tile as a black box); open: ``drc`` (the tile's 8 of M2.b inside the four tiles) and
``levels`` (the tile's OPEN). ``clocks`` passes 16 of 16 (sym_clk port skew 0.283 ns), ``slack`` 36 of
36 (setup +0.221533 ns, hold +0.063211 ns), ``routing`` 6 of 6 (0 markers), ``ir`` 0.484% (5.81 mV),
power 379.90 mW, bench 15 of 15, coverage 4 of 4 and mutants 2 of 2. ``lock`` was not applicable in that
clone, whose place lies outside where the check finds its reference; the same limits files passed
``lock`` in this build's own runs of both levels. The own scripts (``make -k -j2 signoff-scripts
handoff``): ``clock-flat`` above, ``strict-antenna`` (no marker in 31 rules), ``check-hold-area``,
``check-pins``, ``pin-order``, ``gatesim`` (scan flush, 25,000 registers on the top's chains) and
``handoff`` (26 views of commit 270511b) pass; ``flat-timing`` misses only the tile's loop (-0.781 ns,
TNS -918.427 ns; flat hold +0.256 ns slow and +0.060 ns fast).

The kit's extra rule decks were started on this top beside its whole run and stopped after 7 minutes,
when their three largest decks held 26 GB and the machine had no memory left, and again at two decks in
parallel when the eco stage above was tried; they were not run to their end.

The kit's extra rule decks
--------------------------

``signoff run signoff/tcd_top_extra.toml --only drc -j 3`` on this top (commit 270511b), started at
06:34 on 2026-12-25, ran beside the tile's marker stage and the runs that followed it
(runs/tile_markers.rst). Extra decks 1 to 5 and the main deck's front-end and well tables ended
with no marker; the main deck's back-end table read the tile's 8 M2.b markers inside the four tiles.
Deck 0 ran on one thread and was ended by the out-of-memory killer about 2 hours 45 minutes after it
started (``klayout exited with -9``), so the run ended SIGNOFF FAIL on ``drc`` and deck 0 was not run to
its end.
