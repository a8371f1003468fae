Crossing model
==============

The record FIFO, the acquisition stop handshake, the core gate wake, the domain resets and the
delivery rule are model-checked in Murphi. There are two models in ``model/murphi``, both
checked by rumur:

* ``crossing.m`` works at the level of messages. Each rule is one action of one unit: a window
  opens or closes, a record or marker is written, a synchronizer takes a pointer, the dispatcher
  reads an entry, a lane finishes a fit, the combiner emits, the framer writes, the link sends a
  byte. The stop handshake, a domain reset of each domain and an APB request are rules of the
  environment. An entry that the dispatcher, the combiner or the receiver does not expect in its
  state is an error.
* ``builder_cycle.m`` works cycle by cycle on the event builder, whose close decision reads the
  free-entry count and whose write stage changes it a cycle later. Each rule is one ``acq_clk``
  edge or one ``core_clk`` root edge, and updates all registers of its domain from the values
  before the edge. It has the two-flop synchronizers, the write stage, the held cycle ahead of a
  domain reset and the core gate. Past the read pointer the core is reduced to two free inputs
  (ready to read, idle). A marker covers at most one event, so a run of lost events leaves as
  several markers as it does past 65,535 in the block. ``builder_cycle_runs`` is the same model
  with a fourth event and no domain resets, so that a run of two lost events can have a later
  event behind it.

``make model`` builds and runs them outside CI, and ``make model-bad`` runs three copies that are
wrong on purpose and must fail. The make rules are in ``model/murphi/model.mk``, the checkers
are compiled with ``-O2 -mcx16`` and run on four threads, and the build folder is
``build/murphi``.

Checks
------

Both models check pointer consistency as invariants of each state, which includes the states
after a stop or a domain reset:

* the write pointer is at most the depth ahead of the read pointer, and each synchronized copy
  lies between the two,
* the FIFO holds entries in the places between the pointers and nowhere else, so a write cannot
  overwrite an unread entry and a read cannot take an unwritten one,
* while ``acq_stop_ack`` is high no write is in progress (in the cycle model, nothing is in the
  write stage and no write happens).

The message model also checks delivery at the receiver. Each record that leaves the link must
start at the next expected event number. A lower number means a number left twice, and a higher
one means a number was lost. An event that leaves unflagged must have lost none of its records.
The dispatcher checks each record's index against the event it is reading.

For deadlock, each rule of the message model moves the state forward and the disturbances are
bounded, so a trace always ends in a state where no rule can fire. The checker runs with stuck
detection, and a rule that does nothing is enabled only in a drained state (all assigned numbers
have left, nothing is pending or in flight). A state where nothing can fire and the block is not
drained is reported as a deadlock. The same model with two event numbers also proves "every event
number leaves" as a liveness property (a drained state can be reached from each state). At three
numbers that proof had not finished after five minutes.

The cycle model checks entry order at the read side and the wake bound. A ghost counter counts
the core root edges at which the gate blocks while an entry is waiting, and the fourth such edge
is an error. Liveness there is "every entry is written and read".

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Block
     - Models
   * - Record FIFO entries
     - 8
     - 2
   * - Records per event
     - 1 to 16
     - 1 to 3, so that an event can stream
   * - Event numbers per trace
     - modulo 2^16
     - 3 (2 in the liveness run, 4 in ``builder_cycle_runs``)
   * - Events a marker covers
     - up to 65,535
     - 1 in the cycle model, any number in the message model
   * - Lanes
     - 3
     - 2
   * - Items held by the combiner
     - 2 events
     - 2 events or markers
   * - Output FIFO entries
     - 4
     - 2
   * - Bytes per link record
     - 12
     - 2 (the first and the last)
   * - Disturbances per trace
     - any number
     - one acquisition stop, one reset of each of acq, core and link, one APB request
   * - Synchronizer stages
     - 2
     - 1 in the message model, 2 in the cycle model

In the message model one register stands for both stages of a synchronizer. The rules
interleave freely, so that register can lag its pointer by any number of steps, which covers
any delay that the second stage adds. Stops of ``core_clk`` and ``link_clk`` are not rules of
their own for the same reason: a stopped domain is one whose rules do not fire for a while.

Results
-------

Run on four threads on a machine that was busy with other jobs, so the times vary by about 20%.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``crossing``
     - 18,215,103
     - 87,237,689
     - 148 s
     - no error
   * - ``crossing_two`` (two events, liveness)
     - 856,443
     - 3,484,984
     - 23 s
     - no error
   * - ``builder_cycle``
     - 3,308,677
     - 32,654,102
     - 94 s
     - no error
   * - ``builder_cycle_runs`` (four events, no domain resets)
     - 59,295
     - 551,243
     - 1 s
     - no error

About 40 s of the cycle model's time is the search, and the rest is the liveness proof. The
largest state takes 25 bytes, and the message model peaks at about 1.1 GB.

``make model-bad`` fails as it must:

* ``crossing_bad`` lets each domain reset clear the pointers on its side. An acquisition reset
  with one record in the FIFO sets the write pointer back to 0, and the invariant "record FIFO
  holds exactly the entries between the pointers" fails within 300 states.
* ``builder_cycle_bad`` takes the free-entry count from the pointers alone. An event of three
  records streams into the empty FIFO, issues its third record while the second is still in the
  write stage, and fails "write overwrites an unread entry".
* ``builder_cycle_order_bad`` is ``builder_cycle_runs`` with an event's records allowed behind any
  marker of a run. Two lost events leave as two markers, an event closes as the first is issued,
  its record goes behind it, and the read side fails "entry repeats or reorders an event number"
  within a few thousand states (8,883 and 15,123 in two runs on four threads, whose search
  order varies).

The cycle model also bounds the wake. A closed gate blocks at most two root edges after the
``acq_clk`` edge that writes a record, and passes the third, which is within the specified 4.

Findings
--------

Each finding below was a trace of a model that followed the rules as written. The models now
carry the rule in the right-hand column, and each finding is a case in
``tests/cases/crossing_cases.rst``.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Trace
     - Rule
     - Case
   * - Event A is written with two records, and event B opens during the write and becomes the
       pending marker. An acquisition reset drops A's second record. The dispatcher holds A's
       first record and then reads B's marker, which no rule covered.
     - A marker also closes a partly read event, with the records handed out, and the event is
       cut.
     - 2
   * - The combiner hands event A to the framer and moves ``emit_next`` past it. A core reset
       empties the framer, and B then leaves with no gap marker, so A's number never leaves.
     - ``emit_next`` moves when the record enters the output FIFO, and the combiner hands the
       framer a record only when the framer is empty.
     - 4
   * - The link sends byte 0 and its domain is reset. The block sends the record again from byte
       0, and the serializer, which kept the first byte, loses its framing.
     - The serializer must restart its framing at a link domain reset, not only when its link
       restarts. The models assume that it does.
     - 3
   * - At the edge at which ``acq_stop_ack`` rises, the pending marker is issued into the write
       stage, and it is written after the acknowledge.
     - No marker is issued from the rise of ``acq_stop_req`` until ``acq_stop_ack`` falls. An
       event that the stop closes while a marker is pending joins that marker.
     - 5
   * - With the no-traffic assumption dropped, an acquisition reset destroys event A, whose write
       had not started, and the open event B. A stop then abandons event C's stream before its
       first record, and no later event comes. The three numbers stay unreported.
     - None. The delivery rule reports them when traffic resumes.
     - 7
   * - A run of two lost events leaves as two markers. An event closes with room as the first
       marker is issued, its record goes behind that marker, and the second marker's number leaves
       after the event's.
     - An event's records may follow only the run's last marker. An event decided while more than
       one is left joins the run.
     - 9

Two more traces support rules that the specification already has. When an event that fits is
written while a marker is pending (the marker was held through a stop), the combiner reports the
marker's number as a gap on seeing the event, and then receives the marker, so the number leaves
twice. The specification writes the pending marker first and then needs ``c+1`` free entries
(case 1). When the close decision does not count the write stage, an unread entry is overwritten
(``builder_cycle_bad``, case 6).

Decisions
---------

These are choices that the models had to make where the specification is silent:

* The dispatcher passes each event's header to the combiner with its record of index 0, so the
  combiner knows an event whose fits are still in the lanes. Otherwise a marker that passes those
  fits would make the combiner report the event as a gap before its fits arrive.
* A marker takes one of the combiner's two places, as a header does.
* At an acquisition reset the event added to a pending marker is the one whose window was open.
  An event whose write was cut short already has records in the FIFO and leaves cut, so adding
  its number to the marker would report it twice.
* The held cycle ends the window and the write at its first edge. If the ``DOMAIN_RESET`` bit is
  cleared before the reset asserts, no reset follows, and the ended events leave cut or as gaps.
* A stop or a domain reset happens only while another event can still open. Numbers that a
  disturbance destroys are reported when the next event reaches the combiner, so without this
  the last of them would stay unreported (see the last finding).

What the models leave out
-------------------------

* The wrap of event numbers modulo 2^16 and the combiner's half-range gap test.
* Fit results, timestamps and the record contents. Only the overall outcome is checked (whole,
  or flagged). Overflow and cut are one flag.
* More than one stop or reset of each kind in a trace, and a chip reset in mid-run. Each trace
  starts from ``rst_n``.
* The 8 cycles out of reset before the core gate may close, the APB wake path in the cycle
  model, the 16-cycle bound on ``acq_stop_ack`` and the 8-cycle bounds after a restart.
* Metastability beyond the Gray code's guarantee that a synchronizer takes either the old or the
  new pointer value.
* In the cycle model, the dispatcher, lanes, combiner, output FIFO and link. The message model
  covers them.
