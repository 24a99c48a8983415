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
