029: Release 2.1 groundwork, a 100 MHz study of the compact layout
==================================================================

Release 2.1 is the compact derivative with ``core_clk`` at 10 ns. This run measures what that
needs before closure begins: (a) release 2.0's routed layout (run 028, finished DEF
``6e9c0601...54e7``) timed with the 2.1 constraints, and (b) a trial built from synthesis with
the 2.1 constraints and repair margin (``make GRADE=2.1``, build folder ``build/speed``, THREADS=8,
at commit c6353f8). The trial was clean at global route, so it went on to detailed routing and a
full sign-off of ``ferrite_mvt_speed``. It is a trial, not a release: the bench is not locked
for 2.1 yet.

Every slack below is at ss_100C_1v60 with the 5% derates and the setup uncertainty of the
constraints, hold and removal at ff_n40C_1v95, unless a row says otherwise. The class tables come
from ``scripts/speed_study.tcl``. On the routed layouts (``make speed-study-routed``) it reads the
sign-off's own extraction in the sign-off's timer, and its worst setup equals the sign-off's
(0.483 ns and 1.144 ns). On the trial's global routes (``make speed-study-global``) it reads the
router's estimates, which is the flow's view and not the sign-off's. "Near" counts end points
with less than 0.3 ns.

Constraints of the two grades
-----------------------------

The constraints of both grades were read by the timer on the 2.0 layout and written out
(``write_sdc``). Grade 2.0 gives the same file as the constraints before the period settings, in
both modes. Grade 2.1 differs in the ``core_clk`` period (12.5 to 10.0 ns), its setup uncertainty
(0.375 to 0.300 ns), the eight chain-end delays of chains 0 to 3 (3.75 to 3.00 ns) and seven
``set_max_delay`` bounds (12.5 to 10.0 ns): the record FIFO entries, the APB request words and the
fit configuration to ``core_clk``, the core reset synchronizers, the stop interrupt synchronizer,
the output FIFO's write pointer into ``link_clk`` and the ``core_clk`` synchronizers.
``shift.sdc`` reads the same in both grades. Release 2.0 rebuilt from synthesis with the new
constraints and settings (``make finish BUILD=build/rebuild20``) gave the same netlist and the
same finished DEF, sha256 ``6e9c06011bbec5a2619af0628f5719d562813fbadbbb242f28c2db99efb254e7``.

Release 2.0 from the period settings
------------------------------------

``make signoff`` on a clean checkout of commit c27617f with ``build/`` empty (THREADS=8) built
release 2.0 from the new constraints and settings, gave the same finished DEF (sha256
``6e9c0601...54e7``) and ended::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ferrite_mvt_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed and each failing case failed, with the same figures as run 028 (core
insertion 2.988 to 3.293 ns, SRAM slew 0.349 ns, 58 spare groups, 147.9 um), and make exited 0.

Setup by class
--------------

Worst slack in ns, ``func`` mode, with the count of near end points where it is not zero. Every
class has none within 0.3 ns in (a) and (b); the 12.5 ns column times the same 2.0 layout with the
2.0 constraints for reference.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 14 14 10

   * - Class
     - 2.0 at 12.5 ns
     - (a) 2.0 at 10 ns
     - (b) trial, global routes
     - (b) trial, routed
     - End points
   * - Lane multiply-accumulate
     - 3.099
     - 0.674
     - 1.158
     - 1.265
     - 2,844
   * - Lane divider
     - 3.266
     - 0.841
     - 1.208
     - 1.403
     - 552
   * - Lane normalizer
     - 3.359
     - 0.934
     - 1.294
     - 1.449
     - 726
   * - Other lane paths
     - 2.908
     - 0.483
     - 1.046
     - 1.144
     - 3,819
   * - Combiner
     - 3.072
     - 0.647
     - 1.258
     - 1.398
     - 2,378
   * - Framer
     - 3.585
     - 1.160
     - 1.415
     - 1.586
     - 267
   * - Other core register paths
     - 3.060
     - 0.635
     - 1.630
     - 1.398
     - 1,716
   * - SRAM reads (half period from the falling edge)
     - 3.833
     - 2.658
     - 2.454
     - 2.388
     - 224
   * - SRAM writes
     - 6.340
     - 3.915
     - 3.362
     - 4.304
     - 299
   * - Crossing bounds
     - 3.007
     - 1.114
     - 1.579
     - 1.812
     - 444
   * - ``irq`` and ``status*`` (4.70 ns from the mean arrival)
     - 4.267
     - 1.842
     - 1.331
     - 1.496
     - 9
   * - Clock-gating checks
     - 3.089
     - 0.671
     - 1.340
     - 1.555
     - 2,212
   * - Core root gate ``u_clk_rst.u_core_gate``
     - 3.306
     - 0.881
     - 1.429
     - 1.539
     - 1
   * - Recovery (with the ``rst_n`` bounds)
     - 4.799
     - 4.799
     - 5.301
     - 5.282
     - 832
   * - Other domains and ports
     - 2.697
     - 2.623
     - 1.704
     - 1.683
     - 7,844

The worst recovery in (a) is ``rst_n`` into the ``acq_clk`` reset synchronizers, whose bound does
not change; the core reset tree's worst recovery is 6.01 ns there (``u_clk_rst.u_core_rst`` to
``u_lane[2].u_fit.result_valid``). Hold and removal at ff, in ns with near counts:

.. list-table::
   :header-rows: 1

   * - Check
     - (a) 2.0 at 10 ns
     - (b) trial, global routes
     - (b) trial, routed
   * - Hold, ``func``
     - 0.145 (10,525 near)
     - 0.120 (9,842)
     - 0.150 (10,818)
   * - Removal, ``func``
     - 0.120 (124)
     - 0.169 (174)
     - 0.134 (218)
   * - Hold, ``shift``
     - 0.145
     - -0.579 (repaired in the ECO stage)
     - 0.150
   * - Removal, ``shift``
     - 0.662
     - 0.230
     - 0.299

Shift-mode setup keeps 15.3 ns (a) and 16.4 ns (b), and shift hold at ss is 0.54 and 0.44 ns.
Shift hold on the trial's global routes misses as 2.0's did at the same stage, at the APB request
words into the core (``u_apb.creq_wdata[14]`` to ``u_tables.req_wdata[14]``, no logic between),
and the ECO stage repairs it in ``shift`` as in every release.

Worst paths of the routed trial
-------------------------------

Place on the floorplan is that of the start and end cells, at their centres in um from the die's
south-west corner; an SRAM pin is placed at its macro's centre.

.. list-table::
   :header-rows: 1
   :widths: 22 50 8 20

   * - Class
     - Start and end
     - Stages
     - Place
   * - Multiply-accumulate
     - ``u_lane[1].u_fit.slope_q[7]`` to ``u_mac_dd.product_sum_q[10]``
     - 11
     - corridor (1098, 586) to (1050, 502)
   * - Divider
     - ``u_lane[2].u_fit.u_divider.remainder_q[16]`` to ``remainder_q[29]``
     - 22
     - south gap (1621, 238) to (1618, 184)
   * - Normalizer
     - ``u_lane[2].u_fit.u_cross.total[31]`` to ``u_uv_scale.shift_q[0]``
     - 23
     - south gap (1535, 137) to (1541, 189)
   * - Other lane paths
     - ``u_lane[0].u_fit.buf_mask[0]`` to ``buf_first[10]``
     - 25
     - corridor (1469, 790) to (1424, 801)
   * - Combiner
     - ``u_comb.head`` to ``u_comb.u_divide_y.remainder[22]``
     - 26
     - corridor (1990, 627) to (1903, 483)
   * - Framer
     - ``u_framer.add_cut[0]`` to ``u_framer.event_count[95]``
     - 22
     - corridor (1296, 554) to (1234, 494)
   * - Other core registers
     - ``u_rec_fifo.rptr_bin[0]`` to ``u_dispatch.entry[141]``
     - 15
     - corridor (1853, 815) to north gap (1516, 1239)
   * - SRAM reads
     - ``u_comb.u_walk.u_macro/dout0[26]`` to ``u_comb.dout_q[122]``
     - 3
     - walk table macro in the south row (2430, 210) to corridor (1300, 456)
   * - SRAM writes
     - ``u_tables.req_wdata[19]`` to ``u_lane[0].u_table.u_macro/din0[19]``
     - 8
     - corridor (1351, 450) to lane 0's table macro (352, 1118)
   * - Crossing bounds
     - ``u_apb.cfg_fit_lead[0]`` to ``u_lane[2].u_fit.t0[16]``
     - 20
     - corridor (1426, 681) to (1569, 711)
   * - ``irq`` and ``status*``
     - ``u_tables.link_in_reset`` to ``status[2]``
     - 2
     - corridor (1747, 502) to the south pins
   * - Clock gates
     - ``u_comb.u_divide_x.aligned[3]`` to ``u_comb.u_divide_x.u_remainder_gate.u_cell_2/GATE``
     - 17
     - corridor (1779, 480) to (1845, 466)
   * - Core root gate
     - ``u_comb.head`` to ``u_clk_rst.u_core_gate.u_cell/GATE``
     - 23
     - corridor (1990, 627) to south gap (1592, 20)
   * - Recovery
     - ``u_clk_rst.u_core_rst.sync_q`` to ``u_comb.head/RESET_B``
     - 4
     - corridor (1385, 600) to (1990, 627)
   * - Hold
     - ``g_chan[12].u_rec.offset[11]`` to ``offset[10]/SCD`` (scan neighbour)
     - 0
     - north gap (1912, 1089)

On 2.0's layout at 10 ns the worst path of all is ``u_lane[2].u_fit.u_cross.total[22]`` in the
south gap to ``u_lane[2].u_fit.t0[8]`` in the corridor (29 stages, 0.483 ns), lane 2's
cross product wired up through the south gap, and the core root gate's worst enable path starts at
``u_comb.head`` in the corridor and runs 19 stages to the gate in the south gap (0.881 ns).

The trial
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 (run 028)
     - Trial 1, margin 0.5 ns
     - Trial 2, margin 0.55 ns
   * - Synthesized cells
     - 38,038
     - 39,286
     - 39,286
   * - Cell area after repair, flow (taps included)
     - 604,657 um2
     - 596,929 um2
     - 604,158 um2
   * - Utilization, placed and finished
     - 67.0%, 68.8%
     - 66.8%, 68.6%
     - 66.8%, 68.8%
   * - Global route after repair, edges short of tracks
     - 0
     - 0
     - 0
   * - Edges over the adjusted capacity (all with free tracks)
     - 1,846 (2,274 tracks)
     - 1,409 (1,793 tracks)
     - 1,394 (1,735 tracks)
   * - Sign-off setup, hold
     - 2.702 ns at 12.5 ns, 0.120 ns
     - 0.980 ns, 0.134 ns
     - 1.144 ns, 0.134 ns
   * - Core insertion and skew
     - 2.988 to 3.293 ns, 0.305 ns
     - 2.988 to 3.371 ns, 0.383 ns
     - 2.788 to 3.137 ns, 0.350 ns
   * - Acquisition insertion and skew
     - 2.356 to 2.660 ns, 0.304 ns
     - 2.329 to 2.587 ns, 0.258 ns
     - 2.576 to 2.834 ns, 0.258 ns
   * - Spare groups, area, distance
     - 58, 7,619.8 um2, 147.9 um
     - 62, 8,145.3 um2, 121.2 um
     - 62, 8,145.3 um2, 121.2 um

The first trial took the margin of 0.5 ns from run 021. Its finished layout, timed end point by
end point (``scripts/timing_gap.py``, end points with less than 2 ns at sign-off, crossing bounds
aside), read as follows against the sign-off:

::

    timing                 ends  optimistic by at most  pessimistic by at most     mean  worst end point
    placement              1188                +0.523 ns                -0.133 ns  +0.134  u_lane[0].u_fit.phase[1]$_DFFE_PP0P_/D
    flow_extraction        1188                +0.014 ns                -0.359 ns  -0.178  u_comb.g_table[0].u_din_gate.u_cell_10/GATE
    signoff_wires          1188                +0.003 ns                -0.287 ns  -0.002  u_comb.g_table[3].u_din_gate.u_cell_3/GATE

The placement estimates read 0.52 ns better than sign-off, more than the 0.5 ns margin, so the
margin became 0.55 ns (commit c6353f8) and the trial was built again; that second trial is (b)
everywhere above, and read 0.32 ns on its placement estimates. The route stage's own extraction
never read more than 0.014 ns above the sign-off, so its margin of 0.2 ns stands. The larger
margin made the repair on global routes resize 2,548 cells for one end point short of the margin
(trial 1: none), which is most of the 7,200 um2 between the trials.

The global route of the second trial left no edge short of tracks. The tightest area is at the
corridor's south edge over the south gap, (1435, 400) to (1463, 428) um, at 107% of what detailed
routing can fill (2.0: 112% at (1366, 759)). A global route of the placed design without the
layer adjustments (``make GRADE=2.1 congestion``) has no overflow, with 26% of met1 and met2 in
use; its congestion map shows the hottest cells along the corridor's south edge, where the south
row's data pins enter, and in the south gap, as in 2.0.

The spare report on the finished trial meets the distance (121.2 um for ``dfr``, limit 150 um),
but the spare stage added 13 groups to the 49 lattice points where 2.0 added 9, four of them along
the corridor's south edge above the shorter gain and walk macros, so the groups (62, limit 60) and
their area (8,145.3 um2, limit 7,884) fail:

::

    groups       FAIL  62 groups (limits 45 to 60)
    area         FAIL  8145.3 um2 of spare cells (limit 7884)
    distance     PASS  dfr     121.2 um (limit 150) from load_slew4936 at (607.0, 896.2) to spare_33_dfr_0, 0 cells beyond

Full sign-off of the trial
--------------------------

``make GRADE=2.1 signoff`` on the second trial (views under ``build/speed/views``, every own check):

::

    PASS  slack        48 of 48 items passed, 104 s
    PASS  clocks       19 of 19 items passed, 202 s
    PASS  power        6 of 6 items passed, 372 s
    PASS  gatesim      24 of 24 items passed, 420 s
    PASS  ir           2 of 2 items passed, 443 s
    PASS  mutants      2 of 2 items passed, 473 s
    PASS  lvs          11 of 11 items passed, 624 s
    PASS  drc          3 of 3 items passed, 959 s
    PASS  goals        5 of 5 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ferrite_mvt_speed: run once with --record, and commit it
    SIGNOFF FAIL ferrite_mvt_speed (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every other check passed (lock, design, size, structure, grid, bench, antenna, placement,
crossings, parasitics, electrical, macros, corners, equiv, coverage, rtl, constrained, sdc,
exceptions, routing). The record check failed because no 2.1 figures were recorded yet.
``make GRADE=2.1 signoff SIGNOFF_ARGS=--record`` on the clean checkout of commit c27617f then
built the same trial from synthesis (finished DEF sha256
``2b92e85e2206a30b961b07c7a229b94a5750b2b55ad0ac24736d4177e6fc5654`` in both) and ended::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ferrite_mvt_speed: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures, equal to the first run's, stand in ``runs/signoff.csv`` under ``ferrite_mvt_speed``.
As a trial's, they are the figures that 2.1's closure is compared with. Figures:
power 53.61 mW at 100 MHz, static drop 0.155% (2.79 mV) on VDD, 45.33 cycles a fit, wake at most
4 and ready at most 7 cycles, cell area 577,585 um2 (sign-off, no fill or taps), clock slew 147.2
ps at tt (limit 150). In both runs every own check passed and each failing case failed, except
the spare report (groups and area above), so make exited 2. The views name release 2.1 and match the block's port timing at
every corner and mode within 50 ps.

Power of 2.0's layout at 10 ns (a)
----------------------------------

``signoff run signoff/ferrite_mvt_speed.toml --only power -D build=build/flow`` on the 10 ns
workload, an estimate for 2.0's layout: 54.15 mW (internal 16.17, switching 9.88, leakage 0.11,
of which the SRAMs 28.92 and the clock 16.90), against 52.26 mW at 80 MHz. The workload's bursts
are counted in core cycles, so its event rate rises with the clock, and the core logic's share
rises by about a quarter; the SRAMs are a flat 4 mW each.

Bench at both periods
---------------------

The bench takes ``+core_period_ns`` (commit 1c3a00d). At 12.5 ns all twelve runs print the same
lines as before. At 10 ns every run passes on the RTL and on 2.0's synthesized and final netlists
(``--only gatesim -D build=build/flow``, 24 of 24), with 45.33 cycles a fit, wake 3 and 4 and
ready 4, 7, 5 and 7, as at 12.5 ns. ``make phase-probe`` finds 10 phases for the 10 withdrawn stop
requests of ``test=stop_irq`` at 10.03 ns, and one phase (9.84 ns) at 10.0 ns, where it fails as
its failing case must. ``test=crossing`` at 10.03 ns passed at seeds 1 to 4 with a wake of 3
cycles, against 4 at 10.0 ns, so it stays at the constraints' period (review W8).

Verdict by class
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Class
     - What 100 MHz needs
   * - Lane multiply-accumulate, divider, normalizer, other lane paths
     - Nothing: 0.48 ns or more on 2.0's own layout at 10 ns, 1.14 ns or more on the trial.
   * - Combiner, framer, other core register paths
     - Nothing: 0.63 ns or more (a), 1.40 ns or more (b).
   * - SRAM reads and writes
     - Nothing: the half-period reads keep 2.39 ns or more, the writes 3.36 ns or more.
   * - Crossing bounds
     - Nothing: 1.11 ns (a), 1.81 ns (b) against the 10 ns bounds.
   * - ``irq`` and ``status*``
     - Nothing: 1.50 ns or more within the 4.70 ns budget, launch registers within 124 ps of the
       mean arrival (limit 300 ps), no tree change.
   * - Clock-gating checks and the core root gate
     - Nothing: 0.67 ns (a) and 1.54 ns (b); the root gate 0.88 and 1.54 ns, so none of the ranked
       means (placement beside the gate, a clone, RTL) is needed.
   * - Recovery and removal; hold at ff
     - Nothing: recovery 4.80 ns or more, removal 0.120 ns or more, hold 0.145 ns or more.
   * - Core and acquisition trees
     - Nothing: within 3.5 and 3.0 ns and 0.6 ns of skew on both trials.
   * - Spare cells
     - Placement: the lattice is derived again from the 2.1 placement, since the spare stage's
       added groups break the count and area limits while the distance holds.

No path needs RTL. Closure of 2.1 thus starts from the trial as built, with the spare lattice as
its one open target.

Not checked
-----------

- Every SRAM figure is an estimate (typical view at every corner, a flat 4 mW each).
- The class tables on global routes use the router's estimates and are the flow's view.
- The first trial got no full sign-off; only its timing (slack, clocks, electrical) was run.
- The views of the trial were checked against the block (``make handoff-checks``), but not
  against 2.0's views; that comparison belongs to the release.
