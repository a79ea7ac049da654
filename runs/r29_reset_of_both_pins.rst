r29: the ring outputs in a reset of both pins
=============================================

Revision 1.4 keeps ``ring_strobe_out`` and ``ring_data_out`` through a ring
reset and sets both low in a reset of the whole block. The interface, the
integration notes and the README bounded the second case with two sentences
that were false: that the outputs go low wherever ``core_rst_n`` is low for
more than one ring cycle with the node in reset, and that a core reset at its
minimum length keeps them. This run simulated both cases on the RTL of commit
03a3b72 with a scratch testbench of ``farsund_det`` that is not kept in the
repository. No RTL, testbench, constraint or layout changed, so no sign-off
was run.

The cause
---------

The node clears its outputs only where its own synchronizer of the core pin
(``u_ring_node.u_core_pin_sync``) has sampled the pin low at two ring edges
on end with the node in reset. A pulse between one and two ring cycles long
contains two ring edges only at some phases, for a width w at a share
(w - 10 ns) / 10 ns of them, which is one half on average for widths spread
evenly from 11 to 19 ns. A core reset at its minimum length is four core
cycles, which is one ring cycle or more from a 2.5 ns core period on, and
four ring cycles at 10 ns.

The runs
--------

Each reset started with ``ring_strobe_out`` high after an odd number of
forwarded bytes and no byte on the ring input, and the outputs were read one
nanosecond after the third ring edge after the ring pin rose.

- Long core pulse: ``core_clk`` at 889 ps, ``ring_rst_n`` low for 12 ring
  cycles, and in its sixth cycle ``core_rst_n`` low for 11 to 19 ns at a
  random phase to ``ring_clk``.
- Both at their minimum lengths: both pins fall together at a random phase,
  ``ring_rst_n`` rises after 40 ns and ``core_rst_n`` after four core
  cycles.

::

    RESULT case pulse core 0.889 ns: 64 resets, outputs low in 32, kept in 32, other 0
    RESULT case both core 10.000 ns: 12 resets, outputs low in 12, kept in 0, other 0
    RESULT case both core 19.700 ns: 12 resets, outputs low in 12, kept in 0, other 0
    RESULT case both core 0.889 ns: 12 resets, outputs low in 0, kept in 12, other 0

The fix
-------

The documents now say that the outputs can go low with a core pin low for
more than one ring cycle, and that a core reset shorter than one ring cycle,
as one at its minimum length is where ``core_clk`` runs faster than 2.5 ns,
keeps them.

============================================== ============================== ===============================
case                                           documents before               seen in r29
============================================== ============================== ===============================
core pin low 11 to 19 ns in a ring reset       outputs go low                 low in 32 of 64, kept in 32
both at minimum lengths, core_clk 10 ns        outputs kept                   low in 12 of 12
both at minimum lengths, core_clk 19.7 ns      outputs kept                   low in 12 of 12
both at minimum lengths, core_clk 889 ps       outputs kept                   kept in 12 of 12
============================================== ============================== ===============================

Not run: the netlists, and phases between the pins and the clocks other
than the random ones drawn here (seed 1).
