Flat timing against the tile's views: the scan_in hops into tile 0
=====================================================================

The specification asks that the tile's per-corner timing models agree with flat timing. ``make flat-timing``
(scripts/flat_timing.py) times the top twice at each mode and corner, once with the tiles flat (their
netlist and SPEF under each instance) and once on the tile's Liberty views, and compares every path that
crosses a tile pin within 0.05 ns.

On the final databases of the previous work (the tile after its final stage's sizing round, the top of the
floorplan of commit dd08258; runs/top_floorplan.rst), every comparison was within 0.05 ns but the eight
hops from the ``scan_in[0..7]`` ports into ``u_tile0/scan_in[n]``: the views read them up to 0.077 ns
more optimistic for setup and 0.068 ns more pessimistic for hold, at the slow corner in both modes.

Trace
-----

``report_checks -through u_tile0/scan_in[5]`` in both sessions (shift mode, slow corner, sta on the same
netlists and SPEF as the script), in ns:

====================================== =========== =============
point                                  flat        views
====================================== =========== =============
port budget's reference edge           4.4077      4.3150
arrival at ``u_tile0/scan_in[5]``      24.9679     24.8751
pin to ``SCD`` of the first flop       0.9503      (in the view)
slack                                  17.5060     17.5829
====================================== =========== =============

The port's own path (input buffer, the net to the tile) is the same in both sessions to 0.1 ps. The
difference is the edge that the port budget counts from. The top's constraints give every port budget
against the mean clock arrival at the registers (``at_mean_arrival`` of the sign-off's SDC helper,
sourced by flow/sdc/tcd_top.func.sdc and tcd_top.shift.sdc), and the helper picks the register nearest
that mean as a ``-reference_pin``. Flat, the mean counts the tiles' 23,000 registers too, and the helper
picked ``u_tile0/u_acs.branch_choice[208]$_DFFE_PN0P_/CLK`` (4.408 ns). On the views, the tiles have no
registers, and it picked ``g_port[1].u_mse.g_pair[2].partial_q[10]$_DFF_P_/CLK`` (4.315 ns). The flat
session launched every input 0.093 ns later, and so read setup 0.093 ns worse and hold 0.093 ns better
than the views on every path from a port. Only the scan inputs of tile 0 run from ports into a tile, so
only they showed it. Counted from the same edge, the view reads this hop 0.016 ns more pessimistic than
flat timing.

The views are not at fault: the two sessions were timed against different constraints. Sign-off at the top
times the tiles as views, as the views' session does.

Fix
---

scripts/flat_timing.py now runs the sessions on the views first. Each writes the reference pin that the
constraints chose for each clock, and the flat session at the same mode and corner reads a copy of the
constraints (``<out>/<mode>_<corner>_flat.sdc``) in which every ``[at_mean_arrival CLOCK]`` is that pin.
The script fails when the constraints ask for a mean arrival in a form that it cannot pin, when the two
sets of clocks differ, or when the pin does not name one pin in the flat design.
tests/test_scripts_timing.py runs it on the stand-in design with constraints that use the helper, and on
a bad copy that asks for the mean through a command substitution, which fails.

Result
------

``python3 scripts/flat_timing.py`` with the same inputs as ``make flat-timing`` (``--jobs 2``), on the same
final databases: 8 sessions, 18 to 23 s on the views and 146 to 160 s flat. The reference pins were
``g_port[1].u_mse.g_pair[2].partial_q[10]$_DFF_P_/CLK`` (sym_clk) and
``g_port[3].u_config.hold_taps[19]$_DFFE_PP_/CLK`` (apb_clk) at the slow corner, and
``u_adc_east.q[28]$_DFF_P_/CLK`` and ``u_regs.shadow_taps[57]$_DFFE_PN0P_/CLK`` at the fast corner.
One item misses, the tile's own loop::

    FAIL func slow flat setup: WNS -1.050 ns, TNS -1555.629 ns (tiles as views: WNS 0.153, TNS 0.000)
    FAIL flat_timing: 1 items missed

Every comparison passes in both modes at both corners. The eight ``scan_in`` hops into tile 0 now read
-0.022 to +0.025 ns apart at the slow corner (setup on the views more pessimistic, hold more optimistic)
and within 0.005 ns at the fast corner. The largest difference of each session pair (view slack less flat
slack):

============ ========================================== ========================================
mode, corner setup                                      hold
============ ========================================== ========================================
func slow    +0.039 ns (``u_tile3/echo_data[20]``)      +0.037 ns (``u_tile0/adc_in[0]``)
func fast    +0.007 ns (``u_tile0/out_data[1]``)        -0.006 ns (``u_tile0/out_data[0]``)
shift slow   +0.039 ns (``u_tile3/echo_data[12]``)      +0.037 ns (``u_tile0/adc_in[0]``)
shift fast   +0.007 ns (``u_tile0/out_data[1]``)        -0.006 ns (``u_tile0/out_data[0]``)
============ ========================================== ========================================

Flat hold is met (+0.224 ns slow, +0.062 ns fast), and every top path meets setup flat (the tile views'
session reads +0.153 ns). The flat setup miss is the tile's add-compare-select loop inside the tiles, as in
the tile's own sign-off.
