025: ECO 1, channel mask on the 1.1 layout
==========================================

This run is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit 86a633e, with
``build/`` empty and THREADS=8. It rebuilds release 1.1, applies ECO 1 (``CHANNEL_MASK``,
specification "ECO 1: channel mask") and signs off the ECO's layout with
``signoff/ferrite_mvt_eco1.toml`` and the own checks. Its figures are in ``runs/signoff.csv`` under
``ferrite_mvt_eco1``.

The start database is the finished 1.1 layout that ``make`` rebuilds from the 1.1 scripts. Its DEF
(``build/flow/11_finish.def``, sha256 1f2d8580...) is byte-identical to the one that ``make
build/flow/11_finish.odb`` builds in a checkout of the tag ``v1.1``, which we compared on this
machine.

What the ECO did
----------------

The cones of the changed registers came from the patched synthesis (``scripts/eco_cones.py``,
16 passes of 65,536 random vectors over both netlists and the finished 1.1 netlist): 48 new
registers, 21 changed data pins (``prdata[15:0]``, ``pslverr``, four ``cap_valid``), and 118 cells
in their cones after reusing every 1.1 net of equal function. Stage 12 swept 72 gates of the old
cones, moved 41 of the new registers next to a free leaf with room (none needed a leaf copy), and
routed 425 nets; stage 13 routed 44 more.

::

    12_eco_mask: 166 cells built (48 registers), 21 register inputs changed, 72 cells swept
    12_eco_mask: 41 registers moved to a free leaf with room, 0 leaf cells copied
    12_eco_mask: 16 registers of apb_clk ahead of scan_out[6], after u_apb.u_sync_acq_status.sync_q\[1\]$_DFF_PP1_
    12_eco_mask: 32 registers of acq_clk ahead of scan_out[4], after u_clk_rst.u_acq_rst.sync_q$_DFF_PN0_
    12_eco_mask: 425 nets to route, 47247 nets held as special wires
    12_eco_mask: 135 new cells moved clear of held wires, 0 held nets released over pins
    13_eco_finish: round 1, 0 slew and load misses on the routed wires

.. list-table::
   :header-rows: 1

   * - Cells the ECO added
     - Count
   * - Cone cells
     - 118
   * - Registers (16 ``CHANNEL_MASK``, 32 synchronizer stages)
     - 48
   * - Buffers of the slew and load repair, stage 12 and stage 13
     - 39 and 20
   * - Hold cells, scan shift
     - 2
   * - Antenna diodes and the buffers of the antenna repair
     - 11 and 9
   * - All, as the stages list them
     - 247

The sign-off's frozen check counts 236 cells added (the diodes aside), 72 removed, none resized,
none moved, and 520 nets rerouted, against goals of at most 325 and 600. A comparison of the two
DEFs finds 227 new nets and 220 1.1 nets rerouted, each of which gained or lost a pin; no other
1.1 net moved. The picture ``doc/layout_eco1.png`` (``make eco-picture``) marks every added cell:
the register, decode and read path beside the APB block at the south, the synchronizers at the
acquisition leaves nearest to it, and the mask selects and gates at the four hit ports.

Sign-off
--------

::

    PASS  frozen       7 of 7 items passed
            note: placement: frozen.except allows 72 changes
            note: clock_tree: frozen.except allows 48 changes
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 28 (all) ... survivor 98 (control), as in release 1.1
    PASS  drc          3 of 3 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS ferrite_mvt_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 024)
     - Release 1.2 (this run)
   * - ``power_mw``
     - 51.329
     - 51.590
   * - Setup, func, ss (ns)
     - 2.259
     - 1.418 on the mask crossing's 5 ns bound; 2.241 on the worst register path
   * - Hold, ff (ns)
     - 0.118
     - 0.117
   * - Static drop
     - 0.147% / 0.152%
     - 0.154% (2.77 mV)
   * - Cells after synthesis
     - 37,741
     - 37,924
   * - Cell area, no fill or taps (um2)
     - 559,574
     - 561,930
   * - Coverage, lines / branches
     - 99.3% / 98.2%
     - 99.3% / 98.2%
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
   * - Clock, core / acq / apb (ns, ss)
     - 3.048 to 3.353 / 2.372 to 2.599 / 1.625 to 1.769
     - 3.066 to 3.421 / 2.377 to 2.627 / 1.660 to 1.816

The worst setup path is the new crossing from ``u_apb.cfg_chan_mask[1]`` to its first synchronizer
stage, 3.58 ns against the 5 ns bound of ``constraints/func_eco1.sdc``. Every own check passed, and
each failing case failed: the clock report (the 48 new registers on free leaves, its failing case
with the record FIFO's entries named), SRAM slew (0.315 ns at ss), the floorplan and scan targets
(49.5% of the core; chain 4 has 1,843 flip-flops and chain 6 207, each with its new registers last),
the scan flush, the four-state reset check, the bench with assertions over all eleven runs, the
hand-off checks on the ECO's views, and ``make equiv-eco`` with its failing case.

Timing views
------------

The views of 1.2 were compared with those of 1.1 at every port, mode and corner (``make
view-differences``). The hit ports' channel inputs lose up to 2.16 ns of setup to the mask select,
the APB inputs up to 3.75 ns to the decode and read path, and ``scan_out[4]`` and ``scan_out[6]``
end on the ECO's registers; every other port check moved by at most 0.15 ns. ``doc/integration.rst``,
"Release 1.2", has the table. The LEF has the same size, pins, shapes, antenna figures and
obstructions as 1.1's, in another order.

What failed on the way
----------------------

The ECO took three whole sign-offs and several partial ones of the working tree before this run.

* The first whole sign-off failed eight checks. 106 nets were left partly routed, because the
  stage called the incremental global route's end without its start, so the touched nets had no
  guides. Power and drop stopped on names: the new registers were created with unescaped bus
  brackets, unlike the 1.1 ones, and the extraction's net names did not match. New cells read 40
  input ports straight from their port nets, since the cone's reuse of 1.1 nets took a net of the
  same name first and that was the port's (``port_buffers``). The repair had run without wire
  estimates for the new nets, which left 9 pins over the slew limit. In scan shift the mask
  crossing missed hold by 0.137 ns at ff, because shift times it as a path on ``test_clk`` and the
  ECO had repaired func alone. The antenna repair's legalization moved one 1.1 cell by 0.46 um, and
  the router rerouted about 545 1.1 nets next to the ones it routed, for 1,050 nets rerouted in all.
* The second whole sign-off, after the stage was split into func repair and route (stage 12) and
  shift hold and fill (stage 13), failed on the slew of two nets whose cells the route had moved
  clear of held wires after their repair, on 33 ports still read unbuffered, and on the nets goal
  (611). Its worst hold was the mask crossing in shift, 0.017 ns.
* The touched nets are now routed in a session of their own with every other net held as special
  wires, and spliced back: 19 1.1 nets were rerouted where a new cell could not be moved clear of
  them, and then none once clock nets were never released. The routed new nets are checked again
  for slew and load. The repairs hold every net that reaches no new cell, since the router's hold
  repair otherwise pads 1.1 paths that meet hold narrowly (138 hold cells in one round).
* Leaf copies for the new registers, hung on the nearest parent, slowed the acquisition leaves
  below that parent by up to 0.26 ns and took hold from 1.1 paths (0.038 ns at ff on a record FIFO
  entry). Hung on leaves up to 120 um away instead, the new registers' clock pins saw 224 ps of
  slew at tt against the 150 ps limit. The stage now moves each new register next to the nearest
  leaf with room whose loads are all registers, and makes no copy.
* A run of the own checks with ``RTL_FILES`` set to the patched copy rebuilt 1.1 from the patched
  RTL through a sub-make. The 1.1 synthesis now reads the design's RTL alone, and the rebuilt 1.1
  DEF is again byte-identical to the tag's.

Release run
-----------

``signoff run signoff/ferrite_mvt_eco1.toml --release`` on commit 6a2b2de, on the build of this run,
gave SIGNOFF PASS with 31 checks passed and the record check within bars on all 20 figures. A first
release run on commit 297b4d8 passed as well, but CI then stopped on ``make equiv-eco-synth``: the
equivalence script removes ``scan_out`` from a netlist's port list, and in the synthesized netlist,
where it is the last port, that left a trailing comma (``candidate-unparsable``). Commit 6a2b2de
mends the script, and CI (``.ci/run`` on a clean clone, empty HOME) passed on it in 9 minutes.
Commit 6a2b2de is tagged ``v1.2``.

Not checked
-----------

The bench cannot see a synchronizer one stage longer than planned, nor synchronizers in the
acquisition domain reset (``tb/README.rst``). The crossing's 5 ns bound is timed; the metastability
of its first stage is not. The core tree's 0.068 ns later arrival was measured but its cause was not
traced.
