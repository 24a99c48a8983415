=====================
Raccoon-TCD interface
=====================

Each of the four ports takes a stream of equalized samples from the equalizer
and gives a stream of decisions to the PCS. Both streams carry a valid bit and
no ready, and nothing pushes back. A beat with valid at 1 is one line symbol,
consecutive valid beats are consecutive symbols, and a cycle with valid at 0
is a gap that carries nothing. The decoder does not stall and its latency is
fixed. The decision stream therefore repeats the sample stream's pattern of
gaps L cycles later. Beside the ports, the ADC sample bus passes through
unchanged, the APB3 slave holds the configuration and status, and the scan
ports serve test.


Data words
==========

.. list-table:: Word formats
   :header-rows: 1
   :widths: 22 12 66

   * - Word
     - Width
     - Layout
   * - Sample (``eq<p>_data``, ``in_data``, ``echo_data``)
     - 32
     - Pair A [7:0], B [15:8], C [23:16], D [31:24], each 8-bit signed.
       PAM5 levels are -64, -32, 0, 32 and 64.
   * - Decision (``pcs<p>_data``, ``out_data``)
     - 12
     - Pair A [2:0], B [5:3], C [8:6], D [11:9], each a 3-bit two's
       complement symbol from -2 to +2. All zero when the valid bit is 0.
   * - Taps of one pair (TAPS_A to TAPS_D)
     - 32
     - tap1 [7:0], tap2 [15:8], tap3 [23:16], tap4 [31:24], each 8-bit
       signed
   * - Taps of a tile (``taps``)
     - 128
     - Pair A [31:0], B [63:32], C [95:64], D [127:96], each laid out as
       above

For example, the levels +32, 0, -32 and +64 on pairs A to D make the sample
word 0x40E0_0020, and the symbols +1, 0, -1 and +2 make the decision word
0x5C1. The taps tap1 = 40, tap2 = -12, tap3 = 5 and tap4 = -2 make the word
0xFE05_F428.


Ports of tcd_top
================

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``sym_clk``
     - in
     - 1
     -
     - Symbol clock, 125 MHz
   * - ``apb_clk``
     - in
     - 1
     -
     - APB clock, 25 MHz, asynchronous to ``sym_clk``
   * - ``sym_rst_n``
     - in
     - 1
     - async
     - Reset of the sym_clk logic, active low, asserted asynchronously
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - Reset of the apb_clk logic, active low, asserted asynchronously
   * - ``eq0_valid`` to ``eq3_valid``
     - in
     - 1
     - sym
     - Sample valid of port p
   * - ``eq0_data`` to ``eq3_data``
     - in
     - 32
     - sym
     - Sample word of port p
   * - ``pcs0_valid`` to ``pcs3_valid``
     - out
     - 1
     - sym
     - Decision valid of port p, reset 0
   * - ``pcs0_data`` to ``pcs3_data``
     - out
     - 12
     - sym
     - Decision word of port p, reset 0
   * - ``adc_in``
     - in
     - 128
     - sym
     - ADC sample bus from the front end
   * - ``adc_out``
     - out
     - 128
     - sym
     - ADC sample bus to the canceller, ``adc_in`` 6 cycles later, no reset
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - apb
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - apb
     - Byte address
   * - ``apb_pwdata``
     - in
     - 32
     - apb
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - apb
     - Read data, 0 for writes and refused accesses
   * - ``apb_pready``
     - out
     - 1
     - apb
     - 0 during a waiting access and while the APB logic is in reset
   * - ``apb_pslverr``
     - out
     - 1
     - apb
     - Refusal, valid in the cycle that completes a transfer
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode. Bypasses the reset synchronisers and forces the clock
       gates' test enable.
   * - ``scan_in``
     - in
     - 9
     -
     - Chain inputs. Chains 0 to 7 on sym_clk, chain 8 on apb_clk.
   * - ``scan_out``
     - out
     - 9
     -
     - Chain outputs, tied to 0 in the RTL and stitched by the flow


Ports of tcd_tile
=================

The tile has one parameter, ``SURVIVOR_DEPTH`` (default 12, accepted 12 to
16). All pins except the resets and the scan controls are on ``sym_clk``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``sym_clk``
     - in
     - 1
     - Symbol clock
   * - ``sym_rst_n``
     - in
     - 1
     - Raw asynchronous reset, active low. The tile synchronises it itself.
   * - ``enable``
     - in
     - 1
     - Port enable, the live ENABLE of the port
   * - ``in_valid``
     - in
     - 1
     - Deskewed word valid
   * - ``in_data``
     - in
     - 32
     - Deskewed sample word
   * - ``taps``
     - in
     - 128
     - The port's live taps
   * - ``out_valid``
     - out
     - 1
     - Decision valid, reset 0
   * - ``out_data``
     - out
     - 12
     - Decision word, all zero when ``out_valid`` is 0
   * - ``echo_valid``
     - out
     - 1
     - Accepted input valid, one cycle later, reset 0
   * - ``echo_data``
     - out
     - 32
     - Last accepted ``in_data``, one cycle later. Holds between accepted
       words, reset 0.
   * - ``adc_in``
     - in
     - 128
     - ADC bus from the west neighbour
   * - ``adc_out``
     - out
     - 128
     - ADC bus to the east neighbour, ``adc_in`` one cycle later, no reset
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - Test mode, as at the top
   * - ``scan_in``
     - in
     - 8
     - Chain inputs, west edge
   * - ``scan_out``
     - out
     - 8
     - Chain outputs, east edge at the same offsets, tied to 0 in the RTL


Timing at the ports
===================

.. list-table:: Fixed relations
   :header-rows: 1
   :widths: 55 45

   * - From
     - To, in cycles
   * - Tile ``in_valid`` and ``in_data`` (accepted word)
     - ``out_valid`` and ``out_data`` after L = SURVIVOR_DEPTH + 5 (17 at
       depth 12)
   * - Tile accepted word
     - ``echo_valid`` and ``echo_data`` after 1
   * - Tile ``adc_in``
     - ``adc_out`` after 1
   * - ``eq<p>`` beat, all pair delays 0
     - ``pcs<p>`` after L + 2 (19 at depth 12)
   * - Top ``adc_in``
     - ``adc_out`` after 6
   * - Sample in a capture word
     - Its decision in the word L - 1 later (16 at depth 12)

Each port takes and gives one symbol per sym_clk cycle without a break, or 1
Gb/s at 8 bits per symbol. A pair with a delay d waits for d further accepted
beats before its sample reaches the tile, and its latency in cycles depends on
the traffic. The decoder's latency L does not.

Enable at the tile
   The tile registers ``enable`` before it uses it. If ``enable`` rises in
   cycle e, ``in_valid`` in cycle e is ignored and the first word that can
   be accepted is at the pins in cycle e + 1. If ``enable`` falls in cycle
   f, the word in cycle f is still accepted and the one in cycle f + 1 is
   not. The first accepted word after an enable, and the first after a
   reset, starts the decoder afresh with cleared path metrics and an empty
   history.

Enable at the top
   The first beat accepted after an enable is the one at ``eq<p>`` in the
   first cycle in which the port's live ENABLE is 1. After a disable, beats
   from the first cycle in which the live ENABLE is 0 are not accepted. If
   any pair delay is nonzero, the port then drops as many accepted beats as
   the largest delay before it sends the tile its first word. No sample from
   before the enable is decoded.

New tap set at the tile
   The first word that uses a new set is the word accepted in the first
   cycle in which the ``taps`` pins carry it. A word is always decoded with
   one tap set, never a mixture.

New tap set at the top
   The first tile word that uses a new set is the one formed in the first
   cycle in which the live taps hold it. With all pair delays at 0 this is
   the beat that was at ``eq<p>`` one cycle earlier. The MSE monitor
   switches sets on the same word.

Live configuration
   A commit loads all live fields of one port in the same sym_clk cycle,
   within two apb_clk cycles after the COMMIT write completes. The exact
   cycle is not fixed, because the request passes a synchroniser. The
   reference model takes the cycle in which the live configuration changes
   as its input.


APB transfers
=============

The slave follows APB3 with 32-bit data on ``apb_clk``. A transfer completes
in the first cycle of its access phase (``apb_psel`` and ``apb_penable`` at 1)
in which ``apb_pready`` is 1. ``apb_pslverr`` and ``apb_prdata`` count only in
that cycle. ``apb_pready`` is 1 except in two cases.

* A waiting access. A write of 1 to CAPTURE and a read of CAP_DATA_LO are
  decided on the sym_clk side and wait for its answer. The wait lasts at
  most eight apb_clk cycles. After an APB reset that abandoned a waiting
  access, an access phase that is under way when the APB logic leaves reset
  (one held through the reset, for example) or that begins in the next cycle
  waits at most nine apb_clk cycles after that edge. It completes by the
  twelfth rising edge of ``apb_clk`` after ``apb_rst_n`` rises, because it
  first waits for the sym_clk side to drop the acknowledge of the abandoned
  request.
* The APB logic is in reset, from ``apb_rst_n`` falling until the second
  rising edge of ``apb_clk`` after it rises, or the third when it rises
  within the reset synchroniser's recovery window. A transfer whose access phase
  falls in that time waits and completes afterwards against the reset
  values.

A read of a port register returns the value that the register held in the
cycle before the transfer completes, which is the setup phase for a transfer
without wait states. The read data is registered there, so only the address
decode lies between ``apb_paddr`` and ``apb_prdata``. ID and STATUS are read
in the completing cycle itself.

A refused access (``apb_pslverr`` at 1) changes nothing and reads 0. Unused
fields read 0 and ignore writes. A write of 0 to bit 0 of COMMIT or CAPTURE
completes without effect and without error, in any state.


Register map
============

Port p (0 to 3) has its registers at P = 0x100·(p + 1). Port 0 starts at 0x100
and port 3 at 0x400. Addresses from 0x000 to 0xFFF that the table does not
list are unmapped, for example 0x008, P + 0x2C and 0x500.

.. list-table::
   :header-rows: 1
   :widths: 14 14 24 16 32

   * - Offset
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x5443_4401
     - Block identifier
   * - 0x004
     - STATUS
     - RO
     - 0
     - [0] SYM_RESET
   * - P + 0x00
     - CTRL
     - RW, shadow
     - 0x0A00_0000
     - [0] ENABLE, [6:4] DELAY_A, [10:8] DELAY_B, [14:12] DELAY_C, [18:16]
       DELAY_D, [27:24] MSE_SHIFT
   * - P + 0x04
     - TAPS_A
     - RW, shadow
     - 0
     - Taps of pair A
   * - P + 0x08
     - TAPS_B
     - RW, shadow
     - 0
     - Taps of pair B
   * - P + 0x0C
     - TAPS_C
     - RW, shadow
     - 0
     - Taps of pair C
   * - P + 0x10
     - TAPS_D
     - RW, shadow
     - 0
     - Taps of pair D
   * - P + 0x14
     - COMMIT
     - W1 command, R status
     - 0
     - Write [0] = 1 commits. Read [0] PENDING, [1] FAILED.
   * - P + 0x18
     - CAPTURE
     - W1 command (waits), R status
     - 0
     - Write [0] = 1 starts a capture. Read [0] BUSY, [1] DONE.
   * - P + 0x1C
     - CAP_ADDR
     - RW
     - 0
     - [7:0] capture word address
   * - P + 0x20
     - CAP_DATA_LO
     - RO (waits)
     -
     - Bits [31:0] of the word at CAP_ADDR
   * - P + 0x24
     - CAP_DATA_HI
     - RO
     - 0
     - [15:0] bits [47:32] of the word last read through CAP_DATA_LO
   * - P + 0x28
     - MSE_STATUS
     - RW1C
     - 0
     - [0] READY
   * - P + 0x30
     - MSE_A
     - RO
     - 0
     - [29:0] window result of pair A
   * - P + 0x34
     - MSE_B
     - RO
     - 0
     - [29:0] window result of pair B
   * - P + 0x38
     - MSE_C
     - RO
     - 0
     - [29:0] window result of pair C
   * - P + 0x3C
     - MSE_D
     - RO
     - 0
     - [29:0] window result of pair D


Fields
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - ID
     - 0x5443_4401, the characters "TCD" and version 1
   * - SYM_RESET
     - 1 while the sym_clk logic is in reset, synchronised into apb_clk. It
       follows ``sym_rst_n`` whatever the APB reset does.
   * - ENABLE
     - Port enable. At 0 the port takes no beats, and its decoder closes its
       clock gate once the last symbol has left.
   * - DELAY_A to DELAY_D
     - Delay of each pair in accepted beats, 0 to 7. A pair that arrives d
       beats early gets delay d.
   * - MSE_SHIFT
     - Window of the MSE monitor, 2^MSE_SHIFT accepted words (reset 10, so
       1,024 words)
   * - tap1 to tap4
     - Postcursor taps of a pair, 8-bit signed, in sample LSBs per symbol
       unit
   * - PENDING
     - A commit of this port is under way. Set by an accepted COMMIT write.
       Cleared once the sym_clk side has loaded the live configuration and
       the handshake has returned to idle, at most ten apb_clk cycles after
       the COMMIT write completes, or earlier when the commit fails.
   * - FAILED
     - SYM_RESET was seen while this port's commit was pending and before
       its acknowledge fell, and the outcome of the commit is unknown. A
       sym_clk reset after that clears the loaded configuration and leaves
       FAILED at 0. Cleared by the next accepted COMMIT write.
   * - BUSY
     - A capture of this port is running. Synchronised from sym_clk.
   * - DONE
     - A capture has finished since the last start. Synchronised from
       sym_clk, cleared by the next start and by a sym_clk reset.
   * - READY
     - MSE_A to MSE_D hold a new window result. Set when the results are
       copied in, cleared by writing 1.

Each MSE result is the sum of squared slicer errors over the window. It is
exact in 30 bits, because a window of 2^15 words with the largest error of
128 sums to 2^29, and bits [31:30] of MSE_A to MSE_D read 0.
A capture word holds ``echo_data`` in [31:0], ``out_data`` in [43:32],
``echo_valid`` in [44], ``out_valid`` in [45] and 0 in [47:46], all taken from
the tile's outputs in the same cycle. CAP_ADDR does not advance by itself.


Refused accesses
----------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Access
     - Refused when
   * - Any
     - The address is unmapped, or ``apb_paddr[1:0]`` is not 0
   * - Write to ID, STATUS, CAP_DATA_LO, CAP_DATA_HI or MSE_A to MSE_D
     - Always (read-only register)
   * - Write to CTRL or TAPS_A to TAPS_D
     - That port's commit is pending
   * - Write of 1 to COMMIT
     - That port's commit is pending, or SYM_RESET is 1
   * - Write of 1 to CAPTURE, or read of CAP_DATA_LO
     - SYM_RESET is 1 (refused at once, without waiting)
   * - Write of 1 to CAPTURE, or read of CAP_DATA_LO
     - A capture of that port is running (decided on the sym_clk side, after
       the wait)
   * - A waiting access
     - SYM_RESET rises before the answer arrives

A refused read of CAP_DATA_LO leaves CAP_DATA_HI unchanged.


Using the registers
===================

A configuration change of port p takes three steps.

#. Write CTRL and TAPS_A to TAPS_D of port p.
#. Write 1 to COMMIT.
#. Read COMMIT until PENDING is 0. If FAILED is 1, commit again once
   SYM_RESET reads 0.

Taps may be committed while the port decodes. Delays may not. To change a
delay, commit with ENABLE at 0, then commit the new delays with ENABLE at 1.

A capture and its read-out take these steps.

#. Write 1 to CAPTURE. The write waits until the sym_clk side has started
   the capture or refused it.
#. Read CAPTURE until DONE is 1. One read at the end of a capture can show
   BUSY and DONE both at 0 or both at 1. Both at 0 in two reads in a row
   mean that a sym_clk reset stopped the capture or cleared DONE.
#. For each address, write CAP_ADDR, read CAP_DATA_LO (which waits for the
   SRAM) and then read CAP_DATA_HI.

For the MSE, read MSE_STATUS until READY is 1, read MSE_A to MSE_D and write 1
to MSE_STATUS. A new window result overwrites MSE_A to MSE_D as soon as it
crosses. The four reads belong to one window only if they finish within one
window length of READY rising (2^MSE_SHIFT symbol periods, 8.2 us at the reset
value). A window's result is dropped only while an earlier result is still
crossing. A crossing ends less than 64 sym_clk cycles after the last word of
its window, so no result is dropped while MSE_SHIFT is 6 or more.


Where requests meet
===================

APB3 carries one transfer at a time, and two APB accesses cannot meet. They
meet events of the sym_clk side and the resets, and each case has the outcome
below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Shadow write (CTRL, TAPS_x) to port p while port p's commit is
       pending
     - PSLVERR, the shadow keeps its value. The other ports' shadows can be
       written.
   * - Write of 1 to COMMIT while that commit is pending
     - PSLVERR. The pending commit goes on.
   * - Commits of two ports close together
     - Independent. Each loads only its port, and their order is free.
   * - Read of CAP_DATA_LO while that port's capture runs
     - The read waits, then gets PSLVERR and 0. CAP_DATA_HI is unchanged and
       the capture goes on.
   * - Write of 1 to CAPTURE while that port's capture runs
     - The write waits, then gets PSLVERR. The running capture, BUSY and
       DONE are unaffected.
   * - Read of CAPTURE in the transfer after a start has completed
     - Shows the new capture (BUSY at 1, or DONE at 1 once it has ended),
       not the status from before the start. The sym_clk side changes
       BUSY and DONE no later than it raises the start acknowledge, and the
       next access phase comes at least two apb_clk cycles after the
       acknowledge is seen.
   * - Any access while SYM_RESET is 1
     - ID, STATUS, CTRL, TAPS_x, CAP_ADDR, CAP_DATA_HI, MSE_STATUS, MSE_x
       and reads of COMMIT and CAPTURE work as usual (BUSY and DONE read 0).
       A write of 1 to COMMIT or CAPTURE and a read of CAP_DATA_LO get
       PSLVERR at once.
   * - Write of 1 to COMMIT while SYM_RESET is 1
     - PSLVERR. Nothing is held or loaded, PENDING stays 0 and FAILED keeps
       its value.
   * - ``sym_rst_n`` asserted while a commit is pending
     - The reset clears the live configuration. The commit is cancelled, with
       PENDING at 0 and FAILED at 1, when SYM_RESET is seen first. If the
       acknowledge falls first, PENDING clears and FAILED stays 0. FAILED
       does not mean that nothing was loaded. A pulse shorter than about two
       apb_clk cycles can end before the commit request reaches the sym_clk
       side, which then loads the held words after the reset although
       COMMIT reports FAILED. Software therefore commits the port again once
       SYM_RESET reads 0, whatever COMMIT shows.
   * - ``sym_rst_n`` asserted during a waiting capture start or read
     - The access ends with PSLVERR as soon as SYM_RESET rises, unless the
       answer arrived first, in which case it completes normally. A capture
       that had started stops, and the SRAM keeps what was written. After a
       short pulse a start that got PSLVERR may still have started a
       capture, which BUSY and DONE show.
   * - ``sym_rst_n`` asserted during a capture with no access waiting
     - The capture stops, BUSY and DONE read 0, and the SRAM keeps the words
       already written. They can be read once SYM_RESET is 0.
   * - ``apb_rst_n`` asserted while a commit is pending
     - If the request had reached the sym_clk side, the live configuration
       takes the complete held words. If not, nothing is loaded. The live
       configuration never takes defaults or a mixture. After the reset
       PENDING and FAILED read 0, and the shadows hold their defaults
       (ENABLE 0). Software rewrites the shadows before it commits again.
   * - ``apb_rst_n`` asserted during a waiting access
     - The access is abandoned. A capture that the sym_clk side had started
       runs to its end, and a read result is dropped. An access phase that
       the master holds through the reset is then served again against the
       reset values, with the longer wait given under APB transfers.
   * - ``apb_rst_n`` asserted while an MSE result is crossing
     - If its request is still high, the result is taken after the reset and
       READY then reads 1. If it had already been taken, it is lost with the
       other MSE copies, and the next window brings a new one.
   * - New MSE result in the cycle of a write of 1 to MSE_STATUS
     - READY ends at 1. The set wins to avoid losing a result.
   * - Change of DELAY_x while the port is enabled
     - The pairs realign at once without refilling the lines, and the words
       around the change are decoded from misaligned samples. The order is
       free, and software must disable the port first.
   * - Change of MSE_SHIFT while the port is enabled
     - The running window ends on the first word that brings its count to
       at least 2^MSE_SHIFT with the new value, so a smaller shift can end it
       at once. Later windows have the new length.
   * - Access in the first cycle after the APB reset ends
     - Completes normally against the reset values. STATUS, BUSY and DONE
       show the current sym_clk state.
   * - Write of 1 to COMMIT in the first apb_clk cycle after ``sym_rst_n``
       rises
     - Either refused with PSLVERR or accepted. The outcome is not fixed,
       because SYM_RESET passes synchronisers. The first COMMIT after STATUS
       reads SYM_RESET at 0 is accepted.
   * - Access in the first cycle after SYM_RESET returns to 0
     - Completes normally. The sym_clk side is already running, and a commit
       is accepted.


Resets at the ports
===================

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Seen at the ports
   * - ``sym_rst_n``
     - All ports are disabled and drop ``eq<p>`` beats until a commit
       enables it again. ``pcs<p>_valid`` and ``pcs<p>_data`` are 0. The
       decisions of symbols in flight are lost. ``adc_out`` keeps following
       ``adc_in``. APB answers as in the table above. SYM_RESET reads 1
       only during the reset and for about two apb_clk cycles after it.
       Apart from FAILED, which marks only some of the resets that meet a
       pending commit, the block keeps no record of a sym_clk reset once
       SYM_RESET has returned to 0. The chip must therefore tell software of
       each sym_clk reset, after which every port is committed again.
   * - ``apb_rst_n``
     - ``apb_pready`` is 0 until the APB logic leaves reset. The registers
       take their reset values. The decoders keep running on the live
       configuration, and ``pcs<p>`` and ``adc_out`` carry on unchanged.

``adc_out`` has no reset and is unknown until six cycles of known ``adc_in``
have passed. All other outputs are known once the resets have been applied
with both clocks running.
