015: Core clock insertion with its wires
=========================================

Once ``make clock-report`` read its extraction back (run 016 found that it never had), the core
clock's insertion at ss on the layout of run 014 (``build/r014``) was 3.298 to 3.560 ns, over the
3.5 ns target. The latest sinks were the 24 registers of the ungated core branch (the gate
controller, the record FIFO's write-pointer synchronizer and the status flops), behind a chain of
eight ``clkbuf_8`` that the tree builder had put ahead of the always-enabled gate to balance it
against the gated branch. The gated branch alone ended at 3.47 ns.

::

    clock: core_clk  6198 sinks, insertion 3.298 to 3.560 ns (limit 3.5), skew 0.262 ns (limit 0.600): fail
    u_clk_rst.u_core_free_gate.u_cell sinks 24 min 3.478922 max 3.547634
    u_clk_rst.u_core_gate.u_cell sinks 6174 min 3.288573 max 3.472674

We tried three changes, each from the placed database of r014 through the tree, route and ECO:

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Core insertion at ss (ns)
     - Core skew (ns)
   * - r014
     - none
     - 3.298 to 3.560
     - 0.262
   * - r015
     - ECO takes links out of the ungated chain until it ends no later than the gated branch
     - 3.298 to 3.560
     - 0.262
   * - r016
     - core mux and gates moved from the south edge to the centre of the gated registers
     - 3.507 to 3.669
     - 0.162
   * - r017
     - clusters of 30 sinks within 100 um, for 16 within 60
     - 3.389 to 3.674
     - 0.284

r015 changed nothing, and its log showed why: the resizer refuses to remove a clock buffer
(``RSZ-0097 ... cannot be removed``, ``Removed 0 buffers``), so the ECO's trimming of the chain had
never removed a link in any earlier run either. The ECO now takes the links out in the database
itself, moving their loads onto the input net and routing that net again. Moving the root to the
centre added a long trunk from the port and made every sink later, and larger clusters lengthened
the leaf nets more than they saved in levels. Both were dropped.

With the chain trimmed, the core clock's latest sink is set by the gated branch, about 3.47 ns on
this layout. The result of the full run is in the record of the sign-off run.
