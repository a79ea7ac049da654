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
synchronous reset; ASAP7 scan flops have no asynchronous reset.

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
other side completes the four phases from there.
