Integration notes
=================

Farsund-DET is handed to chip integration as the routed block ``farsund_det``.
It contains sixteen instances of the hardened tile ``det_tile`` (``u_tile_0``
to ``u_tile_15``, one per layer), eight 64x256 Gram SRAMs
(``fakeram7_64x256``), six 128x64 iterate register files
(``fakeregfile_128x64``) and the top's own logic: the port stages, the
broadcast pipeline, the sequencer and the ring node. What is seen at the ports
and ring registers is specified in `Farsund-DET interface`, and the floorplan,
clocking and budgets are derived in `Farsund-DET specification`.

Every figure on this page names the run that made it. Run r12 rebuilt both
levels from a clean checkout and signed them off (SIGNOFF PASS at both), and
its layouts are equal to those of the tile's r07 and the top's r11. Run r14,
the release run of 1.0, gave the same layouts byte for byte. Run r17 is the
release run of revision 1.1, whose tile is that of 1.0 and whose top was laid
out anew for the register at ``sym_ready``. Run r22 is the release run of
revision 1.2, which holds every pin to 227 ps of transition and whose tile and
top were both laid out anew; its layouts are those of runs r20 (tile) and r21
(top), byte for byte. Run r25 signed off the layouts of revision 1.3, whose
chains follow the clock trees and whose clocks schedule the SRAMs and the
input port registers ahead, and run r26 is its release run. Run r27 signed
off the layouts of revision 1.4, whose top was laid out anew from the RTL
with the reset mends and whose tile is that of 1.3 byte for byte, and run
r28 is its release run. The table gives revision 1.4. Figures that rest on the SRAM views are estimates (see Open
caveats).

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - figure
     - value
     - run
   * - die of ``farsund_det``
     - 571.428 x 212.760 um, fixed at RTL freeze
     - r12
   * - tile outline
     - 58.212 x 69.120 um
     - r12
   * - setup slack at SS
     - +56.0 ps top, +37.4 ps tile
     - r27
   * - hold slack at FF
     - +10.2 ps top, +10.2 ps tile
     - r27
   * - flat timing of both levels (own check)
     - +30.2 ps setup, +9.5 ps hold
     - r27
   * - throughput on the workload
     - one vector per 24 core cycles (46.9 M vectors per second)
     - r27
   * - cells
     - 29,939 in the spine, 17,765 in each tile
     - r27
   * - power on the workload at SS
     - 141.7 mW (estimate), of it 114.4 mW in the SRAMs, 15.2 mW in the
       tiles and 12.2 mW in the top's own logic
     - r27
   * - static IR drop
     - 1.90% top, 0.19% tile (estimate)
     - r27

On the SoC
----------

The radio unit's baseband SoC carries four instances, two for each 100 MHz
carrier. Each instance is a complete detector with its own Gram write port,
matched-filter input, detected-symbol output and weight table, and the SoC
wires these ports to the data path of its carrier. The four instances are
joined only by the register ring.

The ring is one daisy chain of the four ring nodes with the master at both
ends (`Farsund-DET interface`, section Ring (south edge)). ``ring_strobe_out``
and ``ring_data_out`` of one instance drive ``ring_strobe_in`` and
``ring_data_in`` of the next, and those of the last instance return to the
master. A node acts on a frame whose hop count reaches it as 0 and forwards
byte 0 less one, so an instance is addressed by the number of nodes between
it and the master, and every frame returns to the master with its hop count
less four. The order of the instances on the ring is free. Software keeps the
hop count of each instance with its carrier.

================================ ========== ====================================
place on the ring                hop count  byte 0 as it returns to the master
================================ ========== ====================================
first node after the master      0          0xFC
second                           1          0xFD
third                            2          0xFE
fourth, last before the master   3          0xFF
================================ ========== ====================================

The ID register (0x22) reads 0x46 at every node, so reads of ID with hop
counts 0 to 3 show that the ring is whole. Software writes the nine weights of
a carrier into both of its instances and commits each one by CONTROL bit 0.
STATUS reads 0x01 once the core of that instance has fetched the table, and
the table takes effect for vectors admitted after the fetch
(`Farsund-DET interface`, section Weight table).

The master keeps strobe changes at least 8 ring_clk cycles apart, the bytes of
a frame 8 to 12 cycles apart and at least 40 cycles between frames. A node
changes its outputs at the third rising edge of ring_clk after its input
strobe changes, or the fourth where the synchronizer resolves late, so it
passes a byte on two to four ring cycles after it arrives and can shorten the
spacing by one cycle, so with four nodes every byte still stands for at least
four cycles at the last node, and a byte returns to the master 8 to 16 ring
cycles after it reached the first node. A ring with more nodes needs one more
cycle of spacing at the master for each further node. The instances may run
on different phases of the 100 MHz ring clock. A node samples its input byte
at every ring_clk edge and uses it one cycle after the synchronized strobe
shows the change, so the strobe and byte of one hop should be routed together.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 20 22

   * - clock
     - func
     - shift
     - uncertainty
     - relation
   * - ``core_clk``
     - 889 ps (1.125 GHz); any period up to 20 ns
     - 10 ns (100 MHz)
     - 27 ps setup, 8 ps hold
     - asynchronous to ``ring_clk``
   * - ``ring_clk``
     - 10 ns (100 MHz)
     - 10 ns (100 MHz)
     - 27 ps setup, 8 ps hold
     - asynchronous to ``core_clk``

Both clocks enter at the middle of the south edge. The design uses only the
rising edge, and the constraints take a 50% duty cycle. The block is closed
with the uncertainty above on each clock, so jitter at the block's clock pins
beyond it is not covered.

``core_clk`` meets a buffer beside its pin, rises through the channel
between tile columns 3 and 4 and runs both ways along the spine to a tap at
each column pair, which also feeds the clock pins of the four tiles beside
it. ``ring_clk`` has its own small tree at the ring node, also behind a
buffer at its pin, and each tile's tree starts at a buffer beside its clock
pin. Some branches are scheduled apart from the balance of the taps: the
Gram SRAMs' clocks come about 50 ps and the register files' about 100 ps
ahead of their taps at SS, and the Gram and MF input port registers about
20 ps ahead (`Farsund-DET specification`, section Clock schedule). In
sign-off's figures the mean latency of ``core_clk`` at the top's registers is
452.5 ps with 45.1 ps of skew, and the registers on port paths lie within
21.6 ps of their mean, against sign-off's bound of 44.45 ps (r27). The tile's
own tree adds 167.5 ps with 7.2 ps of skew (r27). The Liberty views carry these latencies.

The only crossing between the clocks is the weight fetch, a four-phase
handshake with two-flop synchronizers and a snapshot that is held stable while
the core samples it (`Farsund-DET specification`, section Clocks and resets).

Resets
------

Both reset pins are active low and asynchronous. Each passes a two-flop
synchronizer and one more register in its own domain and then acts as a
synchronous reset, so its clock must run while the pin is low. The logic of a
domain is in reset from the third rising edge of its clock after the pin falls
until the third rising edge after it rises. Every output leaves a register,
or on the symbol port a multiplexer whose select is a register. The registers
behind ``gram_ready``, ``mf_ready`` and ``sym_valid`` take their reset from the
second synchronizer stage, one edge earlier, so these outputs are low from the
third rising edge after the pin falls, the edge at which the logic enters
reset.

============== ======== ============================ ================================
reset          domain   minimum time low             clears
============== ======== ============================ ================================
``core_rst_n`` core     4 core_clk cycles (3.6 ns)   sequencer, slots, bank states,
                                                     pipelines, output queue, port
                                                     state, the core's weight table
``ring_rst_n`` ring     4 ring_clk cycles (40 ns)    the ring node: registers, frame
                                                     state
============== ======== ============================ ================================

The minimum lengths cover the synchronizer and one edge in reset, and no
shorter pulse is supported. At power-up both resets are low together for at
least four ring_clk cycles (Start-up); after that either may be applied alone,
and both in any order. Neither clears the SRAM contents.

The ring node's outputs change only when it forwards a byte. A ring reset
leaves them as they were at the third ring edge after the pin fell, so it
sends no byte downstream. Only a reset of the whole block sets them low: the
node, while in reset, also takes ``core_rst_n`` through a synchronizer of its
own (``u_ring_node.u_core_pin_sync``), and where that pin has been low for two
ring cycles on end with the node in reset, both outputs go low before the node
leaves reset. That gives them a value at power-up. With both pins low together
for four ring cycles or more this always happens; with a core reset shorter
than one ring cycle, as one at its minimum length is where core_clk runs
faster than 2.5 ns, it never does. A fall of ``ring_strobe_out`` is a byte to
a next node that is not in reset, so such a reset of both pins is meant for
the whole ring.

The core also watches the ``ring_rst_n`` pin through a synchronizer of its
own (``u_ring_node.u_ring_pin_sync``). It starts no weight fetch, and drops
one under way, while that pin is low and for 63 core cycles after it rises or
after a core reset ends. The ring node applies or releases its reset within
three ring cycles, so the core never takes an answer from a node that has not
been reset.

Start-up
~~~~~~~~

The normal start-up of an instance is:

#. Run both clocks and hold both resets low together for at least four
   ring_clk cycles.
#. Release the resets, in either order.
#. Over the ring, write the nine weights of the carrier and commit them.
#. Load a Gram bank, from address 0 to the beat that carries ``gram_last``.
   ``gram_ready`` is high within 4 core cycles after the core leaves reset.
#. Send matched-filter vectors once ``mf_ready`` is high, which follows the
   core's fetch of the committed table.

Results leave the symbol port in the order in which their vectors were
admitted.

Ports during and after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives each port under one reset alone. "In reset" for the core's
ports starts at the third rising edge after the pin falls. The figures of 74 and 108
cycles come from the testbench's ``core_reset`` run and its checks
(`Farsund-DET verification`, sections Checks in every run and Results).

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - port
     - core reset alone
     - ring reset alone
   * - ``gram_ready``
     - Low in reset. High within 4 core cycles after the reset ends. The port
       then discards every beat until one at address 0.
     - Unchanged.
   * - ``mf_ready``
     - Low in reset, and after it until the core holds a valid table. The
       fetch starts 63 cycles after the reset ends, so ``mf_ready`` stays low
       for at least 74 cycles at 889 ps (108 in the ``core_reset`` run). If the node's
       table is not valid, it stays low until the next commit. The port then
       discards beats until one with ``mf_beat`` = 0.
     - Unchanged while the core holds a table. A fetch under way is dropped
       and the core keeps its table. If the core held none, ``mf_ready``
       stays low until the next commit.
   * - ``sym_valid``
     - Low in reset, and after it until a new result is ready. Results not
       yet transferred are lost.
     - Unchanged.
   * - ``sym_data``, ``sym_beat``, ``sym_tag``
     - Not reset. They carry a result only while ``sym_valid`` is high.
     - Unchanged.
   * - ``ring_strobe_out``, ``ring_data_out``
     - Unchanged. The node goes on forwarding.
     - Unchanged in reset: they keep the values that they had at the third
       ring edge after the pin fell, until the node forwards its next byte
       after the reset. With ``core_rst_n`` also low for more than one ring
       cycle, both can go low in reset (section Resets).
   * - ``ring_strobe_in``, ``ring_data_in``
     - Taken as before. Writes and commits are kept by the node and fetched
       after the reset.
     - Ignored in reset, so bytes that arrive then are lost. A level held
       through the reset is no byte. A strobe change that reaches the node in
       the last two ring cycles before it leaves reset may be lost or may
       start a new frame; an earlier one is lost, and a later one starts a
       new frame.

Transfers at the first three rising edges after a reset pin falls can be
accepted and are then lost, so the SoC should stop
offering transfers when it asserts the reset. Beat pairs accepted shortly
before the pin falls may or may not reach the SRAM, and words that a load
leaves unwritten keep their old contents. The first load after a core reset
should therefore write every word that later vectors read.

A ring reset alone clears the node's registers, so TABLE_VALID reads 0 until
software writes and commits a table again. The core goes on detecting with
its copy. Until the node is written again, a core reset leaves ``mf_ready``
low until the next commit.

A ring reset sends no byte downstream. A frame that it cuts is lost, so the
master should send that frame again after the reset.

Port timing
-----------

The outside delays below are the share of each budget that the chip's
register and wire take, counted from the mean arrival of the clock at the
block's registers (the register nearest that mean is the reference), not from
the clock pin. The chip's port registers must therefore see the clock at the
time the block's registers see it. What is left inside carries the setup
uncertainty of 27 ps and the 5% derates.

.. list-table::
   :header-rows: 1
   :widths: 20 32 12 18 18

   * - interface
     - ports
     - clock
     - outside, max in and out
     - left inside
   * - Gram write
     - ``gram_valid``, ``gram_data``, ``gram_addr``, ``gram_last`` in,
       ``gram_ready`` out
     - core_clk
     - 400 ps (45%)
     - 489 ps
   * - matched filter
     - ``mf_valid``, ``mf_data``, ``mf_beat``, ``mf_tag``, ``mf_block``,
       ``mf_release`` in, ``mf_ready`` out
     - core_clk
     - 356 ps (40%)
     - 533 ps
   * - detected symbol
     - ``sym_ready`` in, ``sym_valid``, ``sym_data``, ``sym_beat``,
       ``sym_tag`` out
     - core_clk
     - 578 ps (65%)
     - 311 ps
   * - ring
     - ``ring_strobe_in``, ``ring_data_in`` in, ``ring_strobe_out``,
       ``ring_data_out`` out
     - ring_clk
     - 5 ns (50%)
     - 5 ns
   * - scan, functional mode
     - ``scan_en``, ``scan_in``, ``scan_out`` of chains 0 to 94
     - core_clk
     - 177.8 ps (20%)
     - 711.2 ps
   * - scan, functional mode
     - ``scan_in[95]``, ``scan_out[95]``
     - ring_clk
     - 2 ns (20%)
     - 8 ns
   * - every port, shift mode
     - all but the clocks and resets, on the clock of their domain
     - both
     - 2 ns (20%)
     - 8 ns

The minimum delays are 0 on every port in both modes. An input may therefore
change right at the block's mean clock arrival, and an output changes no
earlier than that, so the hold time and clock skew at the chip's receiving
register are the chip's to cover. Every input is taken as driven by a
``BUFx4_ASAP7_75t_L`` and every output as loaded by 10 fF, and every data
port meets a buffer at its pin. The soft demapper sits across the uplink
cluster, so the symbol port leaves only 35% of the period inside the block.

Every input goes to a register and every output leaves one, except the
outputs of the symbol port. ``sym_valid``, ``sym_data``, ``sym_beat`` and
``sym_tag`` leave through a 2:1 multiplexer whose select is a register, so no
logic from any input reaches them within the cycle. ``sym_ready`` enters
exactly one register beside its pin. The symbol output stage stands at the
east edge.

The reset pins are asynchronous. Only the wire from each pin to the first
stage of its synchronizer is bounded, to one period of its clock (889 ps and
10 ns), and there is no hold check on it.

Inside the block, every tile input goes to a register at its pin and every
tile output leaves one. Each side of the tile edge gets 40% of the period
(355.6 ps) as its outside delay, the remaining 20% is left to skew between
the top's and the tile's clock trees, and the earliest arrival at a tile input
is taken as 15 ps (`Farsund-DET specification`, section Port budgets). The
tile's hand-off constraints carry these budgets.

Transitions
~~~~~~~~~~~

The SRAMs' Liberty tables reach 227 ps of input transition and set no limit
on an input pin, so both modes of the top's constraints, and the hand-off
constraints made from them, hold every pin of the block to 227 ps with
``set_max_transition 227 [current_design]`` (`Farsund-DET specification`,
section SRAM input transitions). A timer that reads the hand-off SDC applies
it to the standard cells', the tiles' and the SRAMs' pins alike, and to the
ports. The tile's constraints time its outputs with 15 fF and hold them to
227 ps, since each tile output drives a wire up a channel of the top, at
most 13.5 fF at sign-off's extraction. A chip that instantiates the tile on
its own must keep an output's load within 15 fF, or buffer it, to stay
within 227 ps.

Pins and layers
---------------

The floorplan places the pins by the data flow: Gram and matched-filter data
enter on the west edge, results leave on the east edge, both centred on the
spine, and the scan, ring, clock and reset pins stand on the south edge in
the channels (`Farsund-DET specification`, section Top floorplan). The
positions below are pin centres in the routed layout of r12, unchanged in
r17 and r22, from the die's lower left corner.

.. list-table::
   :header-rows: 1
   :widths: 10 8 40 42

   * - edge
     - layer
     - ports
     - position
   * - west
     - M4
     - ``gram_*`` (140 pins) and ``mf_*`` (85 pins)
     - y = 84.780 to 127.788 um, at a pitch of 0.192 um
   * - east
     - M4
     - ``sym_*`` (81 pins)
     - y = 98.604 to 113.964 um, at a pitch of 0.192 um
   * - south
     - M5
     - ``scan_in`` and ``scan_out`` of chains 0 to 79, in the channel west of
       the column of the tile that holds the chain
     - x = 4.332 to 496.956 um, at a pitch of 0.144 um
   * - south
     - M5
     - ``ring_*``, ``core_clk``, ``core_rst_n``, ``ring_clk``,
       ``ring_rst_n``, ``scan_en``, in the middle channel
     - x = 284.076 to 287.244 um, ``core_clk`` at 285.372 um
   * - south
     - M5
     - ``scan_in`` and ``scan_out`` of chains 80 to 95, in the next channel
       east
     - x = 354.828 to 359.292 um
   * - top
     - M9
     - ``VDD`` and ``VSS``, straps of 1.6 um over the full height of the die,
       53 of each
     - ``VDD`` at x = 8.1 + 10.8 i um, ``VSS`` at x = 2.7 + 10.8 i um
       (i = 0 to 52)

The block routes its signals on M2 to M7, and over the tiles on M7 only. Its
supply mesh covers the die on M8 and M9, so the chip routes no signal across
the block. The tile's own pins are on M4 (operands west, results east), M5
(control and scan, south) and M6 (supplies).

Power
-----

The block has one supply, ``VDD``, and one ground, ``VSS``, at 0.63 V in the
SS corner. Sign-off's drop analysis assumes bumps 50 um apart on each rail,
with the ``VDD`` and ``VSS`` bumps offset by 25 um. The 16 um pad of each bump
lands on the M9 straps of its rail beneath it, each taken at three points
6 um apart along the strap. The chip must feed the block's M9 straps at
least as well as these bumps, because the drop figures below start from ideal
supplies there.

======== ======================== ======================== =====
rail     bump x (um)              bump y (um)              count
======== ======================== ======================== =====
``VDD``  25 + 50 i (i = 0 to 10)  25 + 50 j (j = 0 to 3)   44
``VSS``  50 + 50 i (i = 0 to 10)  25 + 50 j (j = 0 to 3)   44
======== ======================== ======================== =====

The static IR limit of 3% per rail is shared between the levels as 2% for
the top and 1% inside a tile, because their drops add.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - level
     - limit
     - measured
   * - ``farsund_det``
     - 2%
     - 1.87% on ``VDD``, 1.90% on ``VSS`` (r27)
   * - ``det_tile``, with ideal supplies at its M6 pins
     - 1%
     - 0.19% (1.2 mV) (r27)
   * - both, added by the own check
     - 3%
     - 2.10% (r27)

Sign-off's power analysis runs in the functional mode at SS with the activity
of the testbench's workload run, in which all four sequencer positions are
busy and ``sym_ready`` is high. Each SRAM carries the specification's
allowance on top of its Liberty power:

========================= ====== ============ ===========
macro                     count  assumed      in all
========================= ====== ============ ===========
``fakeram7_64x256``       8      5 mW each    40 mW
``fakeregfile_128x64``    6      2 mW each    12 mW
========================= ====== ============ ===========

In the split of the top's figure below, the sixteen tiles are taken at
0.949 mW each, and the top's own logic is the rest.

=========================================== ========================= =====
figure                                      value                     run
=========================================== ========================= =====
``farsund_det`` on the workload, in all     141.7 mW (estimate)       r27
the SRAMs, Liberty power and allowance      62.4 + 52 = 114.4 mW      r27
the sixteen tiles                           16 x 0.949 = 15.2 mW      r27
the top's own logic                         12.2 mW                   r27
``det_tile`` on its own workload            0.949 mW                  r27
=========================================== ========================= =====

The SRAM views carry no power of a real array, so every figure that includes
them, and the drop that follows from them, is an estimate.

Scan
----

Every register is a scan flop, and the block has 96 chains between
``scan_in[95:0]`` and ``scan_out[95:0]`` on the south edge
(`Farsund-DET interface`, section Scan). No chain mixes clock domains or ends
on the first stage of a synchronizer. Each level orders its chains by its
clock tree, leaf buffer by leaf buffer, and ends each chain on the leaf whose
clock comes nearest the mean of its registers. The order of the flops along
a chain therefore follows the tree, not the floorplan, and the pattern
generator must take it from the routed netlists. No chain has a lock-up
latch. The chain lengths come from the flow's chain reports of the r27
layouts.

================================ ============ ======================= =============
chains                           clock        flops                   where
================================ ============ ======================= =============
5k to 5k + 3 (k = 0 to 15)       core_clk     398 each                tile k
5k + 4 (k = 0 to 15)             core_clk     397 each                tile k
80 to 93                         core_clk     396 each                top
94                               core_clk     384                     top
95                               ring_clk     374                     top
================================ ============ ======================= =============

Shift runs both clocks at 100 MHz with ``scan_en`` high. The longest chain
holds 398 flops, so a load takes 398 shift cycles. Capture is timed by the
functional mode. ``scan_en`` must be low in functional mode.

``scan_en`` enters in the middle channel and meets a port buffer, and a
buffer tree built by the flow's electrical repair drives the top's scan
flops, the test enables of its clock gates and the ``scan_en`` pins of the
sixteen tiles. Each tile buffers its pin again and drives its own tree. Both
modes hold ``scan_en`` by case analysis (low in ``func``, high in
``shift``), so its changes are not timed. It must settle before the first
clock edge of a shift and of a capture, which it does when it is switched with
the clocks stopped. The clock gates' test enables are on ``scan_en``, so every
gate is open during shift.

The kit's scan flops have only an inverted output (QN), so every flop inverts
the data that passes it. A chain inverts where the number of its flops and
inverters is odd. The project's scan shift check traces each chain through the
routed netlists of both levels, takes that parity from the trace and expects
the pattern at ``scan_out`` inverted where it is odd (`Project checks`,
section Notes). The pattern generator must take the same parity from the
routed netlist. The check passed on the layouts of r27 with 96 chains
of 374 to 398 flops and 6,144 bits.

Open caveats
------------

**SRAM figures are estimates.** The kit ships the SRAM macros with a typical
Liberty view only. The same view serves the SS and FF corners, and the SRAM
arcs carry a 10% derate in place of the 5% of the other cells. Their power is
the Liberty's plus the allowance above. Every timing, power and drop figure
that rests on them is therefore an estimate. The kit has no layout for these
macros, so they stay empty cells in the GDS. A real macro of the same pins
and outline must take their place, and the figures that rest on them must
then be taken again.

**Crosstalk is not analysed.** The router's repair on global routes sharpens
the edges of every net into or over a hardened block against coupling from
its neighbours. At the top it treats about 16,700 nets, and in five trials for
revision 1.1 it added 18,000 to 26,000 buffers and left setup at -16 to
-266 ps at global route (r15), so it is turned off in the top's layout
settings. The tile has no hardened block, and the repair is on there with
nothing to do. No crosstalk delay or noise analysis is part of sign-off.
Timing counts the coupling capacitance of the SPEF as load, but no delay
change or glitch from switching neighbours.

**Repeaters on the broadcast.** The repairs placed 14,708 repeaters at the
top, 7,705 of them behind the 2,893 outputs of the broadcast registers, which
drive x(i-1), the weights, y and x(i-2) to tiles in both rows (r27). Copies of
those registers for each row of tiles would, from the floorplan, save only 8
to 16% of an operand net's wire, about 600 repeaters, for about 440 more flops
on an ungated clock, so they are not made.

**Ring reset together with a long core reset.** Where ``core_rst_n`` is low
for more than one ring cycle while the ring node is in reset, both ring outputs
can go low, as they must at power-up (section Resets). A fall of
``ring_strobe_out`` then reaches the next node as a byte of 0x00 unless that
node is in reset too, so a reset of both pins of that length should reset the
whole ring. No four-state design can both give the outputs a value at power-up
and keep them through every later reset of both pins, since a later reset can
look to the node exactly as the power-up does.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
to ``build/handoff/farsund_det`` and ``build/handoff/det_tile``. Each folder
also holds a ``README.rst`` that lists every file with its md5 sum and the
database it came from.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - view
     - ``farsund_det``
     - ``det_tile``
   * - GDS
     - the routed top with the tiles' and the cells' GDS merged in; the SRAM
       macros are empty cells
     - the routed tile with the cells' GDS merged in
   * - LEF
     - outline, signal pins, M1 to M7 closed over the whole die, M8 closed
       where the block's own straps lie, ``VDD`` and ``VSS`` pins on the M9
       straps
     - outline, signal pins, M1 to M5 closed over the whole die, ``VDD`` and
       ``VSS`` pins on the M6 straps
   * - Liberty
     - one timing model for each mode (``func``, ``shift``) and corner (SS,
       FF), written on the SPEF beside it
     - the same for the tile
   * - netlist
     - routed Verilog, with the tiles and SRAMs as instances and the fill
       cells left out
     - routed Verilog, fill cells left out
   * - SPEF
     - one file, for the max-RC corner with SS and the min-RC corner with FF
     - the same for the tile
   * - SDC
     - one file for each mode (``func``, ``shift``) and corner (SS, FF)
     - the same for the tile
   * - slice placement
     - none
     - the slice placement script and its report: the scripted site of each
       slice register and its distance from that site after detailed
       placement

The ASAP7 kit has one set of RC rules, which serves both the max-RC and the
min-RC corner, so one SPEF file serves both. It is extracted from the final
DEF by OpenROAD with the kit's rules and its resistance for each cut, as
sign-off extracts, and equals sign-off's parasitics file line for line. The
layout flow's own extraction gave the tile 10.7% more wire capacitance.

Each SDC file is the project's constraints with sign-off's helper resolved.
Every port delay that the helper counts from the clock's arrival at a
register near the mean of the tree is given as a number from the clock's
ideal edge, the late arrival added to ``-max`` and the early one to ``-min``,
and the register and its arrivals stand in a comment. The clocks are
propagated, and the clocks, uncertainties, derates, case analysis and
exceptions are those of the project's constraints, each exception with its
reason. The numbers hold for the file's corner and for the SPEF beside it.
The files still contain Tcl (``set``, ``for``), which every SDC reader of the
OpenSTA family takes.

Each timing model is written from the final DEF, the SPEF and the SDC file of
its mode and corner, in a session that loads that corner alone. The
``set_driving_cell`` lines are left out, because the model would count the
clock pin's driver into every arc and a reader adds that driver again at the
model's pin. The top's models hold each tile by the tile's model of the same
mode and corner. A model must be read with the SDC file of its own mode and
corner. The top was laid out and signed off with the layout flow's own tile
views, which are written on its own extraction, with the kit's rules and
the resistance of each cut as here, and the functional constraints, and are
not handed off.

The models are written by the layout tool. OpenROAD's writer leaves the
constraints' derates out of every arc (its tables came out the same with the
5% derates, without them and with 50%), so its setup and hold arcs carry no
on-chip variation. On the 1.2 tile its models read the ports up to 11 ps
(setup) and 24 ps (hold) better than the netlist at SS.

The kit's clock gates time one falling clock arc under the condition
``(ENA) + (!ENA * SE)``, which OpenSTA drops while ``scan_en`` is held high,
so in the shift mode the clock stops at every gate and the registers behind
it go untimed. Sign-off's timing leaves that condition out, and so do the
run-time copies of the kit's sequential libraries with which the hand-off is
resolved and read. Integration must do the same, or read the shift mode with
the gates' test enable free.

The tile's slice report shows every one of the 1,979 slice registers within
2 um of its site, the farthest at 1.134 um (r27).

Reading the hand-off
~~~~~~~~~~~~~~~~~~~~

``make handoff-check`` reads the two folders alone in fresh sessions of
OpenSTA, as a chip's tools would. For each mode and corner it times the top's
netlist with its SPEF, each of the sixteen tiles by the tile's model of that
mode and corner, the SRAMs' Liberty of the kit and the hand-off SDC, and then
the top's own model against the same constraints. The tile is timed alone by
its netlist and SPEF, and by its model. The check fails on a missing, empty or
unreadable file, a cell without a model, a constraint that matches nothing,
an endpoint left untimed, a loaded net without parasitics, or a negative slack
in any view. On the hand-off of release 1.0 it fails on the top model's
-1.38 ps at SS.

The check then compares each model with its netlist port by port: for every
input the worst setup and hold slack of the paths from it, and for every
output those of the paths to it. It fails where the tile's model reads a port
better than the netlist by more than 0.5 ps, where the top's reads one better
by more than 5.0 ps, or where a port is timed in one view alone, and it lists
every port of the top between the two. A comparison of the worst port slacks
alone would hide an optimistic port. The top's reset pins are left out, for
the reason below.

Both views of a level read the same SPEF and constraints, so they should
differ only by the interpolation of the model's tables, and the tolerance is
taken from that. With every input of both views driven by the same ideal ramp,
30 ps at the data pins and 60 ps at the clock pins, no port but the two reset
pins read more than 0.44 ps better in a model, at either level, mode or
corner (a trial on the 1.2 layouts). These ramps lie in the middles of the
index steps (20 to 40 ps and 40 to 80 ps) in which the transitions of the
check's own drivers fall, where linear interpolation errs most.

``make handoff-check-damaged`` runs the check on five damaged copies of the
folders, and each must fail for its own reason: a tile model taken away, a
port renamed in the SDC, one net taken out of the SPEF, a symbol output budget
raised by 400 ps, and the top's FF model with the clock-to-output delays of
``sym_valid`` made 5% longer, which reads its hold better than the netlist.
``make handoff-compare`` sets the netlist's figures beside sign-off's, and each
model's worst port slacks beside its netlist's.

Worst slack in ps from the hand-off of the r27 layouts, with sign-off's
beside it:

=========================== ========= =========
check                       hand-off  sign-off
=========================== ========= =========
top, func, SS setup         +55.99    +56.00
top, func, FF hold          +10.17    +10.17
top, shift, SS setup        +7501.26  +7501.26
top, shift, FF hold         +10.17    +10.17
tile, func, SS setup        +37.44    +37.44
tile, func, FF hold         +10.24    +10.24
tile, shift, SS setup       +5718.48  +5718.48
tile, shift, FF hold        +10.24    +10.24
=========================== ========= =========

The netlist read from the hand-off agrees with sign-off on every figure
within 0.01 ps.

Models against the netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~

Slack is the worst over the port paths, and the difference is the largest by
which a port reads better in the model, on the r27 layouts. The shift mode
gives the same differences.

=========== ====== ====== ========= ========= ============================= ========
level       corner check  model     netlist   largest difference            ports
                          (func)    (func)                                  over 0.5
=========== ====== ====== ========= ========= ============================= ========
top         SS     setup  +58.80    +55.99    +2.81 at ``sym_ready``        246
top         SS     hold   +33.46    +31.16    +4.43 at ``ring_data_in[4]``  212
top         FF     setup  +161.78   +159.12   +2.74 at ``gram_data[96]``    237
top         FF     hold   +14.65    +13.47    +2.69 at ``scan_out[90]``     206
tile        SS     setup  +251.99   +251.88   +0.18 at ``scan_in[0]``       0
tile        SS     hold   +18.84    +19.03    +0.25 at ``bcast_y[31]``      0
tile        FF     setup  +371.33   +371.25   +0.25 at ``res_data[2]``      0
tile        FF     hold   +13.86    +13.95    +0.22 at ``bcast_y[31]``      0
=========== ====== ====== ========= ========= ============================= ========

**Reset pins.** At the top, ``core_rst_n`` and ``ring_rst_n`` are bounded by a
maximum delay of one period that ignores the clock latency. A model's arc
counts from its clock pin and so holds the clock's insertion delay, which the
reader then takes as credit: on the 1.2 layouts the model read ``core_rst_n``
355 ps better at SS. Integration must take the bound of these two pins from
the netlist, and the check leaves them out.

**Pin nets.** A model holds the net from a pin to its first cell as one
lumped load at the pin, while the netlist's reader drives its resistance from
the constraints' ``BUFx4``. Each level therefore has a buffer beside each
clock pin, and the top has its scan and ring input buffers in the row nearest
their pins. That brought the tile within the tolerance (1.43 ps in 1.2). The
top's pins, however, stand on die edges without rows: the south edge's
channels between the tiles and the west edge beside them. The first cell
behind ``core_clk`` stands 71 um from its pin, and so do those behind the
scan and ring pins, and the model's clock is late by about 2 ps, so that
every input reads its setup and every output its hold better. The top is
held to 5.0 ps instead of the tolerance, and integration should take its
port figures with that much in hand, or from the netlist.
