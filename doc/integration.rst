==============================
Raccoon-TCD integration notes
==============================

Raccoon-TCD (``tcd_top``) is a hard block of the receive path. It sits
between the front end on its west edge and the canceller on its east edge,
takes each port's equalized samples on its north edge and gives the decisions
to the PCS on its south edge. Inside it, four placements of the decoder tile
(``tcd_tile``) stand in one row at R0, with each port's capture SRAM above its
tile. The front end's 128-bit ADC bus crosses the block in exactly 6 cycles.
The block is configured over APB3 and runs on ``sym_clk`` (125 MHz) and
``apb_clk`` (25 MHz, asynchronous).

The block is not signed off. Release 1.1 was built from a clean clone and run
through the whole sign-off at both levels (Release 1.1, runs/release_1_1.rst;
flow and RTL of commit a53976b). It changes the tile's RTL and the top's
arrangement against release 1.0 (commit dd30e68, runs/release_1_0.rst), and
the figures below are release 1.1's unless they name release 1.0 or 1.2.
Release 1.2 changes only the top's RTL (the capture SRAMs' pins) and lays the
top out again. Its tile is the build of commit 492a49c with the final stage of
commit 39a2506, and its top is the layout of commit 270511b on that build, whose
eco and later stages ran again above that tile. Both were run through the whole
sign-off (Release 1.2, runs/tile_markers.rst). It is not signed off either, on
the tile's setup slack (open items below).
The open items at the end list what is missing, with their figures. Every figure here names its run record and commit. A
figure marked *estimate* rests on the tile's abstract or timing views, or on
typical-corner models only.


Hand-off views
==============

``make handoff`` collects both levels' views from their final databases into
``build/handoff/tcd_tile`` and ``build/handoff/tcd_top``, and
``build/handoff/manifest.csv`` names the commit, the stage and database and the
checksum of each file. The check at its end fails on a view that differs from
the manifest and on a Liberty view without ``pg_pin`` groups for VDD and VSS.

.. list-table::
   :header-rows: 1
   :widths: 30 36 34

   * - View
     - Files, per level
     - Written by
   * - Layout
     - ``<level>.gds``
     - the final stage's DEF streamed with the cells', SRAM's and tile's
       layouts
   * - Abstract
     - ``<level>.lef``
     - ``write_abstract_lef`` on the final database (slow-corner session)
   * - Timing models
     - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``write_timing_model``, one corner per session, with the check values
       timed again on the routed database
   * - Netlists
     - ``<level>.v``, and ``<level>.supplies.v`` with VDD and VSS
     - ``write_verilog`` without fillers, and with ``-include_pwr_gnd``
   * - Parasitics
     - ``<level>_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - OpenRCX, capacitance 12% above and below nominal at slow and fast
   * - Constraints
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - ``write_sdc`` from the flow's constraints on the final database, with
       the budgets' reference registers written out
   * - Pin order
     - ``tcd_top.west.txt``, ``tcd_top.east.txt``
     - the final abstract, ``adc_in`` first on the west edge

Each pin-order line gives the pin, its bus and bit, its direction, its layer
and its centre in um from the die's south-west corner.

The constraints count every port budget from the clock arrival at one
register near the mean arrival of the level's registers. The written SDC
names that register (``-reference_pin``), so it reads with the netlist alone.
At the chip the block is timed through its Liberty views, and the SDC records
what the block was closed against.

The top's views contain the tile as a macro. Its timing models are built on
the tile's Liberty views and its parasitics stop at the tile pins, so the
tile's own views and netlist go with them. The SRAM
(``RM_IHPSG13_1P_256x48_c2_bm_bist``) comes from the kit, whose fast-corner
view at -55 °C stands in for -40 °C.


Outline
=======

The block is about 3:1, long from west to east. Tiles 0 to 3 run from west to
east in the order of the ADC bus. Above each tile, the north band holds its
port's logic and its SRAM at R0, centred in the band's height with its pins
facing the tile.

The outline below is that of release 1.1's floorplan, commit 69294a8 (the
Top floorplan record, The SRAMs in the north band). It has been run through
the global route, not routed in detail.

.. list-table:: Outline
   :header-rows: 1
   :widths: 34 34 32

   * - Quantity
     - Value
     - Run record, commit
   * - Die of ``tcd_top``
     - 4,966.56 × 1,640.52 um (8.148 mm², 3.0:1)
     - Top floorplan, the SRAMs in the north band, 69294a8
   * - Core margin
     - 9.60 um west and east, 7.56 um north and south
     - same
   * - Tile outline, four at R0
     - 1,200.00 × 1,281.42 um (1.538 mm²)
     - the tile's floorplan at depth 12, 56a114c
   * - Channels between tiles
     - 24.96 um
     - same as the die
   * - West and east zones, north band, row under the tiles
     - 37.92 and 34.56 um, 325.08 um, 18.90 um
     - same as the die
   * - SRAMs, four at R0
     - 596 × 119 um each, 10 um halo
     - the kit's SRAM view, the top's floorplan
   * - Starting utilization, top and tile
     - 52.24% and 53.84%
     - same as the die, and the tile's floorplan
   * - Signal pins, west, east, north, south
     - 232, 128, 133, 52
     - the pin-order files of that floorplan and the port list

Pins and layers
===============

.. list-table::
   :header-rows: 1
   :widths: 12 48 14 26

   * - Edge
     - ``tcd_top`` pins
     - Layer
     - Neighbour
   * - West
     - ``adc_in[127:0]`` at the heights of tile 0's bus pins, with
       ``scan_in[7:0]`` at the heights of tile 0's scan inputs among them;
       the resets, the other scan pins, APB and ``apb_clk`` beside the north
       band
     - Metal3
     - Front end, APB master, test
   * - East
     - ``adc_out[127:0]`` at the heights of tile 3's bus pins
     - Metal3
     - Canceller
   * - North
     - ``eq<p>_valid`` and ``eq<p>_data`` above tile p, ``sym_clk`` at the
       middle
     - Metal4
     - Equalizer, clock
   * - South
     - ``pcs<p>_valid`` and ``pcs<p>_data`` below tile p, each under the
       tile's own decision pin
     - Metal4
     - PCS
   * - Supplies
     - VDD and VSS, horizontal straps across the die
     - TopMetal2
     - Chip grid

Since every tile's bus pins have the same offsets on its west and east edges,
``adc_in[n]`` and ``adc_out[n]`` sit at the same height. Top signals use
Metal1 to Metal5 and do not cross the tiles, since the router gives no
capacity over them. Inside a tile, signals use
Metal1 to Metal4, with its bus pins on Metal3, its north and south pins on
Metal4 and its supply pins on TopMetal1.


Power grid
==========

The top's grid has Metal1 rails in its bands and zones, Metal5 straps over
the SRAMs (whose supply pins are on Metal4), TopMetal1 straps outside the
tiles and horizontal TopMetal2 straps across the whole die, which join each
tile's TopMetal1 straps. The TopMetal2 straps are the block's supply pins and
run to the west and east outline. The chip's grid connects there on
TopMetal2.

The specification allows a static drop of 3% per rail inside the block, and
the two levels share it at 1.5% each (18 mV at 1.2 V). Each level's drop is
measured from its own supply pins, the top's from its TopMetal2 pins. The
chip's own drop up to those pins comes on top and is the chip's budget.

.. list-table::
   :header-rows: 1
   :widths: 14 42 22 22

   * - Level
     - Grid
     - Static drop, limit
     - Measured
   * - ``tcd_top``
     - Metal1 rails (0.44 um), Metal5 over the SRAMs (2.0 um every
       10.08 um), TopMetal1 and TopMetal2 straps of 2.2 um every 75.6 um
     - 1.5% per rail
     - 0.201% VDD, 0.307% VSS (estimate)
   * - ``tcd_tile``
     - Metal1 rails (0.44 um), vertical TopMetal1 straps of 2.2 um every
       75.6 um, which are its pins
     - 1.5% per rail
     - 0.091% VDD, 0.093% VSS

Both drops come from the release 1.1 sign-off runs (Release 1.1, a53976b).
The top's figure is an estimate because each tile counts there as the current
at its pins. The block draws about 378 mW on the testbench's workload
(typical corner, tiles counted with 76.2 mW each from the tile's own run), or
about 315 mA at 1.2 V, which is an estimate (same run).


Halos and keep-outs
===================

Inside the block each tile and each SRAM has a 10 um halo without rows, the
channels between the tiles hold no rows, and the rows whose rail lies within
3 um of a tile's halo are cut along the tile row. The block's rows end at its
core margin, so it needs no halo of its own beyond the chip's spacing rules.

The block uses every layer from Metal1 to TopMetal2, so nothing of the chip
may be placed or routed over its outline. A routing blockage over the whole
outline on every layer keeps it so, whatever the abstract obstructs. The block
carries no metal fill.


Clocks
======

``sym_clk`` enters at the middle of the north edge and feeds the four tiles
and all top logic except APB. ``apb_clk`` enters on the west edge and feeds
the APB slave and the apb_clk ends of the crossings. In shift mode both run
at 40 ns and each shifts its own chains.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Clock
     - Period
     - Insertion, specification
     - Measured
   * - ``sym_clk``
     - 8 ns (shift 40 ns)
     - at most 4.6 ns, skew at most 0.6 ns over both levels
     - release 1.2: latest 4.114 ns and skew 0.468 ns at the slow corner,
       1.793 ns and 0.277 ns at the fast corner, over 23,110 registers of
       both levels; release 1.1: 4.085 ns and 0.447 ns slow, 1.721 ns and
       0.216 ns fast
   * - ``apb_clk``
     - 40 ns, asynchronous
     - at most 4.6 ns, skew at most 0.6 ns over its registers
     - latest 3.621 ns and skew 0.424 ns at the slow corner, 1.570 ns and
       0.220 ns at the fast corner, over its 1,935 registers (release 1.2);
       port registers within 0.232 ns of their mean in release 1.1
       (functional mode)

The flat figures are measured by ``make clock-flat`` on both levels' final
databases, and the port skews by the top's sign-off run (Release 1.2, top of
commit 270511b; Release 1.1, a53976b). The ``sym_clk`` port registers lie
within 0.283 ns of the mean arrival in functional mode in release 1.2
(0.206 ns in release 1.1).

The block's port budgets count from the mean clock arrival at its registers.
The chip therefore balances ``sym_clk`` so that the block's registers and the
registers of the front end, equalizer, PCS and canceller that exchange data
with it are clocked together. The block's pin is a sink whose own insertion
is the one that the top's Liberty views give for the ``sym_clk`` pin at each
corner, and the chip delivers the clock to it that much earlier than to its
neighbours' registers. With the slow-corner figures above, the block's
registers are clocked 3.64 to 4.09 ns after its pin.


Resets
======

Both resets are active low, asserted asynchronously and released through a
two-flop synchroniser in their own domain, so the chip may release them in
any cycle. Each tile synchronises ``sym_rst_n`` itself, and the tiles and the
top may leave reset one cycle apart. The outputs are known once both resets
have been applied with both clocks running. ``adc_out`` has no reset and
follows ``adc_in`` 6 cycles later.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Cleared
     - Keeps working
   * - ``sym_rst_n``
     - Decoders, deskew, MSE windows, capture state, the live configuration
       (every port disabled), the eq and PCS registers. ``pcs<p>`` outputs
       read 0 and eq beats are dropped until each port is committed again.
     - APB, with STATUS.SYM_RESET at 1. Accesses to sym_clk resources get
       PSLVERR, and a pending commit ends as given in the interface
       specification (section Where requests meet). The ADC bus and the
       SRAM contents are untouched.
   * - ``apb_rst_n``
     - APB registers and shadows to their reset values. ``apb_pready`` is 0
       until the second ``apb_clk`` edge after release.
     - Decoders on the live configuration, ``pcs<p>``, MSE, a running
       capture and the ADC bus

The interface specification (section Resets at the ports) says how long
software can see a sym_clk reset in STATUS.SYM_RESET, and why the chip must
tell software of each one.

In shift mode both resets are held released and ``scan_mode`` bypasses the
synchronisers.


Interfaces
==========

Each budget below is the specification's share of the cycle that lies outside
the block. It counts from the mean clock arrival at the block's registers,
with the 0.24 ns setup and 0.05 ns hold uncertainty and the 5% OCV inside the
block's share. The block was closed with a ``sg13g2_buf_4`` driving each
input and 15 fF on each output, so a neighbour drives at least as strongly
and loads an output with at most 15 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 26 10 14 34

   * - Neighbour
     - Ports
     - Clock
     - Budget outside
     - The neighbour must meet
   * - Equalizer
     - ``eq<p>_valid``, ``eq<p>_data``, north
     - sym_clk
     - 3.2 ns in
     - data at the pin at most 3.2 ns after the clock, and held until the
       clock edge (0 ns)
   * - PCS
     - ``pcs<p>_valid``, ``pcs<p>_data``, south
     - sym_clk
     - 4.0 ns out
     - its wire and setup within 4.0 ns before the next edge, and its hold
       met by the wire alone (0 ns)
   * - Front end
     - ``adc_in``, west
     - sym_clk
     - 4.4 ns in
     - data at the pin at most 4.4 ns after the clock, held until the edge
   * - Canceller
     - ``adc_out``, east
     - sym_clk
     - 3.6 ns out
     - its wire and setup within 3.6 ns, hold met by the wire alone
   * - APB master
     - ``apb_p*``, west
     - apb_clk
     - 16 ns in and out
     - APB3 timing within 16 ns on each side
   * - Tester
     - ``scan_in``, ``scan_out``, ``scan_en``, ``scan_mode``, west
     - both, 40 ns
     - 20 ns in and out
     - ``scan_out`` strobed against the falling edge

The top's sign-off passes every budget, with setup +0.109 ns at the slow
corner and hold +0.057 ns at the fast corner (Release 1.1, a53976b). These
slacks are estimates, since the top is timed on the tile's Liberty views.
Flat timing of both final databases meets every top path, and every path
across a tile pin reads within 0.05 ns of the views in both modes at both
corners (Release 1.1; the flat setup miss is the tile's own loop).


Latency
=======

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Path
     - Specification
     - Design
     - Measured
   * - ``adc_in`` to ``adc_out``
     - exactly 6 cycles
     - 6
     - 6
   * - Tile input to decision, L
     - at most 22 cycles
     - ``SURVIVOR_DEPTH`` + 5 = 17
     - 17
   * - ``eq<p>`` to ``pcs<p>``, pair delays 0
     -
     - L + 2 = 19
     -
   * - Sample to its decision in a capture word
     -
     - L - 1 = 16 words
     - checked by the capture run

Both latencies are fixed and never depend on the traffic. A cycle without
``eq<p>_valid`` is a gap, and ``pcs<p>_valid`` repeats the pattern of gaps 19
cycles later. The measured figures are the testbench's, from the locked
bench on the RTL at survivor depth 12. A pair with a nonzero delay waits that
many accepted beats before its sample reaches the tile.


Scan
====

Scan is full, with muxed-D flops. Chains 0 to 7 run on ``sym_clk`` and chain 8
on ``apb_clk``, so no chain mixes the clocks. Chain n (0 to 7) runs from
``scan_in[n]`` on the west edge through chain n of tiles 0, 1, 2 and 3, then
through the top's own ``sym_clk`` flops of that chain, and ends in a lock-up
latch before ``scan_out[n]``. Each tile chain ends in its own lock-up latch,
which covers the hop to the next tile and the hop from tile 3 to the top's
flops. Chain 8 runs through the top's ``apb_clk`` flops and ends in a lock-up
latch as well. The latches (``sg13g2_dllrq_1``) are open while their clock is
low, so each chain's last bit changes after the falling edge.

.. list-table:: Chain lengths of the current layout
   :header-rows: 1
   :widths: 30 35 35

   * - Chain
     - Registers
     - Of which
   * - 0 to 7, ``sym_clk``
     - 2,880 to 2,885
     - 4 × 572 or 4 × 573 in the tiles, 592 to 593 in the top
   * - 8, ``apb_clk``
     - 1,934
     - all in the top

The lengths come from the scan shift simulation of the final netlists
(Release 1.1, a53976b). A full load takes 2,885 shifts, or 115 us at
25 MHz.

In shift mode ``scan_en`` and ``scan_mode`` are 1, both resets are held at 1
and both clocks run at 40 ns. ``scan_mode`` also forces the tiles' clock gates
open. In functional operation ``scan_en`` and ``scan_mode`` are 0.


Bring-up over APB
=================

The registers are specified in the interface specification (section Register
map). Port p has its registers at P = 0x100·(p + 1).

#. With both clocks running, assert and release ``sym_rst_n`` and
   ``apb_rst_n``.
#. Read ID (0x000), which returns 0x5443_4401, and read STATUS (0x004) until
   SYM_RESET is 0.
#. For each port, write CTRL (P + 0x00) and TAPS_A to TAPS_D (P + 0x04 to
   P + 0x10). For example, CTRL = 0x0A00_0001 enables the port with every
   pair delay at 0 and a window of 1,024 words.
#. Write 1 to COMMIT (P + 0x14) and read COMMIT until PENDING is 0. If FAILED
   is 1, the port is committed again once SYM_RESET reads 0.
#. Start the equalizer streams. The first beat accepted is the one in the
   first cycle in which the live ENABLE is 1, and its decision leaves
   ``pcs<p>`` L + 2 = 19 cycles later.
#. To check a link, read MSE_STATUS (P + 0x28) until READY is 1, read MSE_A to
   MSE_D (P + 0x30 to P + 0x3C) and write 1 to MSE_STATUS.

Taps may be committed while a port decodes, but pair delays may not. To
change a delay, commit with ENABLE at 0 and then commit the new delays with
ENABLE at 1. After any ``sym_rst_n`` every port stays disabled until it is
committed again.


Open items
==========

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Figure
   * - Tile setup slack
     - -0.78111 ns at the slow corner in the add-compare-select loop, TNS
       -231.6 ns, in the tile's whole sign-off run of release 1.2 (run
       record tile_markers; release 1.1 read -0.78102 ns and release 1.0
       -1.050 ns). Flat timing shows the same loop.
   * - Top's ``levels``
     - open while the tile's setup slack is: the top's whole run of release
       1.2 passes its other 29 checks, LVS with 11 of 11 items among them
       (run record tile_markers)
   * - Density
     - the block has no metal fill, and the kit's density rules are not
       checked

Each row names its run record. The other figures in these notes come from the
release 1.1 run (a53976b), unless they name another.
