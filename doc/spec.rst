Farsund-DET specification
=========================

Farsund-DET detects one 16-layer uplink vector per subcarrier for a 64-antenna
radio unit. For each subcarrier it solves the regularized Gram system A x = y
with three Chebyshev-accelerated Jacobi iterations, on ASAP7 at 1.125 GHz
(889 ps). It is built as two hardened levels: the tile ``det_tile``, placed
sixteen times, one per layer, and the top level ``farsund_det`` with the
Gram and iterate SRAMs, the broadcast pipeline, the sequencer and the ring
node. The ports and registers are in `Farsund-DET interface`.

Arithmetic
----------

For subcarrier s and iteration i = 1, 2, 3, tile k computes::

    r_k    = y_k - sum over j != k of A_kj x_j(i-1)
    z_k    = d_k r_k
    x_k(i) = wa_i z_k + wb_i x_k(i-1) - wc_i x_k(i-2)

with x(0) = x(-1) = 0. The weights are precomputed by software from eigenvalue
bounds (wa = omega gamma, wb = omega (1 - gamma), wc = omega - 1, with
gamma at most 1 and omega at least 1), so all three are unsigned.

============================== ============ =====================================
quantity                       format       width
============================== ============ =====================================
A_kj, y_k                      Q1.15        16-bit signed, real and imaginary
x_k (stored iterates)          Q2.14        16-bit signed, real and imaginary
d_k                            UQ4.14       18-bit unsigned
wa, wb, wc                     UQ2.16       18-bit unsigned
A_kj x_j (complex product)     Q4.29        33-bit signed per part, full width
lane accumulator               Q11.29       40-bit signed per part
r_k                            Q9.15        24-bit signed per part
z_k                            Q3.15        18-bit signed per part
blend sum                      Q9.31        40-bit signed per part
x_k(i)                         Q2.14        16-bit signed per part
============================== ============ =====================================

Every stage output is rounded to nearest with ties toward plus infinity, then
saturated to its format. Dropping s fraction bits from an integer v gives
floor((v + 2^(s-1)) / 2^s), which is an arithmetic right shift of
v + 2^(s-1). Saturation clamps to the most negative and most positive value
of the target width.

The stages, per real and imaginary part:

* Products. Each lane forms the complex product of A_kj (Q1.15) and x_j(i-1)
  (Q2.14): real part ar xr - ai xi, imaginary part ar xi + ai xr, each exact
  in 33 bits with 29 fraction bits. The product with j = k (the diagonal slot,
  which holds d_k) is replaced by zero.
* Accumulation. Lane 0 takes column 2p and lane 1 column 2p+1 of each column
  pair p = 0 to 7. Each lane sums its eight products in a 40-bit accumulator.
  The sum cannot overflow: 16 products of at most 2^31 each stay below 2^35.
* Residual. r_k = y_k 2^14 - (acc_0 + acc_1) with 29 fraction bits, rounded
  to 15 fraction bits and saturated to 24 bits.
* Jacobi step. z_k = d_k r_k with 29 fraction bits, rounded to 15 fraction
  bits and saturated to 18 bits.
* Blend. wa_i z_k has 31 fraction bits; wb_i x_k(i-1) and wc_i x_k(i-2) have
  30 and are shifted left by one. The sum wa z + wb x1 - wc x2 is formed
  exactly in 40 bits (each term is below 2^36 in magnitude), rounded to 14
  fraction bits and saturated to 16 bits.

The iterates carry one integer bit more than the inputs because Jacobi values
of normal data exceed the input range. Inputs are scaled so that the diagonal
of A is near 0.5 (d_k near 2). With QPSK symbols at half scale, about 2% of
the parts of y then reach 0.5, and none reach 0.75. The reference model
reports the clipping rate of its workload at that scale (`Farsund-DET
reference model`).

Schedule
--------

A Gram word holds one column pair of all 16 rows, so one iteration of one
subcarrier takes 8 cycles. The sequencer runs four positions in a fixed round
robin of 32 cycles: position P owns cycles 8P to 8P+7 of every round (its
slot). A position holds one subcarrier for three consecutive visits,
iterations 1, 2 and 3, and takes the next waiting vector at its following
visit. An empty position leaves its slot idle, so the loop timing never
depends on the load. Four positions finish one vector per 96 cycles each,
one vector per 24 cycles in all (46.9 M vectors per second).

In slot cycle c = 0 to 7 the sequencer reads column pair c of the Gram word,
of y (iterate store MF) and of the two prior iterates. Cycle numbers below
count from slot cycle 0.

=========== ============================================================
cycle       event for column pair 7 (read in cycle 7)
=========== ============================================================
7           SRAM address and read enable
8           SRAM read data
9           macro output register, bank select and zero forcing
10          broadcast register; at the tile pins, captured by the tile's
            input register at the end of the cycle
11 - 13     multiplier (two stages) and accumulate
14          residual register
15 - 16     Jacobi multiply, rounded
17 - 19     blend multiplies, sum, rounded
20          tile output register
21          res_valid and res_data at the tile pins
22          return register at the spine
23 - 30     write queue: one 64-bit word per cycle into iterate A or B
=========== ============================================================

The last word of the next iterate is written in cycle 30. The position's next
visit reads column pair 0 in cycle 32, so the loop has one cycle of margin.
An assertion in the RTL checks on every subcarrier that each word read as
x(i-1) or x(i-2) was written by the iteration that it stands for, and that
every write falls at or before cycle 31 of its slot.

The iterate roles follow the iteration number:

========== ============ ============ ===========
iteration  x(i-1) from  x(i-2) from  x(i) to
========== ============ ============ ===========
1          zero         zero         A
2          A            zero         B
3          B            A            B
========== ============ ============ ===========

The broadcast forces the zero operands, so the old contents of a reused slot
never reach a result.

Tile interface
--------------

The tile ``det_tile`` has these ports. Every input is registered at the pin
and every output leaves a register.

================= ===== =========================================================
port              dir   description
================= ===== =========================================================
core_clk          in    core clock
core_rst_n        in    synchronous reset, active low
tile_index[3:0]   in    strap: the row k that this tile computes
row_data[63:0]    in    row k of the Gram word: A_k,2p in 31:0, A_k,2p+1 in 63:32
bcast_valid       in    a column pair is present on the bcast inputs
bcast_pair[2:0]   in    column pair index p
bcast_x1[63:0]    in    column pair p of x(i-1)
bcast_y[31:0]     in    entry 2p + (k mod 2) of y
bcast_x2[31:0]    in    entry 2p + (k mod 2) of x(i-2)
bcast_wa[17:0]    in    wa of the slot's iteration
bcast_wb[17:0]    in    wb of the slot's iteration
bcast_wc[17:0]    in    wc of the slot's iteration
res_data[31:0]    out   x_k(i), Q2.14
res_valid         out   res_data holds a new result (one cycle)
scan_en           in    shift enable
scan_in[4:0]      in    chain inputs
scan_out[4:0]     out   chain outputs
================= ===== =========================================================

The eight column pairs of a slot arrive in order 0 to 7 on eight consecutive
cycles with ``bcast_valid`` high; the weights are constant over them. When
pair 7 is at the pins in cycle n, ``res_valid`` is high in cycle n + 11. The
tile takes d_k, y_k, x_k(i-1) and x_k(i-2) when ``bcast_pair`` equals
k / 2 (d_k is bits 17:0 of the entry k mod 2 of ``row_data``). The
recurrence uses these and the weights up to ten cycles later, while the lanes
already work on the next slot, so the tile holds them in two sets that change
over when the last accumulate of a slot finishes. Each lane stage is enabled,
and clock-gated, by a valid bit that travels with its column pair.

Clocks and resets
-----------------

``core_clk`` runs at 889 ps in functional mode and 10 ns in scan shift.
``ring_clk`` runs at 10 ns and is asynchronous to ``core_clk``. Each reset
pin is synchronized by ``det_sync`` in its own domain and used as a
synchronous reset; ASAP7 scan flops have no asynchronous reset. The third
register after each pin (``core_reset_n``, ``ring_reset_n``) puts the logic of
its domain in reset from the third edge after the pin falls. The registers
behind ``gram_ready``, ``mf_ready`` and ``sym_valid`` also clear on the second
stage (``core_reset_sync``), so these outputs are low from that same edge.

The ring outputs change only when the node forwards a byte, so no reset sends
a byte downstream, with one exception that gives them a value at power-up:
the node takes ``core_rst_n`` through its own synchronizer
(``u_ring_node.u_core_pin_sync``), and where it has been in reset with that
pin low at two ring edges on end, it sets both outputs low while still in
reset.

The only crossings between the two clocks are the weight fetch:

* ``fetch_req`` (core to ring, level): the core raises it to ask for the
  table, only while ``fetch_ack`` is seen low.
* ``fetch_ack`` (ring to core, level): the node raises it after it has copied
  the weights and TABLE_VALID into its snapshot register, and holds the
  snapshot until it sees ``fetch_req`` low again.
* ``commit_pending`` (ring to core, level): a synchronized copy tells the core
  to start a fetch.
* the snapshot (163 bits): sampled by the core only while its synchronized
  ``fetch_ack`` is high, during which the node holds it stable.

A reset on either side returns that side's handshake signal to low, and the
other side completes the four phases from there. The core also synchronizes
the ``ring_rst_n`` pin and holds its fetch idle while it is low and for 63
core cycles after it rises or after a core reset (57 ns, more than the three
ring cycles that the node takes to apply or release its reset), so a fetch
never meets a node whose state is still unknown.

Sizes
-----

The number of multiply-accumulate lanes a tile (MACS_PER_TILE) was set at
the first synthesis at 889 ps:

=============================== =========== ==================================
design                          cells       against the estimate
=============================== =========== ==================================
tile with two lanes             16,320      25,000 (35% below)
one lane alone                  3,563
tile with one lane (estimate)   12,757      25,000 (49% below)
top level's own logic           15,168      12,000 (26% above)
=============================== =========== ==================================

Two lanes come nearest the estimate, so MACS_PER_TILE is 2 and an iteration
takes 8 cycles. The tile is still 35% below the estimate with two lanes. The
tile has 1,989 flops and the top's own logic 6,208.

Tile floorplan
--------------

The outline follows from the synthesized area at the specification's 58%
starting utilization, with every flop counted at the size of its scan twin:

=============================== ======================================
quantity                        value
=============================== ======================================
synthesized cell area           2,031.1 um2
with scan flops                 2,176.1 um2
core at 58%                     3,751.8 um2
core, height 1.2 times width    56.052 x 66.960 um (248 rows, 1,038 sites)
die, 1.08 um margin             58.212 x 69.120 um, aspect 1:1.19
=============================== ======================================

The tile is drawn with its spine edge to the south. The lanes and the two
recurrence slices take their own bands of rows, from the south edge up: lane
0 (rows 0 to 58), the residual with the Jacobi step (59 to 114), lane 1
(115 to 173) and the blend (174 to 247). Inside a band every register of bit
b of a sum sits in the row of that bit, and the real and imaginary parts and
each operand stand in columns of their own. Each operand pin sits on the west
edge at the row of its bit, with at most four pins in one row (a row of
0.27 um holds five M4 tracks). The results leave on the east edge, and the
clock, reset, strap and scan pins are on the south edge.

Signals are routed on M2 to M5 above the cells' own M1. The grid has M1 and
M2 rails, M5 and M6 straps, and supply pins on M6, which the top joins from
above.

.. figure:: images/det_tile_slices.png
   :width: 60%

   The routed tile with the south edge at the bottom. The slice registers
   of each band are drawn in its colour over the dimmed cells and wires up
   to M3; the bands are named on the east side. Drawn by ``make
   doc/images/det_tile_slices.png`` from the tile of run r12.

Top floorplan
-------------

The die is built from the tile outline, the channels and the spine:

============ =================================================================
dimension    derivation
============ =================================================================
width        2 x 11.664 (edges) + 7 x 69.984 (column pitch) + 58.212 (tile)
             = 571.428 um
height       2 x 1.080 (edges) + 2 x 69.120 (tiles) + 72.360 (spine, 268 rows)
             = 212.760 um
============ =================================================================

Two rows of eight tiles lie either side of the horizontal spine. The north
row is placed R0 and the south row MX, so every tile's south edge faces the
spine. Tile k sits in column 2(k/4) + (k mod 2), north if k mod 4 is below 2,
so that Gram macro pair m, which holds rows 4m to 4m+3, lies in the spine
under columns 2m and 2m+1, the four tiles that read it. The two macros of a
pair face each other's pin edge across a 21.6 um strip that holds the bank
select and the macro output registers. The west iterate copy stands between
pairs 0 and 1, and the east copy between pairs 2 and 3. Registers that
write the same word into macros at both ends of the spine stand in 6 um
strips midway between their outermost macro pins, fenced there at global
placement: the Gram write data (``u_gram_store.even_data`` and
``odd_data``) at 282.7 to 288.7 um, the MF write data and address at 264.2
to 270.2 um, and the iterate write data and address at 290.1 to 296.1 um.
No macro is then more than half the span from the register that writes it. The column pitch is the largest whole number of M5 pitches (0.432 um) within
a tile and 12 um, so the tiles' spine-edge pins stand on M5 tracks, and the
channels between tiles (11.772 um) carry each tile's operand bus from the spine to its west
edge and its results back.

The Gram and MF ports enter on the west edge at the spine, and the symbol
port leaves on the east edge, both on M4 and centred on the spine. The scan,
ring, clock and reset pins are on the south edge on M5, in the channels. Each
channel carries the scan ports of the two tiles beside it. The ring node, the
sequencer and the clock roots share the middle of the spine, so the ring
ports, ``scan_en``, the clocks and the resets come up the middle channel,
with the clocks and resets at its centre. The top's own sixteen chains enter
and leave in the next channel east.

The top routes signals on M2 to M7, and over the tiles on M7 only, since the
tile's view blocks M1 to M6. The supply grid has M1 and M2 rails in the
spine, M7 straps of 0.288 um at a 2.7 um pitch, M8 straps of 1.6 um every
5.4 um and M9 straps of 1.6 um every 10.8 um. The tiles' M6 pins and the
SRAMs' own M5 and M6 straps join M7 by vias at a cut pitch of 0.34 by
0.08 um. The mesh is fed at bumps 50 um apart on each rail, with the VDD and
VSS bumps offset by 25 um.

Clocks, scan and power
----------------------

``core_clk`` enters at the middle of the south edge, meets a buffer beside
its pin, rises through the channel between columns 3 and 4 and runs both
ways along the spine to a tap at each column pair. Each tile's own tree
starts at a buffer beside its clock pin on the spine edge. The top's
registers are balanced against each tile's insertion delay as its timing
view gives it, and section Clock schedule gives the branches that are
scheduled apart from that balance. ``ring_clk`` has its own small tree near
the ring node, also behind a buffer at its pin.

Every register is a scan flop. Global placement stitches the chains by
location, and once each level's clock tree is built they are stitched again
in the tree's order: each clock's scan flops are listed leaf buffer by leaf
buffer, walking the tree depth first from the clock pin with the nearest
branch next, and cut into the same chains. A hop between two flops of one
leaf shares the whole clock path but the last wire, so it needs no hold
buffer, and a chain crosses between leaves only about 10 to 30 times. Each
chain ends on the leaf of its flops whose clock comes nearest the mean of
the registers, because its ``scan_out`` has an output budget in the
functional mode. The tile has five chains of 397 and 398 flops. The top has
sixteen chains of its own: chains 80 to 94 hold the core domain's flops (384
to 396 each) and chain 95 the ring domain's (370). No chain mixes clocks or
ends on the first stage of a synchronizer, and no chain has a lock-up
latch: the hops between leaves take a few hold buffers (65 at the top, 7 in
a tile in the 1.3 layouts), where a latch would cost as much area. Clock
gates are ICGx1 cells behind ``det_clock_gate``, with their test enable on
``scan_en``.

The static IR budget of 3% per rail is split as 2% for the top and 1% inside
a tile, because the drops add. LVT is the main threshold, and SLVT is used
only where timing needs it, on at most 25% of the cells.

Port budgets
------------

Every tile input goes to a register at its pin and every output leaves one,
so a path across the tile's edge runs from a register of one level to a
register of the other. The top's broadcast register sits in the spine and
its wire crosses a channel of up to 200 um, so each side of the edge gets
40% of the period (356 ps) as its outside delay, and the remaining 20% is
left to skew between the two clock trees.

The earliest arrival at a tile input is what the top delivers at FF,
counted from the mean clock arrival of the tile's registers, less 10 ps for
skew between the two trees. Flat timing of the release 1.2 layouts gave the
smallest arrivals by port group, over all sixteen tiles:

=============================== ============== ==============
inputs                          delivered (ps) budget (ps)
=============================== ============== ==============
``row_data``                    34.1           24
``bcast_*``                     50.4           40
``core_rst_n``                  77.2           40
``tile_index`` (tied)           none           40
``scan_in``                     6.7            0
=============================== ============== ==============

``core_rst_n`` and the tied ``tile_index`` take the operands' figure. The
top's scan ports reach the tile's ``scan_in`` pins through an input buffer
and a wire, so their budget is 0. The top is held to these budgets by its
sign-off, which times each tile by its view, and by the flat timing check
of both levels. In release 1.2 every input was taken at 15 ps, which put
one or two hold buffers before each of the tile's 260 pin registers.

The symbol port leaves 311 ps of the period inside the top (578 ps outside),
from which 27 ps of uncertainty and the 5% derate of the unshared clock paths
come off. ``sym_ready`` goes to one register beside its pin, so its path is
the input buffer and wire, and the delay that hold at FF asks for. The symbol
outputs leave through 2:1 multiplexers whose select, the ``sym_ready``
register, drives 80 of them. Their budget at SS:

=============================== =========== ================
stage                           budget (ps) r17 layout (ps)
=============================== =========== ================
select register, clock to Q     60          58
select tree, two stages         70          61
multiplexer                     30          23
output buffer at the pin        50          46
=============================== =========== ================

That is 210 ps of the 311, and leaves room for a hold buffer or two where FF
asks for them (29 ps each at SS in r17).

Clock schedule
--------------

The top's taps and tiles are balanced at SS, each tap by delay buffers
ahead of it. A few branches leave the trunk on buffers of their own, beside
the trunk net that they join, so that their wires load the buffer and not
the trunk. Each is scheduled to a mean arrival at SS, and the layout keeps
the net of its tap's tree or of the delay buffers ahead of the tap that
brings it nearest, with the buffer's size trimming what is left. The figures
of the 1.3 layout are those of the clock tree stage's ``balance.rpt``.

=============================== ======================= ====================
branch                          scheduled at SS         1.3 layout at SS
=============================== ======================= ====================
clock gates whose registers     the ungated mean of     within 12 ps of it
came over 12 ps late            their tap
Gram and MF input port          20 ps ahead of their    20.8 ps ahead
registers (223)                 tap
Gram SRAMs (8)                  50 ps ahead of their    50.3 to 52.0 ps ahead
                                tap
iterate and MF register         100 ps ahead of their   85.7 to 106.4 ps ahead
files (6)                       tap
=============================== ======================= ====================

The SRAMs hold their inputs for 50 ps, which the write registers' clock to
output and wires met only with hold buffers while both clocks came
together. Their write paths (data, address and enables) have setup to spare:
in release 1.2 the worst Gram write path had +108.8 ps and the register
files' inputs +297.5 ps at SS. The same clock launches the read data, whose
paths gain what the writes give, and whose clock to output of 218 ps (196 ps
with the SRAMs' 10% derate) leaves their hold met at every corner. The input
port registers hold their pins against a minimum input delay of 0 from the
mean clock, and the derate of their whole clock path, which shares nothing
with the reference register's, asked about 50 ps of hold buffers at FF on
each of them. Sign-off bounds every port register to 44.45 ps of the port
registers' mean, and these are about half of them, so 20 ps is about as far
ahead as they can go. The paths from them to the next registers have logic
and a wire, and lose as much.

SRAM input transitions
----------------------

The SRAMs' Liberty views characterize every input arc (setup, hold, clock
to output and internal power) for input transitions from 9 to 227 ps, and
their library's default maximum transition is 0.227 ns. They set no limit on
an input pin, and the timer applies a library's default to outputs only, so
nothing held the inputs: on the 1.1 layout 568 of the 2,996 macro input pins
were above 227 ps at SS, up to 775 ps, and every setup and hold figure on
them was read off a table beyond its range. The limit at every macro input
is therefore 227 ps, the top of the tables, in both modes and at every
corner.

The constraints of both modes carry it as ``set_max_transition 227
[current_design]``. That is the narrowest form the timer takes, since its
transition limits name a design, a port or a clock, not a pin or the
instances of a cell. It also holds the standard cells' pins, whose Liberty
allows 320 ps, and the tiles' pins at the top to 227 ps. Sign-off's
electrical check reads the limit from the constraints and is the check of
these pins; the layout's repairs see it from placement on. Both modes hold
``scan_en`` constant, and a repair passes over a constant net, so the
layout frees ``scan_en`` for each of its repairs of transition, and its tree
is held to the limit too.

The tile's outputs drive wires up the channels to buffers in the spine's
first row, up to 13.5 fF at sign-off's extraction of the 1.2 layout, from
output buffers that the tile's layout had sized for the 10 fF of its
constraints; two of them read 227.4 and 235.5 ps at the top. The tile's
constraints therefore time its outputs with 15 fF and hold them to 227 ps.

State of the design
-------------------

The RTL is frozen as of revision 1.1, whose one change from release 1.0 is
the register at ``sym_ready`` with the output multiplexer and the fifth
queue entry that go with it (the top's worst setup paths in 1.0 ran from
``sym_ready`` through the load enables of the symbol registers). The
outlines are fixed: the tile is 58.212 x 69.120 um and the die is 571.428 x
212.760 um, and both are held as goals on the die area in each level's
limits. Later changes to either go through an ECO. Revision 1.2 keeps the
RTL of 1.1 and changes the constraints and the layout: the transition limit
of 227 ps with the tile's outputs timed at 15 fF (section SRAM input
transitions), and the write registers midway between their SRAMs (section
Top floorplan). Revision 1.3 keeps the RTL of 1.1 and changes the clock and
the chains: the chains in the tree's order, the branches of section Clock
schedule, buffers at the clock pins, and the tile's earliest input
arrivals of section Port budgets.
