016: Hand-off views against the block
======================================

We rebuilt the hand-off views from the routed database of the current flow
(``build/flow/11_finish.odb``) and compared each view with the block it came from. From an empty
folder, ``make views THREADS=2`` took 167 s for the ten sessions, and ``make -j2 -k
handoff-checks`` took 195 s, most of it in the six OpenSTA sessions on the routed netlist (about
55 s each). A second build gave the same files.

Cause
-----

The timing models of the previous views were written before the extracted wires reached the
timing. The router brings an extraction into its timing only once the SPEF is read back, and its
log said so in every view session. The database also keeps the flow's aim at sign-off, which the
view sessions never took off, and which the router announces when the database is read. Both
messages are kept in ``tools/logs/views.txt``. So the old models had no wire delay in them, and a
model written with the wires but under the aim was off the other way, by up to 5.8 ns on
``link_ready``.

Fix
---

``flow/views.tcl`` now reads each corner's SPEF back before it writes the model, and a hook takes
the aim off, so the models describe the block as plain static timing sees it. The views session
also writes shift-mode models at the three corners, marks the clock ports as clocks in the LEF,
writes a netlist with supply connections for the top's LVS, and writes each mode's SDC after
reading the slow SPEF, so that the mean-arrival reference pins are chosen on extracted timing. The
view logs go into the views folder instead of the flow's.

Port slack of the slow functional model against the block (``make handoff-timing``, 326 port
checks, the same database):

.. list-table::
   :header-rows: 1

   * - Model
     - Largest difference
     - Checks over 50 ps
   * - Old method (no wires, aim on)
     - +2419 ps, ``scan_out[4]`` late clock-to-output
     - 311
   * - Wires read, aim on
     - -5826 ps, ``link_ready`` setup
     - 326
   * - Wires read, aim off
     - -46 ps, ``hit0_chan[1]`` setup
     - 0

Some arcs of the slow model at the smallest table index, before and after:

.. list-table::
   :header-rows: 1

   * - Arc
     - Old method (ns)
     - Now (ns)
   * - ``acq_clk`` insertion, late
     - 1.746
     - 2.733
   * - ``core_clk`` insertion, late
     - 2.742
     - 3.687
   * - ``hit0_valid`` setup
     - 1.261
     - 1.677
   * - ``acq_stop_ack`` clock to output
     - 2.778
     - 4.244

Checks
------

::

    timing func ss_100C_1v60: 326 port checks, largest difference -46.4 ps at hit0_chan[1] (acq_clk, input setup)
    timing func tt_025C_1v80: 326 port checks, largest difference +26.1 ps at hit0_chan[1] (acq_clk, input hold)
    timing func ff_n40C_1v95: 326 port checks, largest difference +18.2 ps at hit0_chan[1] (acq_clk, input hold)
    timing shift ss_100C_1v60: 324 port checks, largest difference -486.9 ps at scan_out[1] (test_clk, clock to output, late)
    timing shift tt_025C_1v80: 324 port checks, largest difference -305.9 ps at scan_out[0] (test_clk, clock to output, late)
    timing shift ff_n40C_1v95: 324 port checks, largest difference -204.8 ps at apb_prdata[10] (test_clk, clock to output, late)
    PINS CHECK PASS: 171 ports of ferrite_mvt, 0 faults
    GRID CHECK PASS: 0 faults
    power sources: signoff/power_sources.toml matches the grid, 374 feed points: VDD 186, VSS 188

``make handoff-checks`` fails on ``handoff-timing`` alone. The functional models pass at every
corner. The shift models fail at every corner by 0.2 to
0.49 ns, in the same direction at every port: inputs gain setup slack and lose hold slack, outputs
come later. ``test_clk`` runs unbuffered from its pin to the four clock muxes, and the model gives
that net as a lumped pin load of 530 fF. The ``clkbuf_8`` that drives the pin in the comparison is
slower into a lumped 530 fF than into the real RC net. With ideal inputs on both sides the shift
model agrees within 16.4 ps at ss, so the model is sound and the error is the lumped load. The
91 fF on ``hit0_chan[0]`` and ``hit0_chan[1]`` gives the 46 ps of the functional model in the same
way. A clock buffer at the ``test_clk`` pin would remove it. Until then the integration notes ask
the top for 0.5 ns of hold margin on the shift-mode ports.

Each check failed on its planted fault:

::

    hit0_valid (acq_clk, input setup): slack 8.323 ns in the view, 8.119 ns in the block (optimistic by 203 ps)
    TIMING CHECK func ss_100C_1v60 fault FAIL: 1 port checks differ by more than 50 ps or are missing
    pin link_valid: LEF met3 (3144.68, 591.35, 3145.48, 591.65), DEF met3 (3144.68, 586.35, 3145.48, 586.65)
    PINS CHECK FAIL: 171 ports of ferrite_mvt, 2 faults
    feed point VDD met5 (1.0, 1561.28) lies on 0 strap ends of the LEF
    GRID CHECK FAIL: 4 faults
    power sources: signoff/power_sources.toml is stale against the grid, 4 lines differ

Clock insertion with extracted wires
------------------------------------

The same read-back is missing in ``scripts/clock_report.tcl``, which extracts in OpenROAD and never
reads the SPEF. OpenSTA on the routed netlist at ss, with ``clkbuf_8`` on the clock ports and no
derate, gives these ranges over every register and macro clock pin:

.. list-table::
   :header-rows: 1

   * - Clock
     - ``make clock-report`` (ns)
     - Without wires (ns)
     - With the ss SPEF (ns)
   * - acq_clk
     - 1.710 to 1.797
     - 1.710 to 1.797
     - 2.693 to 2.792
   * - core_clk
     - 2.544 to 2.793
     - up to 2.793
     - 3.269 to 3.749
   * - link_clk
     - 1.363 to 1.375
     - 1.363 to 1.375
     - 1.856 to 1.870
   * - apb_clk
     - 1.381 to 1.430
     - 1.381 to 1.430
     - 1.822 to 1.867

``core_clk`` is 0.25 ns over its 3.5 ns insertion target once the wires are counted. Skew stays
within 0.6 ns (0.48 ns on ``core_clk``).

Metal density
-------------

We ran the kit's density deck alone on ``build/flow/11_finish.gds``, as the sign-off would with
``[decks] density = true`` (the GDS already has its boundary shape). It took 3 min 33 s on one
core and 1.6 GB, after 11 s to copy the GDS, and found nothing. The deck limits the metal over the
whole die from above:

.. list-table::
   :header-rows: 1

   * - Layer
     - Free area (``*_ca_density``)
     - Least allowed
   * - li1
     - 0.839
     - 0.40
   * - met1
     - 0.777
     - 0.40
   * - met2
     - 0.723
     - 0.40
   * - met3
     - 0.773
     - 0.40
   * - met4
     - 0.739
     - 0.40
   * - met5
     - 0.742
     - 0.24

Not run
-------

* ``make views`` and the checks from a clean checkout, and on a database of the current commit.
* The timing models in a top, the LEF in a top placement, and the top's LVS with ``ferrite_mvt_pg.v``.
* The drop analysis with the feed points read from ``signoff/power_sources.toml``. The merged
  configuration holds the same 374 points, and ``signoff run --only lock,design`` passes with it.
