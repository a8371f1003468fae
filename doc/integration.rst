Integration notes
=================

These notes are for the team that places ``ferrite_mvt`` in the ASIC top. The ports, registers and
record format are in ``interface.rst``.

Hand-off views
--------------

``make views`` writes the GDS, the LEF abstract, a Liberty timing view for each corner, the
netlist, the SPEF of each corner and the SDC of each mode (``func`` and ``shift``) under
``build/views/``. Each Liberty view is written in a session with only its own corner loaded and
from an SDC without ``set_driving_cell``, because with several corners loaded the fast view takes
the slow corner's clock-to-output and hides hold misses at the top. Figures that rest on the SRAMs'
typical-only Liberty are estimates.

Clocks
------

* ``acq_clk`` may be stopped only between ``acq_stop_ack`` rising and ``acq_stop_req`` falling.
* ``core_clk`` and ``link_clk`` may stop at any time. The block gates ``core_clk`` at its own root
  when idle, so the top needs no gate of its own.
* ``apb_clk`` must run whenever registers are accessed.
* All four clocks are asynchronous to each other. The top must not time paths between them.

Loads and budgets
-----------------

Every output is timed into a declared load: 1 pF on ``link_data`` and ``link_valid`` and 100 fF on
every other output. An undeclared load is taken as zero by the tools, which then leave an output
driver that cannot drive the real pin; this happened on the LabPET II data port, where a 3 pF LVDS
input could not be driven at 10 ns a bit until the output was constrained to 6 pF (Arpin, "Conception
et intégration d'une architecture numérique pour l'ASIC LabPET II", Université de Sherbrooke, 2012,
section 5.3). If the top's real loads are larger, the block must be timed again with them.

Input and output delays are those of the requirements, counted from the mean clock arrival at the
block's registers, except on the link, which counts from the ``link_clk`` pin because the serializer
forwards that clock.

Link framing
------------

The serializer sees whole 12-byte records. A stop of ``link_clk`` freezes both sides and keeps byte
alignment. After a link domain reset the block sends the interrupted record again from byte 0 with
the cut flag. The serializer must restart its own framing whenever its link restarts and whenever
software sets the link bit of ``DOMAIN_RESET``, so that it takes that byte as the start of a
record; software should reset the serializer's framing together with the link domain.

``acq_stop_ack`` is high while the acquisition domain is in reset, also without a request. The TDC
bank must not take that as leave to stop ``acq_clk`` unless it has raised ``acq_stop_req``.

Loss at random arrivals
-----------------------

The rated throughput of 290,000 six-channel events/s holds for the sustained workload (two events
back to back every 552 core cycles), which keeps the lanes busy without overflowing the 14 records
of storage (8 in the record FIFO and 2 in each lane). Events that arrive at random are lost to
overflow well below the rated rate, because bursts fill the storage. A queue simulation of the
record FIFO and three lanes (``scripts/loss_estimate.py``, 20,000 events per rate, seed 1) gave:

.. list-table::
   :header-rows: 1

   * - Offered rate (events/s)
     - Lost to overflow
     - Delivered whole (events/s)
   * - 100,000
     - 5.1%
     - 95,000
   * - 200,000
     - 15.9%
     - 168,000
   * - 290,000
     - 26.4%
     - 213,000

Lost events are never silent: each leaves inside an overflow marker, and ``EVENTS_OVERFLOW`` counts
them.

Scan
----

In scan shift every clock tree takes ``test_clk``, and the SRAM chip selects and write enables come
from scan flip-flops, so a scan test writes the tables. Load every table again after a scan test.

Power and drop
--------------

Each SRAM is counted at 4 mW on top of its Liberty power. The block's static drop is held to 3% of
each rail at its own supply pins; the top's own drop adds to it, so the top's budget must leave room
for both.
