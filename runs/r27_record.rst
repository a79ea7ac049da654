r27: sign-off of the 1.4 layouts, with the record
=================================================

Revision 1.4 mends two reset faults in the top's own logic and brings both
levels' extraction into one procedure. The RTL and benches are those of
commit 00e7940 and the flow that of commit 5093c64, whose only difference
from the build's flow is a comment in the extraction procedure. The tile was
built from synthesis and the top from its new netlist in the working tree's
``build/``, and the run was::

    make signoff SIGNOFF_FLAGS=--record THREADS=8

It took 27 minutes::

    SIGNOFF PASS det_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS farsund_det: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not compared in a run that writes it; the figures went to
``runs/signoff.csv``. Every own check passed::

    symbol port bench: PASS, 3 runs
    flat timing: PASS, worst setup 30.2 ps, worst hold 9.5 ps over func and shift at SS and FF
    scan shift: PASS, 96 chains, 6144 bits checked, 462 shifts
    four-state rtl: PASS, control outputs known in 400 core and 33 ring samples after reset, scan_out known after 520 shifts
    four-state netlist: PASS, control outputs known in 400 core and 33 ring samples after reset, scan_out known after 520 shifts
    clock report: PASS, utilization of both levels and 6 clock latencies at SS and FF
    vt share: PASS, largest SLVT share 7.05 % against at most 25 %
    ir drop: PASS, tile 0.19 %, top 1.90 %, together 2.10 % of 630 mV
    loop check: PASS, 64 subcarriers, 1536 iterate writes, 512 and 512 reads at iterations 2 and 3, 512 drain reads and 192 result cycles checked, no assertion fired, 24.000 cycles per vector
    slice distance: PASS, farthest register 1.134 um from its site, at most 2.0 um

Causes and mends
----------------

Core reset: ``core_reset_n`` is the third register after the pin, and the
registers behind ``gram_ready``, ``mf_ready`` and ``sym_valid`` took their
reset from it, so those outputs fell at the fourth edge, one after the logic
entered reset, and a beat could be taken at the fourth edge and lost. They
now also clear on the second synchronizer stage. Ring reset: the node reset
its outputs to 0, so a high strobe fell and the next node took a byte of
0x00. The outputs now change only when a byte is forwarded, and only a reset
of the whole block (the node in reset while it sees ``core_rst_n`` low at two
ring edges on end) sets them low, which gives them a value at power-up. The
fixed bench's new checks failed on the 1.3 RTL in ``banks``, ``core_reset``,
``ring``, ``resets``, ``fetch_guard`` and ``ring_reset``, and the symbol port
bench's ``held_reset`` failed once it expected the held beat gone at the
third edge; all pass on the mended RTL.

Extraction: the tile's final stage and ECO now use the procedure that the top
used, which sets the cut layers' resistances. The tile's SPEF came out byte
for byte as in 1.3: every layout session sources the platform's wire values,
which set those resistances in the database, so the released tile SPEF
already carried them. With the cuts set to 0 ohm the total resistance in the
tile's SPEF falls from 4.84 to 1.92 Mohm. The tile's DEF, GDS and views equal
those of a build of 6800822 (release 1.3) made in this session.

The top's new layout
--------------------

The top was laid out anew from the mended netlist (15,601 cells). At global
route the hold repair, on the tree stage's wire estimate, saw the reads from
the register files met (east MF register file to ``u_bcast.east_y_word``:
+35.8 ps at SS), while the routed layout put the register file's clock 34 ps
earlier and the reading registers 20 ps later, -17.9 ps. A build of 6800822
showed the same estimate (+31.1 ps) but had hold buffers on those paths from
its global route's repairs. The ECO on extracted wires then repaired 204
endpoints, and its incremental route left 30 violations on 11 nets at the
register files' M4 pins (end-of-line spacing and shorts), so extraction
refused the layout. The ECO now routes the nets that the router names once
more, at most twice; one round cleared them::

    routed      setup    31.2 ps  hold   -17.9 ps  electrical misses 0
    router violations 30 on 11 nets; their wires routed again (round 1)
    after ECO   setup    31.1 ps  hold    10.5 ps  electrical misses 0  (1734 cells changed)
    router violations after the ECO 0

Figures
-------

============================================ ======================== ========================
figure                                       1.3 (r25)                1.4 (r27)
============================================ ======================== ========================
setup at SS, sign-off                        tile +37.4, top +39.1    tile +37.4, top +56.0
hold at FF, sign-off                         tile +10.2, top +8.37    tile +10.2, top +10.2
flat timing (own check)                      +30.2 / +9.2 ps          +30.2 / +9.5 ps
top's hold buffers by class (SI, D, SRAM,     65, 1,936, 9, 29, 259    77, 2,190, 27, 0, 103
port, other)
top's hold buffers in all                    2,298                    2,397
top's cells routed, cell area                30,061, 4,384.0 um2      29,939, 4,766.4 um2
repeaters, clock buffers (top)               15,038, 345              14,708, 382
top's global route                           393 tracks, 2.6% over    220 tracks, 2.1% over
port registers' clock spread                 18.3 ps at SS            21.6 ps
power on the workload at SS                  141.4 mW                 141.7 mW
mutants caught (top), all and control        28 of 30, 16 of 20       28 of 30, 15 of 20
SRAM input pins, worst transition at SS      171.5 ps                 142.9 ps
============================================ ======================== ========================

The tile's 122 hold buffers (7 SI, 115 D) are unchanged. The top's
data-input buffers by driver: input ports 886, SRAM read data 866, logic 335,
registers 61, tile outputs 42 (``make report-hold-buffers``).

Sign-off's mutants of the top left seven survivors: the six argued in the
verification page and the ring node's clear not limited to the node in
reset, which the fixed bench cannot reach. The ring block reset bench,
written for it and registered as an extra bench after this run, catches it
(four reads come back as 0x22 and 0x46 on a copy of the RTL with that
mutation).

The hand-off of this build, ``make handoff handoff-check handoff-compare
THREADS=8`` at commit 5093c64 (which rebuilt the ECO and final stages of both
levels for the comment, with the same DEF content)::

    hand-off check: 1802 port checks of the top beyond 0.5 ps and within its 5.0 ps (listed in build/handoff_work/check/model_allowed.txt)
    hand-off check: PASS, every file read, every constraint matched, every endpoint timed, every loaded net annotated, every view met
    hand-off comparison: PASS, largest difference 0.01 ps against 8.90 ps

The top's models read ports up to 4.43 ps better than its netlist (hold from
``ring_data_in[4]`` at SS) and 2.81 ps for setup (``sym_ready``); the tile's
at most 0.25 ps.

Not run here: TT in the own checks and in the hand-off check, the hand-off's
damaged copies (run in the release run), crosstalk analysis, and the symbol
port's sign-off and flat readings beyond the worst hold (the layout session
reads 7.4 ps from ``sym_ready`` after the trim, sign-off's worst hold at FF is
+10.2 ps).
