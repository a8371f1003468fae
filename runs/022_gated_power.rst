022: Power of release 1.1 per cell group and register bank
==========================================================

Release 1.1 gates the clocks of register banks and of the SRAM macros. We split its power the way
run 020 split release 1.0, so that the saving can be read per cell group, per block and per bank.
The 1.1 figures come from a timing and power sign-off run of the layout of commit 3acf80c (folder
``m2-signoff``), which reports 49.764 mW on the sustained workload (tt, activity of
``test=workload``). The final release run may differ.

.. code-block:: text

   power    pass  total  49.76 mW on the run test=workload, mode func, corner tt_025C_1v80
   power    pass  annotated  100 % (at least 95), of 178813 pins

Method
------

``scripts/power_table.py`` now reads the gated design as well. Every clock gate that drives
flip-flop or SRAM clock pins counts as a leaf cell, like a leaf buffer, and its internal and
switching power is shared out over the pins it drives. The layout flow clones each bank gate
``<path>.u_<bank>_gate.u_cell`` into copies named ``u_cell_<n>``, one for each leaf cluster of
at most 12 registers, and every copy of one RTL gate is counted in the same bank. A gated bank's
enable duty is the duty of its gates' GATE pins in the activity of the power check. Free
flip-flops are banked by their DE pins as in 1.0. The tables below are the output of

::

    python3 scripts/power_table.py --macros M2_SIGNOFF
    python3 scripts/power_table.py --macros RELEASE

where ``M2_SIGNOFF`` is the 1.1 folder above and ``RELEASE`` the release 1.0 sign-off folder of
run 019. Each takes 2 s. Without ``--macros`` the output on the 1.0 folder is identical, character
for character, to the tables of run 020.

Cell groups
-----------

The leaf cells of 1.0 were its 1,068 leaf buffers. In 1.1 they are 266 leaf buffers for the free
flip-flops, 2,287 bank gates and 7 SRAM gates.

.. list-table::
   :header-rows: 1

   * - Group
     - Cells 1.0
     - Cells 1.1
     - 1.0 (mW)
     - 1.1 (mW)
   * - SRAM macros, Liberty power
     - 7
     - 7
     - 9.211
     - 0.830
   * - SRAM allowance, 4.0 mW each
     -
     -
     - 28.000
     - 28.000
   * - Clock tree leaf buffers
     - 1,068
     - 266
     - 12.836
     - 2.235
   * - Bank clock gates and their copies
     - 0
     - 2,287
     - 0
     - 5.178
   * - SRAM clock gates
     - 0
     - 7
     - 0
     - 0.011
   * - Upper clock tree (buffers, inverters, clock muxes)
     - 138
     - 200
     - 4.110
     - 6.629
   * - Delay buffers of the free core branch
     - 0
     - 7
     - 0
     - 0.059
   * - Root clock gates
     - 2
     - 2
     - 0.015
     - 0.018
   * - Flip-flops sedfxtp (load enable)
     - 8,618
     - 288
     - 30.293
     - 0.815
   * - Flip-flops sdfxtp
     - 648
     - 8,978
     - 1.461
     - 1.544
   * - Flip-flops sdfrtp
     - 707
     - 707
     - 2.045
     - 2.055
   * - Flip-flops, other kinds
     - 66
     - 66
     - 0.226
     - 0.226
   * - Clock buffers and inverters on data and reset nets
     - 1,706
     - 1,495
     - 0.094
     - 0.077
   * - All other logic
     - 36,858
     - 31,527
     - 2.432
     - 2.089
   * - Total (``power_mw``)
     -
     -
     - 90.724
     - 49.764

The bank gates take 4.978 mW internal and 0.200 mW switching power. The upper tree's switching
grew from 3.365 to 5.941 mW, because it now reaches 2,294 gate clock pins and 266 leaf buffers
where it reached 1,068 leaf buffers.

Blocks
------

Flop power is internal plus switching. The leaf share is that of the leaf buffer or gate that
drives each flip-flop.

.. list-table::
   :header-rows: 1

   * - Block
     - Flops
     - Gated in 1.1
     - Flops 1.0 (mW)
     - Flops 1.1 (mW)
     - Leaf share 1.0 (mW)
     - Leaf share 1.1 (mW)
     - Total 1.0 (mW)
     - Total 1.1 (mW)
   * - lanes
     - 3,969
     - 3,537
     - 10.543
     - 2.228
     - 4.175
     - 2.118
     - 14.718
     - 4.346
   * - channel records
     - 1,792
     - 1,664
     - 8.823
     - 0.618
     - 3.024
     - 2.039
     - 11.847
     - 2.657
   * - record FIFO
     - 1,588
     - 1,552
     - 7.797
     - 0.155
     - 2.616
     - 1.568
     - 10.413
     - 1.723
   * - combiner
     - 1,252
     - 1,200
     - 3.027
     - 0.162
     - 1.266
     - 0.462
     - 4.293
     - 0.623
   * - output FIFO
     - 408
     - 384
     - 1.020
     - 0.044
     - 0.390
     - 0.128
     - 1.410
     - 0.172
   * - dispatcher and builder
     - 459
     - 396
     - 1.524
     - 0.291
     - 0.640
     - 0.370
     - 2.164
     - 0.661
   * - other
     - 571
     - 90
     - 1.290
     - 1.141
     - 0.682
     - 0.728
     - 1.971
     - 1.869
   * - Total
     - 10,039
     - 8,823
     - 34.025
     - 4.639
     - 12.792
     - 7.413
     - 46.817
     - 12.052

The 8,823 gated flip-flops sit in 262 banks. Of the free ones, only the lanes' pass stages
(282 flip-flops, loaded in every cycle) and three banks of one or two flip-flops keep an enable
pin. No free bank meets the gating rule.

Largest banks
-------------

Power per bank, averaged where a row holds several banks. The 1.1 columns split the flip-flops'
own power from that of their gates.

.. list-table::
   :header-rows: 1

   * - Bank
     - Flops
     - Gates
     - Enable duty (%)
     - 1.0 (mW)
     - 1.1 flops (mW)
     - 1.1 gates (mW)
   * - ``u_rec_fifo.entries[k]`` (8)
     - 194
     - 62 to 74
     - 0.12
     - 1.273 to 1.278
     - 0.001
     - 0.171 to 0.203
   * - ``u_dispatch.entry``
     - 194
     - 57
     - 1.18
     - 0.761
     - 0.010
     - 0.087
   * - ``u_lane[i].u_fit.buf_*`` (3)
     - 133
     - 26 to 38
     - 0.39
     - 0.477
     - 0.002
     - 0.044
   * - ``u_lane[i].u_fit.work_*`` (3)
     - 135
     - 24 to 29
     - 0.39
     - 0.473
     - 0.002
     - 0.039
   * - ``u_out_fifo.entries[k]`` (4)
     - 96
     - 17 to 21
     - 0.05
     - 0.335 to 0.337
     - 0.000
     - 0.024 to 0.030
   * - ``u_lane[i].u_fit.u_mac_*.product_*`` (15)
     - 54
     - 7 to 17
     - 12.53
     - 0.203
     - 0.030
     - 0.026
   * - ``g_chan[c].u_rec.offset[s]`` (128)
     - 13
     - 3 to 8
     - 0.02 to 0.08
     - 0.086
     - 0.000
     - 0.013

A gated flip-flop on acq_clk now sees 0.0008 clock pulses a cycle and takes 0.07 fJ a cycle of
internal power, against 49.4 fJ for a seldom-loaded one in 1.0, and its share of its gate is
9.7 fJ a cycle. On core_clk a gated flip-flop sees 0.043 pulses a cycle and takes 2.1 fJ, and its
share of its gate is 4.5 fJ.

Gates
-----

The 2,287 bank gates (1,761 ``sdlclkp_4`` and 535 ``sdlclkp_1`` among all 2,296 gates) take
5.18 mW, more than all flip-flops of the block together (4.64 mW). Their clock pins toggle at
every edge of the tree above them, whether or not they are enabled. A gate drives 3.9 flip-flops
on average, where a cluster may hold 12.

.. list-table::
   :header-rows: 1

   * - Clock
     - Gates
     - Flops
     - Flops a gate
     - Power (mW)
     - fJ a gate and cycle
   * - acq_clk
     - 1,174
     - 3,322
     - 2.8
     - 3.218
     - 27.4
   * - core_clk
     - 1,098
     - 5,452
     - 5.0
     - 1.949
     - 22.2
   * - apb_clk and link_clk
     - 15
     - 49
     - 3.3
     - 0.011
     -

The record FIFO entries are the worst case. A cluster holds at most 12 registers within 54 um,
and each entry's 194 bits are spread bit by bit over the FIFO area, so a gate of an entry drives
2.6 to 3.1 flip-flops and the eight entries take 533 gates and 1.47 mW. Fuller clusters would
cost less, roughly in proportion to the gate count, but that is an estimate and was not tried.

SRAM macros
-----------

The Liberty views charge the clock-pin power at every ``clk0`` edge. In 1.0 every macro saw all
0.644 pulses a core cycle that pass the root gate. In 1.1 each macro's own gate passes only the
cycles in which it is selected. Leakage (0.108 mW for all seven) is unchanged, and the seven gates
take 0.011 mW.

.. list-table::
   :header-rows: 1

   * - Macro
     - Pulses a cycle 1.0
     - Pulses a cycle 1.1
     - 1.0 (mW)
     - 1.1 (mW)
   * - ``u_lane[i].u_table.u_macro`` (3)
     - 0.644
     - 0.103 to 0.107
     - 1.444 to 1.445
     - 0.248 to 0.257
   * - ``u_comb.u_cmap0``, ``u_cmap1``
     - 0.644
     - 0.0019 and 0.0020
     - 1.441
     - 0.022
   * - ``u_comb.u_gain``, ``u_walk``
     - 0.644
     - 0.0030 and 0.0035
     - 0.998
     - 0.014 and 0.015
   * - All seven
     -
     -
     - 9.211
     - 0.830

These are Liberty figures of the typical view only, so they are estimates, and the 4 mW
allowance a macro stays on top of them.

Where the 41 mW went
--------------------

The total fell by 40.96 mW, from 90.724 to 49.764 mW:

* Flip-flops, 29.39 mW. Nearly all of it was the clock-pin power of the 8,823 flip-flops that are
  now gated. As run 020 found, a gate removes nearly all of a seldom-loaded flip-flop's power,
  not two thirds of it.
* SRAM macros, 8.38 mW. Gating every macro's clock by its select removes the clock-pin power of
  all seven on unselected cycles, the lane tables included.
* Leaf cells, 5.41 mW (12.836 to 7.424 mW). Their switching fell from 6.810 to 1.065 mW, because
  a leaf net behind a closed gate stays still. Their internal power rose from 6.026 to 6.359 mW,
  since 2,560 leaf cells now take the place of 1,068.
* Other logic and clock cells on data nets, 0.36 mW. The other logic has 5,331 fewer cells.
* The upper clock tree, root gates and free-branch delay buffers rose by 2.58 mW.

This is 22 mW under the goal of 72 mW. Besides the SRAM allowance, the largest items left are the
clock network itself, the upper tree (6.7 mW with its delay buffers and root gates) and the bank
gates (5.2 mW).

Not checked
-----------

Nothing was rebuilt or run again apart from the script. The ``m2-signoff`` run is partial: it ran
timing and power only, so the bench, equivalence, DRC, LVS and the other checks are not part of
these figures. The gates of one bank do not all hang on one net, since repair buffered some
enable nets, but every copy's GATE pin carries the same activity. Glitch power is left out in
both releases, because the activity comes from a run without cell delays. The SRAM figures are
estimates.
