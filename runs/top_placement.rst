Placement of the top on the tile's placed views
===============================================

The top (its own 38,700 synthesized cells, four SRAMs, four tiles by their abstract) was placed and repaired at
both corners on the views of the placed tile. Two runs failed before this one, and each changed the flow.

The first stopped on the SRAM's Liberty::

    [ERROR RSZ-0169] Max cap for driver u_ram3.u_sram/A_DOUT[9] of type RM_IHPSG13_1P_256x48_c2_bm_bist is unreasonably small 0.000pF.

The view limits the read data to ``"6.4e-14"`` in a library counted in pF, while its own delay tables run to
0.064 pF, so the limit is 64 fF written in farads. The flow now reads a copy with 0.064, and the top's SDCs hold
those pins to 64 fF. Before it stopped, repair_design had spent 20 minutes rebuilding the Steiner tree of the
6,468-pin scan_en net spread over the 5.7 mm die. Each scan chain now takes scan_en from a buffer of its own at
the chain's middle, and the whole placement stage then took 8 minutes.

The second run failed check_placement, because the ADC edge registers were fixed in rows counted on the uncut row
list, while cut_rows had split the rows around the macros. Each register now goes into the row piece that holds
both its column and its pin's height.

============================== ==================
Placed top                     value
============================== ==================
setup WNS, slow (ns)           -0.320
setup TNS, slow (ns)           -3.273
hold WNS, fast (ns)            +0.022
cells (own)                    39,856
cell area (um2)                761,427
utilization                    0.422 (plan 0.52)
hold buffers                   358
stage time (8 threads)         8 min
============================== ==================

Setup repair took the worst slack from -2.289 to -0.389 ns. The worst path left is the APB read, combinational
from ``apb_paddr[8]`` (16 ns input budget) to ``apb_prdata[12]`` (16 ns output budget), which leaves 7.76 ns for
the decode and the read mux. The placer spread the APB registers along the north band (median x 2,561 um of
5,292 um), next to the live configuration of each port, so the read mux gathers its data across the die. A
registered read, or the shadow registers at the west zone, would remove this path. Next comes the MSE accumulator
carry of port 1, -0.053 ns. Hold repair added 358 delay cells, mostly on the SRAMs' A_DIN and A_ADDR inputs.

The tile's placed Liberty gave its clock pin a ``max_clock_tree_path`` of 58 ns, because the tile's clock net had
no tree yet. The tile-to-tile paths of this run are therefore not meaningful. The tile's views must be written
after its clock tree, a stage that is being added to the flow and is not part of the committed Makefile yet.

Not checked: the top's own clock tree, routing and extraction.

On the tile's views written after its clock tree, the top's paths through the tiles became real, and the worst
path was the end of a scan chain in functional mode::

    Startpoint: u_tile3 (falling edge-triggered flip-flop clocked by sym_clk)
    Endpoint: scan_out[6] (output port clocked by sym_clk)
                                        -4.784   slack (VIOLATED)

The lock-up latch of the last tile launches at the falling edge, and the chain then runs back across the die to
the west pins, which no 8 ns cycle allows. Only a shifting chain is ever sampled at scan_out, so both levels'
functional SDCs now exclude the paths to scan_out with a written reason, and the shift mode times them at 40 ns.
The tile's views keep the arc, since the top's shift mode needs it.

============================== ================= ================= =================
Placed top                     placed-tile views clock-tree views  scan_out excepted
============================== ================= ================= =================
setup WNS, slow (ns)           -0.320            -4.784 (scan_out) -1.520
setup TNS, slow (ns)           -3.273            -64.0             -15.7
worst APB read (ns)            -0.320            -1.710            -1.520
worst sym_clk path (ns)        -0.053            -0.82             -0.823
hold WNS, fast (ns)            +0.022            +0.017            +0.017
hold buffers                   358                                 1,014
cells                          39,856            40,495            40,587
cell area (um2)                761,427           774,377           775,084
utilization                    0.422                               0.441
============================== ================= ================= =================

In the last run 34 endpoints fail setup: 24 APB read data outputs, the three tiles' ``in_valid`` pins (-0.82 ns
at ``u_tile0``, from ``g_port[0].u_config.live_delay`` through the deskew's fill compare) and seven MSE
registers by at most 0.18 ns. The tile's view leaves the top only 1.96 ns before ``in_valid``, since the tile's
own path from that pin (the accept, the drain count and the clock gate's enable) uses more than its 3.86 ns
budget. These paths count against the tiles' clock pins with their 2 ns of insertion, while the top's own
registers still have ideal clocks, so the top's clock tree will move them. Hold repair now adds 1,014 delay
cells, most of them at the SRAMs' inputs and on the ADC bus into the east register. check_floorplan.py passes
everything except the top's utilization, and check_logs.py passes all of the stage logs.
