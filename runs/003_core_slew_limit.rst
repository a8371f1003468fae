003: Slew limit for the SRAM pins
=================================

The SRAM views limit address and mask pins to 0.04 ns, which no cell meets at ss, so the flow
reads copies without that limit and the constraints carry a limit of their own. A first draft put
0.75 ns on the whole design. Placement repair then left nine drivers over the limit, all on the
link outputs into their 1 pF load:

::

    link_data[0]      0.75    1.51   -0.76 (VIOLATED)
    link_valid        0.75    1.51   -0.76 (VIOLATED)

At ss even buf_16 and clkbuf_16 give about 1.5 ns into 1 pF, so no design-wide limit under that
can pass. OpenSTA takes no slew limit on a pin, and every SRAM is on core_clk, so the limit moved
to the data paths of core_clk (``set_max_transition -data_path 0.75 [get_clocks core_clk]``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Design-wide 0.75 ns
     - core_clk data paths
   * - Drivers over the slew limit
     - 9
     - 0
   * - WNS, plain OpenSTA (ns)
     - 2.39
     - 2.40
   * - Cell area (um2)
     - 700,855
     - 692,116

Unchecked: the shift constraints set no slew limit, since all data there is on test_clk and the
link outputs would fail it. Whether sign-off then holds the SRAM pins listed under
``[[timing.macro_pin]]`` to nothing or to their own 0.04 ns in shift is only shown by a full
sign-off run after routing.
