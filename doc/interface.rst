Ferrite-MVT interface
=====================

This note specifies what is seen at the ports and registers of ``ferrite_mvt``, fully enough to
verify the block from. The event digitizer takes threshold crossings from the TDC bank on four hit
ports, groups them into events, fits each hit channel's pulse, combines the channels of an event
and sends one 12-byte record per event to the serializer. Internal formats and the fit arithmetic
are in the specification (``specification.rst``); this note repeats none of them except where a
port shows them.

Ports
-----

Every input is sampled, and every output changes, on the rising edge of the clock given. ``q`` is
the hit port number, 0 to 3.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``acq_clk``
     - in
     - 
     - TDC reference clock, 100 MHz. Stops only after ``acq_stop_ack``.
   * - ``hitq_valid``
     - in
     - acq_clk
     - A crossing is presented in this cycle
   * - ``hitq_chan[1:0]``
     - in
     - acq_clk
     - Channel within quad ``q``: channel number is ``4*q + hitq_chan``
   * - ``hitq_thr[1:0]``
     - in
     - acq_clk
     - Threshold index, 0 (lowest) to 3
   * - ``hitq_edge``
     - in
     - acq_clk
     - 0 for a rising crossing, 1 for a falling crossing
   * - ``hitq_fine[4:0]``
     - in
     - acq_clk
     - Fine code in 312.5 ps steps within the sampling cycle
   * - ``acq_stop_req``
     - in
     - acq_clk
     - Request to stop ``acq_clk``
   * - ``acq_stop_ack``
     - out
     - acq_clk
     - High while the acquisition domain does not accept hits (stopped, stopping or in reset)
   * - ``time_sync``
     - in
     - acq_clk
     - Clears the timestamp
   * - ``core_clk``
     - in
     - 
     - System clock, 80 MHz (100 MHz in release 2.1). May stop at any time.
   * - ``irq``
     - out
     - core_clk
     - Interrupt, high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero
   * - ``status[7:0]``
     - out
     - core_clk
     - Status bits, table below
   * - ``link_clk``
     - in
     - 
     - Serializer clock, 25 MHz. May stop at any time.
   * - ``link_data[7:0]``
     - out
     - link_clk
     - Record byte
   * - ``link_valid``
     - out
     - link_clk
     - ``link_data`` holds a byte to transfer
   * - ``link_ready``
     - in
     - link_clk
     - The serializer takes the byte
   * - ``apb_clk``
     - in
     - 
     - Configuration clock, 20 MHz, free-running
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - apb_clk
     - APB requester signals
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - apb_clk
     - APB completer signals
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low
   * - ``test_clk``
     - in
     - 
     - Scan clock, 20 MHz, used only when ``test_mode`` is high
   * - ``test_mode``
     - in
     - static
     - Selects ``test_clk`` for every clock tree and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - test_clk
     - Scan shift enable, and test enable of every clock gate
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - test_clk
     - Scan chain ends

``status`` bits, each a register on ``core_clk``. Bits 0, 3, 4, 5 and 7 are clocked by the gated
core clock, so they hold their value while the gate is closed. Bits 1, 2 and 6 are clocked by the
ungated root, so they follow their cause whenever ``core_clk`` runs.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Bit
     - Meaning
   * - 0
     - Core domain ready: out of reset and accepting records
   * - 1
     - Acquisition domain in reset. It follows the domain's reset within 4 ``core_clk`` cycles,
       also while the core clock gate is closed and while the core domain is in reset. The
       acquisition reset asserts as ``acq_stop_ack`` rises and releases before ``acq_stop_ack``
       falls.
   * - 2
     - Link domain in reset, in the same way as bit 1
   * - 3
     - Record FIFO not empty, as seen from the core domain
   * - 4
     - An overflow marker has been sent since the last clear of ``IRQ_STATUS`` bit 0
   * - 5
     - A cut event or cut range has been sent since the last clear of ``IRQ_STATUS`` bit 1
   * - 6
     - Core clock gate enable, from the ungated root clock
   * - 7
     - Heartbeat: toggles on every edge of the gated core clock, held at 0 while the core domain is in
       reset

Time
----

Hit times are counted in fine codes of 312.5 ps, 32 codes to an ``acq_clk`` period. The fine code
is the position of the crossing within the sampling cycle, as delivered by the 32-tap DLL. Code 0
follows the transition between taps 31 and 0, where the coarse count advances, so that the
concatenated coarse and fine count has a uniform 312.5 ps step (Arpin, "Conception et intégration
d'une architecture numérique pour l'ASIC LabPET II", Université de Sherbrooke, 2012, section 4.4.4).

The timestamp of an ``acq_clk`` edge is the number of edges after the last edge at which
``time_sync`` was sampled high; that edge itself has timestamp 0. After ``rst_n`` or an
acquisition domain reset, the timestamp counts from 0 at the first edge out of reset. The timestamp
is 40 bits wide and wraps. While ``acq_clk`` is stopped the timestamp does not advance, so after a
stop it lags real time by the length of the stop until the next ``time_sync``. Records of events
opened after a reset or a stop and before the next ``time_sync`` carry the stale flag.

Events
------

A hit is accepted when ``hitq_valid`` is sampled high at an edge at which ``acq_stop_ack`` is low,
``acq_stop_req`` was sampled low at every edge from the one at which ``acq_stop_ack`` last fell
up to the edge before, and its channel ``4*q + hitq_chan`` is not masked in ``CHANNEL_MASK``
(section "Channel mask"). A hit that is not accepted opens no window, fills no slot and is counted
nowhere. Let ``E0`` be the edge at which the first hit of an event is sampled and
``W`` the value of ``WINDOW`` (0 is taken as 1). The event's window covers every hit sampled at edges
``E0`` to ``E0+W-1``, on every port. A hit sampled at edge ``E`` has the offset
``32*(E-E0) + fine`` from the event's open time, in codes. Each channel keeps at most one crossing
for each of its eight slots, slot ``2*thr + edge``; a second crossing of the same slot in one
window is dropped. A hit sampled when no window is open opens a new one.

Each event takes the next event number, 16 bits, when its window opens. Event numbers follow each
other without gaps in the order in which windows open. The counter is cleared only by ``rst_n``, so
the first event after ``rst_n`` has number 0.

When the window closes, every channel with at least one crossing gives one record. With ``c``
records and ``F`` free entries in the eight-entry record FIFO, as seen from the acquisition side:

* ``c <= F``: the records are written in channel order at edges ``E0+W+2`` to ``E0+W+1+c``.
* ``c > 8`` and the FIFO empty: the records are written in channel order as entries free up, the
  first eight from edge ``E0+W+2``.
* otherwise the event is lost as an overflow.

The channel records hold one event. A window whose first hit comes at edges ``E0+W`` to
``E0+W+c`` of an earlier event with ``c`` records being written (for a streamed event, up to the edge
before its last record is written) stores no hits and is lost as an overflow when it closes. So a
second event must start at edge ``E0+W+c+1`` or later to be kept.

Lost events are counted into the pending marker, a run of consecutive numbers that leaves as
markers of 65,535 events each and a last marker with the rest. One marker is written as soon as an
entry is free and no event's records are being written. An event lost while a marker is pending
joins it, also after some of its markers have been written, so a run of any length leaves in order
with every number once. When a marker is still pending as an event is decided (edge ``E0+W+1``)
with an entry free, one marker is written at that edge, and the event's records are written only if
that marker ends the run and ``c+1`` entries are free. The lanes never fit records of an event that cannot leave whole.

A marker has bit 7 when one of its events was cut (by a stop or an acquisition domain reset). A
marker also has bit 7 when, as it is written, its run already holds cut events both in an earlier
marker and in a later one. The markers of a run that are not yet written are counted modulo
65,536 (4,294,901,760 events, 43 s at one lost event per ``acq_clk`` cycle). A run with that many
unwritten at once is reported short by that figure, and the numbers that follow stay in order.

Delivery rule
-------------

Every event number leaves the block exactly once, on the link, in increasing order (modulo 2^16):
either in its own event record, or inside one marker record that covers a range of numbers. A number
destroyed by a domain reset is reported when a later event number reaches the combiner, so the last
such numbers before a quiet period are reported when traffic resumes.

Event record on the link
------------------------

A record is 12 bytes, sent from byte 0 to byte 11. Multi-byte fields are big-endian.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Byte
     - Event record
   * - 0
     - Flags: bit 7 cut, bit 6 overflow, bit 5 marker, bit 4 no crystal, bit 3 stale timestamp,
       bits 2 to 0 zero
   * - 1, 2
     - Event number (first number covered, for a marker)
   * - 3
     - Crystal number, 0 to 143, or 255 with no crystal (marker: 0)
   * - 4, 5
     - Corrected energy (marker: number of events covered, at least 1)
   * - 6 to 11
     - Event time in units of 1/16 code (19.53 ps), 48 bits, modulo 2^48 (marker: 0)

A marker (bit 5) carries no fit. A marker from the acquisition side has bit 6 set: the events it
covers found no room in the record FIFO. It also has bit 7 by the rule in "Events" (an event of it
was cut, or it lies between markers of its run that hold cut events). A marker for a gap in the
event numbers (events destroyed by a domain reset) has bit 7 alone and covers at most 65,535
numbers, so a longer gap leaves as markers of 65,535 and a last one with the rest. An event record
with bit 7 set holds the fits of the records that arrived, and is sent when its event lost records to
an acquisition stop, a domain reset or a truncated write.

The computation of crystal, energy and time is in the specification, section "Event combiner".

Link transfer
-------------

A byte is transferred at each rising edge of ``link_clk`` at which ``link_valid`` and
``link_ready`` are both high. ``link_valid`` does not fall and ``link_data`` does not change until
the byte is taken. Records follow each other with no gap while records are waiting. A record is
removed from the output FIFO only when its twelfth byte is taken.

When ``link_clk`` stops, the link side freezes and resumes where it stopped, so byte alignment
survives a stop. After a link domain reset (``DOMAIN_RESET`` bit 2) in the middle of a record, the
same record is sent again from byte 0 with byte 0 bit 7 set. The serializer restarts its framing
with its link (integration notes).

Registers
---------

The APB interface follows AMBA APB with ``apb_pready`` and ``apb_pslverr``. Addresses are byte
addresses of 32-bit words; ``apb_paddr[1:0]`` is ignored. Reserved bits read as 0. The APB domain
leaves reset at the third ``apb_clk`` edge after ``rst_n`` rises, or at the fourth when ``rst_n``
rises within the recovery time of the first edge. The first transfer that is always answered has
its setup phase sampled at the fourth edge. A transfer whose setup phase falls in reset is never
answered. ``STATUS`` bits
follow their domains through two-stage synchronizers, so they change within 3 ``apb_clk`` cycles of
their cause. The counters, ``IRQ_STATUS`` bits 2:0 and ``status[4]`` and ``status[5]`` take records as they
enter the output FIFO, so a record sent again after a link reset counts and sets nothing again. A
write to a read-only register or field has no effect and completes without ``apb_pslverr``. An access to an address not listed completes with ``apb_pslverr``. Registers at 0x000 to
0x0FF are held in the APB domain and complete with no wait state. Registers at 0x100 to 0x1FF are
served by the core domain: the access waits (``apb_pready`` low) until the core domain has done it,
which takes at most 16 ``apb_clk`` cycles from the setup phase when ``core_clk`` runs. Such an access while
``DOMAIN_RESET`` bit 1 is set completes at once with ``apb_pslverr`` and has no effect. An access
while the core domain is still leaving a reset waits until it is out, so the first access after a
reset completes normally.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D56_01nn
     - ``nn`` is the number of fit lanes
   * - 0x004
     - ``DOMAIN_RESET``
     - RW
     - 0
     - Bit 0 acquisition, bit 1 core, bit 2 link: the domain is held in reset while its bit is 1
   * - 0x008
     - ``WINDOW``
     - RW
     - 32
     - Bits 7:0, event window in ``acq_clk`` cycles
   * - 0x00C
     - ``LEVEL_01``
     - RW
     - 0x0300_0100
     - Bits 11:0 threshold 0 level, bits 27:16 threshold 1 level
   * - 0x010
     - ``LEVEL_23``
     - RW
     - 0x0A00_0600
     - Bits 11:0 threshold 2 level, bits 27:16 threshold 3 level
   * - 0x014
     - ``SHAPE_SELECT``
     - RW
     - 0
     - Bits ``2c+1:2c``, pulse shape of channel ``c``
   * - 0x018
     - ``FIT_LEAD``
     - RW
     - 4
     - Bits 7:0, start of the fit before the first crossing, in codes. 0, 1, 4 and 5 serve pulse
       shapes ``exp(-t/td) - exp(-t/tr)`` with a rise time constant ``tr`` of 1 to 8 ns (decay time
       constant ``td`` 25 to 40 ns); other values miss on some of these shapes (specification, "Fit
       lane").
   * - 0x01C
     - ``STATUS``
     - RO
     - 
     - Bit 0 acquisition in reset, bit 1 core in reset, bit 2 link in reset, bit 3 acquisition
       stopped (high from the acknowledge of a stop until it falls, and not during an acquisition
       domain reset), bit 4 timestamp stale
   * - 0x040
     - ``CHANNEL_MASK``
     - RW
     - 0
     - Bit ``c`` masks channel ``c`` (``c = 4*q + hitq_chan``): its hits are not accepted
   * - 0x100
     - ``TABLE_SELECT``
     - RW
     - 0
     - Bits 2:0 table: 0 to 3 the model table of lane 0 to 3, 4 crystal map low half, 5 crystal
       map high half, 6 crystal gain and offset, 7 walk. Bit 8: a write to ``TABLE_DATA`` with a
       model table selected goes to every lane's model table.
   * - 0x104
     - ``TABLE_ADDR``
     - RW
     - 0
     - Bits 8:0, word address; it advances by one after each ``TABLE_DATA`` access and wraps at the
       table's size. With a 256-word table selected, bit 8 is ignored and the address wraps from 255
       to 0.
   * - 0x108
     - ``TABLE_DATA``
     - RW
     - 
     - Write stores the word at ``TABLE_ADDR``; read returns it
   * - 0x10C
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - Bit 0 overflow marker sent, bit 1 cut event or range sent, bit 2 event record sent, bit 3
       acquisition stop begun (from release 1.4)
   * - 0x110
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Enables of the ``IRQ_STATUS`` bits (bits 2:0, bit 3 from release 1.4)
   * - 0x114
     - ``EVENTS_WHOLE``
     - RO
     - 0
     - Events sent whole (event records without bit 7), modulo 2^32
   * - 0x118
     - ``EVENTS_OVERFLOW``
     - RO
     - 0
     - Events covered by markers with bit 6, modulo 2^32
   * - 0x11C
     - ``EVENTS_CUT``
     - RO
     - 0
     - Events sent with bit 7, as event records or inside markers (every event of a marker with
       bit 7), modulo 2^32

A ``TABLE_DATA`` access with a lane table selected whose lane does not exist completes with
``apb_pslverr``; a broadcast write goes to every lane that exists, with no error, and a read ignores
bit 8. A ``TABLE_DATA`` access that completes with ``apb_pslverr`` does not advance ``TABLE_ADDR``.

``CHANNEL_MASK`` is new in release 1.2, and ``ID`` is the same as in release 1.1. Release 1.1
answers an access to 0x040 with ``apb_pslverr``, which is how software finds out whether the mask
exists. ``CHANNEL_MASK`` is cleared by ``rst_n`` only and may be written at any time (section
"Channel mask").

``WINDOW``, ``LEVEL_*``, ``SHAPE_SELECT`` and ``FIT_LEAD`` reach the window-close compare and the
lanes with no synchronizer, bounded only by one period, so an edge can take a mix of old and new
bits (``WINDOW`` from 32 to 31 changes six bits, and an open window can then close at an age that
neither value gives). They may be written only while no window is open and every lane is idle, and
a write at any other time is forbidden. Software cannot see an open window, so it clears the block
first: it sets every bit of ``CHANNEL_MASK``, waits ``W+24`` ``acq_clk`` cycles after that write
completes (``W`` the old ``WINDOW``) and then until ``status[6]`` is low, writes the registers, and
restores ``CHANNEL_MASK``. The ``W+24`` cycles cover the mask's fourth edge, the last window, its
decision and eight record writes (edge ``W+12``), and the core's two synchronizer edges and gate
enable register, after which ``status[6]`` stays high until every lane, the combiner and the
framer are idle. The registers at 0x100 to 0x1FF are cleared
by ``rst_n`` and by a core domain reset.

Tables
------

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Table
     - Words
     - Word
   * - Model table (one per lane)
     - 512
     - Address ``{shape[1:0], bin[6:0]}``. Bits 11:0 value, unsigned; bits 27:16 slope, signed.
       Other bits are stored and ignored.
   * - Crystal map
     - 2 x 512
     - Byte ``a mod 4`` of word ``a div 4`` (byte 0 in bits 7:0) is the crystal number at map
       address ``a = 64*y + x``; words 0 to 511 in the low half, 512 to 1023 in the high half
   * - Gain and offset
     - 256
     - Crystal ``n`` at word ``n``: bits 31:16 gain (unsigned, 1.0 = 0x4000), bits 15:0 time offset
       (signed, 1/16 code)
   * - Walk
     - 256
     - Word ``e`` applies to corrected energies ``256*e`` to ``256*e+255``: bits 15:0 walk (signed,
       1/16 code)

The tables power up with unknown content and are not cleared by any reset.

Channel mask
------------

A SiPM channel with a high dark count rate opens windows with its own crossings and takes record
FIFO entries and fit time from the other channels. Software masks such a channel while the block
runs by setting its bit in ``CHANNEL_MASK``.

Each bit reaches the acquisition domain through a two-stage synchronizer of its own, which only
``rst_n`` clears. Let ``T`` be the ``apb_clk`` edge at which a write to ``CHANNEL_MASK`` completes
(``apb_pready`` sampled high). The bound below is the only rule on when a write takes effect, and
every case in "Requests that meet" follows from it.

* A hit sampled at the first, second or third running ``acq_clk`` edge after ``T`` sees the old or
  the new value of its channel's bit. Which one is free.
* A hit sampled at the fourth running edge after ``T`` or later sees the new value.
* Edges count only while ``acq_clk`` runs, and an edge at the same instant as ``T`` does not count.
* Bits that the write does not change keep their value at every edge.
* After several writes that fall within four running edges of each other (while ``acq_clk`` is
  stopped, for example), a hit sees some value that the bit has held since the first of them, and
  from the fourth running edge after the last one it sees the last value written.

A masked channel's hits are not accepted, so they take no event number, open no window and cause
no overflow. With every channel masked no window opens. Masking a channel does not remove the
crossings that it already has in an open window. Its record is sent with them, and its later hits
are ignored. An acquisition domain reset keeps the mask in force, because neither the register nor
its synchronizers take the domain reset. After ``rst_n``, and after an acquisition domain reset, the
first hits are accepted at the third ``acq_clk`` edge out of reset (``acq_stop_ack`` falls at the
second), and the synchronizers hold the register's value from the second edge on. A mask written
before the domain leaves reset is therefore in force for every accepted hit.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - APB table access against a unit reading the same table
     - The unit's read goes first. The APB access is done in the first cycle in which that table is
       not read. A fit or event in progress during an APB write may see the old or the new word for
       each of its later reads; which one is free.
   * - APB write and read of the same table word
     - Done in APB order, since APB accesses do not overlap.
   * - Domain reset against traffic
     - See "Resets"; no port accepts a transfer while the logic behind it is in reset.
   * - ``acq_stop_req`` against a window that is open
     - The event holds the hits sampled up to and including the edge at which the request is
       taken, and it is cut (bit 7). "Acquisition stop" gives the outcome at every phase of an
       event.
   * - ``time_sync`` inside an open window
     - Offsets inside the window are not affected. The event keeps the timestamp of its edge
       ``E0``; later events count from the new origin.
   * - ``time_sync`` and a hit at the same edge
     - The hit's edge has timestamp 0.
   * - Hit on a slot that is already filled in the window
     - The later hit is dropped.
   * - ``core_clk`` or ``link_clk`` stop
     - The domain freezes and resumes; records wait in the FIFOs, and events that find the record
       FIFO full are lost as overflow.
   * - ``CHANNEL_MASK`` write against a hit of a channel whose bit changes
     - The hit sees the old or the new bit by the bound in "Channel mask".
   * - ``CHANNEL_MASK`` bit set while its channel has crossings in an open window
     - The crossings taken stay in the event, and the channel's record is sent with them. Its hits
       from the edge at which the new bit is seen are ignored.
   * - ``CHANNEL_MASK`` bit cleared while a window is open
     - The channel's hits from the edge at which the new bit is seen are accepted. Inside the
       window they join the event, otherwise they open a new one.
   * - ``CHANNEL_MASK`` write against an acquisition domain reset
     - The reset neither clears the mask nor delays it. A masked channel stays masked from the first
       edge at which hits are accepted after the reset.
   * - ``CHANNEL_MASK`` write against an acquisition stop
     - Only running edges count in the bound. After a restart hits can be accepted from the third
       running edge (``acq_stop_req`` low at the first), so a write made while ``acq_clk`` is
       stopped may not yet apply to hits at the third edge.
   * - ``CHANNEL_MASK`` access in the first ``apb_clk`` cycle after reset
     - Completes with no wait state, as for every register at 0x000 to 0x0FF.

Acquisition stop
----------------

A stop request is taken at edge ``S``, the first edge at which ``acq_stop_req`` is sampled high,
counting from the edge at which ``acq_stop_ack`` last fell. The request does not affect the hits
sampled at ``S``. Hits sampled from ``S+1`` up to and including the edge at which ``acq_stop_ack``
falls are ignored. The block ends the open window and finishes or abandons its record writes as in
the table below, and raises ``acq_stop_ack`` within 16 ``acq_clk`` cycles of ``S``, once no window
is open and no write is in progress. The TDC bank may then stop ``acq_clk``. After the clock
restarts, ``acq_stop_req`` falls. Let ``L`` be the first edge, at or after the one at which
``acq_stop_ack`` rose, at which ``acq_stop_req`` is sampled low. ``acq_stop_ack`` falls at edge
``L+1``, and hits are accepted again from edge ``L+2``. The timestamp is stale until a
``time_sync`` sampled after the edge at which ``acq_stop_ack`` rises. One sampled from ``S`` up to
that edge does not count, and one sampled while the acknowledge is high and ``acq_clk`` runs does.
Events opened at or before ``S`` keep the stale flag they had.

A request that has been taken is always carried through. If ``acq_stop_req`` falls again before
``acq_stop_ack`` rises and stays low, the events are ended in the same way, ``acq_stop_ack`` is high
for exactly one cycle, and the timestamp becomes stale in the same way.

From release 1.4, ``IRQ_STATUS`` bit 3 is set when a stop begins, when ``acq_stop_ack`` rises in
answer to a request as the core domain sees it, and raises ``irq`` within 5 ``core_clk`` cycles
when ``IRQ_ENABLE`` bit 3 is set, also while the core clock gate is closed. The acknowledge that a
reset of the acquisition domain raises sets no bit. The bit is a flag: stops that begin before a
clear read as one. Writing 1 clears it, and a
stop that begins on the clearing edge wins. Chip and core domain resets clear the bit and never set
it. Software finds the bit by writing 1 to ``IRQ_ENABLE`` bit 3 and reading it back, since 1.3 reads
it as 0. The probe enables the interrupt, so software clears bit 3 first and restores the enable
after it, and writes bits 2:0 back as they were. A stop may be missed when a withdrawn request
keeps the acknowledge high for one ``acq_clk`` cycle, when it begins and ends while ``core_clk`` is
stopped, and when it begins while the core domain is in reset.

For an event whose first hits are sampled at ``E0``, with window ``W``, ``c`` records and ``F``
free record FIFO entries at its write decision, the request meets it as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Edge ``S``
     - Hits of the event
     - Outcome
   * - ``E0`` to ``E0+W-1`` (first hits, inside the hits, last edge of the window)
     - Those sampled at ``E0`` to ``S``
     - The window closes after the hits of ``S``, and the event is cut (bit 7), also when
       ``S = E0+W-1`` and no hit was missed. Its records are written at ``S+3`` to ``S+2+c`` when
       ``c <= F`` and no marker is pending. Otherwise it joins the pending marker with bit 7; a cut
       event is never streamed.
   * - ``E0+W``, the first edge after the window
     - All
     - The event is not cut. It is written at ``E0+W+2`` to ``E0+W+1+c`` when ``c <= F`` and no
       marker is pending. Otherwise, also when it would have been streamed, it joins the pending
       marker with bit 7.
   * - ``E0+W+1`` or later, while at most eight records are written
     - All
     - The write finishes and the event is not cut.
   * - ``E0+W+1`` or later, while more than eight records are streamed
     - All
     - The stream stops after the record written at edge ``S+1``, if any. The event is sent with
       the records written so far (the first channels in channel order) and bit 7, once a later
       event or marker has entered the record FIFO behind it.

A window that stores no hits because it opened while an earlier event was written (section
"Events") and is still open at ``S`` closes in the same way, and its number joins the pending
marker with bit 7. No marker is written from edge ``S+1`` up to and including the edge at which
``acq_stop_ack`` falls, so a pending marker may stay pending through the stop. It is written after
the restart, ahead of every later event.

Resets
------

``rst_n`` resets every domain. Each domain leaves reset within 8 of its own cycles after ``rst_n``
rises and its clock runs. ``rst_n`` also clears ``CHANNEL_MASK``.

A domain can be reset alone through ``DOMAIN_RESET``. The bit is brought into the domain by a
synchronizer, so the reset takes effect only while the domain's clock runs. The FIFO pointers, the
event number counter and the combiner's next event number are reset by ``rst_n`` only; a domain reset
never moves them.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Domain
     - While in reset
     - Data in flight
   * - Acquisition
     - Hits are ignored, from the edge at which the reset request reaches the domain (one edge
       before ``acq_stop_ack`` rises). ``acq_stop_ack`` is high. The timestamp is cleared and counts
       from 0 at the first edge out of reset. ``CHANNEL_MASK`` stays in force.
     - The open event and unwritten records are destroyed. A record write at the edge at which the
       reset request reaches the domain still lands, and the event's later writes do not. Their event
       numbers are reported inside a cut marker. A pending marker is kept.
   * - Core
     - No record is read from the record FIFO, no record enters the output FIFO, ``status[0]`` is low,
       APB accesses to 0x100 to 0x1FF complete with ``apb_pslverr``. The core clock gate stays open.
     - Entries read into the dispatcher, records in the lanes, and events and markers in the
       combiner are destroyed, and their numbers are reported inside cut markers, also past 65,535
       numbers. After the reset, records of an event whose start was not read are dropped and
       reported the same way. Counters and ``IRQ_STATUS`` are cleared.
   * - Link
     - ``link_valid`` is low.
     - The record being sent is sent again after the reset, with bit 7 set.

The APB domain is reset by ``rst_n`` only. A domain out of reset accepts transfers within 8 of its own
cycles after its reset bit is cleared: ``acq_stop_ack`` falls, ``status[0]`` rises, or ``link_valid``
rises when a record is waiting.

Core clock gating
-----------------

The core clock is gated at its root when the record FIFO is empty, every lane, the combiner and the
framer are idle, no APB access to 0x100 to 0x1FF is pending, and the core domain has been out of
reset for 8 cycles. A record written into the record FIFO opens the gate, and the first gated edge
(``status[7]`` toggles) comes at most 4 ``core_clk`` edges after the edge of ``acq_clk`` that wrote the
record. An APB access to 0x100 to 0x1FF opens the gate the same way.

Scan
----

With ``test_mode`` high every clock tree takes ``test_clk`` and the reset synchronizers pass
``rst_n`` directly; the ``DOMAIN_RESET`` bits have no effect. With ``scan_en`` high the eight chains
shift from ``scan_in[i]`` to ``scan_out[i]``; each chain stays within one clock tree, with a lockup
latch where it crosses to another. ``scan_en`` also opens every clock gate of the block, the root
gates and the register-bank gates, so that each register takes every ``test_clk`` edge in shift. In
capture (``scan_en`` low) each bank gate passes an edge only where its register bank loads. With ``test_mode`` low, ``scan_out`` has no defined value.
