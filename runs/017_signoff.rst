017: Sign-off of the closed block
==================================

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 31b57b7, with ``build/`` empty:
synthesis to GDS and views, the whole sign-off, and the own checks. It renewed
``runs/signoff.csv``. The flow took about 25 minutes at eight threads and the sign-off 52
minutes, most of it DRC with the density rules.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 6 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  bench        16 of 16 items passed, 148 s
    PASS  crossings    9 of 9 items passed, 208 s
    PASS  coverage     3 of 3 items passed, 224 s
    PASS  antenna      1 of 1 items passed, 271 s
    PASS  equiv        6 of 6 items passed, 294 s
    PASS  placement    4 of 4 items passed, 363 s
    PASS  grid         7 of 7 items passed, 386 s
    PASS  electrical   19 of 19 items passed, 395 s
    PASS  parasitics   3 of 3 items passed, 397 s
    PASS  slack        48 of 48 items passed, 406 s
    PASS  corners      12 of 12 items passed, 407 s
    PASS  macros       11 of 11 items passed, 476 s
    PASS  rtl          6 of 6 items passed, 476 s
    PASS  gatesim      20 of 20 items passed, 649 s
    PASS  exceptions   3 of 3 items passed, 667 s
    PASS  constrained  19 of 19 items passed, 668 s
    PASS  clocks       19 of 19 items passed, 668 s
    PASS  sdc          23 of 23 items passed, 669 s
    PASS  power        6 of 6 items passed, 763 s
    PASS  routing      6 of 6 items passed, 941 s
    PASS  mutants      2 of 2 items passed, 956 s
    PASS  ir           2 of 2 items passed, 1100 s
    PASS  lvs          11 of 11 items passed, 1862 s
    PASS  drc          3 of 3 items passed, 2992 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ferrite_mvt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Verdict: SIGNOFF PASS, 29 checks passed and five not applicable (frozen, rebuilt, levels, faults, and
record, which this run wrote). ``signoff/pending`` is empty.

How it got here
---------------

Three runs on the way failed and decided something:

* ``signoff run --record --release`` together stops at once (``SIGNOFF ERROR: CI and releases
  compare figures with the record``); the record is a run of its own.
* The first full run of commit 78cd9fb failed slack: setup at ss from ``time_sync`` into the
  timestamp, -1.259 ns. The ECO had mended shift hold on those paths with delay cells (a
  ``dlygate4sd3_1`` of 1.54 ns at ss for 0.1 ns at ff). With plain buffers (commit 25c788c) the
  ECO padded the same paths with 25 buffers and setup missed by 4.776 ns, so the cause was the
  shift constraints, not the cells: the hit ports, ``acq_stop_req`` and ``time_sync`` were timed
  as inputs in shift against a test clock that the ECO delays to balance the trees, on paths into
  flip-flops that load SCD there. The TDC bank holds them low in shift, and commit 31b57b7 takes
  them as constants in the shift constraints. A partial run then gave slack 48 of 48 (setup
  0.686 ns, hold 0.134 ns), before this run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 010
     - This run
   * - Cells after synthesis
     - 38,004
     - 37,870
   * - Die
     - 3145.48 x 1585.76 um
     - 3145.02 x 1583.04 um (4.979 mm2)
   * - Setup, worst (func, ss)
     - 1.130 ns
     - 0.686 ns
   * - Hold, worst (ff)
     - 0.016 ns
     - 0.134 ns
   * - Electrical
     - 80 to 92 SRAM pins over
     - pass
   * - Core insertion at ss (``make clock-report``, with wires)
     - 3.27 to 3.75 ns
     - 2.926 to 3.161 ns
   * - Acq insertion at ss
     - 2.69 to 2.79 ns
     - 2.361 to 2.462 ns
   * - Power, workload
     - 91.0 mW (partial run)
     - 91.5 mW
   * - Static drop, VDD and VSS
     - 0.27% (partial run)
     - 0.26% and 0.26% (4.63 and 4.69 mV)
   * - Mutants caught
     - 26 of 30, 17 of 20
     - 28 of 30, 18 of 20
   * - DRC
     - clean, density not checked
     - clean, density included

Own checks
----------

::

    clock: core_clk  6198 sinks, insertion 2.926 to 3.161 ns (limit 3.5), skew 0.235 ns (limit 0.600): pass
    clock: acq_clk   3622 sinks, insertion 2.361 to 2.462 ns (limit 3.0), skew 0.102 ns (limit 0.600): pass
    clock: PASS
    sram: func ss_100C_1v60 worst input slew 0.971 ns at u_comb.u_walk.u_macro/csb0, limit 0.500 ns, FAIL
    sram: func tt_025C_1v80 worst input slew 0.587 ns at u_comb.u_walk.u_macro/csb0, limit 0.500 ns, FAIL
    sram: func ff_n40C_1v95 worst input slew 0.407 ns at u_comb.u_walk.u_macro/csb0, limit 0.500 ns, pass
    floorplan check: all passed
    XCHECK PASS
    TIMING CHECK func ss_100C_1v60 PASS: 0 port checks differ by more than 50 ps or are missing
    TIMING CHECK shift ss_100C_1v60 FAIL: 316 port checks differ by more than 50 ps or are missing
    PINS CHECK PASS: 171 ports of ferrite_mvt, 0 faults
    GRID CHECK PASS: 0 faults
    SCAN FLUSH PASS

Each own check's failing case failed as it must (``clock-report-fails``, ``sram-slew-fails`` and the
planted faults of the hand-off checks).

Two own checks failed:

* ``make sram-slew``: about 190 SRAM inputs lie between 0.50 and 0.97 ns at ss. The run-time SRAM
  views drop the 0.04 ns pin limit and put no 0.5 ns one in its place, so the repairs hold these
  pins to the design's 1.5 ns, which is also what the sign-off judges them by. A pin limit in the
  run-time views needs a whole flow and sign-off run, which did not fit, so the item stays open.
* ``make handoff-timing`` in shift: the block side timed the hit ports, ``acq_stop_req`` and
  ``time_sync``, which the shift constraints now hold low and the views therefore leave out (92
  missing checks at each corner). With the comparison holding them low too (commit 9500127, run
  by hand on the same views), tt and ff pass and ss stays 77 ps off at ``scan_out[5]``, 224 checks
  over the 50 ps bar. The functional models pass at every corner, within 20 ps.

Release run
-----------

``signoff run signoff/ferrite_mvt.toml --release`` on commit f2c1630 (this run's record committed),
on the same build, in a folder of its own:

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ferrite_mvt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run here: the views in a real top, and the top's LVS with ``ferrite_mvt_pg.v``.
