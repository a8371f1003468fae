023: Clock trees with register-bank gates
=========================================

The 1.1 RTL adds 269 bank gates to the two root gates of 1.0 (specification, "Register-bank clock
gating"). Each must take the place of a leaf buffer, so that the core tree, at 3.197 ns of its
3.5 ns in 1.0, gains no level. These runs built the trees of the 1.1 netlist until the block met
the insertion, skew, clock slew and leaf limits, and the power goal. Every run used THREADS=8,
and the figures come from ``make clock-report`` and from sign-off runs limited to timing and power
(``signoff run ... --only timing,power``) on the finished layout.

Gates as sinks of the tree builder
----------------------------------

With the gates in the netlist and the 1.0 tree stage, the tree builder took each gate's clock pin
as a sink, clustered it with registers under a leaf buffer, and built a small tree with a root
buffer below the gate. A trial netlist with only the slot and record FIFO entry gates showed it:

.. code-block:: text

   111  gate driven by a clkbuf_8 leaf, driving one clock buffer
     8  gate driven by a clkinv_16, driving one clock buffer
   acq_clk latency 2692.6 - 2796.6 ps (1.0: 2.11 to 2.19 ns at the registers)

Letting the builder copy the gates gave 368 copies that drove 2 to 6 registers each, still under
a leaf buffer. The gate added a level either way.

Leaf level built by the flow
----------------------------

The tree stage now builds the leaf level itself. It splits each bank's registers into clusters,
gives each cluster a copy of the bank's gate on the bank's enable, gives the registers of free
branches ``clkbuf_8`` leaves, and has the tree builder build only from the clock muxes and the two
core root gates down to these leaf cells. Five further faults came out of the first layouts:

* The free core branch became a tree of its own, 1.48 to 1.52 ns against 2.35 to 2.80 ns on the
  gated branch. Clock buffers behind the always-enabled gate now bring its mean arrival to the
  gated branch's (7 buffers in the final layout).
* Repairs sized 354 gates down to ``sdlclkp_1``, and 345 register clock pins read up to 169.8 ps
  of slew at tt, over the 150 ps limit. Leaf cells are no longer sized after the tree.
* Clusters of 16 registers within 60 um behind ``sdlclkp_4`` still gave 96 pins over the limit
  (157.4 ps). Gate clusters now hold at most 12 registers within 54 um; free leaves keep 16.
* With the builder grouping the leaf cells 16 to a driver within 60 um, the core tree had nine
  levels and 2.52 to 2.85 ns of latency by the builder's estimate. Groups of 64 within 200 um gave
  seven levels and 2.44 to 2.70 ns. On a later netlist (the record FIFO's entries declared as a
  packed array, so that the sign-off's RTL reader maps them) the same setting reached 3.489 ns of
  core insertion: its drivers took up to 27 leaf cells and gave 0.33 ns of slew into the gates,
  which then took 0.54 ns. Groups of 32 within 120 um gave 3.048 to 3.353 ns.
* The evening-out of the routed trees that 1.0 ran on the global routes took core skew from 388
  to 312 ps by making the core root buffer a ``clkbuf_8``, and core insertion reached 3.580 ns.
  It is no longer run.

Bank registers are spread by placement, since the record FIFO's entries lie bit by bit beside
their read multiplexers. At 54 um the 269 gates need 2,025 copies (571 on the record FIFO and 560
on the channel records at 16 registers per cluster). Larger clusters needed fewer copies (560 at
150 um) but gave 430 ps of clock slew at ss, so we kept the leaf span.

Results
-------

Final layout of this record (commit b96ba9a, ``make clock-report``, ss, derates off):

.. list-table::
   :header-rows: 1

   * - Clock
     - Insertion 1.0 (ns)
     - Insertion 1.1 (ns)
     - Skew 1.1 (ns)
     - Gated against free, mean (ns)
   * - ``acq_clk``
     - 2.112 to 2.188
     - 2.219 to 2.415
     - 0.196
     - +0.057
   * - ``core_clk``
     - 2.958 to 3.197
     - 3.042 to 3.404
     - 0.363
     - +0.051
   * - ``link_clk``
     - 1.55
     - 1.696 to 1.753
     - 0.057
     - +0.029
   * - ``apb_clk``
     - 1.56 to 1.59
     - 1.536 to 1.671
     - 0.135
     - +0.041

.. code-block:: text

   clock: 2294 bank gates, at most 12 sinks within 56.3 um each (limits 16 and 60.0 um), 0 outside them: pass
   cts: 269 bank gates with 2025 copies, 266 leaf buffers
   cts: 7 buffers after the free core gate, mean arrival 3.422 ns free and 3.504 ns gated at ss

The timing and power run on the same layout passed slack (48 of 48), clocks, electrical,
constrained, sdc and exceptions, with setup 1.900 ns, hold 0.099 ns and ``power_mw`` 49.764
(1.0: 90.724). The core tree keeps 96 ps below its limit, about what the plan's estimate of
3.447 ns left.

Not run in these layouts: DRC, LVS, the bench on the netlists and the hand-off views. The whole
sign-off of the release build follows in its own record.
