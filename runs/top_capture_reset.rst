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

Not run yet
-----------

The top's eco and final stages, its views and GDS, the whole sign-off of both levels and the own scripts
on the final databases.
