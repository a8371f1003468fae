Ferrite-MVT specification
=========================

``ferrite_mvt`` is the digital back end of a 16-channel SiPM readout ASIC for PET. The TDC bank
reports when each channel's pulse crosses four thresholds on its rising and falling edges. The
block groups these crossings into events, fits a bi-exponential template to each channel's eight
crossings, combines the channels of an event into energy, crystal and time, and sends 12-byte event
records to the serializer. It is built in sky130 (sky130_fd_sc_hd) with a core clock of 80 MHz
(100 MHz in the 2.1 speed grade), about 38,000 cells and seven SRAM macros.

Ports, registers, the record format and the outcome of requests that meet are in
``interface.rst``. This document gives the units, the internal formats, the fit arithmetic, the
clocks and resets, and the floorplan.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Unit (module)
     - Clock
     - Function
   * - ``hit_capture`` x4
     - acq
     - Registers one hit port at the north edge, dropping hits of masked channels
   * - ``time_base``
     - acq
     - 40-bit timestamp cleared by ``time_sync``, stale flag
   * - ``chan_record`` x16
     - acq
     - Eight slot offsets and a slot mask for one channel
   * - ``event_builder``
     - acq
     - Window, event number, record count, FIFO writes, pending marker
   * - ``acq_stop_ctrl``
     - acq
     - Stop handshake and ``acq_stop_ack``
   * - ``rec_fifo``
     - acq, core
     - Record FIFO, 8 entries, Gray pointers
   * - ``dispatcher``
     - core
     - Hands records to free lanes, markers and event headers to the combiner
   * - ``fit_lane`` x ``N_LANES``
     - core
     - Four Gauss-Newton iterations per channel, with its model table
   * - ``event_combiner``
     - core
     - Energy, centroid, crystal, gain, offset and walk; event order and cut ranges
   * - ``out_framer``
     - core
     - Packs event records into the output FIFO, counters and interrupt status
   * - ``out_fifo``
     - core, link
     - Output FIFO, 4 entries of 96 bits
   * - ``link_tx``
     - link
     - Byte interface to the serializer
   * - ``apb_regs``
     - apb
     - Registers, request handshake into the core domain
   * - ``synchronizer`` (``u_mask_sync``)
     - acq
     - ``CHANNEL_MASK`` into the acquisition domain, one two-stage synchronizer a bit
   * - ``table_access``
     - core
     - Table select, address and data; core-served registers
   * - ``clk_rst_ctrl``
     - all
     - Test clock muxes, core root gate and wake, reset synchronizers, domain reset requests

``N_LANES`` is a parameter of ``ferrite_mvt`` from 2 to 4, set to 3. The throughput target needs at
least 3 lanes at 136 cycles a fit.

Acquisition
-----------

Each ``hit_capture`` registers its port at every ``acq_clk`` edge. Its valid register takes
``hitq_valid`` only while the stop controller accepts hits and the channel's bit of the
synchronized mask is clear. The port selects that bit from its four by ``hitq_chan`` and gates the
valid with it in the same cycle, so a masked hit never reaches the builder. The mask register
(``CHANNEL_MASK``) is a load-enable register on the free-running ``apb_clk``, like the other local
registers, with no clock gate. Its 16 two-stage synchronizers on ``acq_clk`` (``u_mask_sync``) take
the chip reset, so an acquisition domain reset keeps the mask. Each hit reads one bit, so no bit
has to agree with another and the bits are synchronized one by one.

The select and gate lengthen the hit port's input path to ``cap_valid``, whose timing before and
after the ECO is in the integration notes ("Release 1.2"). The crossing from ``CHANNEL_MASK`` to the first synchronizer stage is held to 5 ns in the
ECO's constraints (half an ``acq_clk`` period), which keeps the bound of the interface with room
for the difference between the ``apb_clk`` and ``acq_clk`` insertion delays.

The event builder opens a window
on the first accepted hit and takes the event number from a counter that only ``rst_n`` clears.
Offsets are computed from the window's age counter in the event builder, which ``time_sync``
never touches, so a time sync inside a window cannot corrupt offsets. With ``WINDOW`` at most 255
cycles an offset fits in 13 bits.

The builder has four states: idle, collecting, writing and streaming. While it writes or streams,
a new window may open; that window stores no hits and its event joins the pending marker at close.
The free-entry count is taken from the write pointer and the synchronized read pointer, and counts
writes in flight, so a decision never overfills the FIFO. The pending marker holds a run of lost
numbers as markers of 65,535 events: the first number of the head marker, the index of the head
marker and of the open marker that new losses join, the open marker's count, and the indices of the
first and last markers that hold a cut event, with a flag for each (the first has been written,
the last has not). The head marker is written when at least one entry is
free and no event is being written. It leaves with a count of 65,535 while the open marker is a
later one, and then the next head starts 65,535 numbers on. An event's records may follow only the
run's last marker, so an event decided while more than one marker is left joins the run. The
indices are 16 bits and are only compared for equality, which gives the modulo in the interface.

The stop controller registers ``acq_stop_req`` at the port. A request is taken at edge ``S`` when
it is sampled high there, the controller is not waiting, and ``acq_stop_ack`` is low after that
edge. This includes the edge at which the acknowledge falls, so a request sampled high there is
taken at once (``S = L+1`` in the interface). From that
edge on the hit registers accept nothing, so the hits sampled at ``S`` are the last that reach the
builder. The controller gives the builder ``stop_close`` for the one cycle after ``S`` and then
waits, still holding the hit registers off, until the builder is idle. It raises ``acq_stop_ack``
and lowers it at the edge after the first edge, from the rise on, at which the request is sampled
low. The waiting state, not the request, holds the hits off, so a request that falls before the
acknowledge is carried through in the same way.

At edge ``S+1`` the builder closes the open window with the cut flag. This includes a window that
the hits of ``S`` open (it closes at the edge at which it would open, holding those hits alone) and
a window that would close normally at ``S+1``. A cut event is decided at ``S+2`` and written only
when it fits with no marker pending; it never streams. An event whose window closed normally at
``S`` (its last hits sampled at ``S-1``) is decided in the ``stop_close`` cycle. When it is not
written (no room, a marker pending, or a stream) it joins the pending marker with the cut flag,
whatever kept it out, so that the rule at the port needs no count of free entries. A write of at
most eight records finishes, and a stream stops after the record written at ``S+1``. No marker is
written from ``S+1`` up to and including the edge at which ``acq_stop_ack`` falls, so an event that
the stop closes while a marker is pending joins that marker, which keeps the marker ahead of every
later number.

At the first edge of ``hold`` before an acquisition domain reset, the open window and any unfinished
write are ended and the FIFO pointers freeze. A record write at the edge at which the reset request
reaches the domain still lands, and the event's later writes do not. If a marker is pending, the destroyed event's number
is added to it with the cut flag, which keeps the marker's numbers consecutive; otherwise the
combiner reports the number as a gap.

Record FIFO entry
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 10 70

   * - Field
     - Bits
     - Meaning
   * - ``marker``
     - 1
     - The entry is an overflow marker
   * - ``cut``
     - 1
     - The event was cut by a stop (record), or a covered event was (marker)
   * - ``event_num``
     - 16
     - Event number, or first number covered by a marker
   * - ``count``
     - 16
     - Records of the event (1 to 16), or events covered by a marker
   * - ``rec_index``
     - 4
     - Position of this record within its event, 0 first
   * - ``chan``
     - 4
     - Channel
   * - ``mask``
     - 8
     - Slots that hold a crossing
   * - ``offset[8]``
     - 8 x 13
     - Slot offsets in codes from the event's open time
   * - ``timestamp``
     - 40
     - Timestamp of the event's open edge ``E0``
   * - ``stale``
     - 1
     - No ``time_sync`` since the last reset or stop

An entry is 195 bits. The FIFO stores entries in flip-flops written on ``acq_clk`` and read through a
multiplexer on the core side, qualified by the synchronized write pointer.

Core
----

Dispatcher
~~~~~~~~~~

The dispatcher reads entries in order. For the first record of an event (``rec_index`` 0) it sends
an event header (number, count, timestamp, cut, stale) to the combiner, then hands the record to
the lowest-numbered lane whose input buffer is empty, whether or not it is fitting (a three-record
event from idle goes to lanes 0, 1, 0). Markers go to the combiner in order with the headers. After a
core domain reset it drops records until one with ``rec_index`` 0 or a marker. If an event starts,
or a marker arrives, before all records of the previous event were read, it sends the combiner a
close of the previous event with the number of records actually handed out, and that event is cut.
The header of an event goes to the combiner with its first record, so that the combiner knows an
event whose fits are still in the lanes; otherwise a marker that passes those fits would make the
combiner report the event as a gap before its fits arrive.

The combiner takes at most two events or markers at once. The dispatcher waits before a header while two events
are open in the combiner, so records of a third event stay in the FIFO.

Fit lane
~~~~~~~~

A lane fits one channel record in exactly 136 core cycles, four iterations of 34 cycles, and
accepts the next record into its input buffer while it fits, so it starts the next fit in the cycle
after it finishes. Each iteration makes one pass over the eight slots, one model-table read a cycle,
with interpolation inside the bin and five products accumulated in parallel, and then the time step
with one division. The last iteration also divides for the amplitude.

The arithmetic below is exact: every result is an integer, shifts are arithmetic (floor), and the
reference model computes the same bits.

Inputs: the record's mask and offsets ``off[s]`` for slot ``s = 2*thr + edge``, the level
``y[s] = LEVEL[thr]`` (12 bits unsigned), the channel's shape ``sh`` from ``SHAPE_SELECT``, and
``FIT_LEAD``. Times are in 1/16 code (Q.4).

1. Start: ``t0 = 16 * (min over valid s of off[s] - FIT_LEAD)``, signed 18 bits.
2. For each iteration ``i`` = 0 to 3, for each valid slot ``s``:

   * ``tau = 16*off[s] - t0``.
   * If ``tau < 0`` or ``tau >= 8192`` (past 128 bins of 4 codes): ``f = 0``, ``d = 0``.
   * Else ``bin = tau[12:6]``, ``phi = tau[5:0]``, word ``w = table[{sh, bin}]``,
     ``v = w[11:0]`` unsigned, ``d = w[27:16]`` signed, and
     ``f = clamp(0, 4095, (16*v + d*phi) >>> 4)``.
   * Products: ``f*f``, ``y*f``, ``d*y``, ``d*f``, ``d*d``.

   Invalid slots add nothing. The sums are ``Sff``, ``Syf``, ``Sdy``, ``Sdf``, ``Sdd``.
3. Normalize: ``M`` is the largest of ``Sff``, ``Syf``, ``|Sdy|``, ``|Sdf|``, ``Sdd``; ``k`` is the
   smallest ``k >= 0`` with ``M < 2^(15+k)``; each sum ``X`` becomes ``X' = X >>> k``.
4. ``U = Sdy'*Sff' - Syf'*Sdf'`` and ``V = Sff'*Sdd' - Sdf'*Sdf'``.
5. Normalize: ``M2`` is the larger of ``|U|`` and ``|V|``; ``j`` the smallest ``j >= 0`` with
   ``M2 < 2^(15+j)``; ``U' = U >>> j``, ``V' = V >>> j``.
6. ``N = Sff'*U'`` and ``D = Syf'*V'``. If ``D <= 0`` the step is 0, else
   ``step = (16*N) / D`` truncated toward zero and clamped to -64 to 63 (four codes).
7. ``t0 = t0 - step``, saturated to the signed 18-bit range.
8. In iteration 3 only: ``amp = 0`` if ``Sff = 0``, else ``min(65535, (4096*Syf) / Sff)``
   truncated, from the sums of step 2 before normalization (before the last update of ``t0``).

A record always holds at least one crossing. The step is clamped to four codes because a larger
first step from a start several codes early can pass every rising crossing; the falling crossings
alone then give ``D <= 0`` and the fit stays there. The step is also 0 whenever ``V' <= 0`` after
the shift. The floor of step 3 gives that when ``Sdd`` is small against the largest sum, although
``V`` is positive, so a start far enough from the pulse stays where it is.

A record holds a channel's crossings as its hit port delivers them: one crossing in each ``acq_clk``
cycle, the first of those that fall in the cycle. On such records the reference model's integer fit
was compared with the least-squares fit of the same record (the start of smallest residual) for
bi-exponential templates ``exp(-t/td) - exp(-t/tr)`` with a rise time constant ``tr`` of 1 to 8 ns
and a decay time constant ``td`` of 25 to 40 ns, the default levels, starts spread over one
``acq_clk`` cycle and 1,200 pulses per template and lead (run 032). On pulses of 2,800 to 16,000,
which cross all four levels, the share of pulses more than one code off is:

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - ``FIT_LEAD``
     - ``tr`` 1 ns
     - 2 ns
     - 4 ns
     - 6 ns
     - 8 ns
   * - 0, 1, 4, 5
     - 0
     - 0
     - 0
     - 0 to 0.2%
     - 0
   * - 2, 6, 10, 14
     - 68 to 99%
     - 48 to 50%
     - 6.8%
     - 0 to 0.2%
     - 0
   * - 3, 7, 11, 15
     - 90 to 99%
     - 77 to 79%
     - 53 to 54%
     - 34 to 45%
     - 19 to 30%
   * - 8, 9
     - 12 to 17%
     - 0
     - 0
     - 0 to 0.2%
     - 0
   * - 12, 13
     - 99%
     - 0 to 20%
     - 0
     - 0 to 0.2%
     - 0
   * - 16, 17
     - 100%
     - 94 to 99%
     - 0.1 to 0.6%
     - 0.1 to 0.8%
     - 0 to 0.3%
   * - 18 to 20
     - 100%
     - 100%
     - 99.9 to 100%
     - 93 to 100%
     - 85 to 100%

Ranges span the two decays and the leads of a row. At each of ``FIT_LEAD`` 0, 1, 4 and 5, two of the
9,600 pulses miss, by at most 1.5 codes. Leads of 3 modulo 4 miss by 1.2 codes on average on rises
of 4 to 8 ns, at most 1.3 codes up to lead 11 and 1.55 at lead 15. For rises of 2 to 8 ns the shares
repeat with a period of four codes, one table bin, up to lead 11, as the start's place within a bin
does. On pulses of 300 to 2,800, which cross fewer levels, leads 0, 1, 4 and 5 miss in up to 3.8% of
pulses with ``tr`` of 6 or 8 ns, by up to 10.3 codes, and in at most 1 of 1,200 with ``tr`` of 1 to
4 ns.

The result is ``t0`` after the fourth update and ``amp`` from step 8.

With ``f = F/4096`` and ``f' = D/4096`` per code, steps 4 to 6 give the Gauss-Newton step with the
amplitude eliminated, ``dt = Sff (Sf'y Sff - Syf Sf'f) / (Syf (Sff Sf'f' - Sf'f^2))``, since the
common shifts cancel between ``N`` and ``D``, as long as ``V'`` stays positive. Holding the amplitude fixed during the time step (the
earlier form ``(Sf'y Sff - Syf Sf'f) / (Syf Sf'f')``) converges too slowly on records without
trailing crossings: with a linear rise, crossings at 1 to 4 ns and a start 1 ns late, its error
after four iterations is still 0.37 ns, against under 1 ps for the form above.

Schedule of one iteration, by phase 0 to 33:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Phase
     - Operation
   * - 0 to 7
     - Slot ``s`` = phase: ``tau``, range check, table address registered
   * - 1 to 8
     - Address at the macro; the only cycles in which the pass uses the table port
   * - 2 to 9
     - Table word registered after the falling edge
   * - 3 to 10
     - Interpolation ``16*v + d*phi`` as a sum and carry pair
   * - 4 to 11
     - Final add, shift, clamp; ``f``, ``d`` and ``y`` registered
   * - 5 to 12
     - Five product trees, cut before their final adders
   * - 6 to 13
     - Five accumulators, each a prefix adder
   * - 14, 15
     - Shift ``k``, sums normalized; in iteration 3 the amplitude division runs in phases 15 to 22
   * - 16 to 20
     - Cross products on one shared multiplier: ``U`` ready after phase 18, ``V`` after 20
   * - 21, 22
     - Shift ``j``, ``U'`` and ``V'``
   * - 23 to 25
     - ``|N|`` and ``D``
   * - 26 to 29
     - Divider load and overflow test (quotient of 64 or more), three radix-4 steps for 6 bits
   * - 30
     - ``t0`` update, saturated
   * - 31 to 33
     - Free; phase 33 of iteration 3 writes the result

One divider serves the amplitude (phases 15 to 22 of iteration 3) and the step (26 to 29). A record
accepted at edge ``X`` starts phase 0 two cycles later, and its result is valid after edge
``X+138``. The channel's shape and ``FIT_LEAD`` are taken when the fit starts; a new value of
``LEVEL`` is used from the next pass. A table access from APB takes the first cycle that the pass
leaves free, at most 12 cycles after the request.

Event combiner
~~~~~~~~~~~~~~

The combiner holds up to two events. An event is complete when it holds as many fits as its count
(or as its close from the dispatcher). For a complete event, with ``amp[c]`` and ``t0[c]`` of its
channels:

* ``E = sum amp[c]`` (20 bits).
* ``X = sum amp[c]*w[c mod 4]`` and ``Y = sum amp[c]*w[c div 4]`` with ``w = 0, 21, 42, 63``.
* ``x = X div E`` and ``y = Y div E`` (0 to 63), both 0 when ``E = 0``.
* Crystal ``n`` = byte ``a mod 4`` of crystal map word ``a div 4``, ``a = 64*y + x``.
* If ``n >= 144``: no crystal (flag bit 4), crystal byte 255, ``gain = 0x4000``, ``offset = 0``.
  Else ``gain`` and ``offset`` from word ``n`` of the gain table.
* ``energy = min(65535, (E*gain) >>> 14)``.
* ``walk`` from word ``energy >>> 8`` of the walk table.
* The reference channel has the largest ``amp``, the lowest channel on a tie.
* ``time = (512*timestamp + t0[ref] + offset + walk) mod 2^48``.

Events leave in event-number order. The combiner keeps ``emit_next``, the next number to send, in a
register cleared only by ``rst_n``. Before it sends an event or marker with first number ``m``, the
numbers from ``emit_next`` up to it are sent first as markers with bit 7 of at most 65,535 numbers
each. Numbers destroyed by a domain reset are reported so. A core domain reset can destroy markers
of a long run in the combiner, more than 2^16 numbers, so the count is not taken modulo 2^16
alone. The combiner counts the numbers that its slots cover, in the chip reset class, and the hold
cycle before a core reset moves that count, with the numbers of a message that the dispatcher
offers, to a 24-bit lost count. The gap is the lost count plus ``m - emit_next - lost`` modulo
2^16, which adds the numbers of the dispatcher's entry (at most 65,535). Nothing else is destroyed
unseen, since the records that the dispatcher drops after the reset belong to events already
counted. The lost count falls by each gap marker sent.
``emit_next`` moves only when a record enters the output FIFO, and the combiner hands the framer a
record only when the framer is empty, so a core reset cannot destroy a record whose number has
already been passed.

Output
~~~~~~

The framer writes one 96-bit entry per event record into the four-entry output FIFO. The link side
sends its bytes, and moves the read pointer only after the twelfth byte. It keeps a flag, cleared
only by ``rst_n``, that marks a record in mid-transfer, so that after a link domain reset it sends
that record again with bit 7 set.

Clocks
------

Each functional clock enters through a clock mux (``clk_mux``) selected by ``test_mode``, so that
``test_clk`` drives every tree in scan shift. ``core_clk`` then feeds two clock gates of the same
cell (``clk_gate`` on sky130_fd_sc_hd__sdlclkp_4): the root gate, whose enable comes from
``clk_rst_ctrl``, and an always-enabled gate for the ungated branch. The ungated branch clocks the
gate controller, the write-pointer synchronizer of the record FIFO that decides "not empty", the APB
request synchronizer, the core reset synchronizers, and the synchronizer and registers behind
``status[1]`` and ``status[2]``, so that a reset of the acquisition or link domain shows while the
gate is closed. Both gates take ``scan_en`` as test enable.

The gate opens on a synchronized "not empty" or APB request with no register between the second
synchronizer stage and the gate's enable: two ungated edges to synchronize, the gate's latch opens
while the clock is low, and the next edge passes, so the first gated edge comes within 4
``core_clk`` edges of the write.

The bench's stop and restart run (``test=stop_restart``) stops each clock 30 times in 40,000 core
cycles of the sustained workload, at random times, for lengths drawn uniformly: ``acq_clk`` 100 to
2,000 ns (10 to 200 cycles) through the stop handshake, ``core_clk`` 50 to 1,000 ns (4 to 80
cycles at 12.5 ns, 5 to 100 at 10 ns) and ``link_clk`` 100 to 2,000 ns (2.5 to 50 cycles). A
``core_clk`` stop that keeps the first event of a burst in the record FIFO until the second is
decided loses the second to overflow with bit 6 alone, not flagged as cut, so the block misses the
requirement's stop and restart test. In run 031 such losses followed stops of 39 to 78 cycles.

Register-bank clock gating
--------------------------

Most registers of the block load far less often than their clock ticks. Release 1.0 built them as
enable flip-flops (a hold multiplexer in front of every D), each clocked on every edge. From release
1.1 on, a bank of such registers takes a gated clock instead. A bank is a set of registers with
exactly one load condition. The gate's enable is that load condition as it stood in 1.0, with
every term (``~hold``, ``run`` and the state or phase terms), so every register loads on the same
edges as before and holds its value in between. A lane or combiner enable written without its
``~hold`` term would load a register whose input depends on its own value (``t0`` on its update
phase) again on every held edge.

Rules:

* A bank is gated when its load condition is low in most cycles of the sustained workload and it
  holds at least 8 flip-flops. Banks loaded in most cycles, and smaller ones, stay on the free
  clock with their enable multiplexer.
* A gate is a ``clk_gate`` instance (sky130_fd_sc_hd__sdlclkp_4, latch-based). Its ``test_en`` is
  the block's ``scan_en``, so that in scan shift every gate is open and every register takes
  ``test_clk`` through its tree. In capture (``test_mode`` high, ``scan_en`` low) the gates follow
  their functional enables.
* A register of a gated bank is a plain D flip-flop in the RTL (no enable). Scan insertion makes it
  a plain scan flip-flop.
* Bank gates sit behind the gates of the clock root. A core bank is gated by its own gate and by
  the core root gate in series, and loads only when both are open, exactly as the 1.0 enable
  flip-flop did behind the root gate.
* The latch of the gate is transparent while the clock is low, so the enable must settle before
  the rising edge, like the D of a flip-flop, and may change while the clock is high. Clock gating
  setup and hold are timed in ``func`` and ``shift`` at ss and ff.

Banks
~~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Gate
     - Registers (RTL)
     - Flip-flops
     - Enable
   * - ``chan_record`` (16)
     - ``g_slot[s].u_offset_gate``
     - ``offset[s]``, one gate a slot
     - 13
     - ``slot_load[s]``
   * - ``event_builder``
     - ``u_window_number_gate``
     - ``window_number``
     - 16
     - ``opening``
   * - ``event_builder``
     - ``u_event_time_gate``
     - ``event_timestamp``, ``event_stale``
     - 41
     - ``opening & ~open_doomed``
   * - ``event_builder``
     - ``u_writer_event_gate``
     - ``wr_number``, ``wr_cut``
     - 17
     - ``closing & ~doomed``
   * - ``event_builder``
     - ``u_marker_number_gate``
     - ``marker_first``, ``marker_head``
     - 32
     - ``marker_start | marker_advance``
   * - ``event_builder``
     - ``u_marker_count_gate``
     - ``marker_count``
     - 16
     - ``marker_start | marker_extend``
   * - ``event_builder``
     - ``u_marker_open_gate``
     - ``marker_open``
     - 16
     - ``marker_start | marker_roll``
   * - ``event_builder``
     - ``u_marker_cut_gate``
     - ``marker_cut_last``
     - 16
     - ``marker_start | marker_cut_join``
   * - ``event_builder``
     - ``u_marker_cut_first_gate``
     - ``marker_cut_first``
     - 16
     - ``marker_start | (marker_cut_join & ~marker_cut_open & ~marker_cut_reached)``
   * - ``rec_fifo``
     - ``g_entry[i].u_entry_gate``
     - ``entries[i]``, one gate an entry
     - 195
     - ``write`` and write pointer at ``i``
   * - ``dispatcher``
     - ``u_entry_gate``
     - ``entry``
     - 195
     - ``fifo_rd_en``
   * - ``dispatcher``
     - ``u_header_gate``
     - ``event_num``, ``event_count``
     - 21
     - ``send_header``
   * - ``dispatcher``
     - ``u_message_gate``
     - ``msg``
     - 76
     - ``send_close | send_marker | send_header``
   * - ``fit_lane`` (3)
     - ``u_buffer_gate``
     - ``buf_event``, ``buf_chan``, ``buf_cut``, ``buf_mask``, ``buf_offset``
     - 133
     - ``take``
   * - ``fit_lane`` (3)
     - ``u_first_gate``
     - ``buf_first``
     - 13
     - ``~hold & buf_full & ~buf_primed``
   * - ``fit_lane`` (3)
     - ``u_work_gate``
     - ``work_event``, ``work_chan``, ``work_cut``, ``work_mask``, ``work_offset``, ``work_shape``
     - 135
     - ``~hold & start``
   * - ``fit_lane`` (3)
     - ``u_t0_gate``
     - ``t0``
     - 18
     - ``~hold & (start | fitting & phase == PHASE_UPDATE)``
   * - ``fit_lane`` (3)
     - ``u_sram_addr_gate``
     - ``sram_addr``
     - 9
     - ``~hold & (read_slot | tab_issue)``
   * - ``fit_lane`` (3)
     - ``u_word_gate``
     - ``word_q``
     - 32
     - ``~hold & (c_read | tab_read_c)``
   * - ``fit_lane`` (3)
     - ``u_cross_u_gate``
     - ``u_q``
     - 32
     - ``run & phase == PHASE_CROSS_FIRST + 3``
   * - ``fit_lane`` (3)
     - ``u_numerator_gate``
     - ``numerator_q``
     - 30
     - ``run & phase == PHASE_CROSS_LAST``
   * - ``fit_lane`` (3)
     - ``u_amp_gate``
     - ``amp``
     - 16
     - ``run & last_iteration & phase == PHASE_AMP_RESULT``
   * - ``fit_lane`` (3)
     - ``u_result_gate``
     - ``out_fit``
     - 55
     - ``~hold & finish``
   * - ``multiply_accumulate`` (6 a lane)
     - ``u_product_gate``, ``u_total_gate``
     - ``product_sum_q``, ``product_carry_q``; ``total``
     - 54 and 27 (cross: 64 and 32)
     - ``multiply``; ``accumulate``
   * - ``normalizer`` (2 a lane)
     - ``u_scaled_gate``
     - ``scaled``
     - 80 or 32
     - ``apply``
   * - ``radix4_divider`` (a lane)
     - ``u_divisor_gate``, ``u_remainder_gate``
     - ``divisor_q``, ``overflow``; ``remainder_q``, ``low_q``, ``quotient``
     - 31; 62
     - ``load``; ``load | step``
   * - ``event_combiner``
     - ``u_fit_in_gate``
     - ``fit_in``
     - 55
     - ``run & |fit_valid``
   * - ``event_combiner``
     - ``u_acc_gate``
     - ``acc_*``
     - 76
     - ``run & fit_in_valid``
   * - ``event_combiner`` (2 slots)
     - ``g_slot[s].u_event_gate``
     - ``slot_marker``, ``slot_num``, ``slot_stale``, ``slot_time``
     - 57
     - ``run & insert_here``
   * - ``event_combiner`` (2 slots)
     - ``g_slot[s].u_count_gate``
     - ``slot_count``
     - 16
     - ``run & (insert_here | close_here)``
   * - ``event_combiner`` (2 slots)
     - ``g_slot[s].u_sums_gate``
     - ``slot_fits``, ``slot_energy``, ``slot_xsum``, ``slot_ysum``
     - 69
     - ``run & (insert_here | acc_here)``
   * - ``event_combiner`` (2 slots)
     - ``g_slot[s].u_reference_gate``
     - ``slot_has_ref``, ``slot_ref_amp``, ``slot_ref_chan``, ``slot_ref_t0``
     - 39
     - ``run & (insert_here | acc_here & ref_take)``
   * - ``event_combiner``
     - ``u_scale_gate``
     - ``scale_x``, ``scale_y``
     - 52
     - ``run`` in ``ENGINE_SCALE``
   * - ``event_combiner``
     - ``u_crystal_gate``
     - ``crystal``, ``no_crystal``
     - 9
     - ``run`` in ``ENGINE_CRYSTAL``
   * - ``event_combiner``
     - ``u_time_part_gate``
     - ``time_part``
     - 19
     - ``run`` in ``ENGINE_GAIN`` or ``ENGINE_WALK``
   * - ``event_combiner``
     - ``u_event_time_gate``
     - ``event_time``
     - 48
     - ``run`` in ``ENGINE_TIME``
   * - ``event_combiner``
     - ``u_frame_gate``
     - ``frame``, ``frame_next``, ``frame_pop``
     - 113
     - ``frame_load``
   * - ``event_combiner`` (4 tables)
     - ``g_table[t].u_addr_gate``
     - ``web_q[t]``, ``addr_q[t]``
     - 9 or 10
     - ``engine_read[t] | apb_here``
   * - ``event_combiner`` (4 tables)
     - ``g_table[t].u_din_gate``
     - ``din_q[t]``
     - 32
     - ``~engine_read[t] & apb_here``
   * - ``event_combiner`` (4 tables)
     - ``g_table[t].u_dout_gate``
     - ``dout_q[t]``
     - 32
     - ``read_pipe[t][1]``
   * - ``centroid_divider`` (2)
     - ``u_aligned_gate``, ``u_remainder_gate``
     - ``aligned``, ``bits``; ``remainder``
     - 31; 26
     - ``load | step``; ``load | step & fits``
   * - ``gain_multiplier``
     - ``u_multiplicand_gate``, ``u_product_gate``
     - ``multiplicand``; ``gain_bits``, ``high``, ``low``
     - 20; 38
     - ``load``; ``load | step``
   * - ``out_fifo``
     - ``g_entry[i].u_entry_gate``
     - ``entries[i]``, one gate an entry
     - 96
     - ``write`` and write pointer at ``i``
   * - ``link_tx``
     - ``u_byte_gate``
     - ``data_q``
     - 8
     - ``start | advance``
   * - ``apb_regs``
     - ``u_core_request_gate``
     - ``creq_write``, ``creq_addr``, ``creq_wdata``
     - 41
     - the request's load (``core_issue``)
   * - ``table_access``
     - ``u_request_gate``
     - ``req_write``, ``req_addr`` (register word address), ``req_wdata``
     - 41
     - ``capture``
   * - ``sram_512x32``, ``sram_256x32`` (7)
     - ``u_macro_gate``
     - the macro's ``clk0``
     - macro
     - ``~csb``

In the combiner, ``insert_here``, ``close_here`` and ``acc_here`` are a message inserted into,
closing, or an accumulation into slot ``s``. Every lane enable with a ``run`` term is the lane's
running phase, which ``~hold`` is part of. The 2,129 copies that the layout makes of these gates
(run 024) share their gate's enable.

A register with more than one load condition in the same bank (a slot field that loads on insert
and again on accumulate) is gated on the OR of its conditions and keeps a multiplexer that selects
which value it takes. A field is never put behind the OR of another field's conditions, since it
would then load on an edge where it held in 1.0.

The clock pin takes almost all of a seldom-loaded flip-flop's power (99.8% in run 020). The data
pins of all 1,664 slot flip-flops, whose offset input counts with the window age, take 0.02 mW
together, so no bank's data inputs are held steady.

SRAM clocks
~~~~~~~~~~~

Every SRAM is selected only on a cycle that reads or writes it (lane tables on a slot read or a
table access, combiner tables on an engine read or a table access). Only port 0 is used; port 1
has its clock tied low and is never selected. The macros' Liberty views charge their clock-pin
power on every ``clk0`` edge whether or not the macro is selected, so the SRAM wrapper passes
``clk0`` through its own gate, enabled by the select that the macro samples at that edge
(``~csb``). The macro then sees exactly the edges at which it reads or writes, and the falling edge
that follows each, on which it launches read data or writes.

A read-data register (``word_q`` of a lane, ``dout_q`` of the combiner) loads only from its
registered read strobe (``c_read`` or ``tab_read_c``, ``read_pipe[t][1]``), at the first edge after
the macro sampled the read. Two assertions hold this:

* In the SRAM wrapper, the macro's clock rises at every edge at which ``csb`` is sampled low and at
  no edge at which it is sampled high.
* In each unit, a read-data register loads at an edge only if its macro sampled ``csb`` low and
  ``web`` high at the edge before.

A missed macro edge leaves the previous word on ``dout`` with no unknown, so only the first
assertion shows it in simulation. SRAM timing stays an estimate (typical view only).

Gate placement and clock trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A gate drives at most one leaf cluster of the tree and takes the place of that cluster's leaf
buffer. After placement the flow splits the registers of each bank into clusters of at most 12
within 54 um (at most 60 um once the cells are legalized), gives each cluster its own copy of the
bank's gate on the bank's enable net, and places the copy at the cluster's center. A gate drives
fewer sinks than a ``clkbuf_8`` leaf, since 16 sinks behind ``sdlclkp_4`` gave 157 ps of clock
slew at tt against the 150 ps limit. Registers on free branches get ``clkbuf_8`` leaves of at most
16 within the same span. The tree builder then builds the trees from the clock muxes and the two
core root gates down to these leaf cells, grouping them 32 to a driver within 120 um, and
balances gated and free leaves with the gate delay counted (sdlclkp_4 takes 0.44 to 0.54 ns at ss
where a clkbuf_8 leaf takes 0.29 to 0.33 ns). The ungated core branch is a tree of its own, and
clock buffers behind its gate bring its mean arrival to that of the gated branch.

Core insertion must stay at most 3.5 ns, acquisition insertion at most 3.0 ns and skew at most
0.6 ns in every domain. With the 1.0 upper tree unchanged, a gate in place of the slowest 1.0 leaf
gives

    core: 3.197 - 0.29 + 0.54 = 3.447 ns (skew 3.447 - 2.958 = 0.489 ns)
    acq:  2.188 - 0.29 + 0.54 = 2.438 ns (skew 0.326 ns)

so the core tree has about 50 ps to spare, and no level may be added above the gates. Evening out
the routed trees by resizing tree cells made the core root buffer smaller and reached 3.58 ns, so
the trees stay as built. ``make clock-report`` checks every gate against the leaf limits and the
mean arrival of gated against free registers in each domain (within 0.15 ns).

A bank enable must settle before the clock edge at its gate, which comes up to 0.25 ns ahead of
the edge at the flip-flops, so it has a little less time than the 1.0 multiplexer path had. Gating
setup and hold are timed in ``func`` and ``shift`` at ss and ff with the other end points.

Resets
------

Each domain has a reset synchronizer (``rst_sync``: asynchronous assertion, two-stage synchronous
release) at its clock root for its domain reset, and a second one for its chip reset that only
``rst_n`` drives. The chip reset class holds FIFO pointers and their synchronizers, the event number
counter, the pending marker, ``emit_next``, the link's mid-record flag, and the core's copies of
the acquisition and link resets (``status[1]`` and ``status[2]``). The channel mask
synchronizers belong to it too. Control state, valid
bits and counters take the domain reset; data registers behind a valid bit take none.

A ``DOMAIN_RESET`` bit reaches its domain through a two-stage synchronizer on the domain's clock,
cleared by the chip reset. The synchronized request first holds the domain's FIFO pointer updates
and SRAM accesses for one cycle, and then drives the domain's reset synchronizer. An asynchronous
assertion straight from the APB register could otherwise clear a FIFO's write enable just before an
edge at which the pointer registers, which no reset clears, sample it, and leave a pointer that is
neither the old nor the new value. In ``test_mode`` the request is masked and the synchronizers pass
``rst_n`` unchanged, so scan shift times the same reset trees and a flush pattern cannot reset a
domain.

Floorplan
---------

This is the floorplan of release 2.0, the compact derivative. Release 1.4 (commit 5d5168e) keeps
the outline that the requirements set, a core sized for 48% starting utilization (3124.78 x
1561.28 um, die 4.979 mm2). Release 2.0 takes the same function, clocks, modes, ports and budgets
into a die of at most 3.60 mm2, for die cost, so its outline is set by the die instead. That packs
the core to about 68% starting utilization, denser than 48% and so a harder floorplan. The 68%
applies to 2.0 alone.

The seven macros take 1.80 mm2 (five 683.1 x 416.5 um and two 479.8 x 397.5 um). The topology is
that of 1.4 closed up. The two macro rows lie against the north and south core edges, each macro's
data edge faces the corridor between the rows, and paired macros face each other's address edge
across a 60 um channel. The south row sets the width and the rows with the corridor set the height:

    width  = 2 x 683.1 + 2 x 479.8 + 2 x 60.26 (channels) + 213 (south gap) = 2659.32 um
    height = 416.5 + 416.5 + 483 (corridor) = 1316.0 um

On the placement grid (0.46 um sites, 2.72 um rows) the core is 2659.72 x 1316.48 um, 3.501 mm2.
The gap and corridor figures below are those that the floorplan stage prints for the placed
macros, whose places are snapped to the site grid.
The die adds 10.12 um at the sides and 10.88 um at top and bottom, 2679.96 x 1338.24 um or
3.586 mm2, with width over height 2.003. Macros, placed cells and taps fill 67.0% of the core on
the first placement, and the clock trees and routing repair bring it to about 68%.

* The south row holds the two crystal map halves at the west end and the gain and walk tables at
  the east end, flush on the south edge, data edge north. The south gap between the crystal map
  and the gain table is 213.44 um. It holds all 113 south pins, the clock muxes and root gates of
  ``core_clk`` and ``apb_clk`` at their pins, and the APB registers. The reset synchronizers stand
  where placement puts them beside their trees, as in 1.4.
* The north row holds the three model tables, data edge south, its top edge 1.42 um above a
  multiple of 6.9 um so that the router's tracks line up with the macro pins (1.14 um below the
  core edge). Lanes 0 and 1 pair their address edges at the west end, and lane 2 stands flush at
  the east end with its address edge facing the north gap, which is 550.16 um wide. The gap holds
  the hit ports, the channel records, the time base, the event builder and the record FIFO.
* The corridor between the data edges is 482.26 um, 462 um of rows inside the halos. The lanes sit
  beside their tables, the combiner over the south gap and the output FIFO and link towards the
  east edge, where the link pins enter.
* Every macro keeps a 10 um routing-only strip on its other sides for the port-1 tie nets, and the
  three channels carry soft placement blockages.

The width over height follows from the gap and corridor widths, which are the floorplan's
constraints. The corridor carries every net between the rows, since the macros block met1 to met4,
and the first placement routed globally with no overflow and at most 27% of any layer's capacity
in use (run 028).

Pins
~~~~

Every port stays on its 1.4 edge, in 1.4's order along that edge, with 1.4's layers and sizes
(``flow/pins_1.4.tcl``, written from 1.4's abstract). Pin centres stand on routing tracks two
tracks apart (0.92 um on met2 at the north and south edges, 1.36 um on met3 at the east edge). In
1.4's order at that pitch ``rst_n`` would touch ``apb_clk`` and ``test_clk`` would touch
``core_clk``, so every clock pin and ``rst_n`` keeps five tracks from each neighbour.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Place
   * - North
     - 47: ``hit0`` to ``hit3``, ``acq_clk``, ``acq_stop_req``, ``acq_stop_ack``
     - five stretches in 1.4's order (``hit0``, ``hit1``, the clock and stop handshake, ``hit2``,
       ``hit3``), each centred in one fifth of the north gap between the halos (106 um a fifth)
   * - South
     - 113: APB, ``irq``, ``status``, ``rst_n``, ``time_sync``, ``core_clk``, ``apb_clk``, test pins
     - one stretch centred in the south gap, 111.3 um from the first pin centre to the last
   * - East
     - 11: ``link_clk``, ``link_ready``, ``link_valid``, ``link_data``
     - one stretch centred where the corridor meets the east edge

The hit ports could instead stay spread over the whole north edge above a thin acquisition band, as
in 1.4. A band of 40 um takes the same height from the corridor, since the die cannot grow. Both
were placed and routed globally (run 028): the band gave no overflow either, but the worst hit
port path had 3.05 ns of setup slack on placement wires against 3.75 ns in the gap (``hit0`` runs
1 mm along the band to its capture register), the corridor lost 41 um, and the spare groups did not
fit the band without giving up their margins. The hit ports therefore enter in the north gap, and
the top routes them there (integration notes, "Release 2.0").

The layout scripts place the macros and pins by query from these rules (``flow/1_floorplan.tcl``),
and ``scripts/check_floorplan.tcl`` holds the placed design to them, pin order and pin spacing
included.

Channel mask
------------

``CHANNEL_MASK`` came in release 1.2 as ECO 1, a patch built into the routed layout of release
1.1 (commit 6a2b2de keeps that flow). From release 1.3 it is part of the RTL: the register at
0x040 on ``apb_clk`` (reset by ``rst_n`` only), one two-stage synchronizer a bit on ``acq_clk``
in the chip reset class, and the gate at each hit port's capture (interface, "Channel mask").
Each synchronized bit is read alone, so the bits need not agree; the path into each first stage is
bounded by half an ``acq_clk`` period (``constraints/func.sdc``), which keeps the interface's
three-edge bound with room for the difference of the two trees' insertion.

Spare cells
-----------

From release 1.3 the layout carries spare cells, so that a fault found once the base layers are
made can be mended in the metal layers alone. A metal fix joins existing spares with new wires and
vias; it cannot add, move or resize a cell. What is put down now is all that such a fix will have.

Mix
~~~

The mix follows the fixes that a metal change most often needs in this design: a gate in a decode
or a state machine's next state, a polarity, an enable, a select, one more register bit, and a
stronger driver on a long net. Each group holds

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell (sky130_fd_sc_hd)
     - Count
     - Fix that it serves
   * - ``inv``
     - ``inv_2``
     - 2
     - A polarity; two in series mend a slow net
   * - ``nand2``
     - ``nand2_2``
     - 2
     - A decode term, or an AND with an inverter
   * - ``nor2``
     - ``nor2_2``
     - 2
     - A decode term, or an OR with an inverter
   * - ``aoi21``
     - ``a21oi_1``
     - 1
     - AND-OR-invert: a qualifying term added to a load enable or a next state
   * - ``oai21``
     - ``o21ai_1``
     - 1
     - OR-AND-invert: a condition that must also hold
   * - ``xnor2``
     - ``xnor2_1``
     - 1
     - A compare bit, a parity term, a polarity under control
   * - ``mux2``
     - ``mux2_1``
     - 1
     - A select, or a hold multiplexer for a register bit
   * - ``buf``
     - ``buf_4``
     - 1
     - A stronger driver or a repeater on a long net
   * - ``dfr``
     - ``sdfrtp_1``
     - 1
     - One more register bit with asynchronous reset (control state, a valid bit)
   * - ``dfx``
     - ``sdfxtp_1``
     - 1
     - One more data register bit
   * - ``tie``
     - ``conb_1``
     - 1
     - The group's tie cell: HI and LO for every input of the group

that is 14 cells and 131.4 um2 a group. The flip-flops are the design's own scan kinds, so a fix
that uses one keeps the scan chain whole. Gates have drive 2 where a fix most often drives a few
loads, and drive 1 where it feeds one gate.

Groups and spacing
~~~~~~~~~~~~~~~~~~

A group is two rows of cells, at most 26 um wide, so that each of its kinds is within 13 um of
the group's centre. Groups sit in the standard-cell area: the core (2659.72 x 1316.48 um, 3.501
mm2) less the seven macros with their 10 um halos and the three channel blockages between macro
pairs, 1.957 mm2 in all, which leaves about 1.54 mm2 (2.914 mm2 in release 1.4). No group sits in a
channel or a halo, where the core reset tree and the SRAM port-1 tie nets run, and no group centre
comes within 20 um of one, so that legalization cannot push a cell in. A group centre keeps 13 um,
half a group's width, from the core edge, where the port buffers sit in the outermost rows.

1.4's lattice (216 x 188 um, rows counted from the north edge) gives only 31 to 35 points in this
area, and only two of its rows cross the corridor, which leaves one macro data edge about 200 um
from both. The lattice of 2.0 is built around the corridor instead. Its rows are 165 um apart,
and the middle one runs along the corridor's centre line, so that three rows span the corridor
and the outer two lie 66 um from the halo of each data edge. Points are 200 um apart in a row, from
100 um east of the core's west edge, every other row shifted by 100 um. No place between the rows
is farther than 112.8 um from a lattice point (the circumradius of the triangle of 200, 192.9 and
192.9 um), and a place on the halo edge of the corridor, midway between two points, is 119.9 um
from them. The same rows continue into the north and south gaps, 162.67 um above the core's south
edge for the first.

A row that ends more than half a pitch from the west or east core edge takes one more point at
that edge, 13 um inside it, so that the corridor's ends are reached (the two outer rows at the west
end and the middle row at the east end). Every lattice point in an allowed place takes a group,
whether or not logic lies near it at global placement. The macro buses cross the whole corridor, and in 1.4 the load buffers that repair put
on them at its empty west end fell out of reach. Wherever a logic cell is still farther than 125 um
from every group centre (at the core's edges, in the gaps' outer corners), a group is added for the
cell that misses its reach most, at the allowed place within that reach which brings the most such
cells into reach (the nearest to the cell of those), until none is left. Allowed places are tried
5 um apart.

Placement repair later puts a buffer at every signal pin, which does not exist yet when the groups
are placed, so the stage counts each signal pin as a logic cell at the nearest place in the core.
Repair also puts repeaters on the port nets near the edge, so cells and pins within 30 um of the
core edge take a reach of 110 um. The stage leaves out the few cells that global placement put
inside a halo or a channel, since legalization moves them to its edge.

A logic cell is any standard cell but taps, ties, antenna diodes, fill, spares and the cells of the
clock trees (the buffers, inverters, muxes and gates between a clock port and the clock pins),
which a metal fix never changes. Distances are straight lines between cell centres, measured on
the finished layout, where repair and hold buffers count too. A fix's wire runs along x and y, so
it can be up to 1.41 times the distance. Repair buffers on the SRAM address nets sit inside the
channels, which the address edges face and where no spare may sit. They are listed by the spare
report with their distance and are not held to the target.

Targets of release 2.0, set from the floorplan before its first layout with spares, and held by
the spare report:

* between 45 and 60 groups: 49 allowed lattice points on this floorplan, three of them at the
  corridor's ends, and the groups added at the edges and in the gaps' corners (9 on the first
  placement);
* in each group the table's count of every kind, so ``inv``, ``nand2`` and ``nor2`` twice the
  group count and every other kind once;
* every logic cell outside the channels within 150 um of the nearest spare of each kind (120 um to
  a group centre, 13 um within the group, the rest for legalization and for repair buffers placed
  after the spare stage);
* at most 60 x 131.4 = 7,884 um2 of spare cells, 1.5% of the cell area;
* no spare cell in a channel blockage or a macro halo.

The distance target was missed in releases 1.3 and 1.4 (215.8 um on a load buffer that repair put
in the empty west corridor).

Domains, clocks and scan
~~~~~~~~~~~~~~~~~~~~~~~~

A group's two flip-flops take the clock domain that most of its 32 nearest flip-flops have, so a fix
that uses one is clocked like the logic around it. A domain that wins no group (``link_clk`` on the
1.3 layout, with 35 flip-flops, and both ``link_clk`` and ``apb_clk`` on 2.0's) takes the group
nearest the centre of its flip-flops, so every domain has spare flip-flops beside its own logic.

The flip-flops hang on a free-running net of their domain before the clock trees are built:
``acq_clk``, ``link_clk`` and ``apb_clk`` behind their clock muxes, and ``core_clk`` on the
ungated branch behind the always-enabled core gate. A spare flip-flop joins the nearest leaf buffer
of other registers on that net within 100 um that has fewer than 16 sinks. Groups far from any take
``clkbuf_8`` leaves of their own, and the tree builder balances the trees with them, so a fix needs
no new clock wire and no clock repair. Spare leaves on the gated core root added a tenth level to
the core tree and took core insertion to 3.57 to 3.83 ns. The ungated branch is about 1.2 ns
shorter than the gated one and is brought to its mean arrival by delay buffers after its gate, so
spare leaves there add no level to the gated tree. Between layouts whose gated trees have the same
sinks, the tree builder's latest arrival still moved by up to 0.3 ns (run 026), so the limit is
checked on every layout. A fix that needs a register which holds while the core root gate
is closed uses the group's ``mux2`` as its hold multiplexer. Insertion and skew stay within their
limits in every domain with every spare flip-flop counted (core at most 3.5 ns, acquisition at most
3.0 ns, skew at most 0.6 ns).

Their data input is held low and ``RESET_B`` high. Scan enable is the block's ``scan_en``, and the
stitch chains them by location with the other flip-flops of their tree, so they are tested in scan
and a fix that uses one leaves it in its chain. The chains change order and length from 1.2's, and
their shift paths are timed and repaired in scan shift like every other.

Ties and protection
~~~~~~~~~~~~~~~~~~~

Every gate input is tied to the group's tie cell: the NAND, the AND-OR-invert and the buffer to
HI, every other gate input and both flip-flops' D to LO, ``RESET_B`` to HI. Gate outputs are left
open. The two tie nets are kept from repair, so that no step splits them into ties of their own.
The spare stage (``flow/5_spares.tcl``) runs after global placement and before the scan stitch. It
keeps the tie cell one site clear on each side (DRC rule npc.2 beside some gates), legalizes every
cell, and only then fixes the gates in place and marks them so that no later step sizes, moves or
removes them. The flip-flops are only fixed in place, since a protected flip-flop stops the tree
builder.

Spares add no functional path and change no function. A gate output drives nothing, and a
flip-flop's Q feeds only the next scan input, which scan enable selects in shift alone. Sign-off's
equivalence compares the finished netlist in functional mode, where the spare flip-flops are not
observed. They add leakage, two flip-flop clock pins a group (116 for the 58 groups of 2.0) and
their leaf buffers, about 1 mW.

A metal fix
~~~~~~~~~~~

A later fix keeps the base layers (the sign-off's frozen ``base_layers``): every cell, its place
and orientation, the taps and the fill. It may change the contacts from local interconnect to met1
(``mcon``), met1 to met5 and the vias between them, and nothing below. Cell pins are drawn in local
interconnect (``li1``), which the router reaches through ``mcon``, so a spare's open pins need no
change below ``mcon``. Metal fill is redrawn on the changed layers, and antennas are mended by a
change of layer, since no diode can be added.
To use a spare gate, it cuts the spare's inputs from the tie nets and joins them and its output to
the nets that it mends; the nearest spare of the kind needed is within 150 um of any logic cell. A
spare flip-flop takes the new D and, where needed, ``RESET_B`` from the domain's reset; its clock
and scan stay as they are. A kind that a group has run out of is taken from the next group.

Acquisition stop interrupt (release 1.4)
----------------------------------------

Release 1.4 added an interrupt at the start of each acquisition stop. The TDC bank stops
``acq_clk`` for recalibration, and hits are refused for the whole stop. Dead-time correction needs
each stop, and a poll of ``STATUS`` bit 3 over APB misses short ones. 1.4 made the change as ECO 2,
in the metal layers of the signed-off 1.3 layout with 1.3's spare cells (commit 5d5168e keeps its
patch, metal fix and stage). From release 2.0 it is part of the RTL, and the five registers below
are ordinary cells of the layout.

Function
~~~~~~~~

``IRQ_STATUS`` bit 3 (0x10C, RW1C) is set on the rising edge of the stop controller's ``stopped``
as the core domain sees it. ``stopped`` is high from the acknowledge of a stop until the acknowledge
falls (interface, "Acquisition stop"). Writing 1 clears the bit, and a stop whose edge is seen on
the clearing edge wins. ``IRQ_ENABLE`` bit 3 (0x110, RW, reset 0) enables it into ``irq``. Both
bits read back, so software finds the fix by writing 1 to ``IRQ_ENABLE`` bit 3 and reading it back
(1.3 reads it as 0). ``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero, also while the
core root gate is closed. Every other register, ``ID``, every port and the ``status`` pins stay as
in 1.3.

A stop does not reset the acquisition domain, so the bit follows ``stopped`` itself. ``stopped``
crosses into the core domain through a two-stage synchronizer, and a third flip-flop holds the
previous synchronized value for the edge. The three are on the ungated core branch and in the chip
reset class, so that releasing a core domain reset during a stop does not count that stop again.
Bit 3 and its enable are on the ungated branch too, in the core domain reset class like bits 2:0.
``stopped`` resets to 0, so neither reset sets the bit. In the RTL the five registers sit
in ``table_access`` on ``clk_free`` (``u_sync_stopped``, ``stopped_prev``, ``stop_status``,
``stop_enable``), and ``irq`` is the 1.3 ``irq`` register ORed with ``stop_status & stop_enable``.
A write reaches the new registers on the edge that answers it, while the request keeps the core
gate open, so its strobe is high for exactly one ungated edge.

``irq`` rises within 5 ``core_clk`` cycles of ``stopped`` rising whenever ``core_clk`` runs.
``stopped`` is a register output, and the path into the first stage is bounded by one core period.
The first stage takes it on the first core edge after it arrives, or on the next one when it
arrives inside that edge's setup window. The second stage and the bit take one edge each, so the
bit sets on the fourth core edge after ``stopped`` rises at the latest, and ``irq`` follows from
the bit's register through two gates and the port buffer. ``irq`` falls on the edge after the
clearing write. The bit is a flag, not a counter: stops that begin before software clears it read
as one.

An acquisition domain reset during a stop clears ``stopped``. The acknowledge then stays high until
the request falls, and that sets no bit, so one stop is never counted twice. A stop may be
missed in three cases, which software must allow for:

- a request withdrawn so soon that ``stopped`` is high for one ``acq_clk`` cycle (10 ns, shorter
  than a ``core_clk`` period), which the first stage may not sample high;
- a stop that begins and ends while ``core_clk`` is stopped;
- a stop that begins while the core domain is in reset, since the edge is taken at the release.

In 1.4 the five registers were spare ``sdfrtp`` flip-flops of 1.3's groups, rewired in metal
(``eco/stop_irq.metal`` at commit 5d5168e). The synchronizer's first stage keeps its bound of one
core period with no hold check (``constraints/func.sdc``) and its place in the sign-off's crossing
entry for ``u_stop.stopped``, both moved there from the ECO's own configuration.


Release 2.0 targets
-------------------

The targets below are the block's, held by the sign-off with the locked limits of release 1.4 and
the derivative's die goal (``signoff/ferrite_mvt_compact.limits.toml``), and by our own checks. They
were set from the floorplan and a trial tree on the first placement, before the layout was routed.

Core insertion. A smaller die does not make the core tree shallower: its depth follows its 6,283
sinks and 2,209 gate leaves, and its root stays at the ``core_clk`` pin in the south gap. We plan
at 1.4's 2.95 to 3.35 ns and take the plan figure from a trial tree on the first placement (run
028). On placement wires it read 3.411 to 3.705 ns, where 1.4's tree read 3.241 to 3.563 ns against
2.941 to 3.336 ns once routed and extracted. The same offset puts 2.0's routed tree at about 3.11
to 3.48 ns, and the first routed layout gave 3.157 to 3.503 ns, 3 ps over the limit. Its latest
path has the same eight stages as 1.4's, each a little slower, since the denser logic puts up to
31 leaves on one driver. The tree builder also put the root buffer of the gated tree 200 um from
the root gate, which then drove that wire in 0.42 ns. With the root buffer beside the gate
(``flow/8_cts.tcl``, "Gated core root") the same placement gave 3.068 to 3.426 ns, and that figure,
74 ps below the limit, is the plan. Smaller upper clusters (24 leaves) and trees of 16-drive cells
only were tried on the same placement and read 3.561 and 3.531 ns. Every figure in this paragraph
but the first trial's is read by ``make clock-report`` on the routed layout with extracted wires,
at ss with no derate, as in every release: insertion is the tree's own delay at the corner, and
the sign-off's 5% derates are margins of its timing checks. The acquisition tree, whose root is the
``acq_clk`` pin in the north gap, read 2.408 to 2.660 ns on the same layout against its 3.0 ns
limit.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Check
   * - Die area; width over height
     - at most 3.60 mm2; 1.9 to 2.1
     - sign-off ``goals``; ``make check-floorplan``
   * - Starting utilization (macros, cells and taps over the core)
     - 66.5% to 70% on the placed and the finished design (67.0% and 68.8% on the first layout)
     - ``make check-floorplan``
   * - Corridor; north gap; south gap
     - 482.26 um; 550.16 um; 213.44 um, as placed by ``flow/1_floorplan.tcl``, which stops on a
       corridor or gap narrower than two channels
     - the floorplan stage; ``make check-floorplan`` holds orientations, channels and halos
   * - Pins
     - 1.4's edge, order, layer and size; two tracks apart, clock and reset pins five
     - ``make check-floorplan`` (pin sides, order, spacing) and its failing case
       ``make check-pin-order-fails``
   * - Core clock
     - insertion at most 3.5 ns (plan 3.07 to 3.43 ns), skew at most 0.6 ns
     - ``make clock-report``
   * - Acquisition clock
     - insertion at most 3.0 ns, skew at most 0.6 ns
     - ``make clock-report``
   * - Link and APB clocks
     - skew at most 0.6 ns
     - ``make clock-report``
   * - Bank gates; spare flip-flops
     - one leaf cluster each (12 sinks within 60 um); on free leaves
     - ``make clock-report``
   * - SRAM input slew
     - at most 0.5 ns at every corner and mode
     - ``make sram-slew``
   * - Spare cells
     - 45 to 60 groups, at most 7,884 um2, every logic cell within 150 um of each kind
     - ``make spare-report``
   * - Scan
     - eight chains, each on one tree, none ending on a first synchronizer stage; every chain
       flushed on the final netlist
     - ``make check-floorplan``, ``make scan-flush``
   * - Reset states
     - no control output unknown after each reset
     - ``make xcheck``
   * - Setup, hold, recovery and removal at ss and ff in both modes; power; static drop
     - no negative slack; at most 72 mW; at most 3% per rail
     - sign-off ``slack``, ``goals``, ``ir``
   * - Views
     - port timing, pins and grid of the views equal to the block's
     - ``make handoff-checks``

Release 2.1: the 100 MHz core speed grade
-----------------------------------------

Release 2.1 is a faster bin of the compact derivative. It keeps release 2.0's RTL, function,
outline, pins, grid, modes, port names and port budgets, and runs ``core_clk`` at 100 MHz in place
of 80 MHz. At 46 cycles a fit the lanes then complete 2.17 M fits/s, or about 362,000 six-channel
events/s against 290,000 at 80 MHz. 2.1 is a layout of its own in 2.0's outline. Its LEF abstract
(outline, pins, obstructions) stays 2.0's, so a top's floorplan holds, and the timing views
change. Release 2.0 stays buildable from commit bae32ac, and from main with
``GRADE=2.0``, which is the default.

Clocks
~~~~~~

``constraints/periods.sdc`` holds the period of every clock for each speed grade, and the flow and
the sign-off name the grade in ``SPEED_GRADE`` (``make GRADE=2.1`` builds in ``build/speed``). Both
grades read one constraint text.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, 2.0
     - Period, 2.1
     - Setup uncertainty, 2.1
   * - ``core_clk``
     - 12.5 ns
     - 10.0 ns
     - 0.30 ns
   * - ``acq_clk``
     - 10.0 ns
     - 10.0 ns
     - 0.30 ns
   * - ``link_clk``
     - 40.0 ns
     - 40.0 ns
     - 1.20 ns
   * - ``apb_clk``, ``test_clk``
     - 50.0 ns
     - 50.0 ns
     - 1.50 ns

Setup uncertainty is 3% of each period and hold uncertainty 50 ps, as in 2.0.

Budgets at the core's ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output delay of ``irq`` and ``status*`` stays 5.0 ns, which is now half the period. The
constraints count it from the mean arrival of ``core_clk`` at its registers, so the launch
flip-flop has

    10.0 - 0.30 (uncertainty) - 5.0 (output delay) = 4.70 ns

from that mean arrival for its clock-to-output delay, the gate into ``irq``, the port buffer and
the wire, less its own offset from the mean. The launch registers must stay within the sign-off's
300 ps of the mean arrival (the ``clocks`` check), as in 2.0, so no change to the tree can serve
these ports: an early branch would fail that check and shorten the output hold path at ff. Hold
against the 0.0 ns minimum output delay stays checked at ff.

Bounds that follow the core period
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every bound in ``constraints/func.sdc`` is written from the periods. The bounds below change with
the grade, as read by the timer from the two grades' constraints and written out (run 029). Every
other bound has the same value in both grades: the bounds into ``acq_clk`` synchronizers are one
``acq_clk`` period, which is the shorter of their two periods in both grades, the channel mask
bound is half an ``acq_clk`` period, and ``shift.sdc`` is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Constraint
     - 2.0
     - 2.1
   * - ``rst_n`` into the ``core_clk`` reset synchronizers
     - 12.5 ns
     - 10.0 ns
   * - Domain reset, APB request toggle, output FIFO read pointer and other domains' resets into
       ``core_clk`` synchronizers (one core period, also the Gray pointer's shorter period)
     - 12.5 ns
     - 10.0 ns
   * - Record FIFO entries to ``core_clk``
     - 12.5 ns
     - 10.0 ns
   * - APB request words to ``core_clk``
     - 12.5 ns
     - 10.0 ns
   * - ``LEVEL``, ``SHAPE_SELECT`` and ``FIT_LEAD`` to ``core_clk``
     - 12.5 ns
     - 10.0 ns
   * - ``u_stop.stopped`` into the stop interrupt synchronizer
     - 12.5 ns
     - 10.0 ns
   * - Output FIFO write pointer into its ``link_clk`` synchronizer (shorter of 12.5 or 10.0 and 40 ns)
     - 12.5 ns
     - 10.0 ns
   * - ``scan_in[0:3]`` and ``scan_out[0:3]`` delays, 30% of the ``core_clk`` period
     - 3.75 ns
     - 3.00 ns

The reasons of the bounds do not change. The record FIFO entries are read at the earliest two core
periods after their pointer reaches the synchronizer, and the stop interrupt bound keeps ``irq``
within 5 core cycles of ``stopped`` rising, at either period. Outside the constraints the hand-off
port timing script (``scripts/handoff/port_timing.tcl``) and the loss estimate
(``scripts/loss_estimate.py``) read their periods from ``constraints/periods.sdc``.

Repair margin
~~~~~~~~~~~~~

The flow repairs setup with a margin held in hand over its own timing (``setup_margin`` in
``flow/settings.tcl``). At 80 MHz the margin is 2.45 ns, chosen above release 1.2's worst register
path of 2.24 ns, so that no layout gives away slack that an earlier release had. At 10 ns the same
margin would repair every core path that already passes as if the period were 7.55 ns, and the
cell area, power and hold figures would measure that over-repair. 2.1 therefore keeps only the
error of the flow's timing against the sign-off's. In run 021 single end points read up to 0.47 ns
better on the trees' placement estimates than at sign-off, 0.37 ns on global routes and 0.30 ns on
extracted wires in ``shift``, so

    setup_margin (2.1) = 0.47 ns, rounded up = 0.5 ns

The trial from synthesis (run 029) measures the gap again, and the margin is raised if it reads
more. On the first trial's finished layout, timed end point by end point against the sign-off,
the placement estimates read up to 0.52 ns better, so the margin is 0.55 ns. The second trial,
built with 0.55 ns, read 0.32 ns. The route stage's own margin on extracted wires,
``routed_setup_margin``, stays 0.2 ns in both grades, because it is sized from the router's
extraction against the sign-off's, which does not follow the period. Run 021 read it at most
0.15 ns above the sign-off at an end point, and the route stage's extraction of the trial's final
layout read at most 0.014 ns above it in ``func``. 2.0's rebuild keeps 2.45 ns and gives its
finished DEF byte for byte (sha256 6e9c06011bbec5a2619af0628f5719d562813fbadbbb242f28c2db99efb254e7,
compared with ``sha256sum`` in run 029).

Paths to watch
~~~~~~~~~~~~~~

2.0 has at least 2.70 ns of setup slack on its register paths at ss. The period loses 2.5 ns and
the smaller uncertainty gives back 0.075 ns, so about 0.28 ns would be left on the worst of them,
an estimate before any 2.1 layout. The clock-gating checks are reported apart from the register
paths. The worst of them, the enable of the core root gate ``u_clk_rst.u_core_gate``, had 2.605 ns
at 12.5 ns in run 024. Its enable is launched at leaf latency and checked near the root, so the
whole cut falls on it and about 0.18 ns would be left. We rank the means for it in this order:
place the gate controller and the idle flags' drivers beside the gate, clone the gate lower in the
tree, and last an RTL change that keeps the wake within 4 core cycles and the closing condition
exact. The RTL stays 2.0's unless a path is
found that no layout change closes. An RTL change would then name that path as its reason, keep 34
cycles an iteration with each accumulate in one cycle and the bench's cycle targets, and be proved
equal to 2.0's RTL wherever it keeps cycle behaviour.

Repair upsizes and buffers, so cell area and utilization rise. The trial repaired with 2.1's margin
gives the figure. It placed at 66.8% and finished at 68.8% (run 029), inside 2.0's window of 66.5%
to 70%, so both grades keep that window as a fixed limit. 2.0 meets the spare distance at
147.9 um against 150 um, its worst cell a repair buffer, and repair runs after the spare stage, so
the distance is judged on the repaired trial. Where it is missed, the lattice is derived again
from that placement, with 45 to 60 groups.

Run 029 measured these paths. Both estimates above were low: the 2.70 ns of 2.0 is an
``acq_clk`` path, and 2.0's worst core register path had 2.91 ns at 12.5 ns and keeps 0.48 ns at
10 ns. The root gate had 3.31 ns at 12.5 ns on 2.0's layout, more than on run 024's, and keeps
0.88 ns at 10 ns, so none of the ranked means is needed. The trial keeps 1.14 ns on every path
and meets the spare distance at 121.2 um, but its spare stage adds groups beyond the limits of
60 groups and 7,884 um2, so the lattice is derived again for 2.1.

Bench
~~~~~

The testbench takes ``+core_period_ns`` (default 12.5) for ``core_clk`` as ``+period_ns`` sets
``acq_clk``, and every wait and count that follows the core period reads it. 2.0's runs give the
same lines as before. The 2.1 design file (``design_speed.json``) runs every run at 10.0 ns but the
stop interrupt run, which takes 10.03 ns. At equal periods the phase between ``acq_clk`` and
``core_clk`` is fixed in a run except across stops, and that run's withdrawn stop requests would
all see one phase, so its core period is set a little off 10 ns to make the phase drift.

The sustained workload sends two events every 552 core cycles at either period, so its offered
rate follows the core clock (362,000 events/s at 100 MHz) and the lanes never wait on the hits.
The power and drop figures of 2.1 come from that run at 10 ns. 2.0 dropped 2.62 mV of the 48 mV
that 3% allows at 52.3 mW, so 2.1 keeps 2.0's grid.

Release 2.1 targets
~~~~~~~~~~~~~~~~~~~

2.1 is held to every target of release 2.0 with ``core_clk`` at 10 ns (the table under "Release
2.0 targets"), by the sign-off with the locked limits ``signoff/ferrite_mvt_speed.limits.toml`` and
by our own checks, and to the figures below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Check
   * - Setup, hold, recovery, removal and gating at ss and ff in both modes, ``core_clk`` at 10 ns
     - no negative slack
     - sign-off ``slack``
   * - ``irq`` and ``status*``
     - 4.70 ns from the mean arrival for the launch flip-flop's path; launch registers within
       300 ps of the mean
     - sign-off ``slack`` and ``clocks``
   * - Fit throughput
     - at most 46 ``core_clk`` cycles a fit on the sustained workload, 2.17 M fits/s at 100 MHz
     - sign-off ``goals`` (``bench_fit_cycles``)
   * - Wake; ready
     - at most 4 ``core_clk`` cycles; at most 8 of a domain's own cycles
     - sign-off ``goals``
   * - Power on the sustained workload at 100 MHz
     - at most 72 mW (SRAMs at a flat 4 mW each, an estimate)
     - sign-off ``power`` and ``goals``
   * - Core and acquisition insertion; skew
     - at most 3.5 and 3.0 ns; at most 0.6 ns in every domain
     - ``make clock-report``
   * - Starting utilization
     - 66.5% to 70% on the placed and finished design, as 2.0
     - ``make check-floorplan``
   * - Spare cells
     - 45 to 60 groups, every logic cell within 150 um of each kind, on the repaired layout
     - ``make spare-report``
