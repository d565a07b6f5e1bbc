====
Runs
====

One row for each run that decided something. Slacks are at SS on core_clk, in ps; a placement stage has
ideal clocks. Area is the standard-cell area as sign-off counts it (no taps, end caps or fill). Overflow is
the global router's count of tracks over capacity. A dash means that the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - bd5a43e
     - detailed placement, 32 lanes
     - -266.4 legal, 0.0 repaired
     - -6,211 legal, 0 repaired
     - +17.8
     - 532 (trial, no clocks)
     - -
     - 9,332
     - r01-first-synthesis.rst
   * - r02
     - bd99878
     - detailed placement, 16 lanes
     - -34.3 global, 0.0 repaired
     - -59.0 global, 0 repaired
     - +20.4
     - -
     - -
     - 7,611
     - r02-placement-16-lanes.rst
   * - r03
     - bd99878
     - early sign-off on r01's DEF
     - -
     - -
     - -
     - -
     - -
     - -
     - r03-early-signoff.rst
   * - r04
     - 077957e
     - mutants, no mutant applied
     - -
     - -
     - -
     - -
     - -
     - -
     - r04-mutants-reading.rst
