021: Repairs aimed at what sign-off reads
=========================================

On the release 1.0 build the route stage read -0.369 ns of setup at ss, where sign-off read
+2.359 ns on the same layout, and cell area grew from 644,519 um2 after placement repair to
677,919 um2 after routing. We read the worst paths of the flow and of sign-off on one endpoint,
then took the difference apart in one timing session, one factor at a time. Every build here ran
at THREADS=4; rebuilt that way, the release flow gave DEFs byte-identical to the released ones.

Cause
-----

The constraints hook in ``tools/`` set the router's aim at sign-off at its defaults. These expect
a sign-off that counts crosstalk, and since the design has clock gates they also put a factor of
1.15 on late data. Our sign-off is plain OpenSTA on one OpenRCX extraction per corner, without
crosstalk. The aim slowed every data arc by 20 to 50% and left the clock paths alone, so the flow
read setup 1.8 ns below sign-off on average over the 4,000 worst endpoints, and up to 3.2 ns. Each
repair after placement chased that reading: the tree stage repaired from -0.650 to +0.036 ns, the
repair on global routes started again from -0.263 ns, and 1,175 hold cells were left at the end.

The endpoint ``u_lane[0].u_fit.buf_first[0]$_DFFE_PP_/D`` (from ``buf_mask[4]``, core_clk, ss)
on the released layout, flow as run against sign-off:

.. code-block:: text

   flow    1  0.0063  0.1721  1.1077   4.2790 v u_lane[0].u_fit.buf_mask[4]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_1)
   flow    2  0.0224  0.1721  0.3417   4.6210 ^ _37312_/Y (sky130_fd_sc_hd__inv_2)
   flow                               14.5137   data arrival time
   flow                               -0.1678   slack (VIOLATED)

   signoff 1  0.0058  0.1670  0.8889   4.1077 v u_lane[0].u_fit.buf_mask[4]$_DFFE_PP_/Q (sky130_fd_sc_hd__sedfxtp_1)
   signoff 2  0.0215  0.1651  0.2164   4.3243 ^ _37312_/Y (sky130_fd_sc_hd__inv_2)
   signoff                            11.6883   data arrival time
   signoff                             2.7067   slack (MET)

The same endpoint in one session of the flow, each row changing one factor of the row above:

.. list-table::
   :header-rows: 1

   * - Reading
     - Data arrival (ns)
     - Required (ns)
     - Slack (ns)
     - Step (ns)
   * - Flow as run: aim, gate inputs switching together, router's extraction
     - 14.514
     - 14.346
     - -0.168
     -
   * - Inputs of a gate timed one by one
     - 14.544
     - 14.346
     - -0.198
     - -0.030
   * - Aim off
     - 11.847
     - 14.346
     - 2.499
     - +2.697
   * - Sign-off's SPEF in place of the router's
     - 11.689
     - 14.395
     - 2.706
     - +0.207
   * - Sign-off, its own session
     - 11.688
     - 14.395
     - 2.707
     - +0.001

The other candidates gave nothing. With the aim off and sign-off's SPEF read, the flow's session
matched sign-off within 5 ps at all 4,000 endpoints, although it loads both corners, reads the
typical-only SRAM views at ss, and takes the derates, tree latencies, port delays and driving cells
from the same SDC. The wire estimates of ``setRC.tcl`` act only before routing. The 0.207 ns of
the fourth row is the router's extraction, which finds 517.7 pF of wire at ss where OpenRCX finds
478.7 pF with the same rules file (on the flow's DEF as on sign-off's, so fill plays no part). It
reads setup 0.11 ns below sign-off on average, which errs on the safe side.

Fix
---

- The constraints hook ends the aim and times the inputs of a gate one by one, as the views hook
  already did. With the aim off, placement repair put a buffer between ``u_apb_rst`` and its
  bypass mux, and the first run stopped at the tree stage, which now finds the mux through
  buffers.
- The setup repair of the route stage on extracted wires keeps 0.2 ns in hand
  (``routed_setup_margin``). The repairs on estimates keep 0.3 ns, and so does the ECO stage in
  shift, where the extracted wires read up to 0.30 ns above sign-off. Hold repairs keep 0.05 ns.
  The margins come from the differences below, flow minus sign-off at the 4,000 worst endpoints
  of sign-off, on the new layout unless noted.

.. list-table::
   :header-rows: 1

   * - Flow reading
     - Median (ns)
     - 99th percentile (ns)
     - Largest (ns)
   * - Setup, placement repair (ideal clocks)
     - +0.109
     - +0.908
     - +2.900
   * - Setup, tree stage (placement estimates)
     - +0.091
     - +0.417
     - +0.472
   * - Setup, global routes
     - -0.096
     - +0.126
     - +0.370
   * - Setup, extracted
     - -0.167
     - +0.041
     - +0.107
   * - Setup, extracted, released layout
     - -0.112
     - +0.051
     - +0.150
   * - Setup, extracted, shift
     - -0.160
     - +0.185
     - +0.258
   * - Hold at ff, extracted, func and shift
     - +0.005
     - +0.036
     - +0.047

- With a faster core tree the acq tree ended 0.55 ns after it in shift, and the ECO, which only
  delayed the other trees to meet the core tree, left sign-off's spread of test_clk over all
  registers (``clock_skew_ns``) at 0.675 ns. The ECO now balances every branch, the core one
  included, against the latest tree, which gives 0.297 ns (0.462 ns in release 1.0).

Results
-------

Flow figures at ss (setup) and at ss and ff (hold). The route stage times func, the ECO stage
shift. Area is the flow's cell area, taps included.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
     - Area before (um2)
     - Area after (um2)
   * - Global placement
     - -0.001
     - 1.077
     - not timed
     - not timed
     - 632,258
     - 621,576
   * - Placement repair
     - 0.271
     - 1.722
     - not timed
     - not timed
     - 644,519
     - 629,724
   * - Clock and reset trees
     - 0.036
     - 1.864
     - 0.313 / 0.074
     - 0.329 / 0.070
     - 670,134
     - 648,204
   * - Global route
     - -0.263
     - 1.662
     - 0.308 / 0.033
     - 0.343 / 0.056
     - 670,134
     - 648,204
   * - Detailed route
     - -0.263
     - 1.715
     - 0.316 / 0.077
     - 0.348 / 0.100
     - 677,919
     - 648,805
   * - Route stage setup repair
     - -0.369
     - not needed
     - 0.316 / 0.077
     - not needed
     - 677,919
     - 648,805
   * - ECO (shift)
     - 8.816
     - 17.882
     - 0.627 / 0.122
     - 0.516 / 0.122
     - 680,448
     - 649,453

Sign-off, before from the release run, after from ``--only timing,power``. Hold figures are the
worst of hold and removal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup, func, ss (ns)
     - 2.359
     - 1.907
   * - Hold, func, ss (ns)
     - 0.518
     - 0.333
   * - Hold, func, ff (ns)
     - 0.141
     - 0.095
   * - Setup, shift, ss (ns)
     - 13.890
     - 18.125
   * - Hold, shift, ss (ns)
     - 0.639
     - 0.534
   * - Hold, shift, ff (ns)
     - 0.141
     - 0.121
   * - Spread of test_clk at ss, shift (ns)
     - 0.462
     - 0.297
   * - Cell area, no fill or taps (um2)
     - 631,095
     - 600,101
   * - Placed cells
     - 49,843
     - 44,660
   * - Wire capacitance at ss (pF)
     - 478.7
     - 454.9
   * - power_mw
     - 90.724
     - 90.141

The 30,994 um2 saved (4.9%) are mostly rebuilt and upsized logic (31,167 um2 of rebuilt cones
become 7,991 um2, while the rest of the logic grows by 8,867 um2), hold cells (1,175 cells of
6,128 um2 become 169 of 691 um2) and repair buffers (24,237 to 17,838 um2). Power falls by
0.58 mW, in switching (12.21 to 11.69 mW) and the clock network (16.91 to 16.51 mW). The
flip-flops and SRAMs, which take most of it, are unchanged. The core tree is shorter: the
project's clock report gives core_clk insertion 2.748 to 3.011 ns (3.197 ns before) and skew
0.262 ns (0.239 ns before), both within their limits. Global route ends with no edge over its
real capacity, as before, but with 1,129 edges over the reduced capacity of the layer adjustments
(486 before). Detailed route leaves no marker, and sign-off's routing check passes.

Not checked
-----------

On the final layout the sign-off groups timing and power passed, and a second partial run passed
gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, antenna and
ir, and the early run on the placed DEF passed. Of the project's own checks, the clock report,
the floorplan check, the SRAM input slews and the scan flush of the final netlist pass. DRC, LVS, the bench, coverage, mutants and the record
check were not run, and the hand-off views were not rebuilt. The record check will see the new
figures, and the mean test_clk arrival in shift, which no limit holds, rose from 3.626 to
3.744 ns with the delay cell on the core branch.
