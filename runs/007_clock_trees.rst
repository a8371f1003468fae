007: Clock and reset trees
==========================

The tree stage starts from the repaired placement. Each clock mux is moved to its own clock port
before the trees are built, so that every tree starts at its edge of the die: ``acq_clk`` at the
north centre, ``core_clk`` with both core gates in the south window, ``link_clk`` at the east and
``apb_clk`` in the lower window. The muxes and gates carry ``set_dont_touch`` from then on, so that
repair keeps the always-enabled gate the same cell as the root gate. The tree builder's skew is
bounded at 0.4 ns through a hook in ``tools/``, and both corners are loaded from this stage on.

Trees
-----

We tried the leaf clustering at placement, judging by the tree builder's own latency figures for
``core_clk``, which are placement estimates at ss.

.. list-table::
   :header-rows: 1

   * - Leaf clusters (sinks, um)
     - Buffers
     - core_clk latency (ns)
     - Skew (ps)
   * - builder's default
     - clkbuf_4, 8, 16
     - 3.34 to 3.43
     - 89
   * - 32, 100
     - clkbuf_4, 8, 16
     - 3.25 to 3.47
     - 219
   * - 16, 60
     - clkbuf_8, 16
     - 3.42 to 3.57
     - 151
   * - 24, 120
     - clkbuf_8, 16
     - 3.09 to 3.24
     - 155
   * - 24, 150
     - clkbuf_8, 16
     - 3.37 to 3.53
     - 163

The spread between neighbouring settings is as large as any trend, and a non-default rule on
half or all of the levels changed nothing in the estimate, so we kept 16 sinks within 60 um with
clkbuf_8 and clkbuf_16. The tree is 10 to 14 levels deep from the core gates: the farthest core
registers sit about 2.9 mm from the south window, and every branch is balanced to them.

After routing, the extracted figures are well inside the limits on insertion:

.. list-table::
   :header-rows: 1

   * - Domain
     - Sinks
     - Insertion at ss (ns)
     - Skew (ns)
   * - acq_clk
     - 3,622
     - 1.71 to 1.80
     - 0.087
   * - core_clk (route stage)
     - 6,198
     - 2.54 to 3.20
     - 0.655
   * - link_clk
     - 35
     - 1.36 to 1.38
     - 0.012
   * - apb_clk
     - 191
     - 1.38 to 1.43
     - 0.049

The core skew failed ``make clock-report``. The latest sinks were all behind the always-enabled
gate (``u_rec_fifo.u_sync_wptr``, ``u_clk_rst.settle_count``), the earliest in the gated branch. The
tree builder had put a chain of nine clkbuf_8 ahead of the always-enabled gate to match the gated
branch as estimated. Routed, the long gated trunks came out faster than estimated while the chain
kept its cell delay, so the ungated branch ended 0.59 ns behind. A rebalance of the trees on the
global routes, run in the route stage, did not remove it. The ECO stage now measures the two
branches on the extracted wires and takes links out of the chain: three links of 0.198 ns, which
brought the core skew to 0.250 ns (insertion 2.54 to 2.79 ns) on the final layout.

Reset trees
-----------

Placement repair had buffered the reset nets against ideal clocks. The core reset ran from
``u_clk_rst.u_core_rst`` through 16 levels of buffers, a delay cell among them, and reached the
last flip-flop 8.7 ns after the synchronizer's clock edge. The tree stage now takes every buffer
between each synchronizer's bypass mux and the flip-flops out (91 buffers over the seven trees)
and buffers the nets again by fanout once the clock arrivals are known, ahead of timing repair.
Hold repair then puts delay cells next to the synchronizers where removal needs them, ahead of
the fanout, so that every branch gets the same delay.

.. list-table::
   :header-rows: 1

   * - Figure (func)
     - Placement repair's trees, after the tree stage
     - Rebuilt trees, after the ECO
   * - Core reset, clock edge to last flip-flop at ss (ns)
     - 8.7
     - 4.65
   * - Worst recovery slack at ss, core reset (ns)
     - 2.56
     - 7.40
   * - Worst recovery slack at ss, any reset tree (ns)
     - 2.56
     - 6.01 (``u_acq_rst``)
   * - Worst removal slack, any reset tree (ns)
     - 0.09 (``u_link_rst``)
     - 0.13 (``u_acq_rst``)

The first column is placement estimates after the tree stage, the second extracted wires after the
ECO. The shift mode, where ``rst_n`` drives every tree through the bypass, is judged by the
sign-off run.
