Farsund-DET verification
========================

The top-level testbench ``farsund_det_tb`` places one ``farsund_det`` as
``dut`` and drives its ports as the baseband SoC and the ring master would.
Every symbol beat is compared bit-exact, all sixteen rows, with a
SystemVerilog reference of the arithmetic, and that reference is compared
with the reference model's expected results on every case set. The bench
takes its expectations from `Farsund-DET interface` and
`Farsund-DET specification` alone. It has no reference into the design, uses
no DPI and writes no file, so it runs unchanged on the RTL and on netlists.

Testbench
---------

=========================== ==================================================
file                        contents
=========================== ==================================================
``tb/farsund_det_tb.sv``    the top: clocks, reset pins, the runs, and the
                            ring node's registers as the bench has written
                            them
``tb/det_core_agent.sv``    drivers of the Gram and MF ports and of
                            ``sym_ready``, the port models, the result check
                            and the checks on the core outputs
``tb/det_ring_master.sv``   the ring master: frames out, returning bytes in,
                            byte latency, and the bytes of an upstream node
``tb/det_ref_pkg.sv``       the reference of the arithmetic and the names of
                            the case sets
``tb/ring_chain_tb.sv``     the second testbench, two instances on one ring
``tb/farsund_det_tb.f``,    file lists for the two testbenches, design files
``tb/ring_chain_tb.f``      first
=========================== ==================================================

``core_clk`` takes its period from ``+period_ns`` (0.889 ns when it is not
given), and the ``table_wait`` run slows it after start-up (see below).
``ring_clk`` runs at 10 ns with its first edge at 3.217 ns, so its
edges move against the core clock's from cycle to cycle. The bench changes
every core input and samples every core output at the falling edge of
``core_clk``, and does the same on the ring at the falling edge of
``ring_clk``, so bench and design never race at an edge. The reset pins change
a quarter period after a rising edge of their own clock, except in the
``fetch_guard`` run, where the ring reset pin changes on the core clock's
quarter period.

A run is chosen with ``+test=NAME``. ``+seed=N`` changes the random
``sym_ready`` pattern, the idle cycles and the ring byte spacing.
``+cases=DIR`` reads the case files from another folder. The ``resets`` run
also takes ``+sweep_step=N`` and ``+sweep_end=N`` (1 and 140 core cycles when
not given), and the ``table_wait`` run takes ``+wait_period_ns=N`` (19.7 ns
when not given).

The runs start from an unknown state in the simulator, which has four states,
and from zero in Verilator. From a random two-state start the RTL's own
assertions fire in the first cycles, before the reset has reached the logic,
so the random-start test of the design is sign-off's gate simulation, whose
netlists carry no assertions.

Ring bytes
~~~~~~~~~~

The master sends the bytes of a frame 8 to 12 ring cycles apart and starts a
frame exactly 40 cycles after the last byte of the one before. In the ``ring``
run the bench stands in for the master and an upstream node on another phase
of the ring clock together. Such a node passes each byte on 3 or 4 of its
cycles after it came, so the bench delays each byte by one more cycle or none,
and the bytes reach the node under test 7 to 13 cycles apart and frames 39 to
41 cycles apart. The run begins with two frames that each have a 13-cycle gap
between bytes and two that each have a 7-cycle gap, and the delays are random
after that.

Expected results
----------------

``det_ref_pkg::detect`` computes x(3) of one vector from a Gram block, y and a
weight table, with the stage widths, rounding and saturation of the
specification (section Arithmetic). The ``workload`` and ``saturation`` runs
first recompute every vector of the four case sets and compare it with the
set's ``sym_*.hex``. A vector whose bank and table are those of its set also
carries the model's result, and the run compares the two again when the
vector's result leaves the design.

The inputs of each vector's expected result are fixed when its beat 7 is
accepted:

* **Gram data.** The agent keeps an image of both banks and writes it beat
  pair by beat pair under the load rules of the interface (a load starts at
  address 0, beats 2m and 2m+1 must come in order, a ``gram_last`` that comes
  early leaves the other words as they were, and beats that arrive while the
  port waits for address 0 are dropped). At each ``gram_last`` it keeps a copy
  of the bank as load n of the current reset period. A vector that follows r
  ``mf_release`` vectors since the last core reset reads load r. Beat pairs
  accepted in the 12 cycles before a core reset pin falls may or may not
  reach the SRAM, so their words are marked unknown, and a vector that reads
  one is a bench error.
* **Weights.** The bench knows the node's registers and keeps the range of
  tables that the core may hold. A weight write clears TABLE_VALID in the
  bench's copy of the node. A commit adds the node's table as the newest
  candidate when the commit's data byte leaves the bench. A STATUS read of
  0x01 (TABLE_VALID alone) shows that the core has fetched it, and the range
  closes on it. At the end of a core reset the range becomes the node's
  registers at that time, or no table when TABLE_VALID is 0. A vector is
  compared with every table of its range, and the table that matches must
  never be older than the one used by the vector before it. A result that
  matches none of them is compared with the tables committed after its
  admission and with every splice of two tables (the early iterations of one
  and the rest of a newer one), and the error names the one that it matches.
* **Ring reset.** Once the core has seen the ring reset pin low it completes
  no fetch. A vector admitted six or more core cycles after the pin fell
  therefore fixes the table, and every later vector must use the same one
  until the next commit. If the core held no table six cycles after the pin
  fell, it gets none until the next commit.
* **Order.** Results leave in the order of admission, each as beats 0 to 7
  with the vector's tag.

Checks in every run
-------------------

========================================= ======================================================
check                                     rule
========================================= ======================================================
symbol data                               every beat bit-exact with the reference, for a table
                                          in the vector's range
symbol order                              ``sym_beat`` 0 to 7 in turn, ``sym_tag`` of the
                                          oldest admitted vector
symbol hold                               ``sym_valid``, data, beat and tag unchanged until the
                                          beat is accepted
no stray results                          ``sym_valid`` only while an admitted vector is still
                                          owed
unknown outputs                           none on ``gram_ready``, ``mf_ready``, ``sym_valid``
                                          after the first core reset, on ``sym_beat``,
                                          ``sym_tag`` or ``sym_data`` with ``sym_valid``, or on
                                          the ring outputs after the first ring reset
core reset                                ``gram_ready``, ``mf_ready`` and ``sym_valid`` low from
                                          the third rising edge after ``core_rst_n`` falls to
                                          the second after it rises
ring reset                                after the start-up, ``ring_strobe_out`` and
                                          ``ring_data_out`` unchanged from the fourth rising edge
                                          of ``ring_clk`` after ``ring_rst_n`` falls to the second
                                          after it rises, as they were at the third
``mf_ready`` after a core reset           low for the first 74 cycles after the reset ends
                                          (see below)
``gram_ready`` after a core reset         high within 4 cycles after the reset ends
weight table                              ``mf_ready`` low while the core can hold no table, and
                                          no MF beat accepted then
no table across a ring reset              ``mf_ready`` low from six cycles after the ring reset
                                          pin falls until the next commit, where the core held
                                          no table by then
one table after a ring reset              every vector admitted six or more cycles after the ring
                                          reset pin falls uses the table of the first of them,
                                          until the next commit
bank in use                               no beat of load n accepted before the vector that
                                          releases load n-2 is admitted
bank loaded                               no result before the load that its vector reads is
                                          complete
ring bytes                                every frame comes back whole, each byte 3 or 4 ring
                                          cycles after it reached the node, with the hop count
                                          less one per node and byte 1 unchanged
beat pairs                                an assertion that the bench's own Gram beats 2m and
                                          2m+1 come in order, even first, except while a run
                                          breaks the order on purpose
run time                                  a watchdog at 1.5 ms of simulated time, and a limit
                                          on every wait for results or for a port to accept
========================================= ======================================================

The core starts no fetch for 63 cycles after a core reset. The request must
then be seen by ``ring_clk`` at two edges, which takes at least one ring
cycle (11.25 core cycles), and the answer must cross back. ``mf_ready`` can
therefore not rise within 74 cycles of the end of the reset.

The core's synchronizer sees the ring reset pin at its second rising edge
after the pin falls, so a fetch can complete at the third at the latest and
``mf_ready`` can follow at the fourth. The bench allows six cycles for this.

Runs
----

The review cases are those of `Design review`.

=============== =============================================================== ==========
run             what it does                                                    review
=============== =============================================================== ==========
``workload``    the 64 vectors of set ``workload`` back to back with            R2
                ``sym_ready`` high, all four positions busy; prints
                ``FIGURE cycles_per_vector`` over 48 results in the steady
                state, and ``workload_start_ns`` and ``workload_end_ns`` for
                the power window
``stalls``      64 vectors at the full input rate with ``sym_ready`` low 10 of  R4, R7
                every 40 cycles (fails above 24.5 cycles a vector, prints the
                interval), then 64 with random ``sym_ready`` at 50% and idle
                MF cycles, then 32 with ``sym_ready`` at 25%, below the output
                rate, so the design backs up into the MF port
``lowrate``     the first vector offered from start-up, vectors of set          R1, R8
                ``lowrate`` 40 to 200 idle cycles apart, then 16 more fill
                every slot, and the next ones reuse slots whose old x(2) is
                nonzero (40 vectors, the 16 slots wrap twice)
``banks``       four loads that swap the two Gram sets between the banks with   S1, S2
                ``mf_release``; a release before the other bank is loaded
                (the next vectors must wait for it); a ``gram_last`` after
                four blocks; a load with beat-order faults (an even beat
                followed by another even beat, an odd beat alone, an even beat
                followed by another pair's odd beat, a pair from another
                word, a word written twice in each order, a pause inside a
                pair); a load cut by a core reset whose remainder, from
                address 200 to ``gram_last``, must not complete a bank; a
                load of one beat (address 0 with ``gram_last``), which leaves
                its bank FULL with the old words, and a first vector on that
                bank that releases it at once
``core_reset``  a core reset alone in mid-traffic with random ``sym_ready``;    R5, R6
                a core reset in each beat 0 to 7 of an MF vector, then the
                rest of that vector (which must be dropped) and a whole one;
                a core reset at each of the 32 cycles of a schedule round
                with all positions busy; resets of 4 core cycles, one of 25;
                the Gram reload and the next vector offered from the cycle
                the pin rises
``ring_reset``  a ring reset alone in mid-traffic that cuts a frame and leaves  R5, S3
                ``ring_strobe_in`` high (the core keeps its table); a frame
                in the first ring cycle after the reset ends; the cleared
                registers; a ring reset at each of 12 ring cycles after a
                commit, with a vector admitted every 8 cycles through the
                fetch (see below)
``resets``      both resets together at their minimum lengths in mid-traffic,   R5
                after which ``mf_ready`` must stay low until a table is
                written and committed; then a core reset at each core cycle
                from 0 to 140 after a commit's data byte, sweeping the whole
                weight fetch, each followed by a vector that must use the
                node's table of that moment
``ring``        every register after reset, written and read back through the   R5, S3
                node, with the bytes of an upstream node 7 to 13 cycles apart
                (WEIGHT, the masked third bytes, STATUS, ID, CONTROL, five
                unlisted addresses, writes to read-only addresses); frames
                for hop 1 and 255 forwarded with the count less one and not
                acted on; an overlong frame; single vectors through all 16
                slots, then two commits of the same table, each of which must
                be fetched; 16 vectors with a new table committed while at
                least four are in flight, which keep the old table; a commit
                inside a stream; weights written without a commit, which must
                not reach the core while STATUS reads 0x00; a core reset then,
                after which ``mf_ready`` must stay low until the commit;
                weights written and committed while the core is in reset
                (STATUS reads 0x03 until the reset ends)
``saturation``  the 16 vectors of set ``saturation`` (full-scale entries,       R3
                d_k and every weight 0x3FFFF) with ``sym_ready`` high, then
                again with random ``sym_ready``
``fetch_guard`` both resets at their minimum lengths, with the ring reset pin   R5
                falling from 16 core cycles before the core reset pin to 128
                after it in steps of 8, across the core's first fetch after
                the reset, in mid-traffic; the core must take a table only
                from a fetch that it completed before it saw the ring pin
                low, and after the ring reset none until a commit, which is
                then written and checked with two vectors
``table_wait``  start-up with table A (set ``workload``'s), then the weights
                of table B (set ``second``'s) written, ``core_clk`` slowed to
                19.7 ns and 48 vectors at the full input rate; B committed
                once every slot is full, then one weight write and a commit
                make table C (B with bit 14 of wa of iteration 3 set) while
                the vectors of A are still being computed; STATUS read until
                it shows C fetched; every vector must use A, B or C in that
                order, and C only after the last vector of A (see below)
=============== =============================================================== ==========

In the ``ring_reset`` sweep the core must keep its old table when the ring
reset pin falls within three ring cycles of the commit's data byte. The node
cannot take the byte before the second edge of its strobe synchronizer, and
the request and the acknowledge then each pass a two-flop synchronizer, so no
fetch can complete before the core has seen the pin low. At the later offsets
either outcome is allowed, subject to the ring reset rules above, and the run
prints the count of each.

The ``table_wait`` run tests the rule that the core keeps two tables and that
a new fetch waits until no vector admitted under the older one is still being
computed. At 889 ps the rule cannot be seen at the ports. A commit that
changes the table needs a weight write after the fetch of the table before
it, so it comes at least 56 ring cycles (630 core cycles) after that fetch,
and no vector is still being computed 424 cycles after its admission (15
vectors ahead of it at 24 cycles, then 64 cycles to its third visit). The run
therefore slows ``core_clk`` to 19.7 ns after start-up, where the 56 ring
cycles take about 28 core cycles.

The bench bounds from below the time for which a vector of A is still being
computed. Each of the four positions starts at most one vector every 96
cycles and begins its third visit 64 cycles after its first, so vector n of a
stream that starts at cycle s on an idle core cannot begin its third visit
before s + 64 + 96 (ceil(n / 4) - 1). Up to that cycle for the last vector
admitted before B was committed, STATUS must read 0x03 (the fetch of C waits,
so COMMIT_PENDING stays set). No vector admitted before that cycle for the
last vector that used A may use C. The run fails when C was committed, or
the first STATUS read reached the node, only after that cycle, or when one of
the three tables was used by no vector, because it would then not test the
wait.

Ring chain testbench
--------------------

``ring_chain_tb`` chains two instances on one ring (master, node A, node B,
master), with node B's ``ring_clk`` shifted by 4.283 ns against node A's. It
reads the ID of each node by hop count and sends a frame for hop 2 through
both, writes the main table into A and the alternate table into B, reads
both back and commits each, loads a Gram set into each, and checks two
vectors from each instance against the model's results for its own table. A
byte comes back 5 to 8 ring cycles after it left. The bench's copy of a node's
registers changes as a frame leaves, before the node acts on it, which is
safe because no vector is offered before STATUS shows the commit fetched. It
is a project test and not a sign-off run.

Symbol port testbench
---------------------

``sym_port_tb`` (``tb/sym_port_tb.sv``, files in ``tb/sym_port_tb.f``) was
added with revision 1.1, which registers ``sym_ready`` at its pin and drives
the symbol outputs through a multiplexer with a registered select. It reuses
the locked agent and reference package as they are and steers ``sym_ready``
itself. In every cycle it checks at the pins that a beat shown with
``sym_valid`` stays unchanged until it is accepted, that each accepted beat
is the next one expected (tag, beats 0 to 7 in order, data equal to
``sym_workload.hex``), that none is taken twice or lost, and that
``sym_valid`` is never high with no result owed.

================ =====================================================================
run              what it does
================ =====================================================================
``toggle``       ``sym_ready`` toggles every cycle, in one phase and then the other,
                 over 64 vectors at the full input rate and 16 sparse ones; one
                 result every 24.5 cycles at most over results 15 to 63, since ready
                 is high 12 of every 24 cycles, more than the 8 beats of a result
``beat_stall``   each new beat is held off 1, 2, 3, 1, ... cycles and then accepted,
                 then 0 to 3 cycles at random, at the full rate and sparse
``held_reset``   a core reset while beat 0, 3 or 7 is held with ``sym_ready`` low,
                 for 2, 3 or 7 cycles and then 4; the held beat stays for two edges
                 after the pin falls and is gone from the third, ``sym_valid`` stays
                 low through the third edge after the pin rises, and the first result
                 after the reset is that of the first vector admitted after it
================ =====================================================================

It is registered as an extra bench of sign-off's coverage and mutants, which
do not count it at a release, and ``make check-sym-port`` runs it in
Verilator with assertions on (about 15 seconds with the build). Each run
failed on scratch output stages kept out of the repository: one without the
registered select (a beat changed before it was accepted, and later one taken
twice), one that drops a beat when an acceptance follows a stall (beats
lost), one not reset with the core and one reset two edges early
(``held_reset``), and a changed expected value (``toggle``, ``beat_stall``).
``make check-sym-port`` failed on a copy of the RTL whose symbol outputs
bypass the multiplexer.

Ring block reset testbench
--------------------------

``ring_block_reset_tb`` (``tb/ring_block_reset_tb.sv``, files in
``tb/ring_block_reset_tb.f``) tests the ring node as it leaves a reset of the
whole block. After the start-up it resets both pins together 37 times,
releasing the ring pin 30 ns before the core pin, and each time the master
sends a read of ID with hop count 0 whose first strobe change comes from
28.75 ns before to 61.25 ns after the ring pin rises, a quarter ring cycle
later at each step. Every read must come back whole (0xFF, 0x22, 0x46) or with
its first byte lost (0x21 and the unchanged data byte), as
`Farsund-DET interface` (section Clocks and resets) allows for the cycle in
which that change reaches the node, and the bench also checks that no ring
output is unknown after the start-up, that every returned byte belongs to an
answer or to the fall of both outputs in reset, and that at least one read
whose first change reached the node in its last two cycles in reset came back
whole. Like the symbol port's bench, it is registered as an extra bench of
sign-off's coverage and mutants, and it runs in under a second.

Its limits: a node that left reset one edge late would pass, since its
outcomes stay inside the two cycles that the interface allows, and so would
one that took bytes while in a reset of the whole block, because the clear
then wins and the frame state times out again. It runs one node with hop
count 0 and the ring pin released first, and no ring reset alone.

Running
-------

From the project root::

    verilator --binary --timing -j 4 --top farsund_det_tb -f tb/farsund_det_tb.f --Mdir build/bench -o simv
    build/bench/simv +test=workload +period_ns=0.889

and in the same way with ``ring_chain_tb`` and ``tb/ring_chain_tb.f``. The
simulator runs both testbenches from the same file lists (see tools/). The
build takes about a minute on 4 threads.

Loops in the testbench take their bounds from variables. With constant bounds
the loops, and every task that they call, are unrolled into one process, and
the build took 20 minutes. Verilator splits a long initial block into several
C++ functions and can then lose the variable that joins a fork, so the ring
chain testbench keeps forks out of its main sequence.

Results
-------

On the current RTL, in Verilator as sign-off runs it (wall time of each
run in sign-off's bench, coverage and mutant groups, and of the ring chain
testbench built the same way):

=============== ========= ======= =================================================
run             result    time    figures
=============== ========= ======= =================================================
``workload``    pass      0.30 s  cycles_per_vector 24.000, 64 results
``stalls``      pass      0.26 s  cycles_per_vector 23.771 with stalls, 160 results
``lowrate``     pass      0.22 s  40 results
``banks``       pass      0.28 s  90 results
``core_reset``  pass      0.40 s  164 results
``ring_reset``  pass      1.05 s  6 of 12 ring resets kept the old table, the six
                                  at offsets 0 to 5; 208 results
``resets``      pass      2.63 s  165 results
``ring``        pass      1.35 s  5 vectors in flight at the commit, 97 results
``saturation``  pass      0.37 s  32 results
``fetch_guard`` pass      1.03 s  16 of 19 ring resets left the core without a
                                  table, 3 came after its fetch; 38 results
``table_wait``  pass      0.41 s  24 vectors on A, 12 on B, 12 on C; C committed in
                                  cycle 364 of the stream, the last vector of A
                                  in its third visit from cycle 544 at the
                                  earliest, STATUS 0x03 in 5 reads before then,
                                  the first vector on C admitted in cycle 599;
                                  48 results
ring chain      pass      1.23 s  2 results from each instance
=============== ========= ======= =================================================

The eleven runs take 8.3 s together. They give the same results in the
simulator, in four states, and there also with seeds 2 to 4. After a core
reset ``mf_ready`` rose 108 cycles after the reset ended, against the
bench's bound of 74.

Sign-off's coverage of the RTL by these runs is 99.7% of lines (640 of 642)
and 98.5% of branches (268 of 272). No input reaches the four that are left:

* the ``default`` arm of the bank state in ``det_gram_store``, because reset
  sets a legal state and every transition leads to one;
* the saturation of the residual in ``det_recur`` (both arms, and the branch
  into them), because the residual is at most 61 in magnitude against the
  256 of its Q9.15 format: y_k is below 1, and each of the 15 products that
  are summed is at most 4 per part, as A is below 1 and x below 2.

Sign-off's mutant check of the top caught 28 of 30 mutants overall and 15 of
20 in control logic with the design's bench alone (r27). One more, a lane
clock gate of tile 7 held open, was set aside and redrawn under its rule.
The seven survivors are below. Six of them cannot be seen at the ports. The
seventh is caught by the ring block reset bench, which like the symbol port's
counts in sign-off's mutants only outside a release run.

Checks seen to fail
-------------------

Each of the bench's checks has been seen to fail once on a bad input. The
faults are not kept in the files.

======================================================= ============================================
fault                                                   what failed
======================================================= ============================================
reference rounds ties toward minus infinity             ``workload``: the reference disagrees with
                                                        the model
model writes an odd beat without its even beat          ``banks``: symbol data of the vectors on the
                                                        faulted words
``banks`` without leave to break the beat order         the beat-pair assertion
a commit that adds no candidate table                   ``ring``: MF beat accepted with no table
ring latency expected at 5 cycles                       ``ring``: byte latency
MF beat check removed from the model                    ``core_reset``: tags and data after a cut
                                                        vector
stall limit at 23 cycles                                ``stalls``: the interval
missing case folder                                     every run: missing case file
an earlier RTL whose core took the copy of a fetch      ``resets``: ``mf_ready`` high 4 to 10 cycles
begun before a core reset                               after the reset ended
bench's node copy keeping TABLE_VALID on weight writes  ``ring``: STATUS reads 0x00 where 0x01 was
                                                        expected, then 64 MF beats not accepted
a commit added to the bench's copy after its frame      ring chain: ``mf_ready`` high while the core
                                                        can hold no weight table
``mf_ready`` hold-off set at 120 cycles                 ``core_reset``: ``mf_ready`` high 108 cycles
                                                        after the reset ended
old table required at every offset of the sweep         ``ring_reset``: the core took the table at
                                                        offsets 6 to 11
a core that ignores the ring reset pin (mutant)         ``ring_reset``: a vector used the new table
                                                        after one admitted after the pin fell used
                                                        the old; ``fetch_guard``: ``mf_ready`` high
                                                        15 to 35 cycles after the pin fell
a frame time-out after 12 idle cycles (mutant)          ``ring``: byte 1 of a frame whose bytes came
                                                        13 cycles apart came back decremented
a core that starts a fetch without waiting for the      ``table_wait``: STATUS 0x01 in cycle 395,
vectors of the older table (``!table_old_busy`` taken   before the bound of cycle 544; ten vectors
out of ``fetch_start`` in a copy of ``det_ring_node``)  of A computed partly or wholly with C; the
                                                        first vector on C admitted in cycle 407
``table_wait`` at 889 ps (``+wait_period_ns=0.889``)    ``table_wait``: C committed after the bound,
                                                        no STATUS read before it, no vector on C
the 1.3 RTL, whose port registers cleared one edge      ``core_reset``, ``banks``, ``ring``, ``resets``,
after the logic entered reset                           ``fetch_guard``: ``gram_ready``, ``mf_ready``,
                                                        ``sym_valid`` high in reset; ``held_reset``
                                                        (symbol port bench): ``sym_valid`` high three
                                                        edges after the pin fell
the 1.3 RTL, whose ring node cleared its outputs in     ``ring_reset``, ``resets``, ``fetch_guard``:
reset                                                   ``ring_strobe_out`` and ``ring_data_out``
                                                        changed in reset
a ring node whose clear of its outputs is not limited   ``block_reset`` (ring block reset bench):
to the node in reset (``!ring_reset_n`` taken out of    the four reads whose first strobe change
``block_reset`` in a copy of ``det_ring_node``)         reached the node one edge before it left
                                                        reset came back as 0x22 and 0x46
======================================================= ============================================

Surviving mutants
-----------------

Each of the first six survivors below was run again on the first ten runs, from all ones in
Verilator and from an unknown start in the simulator, and sign-off's mutant
check runs it on ``table_wait`` as well. No run fails. The argument follows
for each, that no input allowed by the interface changes a port.

``x_valid`` of tile 2 inverted (``det_recur``)
  The tile then loads its output register and raises ``res_valid`` one cycle
  late, so the spine's return register for row 2 holds x_k(i) from cycle 23
  of the slot instead of cycle 22. Rows 2 and 3 form word 1 of the write
  queue, which takes it in cycle 23, so the same word is written. The
  schedule is fixed, and no input moves that cycle. The RTL's own assertion
  on the return timing fires, but mutants are judged without assertions.

``fetch_wanted`` left set after a fetch starts (``det_ring_node``)
  The core then fetches again each time a fetch ends. A copy without
  TABLE_VALID is dropped. A copy with it holds the table of the last commit,
  which the core already has, because every weight write clears TABLE_VALID.
  The swap that follows therefore writes identical weights. Its only other
  effect is that the core's next fetch waits for the vectors admitted before
  the swap. A commit that changes the table comes at least one frame and one
  frame gap (56 ring cycles, 630 core cycles) after the weight write that
  stopped these swaps. A vector is computing for at most 424 cycles after it
  is admitted (15 vectors ahead at 24 cycles, then 64 cycles to its third
  visit), so at 889 ps the wait has always ended by then. At a slower core
  clock, as in ``table_wait``, the repeated fetch can still be waiting for the
  vectors of the older table when the next commit comes. It then takes the
  committed table in the same cycle as the correct core. A commit that
  changes nothing gives the same results whenever it is fetched.

TABLE_VALID of the copy taken in every cycle but the right one (``det_ring_node``)
  The core then samples the snapshot's TABLE_VALID one cycle early, in the
  last cycle before its synchronized acknowledge rises. At that edge the
  acknowledge has already passed the first synchronizer stage, so the node
  has raised it, and it loaded the snapshot a ring cycle before that. The
  node holds the snapshot until it sees the request fall, which is after the
  copy has been written, so both cycles sample the same bit.

``even_held`` set by reset (``det_gram_store``)
  After a core reset the port waits for address 0. The first beat that the
  store takes after the reset is either discarded while it waits, which
  clears the flag, or is address 0, an even beat, which sets it as it should.
  Only an odd beat reads the flag, and none can come first.

Tile 11 never reset (``det_tile``, pin reset register stuck at 1)
  The tile then finishes the column pairs that were in its lanes when the
  core reset came, and can raise ``res_valid`` for the cut slot up to 14
  cycles later. That loads only the spine's return register for row 11. The
  write queue reads it only for a slot that is being computed, and each such
  slot loads it with its own result first. After a core reset no vector is
  admitted for at least 74 cycles, so the stray result has passed long
  before. The operand bank pointers that reset also clears toggle
  consistently from any value, and the simulator shows no difference from an
  unknown start either.

x(1) also written into iterate B (``det_iter_store``)
  Iterate B of a slot is read only by the slot's third iteration, which reads
  x(2), and by the drain after the third iteration. The second iteration
  writes all eight words of x(2) over x(1) before either, and a slot is
  reused only after it has been drained.

The reset of the whole block not limited to the node in reset (``det_ring_node``)
  This one can be seen at the ports. The node then also clears its outputs
  at the edge at which it leaves such a reset, so a strobe change that it
  takes at that edge starts a frame in the node but is not passed on. The
  fixed bench never sends a byte to that edge after a reset with the core pin
  low for two ring cycles, but the ring block reset bench does, and four of
  its reads come back as 0x22 and 0x46. It was not run again on the other
  runs.

Limits
------

The rule that a new fetch waits until every vector admitted under the older
of the two tables has read its weights for iteration 3 is tested only at the
slow core clock of ``table_wait``, because at 889 ps it cannot be seen at the
ports. The bench's bound ends where the last vector's third visit begins, so
a core that fetched during that visit, after the vector had taken its
weights, passes, as the rule allows.

The bench does not check the interface's bound on the time from a commit to
the new table. It checks only that a table is taken within the range of
candidates and never before its commit.

Transfers at the first three rising edges after a core reset pin falls are
not checked for their outcome, since the interface lets them be lost.

A level held on ``ring_strobe_in`` through a ring reset is no byte, and the
``ring_reset`` run sends its first frame after the reset with the strobe left
high.

Output ordering across a core reset is checked only as far as the
interface states it: every result not transferred when the pin falls is
dropped by the bench, and ``sym_ready`` is held low from the pin falling until
it rises.
