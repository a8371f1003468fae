014: Slew misses closed at their causes
========================================

Run 010 left 80 to 92 SRAM pins per mode and corner over their slew limit, and run 011 showed that
the cells' own 1.5 ns limit on the whole design also failed the 1 pF link ports and a delay cell
on the test clock. We read each failing net on the routed database of run 012 and fixed the
cause of each, on the RTL of commit 7fd322d, in two flow runs (``build/r013`` and ``build/r014``)
judged by ``signoff run --only corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions,routing,antenna``.

Causes
------

* The constraints set a slew limit only on core_clk data paths, so the pins listed under
  ``[[timing.macro_pin]]`` (the SRAM address, mask and port-1 inputs) fell back to the views'
  0.04 ns. Both modes now set the cells' 1.5 ns on every net.
* ``u_comb.u_walk.u_macro/addr1[0]`` (0.95 ns) sat on one tie-low net shared by the port-1 pins of
  every SRAM. The timing-driven global placement had buffered it, so an ``inv_6`` 900 um away
  drove five SRAM pins. Each SRAM now gets its own low and high tie cells at placement repair, on
  nets kept from later repair. The port-1 pins face the die edges, so the ties sit at the nearest
  rows and their wires run along the macro edges.
* The link outputs drive 1 pF. At ss ``buf_16`` reaches 1.51 ns into that load, and no buffer of the
  library does better, while ``clkinv_16`` gives 1.08 ns. Each link port buffer is now followed by
  ``inv_4`` and ``clkinv_16``, the large one placed at the east edge.
* ``test_clk`` ran unbuffered from its pin to the four clock muxes, 1.55 ns at the far delay cell.
  It is now repaired once as a long net at placement repair.

Two more faults came up in the same runs:

* The first per-pin tie nets (named after their SRAM, with dots) were routed, but the timer matched
  no extracted parasitics to 25 of them (``parasitics`` failed with 25, then 10 nets). The ties and
  their nets now have names without dots.
* The ECO stage repaired hold on the shift constraints with wires it had extracted but never read
  back, and with the maximum RC rules at both corners. On the routed database of run 012 it read
  shift hold at ff as 0.102 ns, where the minimum rules give -0.004 ns. The route and ECO stages now
  extract ss with the maximum and ff with the minimum rules and read each SPEF back.

At the same time the Gray write pointers of both FIFOs got the shorter of their two periods as
bound (record FIFO 10 ns, was 12.5; output FIFO 12.5 ns, was 40), so that two updates are never in
flight at once.

Results
-------

::

    r013  FAIL  electrical  slew/func/ss_100C_1v60: 2 pins over; worst test_delay25348/A 1.546 ns
          FAIL  parasitics  25 of 51460 loaded nets have no or partial parasitics
          PASS  slack 48 of 48, corners, clocks, sdc, constrained, exceptions, routing, antenna
    r014  PASS  electrical  19 of 19 items passed
          FAIL  parasitics  10 of 51303 loaded nets have no or partial parasitics
          PASS  slack 48 of 48, corners, clocks, sdc, constrained, exceptions, routing, antenna

.. list-table::
   :header-rows: 1

   * - Item
     - Run 012
     - r013
     - r014
   * - SRAM pins over their limit
     - 80 to 92 per mode and corner
     - 0
     - 0
   * - Worst SRAM input slew at ss (``make sram-slew``)
     - 0.951 ns
     - not measured
     - under 0.5 ns (electrical passed)
   * - Link ports at ss
     - not limited
     - pass
     - pass
   * - Setup, worst (sign-off)
     - 1.135 ns
     - 0.738 ns
     - 0.107 ns
   * - Hold, worst (sign-off)
     - 0.034 ns
     - 0.140 ns
     - 0.143 ns

Hold gained 0.1 ns from the ECO's extraction by corner. Setup moved from 0.74 to 0.11 ns between
two layouts of the same netlist that differed only in the ties, so the repairs now keep 0.3 ns of
setup in hand. The tie names were fixed after r014 and are judged in the next full run.

Not run here: function checks, DRC, LVS, power and drop.
