019: Views timed as the sign-off times, and release 1.0
=========================================================

Run 018 left one own check failing: the shift timing views asked 154 ps (ss) and 76 ps (tt) more
input hold than the block needs at ``apb_paddr[10]`` and ``apb_paddr[11]``. The layout tool's
delay calculation, which writes the views, reported the difference itself on one ``o21ai_0`` of
that path (``_57814_``, B1 to Y, at ss):

::

    OpenSTA:     Table value = 0.1484   Delay = 0.1484
    layout tool: Table value = 0.1485   Delay = 0.1485
                 Inputs that switch together: delay -0.1181, slew -0.1088

The layout tool takes inputs of a gate that switch on one transition as switching together, and
OpenSTA, which the sign-off and the comparison use, takes them one by one. The views hook now
times them one by one too (commit adc94c7). The layout and the flow did not change.

This run is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit adc94c7, with
``build/`` empty.

Sign-off
--------

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 5 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  bench        16 of 16 items passed, 36 s
    PASS  crossings    9 of 9 items passed, 53 s
    PASS  antenna      1 of 1 items passed, 64 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  placement    4 of 4 items passed, 69 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  coverage     3 of 3 items passed, 82 s
    PASS  macros       11 of 11 items passed, 94 s
    PASS  parasitics   3 of 3 items passed, 107 s
    PASS  electrical   19 of 19 items passed, 109 s
    PASS  corners      12 of 12 items passed, 109 s
    PASS  slack        48 of 48 items passed, 112 s
    PASS  rtl          6 of 6 items passed, 131 s
    PASS  constrained  19 of 19 items passed, 165 s
    PASS  clocks       19 of 19 items passed, 165 s
    PASS  sdc          23 of 23 items passed, 165 s
    PASS  exceptions   3 of 3 items passed, 165 s
    PASS  gatesim      20 of 20 items passed, 186 s
    PASS  power        6 of 6 items passed, 244 s
    PASS  routing      6 of 6 items passed, 252 s
    PASS  ir           2 of 2 items passed, 279 s
    PASS  mutants      2 of 2 items passed, 294 s
    PASS  lvs          11 of 11 items passed, 418 s
    PASS  drc          3 of 3 items passed, 760 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ferrite_mvt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Verdict: SIGNOFF PASS, 29 checks passed and five not applicable. Every figure written to
``runs/signoff.csv`` equals that of run 018, so the file did not change. ``make signoff`` took
20 minutes and exited without error: every own check passed, and each failing case failed.

Figures
-------

The sign-off figures are those of run 018: setup 2.359 ns (func, ss), hold 0.141 ns (ff), 90.7 mW,
static drop 0.25% on VDD and 0.26% on VSS, mutants 29 of 30 and 18 of 20, line coverage 99.3% and
branch coverage 98.4%. The views changed:

.. list-table::
   :header-rows: 1

   * - Largest difference, model minus block (``make handoff-timing``)
     - Run 018
     - This run
   * - func, ss / tt / ff
     - +21 / +19 / +18 ps
     - +21 / +19 / +18 ps
   * - shift, ss
     - -154 ps, ``apb_paddr[10]`` input hold, 2 checks over 50 ps
     - -17 ps, ``link_valid`` early clock-to-output
   * - shift, tt
     - -76 ps, ``apb_paddr[10]`` input hold, 2 checks over 50 ps
     - +19 ps, ``link_data[5]`` late clock-to-output
   * - shift, ff
     - -47 ps, ``apb_paddr[11]`` input hold
     - +16 ps, ``link_data[5]`` late clock-to-output

Own checks
----------

::

    clock: acq_clk   3622 sinks, insertion 2.112 to 2.188 ns (limit 3.0), skew 0.076 ns (limit 0.600): pass
    clock: core_clk  6198 sinks, insertion 2.958 to 3.197 ns (limit 3.5), skew 0.239 ns (limit 0.600): pass
    clock: link_clk    35 sinks, insertion 1.548 to 1.555 ns (limit none), skew 0.007 ns (limit 0.600): pass
    clock: apb_clk    191 sinks, insertion 1.607 to 1.631 ns (limit none), skew 0.023 ns (limit 0.600): pass
    clock: 10046 clock pins counted
    clock: PASS
    clock: core_clk  6198 sinks, insertion 2.958 to 3.197 ns (limit 3.5), skew 0.239 ns (limit 0.010): fail
    sram: func ss_100C_1v60 worst input slew 0.311 ns at u_comb.u_cmap0.u_macro/din0[20], limit 0.500 ns, pass
    sram: shift ss_100C_1v60 worst input slew 0.311 ns at u_comb.u_cmap0.u_macro/din0[20], limit 0.500 ns, pass
    sram: func tt_025C_1v80 worst input slew 0.190 ns at u_lane[2].u_table.u_macro/din0[2], limit 0.500 ns, pass
    sram: shift tt_025C_1v80 worst input slew 0.190 ns at u_lane[2].u_table.u_macro/din0[2], limit 0.500 ns, pass
    sram: func ff_n40C_1v95 worst input slew 0.135 ns at u_comb.u_cmap0.u_macro/din0[5], limit 0.500 ns, pass
    sram: shift ff_n40C_1v95 worst input slew 0.135 ns at u_comb.u_cmap0.u_macro/din0[5], limit 0.500 ns, pass
    sram: func ss_100C_1v60 worst input slew 0.311 ns at u_comb.u_cmap0.u_macro/din0[20], limit 0.050 ns, FAIL
    floorplan check: all passed
    XCHECK PASS
    TIMING CHECK func ss_100C_1v60 PASS: 0 port checks differ by more than 50 ps or are missing
    TIMING CHECK func tt_025C_1v80 PASS: 0 port checks differ by more than 50 ps or are missing
    TIMING CHECK func ff_n40C_1v95 PASS: 0 port checks differ by more than 50 ps or are missing
    TIMING CHECK shift ss_100C_1v60 PASS: 0 port checks differ by more than 50 ps or are missing
    TIMING CHECK shift tt_025C_1v80 PASS: 0 port checks differ by more than 50 ps or are missing
    TIMING CHECK shift ff_n40C_1v95 PASS: 0 port checks differ by more than 50 ps or are missing
    TIMING CHECK func ss_100C_1v60 fault FAIL: 1 port checks differ by more than 50 ps or are missing
    PINS CHECK PASS: 171 ports of ferrite_mvt, 0 faults
    PINS CHECK FAIL: 171 ports of ferrite_mvt, 2 faults
    GRID CHECK PASS: 0 faults
    GRID CHECK FAIL: 4 faults
    power sources: signoff/power_sources.toml matches the grid, 372 feed points: VDD 186, VSS 186; met4 144 (north and south), met5 228 (west and east)
    power sources: signoff/power_sources.toml is stale against the grid, 4 lines differ; make power-sources writes it again
    SCAN FLUSH PASS

Release run
-----------

``signoff run signoff/ferrite_mvt.toml --release`` on commit 1e008a8 (this run's record committed,
tagged ``v1.0``), on the same build, in a folder of its own, took 12 minutes:

::

    PASS  drc          3 of 3 items passed, 698 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ferrite_mvt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run here: the views in a real top, and the top's LVS with ``ferrite_mvt_pg.v``.
