r23: hold buffers of release 1.2 by the pins that they feed
============================================================

``make report-hold-buffers`` (``scripts/hold_buffers.tcl``) read the final
databases of release 1.2 (run r22, commit 13dbcae, both layouts equal to r20
and r21). Each hold buffer is followed through the buffers and inverters
behind it to the pins that end its tree, and is counted once: as SI, D, SRAM
or port where every end is a scan input, a data input, an SRAM input or an
output port, and as other where the ends are logic gates, tile inputs or of
more than one kind. It is a report, not a check.

============ ======= ===== ===== ====== ====== ====== =====
level        buffers SI    D     SRAM   port   other  total
============ ======= ===== ===== ====== ====== ====== =====
det_tile     each    373   271   0      0      0      644
farsund_det          1,863 2,559 725    143    101    5,391
============ ======= ===== ===== ====== ====== ====== =====

That is 644 x 16 + 5,391 = 15,695 on the block. The SRAM and other columns
differ by 2 from the count made when the revision was planned, which put
buffers feeding an SRAM and a scan input under other.

By the driver ahead of each buffer, followed back through buffers and
inverters:

=========== ================= ============ =============
level       class             driver       buffers
=========== ================= ============ =============
det_tile    D                 input port   270
det_tile    SI                register     367
farsund_det D                 input port   1,381
farsund_det D                 tile output  790
farsund_det D                 logic        324
farsund_det SI                register     1,841
farsund_det SRAM              register     725
farsund_det port              logic        143
=========== ================= ============ =============

The tile's 270 buffers from its input ports match its 260 timed input pins:
every pin register took about one. At the top, 1,381 sit between the Gram
and MF input ports and their registers. The top's buffers before register
inputs, data and scan inputs together, by the unit of their ends: Gram store
1,684, iterate store 1,186, broadcast 755, MF input 547, sequencer 122,
ring node 71, symbol port 57.
