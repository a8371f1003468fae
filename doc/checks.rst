Scan flush, reset, assertion and proof checks
=============================================

Four of the project's own checks sit outside the sign-off command. The scan flush shifts patterns
through every chain of the stitched netlist. The four-state reset check simulates the RTL from an
unknown state and looks for unknown control outputs after each reset. The assertion bench runs the
bench with the RTL's assertions on, and the mutant proof shows that a surviving mutant of the
sign-off changes nothing. Each has a target that must fail on a broken input.

Scan flush
----------

We simulate the netlist with the kit's functional cell models at zero delay, built from Verilator's
options by the simulator (``tools/checks.mk``). The
SRAM macros are replaced by port-only stand-ins, since no chain passes through them. The bench
holds ``test_mode``, ``scan_en`` and ``rst_n`` high, runs ``test_clk`` at 50 ns and keeps the four
functional clocks low. A chain therefore shifts only if ``test_clk`` reaches its tree through the
clock mux and, on ``core_clk``, through both root gates, and only if ``scan_en`` holds every
register-bank gate open.

The chains are not taken from the stitch script. ``trace_chains.py`` follows each ``scan_in[i]``
through buffers and inverters to the SCD pin of a scan flip-flop, then from its Q to the next one,
until it reaches ``scan_out[i]``. The trace fails when a chain stops, branches, loops or ends on
another chain's output, and when a scan flip-flop belongs to no chain. Lockup latches are passed
and listed, and the inversion along each chain is carried into the comparison.

Every chain gets the same input stream, in five segments as long as the longest chain:

* alternating ones and zeros,
* all ones,
* a single zero walking through ones,
* all zeros,
* a single one walking through zeros.

The output of chain ``i`` at shift ``k`` must equal the input at shift ``k - L(i)``, where ``L(i)``
is its traced length, and the walking zero and walking one must each appear after exactly ``L(i)``
shifts. The walking bits carry the length check. The alternating segment cannot see a length
error of an even number of flip-flops.

At the end of the all-ones segment every flip-flop holds a one. This includes the three
``DOMAIN_RESET`` bits, their request synchronizers and the ``reset_on`` and release registers of
``clk_rst_ctrl``, which are all in chains. With ``test_mode`` high none of them may reset a domain.
If one did, the flip-flops of that domain would clear while their chains still carry ones, and
the comparison would fail.

``make scan-flush`` traces the netlist named by ``NETLIST`` (``build/flow/7_place_repair.v`` by
default), builds the simulation and runs it. The build takes about 3 minutes on 4 threads with
the compiler's optimization off, and the run about 25 seconds.

``make scan-flush-fails`` copies the netlist with the scan inputs of two flip-flops of chain 0
(positions 100 and 200) exchanged. This shortens the chain by 100 and closes the flip-flops between
them into a loop. The copy is simulated against the chains of the original netlist and must fail.
The trace of the copy must fail as well.

The check does not cover:

* shift timing, since the cells have no delay (hold in ``shift`` is checked by the sign-off
  command),
* capture, so the functional D inputs and ``scan_en`` low are not exercised,
* unknown values, because Verilator has two states and the flip-flops start from random values,
* the SRAM macros.

Four-state reset check
----------------------

The simulator runs the RTL in four states from a start in which every register is unknown. The
two kit cells that the RTL instantiates (clock gate and clock mux) come from the kit's functional
models, and the SRAMs from the kit's models, whose contents start unknown. The bench
``scripts/xcheck/xcheck_tb.sv`` drives only the ports and reads only the ports.

The run has four phases:

* ``rst_n`` is unknown for 5.5 ns, low for about 1 us with all four clocks running at unrelated
  phases, and released between clock edges. The block then runs for 100 ``apb_clk`` cycles
  (5 us, which is 500 ``acq_clk``, 400 ``core_clk`` and 125 ``link_clk`` cycles).
* For each of the acquisition, core and link domains in turn, an APB write sets its
  ``DOMAIN_RESET`` bit, 20 ``apb_clk`` cycles pass, a second write clears it, and the block runs
  for 100 ``apb_clk`` cycles.

The inputs stay idle throughout: no hits, ``acq_stop_req`` and ``time_sync`` low, ``link_ready``
high, no APB access apart from the writes above, and the test pins low.

These control outputs are sampled at every rising edge of their own clock from the release of
``rst_n`` to the end of the run, and one unknown bit fails the check:

.. list-table::
   :header-rows: 1

   * - Output
     - Clock
   * - ``acq_stop_ack``
     - ``acq_clk``
   * - ``link_valid``
     - ``link_clk``
   * - ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``
   * - ``irq``, ``status[7:0]``
     - ``core_clk``

``link_data`` and ``apb_prdata`` are counted but not judged, since they are data.

``make xcheck`` runs it in about 2 seconds. ``make xcheck-fails`` runs it on a copy of
``rtl/table_access.sv`` without the reset of ``irq_status``, which must leave ``status[5:4]``
unknown and fail the check.

The check does not cover traffic, so table reads with unknown contents never reach the
datapath, clock stops, scan mode or the netlist. The sign-off command runs the bench on the
netlists, in two states, from random starts and from all ones.

Last results
------------

Both checks ran on the RTL of commit 03fdae7 and on the placed netlist synthesized from it. That
netlist has 10,039 scan flip-flops, all in chains, and no lockup latch. The ``DOMAIN_RESET`` bits
are at positions 132, 165 and 166 of chain 6. The stitch places chains 0 to 3 on ``core_clk``, 4 and
5 on ``acq_clk``, 6 on ``apb_clk`` and 7 on ``link_clk``.

.. list-table:: Scan flush (9,055 bits compared on each chain)
   :header-rows: 1

   * - Chain
     - Length
     - Walking zero after
     - Walking one after
     - Wrong bits
   * - 0, 1, 2
     - 1,548
     - 1,548
     - 1,548
     - 0
   * - 3
     - 1,547
     - 1,547
     - 1,547
     - 0
   * - 4, 5
     - 1,811
     - 1,811
     - 1,811
     - 0
   * - 6
     - 191
     - 191
     - 191
     - 0
   * - 7
     - 35
     - 35
     - 35
     - 0

In ``scan-flush-fails`` the trace of the broken copy found chain 0 with 1,448 flip-flops and 100
flip-flops in no chain. The simulation saw the walking bits on chain 0 after 1,448 shifts and 154 of
9,055 bits wrong, and the other seven chains passed.

We also ran the scan flush once by hand on a copy of the netlist in which the gate that masks
``core_reset_on`` with ``test_mode`` saw ``test_mode`` low. The four ``core_clk`` chains failed, with
1,157 to 4,488 wrong bits each, and the other four chains passed. This is not a make target, because
the gate's name changes with every synthesis.

.. list-table:: Four-state reset check (rising edges sampled, none unknown)
   :header-rows: 1

   * - Phase
     - ``acq_stop_ack``
     - ``link_valid``
     - ``apb_pready``, ``apb_pslverr``
     - ``irq``, ``status``
   * - Chip reset
     - 497
     - 124
     - 99
     - 397
   * - Acquisition reset alone
     - 630
     - 158
     - 126
     - 504
   * - Core reset alone
     - 630
     - 157
     - 126
     - 504
   * - Link reset alone
     - 630
     - 158
     - 126
     - 504

``link_data`` was unknown at every ``link_clk`` edge of the run, because its register takes no reset
and no record was sent. ``apb_prdata`` was never unknown. In ``xcheck-fails``, ``status`` read
``00xx0110`` at the first ``core_clk`` edge after the release and stayed unknown in all four phases.

Assertion bench
---------------

The sign-off builds the bench without assertions, and an SRAM clock gate that passes every edge
changes only power, so no port shows it. ``make assert-bench`` builds the bench with
``--assert`` and runs every run at seed 1 (the twelve locked ones, ``stop_irq`` among them). The SRAM wrappers assert that each
macro's clock rises exactly at the edges where its select is sampled low, and the lanes and the
combiner assert that a read-data register loads only after its macro sampled a read. A run fails
on any failed RTL assertion or a missing ``BENCH PASS``. A run whose miss stands in
``tb/pending`` as ``bench-TEST`` (``bench-stop_restart``) is reported as that listed miss when no
RTL assertion fails in it and the bench's own verdict names its misses. ``make assert-bench-fails`` holds every SRAM
gate open in a copy of the RTL and must fail ``test=workload``.

Mutant 108
----------

The sign-off's mutant check leaves mutant 108 alive: the OR that sets lane 0's ``buf_primed`` with
one input stuck at 0. ``make mutant-108-proof`` proves by k-induction, from a reset, that
``buf_primed`` is set only while ``buf_full`` is set, on ``fit_lane`` as written and on a copy with
the mutant's edit, so the mutant changes nothing that functional operation can reach
(``scripts/mutant_proof/``). A proof passes only when the prover reports a successful induction.
``make mutant-108-proof-fails`` runs it on a lane that sets the flag with the buffer empty, which
must end in a counterexample from reset on the invariant itself, not in an error or a time-out.

Spare cells
-----------

``make spare-report`` reads the finished DEF and lists every spare with its kind, place, group,
domain and scan chain (``build/spare/spare_report.txt``). It holds the layout to the
specification's targets: the group count and spare area, every group complete, every logic cell
within 150 um of a spare of each kind, every spare input on its own group's tie nets and no spare
output used, the flip-flops on free leaves of their domain and in a chain, every spare fixed, and
none in a channel blockage or a macro halo. ``make spare-report-fails`` moves a spare into a
channel, and removes the ``xnor2`` spares of the groups in one region, and each must fail.

``make clock-report`` names the spare flip-flops in ``CLOCK_FREE_SINKS``, and each must hang on a
clock buffer, never on a clock gate. ``make clock-report-free-fails`` adds the record FIFO's
entries, which sit on their bank gates, and must fail.

``make view-differences`` lists each port check of the views against those of another release's
views (``BASE_TIMING``). It judges no difference, since a new layout moves port timing, but fails
when a comparison gives no verdict. ``doc/integration.rst`` has its result for 2.0 against 1.4.

``make check-floorplan`` also holds the pins to release 1.4's order on every edge, with 1.4's
layers and sizes, read from ``flow/pins_1.4.tcl``, and keeps clock and reset pins five tracks from
their neighbours. ``make check-pin-order-fails`` swaps two neighbouring hit pins, which must fail.
Its utilization window is the derivative's, 66.5% to 70%, and ``make check-floorplan-window-fails``
takes every plain data flip-flop out of a copy of the layout, which falls to 60.2% on the placed
design and must fail.
``make view-release`` checks that every hand-off view names its release, and
``make view-release-fails`` drops the name from a copy of the LEF.

The floorplan check reads the wires of a routed layout through OpenDB's wire decoder, so that it
runs on a finished DEF as well as on the placed design, and holds every signal wire to met4.
