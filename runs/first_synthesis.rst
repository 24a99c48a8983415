First synthesis of both levels
==============================

Both levels were synthesized at full size with Yosys (read_slang, the kit's slow Liberty, ABC mapping for delay
without buffer insertion), with the hierarchy kept for the count and flattened for the netlist. The tile ran at its
default survivor depth of 14. Scan flops are not in these figures; scan replacement in the floorplan stage adds
about a fifth to the register area.

Yosys reported for the tile::

    91305 9.69E+05 tcd_tile
    Chip area for top module '\tcd_tile': 968673.799800
         of which used for sequential elements: 221428.8 (22.86%)

Tile, cells and area including submodules:

================== ======== ============
Unit               Cells    Area (um2)
================== ======== ============
tcd_lookahead       47,434     488,000
tcd_acs             35,082     320,000
tcd_survivor         6,582     116,000
tcd_tile_in          1,969      34,300
tcd_adc_stage          129       6,280
tcd_reset_sync           7         152
tcd_clock_gate           1          31
tile's own logic       101       3,900
**tcd_tile**        91,305     968,674
================== ======== ============

The tile has 4,520 flip-flops (221,000 um2). Both decision registers of the loop survive synthesis
(``u_acs.decision`` and ``u_acs.survivor_decision``, 32 flip-flops each).

Top level, its own cells (tiles and SRAMs are macros):

==================== ======== ============
Unit                 Cells    Area (um2)
==================== ======== ============
tcd_mse (4)            23,229     298,700
tcd_apb_regs            5,231      98,400
tcd_deskew (4)          5,379      85,600
tcd_config_cdc (4)      2,756      80,000
tcd_capture (4)           864      21,400
tcd_capture_ram (4)       796      14,200
tcd_adc_edge (2)          258      12,600
tcd_reset_sync (3)         21         457
top's own logic           ~210      ~8,000
**own cells**          38,744     619,200
SRAMs (4)                   4     283,400
==================== ======== ============

The top has 6,463 flip-flops. The synthesis of the tile takes about 5 minutes and that of the top 1.5 minutes.

Diagnosis
---------

The plan expects 19,000 tile cells and 12,000 top cells. The tile synthesizes to 4.8 times its plan, and the
look-ahead alone holds half of it: 160 residual subtractions with three tap products each, for every state.
The survivor unit moves by about 470 cells per stage of depth, so no survivor depth from 12 to 16 comes near
19,000 cells. The nearest is 12, at about 90,400 cells. The top's own logic is 3.2 times its plan, mostly the
four MSE monitors. Both exceed the ceilings of the sign-off limits (a synthesized netlist may hold 1.5 times
the planned cell count: 57,000 for the tile and 36,000 for the top).

Outline derived from this synthesis
-----------------------------------

With scan flops the tile holds 1,034,500 um2 of cells. At 54% and the planned height over width of 1.067 this gives
a core of 1,340.16 x 1,432.62 um and a tile of 1,349.76 x 1,440.18 um, against the first estimate of
1,040 x 1,110 um. The top then needs a 150 um west zone (its APB and reset logic would fill 111 um), a 150 um east
zone, a 181 um north band and a 170 um south band, and with 20.16 um channels its die is 5,779.20 x 1,810.62 um
(3.2 to 1), against the first estimate of 4,550 x 1,510 um.

Not checked yet: timing of either level at this size, and whether the RTL will shrink before the outline is fixed.
