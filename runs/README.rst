Runs
====

Each row is one run of the flow on the full RTL at sky130 ss_100C_1v60. Setup slack is read by
plain OpenSTA on placement wire estimates with ideal clocks, so it leaves out the clock tree and
its skew. Hold is not timed before the tree is built, and nothing is routed yet, so the overflow
column is the global-route estimate of ``make congestion`` where it was run, and DRC has no
figure. Area is standard-cell area, taps included, without the 1.80 mm2 of macros. Every SRAM
figure rests on its typical view only, so every slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - 001_crossing_bounds, before
     - synthesis
     - -1.24 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 496,241
   * - 001_crossing_bounds, after
     - synthesis
     - +0.001 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 490,183
   * - 002_signoff_aim, plain
     - placement repair
     - 1.97
     - 0
     - not timed
     - not run
     - not routed
     - 694,858
   * - 002_signoff_aim, aim
     - placement repair
     - 2.39
     - 0
     - not timed
     - not run
     - not routed
     - 700,855
   * - 003_core_slew_limit
     - placement repair
     - 2.40
     - 0
     - not timed
     - not run
     - not routed
     - 692,116
   * - 004_first_placement
     - placement repair
     - 2.30
     - 0
     - not timed
     - 0
     - not routed
     - 691,691
   * - 005_scan_order
     - placement repair
     - 2.45
     - 0
     - not timed
     - 0
     - not routed
     - 660,889
   * - 006, RTL of f9fbcb1
     - placement repair
     - 2.56
     - 0
     - not timed
     - 0
     - not routed
     - 667,306
