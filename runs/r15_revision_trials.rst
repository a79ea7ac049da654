r15: trials for revision 1.1
============================

Revision 1.1 was to widen the top's window on the ``sym_ready`` paths (+3.0 ps
of setup at sign-off in 1.0) and to turn the router's crosstalk repair back on
at the top. This run records the trials that decided both, each on a clone of
the project with a build folder of its own, at 4 to 8 threads.

Clock of the east port registers
--------------------------------

The clock change came first, on the 1.0 RTL at the clock tree stage. The
symbol port's registers were taken off the leaves of the east tap's tree and
given buffers of their own (at most 27 registers each), placed at their
centre. In the first attempt each buffer joined the tree net from which its
registers came nearest the mean arrival of the top's registers. In the second
it joined the latest net of the tap's tree, its delay buffers or the branch
that left it early, 10 ps ahead of that mean, with the taps' delay buffers
making up the rest. ``make report-port-window`` read each layout at SS and at
FF, each corner in a session of its own as sign-off reads them:

===================================== ========= ========= =========
1.0 RTL, clock tree stage             1.0 tree  first     second
===================================== ========= ========= =========
setup from ``sym_ready`` (SS)         +12.1     -46.7     +12.7
setup into the symbol outputs (SS)    +22.8     +24.9     +26.1
hold from ``sym_ready`` (FF)          +20.5     +3.0      +3.7
hold into the symbol outputs (FF)     +31.4     +38.5     +30.5
hold buffers behind ``sym_ready``     205       84        96
port registers less reference, SS     +7.9      +16.2     -13.7
port registers less reference, FF     +4.0      +11.2     -1.1
===================================== ========= ========= =========

Figures are in ps. The buffers' joins come in steps of 25 to 40 ps, so the
first attempt landed its registers up to 25 ps late and the second up to 14 ps
early. A single buffer below the tap does not have the mix of the reference's
path (three levels of the tree), so the second attempt came 14 ps early at
SS and 1 ps early at FF, and did not track across corners. Neither widened the
window: setup plus 2.3 times hold fell from 59 ps to -40 and 21 ps, because
hold repair in the flow's sessions with both corners counts from another
reference and spent the freed hold on buffers again.

With the register at the pin (the 1.1 RTL) the same comparison read:

===================================== ========= =========
1.1 RTL, clock tree stage             1.0 tree  second
===================================== ========= =========
setup from ``sym_ready`` (SS)         +44.6     +63.8
setup into the symbol outputs (SS)    +40.8     +27.0
hold from ``sym_ready`` (FF)          +29.2     +17.2
hold into the symbol outputs (FF)     +20.1     +18.8
hold buffers behind ``sym_ready``     6         3
===================================== ========= =========

The second attempt gained on the one input path but lost 14 ps on the 161
output registers, whose buffers landed from 14 ps early to 15 ps late. The
tree of 1.0 was therefore kept, and the change of the revision is the
register at the pin.

Hold buffers behind ``sym_ready``
---------------------------------

On the routed 1.1 layout the flow's repairs left seven hold buffers between
``sym_ready`` and ``ready_seen``, and sign-off's setup of the top (+22.5 ps)
was on that path, with 62.1 ps of hold at FF alone. The ECO stage now trims
these buffers in a session at FF alone (``flow/farsund_det/port_hold.tcl``).
Trimmed to 15 ps of slack in that session, sign-off read the path at
+3.6 ps of hold, under the +5 ps target, since its reference register at FF
(``u_seq.used[1]``) is another one. Trimmed to 28 ps (two buffers out), the
slack-only sign-off of the layout read:

::

    figures: period_ns=0.889 setup_slack_ns=0.031092 hold_slack_ns=0.009906

The worst setup path is now the Gram write bus into the easternmost SRAMs
(``u_gram_store.u_bank1_macro3``), and the worst hold a port register of the
sequencer.

Crosstalk repair at the top
---------------------------

The router's crosstalk repair buffers every net into or over a hardened
block, and every reset net, to sharpen its edges. It was judged at global
route by the cells it adds, the setup it leaves (the flow's reading at SS)
and an estimate of the top's power. The power figure is the top's own logic
at SS on global-route wires with every input toggling at 0.2 per cycle, not
the workload, so only the differences count.

======================================= ====== ======== ======= ============
trial at global route                   RTL    setup    cells   own power
======================================= ====== ======== ======= ============
repair off (1.0 flow)                   1.0    +0.7     28,122  17.6 mW
repair off                              1.1    +9.9     30,199  not read
as it stands                            1.0    -77.5    55,125  20.2 mW
nets over 50 um on M6-M7, spaced        1.0    -266.3   60,003  not read
M7 kept off the tiles                   1.0    -16.2    52,261  19.9 mW
as above, Gram buses on M6-M7           1.0    -19.6    52,939  not read
M7 kept off the tiles                   1.1    -173.3   53,729  not read
from global route on, SRAM inputs out   1.1    -107.1   51,519  not read
======================================= ====== ======== ======= ============

The repair treats about 16,700 nets (the inputs of the tiles and the SRAMs
and the wires over the tiles), whatever their length or neighbours, and adds
18,000 to 26,000 buffers. The power it adds was within the top's allowance of
about 6 mW in this estimate (2.3 to 2.6 mW); what stopped every trial was
setup. The worst paths were the Gram write bus from the west port to the
easternmost SRAMs, which the repair cut into about 17 small repeaters with
four hold buffers behind the source register, and on the 1.1 netlist the
same bus with the gated Gram data clock 96 ps later than the far SRAM's
clock. Layers and spacing for 6,768 long nets crowded M6 and M7 and made
things worse, and keeping M7 off the tiles removed the wires over blocks but
left the nets into them. The repair stays off at the top, as in 1.0. The tile
has no hardened block, and the repair, which is on there, finds nothing.

Not run
-------

The trials ran no detailed route, and their power is the vectorless estimate
above, not sign-off's. Crosstalk is still not analysed, since sign-off has no
crosstalk delay or noise analysis.
