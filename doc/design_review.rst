Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
reading of the plan and the requirements later added the cases S1 to S3. The
table keeps every fault that was shown, the fix now in the specification, and
the testbench run or flow step that covers it. Runs are named by their
``+test=`` argument in the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Iteration 2 reads x(i-2) = x(0) from iterate B, which still holds x(2)
       of the slot's previous subcarrier, or power-up contents. With
       wc_2 > 0 the error reaches x(2) and x(3).
     - high
     - The broadcast forces x(i-2) to zero at iterations 1 and 2; B is read
       only at iteration 3.
     - ``lowrate`` (a slot reused while its old x(2) is nonzero); gate
       simulation of both levels' netlists from three random and an all-ones
       start, passed in runs r07 and r10
   * - R2
     - Tile k latches d_k, y_k and its iterate entries at cycle c+3, and the
       next subcarrier overwrites them at cycle 11 + k/2, before the
       residual, Jacobi step and blend use them. 12 of 16 rows are wrong with
       four positions busy, and the slot weights have the same fault.
     - high
     - The tile double-buffers the latched set and the weights, changing
       over when the slot's last accumulate finishes.
     - ``workload`` with all four positions busy, all 16 rows compared
       bit-exact with the reference model
   * - R3
     - Jacobi values of normal data exceed Q1.15: QPSK at half scale clips 2%
       of values at iteration 1, and 41% of vectors have a clipped entry.
     - medium
     - z is kept at Q3.15 inside the tile, iterates are stored as Q2.14,
       and the specification states the input scale.
     - the reference model's clipping report; ``saturation`` (full-scale
       entries, largest d_k and weights)
   * - R4
     - The final iterate drained from A had 32 free read cycles in 96
       against 32 needed, so any ``sym_ready`` stall at full input rate
       lowered the rate for good.
     - low
     - x(3) overwrites x(2) in B, so the drain has 64 free read cycles in
       96.
     - ``stalls`` (periodic ``sym_ready`` stalls at full input rate, interval
       measured)
   * - R5
     - Weights held only in the core domain: a core reset alone silently
       returns to plain Jacobi, and ring writes while the core is in reset
       are lost, since the ring has no flow control.
     - high
     - The weights and control registers live in the ring node, cleared only
       by a ring reset. The core fetches a copy after every core reset and
       ``mf_ready`` stays low until it has arrived.
     - ``core_reset``, ``ring`` (weights written and committed while the
       core is in reset), ``resets``
   * - R6
     - A core reset during beat 5 of an MF vector: after the reset, beats 5
       to 7 of that vector and 0 to 4 of the next form one vector, and every
       later vector and ``mf_release`` are shifted.
     - high
     - ``mf_beat`` and ``sym_beat`` carry the column pair index. After a core
       reset the MF port discards beats until ``mf_beat`` = 0.
     - ``core_reset`` (a core reset in each beat of an MF vector)
   * - R7
     - ``sym_ready`` arrives 578 ps into the cycle and must steer the output
       stage in the same cycle; a skid buffer cannot decouple an input
       ready.
     - medium
     - The symbol output stage sits at the east edge; ``sym_ready`` drives
       only its load enables through a budgeted buffer tree.
     - sign-off timing at SS on the routed top, passed in run r10 (worst
       setup +2.1 ps over the design); ``stalls`` with random ``sym_ready``
   * - R8
     - A slot-aligned clock gate on the lanes, with position 1 empty, freezes
       column pairs 5 to 7 of slot 0 in the multiplier stages, and the
       residual reads a partial sum.
     - medium
     - Each lane stage is enabled by a valid bit that travels with its
       column pair.
     - ``lowrate`` (start-up and empty positions, bit-exact)
   * - R9
     - Bit-aligned operand pins with full y and x(i-2) column pairs and the
       weights put 11 pins in each 0.27 um row of the recurrence, beyond the
       five M4 tracks of a row.
     - medium
     - Tile k receives only entry k mod 2 of y and x(i-2); the lanes and the
       two recurrence slices use separate bands of rows.
     - the slice placement report (1,979 registers, farthest 1.242 um from
       its site); the routed tile of run r07 with no router violation
   * - R10
     - One scan chain per tile cannot hold its 1,200 to 1,600 flops within
       500 a chain.
     - low
     - Each tile has five chains; the top's scan ports follow (96 chains).
     - the floorplan and scan check in CI; the scan shift simulation through
       all 96 chains of the routed netlists, passed
   * - S1
     - A sender has delivered beats 0 to 299 of a 512-beat load when the core
       alone is reset. It goes on with beats 300 to 511 and ``gram_last``,
       and the bank becomes FULL with blocks that this load never wrote.
     - high
     - Every load starts at address 0. After a core reset and after every
       ``gram_last`` the port discards beats, ``gram_last`` included, until
       address 0 arrives.
     - ``banks`` (a load cut by a core reset whose remainder must never
       complete a bank)
   * - S2
     - Beats carry full addresses, so a sender may write by rows, but a macro
       word needs beats 2m and 2m+1 of one column pair together, and the
       macros have no write mask. Row order joins halves of different words.
     - medium
     - Beats 2m and 2m+1 of a word must come one after the other, even beat
       first. A beat that breaks the order is discarded. The testbench
       asserts the order on its own traffic.
     - ``banks`` (beat-order violations); the bench's assertion in every run
   * - S3
     - Four identical instances share one daisy-chained ring with no way to
       address one of them; a weight write for one carrier changes the
       other, and a node that samples the byte after its strobe synchronizer
       can take a later byte.
     - high
     - Hop-count addressing (act at zero, else decrement and forward), a
       transition-coded strobe, and a minimum byte spacing of 8 ring clock
       cycles at the master.
     - ``ring`` (hop counts through the node); the two-instance ring chain
       testbench

Revision 1.1
------------

Revision 1.1 adds timing margin at the top by registering ``sym_ready`` at
its pin. Two more steps were planned with it, a clock for the east-edge port
registers that tracks the reference register's and the router's crosstalk
repair at the top. Neither met its aim in the trials of run r15, so both stay
as in 1.0. Two more reviewers, each working alone from the requirements, the
revision's plan, the interface and the record of run r12, showed the five
faults below, duplicates merged. The release run named in the table is r17,
that of revision 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - Q1
     - A register at the ``sym_ready`` pin alone does not widen the port's
       window, because hold at FF sets the length of the path. The new
       register sits on the east clock tap like the symbol registers, 46 ps
       after the reference register on the west tap at FF. Without the
       133 ps of logic, hold falls to about -42 ps, and hold repair puts the
       delay back in buffers of 8.5 ps at FF (19.4 ps at SS). Setup plus 2.3
       times hold stays near 39 ps, so setup ends between +1 and +27 ps, and
       at +3 ps if repair stops where it did in 1.0.
     - high
     - The unshared clock path of the east-edge port registers is shortened
       first and built like the reference's, so that the two track across
       corners. The register at the pin follows, and hold repair on the port
       paths aims at the revision's hold target instead of above it. The
       clock change did not widen the window in r15 and was not kept; the
       ECO stage trims the hold buffers behind ``sym_ready`` at FF alone.
     - the clock tree trial on the 1.0 RTL (``make report-port-window``,
       run r15): setup at SS, hold at FF and hold buffers of the
       ``sym_ready`` paths, before and after; sign-off slack of the release
       run
   * - Q2
     - Without a multiplexer at the outputs, the output registers of cycle
       t+1 are loaded before ``sym_ready`` of cycle t is known. A beat
       accepted in cycle t and shown again in t+1 is taken twice if
       ``sym_ready`` stays high, and the result has nine beats. The interface
       and the plan also state that every output comes straight from a
       register.
     - medium
     - The symbol outputs leave through a 2:1 multiplexer whose select is a
       register. The interface, the specification and the integration notes are
       amended for the symbol outputs, and the select's tree (about 80
       loads) is budgeted at SS.
     - ``stalls``, ``core_reset`` and ``saturation`` (random
       ``sym_ready``); the testbench ``sym_port_tb``, whose runs toggle
       ``sym_ready`` every cycle and stall on each beat of a result;
       sign-off slack on the symbol outputs of the release run
   * - Q3
     - The crosstalk repair had no bound on power or drop. The top's power
       can grow by only about 6 mW before its static drop exceeds the 2%
       share, so a repeat of the 22,500 buffers of 1.0 on the busiest long
       nets breaks the drop if each buffer draws a twelfth of an average
       cell.
     - medium
     - The repair is judged at global route by the buffers it adds, the
       top's power on the workload and its static drop, and it is kept only
       within the share. In r15 it stayed within the power allowance but
       missed setup by 16 to 266 ps at global route in every trial, so it
       stays off at the top.
     - the global-route trials of the repair (run r15); sign-off's drop
       check and the own drop check on the release run
   * - Q4
     - Copying every output of the broadcast registers (2,893) adds about
       2,975 scan flops. The top's 16 chains have about 1,900 free places,
       so chains exceed 500 flops.
     - medium
     - No copies in revision 1.1 (Q5). The output entry and the ready
       register add about 81 flops.
     - the chain report and the scan shift check through every chain on the
       release run
   * - Q5
     - Copies of the broadcast registers for each row of tiles cannot halve
       its repeaters. A west-half operand net is a trunk of 210 um with eight
       branches, and copies at the edges of the spine save 8 to 16% of its
       wire (4 to 8% for the bits that reach all sixteen tiles). The 1,024
       matrix-row outputs are not copied. About 600 repeaters would go and
       about 440 flops on an ungated clock would come, so the copies miss
       their own aim.
     - medium
     - The copies are left out of revision 1.1. The broadcast's coupling is
       treated with layers and spacing where the crosstalk repair asks for
       it.
     - ``make report-repeaters`` (repeaters by class) on the release run

The reviewers also worked these cases through and found that they hold:

* the valid/ready rule at the port with the multiplexer, with ``sym_ready``
  high, low, toggling and stalled on each beat (8 beats in 24 cycles)
* a core reset while a beat is held on the port, and the first cycle after
  it
* the loop bound, with the last write in cycle 30 and the next read in
  cycle 32
* the symbol outputs through the multiplexer, at about +40 ps in the 311 ps
  that the port leaves inside, after uncertainty and derate
* the top's own cells at synthesis, about 15,800 of at most 24,000
* hold in 1.0, above the revision's target of +5 ps at FF

Revision 1.3
------------

Revision 1.3 takes the hold buffers of release 1.2 off at their causes. A
reviewer working alone from the requirements, the revision's plan and the
1.2 release's documents, flow and records showed the five faults below. The
trials are recorded in run r24, and the release run is r26.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The symbol port's hold trim kept figures read in the layout tool's
       session (41 ps from ``sym_ready``, -12 ps into the outputs), which
       were safe only because that session's port reference sat about 32 ps
       (flat) and 50 ps (sign-off) later than the others at FF. With the
       taps balanced that offset shrinks, so the outputs would read about
       -2 ps in the flat check and the top's worst setup, from
       ``sym_ready``, would fall from +64.2 to about +21 ps, with nothing
       failing before sign-off.
     - high
     - The keeps were measured again on the 1.3 tree against sign-off's and
       the flat check's readings: 13 ps (the hold target and the ECO's
       margin) plus the most by which the layout session reads a side above
       the other two, 5.5 ps from ``sym_ready`` and 19 ps into the outputs
       (r24). The trim takes each buffer from the end whose removal leaves
       the keep.
     - Sign-off's setup at SS and hold at FF and the flat check on the
       symbol port in r26; the ECO's record of the trim.
   * - H2
     - Each chain's last flop drives a ``scan_out`` port with an output
       budget in the functional mode, so sign-off counts it as a port
       register. A chain ordered by clock branch that ends in the Gram write
       gate group (65.2 ps after the mean at SS in 1.2) would break the
       44.45 ps bound.
     - high
     - Each chain ends on the leaf of its flops whose clock comes nearest
       the mean of the registers, and the clock gates are brought to their
       tap's mean. The chain report lists each chain's last flop with its
       offset from the mean at SS and FF.
     - Sign-off's clock check at the port registers at SS, TT and FF in
       r26; the chain report of the clock tree stage.
   * - H3
     - A lock-up latch would stop the project's chain tracers and fail
       sign-off's structure check unless an allowance listed it.
     - medium
     - No chain has a lock-up latch. Ordered by the tree, a chain crosses
       between leaves 8 to 30 times, and those hops take 65 hold buffers at
       the top and 7 in a tile, so the tracers, the structure check and the
       allowances stay as in 1.2.
     - The scan shift check through every chain and sign-off's structure
       check in r26.
   * - H4
     - The top's timing models were written with the functional
       constraints only, so the shift mode's scan paths were missing from
       them, and a check that fails on an optimistic model would fail there
       whatever the extraction.
     - medium
     - A model for each mode and corner of both levels, on the hand-off
       SPEF, compared with the netlist port by port within 0.5 ps, the
       interpolation error measured with ideal ramps. The top's reset pins,
       bounded by a maximum delay that ignores clock latency, are left out
       of the comparison with that reason. A buffer at each clock pin brought
       the tile within 0.5 ps. The top's pins stand on die edges without
       rows, 71 um from their first cells, and its models read ports up to
       4.43 ps better than the netlist (r27); the check holds the top to 5.0 ps
       and lists every port beyond 0.5 ps, and the aim is open.
     - The hand-off check, its damaged copies (one with an optimistic
       model) and the comparison in r26.
   * - H5
     - The targets did not follow from the causes named: the tile's 271
       buffers before data inputs matched its 260 timed input pins, which
       no named cause touched, and the top's per-unit split counted data and
       scan inputs together against 2,559 data-input buffers.
     - medium
     - The tile's earliest input arrivals are derived again from what the
       top delivers at FF in flat timing, less 10 ps for skew between the
       trees (`Farsund-DET specification`, section Port budgets). The
       report of hold buffers counts each buffer once by class, and labels
       the unit split as data and scan inputs together.
     - The hold buffer counts by class in r23 and r26; flat timing's hold
       and the top's sign-off at FF through the tile's view in r26.
