r11: second whole sign-off of the top level
===========================================

The whole sign-off of r10 failed on the V6 spacing of the core grid. Three
more layouts followed, each through the whole run, before every check of
the design passed.

V6 spacing and M5 width
-----------------------

With the M7 straps of r09 at 0.416 um, the stacked vias from the M2 rails to
M7 took five V6 cuts across each strap, 34 nm apart::

    rule/V6.S.1-2-3: 88896 of 'Min. spacing between V6 : 45nm' at (497.54, 85.32) ...

Spreading those cuts to a pitch of 78 nm cleared V6, but the stacks' M5
landings then came out an even multiple of the M5 width::

    rule/M5.W.3: 36214 of 'M5 horizontal width may not be an even integer multiple of its minimum width'

At 0.288 um the generator joins M6 and M7 with a single long cut, which
breaks neither rule, so the M7 straps went back to 0.288 um. The M8 straps
every 5.4 um and the bump model of r09 stay.

Extraction for the repairs
--------------------------

The same run missed setup on the write bus to the west iterate copy::

    fail setup/func/SS: -0.024336 ns, u_iter_store.write_data[47]$_DFF_P_/QN to
      u_iter_store.u_west_a.u_regfile/wdata_in[47]

The flow's last repairs had read that path at +16 ps. They handed the
extraction straight to the timer, which left out the coupling between
neighbouring wires. Read back from a SPEF file, corner by corner, the same
layout read -55 ps there. The ECO and the final reports now time SPEF files
read for each corner. The ECO runs a second session with SS alone, because
sign-off counts the symbol port's budgets from a register chosen over all
its corners, which stood 16 ps later at SS than the one chosen with SS and
FF together.

Result
------

==================================== ====================== ===================
figure                               r10                    r11
==================================== ====================== ===================
M7 straps, M8 pitch                  0.416 um, 5.4 um       0.288 um, 5.4 um
setup, worst mode, SS                +2.1 ps                +3.0 ps
hold, worst mode, FF                 +9.9 ps                +10.9 ps
static drop, VDD and VSS             1.80%, 1.82%           1.87%, 1.91%
V6.S markers in the sampled windows  88,896                 0
global route overflow                74 tracks              55 tracks
router violations                    0                      0
cells in the spine                   30,245                 28,895
cell area                            4,315 um2              4,256 um2
SLVT share                           5.7%                   5.9%
==================================== ====================== ===================

Every check of the design passed: timing in both modes at every corner,
crossings, equivalence, the RTL check, gate simulation, power, drop, DRC in
the 256 windows that the deck sampled, LVS by trace, routing and levels.
The run still ends SIGNOFF FAIL on two pending rows that r10 left, for the
V6 markers and for the record, under which nothing fails now. The record
run wrote the top's figures to ``runs/signoff.csv``.
