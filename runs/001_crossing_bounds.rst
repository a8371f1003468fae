001: Crossing bounds in synthesis
=================================

The first synthesis of the full RTL missed the acq_clk period by 1.24 ns by the synthesis
estimate. The constraints then named no crossing of this RTL, so every path
between two of the four clocks was timed as a synchronous path at the closest edges of the two
clocks. The latest path ran from the output FIFO's storage (core_clk) to the link's data register
(link_clk):

::

    the clock of 10.00 ns is missed by 1.24 ns
    the latest path runs from u_out_fifo.entries[65]$_DFFE_PP_/Q to u_link.data_q[1]$_DFFE_PP_/D

We listed every path between different clocks in the synthesized netlist with OpenSTA, by pair
of clocks and by endpoint, and wrote one bound for each kind:

- the first stage (``meta_q``) of each of the 12 synchronizers, by the period of its own clock
- the record FIFO and output FIFO entries, read behind the synchronized write pointer
- the APB request words into the core and the core's answer words into APB, held until the
  synchronized toggle takes them
- ``WINDOW``, ``LEVEL``, ``SHAPE_SELECT`` and ``FIT_LEAD``, which the interface note makes static
- ``rst_n`` into the seven reset synchronizers

Each is a ``set_max_delay -ignore_clock_latency`` of the destination period with a
``set_false_path -hold``. With the same RTL the estimate then met the clock, and the cell count
fell because synthesis no longer upsized the crossing paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Estimated slack (ns)
     - -1.24
     - +0.001
   * - Cells
     - 38,616
     - 38,124
   * - Cell area (um2)
     - 496,241
     - 490,183

The crossing list rests on the RTL as it stands at this run. A new synchronizer or storage read
across clocks will show as a path between two clocks in synthesis and fail the early check, so the
list has to grow with the RTL.
