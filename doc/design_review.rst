Design review
=============

The first cases below (O, L and B) are faults found in the plan before design work began, each
worked as a concrete case, and the plan and the specification carry every fix. A second round of
cases (R1 to R5) came from a later reading of the plan. Cases S1 to S8 were found on the RTL and
the layout of the first full pass, and S1, S2 and S7 changed the interface as well as the RTL.
Cases S9 to S12 came from the own checks of the closed block. Release 1.1 adds register-bank
clock gating: P1 to P5 are the faults found in its plan, and G1 to G5 came from a reading of the
gating scheme in the specification against the requirements. Release 1.2 adds ``CHANNEL_MASK`` as
an ECO: E1 to E5 are the faults found in its plan, and M1 to M10 came from a reading of the mask's
text in the interface and the specification against the requirements. Release 1.3 folds ECO 1
into the RTL and lays the block out again with spare cells: N1 to N6 are the faults found in its
plan, and C1 to C11 came from a reading of the specification's "Spare cells" section against the
requirements alone. Release 1.4 adds ``IRQ_STATUS`` bit 3 for the start of an acquisition stop
as ECO 2, made in metal with 1.3's spares: K1 to K6 are the faults found in its plan, and D1 and on
came from a reading of the specification's "Acquisition stop interrupt (release 1.4)" text against
the requirements alone. Release 2.0 is the compact derivative in a die of at most 3.6 mm2: F1 to F5
are the faults found in its plan, and V1 to V8 came from a reading of the specification's 2.0 text
(its floorplan, pins, spare spacing and targets) against the requirements alone. Release 2.1 is
the 100 MHz core speed grade of the compact derivative: 2.1-S1 to 2.1-S5 are the faults found in
its plan (the prefix keeps them apart from S1 to S12 above), and W1 to W8 came from a reading of
the specification's "Release 2.1" section against the requirements alone. Release 2.0 was laid
out again with runs of lost events of any length: H1 to H5 came from a reading of the changed text
of the interface and the specification against the requirements and the plan. Rows marked "not
taken" stay open in the README with their reasons.
The last column names the bench run (``test=...`` in ``design.json``), flow run or check that
covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Event closes with 6 records and 4 free entries; dropping single records leaves the combiner
       waiting for fits that never come, or closing complete events one fit short.
     - serious
     - An event's records are written only if all fit, else it leaves as an overflow marker; the
       combiner groups by event number with two events open.
     - ``test=overflow``
   * - O2
     - Random arrivals at the rated 290,000 events/s cut about a third of events with no stop, so
       the stop test would fail without any stop.
     - serious
     - The sustained workload is two six-channel events every 552 core cycles; overflow has its own
       flag and counter; the loss at random arrivals is an integration note.
     - ``test=workload``
   * - O3
     - ``time_sync`` three cycles into an open window makes a later crossing 210 ns late.
     - serious
     - Offsets come from the window's own cycle count, which ``time_sync`` never clears.
     - ``test=time_sync``
   * - O4
     - Without interpolation a t0 step below one bin reads the same words and repeats; t0 error
       -0.43 ns and amplitude 7.35 against 10 after four iterations.
     - serious
     - ``f = value + slope * fraction`` inside the bin before the products; radix-4 divider to keep
       34 cycles an iteration.
     - ``test=fit_accuracy``
   * - O5
     - ``apb_paddr[11:0]`` maps 1,024 words against 3,072 words of tables.
     - minor
     - Indirect access through ``TABLE_SELECT``, ``TABLE_ADDR`` (auto-increment) and ``TABLE_DATA``.
     - ``test=tables``
   * - L1
     - A core reset alone at write pointer 5, read pointer 2 delivers records 0 and 1 twice; an acq
       reset alone shows 14 stale entries.
     - serious
     - FIFO pointers and their synchronizers are cleared by ``rst_n`` only, through a second reset
       synchronizer in each domain.
     - ``test=domain_reset``, crossing model
   * - L2
     - After reset the gate closes with the APB request synchronizer on the gated clock, so
       ``apb_pready`` never rises and no table can be loaded.
     - serious
     - APB request and core reset synchronizers on the ungated root; the gate stays open in core
       reset and 8 cycles after; an APB request opens it.
     - ``test=tables``, ``test=domain_reset``
   * - L3
     - In ``test_mode`` the reset bypass carries the APB domain reset bits, so a flush pattern that
       loads ones into them clears every core flop in mid-shift.
     - serious
     - The domain reset requests are masked by ``test_mode``; the bypass carries ``rst_n`` alone.
     - scan shift simulation
   * - L4
     - ``set_false_path -hold`` on ``rst_n`` removes removal checks on the bypassed trees in shift
       mode.
     - serious
     - In ``shift`` ``rst_n`` is a timed input against ``test_clk`` with no exception.
     - sign-off slack, ``shift`` mode
   * - L5
     - After a link reset in mid-record a byte counter stays misaligned and the record is lost
       unflagged.
     - serious
     - Stops freeze both sides; the output read pointer moves after the twelfth byte; after a link
       reset the record is sent again from byte 0 with the cut flag.
     - ``test=link``
   * - B1
     - Nine full adders after a flop arrive at 12.22 ns against 11.41 ns required.
     - serious
     - At most seven full-adder delays a core stage; prefix adders; multipliers cut before the final
       adder.
     - placed timing at ss
   * - B2
     - A gated sink 1.5 mm from the gate sees about 1.2 ns more insertion than an ungated flop beside
       it.
     - serious
     - The ungated branch passes an always-enabled gate of the same cell and is balanced by the
       tree.
     - own skew script at ss
   * - B3
     - The combiner 1.5 to 2 mm from a crystal map half costs about 1 ns each way.
     - minor
     - Combiner above the lower row's centre, both ends of the table paths registered.
     - placed timing of the table paths
   * - R1
     - An event of nine or more channels never fits an eight-entry FIFO and always leaves as a
       marker, even with idle lanes.
     - serious
     - With the FIFO empty, an event of more than eight records streams, the rest held in the
       channel records; windows that open meanwhile become markers.
     - ``test=overflow``
   * - R2
     - A core reset with three of six records in the lanes leaves the combiner waiting for ever;
       an event wholly inside the lanes vanishes unreported; an acq reset restarts event numbers.
     - serious
     - Event numbers come from a counter cleared by ``rst_n`` only; the combiner's next number is
       kept the same way and a gap leaves as a cut marker; the dispatcher drops records up to the
       next event start and closes a truncated event as cut.
     - ``test=domain_reset``, crossing model
   * - R3
     - An APB domain reset asserted asynchronously can clear a FIFO write enable just before an
       edge, and pointer flops that no reset clears take a mix of old and new bits.
     - serious
     - The request is synchronized into the domain and holds pointer updates and SRAM accesses for
       a cycle before the domain's reset synchronizer asserts.
     - ``test=domain_reset``, sign-off recovery and removal
   * - R4
     - During a long core stop, markers fill the last entries and later events have nowhere to
       wait; an acq stop cannot be acknowledged until the core runs.
     - serious
     - One pending marker holds a run of lost numbers of any length, which leaves as markers of
       65,535 events; ``acq_stop_ack`` may rise while it is pending.
     - ``test=overflow`` (link outages of 100,000 and 197,000 lost events), ``test=stop_restart``
   * - R5
     - The plan's time step holds the amplitude fixed: from 1 ns late on a linear rise, four steps
       leave 0.37 ns of error.
     - serious
     - The step is Gauss-Newton with the amplitude eliminated; the model is checked against a
       floating-point fit.
     - ``test=fit_accuracy``
   * - S1
     - A stop request at the same edge as an event's first hits gave cut records unlike the model
       in a bench experiment (5 of 5 seeds). The block keeps only the hits of that edge, while the
       bench's driver puts every hit presented until ``acq_stop_ack`` rises into the expected
       records. The interface gave the acceptance rule but not the hits of a cut event. A request that falls before the
       acknowledge was not covered either, and one at the first edge after a window, with a marker
       pending, left that event in the marker as an overflow, not as cut.
     - serious
     - The interface gives the hits and the outcome for a request at every phase of an event: a
       cut event holds the hits sampled up to the edge at which the request is taken, and a
       request once taken is carried through. An event that a stop keeps out of the FIFO at its
       decision joins the pending marker with the cut flag.
     - ``test=stop_restart``, with stop requests at random phases of events
   * - S2
     - With the core clock gate closed, a reset of the acquisition or link domain alone does not
       show on ``status[1]`` or ``status[2]``, since they were clocked by the gated core clock. A
       core domain reset alone set both bits.
     - minor
     - Their synchronizer and registers run on the ungated root with the chip reset, like
       ``status[6]``.
     - ``test=domain_reset``, with ``status[1]`` and ``status[2]`` checked while the gate is closed
   * - S3
     - The SRAM address, mask and port-1 pins fall back to their views' 0.04 ns slew limit, since
       the constraints limit only core data paths. The shared port-1 tie net, buffered by the
       placer, reaches 0.95 ns, the 1 pF link ports 1.51 ns with the largest buffer, and the
       unbuffered ``test_clk`` 1.55 ns.
     - serious
     - 1.5 ns on every net in both modes, port-1 ties of each SRAM's own kept from repair, an
       inverter pair ending in ``clkinv_16`` at each link port, ``test_clk`` repaired as a long
       net. SRAM inputs are held to their views' 0.5 ns default.
     - Run 014, ``make sram-slew``, sign-off ``electrical``
   * - S4
     - The Gray write pointers of both FIFOs are bounded by the destination period (12.5 and 40 ns),
       longer than the source period (10 and 12.5 ns), so two updates can be in flight at once and
       the synchronizer can capture bits of both.
     - serious
     - Each pointer is bounded by the shorter of its two periods; the entry bounds stay within the
       two destination periods of read-behind latency.
     - Run 014, sign-off ``constrained`` and ``slack``
   * - S5
     - The ECO repairs hold in shift with wires it never reads back, extracted with the maximum RC
       rules at both corners. It reads shift hold at ff as 0.10 ns where the minimum rules give
       -0.004 ns.
     - serious
     - The route and ECO stages extract each corner with its own rules and read the SPEF back.
     - Run 014
   * - S6
     - The clock report and the timing views were written without wire delay. Core insertion
       read 2.79 ns where the wires give 3.75 ns, and the views were up to 2.4 ns off at a port.
       The ECO's trimming of the ungated core branch never removed a buffer (RSZ-0097).
     - serious
     - The clock report and views read their extraction back. The ECO removes links of the ungated
       branch in the database until it ends no later than the gated branch.
     - Runs 015 and 016, ``make clock-report``, ``make handoff-checks``
   * - S7
     - With ``test_mode`` high, ``DOMAIN_RESET`` bit 1 still held the record FIFO's read pointer
       while the core ran, so records were read twice, and APB core accesses failed at once.
     - serious
     - The synchronized request is ignored in test mode, and the APB side ignores bit 1 there.
     - ``test=chip_reset``, test-mode part
   * - S8
     - The sign-off's 374 feed points were typed coordinates with no generator, so a change of grid
       pitch or outline would leave them pointing at nothing.
     - minor
     - ``scripts/power_sources.py`` writes them from the grid stage's strap ends;
       ``make power-sources-check`` fails when the committed file is stale.
     - ``make power-sources-check`` and its failing case, in CI
   * - S9
     - After S3, the run-time SRAM views carry no pin limit at all, so the repairs hold every SRAM
       input to the design's 1.5 ns. About 190 inputs lie between 0.5 and 0.97 ns at ss (worst
       ``u_comb.u_walk.u_macro/csb0``), outside the range the views were characterized for.
     - serious
     - The run-time copy of each SRAM view puts the views' 0.5 ns default on every input pin.
     - Run 018, ``make sram-slew``
   * - S10
     - ``test_clk`` runs from its pin to the four clock muxes, so the shift timing views carry its
       net as a lumped pin load of 0.2 pF. A top's clock driver is slower into it than into the
       real net, and 228 of 232 shift port checks differ from the block by over 50 ps at ss.
     - serious
     - A ``clkbuf_16`` beside the pin drives the test clock, with a chain of repeaters 500 um apart
       to each mux.
     - Run 018, ``make handoff-timing``
   * - S11
     - With the pin limit of S9 the netlist and placement change, and the core tree comes out with
       eight ``clkbuf_16`` stages after the gate: 3.58 ns of insertion at ss, over the 3.5 ns
       target, where the six stages of run 017 had reached 3.16 ns.
     - serious
     - The tree builder may use ``clkinv_8`` and ``clkinv_16`` as well as the two clock buffers.
     - Run 018, ``make clock-report``
   * - S12
     - The shift timing views ask up to 154 ps more input hold than the block needs at
       ``apb_paddr[10]`` and ``apb_paddr[11]``. The layout tool that writes them times two inputs
       of one gate that switch on the same transition as switching together, and the sign-off's
       timer takes them one by one.
     - minor
     - The views are written with the inputs of each gate timed one by one, as the sign-off does.
     - Run 019, ``make handoff-timing``
   * - P1
     - A record FIFO entry (195 flip-flops) or output FIFO entry (96) behind one ``sdlclkp_4``
       loads it with 0.4 to 0.6 pF, so the tree adds a level below the gate, where the core tree
       (3.197 ns of 3.5 ns) has no stage to spare.
     - serious
     - A gate drives at most one leaf cluster (16 sinks, 60 um) and takes the place of its leaf
       buffer; a larger bank gets a clone of its gate for each cluster, on one enable.
     - Runs 023 and 024, ``make clock-report`` with its failing case
   * - P2
     - The first power estimate counted the SRAMs' Liberty power among the cells, mixed flip-flop
       groups and took all of a seldom-loaded acquisition flip-flop's power as clock power.
     - serious
     - The estimate starts from a per-group table with internal and switching power; goal 72 mW.
     - Runs 020 and 022 (tables of 1.0 and 1.1), sign-off power of run 024
   * - P3
     - The eight crossing slots of a channel record load on different cycles; one gate on the OR
       of their loads would load seven slots with the eighth.
     - minor
     - A bank is a set of registers with one load condition, so each slot has its own gate.
     - Bench, ``make equiv-release``
   * - P4
     - A macro not selected on an edge drives no new data, and equivalence can't match through it.
     - minor
     - Read-data registers load only from registered read strobes; assertions in the RTL; select
       slack marked as an estimate.
     - ``make assert-bench`` with its failing case, gate-level simulation in run 024
   * - P5
     - Gating checks only in ``func``; the enable pin stays a timing end point in ``shift``.
     - minor
     - Clock gating setup and hold in both modes at ss and ff.
     - Sign-off slack of run 024, both modes at ss and ff
   * - G1
     - The bank table gave some lane and combiner enables as a bare phase or state condition. With
       ``hold`` high for two cycles on the update phase, a gate without ``~hold`` passes both edges
       and ``t0`` takes its correction twice.
     - serious
     - Every enable is the 1.0 load condition with all its terms, ``~hold`` and ``run`` included.
     - ``make equiv-release``, ``test=domain_reset``
   * - G2
     - The read-data assertion compared a load with registered copies of the same select, so it
       could not fail. A gate that drops the macro's edge leaves the old word on ``dout`` with no
       unknown.
     - minor
     - The SRAM wrapper asserts that the macro's clock rises exactly at the edges where ``csb`` is
       sampled low; the units assert that a read-data load follows a sampled read.
     - ``make assert-bench`` and its failing case
   * - G3
     - The scheme gated ``clk0`` only and did not say how port 1 is used.
     - minor
     - Port 1 is unused, its clock tied low and never selected, which the specification now states.
     - Bench, run 022 (SRAM Liberty power from 9.2 to 0.8 mW)
   * - G4
     - Equivalence of the 1.1 netlist with the 1.1 RTL does not show that each register loads on
       the edges of 1.0, and a forced-zero offset bus would rely on every slot load having a hit
       in its quad.
     - minor
     - The 1.1 RTL is proved against the 1.0 RTL with gates taken as load enables. The offset bus
       is left as in 1.0, since run 020 puts the slots' data-pin power at 0.02 mW.
     - ``make equiv-release`` and its failing case, run 020
   * - G5
     - The table gave 41 flip-flops for the ``table_access`` request, which leaves 8 address bits,
       too few for a 512-word table.
     - none
     - No change: ``req_addr`` is the 8-bit register word address of the APB window, and the table
       word address comes from a table register. The specification now names it.
     - Not applicable
   * - E1
     - Read as the netlist for LVS, extraction and the frozen check, the patched synthesis would be
       checked in place of the layout.
     - rejected
     - No design change. The configuration names the files: LVS, extraction, timing and the frozen
       check read the ECO's final DEF, and only the equivalence and gate simulation read the
       patched synthesis.
     - ECO sign-off: ``equiv``, ``rtl``, ``lvs``, ``parasitics``, ``frozen`` (run 025)
   * - E2
     - A hit between the second and the third ``acq_clk`` edge after a mask write opens an event in
       the RTL that a model applying the mask at one instant drops, and every later event number
       differs.
     - serious
     - The bench keeps the changed channel quiet up to the third edge after the write and checks
       the bound with a hit at the fourth.
     - ``test=channel_mask`` on the RTL and the ECO netlist
   * - E3
     - With the mask at 0x020 and a revision field in ``ID``, the locked 1.1 bench fails, and the
       patched RTL cannot be proved equal to 1.1 with the mask held at zero.
     - serious
     - ``CHANNEL_MASK`` at 0x040, ``ID`` unchanged. The proof holds the 48 new registers at zero
       with no access to 0x040.
     - The ten locked runs on the patched RTL and the ECO netlist, ``make equiv-eco`` and its
       failing case
   * - E4
     - A synchronizer hung on an existing acquisition leaf may land on a bank gate, which opens only
       when its bank loads, so an unmask would never arrive.
     - serious
     - New registers hang only on free-running leaf buffers or on copies of them from the same
       ungated parent.
     - ``make clock-report`` on the ECO layout (free leaves) and ``clock-report-free-fails``,
       ``test=channel_mask`` on the ECO netlist
   * - E5
     - With the synchronizers in the acquisition domain reset, a domain reset clears them while the
       register keeps its bits, and hits are accepted before the mask is back.
     - minor
     - The synchronizers take the chip reset, with the FIFO pointers. With the 1.1 stop
       controller hits are first accepted at the third edge out of reset, one edge after the
       synchronizers reload, so the case cannot show at the ports.
     - ``test=channel_mask`` (acquisition domain reset with a channel masked)
   * - M1
     - The ECO copies the ``cap_valid`` cones without the 1.1 hold buffers and adds loads to clock
       leaves and reset nets, with no step that repairs or checks timing.
     - serious
     - The ECO stage repairs slew, load, setup and hold on the new cells and nets only, with every
       1.1 cell held, and reports timing before and after.
     - ECO sign-off: ``slack``, ``clocks``, ``electrical`` (run 025)
   * - M2
     - A mask written before ``acq_clk`` starts reaches the hits one edge later than the three-edge
       bound says, and the text gave no first accepting edge after ``rst_n``.
     - serious
     - No design change. The interface now says that hits are first accepted at the third edge
       out of reset and that the synchronizers hold the register's value from the second.
     - ``test=channel_mask`` (mask written before the acquisition domain leaves reset)
   * - M3
     - ``rst_n`` rising within the recovery time of the first ``apb_clk`` edge moves the APB
       release to the fourth edge, so a transfer timed from the text is never answered.
     - serious
     - The interface gives the third or fourth edge and the first transfer that is always
       answered.
     - ``test=chip_reset``, ``test=channel_mask`` (first access after reset)
   * - M4
     - The write-to-hit bound was stated four times, and the acquisition stop row contradicted the
       others at the second edge.
     - minor
     - One rule in the section "Channel mask"; the rows refer to it.
     - ``test=channel_mask`` (fourth-edge probe)
   * - M5
     - Two writes within four running edges (during a stop) gave contradictory outcomes under the
       single-write rule.
     - minor
     - A rule for several writes: any value held since the first, and the last from the fourth
       edge after the last.
     - ``test=channel_mask`` (writes while ``acq_clk`` is stopped)
   * - M6
     - The bound rests on the delay from ``CHANNEL_MASK`` to the first synchronizer stage, which no
       constraint held and placement could stretch.
     - minor
     - A 5 ns maximum delay on the crossing in the ECO's constraints, and both stages of each bit
       placed together at the free acquisition leaf nearest to the register that they sample.
     - ECO sign-off: ``slack``, ``exceptions``, ``crossings`` (run 025)
   * - M7
     - The 5.4 ns left on the hit inputs could not be rederived from the requirements.
     - minor
     - The specification gives the measured slack of the hit inputs before and after the ECO
       instead of the estimate.
     - Run 025
   * - M8
     - How ``CHANNEL_MASK`` loads was not stated. Behind a bank gate, a copy of its D cone on a free
       leaf would follow ``apb_pwdata`` at every edge.
     - minor
     - The specification states a load-enable register on the free-running ``apb_clk``, with no
       clock gate, as the patch writes it.
     - ``make equiv-eco``, ECO sign-off ``equiv``
   * - M9
     - The ECO placed cells into "free sites" without removing the 1.1 filler, and named neither
       its treatment of filler and diodes in the frozen table nor its own targets.
     - minor
     - The ECO stage removes filler cells and metal fill first and puts them back at the end. The
       configuration has its frozen table and its goals for cells added and nets rerouted.
     - ECO sign-off: ``frozen``, ``goals`` (run 025)
   * - M10
     - Facts strung along with semicolons and colons, and an appended reset list.
     - minor
     - Rewritten.
     - Not applicable
   * - N1
     - Spare flip-flops left out of every chain fail the floorplan and scan check (120 flip-flops
       that no walk from ``scan_in`` reaches) and stop the scan flush; a spare used by a fix would
       be a working register outside every chain.
     - serious
     - The spare stage runs after global placement and before the scan stitch, which chains the
       spare flip-flops by location with the others.
     - ``make check-floorplan``, ``make scan-flush``, ``make spare-report`` on the 1.3 layout
   * - N2
     - Folding ECO 1 left its synchronizer entry in the ECO's configuration, the release
       equivalence against the 1.0 RTL (which answers 0x040 with ``apb_pslverr``), and rules that
       patch a copy that already has the patch.
     - serious
     - The ``u_apb.cfg_chan_mask`` entry moves into the block's settings and the mask bound into
       ``func.sdc``; the release equivalence proves the synthesis against the 1.1 RTL with no
       transfer to 0x040; the patch rules leave.
     - Sign-off ``crossings``, ``make equiv-release`` and its failing case, CI
   * - N3
     - The spare power figure of under 0.5 mW was low by half: groups far from a free leaf take a
       leaf of their own, and each flip-flop clock pin costs 5 to 10 uW.
     - minor
     - The specification restates about 1 mW.
     - Sign-off ``power`` on 1.3
   * - N4
     - The scan chains cannot stay as in 1.2, since the stitch shares each tree's flip-flops by
       location.
     - minor
     - The chains are taken off the unchanged list; their new lengths go into the integration
       notes.
     - ``make scan-flush``, ``doc/integration.rst`` chain table
   * - N5
     - The plan's "strips kept for the reset and clock trunks" do not exist, so the spare report
       would have nothing to read.
     - minor
     - No spare in a channel blockage or a macro halo.
     - ``make spare-report`` and its failing case (a spare moved into a channel)
   * - N6
     - A tie cell beside some gates breaks npc.2, and spares fixed at once are never moved apart.
     - minor
     - The spare stage pads the tie cell by a site on each side and legalizes before it fixes the
       gates.
     - Sign-off ``drc`` on 1.3
   * - C1
     - The lattice reaches 125 um only inside itself: its top row lies 151 um below the north edge
       and its row ends short of the west and east edges, so the "at most ten added" groups and the
       coverage rule could not both hold.
     - serious
     - The specification says where the lattice falls short and bounds the total by the group
       count and the area, not the number of added groups.
     - ``make spare-report`` (groups, area, distance of every kind)
   * - C2
     - "The metal layers alone" was undefined for sky130, where every spare pin is drawn in
       ``li1`` and reached through ``mcon``.
     - serious
     - The specification names the layers that a fix may change (``mcon``, met1 to met5 and the
       vias between them) and says that fill is redrawn on them.
     - Not testable before a fix; the frozen ``base_layers`` check of the fix's sign-off
   * - C3
     - Spare flip-flops were checked for distance but not for domain, so a small domain such as
       ``link_clk`` could win no group and have no spare flip-flop of its own.
     - serious
     - A domain that wins no group takes the group nearest the centre of its flip-flops. A
       distance target for each domain's flip-flops is not taken.
     - ``make spare-report`` (flip-flops by domain)
   * - C4
     - The spare ``sdfrtp``'s reset is tied high, so a fix that needs it must wire a new branch onto
       a reset tree whose removal at ff is tight.
     - serious
     - Not taken: the plan ties data and reset inactive. A fix that uses the reset times recovery
       and removal in its own sign-off.
     - Open
   * - C5
     - The equivalence of a netlist with spare flip-flops in the chains was untested, and a fix
       would need a map from new RTL registers to the spares it uses.
     - serious
     - The sign-off compares the final netlist in functional mode with ``scan_en`` held low, where
       no spare flip-flop is observed. The map belongs to the fix's release.
     - Sign-off ``equiv`` and ``rtl`` on 1.3
   * - C6
     - The 150 um target had no metric, no layout to measure on, and a logic cell defined
       differently in the stage and the report.
     - serious
     - Straight-line distance between cell centres on the finished layout, with one definition of
       a logic cell for the stage and the report.
     - ``make spare-report``
   * - C7
     - The report left out what a fix relies on: cell kinds, fixed status, open outputs, chains
       and domains, and what counts once a spare is used.
     - minor
     - The report checks every one of them on the finished layout. Counting used spares belongs to
       the fix's release.
     - ``make spare-report`` and its failing cases
   * - C8
     - "Spares add no timing path" was wrong for scan shift, and insertion was restated for the
       core alone.
     - minor
     - The specification says that shift paths are timed and repaired like the others, and gives
       insertion and skew for every domain with the spares counted.
     - Sign-off ``slack`` in shift, ``make clock-report``, ``make scan-flush``
   * - C9
     - A fix can add no antenna diode, and the text did not say how antenna rules are met.
     - minor
     - The specification says that a fix mends antennas by a change of layer. No spare diode is
       added (not taken).
     - Open until a fix
   * - C10
     - The mix has no delay cell for a hold fix and one spare of most kinds a group.
     - minor
     - Not taken: the mix is the plan's. A hold fix uses inverter pairs or the buffer.
     - Open
   * - C11
     - The groups are packed tight inside logic placed at 0.55, and a fix may lack tracks near
       them.
     - minor
     - Not taken: no routing room is held near the groups, and none was measured.
     - Open
   * - K1
     - A stop never set the planned bit, which followed the core's copy of the acquisition reset,
       while a stop moves only ``stop_ack``, ``stopped`` and ``accept``.
     - serious
     - Bit 3 is set on the rising edge of ``stopped``, which crosses into the core domain through
       a new two-stage synchronizer on the ungated branch, with its crossing entry and a bounded
       first stage. A one-cycle ``stopped`` from a withdrawn request may be missed, as the
       specification says.
     - ``test=stop_irq`` (stops, withdrawn request), sign-off ``crossings`` of ECO 2, run 027
   * - K2
     - A level set kept ``irq`` high for the whole stop and after every reset, so a handler that
       cleared the bit during a stop was entered again until the stop ended.
     - serious
     - Set on the rising edge, with a third flip-flop for the previous value in the chip reset
       class, so that releasing a core domain reset during a stop does not count it again.
       ``stopped`` resets to 0, so no reset sets the bit.
     - ``test=stop_irq`` (clear during and after a stop, core reset during a stop, enable after a
       chip reset)
   * - K3
     - The equivalence with 1.3 could not be stated, since the checker holds only inputs at
       constants.
     - serious
     - The assumption is written into both designs as gates on the core's request and answer
       registers: a write of 1 to ``IRQ_ENABLE`` bit 3 is taken as a read, and ``IRQ_STATUS``
       bit 3 is held low in the answer data. Bit 3 rests on the bench run and the sign-off's
       proof of the ECO netlist against the patched synthesis.
     - ``make equiv-release`` and its failing case (``IRQ_ENABLE`` bit 3 tied high)
   * - K4
     - The locked bench does enable bit 3: ``test=tables`` writes ones to ``IRQ_ENABLE``.
     - minor
     - That run makes no stop before those writes and checks ``irq`` only after the enable is
       restored. The new run checks ``irq`` during every write to 0x110.
     - The eleven locked runs on the patched RTL and the ECO netlist, ``test=stop_irq``
   * - K5
     - Hold repair was aimed at the wrong paths: the spare flip-flops are the earliest core
       sinks, so the read path from them into ``cack_rdata[3]`` loses hold.
     - minor
     - Spare inverter pairs and buffers go into such a path where it misses 1.3's hold figure. In
       run 027 the read path kept 0.60 ns at ff in the flow's timing, so none was needed.
     - Sign-off ``slack`` of ECO 2 at ff, run 027
   * - K6
     - There was no 1.3 checksum to check the start against.
     - minor
     - The ECO's record rebuilds 1.3 from its release commit and commits the DEF's checksum
       (``eco/start.sha256``) and a per-layer comparison of the GDS. The stage refuses a start
       that differs. A rebuild shows only that the flow repeats.
     - The ECO stage on a clean checkout, run 027
   * - D1
     - A withdrawn request whose acknowledge is high for one ``acq_clk`` cycle (10 ns) is sampled by
       about four core edges in five, so about one such stop in five sets no bit; a stop inside a
       ``core_clk`` stop is lost too.
     - serious
     - Not taken: the specification lists both as stops that may be missed, and a toggle crossing
       would need a spare flip-flop on ``acq_clk`` beside the stop controller and a new crossing
       scheme. Software is told which stops may be missed.
     - ``test=stop_irq`` (ten withdrawn requests, either outcome allowed)
   * - D2
     - The 5-cycle bound was derived by counting the first stage twice, and named no reference point
       or late-resolving first stage.
     - minor
     - The specification derives it again: the bit sets on the fourth core edge after ``stopped`` at
       the latest, and ``irq`` follows through two gates and the port buffer.
     - ``test=stop_irq`` (bound checked from ``acq_stop_ack``), sign-off ``slack`` on the ``irq``
       port, run 027
   * - D3
     - A clear strobe held over several ungated edges would erase a stop that begins after the
       clear.
     - serious
     - The strobe is rebuilt from ``_03872_``, a decode of the request state register, which the
       answering edge clears; the request keeps the core gate open until that edge, so the strobe is
       high for one ungated edge.
     - ``test=stop_irq`` (clears during stops with the core gate closing after the answer), sign-off
       ``equiv`` and ``rtl`` of ECO 2
   * - D4
     - An acquisition domain reset during a stop was not described, and could count one stop twice.
     - serious
     - ``stopped`` clears, and the acknowledge stays high until the request falls without setting
       ``stopped`` again, so no bit sets; the specification and interface say so.
     - ``test=stop_irq`` (acquisition reset during a stop)
   * - D5
     - The five flip-flops' reset nets were not named, and recovery had no target.
     - serious
     - The specification names them (``net10607`` for the chip reset class, released on
       ``core_clk``; ``net10768`` and ``net10766`` for the core domain reset) and adds recovery and
       removal on every reset pin as a target.
     - Sign-off ``slack`` (recovery and removal, both corners and modes), run 027
   * - D6
     - Scan-mode timing and reset of the rewired flip-flops were not covered, nor scan patterns.
     - serious
     - Shift timing is the sign-off's, the reset nets carry 1.3's test-mode bypass, and the chains
       keep their order. No scan patterns exist in the project to regenerate (not taken).
     - Sign-off ``slack`` in shift, ``make scan-flush`` on the ECO netlist
   * - D7
     - The targets covered new paths only, not the existing paths whose nets gain loads, nor slew
       and load on changed nets.
     - minor
     - Slew, load and fanout on every changed net are a target; every path is the sign-off's, and
       the fix avoids the decode nets on the slowest paths.
     - Sign-off ``electrical`` and ``slack``, run 027 (its first trials failed on three load limits)
   * - D8
     - The two synchronizer stages sit in groups 44 and 37, and the resolution time was not given.
     - minor
     - Taken in the record: the setup slack of the second stage is the resolution time left. No MTBF
       figure is computed (not taken).
     - Sign-off ``crossings`` and ``slack``, run 027
   * - D9
     - Fill only touching new wires would leave fill within spacing of them, and the changed masks
       were not listed.
     - minor
     - Fill within the fill rules' 3 um of a new wire or via is removed, and the eight masks that
       may change are listed; the GDS comparison shows which did.
     - Sign-off ``drc`` with density, ``scripts/gds_compare.py`` on the 1.3 and 1.4 GDS, run 027
   * - D10
     - The software contract was loose: the bit coalesces stops, and the probe enables the
       interrupt.
     - minor
     - The interface says that stops before a clear read as one, and how to probe without a stray
       interrupt.
     - Interface text only; no bench run probes with a stop pending (not taken)
   * - F1
     - The macros, cells and taps fill about 68.6% of the derivative's core, so the floorplan
       check's 1.4 window (47.5% to 58%) fails at once while the plan claims every target kept.
     - serious
     - The specification names the departure: 2.0's outline is set by its die (at most 3.6 mm2,
       width over height 1.9 to 2.1), about 68% starting utilization for 2.0 alone, and 1.4 keeps
       the 48% outline. The locked die goal replaces 1.4's. The floorplan check takes the
       derivative's window.
     - ``make check-floorplan`` and its failing cases, sign-off ``goals``, the README's targets,
       run 028
   * - F2
     - The stop interrupt's synchronizer kept its bound and crossing entry in the ECO's files, on a
       spare flip-flop's name, so 2.0 would time it as a synchronous path and fail ``crossings``.
     - serious
     - The bound of one core period with no hold check moves into ``func.sdc`` on
       ``u_tables.u_sync_stopped``, and its first stage joins the ``u_stop.stopped`` crossing entry,
       each with its reason; ``func_eco2.sdc`` leaves.
     - Sign-off ``crossings``, ``sdc``, ``exceptions``; ``test=stop_irq`` (5-cycle bound), run 028
   * - F3
     - A 3.0 ns core insertion had no means: the tree's depth follows its sinks, and five of 1.3's
       twelve layouts went over 3.5 ns.
     - serious
     - Plan at 1.4's figures with 3.5 ns the only target, the plan figure taken from a trial tree on
       the first placement (3.157 to 3.503 ns routed), and margin only from a named change measured
       there: the root buffer beside the core root gate, 3.068 to 3.426 ns.
     - ``make clock-report`` on the trial tree and the final layout, run 028
   * - F4
     - 1.3's lattice gives 31 to 35 points in 2.0's 1.56 mm2, with one data edge 200 um from both
       rows through the corridor, and the corridor's empty west end out of reach.
     - serious
     - Lattice derived again: rows 165 um apart with the middle one on the corridor's centre line,
       points 200 um apart, every allowed point kept, 45 to 60 groups.
     - ``make spare-report`` (groups, distance) and its failing cases, run 028
   * - F5
     - Points of detail: (a) hit ports in the north gap move the top's route; (b) every reset
       synchronizer in the south gap; (c) clock buffers in channels; (d) the north row off the macro
       grid; (e) the aspect taken as the constraint; (f) two abstracts named ``ferrite_mvt``;
       (g) clock and reset pins as neighbours; (h) four lanes.
     - minor
     - (a) The gap and a 40 um band were both placed and routed globally, and the gap was kept for
       its hit path slack, corridor width and spare room; the integration notes give the top's
       route. (b) Synchronizers stay beside their trees as in 1.4. (c) Channels keep their rule.
       (d) The north row stays on the 6.9 um grid. (e) Gap and corridor widths are the stated
       constraints. (f) Every view names release 2.0. (g) Clock and reset pins keep five tracks from
       their neighbours. (h) Three lanes.
     - ``make check-floorplan`` (pins, order, spacing), ``make handoff-checks`` with
       ``view-release``, integration notes, run 028
   * - V1
     - The derivative's 67% to 69% is not the requirements' 48% starting utilization, and the
       die goal has no figure in the requirements.
     - serious
     - None beyond F1: the plan sets the derivative's outline by its die for die cost, and release
       1.4, rebuilt from its commit, keeps the requirements' outline (not taken).
     - README targets table (48% against 1.4's 48.6% and 2.0's figure)
   * - V2
     - With the hit ports in the north gap, the top carries ``hit0`` about 1 mm further from the
       TDC bank, inside the same 3.5 ns input delay, so the gap's better slack is wire moved out of
       the block.
     - serious
     - The gap stays (run 028: corridor width and spare room as well as slack), and the integration
       notes give the top the route lengths and the slack that the hit paths keep inside the block.
     - Sign-off ``slack`` on the hit ports at 3.5 ns, integration notes "Release 2.0"
   * - V3
     - Lattice rows end 200 um from the west edge and 160 um from the east edge, so a load buffer
       put at the corridor's west end after the spare stage lies 186 um from a group.
     - serious
     - A row that ends more than half a pitch from a core edge takes one more point 13 um inside it
       (three points on this floorplan).
     - ``make spare-report`` distance lines, run 028
   * - V4
     - Insertion was given without the 5% late derate, and 3.426 ns x 1.05 is over 3.5 ns.
     - serious
     - Not taken for the derate: insertion is the tree's own delay at ss, as in every release, and
       the derates are margins of the sign-off's timing checks. The text now states that every
       figure is routed and extracted.
     - ``make clock-report``, sign-off ``slack`` with 5% derates, run 028
   * - V5
     - The width sum, the corridor and the south pin stretch did not follow from the text's inputs.
     - minor
     - Sum corrected to 2659.32 um, the gap and corridor named as the floorplan stage prints them,
       the south stretch measured on the layout (111.3 um).
     - Specification text, the floorplan stage's lines in run 028
   * - V6
     - A window of 66.5% to 78% passes a layout with 71% more cell area than planned.
     - minor
     - The window is 66.5% to 70% on the placed and finished design. The spare report keeps its
       count window and does not list lattice points one by one (not taken).
     - ``make check-floorplan``, ``make spare-report``
   * - V7
     - 6.9 um is not a multiple of the met3 track pitch, so the north row's grid rule does not by
       itself put the tracks on the macro pins.
     - minor
     - None in the text: the rule was found by routing the SRAM edges (run 008), and the 2.0 layout
       is judged by routing and DRC.
     - Sign-off ``routing`` and ``drc``, run 028
   * - V8
     - Reset synchronizers in the south gap would put acquisition sinks 0.9 mm from the
       ``acq_clk`` root, and no acquisition insertion figure was planned.
     - minor
     - The text now says that the synchronizers stand beside their trees, as placement puts them,
       and gives the acquisition insertion on the first layout (2.408 to 2.660 ns).
     - ``make clock-report``, sign-off ``slack`` (recovery and removal, ``time_sync``), run 028
   * - 2.1-S1
     - The repair margin of 2.45 ns is an 80 MHz figure. At 10 ns it repairs every core path that
       passes as if the period were 7.55 ns, and the trial's area, power and hold would measure
       that over-repair.
     - serious
     - The margin is a setting of the speed grade (``flow/settings.tcl``): 2.45 ns at 2.0, and at
       2.1 the flow's error against the sign-off. That read 0.47 ns in run 021 and 0.52 ns on the
       first trial (placement estimates, end point by end point), so 2.1 takes 0.55 ns. 2.0's
       rebuild gives its DEF byte for byte.
     - Run 029: the two trials' repair logs and cell areas against 2.0's, ``scripts/timing_gap.py``
       on the finished trials, the 2.0 rebuild's DEF
   * - 2.1-S2
     - The budget of ``irq`` and ``status*`` was counted from the clock pin, with the launch
       registers moved onto an early branch, which would fail the clocks check and shorten the
       output hold path.
     - serious
     - 4.70 ns from the mean arrival of ``core_clk`` at its registers, the launch registers within
       300 ps of it, no tree change (specification, "Budgets at the core's ports").
     - Sign-off ``slack`` (output setup 1.82 ns on 2.0's layout at 10 ns, 1.50 ns on the trial) and
       ``clocks`` (19 of 19 on both), run 029
   * - 2.1-S3
     - The slack premise of 2.70 ns left out the gating check of the core root gate, estimated at
       0.18 ns after the 2.5 ns cut from run 024's 2.605 ns.
     - serious
     - The gating checks are a class of the study, with the root gate on its own row. The root
       gate read 0.88 ns on 2.0's layout at 10 ns (3.31 ns at 12.5 ns, more than run 024's 1.1
       layout had) and 1.54 ns on the trial, so it needs none of the ranked means.
     - Run 029, gating rows; wake figure 4 cycles at 10 ns (``test=crossing``)
   * - 2.1-S4
     - The spare distance, met at 147.9 um in 2.0 with a repair buffer as the worst cell, would be
       lost to more repair.
     - serious
     - Judged on the repaired trial: 121.2 um, met. The trial's spare stage added 13 groups to the
       49 lattice points (2.0: 9), so 62 groups and 8,145 um2 exceed the 60 groups and 7,884 um2
       of the spare targets. Open: the lattice is derived again from the 2.1 placement.
     - ``make spare-report`` on the trial, run 029
   * - 2.1-S5
     - Points of detail: (a) period figures outside the constraints, (b) one phase between equal
       clocks in the stop interrupt run, (c) documents that say 80 MHz and SRAM estimates, (d) the
       locked pending list.
     - minor
     - (a) The hand-off port timing script and the loss estimate read ``constraints/periods.sdc``,
       and the chain-end delays are 30% of their chain's period in the constraints. (b)
       ``test=stop_irq`` runs at 10.03 ns. (c) The interface, integration and specification name
       100 MHz for 2.1; SRAM figures stay estimates. (d) Not taken: the lock's pending list of the
       one row ``*`` is not replaced by 2.0's three mutant rows, because the lock holds the
       bench's text and ``tb/pending`` stays the project's own record of its misses, as in every
       release since 1.1.
     - (a) The 2.0 rebuild's DEF and the constraints of both grades as written by the timer (run
       029); (b) ``make phase-probe`` and its failing case; (c) the documents; (d) ``signoff lock``
   * - W1
     - The utilization window and the spare limits would be taken from the trial that they judge,
       and 2.1 keeps a starting utilization far above the requirements' 48%.
     - serious
     - The trial placed at 66.8% and finished at 68.8%, inside 2.0's window of 66.5% to 70%, so 2.1
       keeps 2.0's window as a fixed limit and the spare targets stay 2.0's. The 48% is the open
       item of the compact derivative (F1, V1), not taken again here.
     - ``make check-floorplan`` on the trial, run 029
   * - W2
     - The route stage's margin of 0.2 ns lies below run 021's 0.30 ns on extracted wires.
     - serious
     - The 0.30 ns was read in ``shift`` and the route stage repairs ``func``. On the trial's
       finished layout, the route stage's own extraction read at most 0.014 ns above the
       sign-off's in ``func``, so 0.2 ns stands; the specification names the stage of each figure.
     - ``scripts/timing_gap.py``, run 029
   * - W3
     - The offered rate of the sustained workload at 100 MHz is not given, so 46 cycles a fit
       might be read on a lane that waits.
     - serious
     - The workload's bursts are 552 core cycles at either period, so the offered rate scales with
       the core clock (362,000 events/s at 100 MHz) and the power run is the same run at 10 ns.
       Not taken: a goal on delivered events/s, since the locked goals count fit cycles.
     - ``test=workload`` at 10 ns (45.33 cycles a fit), sign-off ``power``, run 029
   * - W4
     - Static drop at 100 MHz is not worked out again.
     - serious
     - The trial's full sign-off judges ``ir`` at the 10 ns workload's power. 2.0 dropped 2.62 mV
       at 52.3 mW against 48 mV, so no grid change is expected.
     - Sign-off ``ir`` on the trial, run 029
   * - W5
     - Recovery of the core reset tree and the ``irq`` paths have no estimate at 10 ns.
     - serious
     - Both are classes of the study: recovery 6.0 ns on 2.0's layout (core reset tree) and
       5.28 ns on the trial, ``irq`` and ``status*`` 1.84 and 1.50 ns.
     - Run 029
   * - W6
     - The ``irq`` budget counts from the registers' mean arrival, which holds only if the top
       balances its capture flops to it, and the port load is not stated.
     - serious
     - Not taken in this text: the port budgets count from the mean arrival in every release, the
       integration notes tell the top so, and the locked limits declare 100 fF on every output.
       The 2.1 views and their port timing against 2.0's follow with the release.
     - ``make handoff-checks`` on the trial's views, run 029
   * - W7
     - The hand-off of the faster part is not defined, and "abstract" is ambiguous.
     - serious
     - 2.1 is its own layout in 2.0's outline, with the LEF abstract (outline, pins, obstructions)
       of 2.0; every view names release 2.1 (``make GRADE=2.1 views``). The full DEF hash of the
       2.0 rebuild is given.
     - ``make view-release`` on the trial's views, run 029
   * - W8
     - Equal periods fix the crossing phase in every run but ``test=stop_irq``.
     - minor
     - Not taken: ``test=crossing`` at 10.03 ns passed with seeds 1 to 4 but read a wake of 3
       cycles, where at 10.0 ns its fixed phase gives the 4-cycle wake that the goal must see.
       The other runs stay at the constraints' period, as the bench and power checks need.
     - ``test=crossing`` at both periods, run 029
   * - H1
     - The link is down 1 s at 290,000 events/s and the run leaves as five markers. With the link
       back, the first (65,535 numbers) waits in the combiner behind a full output FIFO, and a core
       domain reset destroys it. The gap to the next marker is 65,535 modulo 2^16, which the 2^15
       rule took as none, so 65,535 numbers never left.
     - serious
     - The combiner counts the numbers its slots cover in the chip reset class, the hold moves the
       count to a lost count, and the gap is the lost count plus the rest modulo 2^16, sent as
       markers of at most 65,535 with bit 7 alone (specification, "Event combiner").
     - ``test=domain_reset`` (a core reset with a full marker in the combiner), run 031
   * - H2
     - A ``core_clk`` stop that keeps a burst's first event in the record FIFO until the second is
       decided loses the second with bit 6 alone (in run 031 after stops of 39 to 78 cycles), so
       the stop and restart test fails whatever the marker rule.
     - serious
     - Not taken: flagging such a loss needs the acquisition side to see ``core_clk`` (a beat from
       the ungated core root through a synchronizer), which takes ports of ``event_builder`` and
       changes in ``clk_rst_ctrl`` and the top, and keeping the event needs more record storage
       than the eight entries the requirements set. The miss stands in ``tb/pending``.
     - ``test=stop_restart``, run 031
   * - H3
     - The link section gave bit 7 of a marker as "one of them was cut", the "Events" section also
       flags markers between cut ones, and ``EVENTS_CUT`` grows by a whole marker for each.
     - minor
     - The link section points to the rule in "Events", and the ``EVENTS_CUT`` row says that
       every event of a marker with bit 7 counts.
     - ``test=overflow`` (second link outage, bit 7 on the marker between two cut ones)
   * - H4
     - The marker indices were compared as plain unsigned numbers. A run of 68,698 markers in all,
       never more than 27,031 of them unwritten, wraps the open index past the cut indices, and
       both cut markers leave without bit 7.
     - minor
     - The cut range is two indices with two flags (the first written, the last not yet), compared
       for equality only, which holds while fewer than 65,536 markers are unwritten at once; the
       interface states that modulo.
     - Not simulated: the case needs more than 4 x 10^9 lost events
   * - H5
     - ``EVENTS_OVERFLOW`` and ``EVENTS_CUT`` did not say whether they wrap or saturate, and one
       run can now pass 2^32 events.
     - minor
     - The register table says that the counters count modulo 2^32.
     - Register table of the interface
