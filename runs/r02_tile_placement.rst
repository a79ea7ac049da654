r02: first placement of the tile
================================

The tile flow ran from synthesis to detailed placement on the committed RTL
of 9cf74d5, at 889 ps with SS timing, 5% OCV, 27 ps setup and 8 ps hold
uncertainty and ideal clocks.

Global placement alone, without sizing, read -84.4 ps of setup slack. Placing
the lane and recurrence registers into their bit-slice rows moved it to
-119.2 ps. The worst paths then were:

::

    u_recur.use_bank -> u_recur.wa_z_*_high, wc_x2_*, dr_imag_low   -105 ps, 20 to 23 cells
    in_row[n] -> mac_lane[n].u_cmac.ai_xr_high / ai_xi_high       -119 ps, 14 to 16 cells

The first is in the RTL: ``use_bank`` selects 168 operand bits through a mux
tree in the same cycle as the multiply. The second is the fanout of each pin
register into four partial-product multipliers. Repair that keeps each cell's
threshold first closed both, for 4.8% more area and 1,317 buffers:

=========================== ============= ============
figure                      before repair after repair
=========================== ============= ============
worst setup slack at SS     -119.2 ps     +46.5 ps
TNS                         -10,990 ps    0
worst hold slack (ideal)    not read      +5.0 ps
cells                       16,320        17,529
SLVT share                  1.6%          1.7%
utilization                 58.0%         61.6%
=========================== ============= ============

All 1,979 slice registers ended within 1.17 um of their sites, and the five
chains hold 397 or 398 flops each. The placed netlist was proved equal to the
RTL. Repair that also swapped thresholds reached the same slack with 22%
SLVT, so threshold swaps were kept out of the first repair. The ``use_bank``
mux is left in the RTL while the slack holds; it is the first place to look
if the routed tile misses.
