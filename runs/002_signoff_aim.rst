002: Repairs aimed at sign-off timing
=====================================

The router can time its repairs with the factors that it expects sign-off to add (a hook in
``tools/``). We ran global placement and placement repair twice on one synthesized netlist, with
and without the hook, and timed both placements in plain OpenSTA with the same wire estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Without
     - With
   * - WNS after repair, plain OpenSTA (ns)
     - 1.97
     - 2.39
   * - WNS as the flow reports it (ns)
     - 1.97
     - 0.42
   * - Cell area (um2)
     - 694,858
     - 700,855

The aimed placement is 0.42 ns faster for 0.9% more area, so we keep the hook. Its own reports
read about 1.9 ns below plain OpenSTA; the run table quotes plain OpenSTA.

With the hook, ``buffer_ports`` without options leaves out ports whose outside the constraints
give. Sign-off wants a buffer at each port that switches, so the repair stage now names
``-inputs -outputs``, which buffers 101 inputs and 61 outputs.

Hold and the clock tree were not part of this comparison.
