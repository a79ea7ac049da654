r04: clock tree of the top level
================================

The top's core clock tree was built on the placed top of r03, with the routed
tile's views, at SS with the FF corner loaded and placement wire estimates.
Arrivals below are taken at SS, midway between the early and the late edge.

First tries
-----------

The tree builder, given the whole of ``core_clk`` with the SRAM clock pins
taken off, spread the registers' arrivals from 176 to 357 ps. With the
trunk of the floorplan (root, two branches, a tap at each column pair) and
the builder below each tap, three faults showed:

::

    u_gram_store.u_even_gate.u_icg   136 registers   516 ps against 325 ps at its tap
    u_gram_store.even_data[85]/CLK -> u_bank1_macro3.u_ram/clk   setup skew 332 ps
    core_clk_west, 8 tile pins hung on it   tile pins 377 to 445 ps, slew 146 ps

The Gram write gates clock registers along half the spine behind a tree of
their own (about 180 ps), and the builder balances no gated branch. Tile
pins hung straight on a branch loaded it so that every tap came late.

Fix
---

* Each clock gate is split into copies of at most 32 registers of one tap,
  placed at their centre, and its clock pin then moves up the tap's tree to
  the net that brings its registers nearest the tap's mean.
* Each pair of tiles has its own buffer on the branch beside the tap, and
  each tile a buffer at its clock pin. The tile's view gives 137 ps of
  insertion at a 30 ps edge. Taps and tile groups are balanced by delay
  buffers in front of the earlier ones (3 or 4 before each tap).
* Each SRAM gets a buffer at its clock pins, joined to the net of its tap
  that brings it nearest the tap's mean.

Result
------

================================== ============== ================
figure (SS, placement wires)       trunk alone    trunk, balanced
================================== ============== ================
register arrivals, 5% to 95%       not measured   383 to 412 ps
latest register                    622 ps         428 ps
tile pins plus tile insertion      377 to 445 ps  390 ps
SRAM clock pins                    431 to 499 ps  382 to 422 ps
largest clock slew at a register   618 ps         67.6 ps
setup / hold after repair          not repaired   +0.2 / +6.0 ps
================================== ============== ================

On global routes the whole tree is about 50 ps later and the tiles stay
within 15 ps of the registers' median, so the balance is not redone there.
Clock slew at TT is judged only by sign-off.
