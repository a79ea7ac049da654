Integration notes
=================

Farsund-DET is delivered as a hardened block ``farsund_det`` that contains
sixteen hardened ``det_tile`` instances. The baseband SoC carries four
instances, two for each 100 MHz carrier. This page lists what the chip level
must provide and what it receives.

Views
-----

=================== ============================================================
view                contents
=================== ============================================================
GDS                 the routed top with the tile's GDS merged in
LEF                 abstract of ``farsund_det``: outline, pins, obstructions
                    up to M7, supply pins on M9
Liberty             timing models at SS (0.63 V, 100 C) and FF
netlist             Verilog of the top and of ``det_tile``
SPEF                parasitics of the top and of the tile
SDC                 one file for each mode, ``func`` and ``shift``
slice report        the slice placement sites of each tile register and its
                    distance from its site after detailed placement
=================== ============================================================

All views are rebuilt from the repository by ``make handoff``. Figures that
rest on the SRAM models are estimates, because the SRAM macros have a
typical view only and are timed with a 10% derate.

Clocks and resets
-----------------

``core_clk`` (889 ps) and ``ring_clk`` (10 ns) are independent. The block
synchronizes both resets itself, so ``core_rst_n`` and ``ring_rst_n`` may
be driven from any domain. Each must be held low for at least four cycles of
its own clock (`Farsund-DET interface`, section Clocks and resets). The
resets may be applied alone or together and in any order.

The SRAM macros have typical timing only. Their paths carry a 10% derate in
every corner, and every timing figure that rests on them is an estimate.

Port timing
-----------

The block's budgets assume the chip-level registers below. Every output
comes straight from a register and every input goes to a register, except
``sym_ready``, which drives the load enables of the symbol output stage.

=================== ============================================================
interface           delay outside the block, of the 889 ps period
=================== ============================================================
Gram write          400 ps in and out
matched filter      356 ps in and out
detected symbol     578 ps in and out; the soft demapper sits across the uplink
                    cluster
ring                5 ns on ``ring_clk``
=================== ============================================================

Ring
----

The four instances are chained in any order on one ring, master first. The
first instance downstream of the master is reached with hop count 0. The
master must keep strobe changes at least 8 ring clock cycles apart and leave
at least 40 cycles between frames (`Farsund-DET interface`, section Ring).
Software writes the nine weights of a carrier into both of its instances
and commits them in each. A new table takes effect for vectors admitted after
its fetch completes.

Scan
----

The block has 96 scan chains, each of at most 500 flops in one clock
domain, between ``scan_in[95:0]`` and ``scan_out[95:0]`` on the south edge.
Shift runs both clocks at 100 MHz with ``scan_en`` high. ``scan_en`` must be
low in functional mode.
