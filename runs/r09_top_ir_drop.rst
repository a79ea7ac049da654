r09: static IR drop of the top level
====================================

Sign-off's power and drop checks ran on the routed top of r08, with the
workload's activity, each tile at the power of its own run (0.91 mW) and
the SRAMs at their Liberty power plus the specification's 5 mW and 2 mW.
The SRAMs draw 129 of the 140 mW, about 8.2 mW each.

::

    fail drop/VDD: 3.2783 % (at most 2), 20.7 mV at u_iter_store.u_west_a.u_regfile (148.684, 106.512)
    fail drop/VSS: 3.4386 % (at most 2), 21.7 mV at u_iter_store.u_east_mf.u_regfile (411.34, 106.128)

The worst points were the six iterate macros. Each is 8.36 um wide, so only
two or three M7 straps of each net cross it, and their current runs along
M7 to the nearest M8 strap, up to 5.4 um away at a pitch of 10.8 um. The
grid was changed in two places, and the bumps were modelled more closely:

* M7 straps of 0.416 um in place of 0.288 um, still every 2.7 um for each
  net (31% of M7, which routing uses to under a tenth);
* M8 straps every 5.4 um for each net in place of 10.8 um (M8 carries no
  signal);
* each bump, 50 um from the next of its rail as before, feeds the M9 straps
  of its rail under its 16 um pad at three points 6 um apart along each
  strap, in place of one.

============ ================ ================
rail         before           after
============ ================ ================
VDD          3.28% (20.7 mV)  1.80% (11.4 mV)
VSS          3.44% (21.7 mV)  1.82% (11.5 mV)
============ ================ ================

The limit for the top is the specification's 2%, with 1% left to a tile.
The two grid changes and the bump model were judged together, so their
shares are not known. The SRAM power, and so the drop, are estimates: the
macros' views are typical only and carry no power of a real array.
