024: Sign-off of release 1.1
============================

This run is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit cd275ff, with
``build/`` empty and THREADS=8. The RTL gates 262 register banks and the seven SRAM clocks
(specification, "Register-bank clock gating"); the layout builds its leaf level as run 023 tells.
Later commits change documents and the pending list only.

A whole sign-off of the working tree one RTL change earlier (the layout of run 023) had failed
two checks, which the sign-off's RTL reader could not read:

::

    ERROR mutants      Yosys cannot read the RTL: ERROR: Design elaboration failed
    ERROR rtl          rtl/fit_lane.sv:392:5: error: simple if-else pattern expected in modeling
                       an asynchronous load on a flip-flop
                       read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The check-only reset flags of the read-data assertions lacked an else branch, and the record FIFO's
entries, an unpacked array written on eight gated clocks, read as one memory with eight write
clocks. Commit 723d145 gives the flags a plain if-else and declares the entries as a packed array.
The other 27 checks of that run passed, power at 49.8 mW; the record check failed as expected
against the 1.0 figures.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        16 of 16 items passed, 61 s
    PASS  slack        48 of 48 items passed, 86 s
    PASS  coverage     3 of 3 items passed, 100 s
    PASS  rtl          6 of 6 items passed, 127 s
    PASS  clocks       19 of 19 items passed, 149 s
    PASS  power        6 of 6 items passed, 274 s
    PASS  gatesim      20 of 20 items passed, 288 s
    PASS  mutants      2 of 2 items passed, 296 s
    PASS  ir           2 of 2 items passed, 335 s
    PASS  lvs          11 of 11 items passed, 504 s
    PASS  drc          3 of 3 items passed, 928 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS ferrite_mvt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other 15 checks (size, structure, crossings, antenna, parasitics, electrical, corners, equiv,
placement, grid, constrained, sdc, exceptions, macros, routing) passed as well.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 019)
     - Release 1.1 (this run)
   * - ``power_mw`` (goal at most 72)
     - 90.724
     - 51.329
   * - Setup, func, ss (ns)
     - 2.359
     - 2.259
   * - Hold, ff (ns)
     - 0.141
     - 0.118
   * - Static drop VDD / VSS
     - 0.25% / 0.26%
     - 0.147% / 0.152% (2.65 / 2.74 mV)
   * - Cell area, no fill or taps (um2)
     - 631,095
     - 559,574
   * - Cells after synthesis
     - 37,870
     - 37,741
   * - Die (um)
     - 3145.02 x 1583.04
     - 3145.02 x 1583.04
   * - Coverage, lines / branches
     - 99.3% / 98.4%
     - 99.3% (1,044 of 1,051) / 98.2% (437 of 445)
   * - Mutants, all / control
     - 29 of 30 / 18 of 20
     - 29 of 30 / 19 of 20

Clock gating checks
-------------------

The sign-off's slack check times every gate's enable with the other end points. Its tables
(``timing/MODE/CORNER/sta.tsv``) hold 2,409 gating setup and 2,399 gating hold checks a mode and
corner; the worst of them:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Gating setup (ns)
     - Gating hold (ns)
   * - func, ss
     - 2.605 (``u_clk_rst.u_core_gate``)
     - 1.345
   * - func, ff
     - 7.592
     - 0.403
   * - shift, ss
     - 20.441
     - 1.345
   * - shift, ff
     - 25.860
     - 0.403

Own checks
----------

Every own check of ``make signoff`` passed, and each failing case failed:

* ``make clock-report``: 2,398 bank gates, at most 12 sinks within 55.3 um each; acq_clk 2.372 to
  2.599 ns (skew 0.227), core_clk 3.048 to 3.353 ns (skew 0.305), link_clk 1.932 to 2.003 ns,
  apb_clk 1.625 to 1.769 ns; gated against free mean arrival +0.035 (acq), +0.044 (core), -0.009
  (link) and +0.064 ns (apb). The failing cases read skew 0.305 against 10 ps, and 679 gates over
  a limit of 4 sinks.
* ``make sram-slew``: worst SRAM input 0.315 ns at ss, 0.194 at tt, 0.140 at ff (limit 0.5).
* ``make check-floorplan``: 48.1% of the 3125 x 1561 um core, macros and pins as planned.
* ``make xcheck``: XCHECK PASS.
* ``make assert-bench``: all ten runs pass with the RTL assertions on; with every SRAM gate held
  open the SRAM clock assertion fails at 35 ns.
* ``make handoff-checks``: views within 20.6 ps of the block at every port, mode and corner; pins
  of 171 ports; 372 feed points on the grid.
* ``make scan-flush``: all eight chains shift walking zeros and ones, 10,039 flip-flops.

``make equiv-release`` (run after, on the same build) proved the synthesized netlist equal to the
1.0 RTL register by register, with each gate as the load enable of its bank and each SRAM macro
given its gate's input clock; the failing case, two gates' enables swapped, was not equivalent.

Mutants
-------

Two mutants survive, and both stand in ``tb/pending``:

* 28: ``test_en`` stuck at 1 at the SCE pin of the cmap0 SRAM gate. The macro then sees every
  edge, as in 1.0, which no port shows. ``make assert-bench`` catches it.
* 98: ``hold`` stuck at 0 for lane 2's interpolation registers, which a core hold freezes ahead of
  the core reset that always follows.

Power
-----

Per cell group, from ``scripts/power_table.py`` on this run's sign-off folder (run 020 has the
1.0 table, run 022 the same split on an earlier 1.1 layout):

====================================================  =======  =============  ==============  ============  ==========
Group                                                 Cells    Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
====================================================  =======  =============  ==============  ============  ==========
SRAM macros, Liberty power                            7        0.712          0.010           0.1077        0.829
SRAM allowance, 4.0 mW each                                                                                 28.000
Clock tree leaf buffers (drive flip-flop clock pins)  260      1.360          0.871           0.0000        2.231
Bank clock gates and their copies                     2,391    5.295          0.199           0.0000        5.495
SRAM clock gates                                      7        0.011          0.001           0.0000        0.011
Upper clock tree (buffers, inverters, clock muxes)    255      1.757          5.953           0.0000        7.710
Delay buffers of the free core branch                 7        0.048          0.030           0.0000        0.078
Root clock gates                                      2        0.011          0.005           0.0000        0.016
Flip-flops sedfxtp (load enable)                      288      0.775          0.036           0.0000        0.811
Flip-flops sdfxtp                                     8,978    1.336          0.223           0.0001        1.559
Flip-flops sdfrtp                                     707      2.033          0.015           0.0000        2.048
Flip-flops, other kinds                               66       0.223          0.004           0.0000        0.226
Clock buffers and inverters on data and reset nets    866      0.008          0.048           0.0000        0.056
All other logic                                       31,585   0.678          1.580           0.0001        2.259
Fill, tap and antenna cells                           350,346  0.000          0.000           0.0000        0.000
Total                                                 395,765  14.246         8.975           0.1079        51.329
====================================================  =======  =============  ==============  ============  ==========

Flip-flops and their share of the leaf cells, per block:

======================  =====  =============  ==============  ===============  ==========  ====================  ================
Block                   Flops  Internal (mW)  Switching (mW)  Leaf share (mW)  Total (mW)  Flops in gated banks  Their total (mW)
======================  =====  =============  ==============  ===============  ==========  ====================  ================
lanes                   3969   1.978          0.258           2.098            4.334       3537                  2.446
channel records         1792   0.616          0.001           2.237            2.854       1664                  1.910
record FIFO             1588   0.154          0.001           1.720            1.875       1552                  1.616
combiner                1252   0.153          0.008           0.416            0.577       1200                  0.342
output FIFO             408    0.044          0.000           0.135            0.180       384                   0.100
dispatcher and builder  459    0.289          0.004           0.391            0.683       396                   0.182
other                   571    1.132          0.007           0.729            1.867       90                    0.032
Total                   10039  4.366          0.278           7.726            12.370      8823                  6.629
======================  =====  =============  ==============  ===============  ==========  ====================  ================

Against 1.0, the flip-flops and their leaves fell from 46.8 to 12.4 mW and the SRAMs' Liberty
power from 9.2 to 0.8 mW. The bank gates take 5.5 mW of their own, and the upper tree grew from
4.1 to 7.7 mW, since it now drives 2,658 leaf cells against 1,068 leaf buffers.

Not checked here: the SRAM figures rest on the typical view and a flat 4 mW a macro, so power,
drop and SRAM timing are estimates; activity comes from a run without cell delays.

Release run
-----------

``signoff run signoff/ferrite_mvt.toml --release`` on commit 8b2e383, on the build of this run
(later commits changed documents, the pending list and the folder of one failing case only):

::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ferrite_mvt: 30 passed; not applicable: frozen, rebuilt, levels, faults

Commit 8b2e383 is tagged ``v1.1``. ``.ci/run`` on a clean clone of it, with an empty HOME, passed
in 11 min 21 s.

