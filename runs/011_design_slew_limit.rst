011: A design-wide slew limit for the SRAM pins
================================================

Run 010 left 80 to 92 SRAM pins per mode and corner over their slew limit. The pins are listed
under ``[[timing.macro_pin]]``, which holds them to the constraints' limit in place of the 0.04 ns
of their views, but the constraints set a limit only on core_clk data paths, so the tied
``addr1`` pins and some ``addr0`` pins fell back to 0.04 ns. We set the cells' own Liberty limit,
1.5 ns, on the whole design in both modes, rebuilt the flow from synthesis (8 minutes) and ran the
sign-off on it with ``--only`` for timing, electrical, routing, placement and the logic checks.

::

    OPEN  electrical   slew/func/ss_100C_1v60: 22 pins over; worst status[6] 0.8459 ns (at most 0.75)
                       slew/shift/ss_100C_1v60: 18 pins over; worst test_delay26618/A 1.587 ns
                       (at most 1.5), link_data[1] 1.519 ns (at most 1.5)
    FAIL  slack        hold/shift/ff_n40C_1v95: -0.009528 ns, u_rec_fifo.rptr_gray[0] to
                       u_rec_fifo.u_sync_rptr.meta_q[0]

The SRAM pins passed under the new limit (worst 0.95 ns against 1.5 ns). The same limit now also
binds the link output ports, which the 1 pF load holds at 1.519 ns at ss, and the rebuilt layout
moved enough to leave a status output over the core_clk data-path limit, one ECO delay cell over
its input limit and one shift-mode hold path 9.5 ps short. Each of these needs a change of its own
(stronger link drivers sized for the port limit, margins in the repair after routing), which we
could not run and judge before the landing, so we went back to the constraints of run 010 and
rebuilt the flow with them. The SRAM slew stays open in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 010 flow
     - With the 1.5 ns design limit
   * - SRAM pins over their slew limit
     - 80 to 92 per mode and corner
     - 0
   * - Other pins over a slew limit at ss
     - 0
     - 22 (func), 18 (shift)
   * - Hold, worst
     - 0.034 ns
     - -0.0095 ns (shift, ff)

After the revert, run 012 (``--only slack,electrical``) on the rebuilt flow gave 48 of 48 slack
items (setup 1.135 ns, hold 0.034 ns) and no electrical miss besides the SRAM pins, the same as the
partial check after run 010, since the flow repeats exactly at a fixed thread count.

Not run here: DRC, LVS, power, drop, gate simulation.
