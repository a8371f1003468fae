026: Release 1.3, spare cells on a new base
==========================================

This run is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit dab4aca, with
``build/`` empty and THREADS=8. It builds the folded RTL of release 1.2 through the 1.1 flow and the
spare stage (specification, "Spare cells"), signs the layout off with ``signoff/ferrite_mvt.toml``
and runs every own check on it. Its figures are in ``runs/signoff.csv`` under ``ferrite_mvt``. The
trial layouts before it were built in build folders of their own from the working tree, and the
two earlier clean checkouts (commits 1a1f021 and 66763bc) are listed with them. The flow gave the
same DEF at 4 and 8 threads, and this run's DEF is byte-identical to that of the last trial.

Sign-off
--------

::

    PASS  slack        48 of 48 items passed
    PASS  power        6 of 6 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed, 1280 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ferrite_mvt: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other checks (lock, design, size, structure, crossings with the mask synchronizers' entry,
bench, equiv, rtl, gatesim, coverage, mutants, clocks, constrained, exceptions, sdc, grid,
parasitics, electrical, corners, placement, antenna, macros, routing, goals) passed as well. The
release run, ``signoff run signoff/ferrite_mvt.toml --release`` on commit 7f6b3f3 (tagged
``v1.3``), gave SIGNOFF PASS with 30 checks passed and the record check within bars on all 20
figures.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 025)
     - Release 1.3 (this run)
   * - Setup, func, ss (ns)
     - 1.418 on the mask crossing; 2.241 on the worst register path
     - 2.735 (``hit1_chan[1]`` into ``cap_valid``)
   * - Hold, ff (ns)
     - 0.117
     - 0.144; removal 0.116 on the link reset tree (the record's ``hold_slack_ns``)
   * - Core insertion, ss (ns)
     - 3.066 to 3.421 (0.079 below the limit)
     - 2.941 to 3.336 (0.164 below)
   * - Skew core / acq / link / apb (ns)
     - 0.354 / 0.249 / 0.071 / 0.156
     - 0.395 / 0.258 / 0.092 / 0.128
   * - Acquisition insertion (ns)
     - 2.377 to 2.627
     - 2.381 to 2.639
   * - ``power_mw``
     - 51.590
     - 51.772
   * - Static drop VDD / VSS
     - 0.154%
     - 0.143% / 0.148% (2.57 / 2.67 mV)
   * - Cell area, no fill or taps (um2)
     - 561,930
     - 574,968 (48.6% utilization with the macros)
   * - Cells after synthesis
     - 37,924
     - 37,924
   * - Coverage, lines / branches
     - 99.3% / 98.2%
     - 99.3% (1,047 of 1,054) / 98.2% (439 of 447)
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

Setup gained 0.49 ns on register paths and 1.32 ns overall, because repair now aims at 2.45 ns
and the mask crossing is placed with its logic from the start. Hold gained 27 ps from the repair's
aim of 0.12 ns. The removal check that the record counts with hold lost 1 ps against 1.2's figure.
Core insertion fell by 85 ps, with the gated tree no larger than 1.2's and the spare flip-flops on
the ungated branch. Core skew rose by 41 ps, since the spare leaves on the ungated branch are its
earliest sinks. Power rose by 0.18 mW: the 1,036 spares' leakage, 148 clock pins and 90 leaf
buffers of their own, less the switching that the new placement saved. Drop moved by less than 0.01
percentage points. Cell area rose by 13,038 um2, of which 9,722 um2 are spares and most of the
rest hold and setup repair at the new aims.

Spares
------

``make spare-report`` on this layout:

::

    groups       PASS  74 groups (limits 55 to 80)
    kinds        PASS  inv 148, nand2 148, nor2 148, aoi21 74, oai21 74, xnor2 74, mux2 74, buf 74, dfr 74, dfx 74, tie 74; 0 faults
    area         PASS  9721.8 um2 of spare cells (limit 10512)
    distance     FAIL  inv     199.9 um (limit 150) from load_slew4086 at (663.3, 695.0) to spare_20_inv_0, 2 cells beyond
    distance     FAIL  oai21   215.8 um (limit 150) from load_slew4086 at (663.3, 695.0) to spare_19_oai21_0, 1 cells beyond
    in-channels  NOTE  51 logic cells in the channels, up to 289.9 um from a spare
    clocks       PASS  flops by domain: core_clk 106 apb_clk 2 link_clk 2 acq_clk 38; 0 faults
    chains       PASS  8 chains to scan_out, 148 spare flops, 0 faults
    domains      PASS  73 of 74 groups clocked like most of their 32 nearest flops, 1 taken by a domain that wins none (group 25 on link_clk)

Every other line passed (ties, outputs, scan enable, channels, halos, fixed), and both failing
cases failed. The distance fails for every kind on one load buffer, ``load_slew4086``, which
repair put on a long net across the empty west corridor, 200 to 216 um from the nearest spare, and
for ``inv`` and ``dfr`` on a second cell. The stage dropped the lattice point beside it, since no
logic lay within reach at global placement. ``doc/layout.png`` (``make spare-picture``) marks
every group.

What failed on the way
----------------------

The spare cells took twelve layouts, the first without spares. Each row names what changed from
the one before.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 42

   * - Layout
     - Core insertion (ns)
     - Largest spare distance (um)
     - Cause and what followed
   * - No spares, the folded RTL on the 1.1 flow
     - 3.131 to 3.474
     - n/a
     - The fresh layout of 1.2's RTL keeps 26 ps below the limit, against 79 ps for the ECO's layout
       of 1.2.
   * - 72 groups, spare flip-flops on the gated core root, each group with a leaf of its own
     - 3.428 to 3.830
     - 352.5 (a port buffer)
     - 98 more leaves, spread over the die, gave the core tree a tenth level. Spare flip-flops then
       joined the nearest leaf of other registers within 100 um.
   * - The same, joining leaves
     - 3.089 to 3.565
     - not run
     - Only 48 of 144 spare flip-flops found a leaf; 69 leaves of spares alone still deepened the
       gated tree. Spare flip-flops then hung on the ungated core branch, which is 1.2 ns shorter
       and padded with delay buffers after its gate.
   * - On the ungated branch (commit fe1228a, whole sign-off)
     - 3.004 to 3.407
     - 352.5
     - SIGNOFF: 29 checks passed, the record failed against 1.1's figures (setup 1.810 ns, hold
       0.080 ns at the chain head of ``scan_in[2]`` in shift at ff, 51.97 mW). 42 port buffers
       that placement repair adds after the stage were beyond reach. Each signal pin then counted
       as a logic cell (77 groups).
   * - Pins counted
     - 3.005 to 3.412
     - 156.5 (a repeater on a port net)
     - Repair puts repeaters on the port nets along the band's top row, which the groups keep
       20 um from. The core edge margin became 13 um, half a group.
   * - Edge margin 13 um
     - 3.010 to 3.425
     - 154.3 (the same kind of repeater)
     - The lattice's top row lay 151 um below the north edge. The rows were counted from the north
       edge instead, the top one 125 um below it, and cells and pins near the edge took a reach of
       110 um.
   * - Rows from the north edge
     - 3.013 to 3.380
     - 188.0 (a repeater on a port net, between two top-row points)
     - Repair aimed at setup 0.3 ns and hold 0.05 ns; the aims became 2.45 ns and 0.12 ns, so that
       1.2's margins are kept (setup 2.487 ns and hold 0.151 ns at sign-off on the next layout).
   * - Port routes counted (points every 40 um on both L-shaped routes from each pin to its loads)
     - 3.322 to 3.675
     - 125.4
     - Every cell in reach, but 86 groups and 11,298 um2, over the targets of 80 and 10,512 um2
       set before the first layout, and core insertion over its limit. Not kept.
   * - Rows from the south edge again, new repair aims (commit 1a1f021, clean checkout)
     - 3.220 to 3.602
     - 156.3 (a repeater on a port net at the band's top row)
     - SIGNOFF PASS with 29 checks (setup 2.626 ns, hold 0.149 ns, removal 0.108 ns at ff,
       52.64 mW), but the clock report failed on core insertion.
   * - Drive-8 tree cells with over 16 loads taking drive 16 (39 cells)
     - 3.283 to 3.691
     - not run
     - The larger cells loaded the levels above them. Not kept.
   * - Rows from the north edge with the new aims (commit 66763bc, clean checkout, stopped in the
       sign-off)
     - 3.002 to 3.331
     - 180.2 (a repeater on a scan branch into a spare flip-flop)
     - Its abstract had the size, pin names and obstructions of 1.2's, but 120 of 171 pins stood
       elsewhere on their edges: the pin placer places by the netlist's connectivity, and the folded
       netlist differs from 1.1's. The floorplan now places every pin where release 1.2 has it
       (``flow/pins.tcl``, written by ``scripts/pin_positions.py`` from 1.2's abstract).
   * - Pins of release 1.2 (this run)
     - 2.941 to 3.336
     - 215.8 (a load buffer on a long net across the west corridor)
     - SIGNOFF PASS, every other own check passing. The distance target stays open.

The core tree's latest arrival moved by up to 0.3 ns between layouts whose gated trees have the
same sinks, as the tree builder's topology follows small shifts of the bank gates' copies; the
limit lies inside that spread. The trace of the latest sink of the failed clean checkout showed the
same nine levels as a passing layout, with 0.97 ns in the two stages that carry the clock from the
root gate at the south pins to the centre of the logic.

Not run here: a trial metal fix on a spare, and a scan test of the spare flip-flops beyond the
flush.

The distance target was missed in every layout but one, each time by a few repair cells placed
after the spare stage on nets that cross parts of the die where no logic lay at global placement
(port buffers, repeaters on port and scan nets, load buffers). The one layout that met it counted
points along the port nets' routes and needed 86 groups, over the target of at most 80 set before
the first layout, and missed core insertion. The target stays open with its best figure within
the group target, 154.3 um, and this layout's 215.8 um.
