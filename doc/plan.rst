=======================
Raccoon-TCD design plan
=======================

Raccoon-TCD is the receive trellis decoder array of a quad-port 1000BASE-T
PHY, built in IHP SG13G2 and clocked at 125 MHz, the symbol rate. Each port
has a decoder tile (``tcd_tile``). A tile takes one equalized 4D symbol per
cycle, decodes the 8-state trellis code over the four PAM5 pairs and hands one
4D decision per cycle to the PCS, so a port carries 1 Gb/s.

The top level (``tcd_top``) places the tile four times in one row and adds
what sits around the decoders. For each port this is a set of pair-deskew
feeders, four mean-square-error monitors, the shadow and live configuration
and a 256-word capture SRAM for cable diagnostics. The APB3 slave is shared.
The front end's 128-bit ADC sample bus also crosses the block from west to
east in exactly 6 cycles, because the canceller's alignment depends on it.

The two levels are hardened separately. The tile is closed once and placed
four times at R0, and the top is closed on the tile's abstract and timing
models. What is seen at the pins and registers is specified in the interface
specification (``interface.rst``). This plan gives the design behind it.


Data path
=========

One port's data runs from north to south. The equalizer's samples enter at
``eq<p>_data`` on the north edge, pass the top's input register and the deskew
feeders in the north band, and enter tile p through its north edge. The
decisions leave the tile on its south edge and reach ``pcs<p>_data`` through
one register below the tile. The tile also returns each accepted sample on
its south edge one cycle later (``echo_data``). Samples and decisions both run
up the channel west of the tile (the west zone for tile 0) to the capture
logic and SRAM of their port in the north band, so they arrive side by side.

.. list-table:: Units of the tile
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``tcd_tile_in``
     - Input register E0 for ``in_valid``, ``in_data`` and the taps, the
       enable register and the restart logic
   * - ``tcd_lookahead``
     - Registers E1 and E2. The residuals for the five candidate last
       symbols, then for each state, pair and candidate the 1D metrics and
       1D decisions of both subsets
   * - ``tcd_acs``
     - The loop. Decision-driven mux trees, 4D branch metrics and radix-4
       add-compare-select for the eight states
   * - ``tcd_survivor``
     - Register-exchange survivors of 12-bit 4D symbols, the per-state ISI
       histories, the best-state register and the output register
   * - ``tcd_adc_stage``
     - The tile's register stage of the ADC bus, placed at mid-width
   * - ``tcd_clock_gate``
     - Wrapper of ``sg13g2_slgcp_1`` that gates the decoder core
   * - ``tcd_reset_sync``
     - The tile's synchroniser of ``sym_rst_n``

.. list-table:: Units of the top
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Function
   * - ``tcd_apb_regs``
     - APB3 slave on ``apb_clk`` with the global and per-port registers and
       the shadow configuration
   * - ``tcd_config_cdc``
     - One per port. Holding register and four-phase commit handshake that
       loads the port's live configuration in one ``sym_clk`` cycle
   * - ``tcd_deskew``
     - One per port. A delay of 0 to 7 accepted beats per pair that aligns
       the four pairs
   * - ``tcd_mse``
     - One per port. Slicer error of a tentative-decision canceller for each
       pair, squared and summed over a window
   * - ``tcd_capture``
     - One per port. One-shot capture of 256 cycles and the read path to
       APB, each with a handshake of its own
   * - ``tcd_capture_ram``
     - Wrapper of ``RM_IHPSG13_1P_256x48_c2_bm_bist`` with ``A_DLY`` tied
       to 1, ``A_BM`` all ones and the BIST pins at 0
   * - ``tcd_adc_edge``
     - The ADC bus register at the west edge and the one at the east edge
   * - ``tcd_handshake_rx``
     - Receiving end of a four-phase handshake, a synchroniser followed by
       a rising-edge detector
   * - ``tcd_sync_cell``, ``tcd_reset_sync``
     - Two-flop synchroniser and reset synchroniser wrappers

The instances in ``tcd_top`` are ``u_tile0`` to ``u_tile3`` and ``u_ram0`` to
``u_ram3``. The top instantiates the tile without a parameter override, so the
survivor depth is set by the default of ``SURVIVOR_DEPTH``. It is 12, and any
depth from 12 to 16 is accepted. The depth moves the tile's size more than
anything else.


Trellis code
============

The code, its trellis and its subset labels follow IEEE 802.3, Clause 40 (the
4D 8-state trellis code of the 1000BASE-T Physical Coding Sublayer). The
numbering below is the one that the reference model and the RTL use.

A 1D symbol a is one of -2, -1, 0, +1 and +2 and is sent at the level 32·a.
The 1D subsets are A = {-2, 0, +2} and B = {-1, +1}.

The encoder state is s = 4·s2 + 2·s1 + s0. Two input bits, z1 and z2 (Sd7 and
Sd6 in the standard), move it on, and the parity bit is z0 = s0. The next
state and the 4D subset of the symbol are

::

    s2' = s0
    s1' = s2 xor z2
    s0' = s1 xor z1
    j   = 4·z2 + 2·z1 + z0

so an even state always sends an even subset. Read backwards, state s' has one
predecessor for each value of (z1, z2).

::

    s0 = s2'
    s1 = s0' xor z1
    s2 = s1' xor z2
    j  = 4·z2 + 2·z1 + s2'

The decoder orders the four predecessors by state number. The decision d of a
state is the index (0 to 3) of its surviving predecessor in that order. For
example, state 0 is reached from states 0, 2, 4 and 6 through subsets 0, 2, 4
and 6, and state 5 from states 1, 3, 5 and 7 through subsets 3, 1, 7 and 5.
Two steps lead from any state to any other.

Each 4D subset D\ :sub:`j` is the union of two cosets. A coset names the 1D
subset of pairs A, B, C and D in that order, and coset 0 is the one with pair
A in subset A.

.. list-table:: 4D subsets
   :header-rows: 1
   :widths: 20 40 40

   * - j
     - Coset 0
     - Coset 1
   * - 0
     - AAAA
     - BBBB
   * - 1
     - AAAB
     - BBBA
   * - 2
     - AABB
     - BBAA
   * - 3
     - AABA
     - BBAB
   * - 4
     - ABBA
     - BAAB
   * - 5
     - ABBB
     - BAAA
   * - 6
     - ABAB
     - BABA
   * - 7
     - ABAA
     - BABB


Formats and arithmetic
======================

.. list-table:: Number formats
   :header-rows: 1
   :widths: 35 65

   * - Quantity
     - Format
   * - Sample y, per pair
     - 8-bit signed, PAM5 levels at -64, -32, 0, 32 and 64
   * - Taps tap1 to tap4, per pair
     - 8-bit signed
   * - Residual r
     - 12-bit signed, which is always enough
   * - 1D metric m
     - 4-bit unsigned
   * - Coset sum and 4D branch metric
     - 6-bit unsigned (at most 4 × 15 = 60)
   * - Path metric
     - 10-bit, modulo 1024
   * - Decision per pair
     - 3-bit two's complement symbol, -2 to +2

For symbol k, the residual of a pair with its four postcursor taps is

::

    r = y(k) - tap1·a(k-1) - tap2·a(k-2) - tap3·a(k-3) - tap4·a(k-4)

The 1D decision in subset A is -2 for r < -32, 0 for -32 <= r < 32 and +2 for
r >= 32. In subset B it is -1 for r < 0 and +1 otherwise. The 1D metric is the
error to that decision, shifted right by two and saturated.

::

    m = min(15, |r - 32·decision| >> 2)

For example, r = 45 gives +2 in subset A with m = 19 >> 2 = 4, and +1 in
subset B with m = 13 >> 2 = 3.

A coset sum adds the four pairs' metrics for the subsets that the coset names.
The 4D branch metric is the smaller of the two coset sums, and coset 1 wins
only when its sum is strictly smaller. A candidate path metric is (PM + BM)
mod 1024, and x counts as smaller than y when ((x - y) mod 1024) >= 512.
Because two steps connect any two states, the path metrics cannot spread by
more than 2 × 60 = 120, well inside the 512 that the modulo compare allows.

The add-compare-select scans a state's predecessors in their order and
replaces the winner only on a strictly smaller candidate. Ties therefore go to
the lowest predecessor. The best-state search scans states 0 to 7 the same
way, so ties go to the lowest state. The new symbol of a state takes, for each
pair, the 1D decision of the subset that the winning coset gives that pair,
from the winning predecessor's selected entry.


Tile pipeline
=============

The tile uses per-survivor decision feedback. The residual of symbol k needs
a(k-1), which the loop decides in the cycle before, and the older symbols,
which differ from state to state. The look-ahead stage therefore prepares the
metrics for each state q, each pair and each of the five candidates of the
last symbol. The loop then only selects the entry that its registers point at
and adds. The registers below are clocked by the gated core clock unless the
text says otherwise.

.. list-table:: Registers for symbol k, entering the tile pins in cycle c
   :header-rows: 1
   :widths: 12 18 70

   * - Cycle
     - Register
     - Contents and rule
   * - c + 1
     - E0 (``tcd_tile_in``)
     - accept = ``in_valid`` and en_q. On accept, y0 takes ``in_data``, the
       tap register takes ``taps`` and first0 takes first. Otherwise they
       hold. v0 takes accept in each cycle.
   * - c + 2
     - E1 (``tcd_lookahead``)
     - P1[pair][a] = y0 - tap1·a for the five values of a, and tap2 to tap4
       of the symbol's tap set, loaded when v0 is 1. v1 follows v0 in each
       cycle.
   * - c + 3
     - E2 (``tcd_lookahead``)
     - M2[q][pair][a] = {mA, mB, dA, dB} of r = P1[pair][a] - (tap2·h1 +
       tap3·h2 + tap4·h3), with the history (h1, h2, h3) of state q chosen
       as described below. v2 follows v1.
   * - c + 4
     - E3, the loop (``tcd_acs``)
     - Path metric, one-hot decision and the one-hot symbol of each of its
       four branches, for each state, written only when v2 is 1. v3 follows
       v2 in each cycle.
   * - c + 5 to c + 4 + N
     - Survivor columns 0 to N - 1 (``tcd_survivor``)
     - One column per cycle, with its column valid bit
   * - c + 5 + N
     - Output register
     - ``out_valid`` and ``out_data``

The look-ahead takes the history of state q from one of three places.

* Zeros, when first1 is set or zero_next is set.
* The current history Hc[q], when v2 is 1, which means that the loop takes a
  symbol in this cycle and Hc still holds the state after symbol k-2.
* The previous history Hp[q], when v2 is 0. The loop is then holding after a
  valid step and Hc has already moved one symbol on. Hp keeps the copy from
  one valid step earlier.

zero_next takes first1 whenever v1 is 1 and holds otherwise (reset 0). It
gives the second symbol after a restart an empty history as well, because the
loop's histories are only cleared as the first symbol passes through.

When v2 is 1 the loop starts either from its registers or, if first2 is set,
from cleared values (path metrics 0, decision index 0, last symbol 0, zero
histories). For each state p it selects M2[pred(p, D[p])][pair][A[p][pair]],
where D[p] is its decision and A[p] its last symbol. For each state s and each
of its four predecessors it forms the two coset sums, the branch metric and
the candidate, and picks the winner as above. The winner loads only the new
path metric and decision. The symbol of each branch does not depend on the
compare, so it is registered for all four branches, and the last symbol of
state p is then its decision AND the registered branch symbols. The history
of s is not registered either. It is read through the decision from Hp of the
winning predecessor (its last symbol followed by the first entry of its
history), and Hp takes the whole starting history of all states. When v2 is 0
all loop registers hold.

Inside the loop the entry of each branch is selected by its registered symbol
first and by the decision last, so only a four-term AND-OR follows the
decision register. Each coset total of state s carries the predecessor's path
metric relative to one fixed predecessor of s, and the compare takes the
smaller of the two totals of each branch and compares them as 9-bit numbers.
That is exact while the path metrics of the predecessors lie within 195 of
each other, far above the 120 that they can reach. Bit 0 of each decision
register is stored inverted, so that every copy resets to 0.

The winner drives about 55 loads when it also steers the histories and the
symbols, and the buffer trees for that fanout cost about 4 ns after
placement. The decision register is therefore kept in several copies through
synthesis. One copy for each pair feeds that pair's entry select, one steers
the histories, and a third drives the 12·N survivor mux selects. The
look-ahead takes the newest symbol one-hot, so it needs no decode of its
two's complement code.

The survivors move in each cycle. Column valid bits follow v3 (cv[0] takes v3
and cv[i] takes cv[i-1]). When v3 is 1, column 0 of state s takes A[s], the
symbol just decided, and column i takes column i-1 of pred(s, D[s]). When v3
is 0, column 0 takes 0 and each state shifts its row along. The best-state
register B takes the state with the smallest path metric in each cycle. The
output register takes cv[N-1] as ``out_valid`` and, when it is set, column N-1
of state B as ``out_data``, otherwise 0.

After reset the tile's registers are 0, except restart_pending, which is 1,
the one-hot symbol registers, which point at symbol 0, and the ADC stage,
which has no reset. The decision registers also point at index 0, which is
0 in their storage, since bit 0 is kept inverted.


Latency
-------

Counting the registers in the table gives a fixed latency from the tile's
input pins to its output pins.

::

    L = 1 (E0) + 1 (E1) + 1 (E2) + 1 (loop) + N (survivors) + 1 (output)
      = SURVIVOR_DEPTH + 5

``out_valid`` is ``in_valid`` (as accepted) delayed by L cycles whatever the
traffic, because all stages move in each cycle. The specification's limit is
22 cycles, and all accepted depths meet it with at least one cycle to spare.

.. list-table:: Latency against survivor depth
   :header-rows: 1
   :widths: 50 50

   * - SURVIVOR_DEPTH
     - L (cycles)
   * - 12 (default)
     - 17
   * - 13
     - 18
   * - 14
     - 19
   * - 15
     - 20
   * - 16
     - 21

At the top, the eq input register and the PCS register add one cycle each, so
with all pair delays at 0 a beat at ``eq<p>`` in cycle c leaves at ``pcs<p>``
in cycle c + L + 2.


Gaps in the stream
------------------

The input is a valid-only stream. Consecutive valid beats are consecutive line
symbols, and a cycle without valid is a gap, not a symbol. The symbol after a
gap is decoded as the successor of the one before it.

In a gap the loop holds its path metrics, decisions, last symbols and
histories. The survivors still shift, and the empty column carries a clear
valid bit to the output. A symbol therefore still leaves L cycles after it
entered and ``out_valid`` repeats the input's pattern of gaps. While the loop
holds, the look-ahead reads Hp, the history from one valid step earlier.

For example, let symbols 0 to 99 arrive in consecutive cycles, then one empty
cycle, then symbol 100. In the cycle in which E2 computes symbol 100's table,
the loop holds the gap. Hc has already moved on to the state after symbol 99,
but the table needs the state after symbol 98, which Hp holds. Symbol 100
therefore sees tap1·a(99) and the older symbols as if there had been no gap,
and its decision leaves the tile L cycles after it entered, like any other
symbol.

Note that a gap costs the symbols ahead of it one exchange step in the
survivors, because the empty column does not choose between paths. A symbol
followed by g gaps within its N cycles in the survivors is decided over N - g
valid steps.


Enable, restart and clock gate
------------------------------

The tile's ``enable`` pin is registered on the free clock as en_q (reset 0),
and a word is accepted when ``in_valid`` and en_q are both 1. If ``enable``
rises in cycle e, the word at the pins in cycle e is ignored and the first
word that can be accepted is the one in cycle e + 1. If ``enable`` falls in
cycle f, the word in cycle f is still accepted and the one in f + 1 is not.

The first accepted word after an enable restarts the decoder. Its path metrics
start from 0 and its histories from zeros, as after a reset. The logic runs on
the free clock.

::

    en_rise               = en_q and not en_q_prev
    first                 = restart_pending or en_rise
    restart_pending next  = 0 if accept, else (restart_pending or en_rise)

Because restart_pending resets to 1, the first word after a reset restarts the
decoder as well.

The clock gate's enable is en_q or a nonzero drain count. The count is loaded
with L + 1 on each accepted word and counts down to 0 otherwise. The gate
therefore closes only once the last symbol has left the output register. The
gate's test enable is ``scan_mode``. The registers of en_q, en_q_prev,
restart_pending, the drain count, the echo and the ADC stage run on the free
clock. Because en_q changes after a clock edge and the gate's latch samples it
before the next one, the edge that loads E0 with the first accepted word
always passes the gate. The gate is therefore invisible at the outputs, and
the model treats the core as always clocked.

The gate's latch takes its enable while ``sym_clk`` is low, so the enable in
cycle c decides whether the core gets the rising edge that ends cycle c.
Suppose ``enable`` falls in cycle f and the last word is accepted in cycle a,
where a <= f because the word in cycle f is still accepted. The last edge that
reaches the core then ends cycle a + L + 1, or cycle f if that is later, and
the core gets no further edge until ``enable`` rises again. If ``enable``
rises in cycle e after the gate has closed, the first edge that reaches the
core ends cycle e + 1 and loads E0 with the word at the pins in that cycle.
For example, at depth 12 (L = 17) a port disabled in running traffic has
a = f. Its core gets 18 edges after the one that loads the last word, and the
17th of them clears ``out_valid`` after that word's decision. If the stream
stopped 30 cycles before the disable, the last edge ends cycle f.


Tap sets
--------

Each symbol carries the tap set that was on the ``taps`` pins when it was
accepted. E0 stores all four taps with the word, tap1 is used from E0 and tap2
to tap4 travel with the symbol to E2. A symbol therefore cannot mix two tap
sets, even when the taps change between its two stages.

At the tile, the first symbol that uses a new set is the word accepted in the
first cycle in which the ``taps`` pins carry that set. At the top, the tile's
``taps`` pins are the port's live taps. The first tile word formed in the
first cycle in which the live taps hold the new set uses it. With all pair
delays at 0 that word is the beat that was at ``eq<p>`` one cycle earlier. For
example, if the live taps change at the edge that starts cycle t, the beat at
the port in cycle t - 1 is decoded with the new taps and the beat in cycle
t - 2 with the old ones. The MSE monitor of the port switches sets in the same
word.


Top data path
=============

Each port has an input register for ``eq<p>_valid`` and ``eq<p>_data`` (eqv_q
and eqd_q, reset 0) and an enable register enable_q, which is the live enable
delayed by one cycle and equals the tile's en_q. A beat is accepted by the
deskew when eqv_q and enable_q are both 1.

The first beat accepted after an enable is the one at ``eq<p>`` in the first
cycle in which the live enable is 1. After a disable, beats from the first
cycle in which the live enable is 0 are no longer accepted.

.. list-table:: A port is enabled by a commit that takes effect in cycle e
   :header-rows: 1
   :widths: 12 18 20 50

   * - Cycle
     - Live enable
     - At ``eq<p>``
     - Inside the top
   * - e - 1
     - 0
     - beat X
     -
   * - e
     - 1
     - beat Y
     - eqv_q holds X and enable_q is 0, so X is dropped
   * - e + 1
     - 1
     - beat Z
     - eqv_q holds Y and enable_q is 1, so Y is accepted and reaches the
       tile, whose en_q is also 1

The PCS register takes the tile's ``out_valid`` and ``out_data`` in each cycle
(reset 0).


Deskew
------

Each pair has a line of seven registers that moves only on accepted beats, and
a gap cannot split a symbol. On an accepted beat line[0] takes the current
pair and line[i] takes line[i-1]. A pair with delay 0 passes the current
eqd_q, and a pair with delay d takes line[d-1], the sample from d accepted
beats earlier.

A fill count (0 to 7) keeps stale samples out after an enable. It is 0 while
enable_q is 0 and counts accepted beats up to 7. The tile's ``in_valid`` is an
accepted beat with a fill count at least as large as the largest of the four
delays. The tile's ``in_data`` is the four selected pairs, formed
combinationally from eqd_q and the lines. The lines and the count are cleared
by a sym_clk reset.

For example, if pair D leads the other pairs by three beats, DELAY_D is 3 and
the other delays are 0. After an enable the port drops its first three
accepted beats while the fill count is 0, 1 and 2, and from the fourth beat on
each tile word pairs A, B and C of the current beat with pair D from three
beats earlier.

The delays are read live. A delay change while the port is enabled realigns
the pairs at once without refilling the lines. Software must disable the port
before it changes a delay.


MSE monitor
-----------

The monitor gives each pair's mean-square slicer error from a
tentative-decision canceller that uses the port's live taps. It works on the
words that the deskew hands the tile (``in_valid`` and ``in_data``), with the
taps of the same cycle.

::

    x       = y(k) - tap1·â(k-1) - tap2·â(k-2) - tap3·â(k-3) - tap4·â(k-4)
    â(k)    = clamp(floor((x + 16) / 32), -2, +2)
    e       = clamp(x - 32·â(k), -128, 127)
    acc     = acc + e·e       (30 bits)

A window is 2^MSE_SHIFT accepted words. At its end the four sums become the
window's results, and the sums and the word count restart. If the MSE crossing
is idle, the results are copied into the holding register and the request is
raised. Otherwise that window's results are dropped. A window ends on the word
that brings the count to at least 2^MSE_SHIFT, with the live value of that
cycle.

The â history and the sums have no reset. A restart flag, set by a sym_clk
reset and in every cycle in which enable_q is 0, makes the next accepted word
start from an empty history, zero sums and a zero count. The first word after
an enable, even one accepted in the first cycle of enable_q, therefore starts
a new window and counts in it.

The â decisions form a loop, like the tile's but much shorter. The ISI of the
three older decisions (tap2 to tap4) is subtracted a cycle ahead, from a
history whose choice between held and newly decided values is itself
registered. The loop then holds one add of tap1·â(k-1) and the slicer, about
4.0 ns when one port is placed. The error, its square and the sums follow in
pipeline stages, and the results are exact.

Each sum is 30 bits wide. A 16-bit low half adds each square, and a 14-bit
high half takes the low half's carry one cycle later. The largest sum, 2^15 ×
128² = 2^29, fits, so the sums need no saturation. MSE_A to MSE_D show the
sum in bits [29:0], and bits [31:30] read 0.


Capture
-------

A capture writes 256 consecutive sym_clk cycles, valid or not, at addresses 0
to 255. It starts in the cycle after the synchronised start request is seen.
The exact first cycle is not visible to software and is not specified. Each
word is taken from the tile's outputs in one cycle and written through one
register stage.

.. list-table:: Capture word
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - [31:0]
     - ``echo_data``
   * - [43:32]
     - ``out_data``
   * - [44]
     - ``echo_valid``
   * - [45]
     - ``out_valid``
   * - [47:46]
     - 0

The echo register adds one cycle to the sample and none to the decision, so a
decision in word i belongs to the sample in word i - (L - 1). For example, at
depth 12 (L = 17) a sample at the tile's pins in cycle 100 leaves the echo in
cycle 101 and its decision leaves the tile in cycle 117. If cycle 101 is
captured as word 20, the decision is in word 36, 16 words later. The offset
holds across gaps, because both sides are fixed in cycles.

Start and read have handshakes of their own. The sym_clk side decides each
in the cycle in which it sees the synchronised request rise. At the end of
that cycle it loads the request's refusal bit and, unless a capture runs,
starts the capture or issues the SRAM read. The start acknowledge rises one
cycle later. The read acknowledge rises three cycles later, one cycle after
the word has reached the register beside the SRAM. Because both are refused
while a capture runs, the single port never sees a read and a write at once.

The SRAM's clock-to-output is about 5.3 ns at the slow corner, and its read
data therefore goes straight into a register placed beside its pins. That
register is also the holding register of the read result. It has no reset and
loads only in the cycle after a read, and it keeps the word while the
acknowledge crosses to apb_clk. The SRAM is not reset, and its contents
survive both resets.

The SRAM samples its enables, address and data only at rising edges of
sym_clk, and their hold times differ (the address needs about 0.3 ns more
than the enables at the slow corner). The registers that drive these pins,
and the read register's enable, therefore have no asynchronous reset. A
``sym_rst_n`` assertion stops a capture or a read through the sequencing
state, which is cleared at once, and reaches the pins only at the next edge.
The write that goes ahead at that edge, if any, stores the right sample at
the right address, since the sample register loads in every cycle and the
address is loaded at every start and every read.


ADC pass-through
----------------

The ADC bus is registered six times between ``adc_in`` and ``adc_out``.

::

    adc_in -> west edge register -> tile 0 -> tile 1 -> tile 2 -> tile 3
           -> east edge register -> adc_out

A word at ``adc_in`` in cycle c leaves at ``adc_out`` in cycle c + 6. The
registers run on the free clock and have no reset. The bus keeps moving
through a reset of either domain. Inside a tile the bus runs from the west
pins to the register at mid-width and on to the east pins.


Configuration
=============

Software writes a port's configuration into shadow registers on ``apb_clk``
and then commits it. The commit copies the shadows into a holding register and
hands it to the sym_clk side, which loads the port's live configuration in one
cycle. The live configuration holds ENABLE, the four pair delays, MSE_SHIFT
and the 128 tap bits. A sym_clk reset disables the port, sets the live
MSE_SHIFT to 10 like its shadow and clears the other fields. A commit loads
all fields together. The reset values of the fields other than ENABLE are
never used, because a disabled port accepts no beats. Each port has a commit
of its own, which does not touch the other ports. The register map and the
rules for software are in the interface specification.

The APB slave completes a plain access in its first access cycle, with
PSLVERR and PRDATA decoded from the address in that cycle. PREADY is the
synchronised APB reset, held low in the access phase of a waiting access (a
capture start or a capture read) until the sym_clk side answers or SYM_RESET
is seen. A waiting access that finds SYM_RESET already set completes at once
with PSLVERR.


Resets
======

Both resets are active low and asserted asynchronously. Each is synchronised
in its domain (two flops, asynchronous assertion, synchronous release). Each
tile has a synchroniser of ``sym_rst_n``, and the top has one for its sym_clk
logic and one for its apb_clk logic. A third synchroniser in apb_clk, whose
asynchronous reset input is ``sym_rst_n``, records that the sym_clk side is in
reset. It is followed by a ``tcd_sync_cell``, which keeps its asynchronous
set out of the APB logic. The output of that cell (sym_down) drives the APB
side and STATUS.SYM_RESET. Because the first synchroniser is set
asynchronously, even a short ``sym_rst_n`` pulse sets sym_down for at least
two apb_clk cycles. The APB side sees sym_down rise at the second apb_clk edge
after ``sym_rst_n`` falls and fall at the fourth edge after it rises.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - Cleared
     - Keeps working
   * - ``sym_rst_n``
     - Decoders, deskew lines and fill counts, MSE window counts and
       restart flags, capture state (BUSY, DONE), live configuration (all
       ports disabled, MSE_SHIFT 10), eq input and PCS registers, the
       sym_clk ends of the handshakes
     - APB. STATUS.SYM_RESET reads 1, a pending commit ends as described
       below, a waiting access ends with PSLVERR and new commits, capture
       starts and capture reads get PSLVERR. The ADC bus, the SRAM
       contents, the synchronisers and the holding registers are untouched.
   * - ``apb_rst_n``
     - APB registers to their reset values (shadows, CAP_ADDR, MSE copies,
       READY, PENDING, FAILED, CAP_DATA_HI), the apb_clk ends of the
       handshakes. PREADY is 0 while the APB logic is in reset.
     - Decoders on the live configuration, deskew, MSE, a running capture,
       the ADC bus. A commit whose request had reached sym_clk may still
       load its held words. One that had not loads nothing.

No port accepts a transfer while the logic behind it is in reset. APB answers
with PREADY low, and eq beats are ignored because a sym_clk reset clears the
live enable, which only a later commit sets again.

Two timing facts keep the separate resets simple. The tiles and the top
release their sym_clk synchronisers independently and may leave reset one
cycle apart, which does no harm because the ports stay disabled until a
commit. SYM_RESET returns to 0 four apb_clk edges (more than 120 ns) after
``sym_rst_n`` rises, while the sym_clk side leaves reset within three sym_clk
edges (24 ns). The first access that finds SYM_RESET at 0 therefore meets a
running sym_clk side, and the first COMMIT after STATUS reads 0 is accepted.
The outcome of a COMMIT in the first apb_clk cycle after ``sym_rst_n`` rises
is not fixed, because it depends on where the synchronisers sample.

A pending commit is cancelled and marked FAILED only if sym_down rises no
later than the synchronised acknowledge falls. A sym_clk reset that comes
after that clears the loaded configuration like any sym_clk reset, and the
commit then ends normally with FAILED at 0. For example, port 3 is disabled,
CTRL is written with ENABLE at 1 and COMMIT follows. The sym_clk side loads
the words and drops its acknowledge, and about 200 ns after the COMMIT write
``sym_rst_n`` is low for 7.5 ns. PENDING returns to 0 with FAILED at 0, and
the port stays disabled.

Nor does FAILED mean that the commit was lost. SYM_RESET reaches the APB
logic only at the second apb_clk edge, and a ``sym_rst_n`` pulse shorter than
about two apb_clk cycles can end before a new commit request has reached
sym_clk. The sym_clk side is then already out of reset, sees the request rise
and loads the held words, while the APB side sees SYM_RESET, drops the
request and sets FAILED. FAILED therefore means that the outcome is unknown
and the port must be committed again. In the same way a capture start that
ends with PSLVERR because of a sym_clk reset may still have started a
capture, which BUSY and DONE show.


Clocks and crossings
====================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 14 18 54

   * - Clock
     - Period
     - Enters at
     - Drives
   * - ``sym_clk``
     - 8 ns
     - North edge, middle
     - Tiles and all top logic except APB
   * - ``apb_clk``
     - 40 ns, asynchronous
     - West edge
     - APB slave, shadows, the apb_clk ends of the handshakes

In the shift mode (``scan_en`` at 1) both clocks run at 40 ns and each shifts
its chains. Insertion must stay at or below 4.6 ns and skew at or below 0.6 ns
over all sym_clk registers of both levels, measured flat.

The handshakes between the domains are four-phase, with a level request and a
level acknowledge, and a receiver acts only on a rising edge of its
synchronised request. A reset of the sender alone then only lowers a request,
which loads nothing, and a reset of the receiver alone only lowers an
acknowledge. Toggle handshakes are not used, because a reset of one side turns
a toggle into a false event.

Each rising-edge detector on the sym_clk side (commit, capture start, capture
read) keeps the previous value in a register that resets to 1. A request that
is still high when the sym_clk side leaves reset is therefore ignored until it
has been seen low. The detector on the apb_clk side (MSE) resets to 0, so a
snapshot request that is still high after an APB reset is taken. Its data is
held and genuine, and taking it keeps the sender from waiting forever.

A word that crosses sits in a holding register without reset. It is loaded
before its request or acknowledge rises and does not change while the request
or acknowledge is high. A reset of the sender therefore cannot change a word
that the receiver is loading.

The synchronisers have no reset. They follow their input through a reset of
either domain, and an edge detector sees the real level of a request as soon
as the reset ends. A synchroniser that was cleared by the reset would show a
false low, and the sym_clk edge detectors would then take a request that is
still high for a new one.

.. list-table:: Crossings (one set per port except sym_down)
   :header-rows: 1
   :widths: 20 12 30 22 16

   * - Crossing
     - Direction
     - Scheme
     - Data held by
     - Bound
   * - Commit request
     - apb to sym
     - Level request, ``tcd_sync_cell``, edge detector armed by a low
       request
     - Holding register of CTRL and TAPS_A to TAPS_D
     - 8 ns
   * - Commit acknowledge
     - sym to apb
     - Level, ``tcd_sync_cell``
     - None
     - 8 ns
   * - Capture start request
     - apb to sym
     - Level request, ``tcd_sync_cell``, armed edge detector
     - None
     - 8 ns
   * - Capture start acknowledge
     - sym to apb
     - Level, ``tcd_sync_cell``
     - Refusal bit in a holding register
     - 8 ns
   * - Capture read request
     - apb to sym
     - Level request, ``tcd_sync_cell``, armed edge detector
     - Copy of CAP_ADDR taken when the read starts
     - 8 ns
   * - Capture read acknowledge
     - sym to apb
     - Level, ``tcd_sync_cell``, sampled on its rising edge
     - Refusal bit, and the 48-bit word in the register beside the SRAM
     - 8 ns
   * - MSE snapshot request
     - sym to apb
     - Level request, ``tcd_sync_cell``, edge detector resetting to 0
     - Four 30-bit results in a holding register
     - 8 ns
   * - MSE acknowledge
     - apb to sym
     - Level, ``tcd_sync_cell``
     - None
     - 8 ns
   * - Capture BUSY and DONE
     - sym to apb
     - Status levels, one ``tcd_sync_cell`` each
     - None
     - 8 ns
   * - sym_down
     - ``sym_rst_n`` to apb
     - ``tcd_reset_sync`` in apb_clk set by ``sym_rst_n``, then
       ``tcd_sync_cell``
     - None
     - Asynchronous set, release re-timed

Each crossing path is bounded with ``set_max_delay 8.0
-ignore_clock_latency`` and has ``set_false_path -hold``. The bound is one
sym_clk period. A held word is launched at least one sender cycle before
its qualifier, and the qualifier then needs two receiver edges. A word that
arrives within 8 ns is therefore settled well before it is sampled.

The sym_clk side of the capture changes BUSY and DONE no later than it raises
the start acknowledge. The two levels pass separate synchronisers, which can
differ by one apb_clk edge, and the next access phase comes at least two
apb_clk cycles after the acknowledge is seen. A read of CAPTURE after a start
therefore shows the new capture.

An APB reset lowers the request of an abandoned access at once. The APB side
launches a port's next capture start or read only when that port's capture
handshakes are idle, and idle includes the synchronised acknowledge of the
abandoned request. The request therefore stays low until the sym_clk side has
seen it fall and dropped its acknowledge, and an acknowledge left over from
before the reset never answers a new access. The commit request is held back
the same way. A new transfer rarely notices, because the APB logic stays in
reset until the second apb_clk edge after ``apb_rst_n`` rises and the transfer
needs a setup cycle after that.

An access phase that the master holds through the reset has no setup cycle, so
it can wait for the old acknowledge. We bound that wait from the handshake.
Each two-flop synchroniser passes a change at the second receiving edge after
it, or at the third when the first edge comes too close to the change. Call
E0 the apb_clk edge at which the APB logic leaves reset. It lies more than
40 ns after ``apb_rst_n`` fell, since the reset synchroniser needs two edges
after the release.

.. list-table:: Worst case of an access phase held through an APB reset
   :header-rows: 1
   :widths: 64 36

   * - Step
     - At the latest
   * - The sym_clk side sees the request low and drops the acknowledge one
       edge later
     - Four sym_clk edges (32 ns) after ``apb_rst_n`` falls, before E0
   * - The APB side sees the acknowledge low (the first apb_clk edge after
       the fall is E0 at the latest)
     - E2
   * - The access is launched
     - E3
   * - The request rises
     - E4
   * - The sym_clk side sees it and raises the acknowledge four edges later
     - Seven sym_clk edges (56 ns) after E4, before E5 + 16 ns
   * - The APB side sees the acknowledge
     - E8
   * - The answer is registered, and PREADY rises
     - E9
   * - The transfer completes
     - E10

PREADY is therefore 0 for at most nine cycles after E0, and the transfer
completes by the twelfth apb_clk edge after ``apb_rst_n`` rises. An access
phase that begins in the cycle after E0 ends the same way. Without a late
sample the acknowledge is seen low by E1 and the transfer completes by E8,
the tenth edge after the release. From a launch at the access phase's first
edge the same chain gives seven cycles of waiting, and a new transfer that
starts while the acknowledge of the previous access is still falling loses one
more, which is the bound of eight in the interface specification. APB3 sets no
limit on wait states, and the longer wait is what keeps the old acknowledge
from answering the held access.


Floorplan
=========

The outline is about 3:1. The west edge faces the front end and the east edge
the canceller. The four tiles sit in one row at R0, tile 0 in the west, with
channels of at most 25 um between them. A tile's bus pins on its west and east
edges have identical offsets. Each hop therefore goes straight across the
channel, and the die's ``adc_in`` and ``adc_out`` pins sit at the same
heights.

Above each tile, the north band holds that port's eq input register, deskew
feeders, MSE monitors, shadow, holding and live configuration, and its capture
SRAM with the capture logic. The SRAM sits at R0 in the middle of the band's
height, flush with its tile's west end, with its pin edge facing the tile
below, and rows on both sides of it. The tile's echo and decision wires (46
per port) run up the channel west of the tile, or the west zone for tile 0, so
each port has a corridor of its own. A 25 um channel has about 50 tracks on
each of Metal2 and Metal4, enough for one port but not for two. Below the
tiles the top has one row under each tile, where the PCS registers are fixed
under their ``pcs<p>`` pins. The west zone holds the APB slave, the reset
synchronisers and the ADC west register, and the east zone only its halo and
the column of ADC east registers.

.. list-table:: Pin edges
   :header-rows: 1
   :widths: 16 42 42

   * - Edge
     - Top
     - Tile
   * - West
     - ``adc_in``, APB, ``apb_clk``, resets, ``scan_*``
     - ``adc_in``, ``scan_in`` (Metal3)
   * - East
     - ``adc_out``
     - ``adc_out``, ``scan_out`` at the same offsets (Metal3)
   * - North
     - ``eq<p>_*`` above tile p, ``sym_clk`` at the middle
     - ``sym_clk`` at the middle, ``sym_rst_n``, ``enable``, ``in_*``,
       ``taps``, ``scan_en``, ``scan_mode`` (Metal4)
   * - South
     - ``pcs<p>_*`` below tile p
     - ``out_*``, ``echo_*`` (Metal4)

The sizes are derived from the cell area and the target utilization, which a
script of ours measures as standard-cell area over the core less macros and
their halos. The first estimate below sized the tile at the largest accepted
depth (16). The flow sizes it from the cells of the synthesized depth.

::

    tile core     = A_tile / 0.54
    tile outline  = tile core + 10 um on each side
    die width     = 4·W_tile + 3·channel + 2·zone + 2·margin
    die height    = H_tile + h_north + h_south + 2·margin
    top capacity  = 0.52 · (core - tiles - channels - SRAMs with halos)

.. list-table:: First estimate, to be replaced by the first synthesis
   :header-rows: 1
   :widths: 45 55

   * - Quantity
     - Value
   * - Tile cells (about 3,800 scan flops at 63.5 um² make 240,000 um²)
     - about 600,000 um²
   * - Tile core at 54%
     - 1.11 mm², 1,020 × 1,090 um
   * - Tile outline
     - 1,040 × 1,110 um
   * - Channels
     - 3 × 25 um
   * - West and east zones
     - 150 um each (at least)
   * - Margin between outline and core
     - 7.5 um
   * - Die width
     - 4 × 1,040 + 3 × 25 + 2 × 150 + 2 × 7.5 = 4,550 um
   * - SRAM with 10 um halo
     - 616 × 139 um
   * - South band (SRAM, halos, capture and PCS strip of 50 um)
     - 190 um
   * - North band
     - 195 um
   * - Die height
     - 1,110 + 195 + 190 + 2 × 7.5 = 1,510 um (about 3:1)
   * - Top placeable area
     - 1.74 mm²
   * - Top cells that fit at 52%
     - up to about 0.90 mm²

Once the top is synthesized, every band and zone is sized by the cells that it
holds, and the die follows. The channels stay at 25 um or less, because they
cost die width.

The first synthesis replaced the estimate. At the planned depth of 14 the tile
synthesizes to 68,535 cells and 787,000 um² (look-ahead 32,261 cells, loop
28,391, survivors 6,731, input stage 1,270), and the top's own logic to about
38,700 cells. Each survivor stage adds only about 470 cells, so no depth from
12 to 16 comes near the estimated 19,000 cells. Release 1.0 was built at the
planned 14. Since every accepted depth gives more than three times the estimate,
release 1.1 takes 12, the accepted depth nearest it, which saves 192 scan flops
and their survivor muxes and brings L to 17 cycles. The
look-ahead table and the loop's mux trees are the function itself (160
residual subtractors and slicers, 32 mux trees of 20 terms), so the corrected
planned size is about 70,000 cells for the tile and 40,000 for the top's own
logic. The 600,000 um² of the first estimate already implied far more than
19,000 cells.

.. list-table:: Sizes derived from the first synthesis
   :header-rows: 1
   :widths: 45 55

   * - Quantity
     - Value
   * - Tile cells with scan flops
     - about 859,000 um²
   * - Tile core at 54%
     - 1,221.12 × 1,304.10 um
   * - Tile outline
     - 1,230.72 × 1,311.66 um
   * - Channels
     - 3 × 20.16 um
   * - West and east zones
     - 150.24 um each
   * - Die
     - about 5,220 × 1,660 um (3.1:1)

The flow computes the sizes from the cells at the floorplan, scan flops
included, at every run. The starting utilization is measured over the whole
core less macros and halos, so every part with fewer cells than rows lowers
it. The top therefore has rows only where its cells go, and the north band is
solved so that the whole top starts at 52%:

::

    free core needed  = A_top / 0.52
    core height       = (free core + tiles with halos + SRAMs with halos)
                        / core width
    north band        = core height - row under the tiles - tile row,
                        rounded to whole rows of 3.78 um

The zones are set first. The west zone takes its cells at 52% over the core's
height plus the tiles' 10 um halo, and the east zone takes the halo, the
column of ADC registers and room for their port buffers. For release 1.1, on
the tile of depth 12 (1,200.00 × 1,281.42 um):

.. list-table:: Top outline of release 1.1
   :header-rows: 1
   :widths: 30 30 40

   * - Part
     - Cells at the floorplan
     - Size
   * - North band (deskew, MSE, configuration, the APB slave's per-port
       copies, capture logic and SRAMs)
     - 668,661 um²
     - 86 rows, 325.08 um above the tiles' halo
   * - Row under the tiles (PCS registers)
     - 3,302 um²
     - 18.90 um: the halo, 3 um of rail clearance and one row
   * - West zone (APB slave, reset synchronisers, ADC west register)
     - 23,331 um²
     - 37.92 um
   * - East zone (ADC east register)
     - 9,057 um²
     - 34.56 um
   * - Tile row
     - four tiles of 1,200.00 × 1,281.42 um
     - 4,874.88 um with three channels of 24.96 um
   * - Die
     -
     - 4,966.56 × 1,640.52 um, 8.148 mm² (3.0:1)

For example, the top's 704,351 um² of cells need 1,354,521 um² of free core.
The tiles with their halos take 6,350,930 um² and the SRAMs with theirs
342,220 um², so over the core width of 4,947.36 um the core is 1,626.66 um
tall. Less the 18.90 um under the tiles and the 1,281.42 um tile row, that
leaves 326.34 um for the band, which rounds to 86 rows (325.08 um). The top
then starts at 52.24%. The band itself holds more than its share, because the
zones, the row under the tiles and the clearances hold few cells.

Each port's APB read word is selected from its own registers before the
selection by port, so that 32 wires per port, not its whole register set,
reach the shared read register. With a 4:1 selection over all four ports the
read register drew about 1,100 wires of every port to the middle of the band,
and global routing overflowed there and over the tiles (15,965 on release
1.0's tile). The router cannot cross a tile on Metal5, because the abstract's
obstruction reaches Metal4, so no band traffic can leave the band.

Release 1.0 put the SRAMs in a south band below the tiles. Its height was set
by the SRAM, three halos and a 40 um capture strip, its rows beside the SRAMs
could serve only the capture logic, and the top started at 38.7% on a die of
8.69 mm² (runs/top_floorplan.rst).

Layers and power grid
=====================

Tile signals use Metal1 to Metal4. The tile's grid is Metal1 rails along the
rows and vertical TopMetal1 straps, which are its supply pins, joined by via
stacks. Metal5 stays free for the top, apart from those stacks.

Top signals use Metal1 to Metal5. The plan let them cross the tiles on
Metal5, but the global router drops Metal5 over any block whose obstruction
reaches Metal4, so in practice no top wire crosses a tile. The top's grid is
Metal1 rails in the band, the zones and the row under the tiles, Metal5 straps
over the SRAMs, whose supply pins run on Metal4, TopMetal1 outside the tiles
(centred on the east zone there) and horizontal TopMetal2 across the whole
die, with a pair along the south edge for the row under the tiles. The TopMetal2
straps cross all TopMetal1 straps of the tiles and connect to them, and the
top's supply pins are on TopMetal2.

The specification's static IR drop is 3% per rail. Because the drops of the
two levels add, each level takes 1.5% (18 mV at 1.2 V). The tile's drop is
measured from its TopMetal1 pins, and the top's from its TopMetal2 pins to the
tiles' pins, the SRAMs and its cells.


Timing budgets
==============

The figures are at the slow corner (1.08 V, 125 °C) with 5% OCV, 0.24 ns setup
uncertainty and the scan flops and clock gates in. Hold is closed at the fast
corner as well, with 0.05 ns uncertainty. Port budgets count from the mean
clock arrival at the registers. Clock insertion does not eat into them, and
only the skew of the port registers from that mean counts.


Internal paths
--------------

.. list-table:: Budgets inside the levels
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget
   * - Tile loop E2 to E3
     - 8 ns less uncertainty, and at zero wire at least 1.3 ns better than
       release 1.0's netlist
   * - Look-ahead E1 to E2
     - At zero wire at least 1.0 ns better than release 1.0's netlist
   * - SRAM read, ``A_CLK`` to the read register
     - 5.3 ns plus a short wire
   * - Top ports
     - Equalizer input 3.2 ns, PCS output 4.0 ns, ADC input 4.4 ns and
       output 3.6 ns, APB 16 ns

The loop is one cycle by definition and is the tile's critical path. Built
plainly it needs about 7.8 ns of cells (a 20:1 mux tree, a four-operand sum
without a full-adder cell, the coset min, a 10-bit add, six compares, the
winner decode and the path-metric mux), and 7.8 × 1.05 + 0.24 = 8.4 ns misses
the period before any wire. With 6.0 ns of cells the path takes 6.0 × 1.05 +
0.24 = 6.54 ns, which leaves 1.46 ns for wire and skew. To get there the
decision and last symbol are registered one-hot, which makes each mux tree an
AND-OR of 20 terms, the path metric and the four 1D metrics of each coset are
summed in one carry-save tree, and the coset min runs in parallel with the
path-metric add. Placed, that loop still missed by about 4 ns, because the
winner's fanout was buffered across the whole tile and the loop's registers
were spread over it. Timing-driven global placement, the decision copies and
the registered branch symbols described above bring the placed tile to
-0.38 ns (runs/tile_loop_timing.rst).

Release 1.0 reached those 6.0 ns at zero wire and still missed by about
1.0 ns once routed, with about 2 ns of buffering on the worst path. Since
1.05 × (6.0 + 2.0) + 0.24 = 8.64 ns, a budget in cells alone lets a change
pass that misses again after routing. A change to either path is therefore
timed at zero wire against release 1.0's own netlist (``make tile-zero-wire``)
and must gain the margins in the table before it is placed. Release 1.0 reads
+1.210 ns on the loop and +0.476 ns on the look-ahead there
(runs/tile_loop_restructure.rst).


Clock insertion
---------------

The split of insertion and skew between the levels is an assumption of this
plan. The clock-tree runs of both levels confirm it.

.. list-table:: Assumed clock split
   :header-rows: 1
   :widths: 52 24 24

   * - Part
     - Slow corner
     - Fast corner
   * - Tile insertion, clock pin to registers
     - at most 1.6 ns
     - 0.9 ns
   * - Tile skew about its mean
     - 0.15 ns
     - 0.15 ns
   * - Top insertion, ``sym_clk`` port to tile clock pins
     - at most 3.0 ns
     - 1.6 ns
   * - Skew between neighbouring tile clock pins
     - 0.15 ns
     - 0.15 ns
   * - Skew between any two tile clock pins
     - 0.3 ns
     - 0.3 ns
   * - Skew of a top register against a tile register
     - 0.3 ns
     - 0.3 ns

The sum, 4.6 ns, is the specification's insertion limit, and the tile pins'
0.3 ns plus twice the tile's 0.15 ns stays within the 0.6 ns skew limit. At
the fast corner the clock buffers take about half as long (a
``sg13g2_buf_8`` driving 65 fF takes 0.19 ns there against 0.42 ns), and the skews are kept at
their slow-corner values as a bound. The top balances its registers to the
mean arrival at the tile registers.


Boundary paths
--------------

A path from one level to the other closes in flat timing when the two budgets
and the wire between them fit the period less the clock terms. With δ = 0.05
for OCV on data and clock, d the nominal delays, s the skew that works against
the check, and N_launch and N_capture the clock arrivals that the launching
and capturing registers do not share (both levels counted), the two checks are

::

    setup   (1 + δ)·(d_out + d_wire + d_in) + t_setup
                <=  T - u_setup - s - δ·(N_launch + N_capture)

    hold    (1 - δ)·(d_out + d_wire + d_in)
                >=  t_hold + u_hold + s + δ·(N_launch + N_capture)

Here d_out runs from the launching clock pin to the output pin and d_in from
the input pin to the capturing register's D pin. Until the clock tree is built
we take the whole top insertion as not shared, which is the worst case.

On a hop between neighbouring tiles both ends are the same register of the
same netlist, so the tile's own skew cancels and only the skew between the two
tile clock pins counts (s = 0.15 ns). On a path between the top and a tile
both levels' skews count (s = 0.3 ns).

The ADC hop is the hold-critical case, because a half-tile wire gives little
delay and the clock arrivals come from different tiles. At the fast corner,
with t_hold = 0.05 ns (``sg13g2_sdfrbpq_1`` for the clock slews we expect),
u_hold = 0.05 ns, s = 0.15 ns and N_launch = N_capture = 1.6 + 0.9 = 2.5 ns,
the right-hand side is

::

    0.05 + 0.05 + 0.15 + 0.05 × (2.5 + 2.5) = 0.50 ns

so the hop needs d_out + d_wire + d_in >= 0.50 / 0.95 = 0.53 ns. We count the
channel wire as zero and give the tile d_out >= 0.20 ns (clock-to-output and
the wire to the east pin) and d_in >= 0.40 ns with delay cells at the
``adc_in`` pins, 0.60 ns in all. Note that the OCV on the separate clock paths
alone (0.25 ns) is larger than the skew.

The setup side of the hop has ample room. At the slow corner, with s = 0.15
ns and N_launch = N_capture = 4.6 ns, the right-hand side is 7.15 ns (8 less
0.24, 0.15 and 0.46). Budgets of 3.0 ns out, 3.0 ns in (setup included) and
0.1 ns of wire take 1.05 × 6.1 = 6.41 ns of it.

For the paths between the top and a tile, s = 0.3 ns leaves 7.00 ns for
setup (8 less 0.24, 0.30 and 0.46), and budgets of 2.5 ns in the tile and 3.5
ns in the top take 1.05 × 6.0 = 6.30 ns of it. For hold the right-hand side
is 0.05 + 0.05 + 0.30 + 0.25 = 0.65 ns. The path then needs 0.65 / 0.95 =
0.68 ns, covered by 0.40 ns in the tile and 0.35 ns in the top.

.. list-table:: Tile port budgets
   :header-rows: 1
   :widths: 30 17 17 36

   * - Tile ports
     - Setup, slow corner (at most)
     - Hold, fast corner (at least)
     - Other side
   * - ``adc_in``
     - 3.0 ns, setup included
     - 0.40 ns
     - Neighbour's ``adc_out`` (0.20 ns), or the top's west register (0.35
       ns at least)
   * - ``adc_out``
     - 3.0 ns
     - 0.20 ns
     - Neighbour's ``adc_in`` (0.40 ns), or the top's east register (0.55
       ns at least)
   * - ``enable``, ``in_valid``, ``in_data``, ``taps``
     - 2.5 ns, setup included
     - 0.40 ns
     - Top, 3.5 ns for setup and 0.35 ns for hold
   * - ``out_valid``, ``out_data``, ``echo_valid``, ``echo_data``
     - 2.5 ns
     - 0.40 ns
     - Top, 3.5 ns for setup and 0.35 ns for hold
   * - ``scan_in``, ``scan_out``
     - 10 ns in the shift mode
     - Lock-up latch, half a period
     - Neighbour's chain or the top's segment
   * - ``scan_en``, ``scan_mode``, ``sym_rst_n``
     - Constant in each mode, or asynchronous into the reset synchroniser
     -
     -

The tile's constraints turn these budgets into input and output delays. They
are budgets, to be confirmed on the assembled design by the flat timing script
at both corners and in both modes, which lists every tile-to-tile and
top-to-tile path. Hold buffers must stay under 8% of the cell area. The
figures above ask for about one delay cell on each tile input and each ADC
bit.


Scan and test
=============

Scan is full, with muxed-D flops. Each tile has 8 chains, entering at
``scan_in[7:0]`` on the west edge and leaving at ``scan_out[7:0]`` on the east
edge at the same offsets. At the first estimate a tile chain holds about 475
flops. Each chain ends in a lock-up latch, transparent while the clock is low.
The first flop of the next tile then gets half a shift period of hold margin.

At the top, sym_clk chains 0 to 7 enter at ``scan_in[7:0]``, run through the
same chain of tiles 0, 1, 2 and 3, then through the top's own sym_clk flops
below the tiles, in the zones and in the north band in turn, and end in a lock-up
latch that drives ``scan_out[7:0]``.
Tile 3's own lock-up latch covers the hop into the top's first flop. Chain 8
holds the apb_clk flops. No chain mixes the two clocks, and each clock shifts
its chains at 25 MHz.

The RTL already wires the tiles' part of each chain. Tile 0 takes
``scan_in[7:0]``, each further tile takes the chain outputs of the tile
before it, and ``scan_out[7:0]`` carries the chain outputs of tile 3, with
``scan_out[8]`` tied to 0. The flow stitches the chains inside each level,
puts the top's own sym_clk flops between tile 3 and ``scan_out`` and builds
chain 8. Every tile scan input is then driven in the netlist as in the RTL,
so the equivalence check compares like with like.

``scan_mode`` bypasses the reset synchronisers, letting the raw resets reach
the flops, and forces the clock gates' test enable. A short simulation shifts
a pattern through each chain.


Verification
============

The Python reference model comes first and defines each output bit. The
testbench of ``tcd_top`` is written from this plan and the interface
specification, and checks the PCS outputs, the ADC bus and the registers
bit-exactly against vectors from the model. Its stimulus draws z1, z2, a coset
and a point of each pair's subset at random. This is not the standard's
64-point bit mapping, and the decoder does not depend on it.

The model takes the cycle in which a port's live configuration changes as its
input. The testbench cannot read the live registers inside the design, and
that cycle moves with the phase of the commit's crossing.
Where a commit must land at a known beat, the testbench therefore pauses the
port's stream until the commit has completed. In taps_midstream and reenable
the commit lands in running traffic. There the model writes 48 candidate
streams, one for each beat at which the change could take effect and each
different from the others, and the port's output must match exactly one of
them. The last MSE window of the matching candidate is checked as well.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Purpose
   * - workload
     - Continuous coded traffic on all four ports, three of them with
       unequal pair delays. Prints the throughput, the decoder latency and
       the ADC latency, checks each port's last MSE window and gives the
       activity for power.
   * - registers
     - Reset values, field masks, every shadow register and CAP_ADDR read
       back after writes in both orders on all ports, every PSLVERR case,
       commands written as 0, refusals of a shadow write and a second COMMIT
       right after each port's COMMIT and during a sym_clk reset, MSE READY,
       and a capture of each port with its stream stopped
   * - gaps
     - Single gaps and runs of up to six on all four ports, three of them
       with unequal pair delays, and a gap right after the first beat. The
       vector generator checks that each stream decodes like the same
       stream without gaps.
   * - reenable
     - Port 2 is disabled with its stream paused, ignores the beats that
       follow and is enabled again in mid-traffic with unequal pair delays
       (48 candidates)
   * - taps_midstream
     - A commit of port 1 in mid-traffic that moves tap1 and tap2 by a large
       step (48 candidates)
   * - capture
     - A capture of port 3 with gaps and unequal pair delays, read back word
       by word, with each decision L - 1 words after its sample. Start and
       read are refused while it runs, a new start clears DONE, and
       captures of the other ports are checked at their first and last
       words.
   * - apb_reset
     - ``apb_rst_n`` alone in mid-traffic after three commits of port 0 and
       with shadows written but not committed. The reset values are read
       from the first cycle after it, and port 3's next MSE window is
       checked.
   * - apb_reset_commit
     - ``apb_rst_n`` alone while port 0's commit is pending, then a commit of
       port 0 alone while ports 1 to 3 keep decoding on their live
       configuration
   * - sym_reset
     - ``sym_rst_n`` alone in mid-traffic after three commits of port 0 and
       with port 1's commit pending, refusals during the reset, a COMMIT in
       the first apb_clk cycle after it (either outcome), and no decoding
       until each port is committed again
   * - sym_reset_waiting
     - ``sym_rst_n`` during a waiting capture read with a commit pending and
       during a waiting capture start, a short pulse while each port's
       commit request is high, and a reset in scan mode
   * - noise
     - Low-SNR coded traffic and random words through steep taps, with gaps
       on all four ports. Commits land while the streams are paused, and the
       MSE results are polled during traffic. Port 0 then restarts with a
       tap set and 22 words that drive two compared path metrics 62 or more
       apart. Release 1.0's compare clamped its offsets there, and the run
       now exercises the same spread in the relative totals; the vector
       generator checks that spread in the model.

All eleven runs pass with the sign-off configurations of both levels (the
lock, design and bench checks of the sign-off run), and together they reach
every line and branch of the RTL at both levels, with one branch excluded at
the top (an abandoned waiting access, which APB3 does not allow). The
testbench catches 28 of 30 mutants of the top, all 20 in its control logic,
and 29 of 30 mutants of the tile, 15 of the 20 in its control logic. Four of
the tile's five control survivors change the drain count that keeps the core
clock gate open after a port is disabled, and its other survivor holds the
gate's test enable high. None of them changes a port, and the testbench may
not look inside the design, so it cannot catch them. The fifth control
survivor loads the input stage's tap register in cycles whose value nothing
reads.

A tile bench of our own therefore watches the gated clock itself. It drives
one tile with a disable at every distance from the last word (0 to L + 3
cycles), enables it again during the drain and after it, and then toggles the
enable at random under random traffic. At every edge of ``sym_clk`` it checks
that the core gets the edge exactly when the rule in Enable, restart and clock
gate says so, and that every accepted word leaves L cycles later. It passes
at depths 12, 14 and 16 and reports each of eight broken copies of the tile,
among them the drain changes of the surviving mutants and the test enable
held high.

Short scripts of ours cover the scan shift through all chains, a four-state
simulation after reset, flat timing across the hierarchy, pin alignment,
insertion and skew, hold-buffer area and utilization.
