r22: release 1.2
================

The release run took a fresh clone of commit 13dbcae with ``build/`` as an
empty folder and ran::

    make signoff SIGNOFF_FLAGS=--release THREADS=8
    make handoff handoff-check handoff-check-damaged handoff-compare THREADS=8
    signoff lock

It took 43 minutes. Commit 13dbcae holds the sign-off record that runs r20 (tile) and r21 (top)
wrote, and its final DEF and GDS files of both levels are equal to those
runs' byte for byte.

::

    SIGNOFF PASS det_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS farsund_det: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed at both levels, and with ``--release`` an open item fails
a run; there is none, and ``tb/pending`` does not exist. The own checks and
the hand-off gave::

    symbol port bench: PASS, 3 runs
    flat timing: PASS, worst setup 30.5 ps, worst hold 10.4 ps over func and shift at SS and FF
    scan shift: PASS, 96 chains, 6144 bits checked, 462 shifts
    four-state rtl: PASS, control outputs known in 439 core and 36 ring samples after reset, scan_out known after 520 shifts
    four-state netlist: PASS, control outputs known in 439 core and 36 ring samples after reset, scan_out known after 520 shifts
    clock report: PASS, utilization of both levels and 6 clock latencies at SS and FF
    vt share: PASS, largest SLVT share 3.75 % against at most 25 %
    ir drop: PASS, tile 0.20 %, top 1.90 %, together 2.10 % of 630 mV
    loop check: PASS, 64 subcarriers, 1536 iterate writes, 512 and 512 reads at iterations 2 and 3, 512 drain reads and 192 result cycles checked, no assertion fired, 24.000 cycles per vector
    slice distance: PASS, farthest register 1.134 um from its site, at most 2.0 um
    hand-off check: PASS, every file read, every constraint matched, every endpoint timed, every loaded net annotated and every view met
    late_model: failed as expected: hand-off check: FAIL, negative slack in farsund_det model func ss,farsund_det netlist func ss
    damaged hand-off: PASS, the check failed on each of the four damaged copies
    hand-off comparison: PASS, largest difference 0.01 ps against 8.90 ps
    LOCK PASS

Against release 1.1
-------------------

The pin counts are ``make report-pin-transitions`` (the worst transition at
every input pin of the top at SS, on sign-off's SS parasitics and the
functional constraints): on the 1.1 layout rebuilt from 99babcd with the
parasitics of r19's first electrical run, and on this layout with its own.
The paths of the top were read in OpenROAD sessions on sign-off's SS and FF
parasitics with the functional constraints: for 1.2 those of this layout,
for 1.1 the rebuilt layout with the parasitics of r19's first electrical
run (setup +31.1 ps, as r17). The other figures of 1.1 are r17's.

============================================ ================================ ================================
figure                                       1.1 (r17)                        1.2 (r22)
============================================ ================================ ================================
SRAM input pins at SS, over 150 / 227 /      960 / 569 / 195 of 2,996,        11 / 0 / 0 of 2,996,
320 ps, worst                                774.8 ps (``u_east_mf``          212.6 ps (``u_west_a``
                                             ``wdata_in[4]``)                 ``wdata_in[23]``)
tile input pins at SS, over 150 / 227 ps,    522 / 0 of 4,192, 216.0 ps       55 / 0 of 4,192, 182.9 ps
worst
standard-cell input pins, over 150 / 227 ps, 1,514 / 32, 291.9 ps             167 / 0, 208.2 ps
worst
sign-off's electrical check with the 227 ps  fails on 654 pins at SS (r19)    passes in both modes at every
limit                                                                         corner
setup at SS, sign-off                        tile +36.0, top +31.1 ps         tile +38.9, top +64.2 ps
hold at FF, sign-off                         tile +9.28, top +9.9 ps          tile +9.84, top +10.4 ps
flat timing (own check)                      +24.6 ps setup, +9.7 ps hold     +30.5 ps setup, +10.4 ps hold
the top's worst setup path                   Gram write bus,                  ``sym_ready`` to
                                             ``even_data[75]`` to             ``u_sym_out.ready_seen``,
                                             ``u_bank1_macro3`` ``wd_in[75]`` +64.2 ps
hold buffers on it                           8, 173.5 ps at SS                3 (91.8 ps at SS), kept for
                                                                              the hold from ``sym_ready``
1.1's worst path, same pins                  +31.1 ps; register at the west   +239.4 ps; register midway
                                             tap, capture 39.7 ps before      (tap 2), capture 73.0 ps before
                                             launch at SS; last segment       launch at SS; seven stages, no
                                             286.6 ps of wire into a 640.4 ps hold buffer, last segment
                                             transition                       4.7 ps of wire
the worst Gram write path                    the path above                   ``odd_data[88]`` to
                                                                              ``u_bank1_macro3``
                                                                              ``wd_in[216]``, +108.8 ps, 2
                                                                              hold buffers (81.2 ps at SS)
repeaters of the repairs (top)               11,817                           15,762
hold buffers (top)                           6,218                            5,391
clock buffers and inverters (top)            288                              337
repeaters behind the broadcast outputs       6,386 (2,893 outputs)            7,772 (2,893 outputs)
top's own cells, synthesis and routed        15,597 and 30,762                15,504 and 33,917
tile's cells, synthesis and routed           16,320 and 19,200                16,309 and 18,551
power on the workload at SS                  140.6 mW                         141.2 mW
of it: SRAMs, tiles, the top's own logic     114.4, 16 x 0.917, 11.5 mW       114.4, 16 x 0.954, 11.6 mW
static drop: top (VDD, VSS), tile, together  1.87 / 1.91%, 0.16%, 2.07%       1.87 / 1.90%, 0.20%, 2.10%
port registers' clock spread at SS           43.4 ps of 44.45                 34.3 ps of 44.45
scan chains: top, tile                       370 to 396, 397 and 398          370 to 396, 397 and 398
SLVT share: tile, top                        2.1%, 4.0%                       3.75%, 2.3%
slice registers, farthest                    1.242 um                         1.134 um
top's timing model in the hand-off, SS       +43.9 ps                         +60.8 ps
top's port paths, hand-off netlist           +52.0 SS setup, +15.9 FF hold    +64.2 SS setup, +15.0 FF hold
global route of the top                      48 tracks over the adjusted      1,245 tracks over it, all within
                                             capacity, 1.6% of the die        free tracks, 3.0% of the die
                                             above what it estimates          above that estimate; detailed
                                             detailed routing can fill        route with no violation
============================================ ================================ ================================

The hold buffers of the paths above
-----------------------------------

The SRAMs hold their inputs for 50 ps after their clock, and the hold check
adds 8 ps of uncertainty. In 1.1 the Gram write data registers stood at the
west end of the spine, clocked from the west tap through a clock gate, and
the Gram SRAMs nearest to them receive their clock later than the registers
at FF, so the registers' outputs needed about 100 ps of delay at FF to the
near SRAMs. The hold repair placed that delay at the registers, on the wire
that also runs to the farthest SRAMs, where the same buffers cost about
173.5 ps at SS on a path whose capture clock was 39.7 ps ahead of its launch.

In 1.2 the registers stand midway. On the worst Gram write path,
``odd_data[88]`` is clocked from tap 1 through its gate at 483.9 ps at SS and
268.6 ps at FF; ``u_bank1_macro3`` sees its clock 100.7 ps earlier at SS,
and ``u_bank1_macro1``, the nearest SRAM on the same net, 37.4 ps later at
FF. The two hold buffers at the register (``hold105264``, ``hold105265``)
are for the near SRAMs. With the write buses now buffered, the nearest of
them reads +81.6 ps of hold at FF with both buffers, of which they give
37.5 ps, and a third buffer on that SRAM's own branch gives 40.4 ps, so the
two at the register are no longer needed in sign-off's reading. They cost
81.2 ps at SS on the path to ``u_bank1_macro3``, which still meets setup by
+108.8 ps. Only the flow's own hold repair takes buffers out, and it left
them.

The top's worst setup path is now the one from ``sym_ready``: its three
hold buffers are those that the ECO's trim keeps so that the flat check,
which counts the port budgets from a reference about 25 ps earlier at FF
than the flow's, reads the hold from ``sym_ready`` at +10.4 ps or more
(r20). Sign-off reads that path at +22.2 ps hold and +64.2 ps setup.

Not run
-------

TT views in the hand-off check; crosstalk analysis (sign-off has none);
the hand-off SDC in a timer other than OpenSTA; detailed routing of layers
of their own for the long write buses, which were not tried.
