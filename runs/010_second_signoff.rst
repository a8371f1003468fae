010: Second full sign-off run
=============================

The second ``make signoff SIGNOFF_ARGS=--record`` took the RTL with one more register (10,039
flip-flops) through the flow with the fixes of runs 007 to 009 and recorded its figures in
``runs/signoff.csv``. It took 54 minutes, DRC alone 3,220 s. Verdict: SIGNOFF FAIL, 21 groups
passed. Timing now passes in both modes at all three corners, with recovery and removal on every
reset tree (worst setup 1.130 ns, worst hold 0.016 ns), and routing, LVS and DRC pass:

::

    PASS  slack        48 of 48 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    FAIL  electrical   capacitance/func/ss_100C_1v60: 3 pins over; worst load_slew10849/X
                       105.7 fF (at most 97.97), input10527/X 101.7 fF (at most 97.97)

The npc.2 markers of run 009 are gone with the padding of ``and2_0``. DRC notes that density was
not checked.

Capacitance
-----------

The three drivers over their load limit were a slew buffer and two input buffers that hold repair
had turned into clkdlybuf4s50_1, each on a net of several hundred um. The route stage had read
them under the limit on the platform's extraction rules, while sign-off extracts the slow corner
with the kit's maximum RC rules, which read up to a fifth more load on such nets. We changed three
things and checked each with ``signoff run --only electrical,slack`` on a copy of the flow:

.. list-table::
   :header-rows: 1

   * - Change
     - Load misses at ss
     - Hold misses
   * - run 010 as recorded
     - 3
     - 0
   * - 15% load and 10% slew margin in the repairs after routing
     - 2
     - 0
   * - and the ECO extracts with the kit's maximum RC rules
     - 1 (a new hold cell, 103.4 fF against 100.7)
     - 0
   * - and load repair after hold repair
     - 0
     - 1 (shift, ff, -0.0014 ns at an input port)
   * - and hold repair once more after that
     - 0
     - 0 (hold 0.034 ns, setup 1.135 ns)

The last row is the flow as it now stands. It was checked for slack and electrical only; the full
run that would also cover placement, routing, LVS and DRC on it is still to be made.

What stays open
---------------

- The slew of 80 to 92 SRAM pins per mode and corner (worst ``u_comb.u_walk.u_macro/addr1[0]``,
  0.95 ns at ss): the pins listed under ``[[timing.macro_pin]]`` are held to a design-wide slew
  limit of the constraints, which sets none. The tied port-1 address pins are among them.
- Every check that needs the bench (bench, coverage, mutants, gate simulation, power, drop, the
  goals): the bench did not build at this run. On the bench as it stands after the run,
  ``--only bench`` passes 15 of 16 runs (``test=crossing`` reports 5 misses) and gives
  ``fit_cycles`` 45.33, ``wake_cycles`` 3 and ``ready_cycles`` 4, inside the goals. With that
  bench, ``--only power,ir`` on the flow as it now stands passes: 91.0 mW in all (SRAMs 37.2 mW,
  clock 17.0 mW) and a static drop of 0.27% (4.9 mV) from the 186 VDD and 188 VSS feed points at
  the die edges. Coverage, mutants and gate simulation were not run.
