028: Release 2.0, the compact derivative
========================================

This run is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 4b60fec, with
``build/`` empty and THREADS=8. It builds release 2.0 from the RTL of release 1.4 (ECO 2 folded
in) in the derivative's outline, signs it off with ``signoff/ferrite_mvt_compact.toml`` and runs
every own check on it. Its figures are in ``runs/signoff.csv`` under ``ferrite_mvt_compact``. The
trial layouts before it were built from the working tree, in build folders of their own.

Sign-off
--------

::

    PASS  electrical   19 of 19 items passed, 135 s
    PASS  slack        48 of 48 items passed, 139 s
    PASS  clocks       19 of 19 items passed, 244 s
    PASS  ir           2 of 2 items passed, 552 s
    PASS  lvs          11 of 11 items passed, 691 s
    PASS  drc          3 of 3 items passed, 986 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ferrite_mvt_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other checks (lock, design, size, structure, bench with its twelve runs, crossings, equiv,
rtl, gatesim, coverage, mutants, constrained, exceptions, sdc, grid, parasitics, corners,
placement, antenna, macros, power, routing) passed as well. The run took 26 minutes. Its
finished DEF has sha256 ``6e9c0601...54e7``, the same as that of the last trial layout, built
from the working tree at 8 threads, so the flow repeats at a pinned thread count. A rebuild from
synthesis after commit 26dc239 (settings comments) gave the same DEF again.

The release run, ``signoff run signoff/ferrite_mvt_compact.toml --release`` on commit bae32ac
(tagged ``v2.0``) in the same checkout, after a rebuild that gave the same DEF, ended::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ferrite_mvt_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed, each failing case failed, and make exited 0:

::

    clock: core_clk  6287 sinks, insertion 2.988 to 3.293 ns (limit 3.5), skew 0.305 ns (limit 0.600): pass
    clock: acq_clk   3682 sinks, insertion 2.356 to 2.660 ns (limit 3.0), skew 0.304 ns (limit 0.600): pass
    sram: func ss_100C_1v60 worst input slew 0.349 ns at u_lane[1].u_table.u_macro/din0[19], limit 0.500 ns, pass
    floorplan check: all passed
    groups       PASS  58 groups (limits 45 to 60)
    distance     PASS  buf     147.9 um (limit 150) from rebuffer1757 at (1474.8, 991.4) to spare_44_buf_0, 0 cells beyond
    SCAN FLUSH PASS
    XCHECK PASS
    mutant proof: mutant lane PASS, buf_primed -> buf_full by k-induction (2 s)
    view release: 15 views name ferrite_mvt release 2.0, the compact derivative

Against release 1.4
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (run 027)
     - Release 2.0 (this run)
   * - Die, core (um)
     - 3145.02 x 1583.04, 3124.78 x 1561.28
     - 2679.96 x 1338.24, 2659.72 x 1316.48
   * - Die, core area (mm2)
     - 4.979, 4.879
     - 3.586, 3.501 (28.0% and 28.2% smaller)
   * - Utilization, finished (macros, cells, taps over the core)
     - 48.6%
     - 68.8%
   * - Width over height, die
     - 1.987
     - 2.003
   * - Global-route overflow
     - 0
     - 0 (placed design, run below)
   * - Signal wire length (um)
     - 2,544,160
     - 2,526,451
   * - Setup, func, ss (ns)
     - 2.735
     - 2.702 (``time_sync`` into ``u_time.timestamp[10]``)
   * - Hold, ff (ns)
     - 0.144
     - 0.145 (lane 2's ``buf_event`` into ``work_event``)
   * - Removal, ff (ns)
     - 0.116 (link reset tree)
     - 0.120 (acquisition reset tree into ``g_chan[5]``)
   * - Core insertion, skew at ss (ns)
     - 2.946 to 3.345, 0.399
     - 2.988 to 3.293, 0.305
   * - Acquisition insertion, skew (ns)
     - 2.381 to 2.639, 0.258
     - 2.356 to 2.660, 0.304
   * - Link, APB skew (ns)
     - 0.092, 0.129
     - 0.101, 0.145
   * - ``power_mw``
     - 51.78
     - 52.26
   * - Static drop, worst rail
     - 0.148% (2.67 mV)
     - 0.146% (2.62 mV)
   * - Cell area, no fill or taps (um2)
     - 574,968
     - 578,084
   * - Spare groups, cells; worst distance to a spare of each kind
     - 74, 1,036; 215.8 um in 1.3, 282.2 um after ECO 2
     - 58, 812; 147.9 um (``buf``), target 150 um met

Setup lost 33 ps: its worst path is now ``time_sync``, whose pin is in the south gap while the
timestamp counter sits in the north gap, about 1 mm apart, against 1.4's worst path on a hit port.
Power rose by 0.48 mW with the same workload and activity window, most of it in the clock tree
(15.84 mW of clock power). Wire length fell by 0.7% only: the macro buses still cross the corridor,
and the record FIFO and the combiner sit as far from their tables as in 1.4. The drop moved by
less than 0.01 percentage points, since the met5 straps keep their ends on the west and east edges
and the block draws about the same current.

Outline and pins
----------------

The floorplan stage printed::

    floorplan: core 2659.72 x 1316.48 um
    floorplan: die 2679.96 x 1338.24 um, 3.586 mm2
    floorplan: corridor 482.26 um, north gap 550.16 um, south gap 213.44 um

We judged the pin plan at global route before any clock tree (``make congestion`` and
``make picture`` on the placed design, and the hit ports' paths on placement wires with ideal
clocks). Both trials kept the die and the corridor's and gaps' widths; the band took its 40 um from
the corridor.

.. list-table::
   :header-rows: 1

   * - Trial
     - Overflow
     - Use of met1 / met2 / met3 / met4
     - Global-route wire (um)
     - Worst hit port setup (ns)
     - Spare groups
   * - Hit ports in the north gap
     - 0
     - 26.0% / 26.8% / 11.1% / 4.7%
     - 3,154,735
     - 3.75 (``hit0_chan[1]`` into ``cap_valid``)
     - 55 (before the end points)
   * - Hit ports spread over a 40 um band above the north row (corridor 440.86 um)
     - 0
     - 27.3% / 27.3% / 9.4% / 3.3%
     - 3,145,599
     - 3.05 (``hit0_chan[0]``, two repeaters along the band)
     - stage stopped: no allowed place near the pin at (809.8, 1327.4); 65 with the margins
       cut to 2 and 4 um, over the limit of 60

Neither overflowed, and the wire lengths agree within 0.3%. The band cost the hit paths 0.70 ns,
the corridor 41 um and the spare groups their margins, and it only moves the route to ``hit0``
from the top into the block, so the hit ports stay in the gap. The top now routes the bank's
outputs along the north edge to the gap (integration notes, "Release 2.0").

Core clock tree
---------------

The trial tree on the first placement read 3.411 to 3.705 ns on placement wires, where 1.4's tree
read 3.241 to 3.563 ns against 2.941 to 3.336 ns once routed. Routed and extracted, the first 2.0
layout gave::

    clock: core_clk  6283 sinks, insertion 3.157 to 3.503 ns (limit 3.5), skew 0.346 ns (limit 0.600): fail

Its latest sink, ``u_comb.u_multiply.gain_bits[2]``, sat behind the same eight stages as 1.4's
latest sink, each a little slower. The first two told most::

    0.418  13.229 ^ u_clk_rst.u_core_gate.u_cell/GCLK (sdlclkp_4), load 0.037 pF
    0.419  13.648 ^ clkbuf_0__00449_/X (clkbuf_16), load 0.148 pF
    ...
    0.349  15.487 ^ clkbuf_leaf_31__00449_/Y (clkinv_16), 31 leaves, 0.259 pF

The tree builder had put the root buffer at (1484.0, 106.1) um, about 200 um from the root gate at
the ``core_clk`` pin, so the gate drove that wire in 0.42 ns where the free gate, with a few um to
drive, takes 0.30 ns. The leaf level's drivers carry up to 31 leaves (1.4: 20), since the logic is
packed about 45% more densely. Three changes were measured on the same placement, each routed:

.. list-table::
   :header-rows: 1

   * - Tree
     - Core insertion (ns)
     - Skew (ns)
   * - As built (first layout)
     - 3.157 to 3.503
     - 0.346
   * - Upper clusters of 24 leaves in place of 32
     - 3.274 to 3.561
     - 0.287
   * - Clock cells of drive 16 only
     - 3.200 to 3.531
     - 0.331
   * - Root buffer beside the root gate (``flow/8_cts.tcl``, kept)
     - 3.068 to 3.426
     - 0.358

Smaller clusters added drivers at the level above, and cells of drive 16 alone loaded the upper
levels more, so both lost. The root buffer beside its gate took 77 ps off every gated sink. The
specification took 3.068 to 3.426 ns as the plan figure. The final layout, with three more spare
groups at the corridor's ends (below), gave 2.988 to 3.293 ns, the tree builder's leaves falling
a little differently, which moves the latest arrival by about 0.1 ns between such layouts as it did
in run 026.

Spares
------

The first 2.0 placement put 55 groups, 46 from the new lattice and 9 where a cell missed its reach.
The review of the specification's text (row V3) showed that the lattice rows ended 200 um from the
west edge and 160 um from the east edge, where 1.4's miss had been, so a row that ends more than
half a pitch from an edge now takes one more point there. The final layout has 58 groups, 49 from
the lattice and 9 added, and every logic cell outside the channels lies within 147.9 um of a spare
of each kind. 48 repair buffers sit in the channels, up to 279.0 um from a spare, and are listed
apart, as the specification allows. The distance target, open since release 1.3, is met here.

Runs
----

.. list-table::
   :header-rows: 1

   * - Layout
     - What changed
     - Result
   * - Trial A, first placement
     - the 2.0 outline, pins and lattice
     - no overflow; core insertion 3.157 to 3.503 ns routed (3 ps over); sign-off with 28 checks
       passed, ``ir`` failed on feed points written before the grid changed, ``record`` with no
       2.0 figures yet
   * - Trial B, band
     - hit ports over a 40 um band
     - no overflow, hit paths 0.70 ns worse, spare stage stopped
   * - Trials C, D, E
     - three clock tree changes on trial A's placement
     - root buffer beside the gate kept (3.068 to 3.426 ns)
   * - Trial F, lattice end points
     - three lattice points at the corridor's ends, utilization window 66.5% to 70%
     - sign-off with 29 checks passed and ``record`` failed with no 2.0 figures; every own check
       passed
   * - This run, clean checkout of 4b60fec
     - the same sources as trial F
     - SIGNOFF PASS, every own check passed

Not checked
-----------

Every SRAM figure rests on the SRAMs' typical view, read at every corner with a 10% derate, and
power and drop count each SRAM at a flat 4 mW, so those figures are estimates. Insertion is read
without derates, as in every release. The hit ports' timing at the top, with the route that the top
adds to the gap, is the top's to check against its 3.5 ns budget. No scan patterns exist beyond the
flush.
