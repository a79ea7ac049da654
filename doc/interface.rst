Farsund-DET interface
=====================

Farsund-DET (top level ``farsund_det``) solves the regularized Gram system
A x = y of one 16-layer uplink vector per subcarrier with three
Chebyshev-accelerated Jacobi iterations. This document gives what is seen at
its ports and ring registers, and the outcome wherever two requests can meet
on one address or resource. The arithmetic is in the specification
(`Farsund-DET specification`, section Arithmetic). Every figure that the
testbench needs is given here once.

All core ports are sampled and driven on the rising edge of ``core_clk``.
A transfer takes place in a cycle in which both valid and ready are high.
Every output but those of the symbol port comes straight from a register.
``sym_valid``, ``sym_data``, ``sym_beat`` and ``sym_tag`` leave through a 2:1
multiplexer whose select is a register, so no logic from any input reaches
them within the cycle. ``sym_ready`` enters exactly one register beside its
pin. A sender may lower valid, or change the data, in any cycle in which its
beat is not taken.

Data formats
------------

A complex entry is 32 bits: the real part in bits 15:0 and the imaginary
part in bits 31:16, each a two's complement integer.

=================== ========= ===================================================
quantity            format    value of the integer n
=================== ========= ===================================================
A_kj, y_k           Q1.15     n / 2^15
x_k (iterates)      Q2.14     n / 2^14
d_k = 1 / A_kk      UQ4.14    n / 2^14, 18 bits unsigned
wa, wb, wc          UQ2.16    n / 2^16, 18 bits unsigned
=================== ========= ===================================================

A column pair p (0 to 7) is columns 2p and 2p+1. A 64-bit column-pair field
holds entry 2p in bits 31:0 and entry 2p+1 in bits 63:32.

Clocks and resets
-----------------

============ ====== ================================================================
port         dir    description
============ ====== ================================================================
core_clk     in     core clock, any period from 889 ps (1.125 GHz) to 20 ns in the
                    functional mode; 100 MHz in scan shift
core_rst_n   in     core reset, active low, asynchronous at the pin
ring_clk     in     ring clock, 100 MHz, asynchronous to core_clk
ring_rst_n   in     ring reset, active low, asynchronous at the pin
============ ====== ================================================================

Each reset pin passes through a two-flop synchronizer in its own domain and
then acts as a synchronous reset. The logic of a domain is in reset from the
third rising edge of its clock after the pin falls until the third rising
edge after the pin rises.

========== ============================== ===========================================
reset      minimum assertion               clears
========== ============================== ===========================================
core_rst_n 4 core_clk cycles (3.6 ns)      sequencer, slots, bank states, pipelines,
                                           output queue, port state, weight shadow
ring_rst_n 4 ring_clk cycles (40 ns)       ring node: registers, frame state
========== ============================== ===========================================

The minimum lengths cover the synchronizer (two edges to capture, one to
distribute) and one edge in reset. No pipeline or handshake needs more,
because every valid bit has a synchronous reset and the weight handshake
recovers from either side alone (see Weight table below). The SRAM contents
are not cleared by either reset.

At power-up both resets are low together for at least four ring_clk cycles.
After that either may be applied alone, and both in any order.

A core reset alone:

* discards every vector in flight and every result not yet transferred on the
  symbol port; ``sym_valid`` is low in reset and afterwards until a new result
  is ready;
* returns both Gram banks to EMPTY, so a load cut by the reset is lost, and
  sets the Gram port to wait for address 0;
* sets the MF port to discard beats until one with ``mf_beat`` = 0;
* clears the core's copy of the weight table. After the reset the core fetches
  the table from the ring node, and ``mf_ready`` stays low until a valid table
  has arrived.

A ring reset alone clears the ring node. The node forwards nothing while in
reset: ``ring_strobe_out`` and ``ring_data_out`` keep the values that they had
at the third rising edge of ``ring_clk`` after the pin fell until the node
forwards its next byte after the reset, so the reset sends no byte downstream,
and a frame that is passing through is lost downstream. The core keeps its
copy of the weights and goes on detecting. The table in the node is invalid
until software writes it again and commits it. A strobe change that reaches
the node in the last two ring_clk cycles before it leaves reset may be lost or
may start a new frame; an earlier one is lost, and a later one starts a new
frame.

Where ``core_rst_n`` is also low for more than one ring_clk cycle while the
node is in reset, the block is being reset as a whole, as at power-up, and
both ring outputs can go low before the node leaves reset. With both pins low
together for four ring_clk cycles or more they always do; with a core reset
shorter than one ring_clk cycle (one at its minimum length is, where core_clk
runs faster than 2.5 ns), they keep their values. A fall of
``ring_strobe_out`` is a byte to a next node that is not in reset, so a reset
of both pins together of that length is meant for the whole ring.

``gram_ready``, ``mf_ready`` and ``sym_valid`` are low from the third rising
edge of ``core_clk`` after ``core_rst_n`` falls. Transfers at the first three
rising edges after a reset pin falls can be accepted and are then lost with
the rest of the state.

Gram write port (west edge)
---------------------------

================ ===== ======================================================
port             dir   description
================ ===== ======================================================
gram_valid       in    beat valid
gram_ready       out   beat accepted when high together with gram_valid
gram_data[127:0] in    two matrix rows of one column pair
gram_addr[8:0]   in    {block[2:0], column pair[2:0], beat[2:0]}
gram_last        in    the beat completes the bank being loaded
================ ===== ======================================================

A bank holds eight Gram blocks (a 16 x 16 matrix each) of eight words, one
word per column pair. Beat b of word {block, pair} carries row 2b in bits
63:0 and row 2b+1 in bits 127:64, each as a 64-bit column-pair field. Row k's
entry in column k carries d_k = 1 / A_kk in bits 17:0 in place of A_kk; its
bits 31:18 are ignored.

**Load sequence.** A load fills one bank. It starts with a beat at address 0
(block 0, pair 0, beat 0) and ends with the beat that carries ``gram_last``.
Between the two, words may be written in any order and more than once; the
last write of a word wins. A word that the load does not write keeps its
previous contents, so a ``gram_last`` that comes early leaves the rest of the
bank as it was. The port waits for address 0 after a core reset and after
every ``gram_last``. While it waits, it accepts and discards every beat that
is not address 0, ``gram_last`` included. A sender that is cut off by a core
reset must therefore start again with a new load from address 0.

**Beat pairs.** The SRAM words are written a beat pair at a time, beats 2m
and 2m+1 forming the 256 bits of Gram macro m. Beat 2m+1 must be the next
beat accepted after beat 2m of the same word, and the even beat comes first.
A beat pair is written when its odd beat is accepted. An odd beat that does
not directly follow its own even beat is discarded, and so is an even beat
that is not directly followed by its odd beat. A beat with ``gram_last`` ends
the load even where this rule discards its data. The testbench asserts this
order on its own traffic.

**Readiness.** ``gram_ready`` is registered, with a two-entry skid buffer
behind it, so a beat offered in the cycle that ready falls is still taken.
It is high when the port waits for address 0 or is loading and the bank that
the load side owns is EMPTY or LOADING.

Gram bank states
----------------

Each of the two banks moves through the states below. The load side owns
one bank and the compute side the other; they exchange banks only at the
transitions marked.

========= ====================================================================
state     meaning and exit
========= ====================================================================
EMPTY     free to load; goes to LOADING on a beat at address 0
LOADING   being written; goes to FULL on ``gram_last``, and the load side
          moves to the other bank
FULL      loaded, no vector admitted yet; goes to IN_USE on the first vector
          admitted, or to RELEASED if that vector has ``mf_release``
IN_USE    vectors are admitted to it; goes to RELEASED on a vector with
          ``mf_release``, and the compute side moves to the other bank
RELEASED  no further vector is admitted; goes to EMPTY once every vector
          admitted to it has issued its last Gram read
========= ====================================================================

Both banks start EMPTY after a core reset, with both sides on bank 0. A
vector is admitted only while the bank of the compute side is FULL or
IN_USE. ``mf_release`` before the other bank is FULL is allowed: the MF port
then stalls at the next vector's beat 7 until that bank is FULL. Events of
one cycle take effect together at the clock edge, and each side reads the
states as they were at the start of the cycle, so a bank that becomes FULL in
a cycle takes its first vector one cycle later at the earliest.

Matched-filter input (west edge)
--------------------------------

=============== ===== ======================================================
port            dir   description
=============== ===== ======================================================
mf_valid        in    beat valid
mf_ready        out   beat accepted when high together with mf_valid
mf_data[63:0]   in    column pair ``mf_beat`` of y
mf_beat[2:0]    in    column pair index of the beat
mf_tag[11:0]    in    subcarrier tag, returned with the result
mf_block[2:0]   in    Gram block of the bank in use that this vector solves
mf_release      in    this vector is the last user of the bank in use
=============== ===== ======================================================

A vector is eight beats with ``mf_beat`` 0 to 7 in order. ``mf_tag``,
``mf_block`` and ``mf_release`` are taken from beat 7 and should be held
constant over the vector. The vector is admitted when its beat 7 is
accepted, and it is then bound to the bank of the compute side.

**Beat check.** The port expects beat 0 after a core reset and after every
beat 7. A beat with another index than the one expected is discarded, and
the port then waits for a beat 0; a beat 0 always starts a new vector and
drops a partial one. A vector cut by a reset therefore never merges with the
next.

**Readiness.** ``mf_ready`` is registered, with a two-entry skid buffer
behind it. It is high when the core is out of reset, holds a valid weight
table and the skid buffer has room. Beats wait in the skid buffer while no
slot is free, and beat 7 also waits while the compute side's bank is not
FULL or IN_USE.

Detected-symbol output (east edge)
----------------------------------

=============== ===== ======================================================
port            dir   description
=============== ===== ======================================================
sym_valid       out   beat valid
sym_ready       in    beat accepted when high together with sym_valid
sym_data[63:0]  out   column pair ``sym_beat`` of x(3)
sym_beat[2:0]   out   column pair index of the beat
sym_tag[11:0]   out   the vector's ``mf_tag``
=============== ===== ======================================================

Each admitted vector gives one result of eight beats, ``sym_beat`` 0 to 7 in
order, in Q2.14. Results leave in the order in which their vectors were
admitted. Once ``sym_valid`` is high, it and the data stay unchanged until the
beat is accepted. ``sym_ready`` may change in any cycle.

With the MF port always valid and ``sym_ready`` always high, the block
delivers one result every 24 cycles in the steady state.

Ring (south edge)
-----------------

=================== ===== ==================================================
port                dir   description
=================== ===== ==================================================
ring_strobe_in      in    byte strobe from the upstream node or master
ring_data_in[7:0]   in    byte from upstream
ring_strobe_out     out   byte strobe to the downstream node
ring_data_out[7:0]  out   byte to downstream
=================== ===== ==================================================

The ring is a daisy chain of nodes, one in each Farsund-DET instance, with
the master at both ends. The ports are timed on ``ring_clk``; the strobe is
treated as asynchronous and passes through a two-flop synchronizer.

**Strobe.** Every change of ``ring_strobe_in``, rising or falling, announces
a new byte on ``ring_data_in``. The byte must be valid when the strobe
changes and must stay unchanged until the next change. A level held on
``ring_strobe_in`` through a ring reset is no byte. A node changes
``ring_strobe_out`` and ``ring_data_out`` together, at the third rising edge
of ``ring_clk`` after its input strobe changes, or the fourth where the
synchronizer resolves late, so it passes a byte on two to four ring cycles
after it arrives. Because every node may run on its own
phase of the ring clock, the spacing between two strobe changes can shrink
by one cycle at each node. The master keeps consecutive strobe changes at
least 8 ring_clk cycles apart, which holds every byte for at least four
cycles at the fourth node of a chain.

**Frames.** A frame is three bytes, 8 to 12 ring_clk cycles apart. A node
takes the next byte as byte 0 of a new frame when no strobe change has come
for 24 of its cycles; the master leaves at least 40 cycles between frames.

===== ======================== =============================================
byte  content                  what a node does with it
===== ======================== =============================================
0     hop count                forwards it less one (modulo 256); the frame
                               is for this node if the count received is 0
1     {write, address[6:0]}    forwards it unchanged
2     data                     for a write to this node: stores it and
                               forwards it; for a read of this node: forwards
                               the register's value in its place; otherwise
                               forwards it unchanged
===== ======================== =============================================

The first node of the chain is reached with hop count 0, the second with 1,
and so on. A node forwards further bytes of an overlong frame unchanged and
acts on none of them. The master reads a register by sending a read frame
with any data byte and taking byte 2 of the frame that leaves the last node.

Ring registers
--------------

All registers are eight bits. Addresses that are not listed read as 0 and
ignore writes. A ring reset sets every register to 0.

============ ========== ====== =================================================
address      name       access description
============ ========== ====== =================================================
0x00 - 0x1A  WEIGHT     rw     nine 18-bit weights, three bytes each
0x20         CONTROL    w      bit 0: write 1 to commit the weight table;
                               bits 7:1 are ignored (reads 0)
0x21         STATUS     r      bit 0 TABLE_VALID, bit 1 COMMIT_PENDING; bits
                               7:2 read 0
0x22         ID         r      0x46
============ ========== ====== =================================================

Weight w (0 to 8) is wa, wb, wc of iteration 1, then of iteration 2, then of
iteration 3 (w = 3 (i-1) + {0, 1, 2}). Its bits 7:0 lie at address 3w,
bits 15:8 at 3w+1 and bits 17:16 at bits 1:0 of 3w+2. Bits 7:2 of the third
byte read as 0 and ignore writes.

Weight table
------------

The core uses a copy of the node's weight table. A write to any WEIGHT
register clears TABLE_VALID, and a commit sets TABLE_VALID and
COMMIT_PENDING, so a table that is being rewritten is never fetched. The core fetches the table when it sees COMMIT_PENDING,
and after every core reset. A fetch takes the nine weights and TABLE_VALID as
they stand when the node answers, and clears COMMIT_PENDING at that moment.
A copy with TABLE_VALID = 0 is dropped and the core keeps its table.
The core also watches the ``ring_rst_n`` pin through a synchronizer of its
own. It starts no fetch, and drops one under way, while that pin is low and
for 63 core cycles after it rises or after a core reset. The node's state is
unknown until its own synchronizer has applied the ring reset, three ring
cycles after the pin falls, so this keeps the core from taking an answer
before then.

A fetched table takes effect for vectors admitted after the fetch completes.
A vector uses the table that was in effect when it was admitted for all three
of its iterations, so changing the weights never mixes two tables inside one
vector. The core keeps at most two tables: a new fetch waits until every
vector admitted under the older one has read its weights for iteration 3.
Unless it waits for the older table's vectors or for the 63 cycles after a
reset, a fetch completes within 7 ring_clk cycles and 12 core_clk cycles
after the node takes the commit. Writes and commits
while the core is in reset are kept by the node and fetched after the reset.

Scan
----

============== ===== =======================================================
port           dir   description
============== ===== =======================================================
scan_en        in    shift enable, low in functional mode
scan_in[95:0]  in    chain inputs
scan_out[95:0] out   chain outputs
============== ===== =======================================================

Chain 5k + j (k = 0 to 15, j = 0 to 4) is chain j of tile k. Chains 80 to
95 are the top level's own. Each chain holds at most 500 flops of one clock
domain. Scan shifts at 100 MHz on both clocks with ``scan_en`` high.

Requests that meet
------------------

=========================================== ================================================
case                                        outcome
=========================================== ================================================
two Gram beats to one word                  the later beat pair wins; a pair that breaks the
                                            beat order is discarded
a bank swap against loads                   the load side moves on ``gram_last`` and owns the
                                            other bank only once it is EMPTY; ``gram_ready``
                                            is low until then
``mf_release`` before the other bank is     beat 7 of the next vector waits until that bank
FULL                                        is FULL
``gram_last`` early                         the bank becomes FULL; words not written keep
                                            their old contents
``gram_last`` while waiting for address 0   discarded, with its beat
MF writes against result writes             different SRAMs; never the same slot, because a
                                            slot takes MF beats only while it is free
the output drain against compute reads      the drain reads iterate B only in slots that are
                                            not in iteration 3; the order is fixed
ring writes while the core is in reset      kept by the node; fetched after the reset
a weight table that changes in flight       vectors keep the table of their admission
a core reset during a Gram load             the load is lost; the port waits for address 0
a core reset during an MF vector            the rest of the vector is discarded up to the
                                            next beat 0
a core reset during a weight fetch          the core fetches again, 63 core cycles after the
                                            reset, by when the node has seen the request fall
a ring reset during a weight fetch          the core drops the fetch and keeps its table; it
                                            starts no fetch while ``ring_rst_n`` is low and for
                                            63 core cycles after it rises
both resets together                        the core waits for the ring reset as above, so it
                                            never takes an answer from a node that has not been
                                            reset
=========================================== ================================================
