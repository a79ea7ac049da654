r03: first placement of the top level
=====================================

The top flow ran from synthesis to detailed placement with the placed tile's
views, at 889 ps with SS timing, the FF corner loaded, 5% OCV, 10% on the
SRAMs, and ideal clocks, from commit 38a2237.

=========================== =================
figure                      value
=========================== =================
worst setup slack at SS     +73.0 ps
WNS, TNS                    0, 0
worst hold slack at FF      -12.2 ps
cells (synthesis, placed)   15,168, 27,480
SLVT share                  1.9%
spine row utilization       35.0%
=========================== =================

The worst setup paths:

::

    u_gram_store.even_data/odd_data -> u_bank*_macro3.u_ram/wd_in   +73 ps, 10 cells
    sym_ready -> u_sym_out.sym_data/sym_tag/sym_beat load enables    +94 ps
    u_seq.round_cycle -> u_iter_store.write_data                    +98 ps, 15 cells

The hold misses are the SRAM write data pins, which need about 50 ps of hold;
they are left to the hold repair after the clock tree. About 12,000 of the
placed cells are repeaters on the broadcast registers (x(i-1), weights, y,
x(i-2)) and the Gram write bus, each of which is one register set driving the
whole die. Copying those registers per half of the spine would remove most
of them; it is not done yet because the slack holds.

With an earlier stand-in tile view the weight broadcast into ``u_tile_13``
missed by 18 ps; with the real view it passes.
