018: SRAM input slew, core insertion and the shift views
=========================================================

Run 017 signed the block off with two own checks failing: about 190 SRAM inputs between 0.5 and
0.97 ns at ss (``make sram-slew``), and the shift timing views up to 77 ps off the block at ss
(``make handoff-timing``). This run closes the first, finds and mends the cause of the second, and
mends a core insertion miss that the first fix brought out. It ends with ``make signoff
SIGNOFF_ARGS=--record`` on a clean checkout of commit 676b947, with ``build/`` empty.

Causes and fixes
----------------

* SRAM inputs. The run-time copies of the SRAM views dropped the 0.04 ns pin limit and put nothing
  in its place, so the repairs held the SRAM inputs to the design's 1.5 ns. The copies now carry the
  views' own 0.5 ns default on every input pin (commit f5bad45). The worst SRAM input at ss fell
  from 0.971 to 0.311 ns.
* Core insertion. The new pin limit changed the netlist and the placement, and the core tree came
  out with eight ``clkbuf_16`` stages after the gate, each 0.31 to 0.47 ns at ss: 3.386 to 3.584 ns
  by ``make clock-report``, over the 3.5 ns limit. The old layout had six stages and 3.161 ns. On
  the same placed database we built the tree with other settings and read the tree builder's own
  latency (with the flow's aim at sign-off, so higher than the clock report):

  .. list-table::
     :header-rows: 1

     * - Tree settings
       - Core latency at the tree stage (ns)
     * - Flow's settings, clock buffers only
       - 3.574 to 3.791
     * - Longest distance between tree cells 400 um
       - 3.808 to 4.036
     * - Longest distance 800 um
       - 3.574 to 3.791
     * - Register slew aim 0.2 ns
       - 3.584 to 3.790
     * - Clusters of 12 sinks, of 20 within 80 um, or of 16 within 45 um
       - 3.299 to 3.527 over the three
     * - Clock inverters only
       - 3.394 to 3.617
     * - Clock buffers and clock inverters
       - 3.193 to 3.377

  Each other cluster size saved about 0.26 ns here by dropping a level, while larger clusters had
  added delay on the layout of run 015, so the cluster size moves the level count by chance. We
  kept the flow's clusters and let the tree builder use ``clkinv_8`` and ``clkinv_16`` as well as
  the two buffers, so that a level can cost one inverter instead of two (commit 0d70776).
* Shift views. ``test_clk`` ran from its pin across the die to the four clock muxes, so the shift
  views carried that net as 0.2 pF lumped at the pin, and the comparison's ``clkbuf_8`` driver was
  slower into it than into the real net: 228 of 232 shift port checks over 50 ps at ss on the first
  layout with the SRAM fix. A ``clkbuf_16`` beside the pin now drives the test clock, and each mux
  input has a chain of ``clkbuf_8`` repeaters 500 um apart from it, in place of one net with
  0.77 ns of slew at the far muxes (commit 0d70776). Two checks stay over the bar (see below).

Sign-off
--------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 17 s
    PASS  bench        16 of 16 items passed, 34 s
    PASS  crossings    9 of 9 items passed, 46 s
    PASS  antenna      1 of 1 items passed, 49 s
    PASS  placement    4 of 4 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 70 s
    PASS  grid         7 of 7 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 81 s
    PASS  parasitics   3 of 3 items passed, 87 s
    PASS  electrical   19 of 19 items passed, 88 s
    PASS  corners      12 of 12 items passed, 89 s
    PASS  slack        48 of 48 items passed, 92 s
    PASS  rtl          6 of 6 items passed, 130 s
    PASS  macros       11 of 11 items passed, 130 s
    PASS  gatesim      20 of 20 items passed, 159 s
    PASS  constrained  19 of 19 items passed, 202 s
    PASS  clocks       19 of 19 items passed, 202 s
    PASS  sdc          23 of 23 items passed, 202 s
    PASS  exceptions   3 of 3 items passed, 204 s
    PASS  power        6 of 6 items passed, 204 s
    PASS  routing      6 of 6 items passed, 236 s
    PASS  ir           2 of 2 items passed, 250 s
    PASS  mutants      2 of 2 items passed, 291 s
    PASS  lvs          11 of 11 items passed, 396 s
    PASS  drc          3 of 3 items passed, 728 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ferrite_mvt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Verdict: SIGNOFF PASS, 29 checks passed and five not applicable (frozen, rebuilt, levels, faults,
and record, which this run wrote). ``signoff/pending`` is empty. From an empty ``build/``, ``make
signoff`` took about 20 minutes: the flow and views about 3, the sign-off about 13 (DRC with the
density rules 12 of them), and the own checks the rest.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 017
     - This run
   * - Setup, worst (func, ss)
     - 0.686 ns
     - 2.359 ns
   * - Hold, worst (ff)
     - 0.134 ns
     - 0.141 ns
   * - Worst SRAM input slew at ss, tt, ff (``make sram-slew``)
     - 0.971, 0.587, 0.407 ns
     - 0.311, 0.190, 0.135 ns
   * - Core insertion at ss (``make clock-report``)
     - 2.926 to 3.161 ns
     - 2.958 to 3.197 ns
   * - Acq insertion at ss
     - 2.361 to 2.462 ns
     - 2.112 to 2.188 ns
   * - Shift port checks over 50 ps at ss (``make handoff-timing``)
     - 224 of 232, worst 77 ps
     - 2 of 232, worst 154 ps
   * - Power, workload
     - 91.5 mW
     - 90.7 mW
   * - Static drop, VDD and VSS
     - 0.26% and 0.26%
     - 0.25% and 0.26% (4.53 and 4.64 mV)
   * - Mutants caught, all and control
     - 28 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Line and branch coverage
     - 99.3%, 98.4%
     - 99.3%, 98.4%

The worst setup path at ss runs from ``time_sync`` into the timestamp counter.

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
    TIMING CHECK shift ss_100C_1v60 FAIL: 2 port checks differ by more than 50 ps or are missing
    TIMING CHECK shift tt_025C_1v80 FAIL: 2 port checks differ by more than 50 ps or are missing
    TIMING CHECK shift ff_n40C_1v95 PASS: 0 port checks differ by more than 50 ps or are missing
    TIMING CHECK func ss_100C_1v60 fault FAIL: 1 port checks differ by more than 50 ps or are missing
    PINS CHECK PASS: 171 ports of ferrite_mvt, 0 faults
    PINS CHECK FAIL: 171 ports of ferrite_mvt, 2 faults
    GRID CHECK PASS: 0 faults
    GRID CHECK FAIL: 4 faults
    power sources: signoff/power_sources.toml matches the grid, 372 feed points: VDD 186, VSS 186; met4 144 (north and south), met5 228 (west and east)
    power sources: signoff/power_sources.toml is stale against the grid, 4 lines differ; make power-sources writes it again
    SCAN FLUSH PASS

Each own check's failing case failed as it must (the 0.010 ns skew limit of ``clock-report-fails``,
the 0.050 ns limit of ``sram-slew-fails``, and the planted faults of the hand-off checks). The
target ``make signoff`` therefore exits with an error, from ``handoff-timing`` alone.

Release run
-----------

``signoff run signoff/ferrite_mvt.toml --release`` on commit b5bf8ae (this run's record committed,
then tagged ``v1.0``), on the same build, in a folder of its own, took 13 minutes. The views changed
after it (run 019), and the tag moved to the release commit of run 019.

::

    PASS  drc          3 of 3 items passed, 786 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ferrite_mvt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Open
----

``make handoff-timing`` fails on two shift checks, the input hold of ``apb_paddr[10]`` and
``apb_paddr[11]``: the view asks 154 ps more hold than the block gives at ss, and 76 ps more at tt.
The path runs from the port through decode logic into ``u_apb.pslverr``. Timed by the layout tool
that writes the views, the block gives the view's figure exactly; OpenSTA gives 0.141 ns where the
layout tool gives 0.029 ns for the rise of one ``o21ai_0`` on that path (``_57814_``, B1 to Y), with
the same table value (0.1485 ns), load and input slew. Its delay calculation reports the
difference as inputs that switch together (-0.1181 ns), since two inputs of the gate switch on the same
transition of the port, and OpenSTA times inputs one by one. The view is pessimistic on these two ports and agrees within 50 ps
everywhere else. A view written by OpenROAD from the same layout (DEF) and SPEF was off by up to
0.86 ns, so the layout tool's views stay.

Not run here: the views in a real top, and the top's LVS with ``ferrite_mvt_pg.v``.
