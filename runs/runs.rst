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
