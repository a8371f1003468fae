009: First full sign-off run
============================

The first ``make signoff`` ran the whole flow to the GDS and then the sign-off command on it. It
took 50 minutes, most of it in DRC (44 minutes on one core). Verdict: SIGNOFF FAIL, 17 groups
passed.

::

    FAIL  slack   hold/shift/ss_100C_1v60: -1.157 ns, u_apb.creq_wdata[20] to u_tables.req_wdata[20];
                  104 of 28805 endpoints miss
    FAIL  slack   output_hold/shift/ff_n40C_1v95: -0.052 ns, u_apb.prdata[10] to apb_prdata[10]
    FAIL  routing rules/Metal_Spacing/met3: 1, u_lane[1].u_table.u_macro and net10685
    FAIL  lvs     gds/wires: met1 to met5 fill missing from the GDS
    FAIL  drc     rule/npc.2: 4
    FAIL  electrical  slew/func/ss_100C_1v60: 82 pins over, u_lane[0].u_table.u_macro/addr1[6]
                  0.960 ns (at most 0.04)

Functional setup and hold passed at every corner (setup 2.14 ns), as did the clocks, crossings,
equivalence, placement, antenna, grid and macro checks. The bench did not build
(``tb/ferrite_tb.sv:127``), so bench, coverage, mutants, gate simulation, power and drop were not
judged.

Causes and fixes
----------------

- Shift hold. In shift every functional tree hangs off ``test_clk`` behind its own mux. The
  unbuffered test clock and the short apb, link and acq trees reached their registers 0.9 to 1.3 ns
  before the core tree, so paths between domains, which func times for setup only, failed hold. A
  first ECO repaired hold against the shift constraints directly: hold passed, but the delay went
  onto the data paths of ``u_lane[*].u_fit.t0`` and func setup fell to -5.78 ns. The ECO now
  balances the test clock instead. Each mux other than the core one gets delay cells ahead of its
  test input until its tree's mean arrival in shift is within half a cell of the core tree's (two
  cells at the acq mux, three at the link and apb muxes); hold repair then has 0.19 ns left to mend.
  Func setup after the ECO is 0.83 ns and func hold at ff 0.043 ns, on the flow's extraction.
- The routing marker and the missing diodes of the first routes: run 008.
- The fill missing from the GDS: the KLayout reader maps no fill layer. The merge now writes the
  DEF's fill onto the kit's fill layers (36, 41, 34, 51 and 59, datatype 28), 1,000,279 shapes.
- npc.2: all four places have an ``and2_0`` abutting an ``o21ai_0`` or a ``buf_1``. ``and2_0`` now
  keeps one site to each side in every legalization from the tree on, as the tie cell already did.
- Electrical: the listed SRAM pins are held to the constraints' slew limit in place of their own
  0.04 ns, and the constraints set a limit only on core_clk data paths. The tied ``addr1`` pins and
  some ``addr0`` pins therefore fall back to 0.04 ns. This needs a design-wide limit in both modes'
  constraints, which the link outputs into 1 pF (about 1.5 ns at ss) also have to meet; it is left
  open in ``signoff/pending``.

The skew check of our own (``make clock-report``) passed on this layout, with core skew 0.570 ns
against 0.6 ns. The same flow on the RTL with one more register then gave 0.655 ns, which led to
the branch balance of run 007.
