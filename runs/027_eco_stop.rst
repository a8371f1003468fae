027: Release 1.4, ECO 2 in metal, acquisition stop interrupt
==========================================================

This run is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 72c175f, with
``build/`` empty and THREADS=8. It rebuilds release 1.3 from its scripts, makes ECO 2
(``eco/stop_irq.metal``) on the finished 1.3 database with ``flow/12_eco_stop.tcl``, signs the
result off with ``signoff/ferrite_mvt_eco2.toml`` and runs every own check on it. Its figures are
in ``runs/signoff.csv`` under ``ferrite_mvt_eco2``. The trial layouts before it were built from
the working tree, in build folders of their own.

Start
-----

We first rebuilt release 1.3 on a clean checkout of its release commit 7f6b3f3, with ``build/``
empty. Its ``build/flow/11_finish.def`` has sha256 ``422e23e1...280de``, the figure that the
rebuild of commit 94f1c85 gave, and ``eco/start.sha256`` holds it. The rebuild of the ECO's own
checkout gave the same DEF. The two GDS files, compared layer by layer with
``scripts/gds_compare.py`` (an XOR of every layer), differ on no layer::

    poly           66/20     2233419    2233419         399072.3        0.000
    met1           68/20     5495396    5495396        1059009.6        0.000
    met5           72/20        5047       5047         573651.6        0.000
    layers that differ: none

A rebuild shows only that the flow repeats, not that it reproduces what was handed off. The
stage refuses any other start DEF, and ``make eco2-start-fails`` shows it refusing a copy one
comment line longer.

Sign-off
--------

::

    PASS  frozen       8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    12 of 12 items passed
    PASS  slack        48 of 48 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        10 of 10 items passed
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ferrite_mvt_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

The other checks (lock, design, size, structure, bench with its twelve runs, rtl, gatesim,
coverage, mutants, clocks, constrained, exceptions, sdc, grid, parasitics, corners, placement,
antenna, macros, power, ir, lvs, routing) passed as well. The run took 37 minutes, and its ECO DEF
is byte-identical to that of the last trial (sha256 58210bdb...). The release run,
``signoff run signoff/ferrite_mvt_eco2.toml --release`` on commit 5d5168e (tagged ``v1.4``), gave
SIGNOFF PASS with 31 checks passed and the record check within bars on all 20 figures.

The fix
-------

The fix takes 26 spares and makes 69 connections (``eco/stop_irq.metal``); ``make
spare-report`` with the fix lists them and finds no other spare changed. No cell was added,
removed, moved or resized, and 52 nets were routed again (the sign-off's frozen figures).

.. list-table::
   :header-rows: 1

   * - Kind
     - Used (group)
   * - ``dfr``
     - 5 (44, 37, 24, 23, 11)
   * - ``nand2``
     - 6 (12, 12, 23, 23, 24, 24)
   * - ``inv``
     - 5 (0, 12, 12, 23, 24)
   * - ``nor2``
     - 3 (12, 23, 23)
   * - ``buf``
     - 4 (11, 12, 23, 24)
   * - ``aoi21``, ``oai21``, ``mux2``
     - 1 each (0, 12, 23)

The stage routes only the 51 changed nets, in a session from the DEF in which every other net is
held as special wiring, and splices their wires back (``scripts/eco_splice.py``), which refuses any
cell change. Antennas are cured by a change of layer alone: the router put metal bridges (jumpers)
into five nets that global routing found over the ratio, and no net is left over it. Metal fill
within 3 um of a new wire or via is removed: 124 shapes on met3 and 451 on met4. The masks that
differ from 1.3, by the same GDS comparison:

::

    mcon           67/44     7618853    7618874         104440.9        3.199
    met1           68/20     5495396    5495307        1059009.6      116.065
    via            68/44     1555221    1555249          18380.6        7.020
    met2           69/20     3346083    3346376         522758.8      155.801
    via2           69/44      159278     159473           6286.2       10.120
    met3           70/20      417764     418682         277636.1     1156.662
    via3           70/44      124212     124519           4968.5       13.800
    met4           71/20      108600     109142         334925.2     1531.429

and the metal fill of met3 and met4 (GDS datatype 28). Local interconnect, ``via4``, met5 and
every base layer are the same.

Trials
------

Each trial was built from the working tree on the rebuilt 1.3 database.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Trial
     - Change
     - Result
   * - 1
     - 18 spares as first drawn, the OR into ``irq`` at the register's buffer, nets over the new
       pins released and routed again
     - ``crossings`` failed (the block's entry took the new crossing), ``frozen`` counted the
       ``mcon`` vias under ``li1``, 62 nets routed again; the register's buffer also drives a scan
       input, so the OR broke chain 0 (spare report)
   * - 2
     - No net released, the OR at the port buffer, the router's own antenna cure off (it had put a
       load gate in place of two fillers)
     - 29 checks passed; ``electrical`` failed on three loads: ``u_tables.req_wdata[3]`` 149.9 fF
       (limit 102.5), ``_27854_`` 83.1 fF (64.1), ``_27244_`` 55.5 fF (50.4)
   * - 3 to 5
     - Buffers on the write data and the new registers, the multiplexer and the OR moved, decode
       nets taken elsewhere (flow timing only)
     - Each mended one load and overloaded another, and tapping ``_03858_``, ``_03873_`` or
       ``_27854_`` slowed the ``irq`` register's path to 2.42 to 2.62 ns
   * - 6
     - Write strobes rebuilt from ``_03872_``, which has 3 ns to spare; each weak select taken once
       by the nearest spare buffer or inverter
     - No load or slew miss, flow setup 2.696 ns as in 1.3; this layout is the one signed off

New paths
---------

``make eco2-paths`` times every path into, out of and through the 26 cells on the sign-off's
extraction (func mode). The worst of each kind:

.. list-table::
   :header-rows: 1

   * - Check
     - ss_100C_1v60
     - ff_n40C_1v95
     - 1.3's worst
   * - Setup
     - 3.157 ns (``spare_0_aoi21_0`` to ``irq``)
     - 5.835 ns
     - 2.735 ns
   * - Hold
     - 0.804 ns
     - 0.204 ns (``spare_11_dfr_0`` to the next scan input)
     - 0.144 ns
   * - Removal
     - 1.329 ns
     - 0.471 ns (``spare_44_dfr_0``)
     - 0.116 ns
   * - Recovery
     - 8.863 ns
     - 11.065 ns
     -

The read path into ``cack_rdata[3]`` keeps 0.671 ns of hold at ff, so no inverter pair was needed
there (review row K5). The second synchronizer stage has 9.908 ns of setup slack at ss (11.472 ns
at ff), which is the time left to the first stage to resolve.

Against 1.3
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3 (run 026)
     - 1.4 (this run)
   * - Setup, worst
     - 2.735 ns
     - 2.735 ns
   * - Hold, worst (removal)
     - 0.116 ns
     - 0.116 ns
   * - Core insertion at ss
     - 2.941 to 3.336 ns
     - 2.946 to 3.345 ns
   * - Core skew at ss
     - 0.395 ns
     - 0.399 ns
   * - Power
     - 51.772 mW
     - 51.780 mW
   * - Cells
     - 37,924 and 1,036 spares
     - the same cells, 26 spares in use

No clock net changed. The core tree's arrivals moved by up to 9 ps because the new wires pass
beside some of its wires and add coupling; the acquisition and link trees read as in 1.3, and APB skew moved by 1 ps.

Own checks
----------

Every own check passed on the ECO layout, and each failing case failed: clock report (skew,
insertion, gate leaves, free leaves), SRAM slew (0.355 ns at ss), floorplan and scan targets, scan
flush of all eight chains (1575/1574/1574/1574/1846/1846/209/37, as in 1.3), four-state reset
check, assertion bench (twelve runs), hand-off checks, the release equivalence against 1.3 and its
failing case, and the start refusal. The spare report passes every line but the distance lines:
over the spares left, the worst is 282.2 um (``buf``, from ``u_tables.cack_rdata[3]``), against
215.8 um in 1.3, which ``tb/pending`` lists.

Not checked
-----------

- Mutant 108 of this draw survives and cannot be caught (``tb/pending``); 28 and 99 (98 before)
  survive as in 1.3.
- No MTBF figure is computed for the new synchronizer.
- The bench cannot see a stop that begins on the clearing edge, nor a synchronizer one or two
  stages longer (``tb/README.rst`` of the patch).
