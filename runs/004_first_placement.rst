004: First placement of the full RTL
====================================

This run takes the full RTL through synthesis, floorplan, taps, grid, scan swap, global
placement, scan stitch and placement repair, all from ``make place``, in about a minute on 8
threads. Synthesis gives 38,124 cells, of which 10,038 flip-flops, 2 clock gates, 4 clock muxes
and 7 SRAM macros.

Floorplan
---------

The core is sized for 48% of cells, taps and macros. Taps fill 1.6% of every row (one 0.46 um
tap in each 28 um), so with 0.490 mm2 of cells and 1.804 mm2 of macros the core is
(0.490 + 0.984 x 1.804) / (0.48 - 0.016) = 4.89 mm2, which at 2:1 is 3125.7 x 1564.0 um. The die
adds 10.12 um at the sides and 10.88 um at top and bottom.

- The lower row (crystal map halves, gain, walk) sits flush on the south core edge, data edge
  north. The upper row (model tables) sits under a 201 um acquisition band, its top edge 0.8 um
  above a multiple of 6.9 um, data edge south. The corridor between the rows is 530 um.
- Address edges face each other in pairs across 60.26 um channels (131 sites). The third model
  table faces the 680 um gap that holds the record FIFO.
- The central window of the south edge between the crystal map and gain tables is 679 um wide
  and holds all 113 south pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Setup at ss, plain OpenSTA, ideal clocks
     - WNS 2.30 ns, TNS 0
   * - Setup as the aimed repair reports it
     - WNS 0.41 ns, TNS 0
   * - Slew, load and fanout limits
     - no violation
   * - Global-route estimate on met1 to met4
     - 0 overflow, 24% of the tracks used (met2 33%)
   * - Utilization after repair
     - 51.1%
   * - Scan chains
     - 4 x 1547 or 1548 on core_clk, 2 x 1811 on acq_clk, 190 on apb_clk, 35 on link_clk
   * - ``make check-floorplan``
     - all passed; the case with a turned macro fails
   * - ``make early``
     - SIGNOFF PARTIAL, 5 of 5 groups passed
   * - ``make equiv``
     - equivalent

The logic gathers in a cross over the corridor and both central gaps, at the 0.55 placement
density, and the channels stay empty. The global route shows no overflow, so we keep the density.

The worst setup paths all lie in the fit lanes: the search for the first valid slot
(``u_lane[1].u_fit.buf_mask[6]`` to ``u_lane[1].u_fit.buf_first[*]``) has 2.40 ns of slack with
about 40 cells in line, then the accumulators ``u_mac_df.total`` (2.61 ns) and ``t0`` (2.65 ns).
On acq_clk the worst is ``time_sync`` into ``u_time.timestamp`` (2.78 ns).

Not checked here: the clock trees and hold, the fast corner, routing, the power grid's drop, and
the shift mode beyond what the early check reads. The tie cells of the lower row's port-1 pins
face the south core edge and were placed up to 408 um away in the corridor; their wires have to
run round the macros through the 10.88 um margin.
