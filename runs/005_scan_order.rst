005: Order of the scan chains
=============================

The stitch orders each clock tree's flip-flops in a serpentine over 40 um strips and cuts the
order into that tree's chains. In run 004 the two sorts were applied the wrong way round, so the
strips were lost and each chain ran by x alone, up and down the whole height of the die at every
step. Repair then buffered the long chain nets, and the global route read twice the wire.

With the strip as the first key the chains stay local:

.. list-table::
   :header-rows: 1

   * - Figure
     - 004
     - 005
   * - Buffers inserted by repair_design
     - 4,653
     - 1,547
   * - Cell area after repair (um2)
     - 691,691
     - 660,889
   * - Utilization after repair
     - 51.1%
     - 50.7%
   * - WNS, plain OpenSTA (ns)
     - 2.30
     - 2.45
   * - Global-route usage, met1 to met4
     - 24.2%
     - 12.3%
   * - Global-route usage, met2
     - 32.6%
     - 17.3%

The floorplan check, the early sign-off check and the equivalence check pass on the new
placement as before. The chains are still uneven (1,811 flip-flops on each acq_clk chain and 35 on
the link_clk chain), since each chain stays on one clock tree and no lockup latch is used; the
shift time follows the 1,811.
