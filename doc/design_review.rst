=============
Design review
=============

Before any design work the plan was reviewed against the requirements alone.
The review worked concrete cases through the plan and recomputed its budgets,
and it kept only faults that it could show with a failing case. The plan was
fixed for each accepted finding. Each row names the testbench run (by its
``+test=`` name) or the timing run that covers the case. The testbench runs
named here pass at both levels in the whole sign-off runs of release 1.1
(survivor depth 12 and the restructured loop; runs/release_1_1.rst), and
the other runs named are that release's unless a row says otherwise. Where
a row names a run that is not built or not passing, it says so.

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
       tile after its final sizing round, and -0.78102 ns (TNS -229.6 ns)
       in release 1.1's whole sign-off run of the tile
       (runs/release_1_1.rst). A useful-skew probe on release 1.2's
       routed tile reached -0.58177 ns within the flat skew limit
       (runs/tile_skew.rst) and is not yet in the flow.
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
       limits at RTL freeze as goals (tile 1.6 mm², top 8.3 mm²). Release
       1.1 meets both in its whole runs' ``goals``: tile 1.5377 mm², top
       8.148 mm².
   * - R3
     - At the fast corner an ADC hop between tiles gives about 0.45 ns of
       data delay against about 0.65 ns needed with the skew between tiles.
       A scan hop gives about 0.3 ns and fails on all 24 hops in shift mode.
     - Medium
     - Delay cells at each tile's ``adc_in`` sized by the hop hold budget,
       and a lock-up latch at the end of each tile chain and of the top's
       segment
     - Flat timing script (``make flat-timing``) at the fast corner in both
       modes, every hop listed, and the hold-buffer area script. On
       release 1.1's final databases every ADC hop meets hold flat (+0.617
       ns worst at the fast corner), every scan hop too, the worst flat
       hold path is +0.056 ns, and hold buffers take 0.32% of the tile's
       cell area and 1.53% of the top's.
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
       of 16 in every whole run of the top since the third, release 1.1's
       included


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
       so even a short pulse is seen. It cancels a pending commit with
       FAILED set when it is seen before the acknowledge falls. Because a
       short pulse can end before the request reaches the sym_clk side,
       FAILED means that the outcome is unknown and the port must be
       committed again.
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
       final databases of both levels: on release 1.1 every hop meets hold
       flat, and the worst hold path of the design is +0.056 ns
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
     - Shift-mode timing of the routed top of commit dd08258, one thread,
       fast corner: hold +20.27 ns or more at tile 3's latch, +0.13 ns or
       more at ``scan_out``. On release 1.1's final databases, flat timing
       in shift mode: every scan hop meets hold, +20.15 ns or more
   * - 2
     - Tile 0 now takes ``scan_in`` straight from the port, where the plan
       counted on a lock-up latch before it; its hold is +0.04 ns on
       ``scan_in[2]``.
     - Low
     - The hop meets hold on the routed top. The port's budget is the
       sign-off configuration's (20 ns each side in shift mode); the tile's
       first register is held by it like any other input register.
     - The same run, and the top's whole sign-off run of release 1.1,
       whose ``slack`` passes in both modes at every corner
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
     - Not covered. Release 1.1's outline changed the bands and zones
       (fourth review), and this case was not worked again on it
   * - 5
     - The north band is not at 52%: the row cut for the rail clearance
       along the tiles takes one of its rows (52.4%), placement reads
       55.2%, and about 13,500 um2 of north-band cells sit outside it.
     - Low
     - None yet: the band's sizing will count the cut row at the next
       outline change.
     - Not covered. Release 1.1's outline changed the bands and zones
       (fourth review), and this case was not worked again on it
   * - 6
     - The zone sizing counts the tiles' 10 um halo as rows, which would
       show once a zone's cells outgrow its 40 um floor.
     - Low
     - None yet; the west zone holds 23,261 um2 at 41.6%, under its floor.
     - Not covered. Release 1.1's outline changed the bands and zones
       (fourth review), and this case was not worked again on it


Review of the loop's restructure and the top's arrangement
==========================================================

After release 1.0 the plan changed the tile's loop and look-ahead, the survivor
depth and the top's arrangement (doc/plan.rst, Tile pipeline, Internal paths
and Floorplan). The changed plan was reviewed as before (R12 to R14), and the
restructured loop and the new arrangement each got one more review by a
reviewer with no part in them, against the requirements and the plan. Rows 1
to 3 come from the review of the loop, and rows 4 to 8 from that of the
arrangement, made on its first run (commit 7f8aba6).

.. list-table:: Fourth review
   :header-rows: 1
   :widths: 6 30 9 32 23

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R12
     - The north band lies between 40.32 um zones, so it is 4,906 um wide,
       and a south strip of whole rows stays below the tiles. With the band
       at 52% the zones and the strip hold far fewer cells than rows, so the
       whole top starts at 47.0% on a die of 8.36 mm².
     - High
     - Rows only where the top's cells go, and the north band sized so that
       the whole top starts at 52%, with every height in whole rows.
     - The top's floorplan stage, ``check_top_floorplan`` and
       ``check_hold_area``: the top starts at 52.24% on a die of 8.148 mm²
       and routes globally without overflow (runs/top_floorplan.rst).
       Release 1.1's build routed it with 0 markers, and both checks pass
       on its final database (runs/release_1_1.rst).
   * - R13
     - The tile sits 2.8% under its goal, and the compare of all coset pairs
       already grew it by 7.1% to 1.651 mm². A tile of 1.6 mm² still makes
       the top 8.46 mm² in the north-band arrangement.
     - High
     - Depth 12 gives back about 20,000 um², which the restructure may
       spend and no more. Every candidate reports its area beside its
       zero-wire timing.
     - The tile's synthesis by unit for each candidate
       (runs/tile_loop_restructure.rst). The adopted RTL synthesizes to
       749,831 um² against 757,273 um² at release 1.0 and gives a tile of
       1.538 mm². The carry-save look-ahead, about 44,000 um², was left out.
   * - R14
     - Release 1.0's loop already took about 6 ns of cells at zero wire and
       missed by about 1.0 ns once routed, so the plan's budget in cells
       would pass a change that misses again.
     - Medium
     - A candidate is timed at zero wire against release 1.0's own netlist
       and must gain 1.3 ns on the loop and 1.0 ns on the look-ahead before
       it is placed.
     - ``make tile-zero-wire`` and the table of runs/tile_loop_restructure.rst.
       No candidate gained both: the best loop gain within the area was
       1.047 ns, and the zero-wire gains did not survive placement, so the
       candidates were judged at the repaired global route as well.
   * - 1
     - The loop's restructure gains 0.437 ns on the loop and 0.024 ns on the
       look-ahead at zero wire, short of the plan's 1.3 ns and 1.0 ns.
     - Medium
     - Kept, because it gained the most of every candidate at the repaired
       global route (-0.934 ns against -1.269 ns at depth 12). The shortfall
       stands in the tile's pending row.
     - runs/tile_loop_restructure.rst; the tile's slack stays open
   * - 2
     - The plan still said that the decision registers reset to a one-hot
       value and that the noise run reaches the clamp of the compare
       offsets, which the restructure removed.
     - Low
     - Both statements were brought to the new RTL.
     - doc/plan.rst, Tile pipeline and Verification
   * - 3
     - The new 9-bit compare is exact only while a state's predecessors lie
       within 195 of each other. No failing case: the plan bounds the spread
       at 120, and a co-simulation of the old and the new loop agreed in
       every cycle, also with spreads forced up to 120 with modulo wrap.
     - Low
     - None needed. A proof by induction did not finish in 900 s and is not
       claimed.
     - The bench's noise run, which drives two compared path metrics 62 or
       more apart, and the bench at both levels on the RTL of release 1.1
   * - 4
     - The PCS registers under the tiles take a clock drop of about 1.3 mm
       down a channel and 600 um along the row. Balancing them adds delay
       buffers in front of about 4,300 top sinks and the tiles, and at the
       fast corner they still arrive 0.44 to 0.50 ns after every other
       group: ``clock-flat`` reads 0.667 ns of fast-corner skew against
       0.6 ns.
     - High
     - Two runs moved the PCS registers into the band, as the plan
       allows. The fast corner's group spread fell to 0.085 ns, but the
       band's rows overfilled and global routing overflowed (119 gcells),
       so they were not kept. On the extracted routes the drop is much
       faster and the PCS groups arrived 0.45 ns early at the slow corner;
       the eco stage now balances the groups at both corners (commit
       692ac56, runs/top_floorplan.rst).
     - ``clock-flat`` on release 1.1's final databases passes: fast skew
       0.216 ns, slow skew 0.447 ns, insertion 4.085 ns. On the top's
       global-route database it read 0.667 ns and failed
   * - 5
     - Measured on rows, the north band starts at 57%, not 53 to 54%, since
       83,400 um² of the core less macros and halos has no rows (channel
       gaps, the strip under the tiles, the clearance above the tiles' halo
       and the SRAM halos rounded to rows).
     - Medium
     - None: the specification's measure is the whole core less macros and
       halos, and the top starts at 52.24% by it. The band routes without
       overflow at that density.
     - ``check_hold_area`` and the global route
   * - 6
     - Nothing keeps a port's echo and decision wires in its own corridor.
       The tile's decision pins lie 780 to 952 um from its west edge, so the
       channel east of the tile, the next port's corridor, is shorter for
       them, and tile 3's wires use the east zone.
     - Medium
     - None yet. Moving the tile's south pins over its west 0.4 changes the
       tile and was not run. The global route has no overflow in any
       channel or zone, and the longest such wire (about 2.9 mm) keeps at
       least 0.89 ns of setup slack.
     - The top's global route. Release 1.1's top routes with 0 markers and
       its slack passes at every corner; the corridors' wires were not
       measured one by one on the routes
   * - 7
     - An SRAM in the middle of the band blocks Metal2 to Metal4 over 596 of
       every 1,233 um along the band, and about 17 of each port's 33 ``eq``
       pins lie above it.
     - Medium
     - The read word by port (above) removed the band's overflow. The SRAM
       stays where the plan puts it.
     - The top's global route, no overflow
   * - 8
     - The apb_clk trunk copies the sym_clk drops and south taps, which
       have no apb_clk sinks: four unloaded buffers and driven drops in two
       channels. The outline's rounding also printed one row more than the
       layout has.
     - Low
     - The rounding was fixed (commit 69294a8). Taps only for regions with
       registers were built in the two runs above, which were not kept, so
       the unloaded apb_clk taps stay.
     - The top's clock stage

Faults in the built design
==========================

F1 was found in release 1.1's RTL after its layout and mended in the top's
RTL, and the top is laid out again for it. F2 is a fault of the interface
specification's text, which changes and leaves the design as it is.

.. list-table:: Faults in the built design
   :header-rows: 1
   :widths: 6 30 9 32 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - ``sym_rst_n`` falls 0.5 ns after the edge that writes capture word
       200. The capture unit's address, enable and write registers had an
       asynchronous reset and drove the SRAM's A_ADDR, A_MEN and A_WEN
       directly, so the clear reached pins that the macro samples only at
       A_CLK. The address's hold is about 0.3 ns longer than the enables',
       so the write went ahead at address 0 or at a partly cleared address
       and spoiled a word written earlier.
     - High
     - The registers on the SRAM's pins and the read register's enable have
       no asynchronous reset. A reset stops the capture through the
       sequencing state and reaches the pins at the next edge only. Every
       port's unit is the same module.
     - tests/test_capture_reset.py (six reset phases from 0.1 to 7.9 ns on
       the kit's SRAM model with its slow-corner windows) and
       tests/test_macro_pins.py (no SRAM pin has a cleared register in its
       fan-in), both in ``make ci``; the bench's capture, sym_reset and
       sym_reset_waiting runs
   * - F2
     - A read of CAP_DATA_LO waits, and ``apb_rst_n`` is low for 0.5 to
       60 ns during the wait while the master holds the access phase. After
       the edge at which the APB logic leaves reset the read waits six or
       seven cycles and completes at the ninth or tenth rising edge of
       apb_clk after ``apb_rst_n`` rises. Counted with the cycles before the
       reset, outside the reset window, the access phase keeps PREADY at 0
       for more than the eight cycles that the interface specification
       allowed. The APB
       side launches the request again only once the acknowledge of the
       abandoned one has fallen and crossed back, and a held access phase
       has no setup cycle to cover that.
     - Low
     - None in the design, because the wait keeps the old acknowledge from
       answering the new access and APB3 allows any number of wait states.
       The interface specification gives the bound for such an access, nine
       cycles after the APB logic leaves reset, derived step by step in the
       plan (Clocks and crossings).
     - tests/test_apb_reset_hold.py (a held read of CAP_DATA_LO over nine
       reset starts, six widths from 0.5 to 60 ns, six apb_clk phases and
       four ports, with the RTL synchronisers and with cells that may take
       a change one edge late), in ``make ci``. A held access phase in the
       cycle after the release and a held write of CAPTURE are not run

Open coverage
=============

These cases are not yet covered by a passing run:

* R1, the loop. Release 1.1's whole run of the tile misses setup by
  0.78102 ns in the add-compare-select loop at the slow corner (release
  1.0: 1.050 ns), and flat timing shows the same paths (runs/release_1_1.rst).
* R2, the area. The tile and the top are larger than planned; both meet
  the die goals.
* R14. No candidate passed both zero-wire bars.
* The third review's rows 4 to 6, which were not worked again on release
  1.1's outline.
* F2, in part. The bench holds only reads of CAP_DATA_LO through the
  reset, never an access phase that begins in the cycle after the release
  or a write of CAPTURE.
