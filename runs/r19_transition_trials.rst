r19: SRAM input transitions, the limit and its trials
=====================================================

Revision 1.2 holds every macro input to 227 ps of transition, the top of the
SRAMs' Liberty tables (`Farsund-DET specification`, section SRAM input
transitions). This record gives the limit's first reading on the 1.1 layout
and the trials that led to the 1.2 flow. Each trial ran the flow from
synthesis in a scratch clone with ``THREADS=8``; the sign-off readings are
``signoff run signoff/LEVEL.toml --only slack,electrical,clocks`` with its own
``--out``. The flow is deterministic: the global route of trials 3 and 4,
which differ only after routing, gave the same figures to the cell.

The limit on the 1.1 layout
---------------------------

The 1.1 layout (commit 99babcd rebuilt, 30,762 cells, equal to r17) passed
``signoff run signoff/farsund_det.toml --only electrical`` with the 1.1
constraints. With ``set_max_transition 227 [current_design]`` in both modes
(commit 35da3fe) and the layout unchanged, it failed::

    FAIL  electrical   7 of 13 items passed, 131 s
            fail slew/func/SS: 654 pins over; worst u_iter_store.u_east_mf.u_regfile/wdata_in[4] 0.7746 ns (at most 0.227), u_iter_store.u_east_mf.u_regfile/wdata_in[1] 0.7689 ns (at most 0.227)
            fail slew/func/TT: 413 pins over; ...
            fail slew/func/FF: 333 pins over; ...
            fail slew/shift/SS: 654 pins over; ...

Of the 654 pins at SS, 569 are macro inputs, 27 are tile outputs
(``res_data``, up to 290 ps) and 58 are standard-cell pins (up to 292 ps).
By macro: the east MF register file 75 pins (63 of them ``wdata_in``), the
west iterate files 102, the east iterate files 65, the two ``macro3`` Gram
macros 263, the two ``macro2`` 43. The flow's own extraction read the same
picture: 576 macro pins over 227 ps, the worst 786 ps.

What the paths showed
---------------------

The long last segments come from write registers that serve macros at both
ends of the spine and stood at one end of it. The Gram write data registers
(``u_gram_store.even_data``, ``odd_data``, 256 flops) stood at x = 34 to
262 um, mean 73 um, and the farthest Gram macros' pins are at 506 um; the MF
write data registers (``u_mf_in.write_data``) stood beside the west MF file
at 126 um, 280 um from the east one, whose pins were driven by ``INVx4``
cells 300 um away. The placer counts a net's box, which is the same wherever
the driver stands inside it. With nothing holding the macro pins, the
repairs left those wires bare.

Trials
------

========================================== ========= ======== ======== ============== =============== =================
trial                                      GRT setup GRT      final    sign-off setup sign-off hold   sign-off
                                           (flow)    cells    cells    at SS          at FF           electrical
========================================== ========= ======== ======== ============== =============== =================
1.1 flow and constraints (r17)             +9.9      30,199   30,762   +31.1          +9.9            passes without
                                                                                                      the limit
1 limit alone                              -112.0    35,837   36,506   not run        not run         not run
2 write registers fenced midway            -23.8     33,051   33,593   +46.0          +10.7           fail, 79 pins
3 as 2, scan_en freed for the repairs      +7.6      30,639   31,624   +70.9          +0.3            fail, 4 pins
4 as 3, tile outputs timed at 15 fF,       +5.5      33,567   33,999   +64.2          +8.5            pass
  227 ps
5 as 4, routed repairs with SS, TT and FF  +5.5      33,567   34,083   not run        not run         not run
========================================== ========= ======== ======== ============== =============== =================

1. The limit alone made the repairs buffer every long wire (1,700 more slew
   buffers, 2,700 more setup rebuffers, 1,240 more hold buffers). At global
   route the Gram write bus from the west end to ``u_bank1_macro3`` missed
   setup by 112 ps: 14 stages of small repeaters over 440 um, 910 ps from
   the register's clock pin at SS, with two hold buffers at the register
   that the near macros asked for.
2. Each group of write registers is fenced into a 6 um strip midway between
   its outermost macro pins (Gram data at 282.7 to 288.7 um, MF data and
   address at 264.2 to 270.2 um, iterate data and address at 290.1 to
   296.1 um), so no macro is more than half the span away. Sign-off's setup
   rose to +46.0 ps, and 79 pins stayed over the limit: 76 ``SE`` pins and
   three buffers of the ``scan_en`` tree at up to 252 ps. Both modes hold
   ``scan_en`` constant, and the repair passes over a constant net.
3. With ``scan_en`` freed for each repair of transition (placement, tree,
   global route, routed repairs), its tree met the limit, and the global
   route met setup at +7.6 ps with 2,400 fewer cells than trial 2. Four pins
   stayed over: two tile outputs, ``u_tile_7/res_data[22]`` at 235.5 ps and
   ``u_tile_4/res_data[16]`` at 227.4 ps, and the inputs of the two buffers
   they drive, up to 236.8 ps. Each such output drives a wire up the channel
   to a buffer in the spine's first row, already on M7 and as short as the
   channel allows (60 um, 13.5 fF at sign-off's extraction), from an output
   buffer of the tile that the tile's flow sized for its 10 fF. The hold
   from ``sym_ready`` read +0.3 ps at sign-off where the flow's trim left
   30.1 ps in its own reading.
4. The tile's constraints now time its outputs with 15 fF and hold them to
   227 ps. The tile rebuilt at sign-off +38.9 ps setup and +9.84 ps hold
   (1.1: +36.0 and +9.28) with 18,551 cells (1.1: 19,200). The top, on the
   new tile's views, passed sign-off's electrical check in both modes at
   every corner, with +64.2 ps setup and +8.5 ps hold, whose worst path is
   the one from ``sym_ready``. Global route left 1,245 tracks over the
   router's adjusted capacity, all within free tracks (1.1: 48), and the
   detailed route finished with no violation. This is the 1.2 flow.
5. The routed repairs and the ``sym_ready`` trim ran with SS, TT and FF
   loaded, to count port budgets from the register that sign-off picks over
   its three corners. The layout tool's reading in that session did not
   match sign-off's: it read the routed layout of trial 4 at -17.5 ps setup,
   where sign-off read +64.2 ps after repairs that had left +9.8 ps in the
   two-corner session, and its last SS session left hold at +0.7 ps in the
   flow's final reading. Not kept; the flow keeps the SS-and-FF session and
   the trim at FF alone, whose frame still differs from sign-off's (trials
   3 and 4 read the ``sym_ready`` hold 30 and 20 ps apart).

Not run
-------

Trials 1 and 5 had no sign-off reading. Layers of their own for the long
write buses were not tried in this revision: with the registers midway and
the limit held, no macro pin is above 197 ps in the flow's reading of
trial 3, and a 1.0 trial that put the Gram buses on M6 and M7 gained
nothing (r15). Repeaters placed by hand at the macros' pin edges were not
tried for the same reason: the repairs place the last buffer of each write
net within 85 um of its pin.
