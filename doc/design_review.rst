=============
Design review
=============

Before any design work the plan was reviewed against the requirements alone.
The review worked concrete cases through the plan and recomputed its budgets,
and it kept only faults that it could show with a failing case. The plan was
fixed for each accepted finding. Each row names the testbench run (by its
``+test=`` name) or the timing run that covers the case. The testbench runs
named here pass at both levels on the RTL of release 1.1 (survivor depth 12
and the restructured loop, ``signoff run ... --only bench`` at both levels).
Where a row names a run that is not built or not passing, it says so.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 30 9 32 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The plain select-add-compare loop needs 7.82 ns of slow-corner cells,
       and 7.82 × 1.05 + 0.24 = 8.45 ns misses the 8 ns period before any
       wire.
     - High
     - The loop is budgeted at 6.0 ns of cells. Decision and last symbol are
       registered one-hot with AND-OR mux trees, the sums are carry-save,
       the coset min runs in parallel, and the decision register is
       duplicated.
     - Slow-corner timing of the tile with scan, clock gates, OCV and
       uncertainty. The loop misses: -1.050 ns on release 1.0's routed
       tile, and -1.060 ns at the repaired global route of release 1.1's
       RTL (runs/tile_loop_restructure.rst).
   * - R2
     - At depth 14 the flops and survivor muxes alone exceed the tile area
       that was planned. A fuller count gives about 640,000 um², and the
       planned die width left 115 um for both zones.
     - High
     - The outline is derived from the first synthesis at depth 16. Zones
       are at least 150 um, the shadows moved to the north band, and the
       first estimate is a 1,040 × 1,110 um tile in a 4,550 × 1,510 um die.
     - First synthesis, recorded in ``runs/first_synthesis.rst``. The tile
       and the top are larger than planned, and the outline joined the
       limits at RTL freeze as goals (tile 1.6 mm², top 8.3 mm²).
   * - R3
     - At the fast corner an ADC hop between tiles gives about 0.45 ns of
       data delay against about 0.65 ns needed with the skew between tiles.
       A scan hop gives about 0.3 ns and fails on all 24 hops in shift mode.
     - Medium
     - Delay cells at each tile's ``adc_in`` sized by the hop hold budget,
       and a lock-up latch at the end of each tile chain and of the top's
       segment
     - Flat timing script (``make flat-timing``) at the fast corner in both
       modes, every hop listed, and the hold-buffer area script. On the
       release 1.0 databases every hop meets hold flat (+0.062 ns worst,
       runs/release_1_0.rst).
   * - R4
     - A sample at the tile pins in cycle 100 is echoed in cycle 101, and
       its decision leaves in cycle 100 + L. In the capture SRAM they are
       L - 1 words apart. A testbench written for L fails on correct RTL.
     - Medium
     - The specification and the model state the offset L - 1.
     - capture
   * - R5
     - With toggle handshakes, an APB reset after an odd number of commits
       flips the request, and the sym_clk side loads defaults into all
       ports in mid-traffic. A sym_clk reset alone reloads without a commit,
       and the MSE and capture toggles raise false events the same way.
     - High
     - Four-phase level handshakes. The receiver acts only on a rising edge
       of its synchronised request.
     - apb_reset and sym_reset, each after an odd number of commits with an
       access in the first cycle after the reset
   * - R6
     - A capture read waits with PREADY low when ``sym_rst_n`` asserts
       before the request is seen. No acknowledge ever comes and APB hangs.
     - High
     - The sym_clk reset state is synchronised into apb_clk. A waiting
       access ends with PSLVERR, and new accesses to sym_clk resources are
       refused while it is set. All crossings are listed.
     - sym_reset_waiting
   * - R7
     - Symbols 0 to 99, one empty cycle, then symbol 100. Treated as an
       erasure, the gap put symbol 0 into all survivors, and tap1·a(99) was
       not cancelled. With tap1 = 40 and a(99) = +2 the residual was 80
       LSB off, and symbols 100 to 103 got the wrong ISI.
     - High
     - A gap is a bubble. The loop holds, the survivors shift an empty
       column so that L stays fixed, the histories advance on valid steps
       only, and the look-ahead reads the history from one valid step
       earlier while the loop holds.
     - gaps, with single and consecutive gaps and a gap right after the
       first beat, and noise. A test of the model checks that a stream with
       gaps decodes like the same stream without them.
   * - R8
     - Pair A has delay 0 and pair D delay 3, and cycle 5 carries no beat.
       Counting cycles, word 5 joined the gap's pair A with pair D of word
       2.
     - Medium
     - The deskew lines advance on accepted beats only.
     - gaps, with unequal pair delays
   * - R9
     - The gated core's input registers missed the first edge after an
       enable while the free-running valid register did not. A word from
       before the disable was then decoded.
     - Medium
     - A word is accepted only with the registered enable, the echo runs on
       the free clock, and the specification states the first accepted
       cycle after an enable.
     - reenable
   * - R10
     - After an APB reset alone, software rewrites port 0 and commits. A
       single commit for all ports loads the default shadows of ports 1 to
       3, which stop decoding.
     - Medium
     - Each port has a commit of its own.
     - apb_reset_commit
   * - R11
     - tap1 is used one stage before tap2 to tap4. A symbol that met a
       commit between the two stages was decoded with a mixture of the old
       and new sets.
     - Medium
     - Each symbol carries the tap set that was live when it entered the
       tile, and the specification states the first symbol of a new set.
     - taps_midstream
   * - Not accepted
     - Counting the PCS budget of 8 - 4.0 - 0.24 ns as also covering clock
       insertion would limit insertion to 2.9 ns.
     - None
     - No change. Port budgets count from the mean clock arrival at the
       registers. Insertion is not part of them, and only the port
       registers' skew from the mean counts. The insertion limit of 4.6 ns
       stands.
     - The top's sign-off check of port budgets and skew (``clocks``), 16
       of 16 in the third and fourth whole runs of the top


Second review
=============

The fixed plan was reviewed a second time in the same way. These cases were
found and fixed in the plan.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 30 9 32 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``apb_rst_n`` during a commit resets the shadows that the sym_clk
       side is loading. A live configuration then takes defaults or a word
       that is half old and half new.
     - High
     - The commit's words sit in a holding register without reset, loaded
       before the request rises and unchanged while the request or
       acknowledge is high. A commit loads all held words or nothing.
     - apb_reset, apb_reset_commit and sym_reset_waiting, and the reset
       sweep of ``tcd_config_cdc`` (``tests/test_reset_sweep.py``). The
       sweep applies each reset alone at two points in every sym_clk cycle
       of a commit handshake, at eight phases of apb_clk 1 ns apart, and
       passes at all 4,704 points.
   * - 2
     - ``sym_rst_n`` alone clears the receiver's edge detector while the
       request is still high, which creates a false rising edge after the
       reset, and a pending commit is left in an undefined state.
     - High
     - The sym_clk edge detectors reset to 1 and need to see the request low
       first. The sym_clk reset state is captured asynchronously in apb_clk,
       so even a short pulse is seen, and it cancels a pending commit with
       FAILED set. Because a short pulse can end before the request reaches
       the sym_clk side, FAILED means that the outcome is unknown and the
       port must be committed again.
     - sym_reset_waiting, with a short pulse while a commit request is
       high, sym_reset, and the reset sweep of ``tcd_config_cdc`` with
       ``sym_rst_n`` pulses from 1 ns to 150 ns
   * - 3
     - The ADC hop's hold allowance (skew between tiles plus 0.1 ns) leaves
       out OCV on the separate clock paths of the two tiles, which needs
       another 0.15 to 0.25 ns at the fast corner.
     - Medium
     - The plan's hop hold budget counts skew, 5% on all clock paths that
       the two ends do not share in both levels, data derate, 0.05 ns
       uncertainty and the flop's hold time.
     - Flat timing script (``make flat-timing``) at the fast corner, on the
       final databases of both levels: every hop meets hold flat, the worst
       path of the design at +0.049 ns
   * - 4
     - The capture had no crossing for its start and its completion, and a
       read during a running capture had no defined outcome.
     - Medium
     - Four-phase handshakes for the start and for the read, BUSY and DONE
       synchronised into apb_clk, and PSLVERR for a start or read during a
       capture, decided on the sym_clk side.
     - capture and registers
   * - 5
     - After a disable and re-enable, the deskew lines still held samples
       from before the disable, and with a nonzero delay they were decoded
       with the new ones.
     - Medium
     - A fill count restarts at each enable, and the tile gets no word
       until the count reaches the largest pair delay.
     - reenable, with unequal pair delays, and noise


Review of the chain order and the top's outline
===============================================

After RTL freeze the top's scan order and outline changed (doc/plan.rst,
Scan and test and Floorplan). One reviewer who had no part in the change
worked cases through the changed plan, the flow and the routed top of
commit dd08258. No timing, hold or routing fault was shown; the cases
below are faults of the plan's text or of the sizing.

.. list-table:: Third review
   :header-rows: 1
   :widths: 6 30 9 32 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - The top's own registers do not run east to west throughout. The
       chain walks the south band, the zones and the north band in turn,
       and one link crosses the die from the south-west to the north-east
       (4,956 um, seven buffers).
     - Low
     - The plan now says that the chain walks the three groups in turn.
       The link is a shift path at 25 MHz with 19 ns of setup to spare.
     - Shift-mode timing of the routed top, one thread, fast corner:
       hold +20.27 ns or more at tile 3's latch, +0.13 ns or more at
       ``scan_out``
   * - 2
     - Tile 0 now takes ``scan_in`` straight from the port, where the plan
       counted on a lock-up latch before it; its hold is +0.04 ns on
       ``scan_in[2]``.
     - Low
     - The hop meets hold on the routed top. The port's budget is the
       sign-off configuration's (20 ns each side in shift mode); the tile's
       first register is held by it like any other input register.
     - The same run; the top's whole sign-off run, not yet made on this
       layout
   * - 3
     - The die cannot be recomputed from the plan's tables, which give the
       tile outline and channels of the first synthesis.
     - Low
     - The table of the frozen RTL's outline names the tile's outline and
       the channels.
     - runs/top_floorplan.rst
   * - 4
     - The die is one site wider than its parts (5,005.92 um, not
       5,005.44 um), since 4,905.6 / 0.48 rounds up in floating point.
     - Low
     - None yet: one site is 0.48 um of width, under 0.001 mm2 of die.
       Listed for the next outline change.
     - Not covered
   * - 5
     - The north band is not at 52%: the row cut for the rail clearance
       along the tiles takes one of its rows (52.4%), placement reads
       55.2%, and about 13,500 um2 of north-band cells sit outside it.
     - Low
     - None yet: the band's sizing will count the cut row at the next
       outline change.
     - Not covered
   * - 6
     - The zone sizing counts the tiles' 10 um halo as rows, which would
       show once a zone's cells outgrow its 40 um floor.
     - Low
     - None yet; the west zone holds 23,261 um2 at 41.6%, under its floor.
     - Not covered


Open coverage
=============

These cases are not yet covered by a passing run:

* R1, the loop. The routed tile misses setup by 1.050 ns in the
  add-compare-select loop at the slow corner after its final sizing round
  (runs/tile_loop_closure.rst).
* R2, the area. The tile and the top are larger than planned.
* R3, the timing of the ADC and scan hops as the tile's views give it. Flat
  timing meets hold on every hop. With the views' check values timed again
  on the layout (flow/model_checks.tcl), every ADC and scan hop reads within
  0.01 ns of flat timing in both modes (runs/make_signoff.rst), where the
  views as written read hop setup up to 0.228 ns and hold up to 0.136 ns
  more optimistically. On that layout the last tile's scan outputs into the
  top's ports read 0.28 ns apart in shift mode; the new chain order
  replaces those paths and has not been compared yet.
