Runs
====

One row for each run that decided something. Setup figures are at SS with
the FF corner loaded, hold at FF; placement runs use placement wire
estimates and ideal clocks. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `r01 <r01_first_synthesis.rst>`_
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - tile 2,031; top 52,927 with macros
   * - `r02 <r02_tile_placement.rst>`_
     - det_tile
     - detailed placement
     - 0 (worst +46.5)
     - 0
     - +5.0
     - not run
     - not run
     - 2,291
   * - `r03 <r03_top_placement.rst>`_
     - farsund_det
     - detailed placement
     - 0 (worst +73.0)
     - 0
     - -12.2
     - not run
     - not run
     - 4,153 in the spine rows
   * - `r07 <r07_tile_signoff.rst>`_
     - det_tile
     - sign-off, SIGNOFF PASS
     - 0 (worst +36.0)
     - 0
     - +9.28
     - none left
     - 0
     - 2,410
   * - `r04 <r04_top_clock_tree.rst>`_
     - farsund_det
     - clock tree
     - 0 (worst +0.2)
     - 0
     - +6.0
     - not run
     - not run
     - see record
   * - `r05 <r05_top_global_route.rst>`_
     - farsund_det
     - global route and repair
     - 0 (worst +1.0)
     - 0
     - +5.0
     - 502 tracks
     - not run
     - see record
   * - `r06 <r06_top_detailed_route.rst>`_
     - farsund_det
     - detailed route
     - see record
     - see record
     - see record
     - n/a
     - 0 router violations
     - see record
   * - `r08 <r08_top_signoff_timing.rst>`_
     - farsund_det
     - sign-off timing, layout, logic
     - 0 (worst +2.8)
     - 0
     - +4.9
     - 74 tracks
     - 0 router violations
     - 4,369
   * - `r09 <r09_top_ir_drop.rst>`_
     - farsund_det
     - sign-off power and drop
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `r10 <r10_top_signoff.rst>`_
     - farsund_det
     - whole sign-off, FAIL (drc, record)
     - 0 (worst +2.1)
     - 0
     - +9.9
     - not read
     - 88,896 V6 markers
     - 4,315
   * - `r11 <r11_top_signoff_clean.rst>`_
     - farsund_det
     - whole sign-off, all design checks pass
     - 0 (worst +3.0)
     - 0
     - +10.9
     - 55 tracks
     - 0 judged markers
     - 4,256
   * - `r12 <r12_clean_signoff.rst>`_
     - both
     - clean make signoff, SIGNOFF PASS at both levels
     - 0 (tile +36.0, top +3.0)
     - 0
     - tile +9.28, top +10.9
     - tile 548, top 50 tracks above the adjusted capacity
     - 0 judged markers
     - tile 2,410, top 4,256
   * - `r13 <r13_release.rst>`_
     - both
     - first release run and hand-off, SIGNOFF PASS at both levels
     - 0 (tile +36.0, top +3.0)
     - 0
     - tile +9.28, top +10.9
     - as r12
     - 0 judged markers
     - tile 2,410, top 4,256
   * - `r14 <r14_release.rst>`_
     - both
     - release 1.0 and hand-off, SIGNOFF PASS at both levels
     - 0 (tile +36.0, top +3.0)
     - 0
     - tile +9.28, top +10.9
     - as r12
     - 0 judged markers
     - tile 2,410, top 4,256
   * - `r15 <r15_revision_trials.rst>`_
     - farsund_det
     - clock tree and global route trials of revision 1.1
     - port clock kept as 1.0; crosstalk repair -16 to -266 at global route
     - n/a
     - n/a
     - all trials within free tracks
     - not run
     - n/a
   * - `r16 <r16_record.rst>`_
     - both
     - first release run of 1.1 (top failed record), then the top's record
     - 0 (tile +36.0, top +31.1)
     - 0
     - tile +9.28, top +9.9
     - as r12
     - 0 judged markers
     - tile 2,410, top 4,393
   * - `r17 <r17_release.rst>`_
     - both
     - release 1.1 and hand-off, SIGNOFF PASS at both levels
     - 0 (tile +36.0, top +31.1)
     - 0
     - tile +9.28, top +9.9
     - as r12
     - 0 judged markers
     - tile 2,410, top 4,393
   * - `r18 <r18_release_1_0_rebuilt.rst>`_
     - both
     - release 1.0 (786bb46) rebuilt from a clean checkout, SIGNOFF PASS at both levels
     - 0 (tile +36.0, top +3.0)
     - 0
     - tile +9.28, top +10.9
     - as r12
     - 0 judged markers
     - tile 2,410, top 4,256
   * - `r19 <r19_transition_trials.rst>`_
     - top
     - the 227 ps limit on the 1.1 layout (electrical fails on 654 pins), then five trials of the 1.2 flow
     - trial 4: 0 (top +64.2)
     - 0
     - trial 4: top +8.5
     - 1,245 tracks over the adjusted capacity, all within free tracks
     - not run
     - top 4,639
   * - `r20 <r20_record.rst>`_
     - both
     - first sign-off of the 1.2 layouts, with the record; flat check +14.4/+3.5 ps
     - 0 (tile +38.9, top +64.2)
     - 0
     - tile +9.84, top +8.5
     - as r19
     - 0 judged markers
     - tile 2,374, top 4,645
   * - `r21 <r21_record.rst>`_
     - top
     - the top's record after the symbol port trim, own checks, hand-off
     - 0 (top +64.2)
     - 0
     - top +10.4
     - as r19
     - 0 judged markers
     - top 4,639
   * - `r22 <r22_release.rst>`_
     - both
     - release 1.2 and hand-off, SIGNOFF PASS at both levels
     - 0 (tile +38.9, top +64.2)
     - 0
     - tile +9.84, top +10.4
     - as r19
     - 0 judged markers
     - tile 2,374, top 4,639
   * - `r23 <r23_hold_buffers_1_2.rst>`_
     - both
     - report of release 1.2's hold buffers by class
     - as r22
     - as r22
     - as r22
     - as r22
     - as r22
     - as r22
   * - `r24 <r24_hold_trials.rst>`_
     - both
     - sixteen trials of revision 1.3, tree to routed layout
     - trial 16: 0 (tile +37.4, top +39.1)
     - 0
     - trial 16: tile +10.2, top +8.4
     - trial 16: 393 tracks, all within free tracks
     - not run
     - trial 16 as r25
   * - `r25 <r25_record.rst>`_
     - both
     - sign-off of the 1.3 layouts with the record, own checks, hand-off
     - 0 (tile +37.4, top +39.1)
     - 0
     - tile +10.2, top +8.37
     - 393 tracks, all within free tracks; 2.6% of the die over fill
     - 0 judged markers
     - tile 2,337, top 4,384
   * - `r26 <r26_release.rst>`_
     - both
     - release 1.3 and hand-off, SIGNOFF PASS at both levels
     - 0 (tile +37.4, top +39.1)
     - 0
     - tile +10.2, top +8.37
     - as r25
     - 0 judged markers
     - tile 2,337, top 4,384
   * - `r27 <r27_record.rst>`_
     - both
     - sign-off of the 1.4 layouts with the record, own checks, hand-off
     - 0 (tile +37.4, top +56.0)
     - 0
     - tile +10.2, top +10.2
     - 220 tracks, all within free tracks; 2.1% of the die over fill
     - 0 judged markers
     - tile 2,337, top 4,766
   * - `r28 <r28_release.rst>`_
     - both
     - release 1.4 and hand-off, SIGNOFF PASS at both levels
     - 0 (tile +37.4, top +56.0)
     - 0
     - tile +10.2, top +10.2
     - as r27
     - 0 judged markers
     - tile 2,337, top 4,766
   * - `r29 <r29_reset_of_both_pins.rst>`_
     - farsund_det
     - RTL simulation of resets of both pins; documents corrected
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
