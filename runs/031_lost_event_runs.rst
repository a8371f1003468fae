031: Release 2.0, second layout: runs of lost events of any length
==================================================================

Release 2.0 was laid out again for a fault of its event builder. The pending marker's count stopped
at 65,535, and an event lost while it stood there was neither counted nor kept while the event
number counter moved on. The combiner then saw a jump in the numbers: below 2^15 it reported the
jump as numbers destroyed by a reset (bit 7 alone), and from 2^15 it took no gap at all, so the
numbers vanished. With the link down, a hit at every ``acq_clk`` edge and ``WINDOW`` = 1, 70,000
lost events gave a marker of 65,535 and then a reset gap of 4,476, and 100,000 gave a marker of
65,535 and then the event numbered 34,494 where 18 was due. At the rated 290,000 events/s an
outage of 0.25 s reaches the first case.

This run is ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of commit c41c3e4 with
``build/`` empty and THREADS=8. The layouts before it were built from the working tree, in the same
build folder, and are described below with what each decided.

Cause and mend
--------------

* Event builder (commits d079089, 589978e). The pending marker keeps a run of lost numbers: the
  first number of its head marker, the index of the head and of the open marker that new losses
  join, the open marker's count, and the first and last marker holding a cut event with two flags.
  The head leaves with a count of 65,535 while a later marker is open, and the next head starts
  65,535 numbers on. An event's records may follow only the run's last marker.
* Event combiner (commits 7ad2569, 0b9cbd0). A reading of the new text (review row H1) found that
  a core reset destroying a full marker of a long run in the combiner left a gap of 65,535 modulo
  2^16, which the 2^15 rule took as none. The combiner now counts the numbers its slots cover, the
  hold cycle moves them and those of the dispatcher's message to a 24-bit lost count, and the gap is
  that count plus the rest modulo 2^16. The bench then found the dispatcher holding two markers at
  once (message and entry), which the first version of the count missed by 65,536.
* Cut flags (commit 589978e). The first version compared the marker indices as unsigned numbers,
  which fails once a run has passed 65,536 markers in all (H4); they are now compared for equality
  with a flag each.

Bench
-----

Written from the interface by engineers other than the RTL's author, each case run first on the
RTL before its mend:

.. list-table::
   :header-rows: 1

   * - Case
     - Before the mend
     - After
   * - ``test=overflow``, link outage of 100,000 lost events
     - marker of 65,535 from event 639, then event 35,115 where 638 was due
     - markers of 65,535 and 34,477, flags 60
   * - ``test=overflow``, 197,000 hits with two stops, held through a stop request (case 9)
     - with records allowed behind any marker: event 297,652 whole ahead of the run's fourth marker
     - markers 65,535 (e0), 65,535 (e0), 65,535 (e0), 376 (60); the event of ``L+2`` joins the last
   * - ``test=domain_reset``, core reset with a full marker in the combiner
     - no gap marker; the second marker taken for the framer's event
     - gap markers 65,535 and 1 (a0), then the second marker (60)
   * - ``test=domain_reset``, core reset with two full markers in the dispatcher
     - with the message left out of the count: one gap of 1, 65,536 numbers unreported
     - gap markers 65,535, 65,535 and 2 (a0)

``test=stop_restart`` now holds every event to the requirement's words: it arrives once or leaves
flagged with bit 7. Events lost to overflow with bit 6 alone now fail it, as they should have
before. At 12.5 ns it fails at seeds 1, 3, 4, 5, 7 and 8 with 14 such events in all, each after a
``core_clk`` stop of 39 to 78 cycles that overlaps its window or ends up to 2.7 us before it, and
at 10 ns no seed passes (22 events). A rerun of each case without the nearby ``core_clk`` stop
removed the loss, and without a nearby ``link_clk`` stop did not. This is a miss of the design,
listed in ``tb/pending`` (review row H2).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Spare groups
     - Core insertion (ns)
     - What it decided
   * - First layout, rebuilt at bae32ac (DEF ``6e9c0601...``, as in run 028)
     - 58
     - 2.988 to 3.293
     - the tree of reference: seven levels, 1,942 gate copies
   * - A: builder runs (d079089), old spare rule
     - 61, 8,013.9 um2 (limits 60, 7,884)
     - not timed
     - the spare stage added 12 groups, two for cells 125.5 and 125.9 um out of reach; a group added
       for the worst cell now goes where it brings the most such cells into reach (b2756b6)
   * - A with the new spare rule
     - 59
     - 3.004 to 3.353
     - sign-off of the working tree at 1ff622e: 25 checks passed, gatesim and record failed, bench,
       coverage and mutants open on the stop and restart miss
   * - B: cut flags and lost count (589978e, 7ad2569)
     - 58
     - 3.169 to 3.501
     - the clock report failed by 1 ps
   * - C: the dispatcher's message counted (0b9cbd0)
     - 60
     - 3.336 to 3.706
     - the gated core tree took an eighth level (6,217 sinks for the tree builder, against 6,168 in
       the first layout)
   * - D: upper clusters of 48 within 170 um (608bc88)
     - 60
     - 2.981 to 3.323
     - kept; 40 within 150 um built the same tree as 32 within 120 um

The tree builder finds its own levels. On layout C its latest core path ran through root buffer,
five inverter levels, a ``clkbuf_16`` and the leaf, where the first layout's had four; the extra
level cost 0.45 ns. Larger upper clusters give it fewer sinks. Layout D also took 1,697 repair
buffers at the route stage (356 on C), since its repair aims 2.45 ns above every path, and finished
at 69.3% utilization, inside the 66.5% to 70% window.

Sign-off
--------

::

    OPEN  bench        17 of 18 items passed, 90 s
    OPEN  coverage     1 of 2 items passed, 119 s
    PASS  slack        48 of 48 items passed, 162 s
    OPEN  mutants      0 of 1 items passed, 189 s
    PASS  clocks       19 of 19 items passed, 270 s
    PASS  ir           2 of 2 items passed, 637 s
    OPEN  gatesim      22 of 24 items passed, 655 s
    PASS  lvs          11 of 11 items passed, 782 s
    PASS  drc          3 of 3 items passed, 1184 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN ferrite_mvt_compact (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, faults, record

The other checks (lock, design, size, structure, grid, antenna, crossings, placement, macros, equiv,
parasitics, electrical, corners, constrained, sdc, exceptions, rtl, routing, power, goals) passed.
Bench, gatesim, coverage and mutants are open on the rows of ``tb/pending``: ``test=stop_restart``
fails at seed 1 with two events lost to overflow with bit 6 alone, on the RTL and on both netlists
from every start, and coverage and mutants need every run to pass. The run took 31 minutes. The
finished DEF has sha256 ``e251858b...1923``, the same as the working tree's layout D at 8 threads
and its trial at 5. Every own check passed and each failing case failed, and make exited 0::

    clock: core_clk  6336 sinks, insertion 2.981 to 3.323 ns (limit 3.5), skew 0.342 ns (limit 0.600): pass
    clock: acq_clk   3751 sinks, insertion 2.395 to 2.634 ns (limit 3.0), skew 0.239 ns (limit 0.600): pass
    sram: func ss_100C_1v60 worst input slew 0.292 ns at u_comb.u_cmap1.u_macro/din0[19], limit 0.500 ns, pass
    utilization  PASS  69.3% of a 2660 x 1316 um core (window 66.5% to 70.0%)
    groups       PASS  60 groups (limits 45 to 60)
    area         PASS  7882.6 um2 of spare cells (limit 7884)
    assert: stop_restart no assertion failed; the bench fails it, listed in tb/pending as bench-stop_restart
    view release: 15 views name ferrite_mvt release 2.0, the compact derivative
    XCHECK PASS
    SCAN FLUSH PASS

Against the first layout
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout (run 028)
     - Second layout (run 031)
   * - Synthesized cells
     - 38,038
     - 39,262
   * - Cell area (sign-off, no fill or taps)
     - 578,084 um2
     - 595,507 um2
   * - Utilization, finished
     - 68.8%
     - 69.3%
   * - Setup at ss, worst path
     - 2.702 ns (``time_sync`` into ``u_time.timestamp``)
     - 2.344 ns (``u_comb.head`` to the core root gate enable)
   * - Hold at ff; removal at ff; recovery at ss
     - 0.145; 0.120; 4.80 ns
     - 0.146; 0.110; 5.35 ns
   * - Core insertion and skew at ss
     - 2.988 to 3.293 ns, 0.305 ns
     - 2.981 to 3.323 ns, 0.342 ns
   * - Acq insertion and skew at ss
     - 2.356 to 2.660 ns, 0.304 ns
     - 2.395 to 2.634 ns, 0.239 ns
   * - Clock slew at the registers, tt
     - within 150 ps
     - 143.4 ps
   * - Power on the workload; static drop
     - 52.26 mW; 0.146% (2.62 mV)
     - 52.96 mW; 0.153% (2.75 mV)
   * - Spare groups and area; worst distance
     - 58, 7,619.8 um2; 147.9 um
     - 60, 7,882.6 um2; 135.7 um (``dfr``)
   * - Signal wire
     - 2,526,451 um
     - 2,534,490 um
   * - Sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF OPEN, 25 checks passed, 4 open

Not checked
-----------

* Coverage and mutants were not measured: both need every run to pass.
* The cut flags of a run with 65,536 or more markers unwritten at once, and the wrap of the lost
  count, need billions of lost events and were not simulated.
* The 2.1 trial was not laid out or signed off again; only its spare report was run at b6549dd.
* The views' port timing was not compared with the first layout's.
