Runs
====

Each row is one run of the flow on the full RTL at sky130 ss_100C_1v60. Setup slack is read by
plain OpenSTA on placement wire estimates with ideal clocks, so it leaves out the clock tree and
its skew. Hold is not timed before the tree is built, and nothing is routed yet, so the overflow
column is the global-route estimate of ``make congestion`` where it was run, and DRC has no
figure. Area is standard-cell area, taps included, without the 1.80 mm2 of macros. Every SRAM
figure rests on its typical view only, so every slack here is an estimate.

From run 007 on, the flow reports slack as the router's repairs aim at sign-off, which reads
lower than plain OpenSTA, on placement estimates for the tree stage and on extracted wires after
routing; rows marked sign-off quote the sign-off run itself. From run 021 on, the repairs and
reports read timing as sign-off does, without that aim. Overflow counts global-route edges over
their real capacity; edges that only exceed the reduced capacity of the layer adjustments are
noted in the run records. Hold is the worst of ss and ff.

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
   * - 007_clock_trees
     - clock and reset trees
     - 0.10 (aimed)
     - 0
     - 0.069
     - n/a
     - not routed
     - 696,668
   * - 008_sram_edges, first route
     - detailed route
     - 0.01 (aimed)
     - 0
     - 0.076
     - 0
     - 16
     - 705,244
   * - 008_sram_edges, straps 2.0 um off the SRAMs
     - detailed route
     - -0.33 (aimed)
     - -5.29 (aimed)
     - 0.059
     - 0
     - 0
     - 698,566
   * - 009_first_signoff
     - sign-off
     - 2.14 (sign-off)
     - 0
     - -1.157 (shift, sign-off)
     - 0
     - 1 router marker, 4 npc.2
     - 649,650 (sign-off, no fill or taps)
   * - 010_second_signoff
     - sign-off
     - 1.13 (sign-off)
     - 0
     - 0.016 (sign-off)
     - 0
     - 0
     - 645,567 (sign-off, no fill or taps)
   * - 010, load margins and ECO extraction, slack and electrical only
     - sign-off, partial
     - 1.13 (sign-off)
     - 0
     - 0.034 (sign-off)
     - 0
     - not checked
     - not checked
   * - 011_design_slew_limit, reverted
     - sign-off, partial
     - passed, figure not kept
     - 0
     - -0.0095 (shift, ff)
     - not checked
     - 0 router markers
     - not measured
   * - 012, constraints of run 010 again, slack and electrical only
     - sign-off, partial
     - 1.135 (sign-off)
     - 0
     - 0.034 (sign-off)
     - 0
     - not checked
     - not checked
   * - 013_gate_simulation, previous netlists
     - sign-off, gatesim only
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 014_slew_causes, r013
     - sign-off, partial
     - 0.738 (sign-off)
     - 0
     - 0.140 (sign-off)
     - 0
     - not checked
     - not measured
   * - 014_slew_causes, r014
     - sign-off, partial
     - 0.107 (sign-off)
     - 0
     - 0.143 (sign-off)
     - 0
     - not checked
     - not measured
   * - 015_core_insertion, r015 to r017
     - clock report
     - not read
     - not read
     - not read
     - 0
     - not checked
     - not measured
   * - 016_handoff_views
     - views and hand-off checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 017_signoff, commit 31b57b7
     - sign-off, full, recorded
     - 0.686 (sign-off)
     - 0
     - 0.134 (sign-off)
     - 0
     - 0
     - 630,180 (sign-off, no fill or taps)
   * - 017, release run, commit f2c1630
     - sign-off, full, release bars
     - 0.686 (sign-off)
     - 0
     - 0.134 (sign-off)
     - 0
     - 0
     - 630,180 (sign-off, no fill or taps)
   * - 018_signoff, commit 676b947
     - sign-off, full, recorded
     - 2.359 (sign-off)
     - 0
     - 0.141 (sign-off)
     - 0
     - 0
     - 631,095 (sign-off, no fill or taps)
   * - 018, release run, commit b5bf8ae
     - sign-off, full, release bars
     - 2.359 (sign-off)
     - 0
     - 0.141 (sign-off)
     - 0
     - 0
     - 631,095 (sign-off, no fill or taps)
   * - 019_signoff, commit adc94c7
     - sign-off, full, recorded
     - 2.359 (sign-off)
     - 0
     - 0.141 (sign-off)
     - 0
     - 0
     - 631,095 (sign-off, no fill or taps)
   * - 019, release run, commit 1e008a8
     - sign-off, full, release bars
     - 2.359 (sign-off)
     - 0
     - 0.141 (sign-off)
     - 0
     - 0
     - 631,095 (sign-off, no fill or taps)
   * - 020_power_baseline, release run of commit 1e008a8
     - power per cell group and register bank
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 021_repair_aim, router aim off
     - sign-off, partial, no DRC, LVS or bench
     - 1.907 (sign-off)
     - 0
     - 0.095 (sign-off)
     - 0
     - 0 router markers, DRC not run
     - 600,101 (sign-off, no fill or taps)
   * - 022_gated_power, timing and power run of commit 3acf80c
     - power per cell group and register bank, against 1.0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 023_gated_trees, commit b96ba9a
     - finish; timing and power sign-off only
     - 1.900 (sign-off)
     - 0
     - 0.099 (sign-off)
     - 0
     - 0 router markers, DRC not run
     - 602,386 (flow, after the ECO)
   * - 024_signoff, commit cd275ff, clean checkout, ``--record``
     - sign-off, full
     - 2.259 (sign-off)
     - 0
     - 0.118 (sign-off)
     - 0
     - 0
     - 559,574 (sign-off, no fill or taps)
   * - 024, release run, commit 8b2e383 (``v1.1``)
     - sign-off, full, release bars
     - 2.259 (sign-off)
     - 0
     - 0.118 (sign-off)
     - 0
     - 0
     - 559,574 (sign-off, no fill or taps)
   * - 025_eco_mask, ECO 1 working tree, first whole sign-off
     - sign-off, full
     - 2.259 (sign-off)
     - 0
     - -0.137 (shift, ff; sign-off)
     - 0
     - 0
     - 562,100 (sign-off, no fill or taps)
   * - 025_eco_mask, ECO 1, commit 86a633e, clean checkout, ``--record``
     - sign-off, full
     - 1.418 (sign-off, the mask crossing's bound; 2.241 on register paths)
     - 0
     - 0.117 (sign-off)
     - 0
     - 0
     - 561,930 (sign-off, no fill or taps)
   * - 025, release run, commit 6a2b2de (``v1.2``)
     - sign-off, full, release bars
     - 1.418 (sign-off, the mask crossing's bound; 2.241 on register paths)
     - 0
     - 0.117 (sign-off)
     - 0
     - 0
     - 561,930 (sign-off, no fill or taps)
   * - 026_spare_cells, 72 groups on the ungated branch, commit fe1228a, whole sign-off
     - sign-off, full
     - 1.810 (sign-off)
     - 0
     - 0.080 (sign-off)
     - 0
     - 0
     - 561,910 (sign-off, no fill or taps)
   * - 026_spare_cells, commit 1a1f021, clean checkout, ``--record``
     - sign-off, full; core insertion 3.602 ns failed the clock report
     - 2.626 (sign-off)
     - 0
     - 0.108 (sign-off, removal)
     - 0
     - 0
     - 575,780 (sign-off, no fill or taps)
   * - 026_spare_cells, release 1.3, commit dab4aca, clean checkout, ``--record``
     - sign-off, full
     - 2.735 (sign-off)
     - 0
     - 0.116 (sign-off, removal; hold 0.144)
     - 0
     - 0
     - 574,968 (sign-off, no fill or taps)
   * - 026, release run, commit 7f6b3f3 (``v1.3``)
     - sign-off, full, release bars
     - 2.735 (sign-off)
     - 0
     - 0.116 (sign-off, removal; hold 0.144)
     - 0
     - 0
     - 574,968 (sign-off, no fill or taps)
   * - 027_eco_stop, trial 1, 18 spares, working tree
     - ECO stage, sign-off without record
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - crossings and frozen failed, 62 nets routed again
   * - 027_eco_stop, trial 2
     - sign-off, full
     - 2.735 (sign-off)
     - 0
     - 0.116 (sign-off, removal)
     - 0
     - 0
     - electrical failed on three loads
   * - 027_eco_stop, trials 3 to 6
     - ECO stage (flow timing)
     - 2.420 to 2.696 (flow)
     - 0
     - 0.122 (flow, ff)
     - 0
     - 0
     - trial 6 clean, 26 spares
   * - 027_eco_stop, release 1.4, commit 72c175f, clean checkout, ``--record``
     - sign-off, full (``ferrite_mvt_eco2``)
     - 2.735 (sign-off)
     - 0
     - 0.116 (sign-off, removal; hold 0.144)
     - 0
     - 0
     - 574,968 (sign-off, no fill or taps; no cell added)
   * - 027, release run, commit 5d5168e (``v1.4``)
     - sign-off, full, release bars (``ferrite_mvt_eco2``)
     - 2.735 (sign-off)
     - 0
     - 0.116 (sign-off, removal; hold 0.144)
     - 0
     - 0
     - 574,968 (sign-off, no fill or taps; no cell added)
   * - 028_compact, trial A, first 2.0 placement, hit ports in the north gap
     - global route (``make congestion``)
     - 2.620 (flow, placement)
     - 0
     - not timed
     - 0
     - not routed
     - 542,648 (placement repair)
   * - 028_compact, trial B, hit ports over a 40 um band
     - global route (``make congestion``)
     - 2.711 (flow, placement); hit ports 3.05 against 3.75
     - 0
     - not timed
     - 0
     - not routed
     - 542,290 (placement repair)
   * - 028_compact, trial A routed
     - sign-off, full (``ferrite_mvt_compact``)
     - 2.704 (flow); core insertion 3.503, 3 ps over
     - 0
     - 0.120 (flow, ff)
     - 0
     - 0
     - 598,370 (flow, with taps)
   * - 028_compact, trials C to E, three core trees on trial A's placement
     - routed, clock report
     - 2.599 to 2.737 (flow)
     - 0
     - 0.109 to 0.122 (flow, ff)
     - 0
     - not run
     - 596,597 to 600,611 (flow, with taps)
   * - 028_compact, trial F, lattice end points
     - sign-off, full (``ferrite_mvt_compact``)
     - 2.702 (sign-off)
     - 0
     - 0.120 (sign-off, removal; hold 0.145)
     - 0
     - 0
     - 578,084 (sign-off, no fill or taps)
   * - 028_compact, release 2.0, commit 4b60fec, clean checkout, ``--record``
     - sign-off, full (``ferrite_mvt_compact``)
     - 2.702 (sign-off)
     - 0
     - 0.120 (sign-off, removal; hold 0.145)
     - 0
     - 0
     - 578,084 (sign-off, no fill or taps)
   * - 028, release run, commit bae32ac (``v2.0``)
     - sign-off, full, release bars (``ferrite_mvt_compact``)
     - 2.702 (sign-off)
     - 0
     - 0.120 (sign-off, removal; hold 0.145)
     - 0
     - 0
     - 578,084 (sign-off, no fill or taps)
   * - 029_speed_study, (a) release 2.0's layout at 10 ns
     - sign-off, slack, clocks, electrical, power (``ferrite_mvt_speed``, ``-D build=build/flow``)
     - 0.483 (sign-off)
     - 0
     - 0.120 (sign-off, removal; hold 0.145)
     - 0
     - not run
     - 578,084 (sign-off, no fill or taps)
   * - 029_speed_study, trial 1, margin 0.5 ns
     - sign-off, slack, clocks, electrical (``ferrite_mvt_speed``)
     - 0.980 (sign-off)
     - 0
     - 0.134 (sign-off)
     - 0
     - not run
     - 596,929 (flow, with taps)
   * - 029_speed_study, trial 2, margin 0.55 ns, commit c6353f8; again on a clean checkout of c27617f with ``--record``
     - sign-off, full (``ferrite_mvt_speed``); SIGNOFF PASS with the record written
     - 1.144 (sign-off)
     - 0
     - 0.134 (sign-off, removal; hold 0.150)
     - 0
     - 0
     - 577,585 (sign-off, no fill or taps)
   * - 030_fit_lead_range
     - reference model only (``make fit-lead-range``), no flow
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 031_lost_event_runs, layout A, working tree at 1ff622e (builder runs, new spare rule)
     - sign-off, full (``ferrite_mvt_compact``); 25 passed, bench, coverage, mutants open, gatesim and record failed
     - 2.527 (sign-off)
     - 0
     - 0.124 (sign-off)
     - 0
     - 0
     - 582,510 (sign-off, no fill or taps)
   * - 031_lost_event_runs, layout B, working tree at 1463400 (cut flags, lost count)
     - sign-off, full; as layout A, and the clock report failed (core insertion 3.501 ns)
     - 2.223 (sign-off)
     - 0
     - 0.114 (sign-off)
     - 0
     - 0
     - 583,050 (sign-off, no fill or taps)
   * - 031_lost_event_runs, layout C, working tree at 0b9cbd0 (message counted)
     - finished; clock report failed (core insertion 3.706 ns, eighth tree level)
     - 2.079 (route stage)
     - 0
     - 0.102 (route stage, ff)
     - 0
     - not run
     - 606,268 (flow, with taps, route stage)
   * - 031_lost_event_runs, clean checkout of c41c3e4 with ``--record`` (upper clusters 48 within 170 um)
     - sign-off, full (``ferrite_mvt_compact``); SIGNOFF OPEN, 25 passed, bench, gatesim, coverage, mutants open on the stop and restart miss
     - 2.344 (sign-off)
     - 0
     - 0.110 (sign-off, removal; hold 0.146)
     - 0
     - 0
     - 595,507 (sign-off, no fill or taps)
   * - 032_fit_lead_ports
     - reference model only (``make fit-lead-range``, records as the hit ports deliver them), no flow
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
