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
                            byte latency
``tb/det_ref_pkg.sv``       the reference of the arithmetic and the names of
                            the case sets
``tb/ring_chain_tb.sv``     the second testbench, two instances on one ring
``tb/farsund_det_tb.f``,    file lists for the two testbenches, design files
``tb/ring_chain_tb.f``      first
``tb/pending``              runs that fail on the current RTL, with the figure
=========================== ==================================================

``core_clk`` takes its period from ``+period_ns`` (0.889 ns when it is not
given). ``ring_clk`` runs at 10 ns with its first edge at 3.217 ns, so its
edges move against the core clock's from cycle to cycle. The bench changes
every core input and samples every core output at the falling edge of
``core_clk``, and does the same on the ring at the falling edge of
``ring_clk``, so bench and design never race at an edge. The reset pins change
a quarter period after a rising edge of their own clock.

A run is chosen with ``+test=NAME``. ``+seed=N`` changes the random
``sym_ready`` pattern, the idle cycles and the ring byte spacing.
``+cases=DIR`` reads the case files from another folder. The ``resets`` run
also takes ``+sweep_step=N`` and ``+sweep_end=N`` (1 and 140 core cycles when
not given).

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
  tables that the core may hold. A commit adds the node's table as the newest
  candidate when the commit's data byte leaves the bench. A STATUS read of
  0x01 (TABLE_VALID alone) shows that the core has fetched it, and the range
  closes on it. At the end of a core reset the range becomes the node's
  registers at that time, or no table when TABLE_VALID is 0. A vector is
  compared with every table of its range, and the table that matches must
  never be older than the one used by the vector before it.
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
                                          the fourth rising edge after ``core_rst_n`` falls to
                                          the second after it rises
ring reset                                ``ring_strobe_out`` and ``ring_data_out`` low over the
                                          same edges of ``ring_clk``
``mf_ready`` after a core reset           low for the first 10 cycles after the reset ends
                                          (see below)
``gram_ready`` after a core reset         high within 4 cycles after the reset ends
weight table                              no MF beat accepted while the core can hold no table
bank in use                               no beat of load n accepted before the vector that
                                          releases load n-2 is admitted
bank loaded                               no result before the load that its vector reads is
                                          complete
ring bytes                                every frame comes back whole, each byte 3 or 4 ring
                                          cycles after it left, with the hop count less one per
                                          node and byte 1 unchanged
beat pairs                                an assertion that the bench's own Gram beats 2m and
                                          2m+1 come in order, even first, except while a run
                                          breaks the order on purpose
run time                                  a watchdog at 1.5 ms of simulated time, and a limit
                                          on every wait for results or for a port to accept
========================================= ======================================================

After a core reset no correct design can show ``mf_ready`` within 10 cycles.
The request for the table must be seen by ``ring_clk`` at two edges, which
takes more than 10 ns (11.25 core cycles) from the first cycle after the
reset, and the answer must then cross back.

Runs
----

The review cases are those of `Design review`.

============== =============================================================== ==========
run            what it does                                                    review
============== =============================================================== ==========
``workload``   the 64 vectors of set ``workload`` back to back with            R2
               ``sym_ready`` high, all four positions busy; prints
               ``FIGURE cycles_per_vector`` over 48 results in the steady
               state, and ``workload_start_ns`` and ``workload_end_ns`` for
               the power window
``stalls``     64 vectors at the full input rate with ``sym_ready`` low 10 of  R4, R7
               every 40 cycles (fails above 24.5 cycles a vector, prints the
               interval), then 64 with random ``sym_ready`` at 50% and idle
               MF cycles, then 32 with ``sym_ready`` at 25%, below the output
               rate, so the design backs up into the MF port
``lowrate``    the first vector offered from start-up, vectors of set          R1, R8
               ``lowrate`` 40 to 200 idle cycles apart, then 16 more fill
               every slot, and the next ones reuse slots whose old x(2) is
               nonzero (40 vectors, the 16 slots wrap twice)
``banks``      four loads that swap the two Gram sets between the banks with   S1, S2
               ``mf_release``; a release before the other bank is loaded
               (the next vectors must wait for it); a ``gram_last`` after
               four blocks; a load with beat-order faults (an even beat
               followed by another even beat, an odd beat alone, an even beat
               followed by another pair's odd beat, a pair from another
               word, a word written twice in each order, a pause inside a
               pair); a load cut by a core reset whose remainder, from
               address 200 to ``gram_last``, must not complete a bank
``core_reset`` a core reset alone in mid-traffic with random ``sym_ready``;   R5, R6
               a core reset in each beat 0 to 7 of an MF vector, then the
               rest of that vector (which must be dropped) and a whole one;
               a core reset at each of the 32 cycles of a schedule round
               with all positions busy; resets of 4 core cycles, one of 25;
               the Gram reload and the next vector offered from the cycle
               the pin rises
``ring_reset`` a ring reset alone in mid-traffic that cuts a frame and leaves   R5, S3
               ``ring_strobe_in`` high (the core keeps its table); a frame
               in the first ring cycle after the reset ends; the cleared
               registers; a ring reset at each of 12 ring cycles after a
               commit (the core keeps its table or takes the new one, and
               the count of each is printed); resets of 4 ring cycles
``resets``     both resets together at their minimum lengths in mid-traffic,   R5
               after which ``mf_ready`` must stay low until a table is
               written and committed; then a core reset at each core cycle
               from 0 to 140 after a commit's data byte, sweeping the whole
               weight fetch, each followed by a vector that must use the
               node's table of that moment
``ring``       every register after reset, written and read back through the  R5, S3
               node (WEIGHT, the masked third bytes, STATUS, ID, CONTROL,
               five unlisted addresses, writes to read-only addresses);
               frames for hop 1 and 255 forwarded with the count less one
               and not acted on; an overlong frame; a commit with 16
               vectors in flight, which must keep the old table; a commit
               inside a stream; weights written without a commit, which
               must not reach the core while STATUS stays 0x01, and which a
               core reset then fetches; weights written and committed while
               the core is in reset (STATUS reads 0x03 until the reset ends)
``saturation`` the 16 vectors of set ``saturation`` (full-scale entries,       R3
               d_k and every weight 0x3FFFF) with ``sym_ready`` high, then
               again with random ``sym_ready``
============== =============================================================== ==========

Ring chain testbench
--------------------

``ring_chain_tb`` chains two instances on one ring (master, node A, node B,
master), with node B's ``ring_clk`` shifted by 4.283 ns against node A's. It
reads the ID of each node by hop count and sends a frame for hop 2 through
both, writes the main table into A and the alternate table into B, reads
both back and commits each, loads a Gram set into each, and checks two
vectors from each instance against the model's results for its own table. A
byte comes back 5 to 8 ring cycles after it left. It is a project test and not
a sign-off run.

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
the build took 20 minutes.

Results
-------

On the current RTL, in Verilator (wall time of each run):

============== ========= ==========================================================
run            result    notes
============== ========= ==========================================================
``workload``   pass      cycles_per_vector 24.000, 0.5 s
``stalls``     pass      cycles_per_vector 24.125 with stalls, 0.4 s
``lowrate``    pass      0.4 s
``banks``      pass      0.6 s
``core_reset`` pass      0.6 s
``ring_reset`` pass      6 of 12 ring resets kept the old table, 1.7 s
``resets``     pass      4.0 s
``ring``       fail      listed in ``tb/pending``, 2.3 s
``saturation`` pass      0.5 s
ring chain     pass      0.9 s
============== ========= ==========================================================

The runs take about 11 s together. They give the same results in the
simulator, in four states and from random initial register values, and with
seeds 2 to 4.

The ``ring`` run fails in two places. After the alternate table has been
written without a commit, STATUS reads 0x00 at 82278 ns, where the interface
gives 0x01: the node clears TABLE_VALID when a weight is written, which the
interface does not state. The core reset that follows then fetches a copy with
TABLE_VALID = 0 and drops it, so ``mf_ready`` stays low and none of the 64 MF
beats offered after the reset is accepted in 4000 cycles. The interface says
that a fetch takes the weights and TABLE_VALID as they stand. Either the
interface or the node must change.

Sign-off's mutant check with these runs, before the last additions to the
``ring`` run, caught 27 of 30 mutants overall and 14 of 20 in control logic.
The survivors that no legal input can show are an idle counter that times out
after 12 ring cycles instead of 24 (bytes are at most 12 cycles apart and
frames at least 40), x(1) written into iterate B as well as A (B is overwritten
before it is read), a held even beat left set by reset (the first accepted beat
clears it), a tile's unused ``res_valid``, a lane clock gate held open, and
the core's repeated fetch (with the node clearing TABLE_VALID on writes, the
extra copies are dropped).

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
======================================================= ============================================

Limits
------

The rule that a new fetch waits until no vector admitted under the older of
the two tables is still being computed is not exercised. Two commits are at
least 56 ring cycles apart at the ring's frame pacing, and by then every
vector of the older table has finished.

Transfers offered in the two cycles between a core reset pin falling and the
logic entering reset are not tested: the bench stops offering at the pin.

The interface does not say whether a node that leaves reset with
``ring_strobe_in`` high takes that level as a change. The bench takes it as no
change, as the interface counts only changes of the strobe, and the
``ring_reset`` run sends its first frame after the reset with the strobe left
high.

With random initial register values the design's own assertions
(``finished_range`` and ``drain_from_third``) can fire at time 0, before reset
has acted, in Verilator. The bench's runs are not affected.

Output ordering across a core reset is checked only as far as the
interface states it: every result not transferred when the pin falls is
dropped by the bench, and ``sym_ready`` is held low from the pin falling until
it rises.
