r24: trials of revision 1.3
===========================

Each trial ran the flow from the stage that changed in a scratch build with
``THREADS=8``. Hold buffers are counted by ``make report-hold-buffers`` on
the stage named; the sign-off figures are ``signoff run signoff/LEVEL.toml
--only timing`` (or ``--only slack``) with its own ``--out``, and the flat
figures ``make check-flat-timing``. Where a trial has no sign-off figure, none
was run.

The causes
----------

A scratch session stopped the top's tree stage before its hold repair and
listed every hold end under 20 ps at FF and SS. With the chains in tree order
and the SRAMs scheduled, the top's hold buffers at global route still rose
(trial 4), and the paths showed why:

- The SRAMs' clock buffers first joined the delay buffers ahead of the taps
  with their wires. The delay buffers slowed from about 15 to 20-27 ps each at
  FF, the taps came late, and the Gram input port registers read -59 ps
  where they had read -11.5 ps.
- The setup repair at the tree and at global route ended by sizing every cell
  for area, paths that met included: 284 to 2,338 buffers came off short
  paths, and the next hold repair added up to 2,421 (the tools' notes give
  the lines).
- At global route the router's estimate put a leaf branch of a tap's tree up
  to 60 ps later at SS than extraction later found it, while the register
  files' clocks, which leave the trunk higher up, moved less: a read from the
  west register file to ``u_bcast.west_x1_word[5]`` read -54.1 ps there and
  +121.2 ps on the routed layout, with six hold buffers that the latter did
  not need. Repaired on that estimate, trial 10 took 2,490 hold buffers at
  global route.
- Clock gates climbing the trunk with their own wires loaded it in turn and
  sent every tap late (a first form of trial 8, not kept).

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 4 40 14 14 28

   * - trial
     - change
     - tile buffers
     - top buffers
     - readings
   * - 1
     - tile: chains stitched again in tree order after the tree
     - 4 SI at the tree stage (243 in 1.2)
     -
     -
   * - 2
     - tile: every data input at 24 ps
     - 225 (5 SI, 220 D)
     -
     - the pin registers sit 15 ps after the tile's mean at FF
   * - 3
     - tile: row data 24 ps, operands 40 ps
     - 116 (5 SI, 111 D)
     -
     - sign-off +34.6 / +10.2 ps
   * - 4
     - top: chains in tree order, SRAMs 50 and 100 ps ahead on trunk nets
     -
     - 5,762 at global route (SI 77, D 5,557)
     - taps late behind the SRAMs' loads
   * - 5
     - SRAM buffers beside the trunk, taps balanced again after them
     -
     - 4,314 at global route
     -
   * - 6
     - SRAM nets chosen by measured arrival
     -
     - 3,196
     - sign-off +51.3 / +1.5 ps (top's ``scan_in`` to a tile), so the
       tile's ``scan_in`` budget went to 0
   * - 7
     - Gram and MF input port registers on their own branch, 42 ps ahead
     -
     - 3,330
     - sign-off clock check failed: a port register 53.6 ps from the port
       registers' mean (bound 44.45)
   * - 8
     - late clock gates on buffers of their own on the trunk
     -
     - 2,855
     -
   * - 9
     - setup repairs after the tree kept to failing paths
     -
     - 2,403
     -
   * - 10
     - port registers 20 ps ahead, buffer sizes trimming each schedule
     -
     - 3,285
     - the hold repair at global route on the router's estimate took 2,490
   * - 11
     - hold at global route repaired on the tree stage's estimate
     -
     - 2,177
     - sign-off +34.6 / +11.5 ps, flat +26.6 / +6.0 ps, port registers'
       spread 28.6 ps at SS
   * - 12
     - every input buffer beside its pin
     -
     - not routed
     - the ECO added 1,207 hold buffers and its route ended with 33 shorts
   * - 13
     - scan and ring input buffers beside their pins, tile root buffer moved
       to its pin
     - 254
     - 1,734
     - tile spread 34.5 to 46.1 ps at SS; sign-off +23.8 / +8.95 ps, flat
       +13.0 / +2.9 ps on the symbol port
   * - 14
     - buffers at the clock pins, the tile's root left in place
     - 122
     - 2,300
     - sign-off +8.1 ps setup from ``sym_ready``, +8.4 ps hold; flat +5.5
       / +9.2 ps
   * - 15
     - symbol port keeps measured again (5.5 and 19 ps)
     -
     -
     - one buffer trimmed: sign-off +18.1 ps, flat +16.3 ps
   * - 16
     - the trim passes over a buffer too large to take and goes on
     - 122
     - 2,299
     - sign-off +39.1 / +8.4 ps, flat +30.2 / +9.2 ps

Trial 16 is the flow of the 1.3 release. On the layout of trial 14, with
the same hold buffers in place, the symbol port read:

=========================== ============== ======== ==========
reading                     layout session sign-off flat check
=========================== ============== ======== ==========
hold from ``sym_ready``     29.3 ps        37.0 ps  39.2 ps
hold into the outputs       57.4 ps        51.6 ps  51.4 ps
setup from ``sym_ready``                   8.1 ps   7.8 ps
=========================== ============== ======== ==========

The layout session now reads ``sym_ready`` 7.7 ps under sign-off, where in
1.2 it read 20.3 ps above it, as the review foresaw for a tree balanced at
FF (`Design review`, section Revision 1.3, row H1). The keeps take 13 ps
(the hold target of 5 ps and the ECO's margin of 8 ps) plus the most by which
the session reads a side above the other two: 5.5 ps from ``sym_ready`` and
19 ps into the outputs.

Not tried: lock-up latches (the hops between leaves took 65 hold buffers at
the top and 7 in a tile), moving every input buffer to its pin again with a
stronger ECO route, and a tile root buffer left in place but re-balanced.
The figures of trials 12 and 13 were not read by sign-off beyond those given.
