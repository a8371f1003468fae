020: Power of release 1.0 per cell group and register bank
==========================================================

Release 1.0 signs off at 90.7 mW on the sustained workload (tt, activity of ``test=workload``).
Release 1.1 will gate the clocks of register banks, so we split that figure by cell group and by
bank before choosing any. ``scripts/power_table.py`` reads three files of a sign-off run: the
instance power of its power check (``power/instances.tsv``), the per-pin activity that the check
used (``activity/activity.tcl``) and the final netlist (``layout/final.v``). It traces the clock
pin of every flip-flop through the tree to its clock port, and the DE pin of every enable
flip-flop through buffers and inverters to the gate that forms the enable.

We take a bank to be the flip-flops of one unit whose enable comes from one such gate, so they
share one load condition. Synthesis built one condition twice in lane 0 (the divider's remainder),
and two gates with the same activity that load parts of one register element are counted as one
bank. The enable duty is the duty of the DE pins on the workload. The activity comes from a
simulation without cell delays, in which DE changes only at clock edges, so the duty is the share
of workload cycles in which the bank loads. A leaf buffer's internal and switching power is shared
out evenly over the clock pins that it drives.

The tables below are the output of

::

    python3 scripts/power_table.py RELEASE

on the release 1.0 sign-off run, commit 1e008a8 (run 019), where ``RELEASE`` is that run's
sign-off folder. It takes 2 s. Banks of the same form in the three lanes and the sixteen channel
records share one row (``[*]``), and ``--every-bank`` prints one row per bank. A bank is marked as
a gating candidate (Gate) when its enable duty is under 50% and it holds at least eight
flip-flops. The SRAM allowance is ``power_mw`` of the report less the sum of the instance table.

Power per cell group
--------------------

=============================================================  =======  =============  ==============  ============  ==========
Group                                                          Cells    Internal (mW)  Switching (mW)  Leakage (mW)  Total (mW)
=============================================================  =======  =============  ==============  ============  ==========
SRAM macros, Liberty power                                     7        9.095          0.009           0.1077        9.211
SRAM allowance, 4.0 mW each                                                                                          28.000
Clock tree leaf buffers (drive flip-flop and SRAM clock pins)  1,068    6.026          6.810           0.0000        12.836
Upper clock tree (buffers, inverters, clock muxes)             138      0.745          3.365           0.0000        4.110
Clock gates                                                    2        0.011          0.004           0.0000        0.015
Flip-flops sedfxtp (load enable)                               8,618    30.076         0.217           0.0001        30.293
Flip-flops sdfxtp                                              648      1.444          0.016           0.0000        1.461
Flip-flops sdfrtp                                              707      2.028          0.017           0.0000        2.045
Flip-flops, other kinds                                        66       0.222          0.004           0.0000        0.226
Clock buffers and inverters on data and reset nets             1,706    0.022          0.073           0.0000        0.094
All other logic                                                36,858   0.734          1.698           0.0001        2.432
Fill, tap and antenna cells                                    343,281  0.000          0.000           0.0000        0.000
Total                                                          393,099  50.404         12.213          0.1079        90.724
=============================================================  =======  =============  ==============  ============  ==========

Power per register bank
-----------------------

=======================================================================================================================  =================================  =====  ==========  =====  =============  ==============  ===============  ===============  ====
Bank                                                                                                                     Clock                              Banks  Flops each  Flops  Internal (mW)  Switching (mW)  Leaf share (mW)  Enable duty (%)  Gate
=======================================================================================================================  =================================  =====  ==========  =====  =============  ==============  ===============  ===============  ====
u_lane[*].u_fit.{b_thr,c_phi,c_thr,d_phi,d_thr,e_slope,e_thr,interpolation_carry_q,interpolation_sum_q,level_q,slope_q}  core_clk                           3      94          282    0.763          0.037           0.310            100.00           no
u_lane[*].u_fit.buf_{chan,cut,event,mask,offset}                                                                         core_clk                           3      133         399    1.017          0.001           0.412            0.39             yes
u_lane[*].u_fit.buf_first                                                                                                core_clk                           3      13          39     0.099          0.000           0.044            0.39             yes
u_lane[*].u_fit.numerator_q                                                                                              core_clk                           3      30          90     0.235          0.001           0.099            1.57             yes
u_lane[*].u_fit.out_fit                                                                                                  core_clk                           3      55          165    0.421          0.000           0.164            0.39             yes
u_lane[*].u_fit.sram_addr                                                                                                core_clk                           3      9           27     0.073          0.004           0.025            10.32 to 10.67   yes
u_lane[*].u_fit.t0                                                                                                       core_clk                           3      14          42     0.108          0.001           0.047            1.96             yes
u_lane[*].u_fit.u_cross.product_{carry,sum}_q                                                                            core_clk                           3      64          192    0.516          0.014           0.231            9.40             yes
u_lane[*].u_fit.u_cross.total                                                                                            core_clk                           3      32          96     0.259          0.009           0.112            9.40             yes
u_lane[*].u_fit.u_divider.{divisor_q,overflow}                                                                           core_clk                           3      31          93     0.244          0.002           0.102            1.96             yes
u_lane[*].u_fit.u_divider.{low,remainder}_q                                                                              core_clk                           3      42          126    0.334          0.008           0.154            9.79             yes
u_lane[*].u_fit.u_mac_{dd,df,dy,ff,yf}.product_{carry,sum}_q                                                             core_clk                           3      270         810    2.162          0.067           0.813            12.53            yes
u_lane[*].u_fit.u_mac_{dd,df,dy,ff,yf}.total                                                                             core_clk                           3      135         405    1.068          0.041           0.426            12.53            yes
u_lane[*].u_fit.u_q                                                                                                      core_clk                           3      32          96     0.250          0.002           0.103            1.57             yes
u_lane[*].u_fit.u_sums_scale.scaled                                                                                      core_clk                           3      80          240    0.622          0.003           0.246            1.57             yes
u_lane[*].u_fit.u_uv_scale.scaled                                                                                        core_clk                           3      32          96     0.249          0.001           0.098            1.57             yes
u_lane[*].u_fit.word_q                                                                                                   core_clk                           3      32          96     0.262          0.016           0.104            9.27 to 9.63     yes
u_lane[*].u_fit.work_{chan,cut,event,mask,offset,shape}                                                                  core_clk                           3      135         405    1.032          0.001           0.386            0.39             yes
u_lane[*].u_fit (no enable pin)                                                                                          core_clk                           3      90          270    0.597          0.022           0.298            n/a              no
g_chan[*].u_rec.offset[0]                                                                                                acq_clk                            16     13          208    1.027          0.000           0.347            0.04 to 0.08     yes
g_chan[*].u_rec.offset[1]                                                                                                acq_clk                            16     13          208    1.027          0.000           0.336            0.04 to 0.08     yes
g_chan[*].u_rec.offset[2]                                                                                                acq_clk                            16     13          208    1.027          0.000           0.338            0.02 to 0.06     yes
g_chan[*].u_rec.offset[3]                                                                                                acq_clk                            16     13          208    1.027          0.000           0.347            0.04 to 0.08     yes
g_chan[*].u_rec.offset[4]                                                                                                acq_clk                            16     13          208    1.027          0.000           0.337            0.02 to 0.06     yes
g_chan[*].u_rec.offset[5]                                                                                                acq_clk                            16     13          208    1.027          0.000           0.347            0.04 to 0.08     yes
g_chan[*].u_rec.offset[6]                                                                                                acq_clk                            16     13          208    1.027          0.000           0.351            0.02 to 0.05     yes
g_chan[*].u_rec.offset[7]                                                                                                acq_clk                            16     13          208    1.027          0.000           0.353            0.03 to 0.06     yes
g_chan[*].u_rec (no enable pin)                                                                                          acq_clk                            16     8           128    0.604          0.000           0.268            n/a              no
u_rec_fifo.entries[0]                                                                                                    acq_clk                            1      194         194    0.957          0.000           0.317            0.12             yes
u_rec_fifo.entries[1]                                                                                                    acq_clk                            1      194         194    0.957          0.000           0.316            0.12             yes
u_rec_fifo.entries[2]                                                                                                    acq_clk                            1      194         194    0.957          0.000           0.319            0.12             yes
u_rec_fifo.entries[3]                                                                                                    acq_clk                            1      194         194    0.957          0.000           0.319            0.12             yes
u_rec_fifo.entries[4]                                                                                                    acq_clk                            1      194         194    0.957          0.000           0.319            0.12             yes
u_rec_fifo.entries[5]                                                                                                    acq_clk                            1      194         194    0.957          0.000           0.321            0.12             yes
u_rec_fifo.entries[6]                                                                                                    acq_clk                            1      194         194    0.957          0.000           0.320            0.12             yes
u_rec_fifo.entries[7]                                                                                                    acq_clk                            1      194         194    0.957          0.000           0.319            0.12             yes
u_rec_fifo (no enable pin)                                                                                               acq_clk/core_clk                   1      36          36     0.144          0.000           0.067            n/a              no
u_comb.acc_{amp,chan,cut,slot,xpart,ypart}                                                                               core_clk                           1      58          58     0.149          0.001           0.054            1.18             yes
u_comb.acc_t0                                                                                                            core_clk                           1      18          18     0.046          0.000           0.016            1.18             yes
u_comb.addr_q[0]                                                                                                         core_clk                           1      9           9      0.023          0.000           0.009            0.19             yes
u_comb.addr_q[1]                                                                                                         core_clk                           1      9           9      0.023          0.000           0.009            0.20             yes
u_comb.addr_q[2]                                                                                                         core_clk                           1      8           8      0.020          0.000           0.008            0.30             yes
u_comb.addr_q[3]                                                                                                         core_clk                           1      8           8      0.020          0.000           0.009            0.35             yes
u_comb.din_q[0]                                                                                                          core_clk                           1      32          32     0.082          0.000           0.053            0.09             yes
u_comb.din_q[1]                                                                                                          core_clk                           1      32          32     0.082          0.000           0.044            0.10             yes
u_comb.din_q[2]                                                                                                          core_clk                           1      32          32     0.082          0.000           0.034            0.14             yes
u_comb.din_q[3]                                                                                                          core_clk                           1      32          32     0.082          0.000           0.029            0.16             yes
u_comb.dout_q[0]                                                                                                         core_clk                           1      32          32     0.081          0.000           0.033            0.10             yes
u_comb.dout_q[1]                                                                                                         core_clk                           1      32          32     0.081          0.000           0.037            0.10             yes
u_comb.dout_q[2]                                                                                                         core_clk                           1      32          32     0.081          0.000           0.036            0.16             yes
u_comb.dout_q[3]                                                                                                         core_clk                           1      32          32     0.081          0.000           0.035            0.20             yes
u_comb.event_time                                                                                                        core_clk                           1      48          48     0.122          0.000           0.045            0.20             yes
u_comb.fit_in                                                                                                            core_clk                           1      55          55     0.141          0.000           0.051            1.18             yes
u_comb.{frame,frame_next,frame_pop}                                                                                      core_clk                           1      49          49     0.125          0.000           0.053            0.20             yes
u_comb.map_high                                                                                                          core_clk                           1      1           1      0.003          0.000           0.001            0.20             no
u_comb.no_crystal                                                                                                        core_clk                           1      1           1      0.003          0.000           0.001            0.20             no
u_comb.scale_{x,y}                                                                                                       core_clk                           1      52          52     0.133          0.000           0.052            0.20             yes
u_comb.slot_count[0]                                                                                                     core_clk                           1      16          16     0.041          0.000           0.015            0.10             yes
u_comb.slot_count[1]                                                                                                     core_clk                           1      16          16     0.041          0.000           0.015            0.10             yes
u_comb.slot_{marker,num,stale,time}[0]                                                                                   core_clk                           1      57          57     0.145          0.000           0.055            0.10             yes
u_comb.slot_{marker,num,stale,time}[1]                                                                                   core_clk                           1      57          57     0.145          0.000           0.054            0.10             yes
u_comb.time_part                                                                                                         core_clk                           1      19          19     0.048          0.000           0.018            0.39             yes
u_comb.u_divide_{x,y}.aligned                                                                                            core_clk                           1      40          40     0.102          0.000           0.039            1.37             yes
u_comb.u_divide_{x,y}.divisor_zero                                                                                       core_clk                           1      2           2      0.005          0.000           0.002            0.20             no
u_comb.u_divide_x.remainder                                                                                              core_clk                           1      26          26     0.066          0.000           0.024            0.76             yes
u_comb.u_divide_y.remainder                                                                                              core_clk                           1      26          26     0.066          0.000           0.026            0.78             yes
u_comb.u_multiply.gain_bits                                                                                              core_clk                           1      15          15     0.038          0.000           0.017            3.33             yes
u_comb.u_multiply.multiplicand                                                                                           core_clk                           1      20          20     0.051          0.000           0.019            0.20             yes
u_comb (no enable pin)                                                                                                   core_clk                           1      386         386    0.811          0.005           0.375            n/a              no
u_out_fifo.entries[0]                                                                                                    core_clk                           1      96          96     0.244          0.000           0.091            0.05             yes
u_out_fifo.entries[1]                                                                                                    core_clk                           1      96          96     0.244          0.000           0.091            0.05             yes
u_out_fifo.entries[2]                                                                                                    core_clk                           1      96          96     0.244          0.000           0.091            0.05             yes
u_out_fifo.entries[3]                                                                                                    core_clk                           1      96          96     0.244          0.000           0.093            0.05             yes
u_out_fifo (no enable pin)                                                                                               core_clk/link_clk                  1      24          24     0.044          0.000           0.026            n/a              no
u_builder.event_{stale,timestamp}                                                                                        acq_clk                            1      40          40     0.199          0.000           0.065            0.16             yes
u_builder.marker_cut                                                                                                     acq_clk                            1      1           1      0.005          0.000           0.002            0.00             no
u_builder.marker_first                                                                                                   acq_clk                            1      16          16     0.079          0.000           0.025            0.00             yes
u_builder.window_number                                                                                                  acq_clk                            1      16          16     0.079          0.000           0.025            0.16             yes
u_builder.wr_{cut,number}                                                                                                acq_clk                            1      17          17     0.084          0.000           0.027            0.16             yes
u_dispatch.entry                                                                                                         core_clk                           1      194         194    0.497          0.004           0.260            1.18             yes
u_dispatch.event_{count,num}                                                                                             core_clk                           1      21          21     0.053          0.000           0.022            0.20             yes
u_dispatch.msg                                                                                                           core_clk                           1      60          60     0.153          0.000           0.055            0.20             yes
u_builder (no enable pin)                                                                                                acq_clk                            1      70          70     0.319          0.000           0.136            n/a              no
u_dispatch (no enable pin)                                                                                               core_clk                           1      24          24     0.053          0.000           0.023            n/a              no
u_apb.creq_{addr,wdata,write}                                                                                            apb_clk                            1      41          41     0.042          0.000           0.019            7.77             yes
u_framer.add_whole                                                                                                       core_clk                           1      1           1      0.003          0.000           0.001            0.20             no
u_link.data_q                                                                                                            link_clk                           1      5           5      0.006          0.000           0.004            7.52             no
u_tables.req_{addr,wdata,write}                                                                                          core_clk                           1      41          41     0.105          0.001           0.052            1.94             yes
g_hit[*].u_hit (no enable pin)                                                                                           acq_clk                            4      11          44     0.179          0.001           0.080            n/a              no
u_apb (no enable pin)                                                                                                    apb_clk                            1      148         148    0.139          0.000           0.071            n/a              no
u_clk_rst (no enable pin)                                                                                                acq_clk/apb_clk/core_clk/link_clk  1      36          36     0.116          0.000           0.100            n/a              no
u_framer (no enable pin)                                                                                                 core_clk                           1      132         132    0.309          0.000           0.158            n/a              no
u_link (no enable pin)                                                                                                   link_clk                           1      9           9      0.010          0.000           0.007            n/a              no
u_stop (no enable pin)                                                                                                   acq_clk                            1      4           4      0.018          0.000           0.010            n/a              no
u_tables (no enable pin)                                                                                                 core_clk                           1      69          69     0.177          0.004           0.091            n/a              no
u_time (no enable pin)                                                                                                   acq_clk                            1      41          41     0.177          0.002           0.089            n/a              no
=======================================================================================================================  =================================  =====  ==========  =====  =============  ==============  ===============  ===============  ====

Flip-flop power per block
-------------------------

======================  =====  =============  ==============  ===============  ==========  ========================  ================
Block                   Flops  Internal (mW)  Switching (mW)  Leaf share (mW)  Total (mW)  Flops in gate candidates  Their total (mW)
======================  =====  =============  ==============  ===============  ==========  ========================  ================
lanes                   3969   10.312         0.231           4.175            14.718      3417                      12.690
channel records         1792   8.822          0.001           3.024            11.847      1664                      10.975
record FIFO             1588   7.796          0.001           2.616            10.413      1552                      10.202
combiner                1252   3.020          0.007           1.266            4.293       862                       3.088
output FIFO             408    1.020          0.000           0.390            1.410       384                       1.341
dispatcher and builder  459    1.520          0.004           0.640            2.164       364                       1.626
other                   571    1.280          0.010           0.682            1.971       82                        0.218
Total                   10039  33.771         0.254           12.792           46.817      8325                      40.141
======================  =====  =============  ==============  ===============  ==========  ========================  ================

Seldom-loaded enable flip-flops
-------------------------------

========  ===========  ===========================  ====================  =====================  =====================
Clock     Period (ns)  Flops, enable duty under 5%  Clock pulses a cycle  Internal (fJ a cycle)  Internal (fJ a pulse)
========  ===========  ===========================  ====================  =====================  =====================
acq_clk   10           3306                         1.000                 49.4                   49.4
core_clk  12.5         3232                         0.644                 32.0                   49.7
========  ===========  ===========================  ====================  =====================  =====================

The flip-flops take 34.0 mW and their leaf buffers 12.8 mW, so together they hold half of the
block's power and 88% of what is not SRAM. The 138 cells of the upper clock trees take 4.1 mW,
mostly in switching of the trunk nets. The 1,706 clock buffers and inverters outside the trees
(hold and repeater buffers that timing repair placed on data and reset nets) take 0.09 mW.

Why 49 fJ a cycle on acq_clk and 31 fJ on core_clk
--------------------------------------------------

The last table shows the difference for every enable flip-flop that loads in under 5% of cycles.
To split it by pin we loaded the release layout (``layout/final.odb``) into OpenROAD with the tt
SPEF, the port settings and the activity of the power check, and read ``sta::instance_power`` of
one typical flip-flop per clock six times more, each time with the activity of one pin set to
zero. ``report_power -instance`` gave the same totals.

.. list-table::
   :header-rows: 1

   * - fJ a cycle of its clock
     - ``g_chan[3].u_rec.offset[40]`` (acq_clk, 10 ns)
     - ``u_comb.slot_num[3]`` (core_clk, 12.5 ns)
   * - CLK
     - 49.25
     - 31.76
   * - D
     - 0.09
     - 0.00
   * - DE
     - 0.01
     - 0.01
   * - SCD, SCE
     - 0.00
     - 0.00
   * - Q
     - 0.01
     - 0.01
   * - Internal, all pins
     - 49.35
     - 31.78
   * - CLK slew, rise and fall (ps)
     - 88 and 59
     - 70 and 49
   * - Clock pulses a cycle of the clock
     - 1.000
     - 0.644
   * - CLK energy a pulse
     - 49.25
     - 49.30

Both flip-flops are ``sedfxtp_1``, and the clock pin alone takes 99.8% of their internal power.
Its Liberty energy is 22.3 fJ on a rising and 27.0 fJ on a falling edge, nearly flat in slew. Over
the 37 to 88 ps seen at the six clock pins that we queried it moves by about 0.3 fJ a pulse, so a
pulse costs the same on both clocks.

The difference is the core root gate. It is closed in 35.6% of the workload's core_clk cycles, so
the clock pins behind it toggle at 103.1 M transitions a second against 160.0 M at the core_clk
port. A core flip-flop sees 0.644 pulses a core cycle, and 0.644 times 49.3 fJ is 31.8 fJ. The lane
flip-flop ``u_lane[1].u_fit.work_offset[40]`` gives the same split (CLK 31.81 fJ of 31.87 fJ).
The acquisition clock runs in every cycle of the workload.

Data pins between loads cost little. Every slot's offset input carries the window age, and its
lowest bit (offset bit 5 of each slot) toggles 0.05 times a cycle, which adds 0.6 fJ a cycle to
that flip-flop. Averaged over all offset flip-flops, the pins other than CLK add 0.14 fJ a cycle.
The D, DE, SCD and Q pins of all 1,664 offset flip-flops take 0.02 mW together, and those of the
record FIFO entries under 0.01 mW. Holding the data inputs steady would save no more than that.

It follows that a gate which stops a seldom-loaded acquisition bank removes nearly all of its
flip-flops' power, not two thirds of it. On core_clk a bank gate saves at most the 64% of cycles
in which the root gate is open. The enable duties of core banks are shares of all core_clk
cycles, so a core bank loads in its duty divided by 0.644 of the pulses that reach it.

Gating candidates
-----------------

Every bank that loads in under half the workload cycles and holds eight or more flip-flops loads
in under 13% of them. These 228 banks hold 8,325 of the 10,039 flip-flops and take 40.1 mW with
their share of the leaf buffers:

.. list-table::
   :header-rows: 1

   * - Block
     - Banks
     - Flip-flops
     - Enable duty (%)
     - Banks (flip-flops each)
   * - Channel records
     - 128
     - 1,664
     - 0.02 to 0.08
     - ``g_chan[c].u_rec.offset[s]`` (13)
   * - Record FIFO
     - 8
     - 1,552
     - 0.12
     - ``u_rec_fifo.entries[k]`` (194)
   * - Output FIFO
     - 4
     - 384
     - 0.05
     - ``u_out_fifo.entries[k]`` (96)
   * - Lanes (three alike)
     - 51
     - 3,417
     - 0.39 to 12.5
     - Per record, the input buffer (133, and ``buf_first`` 13), the working record (135) and
       ``out_fit`` (55). Per iteration, ``t0`` (14), the divider (31 and 42), the ``u_mac_*``
       products (270) and totals (135), ``u_cross`` (64 and 32), ``u_sums_scale`` (80),
       ``u_uv_scale`` (32), ``u_q`` (32) and ``numerator_q`` (30). Per table read, ``word_q`` (32)
       and ``sram_addr`` (9).
   * - Combiner
     - 28
     - 862
     - 0.09 to 3.33
     - The two event slots (57 and ``slot_count`` 16, each), the fit intake (``fit_in`` 55,
       ``acc_*`` 58 and 18), the engine stages (``scale_*`` 52, dividers 40, 26 and 26,
       multiplier 15 and 20, ``time_part`` 19, ``event_time`` 48), the frame (49) and the four
       SRAM ports (address 8 or 9, write data 32, read data 32).
   * - Dispatcher and builder
     - 7
     - 364
     - 0.00 to 1.18
     - ``u_dispatch.entry`` (194), ``msg`` (60) and ``event_{count,num}`` (21).
       ``u_builder.event_{stale,timestamp}`` (40), ``window_number`` (16), ``wr_{cut,number}``
       (17) and ``marker_first`` (16).
   * - Other
     - 2
     - 82
     - 1.94 and 7.77
     - ``u_tables.req_*`` (41, core_clk) and ``u_apb.creq_*`` (41, apb_clk)

The busiest candidates are the lanes' multiply-accumulate registers (12.5% of cycles) and their
table read registers (9 to 11%). The acquisition banks load in at most 0.12% of cycles.

Not candidates:

* The lanes' pass stages (``b_*`` to ``e_*``, the interpolation sums, ``level_q``, ``slope_q``),
  94 flip-flops a lane. Their only enable is the domain hold, so they load in every cycle.
* The 1,421 flip-flops without a DE pin (pointers, counters, state, synchronizers, and registers
  whose enable synthesis built into the data logic, such as the combiner's slot sums). The table
  shows no duty for them.
* Banks of one or two flip-flops (``marker_cut``, ``map_high``, ``no_crystal``,
  ``divisor_zero``, ``add_whole``) and ``u_link.data_q`` (5).

Not checked
-----------

Nothing was rebuilt and no sign-off check was run again: the tables rest on the power check of the
release run. The per-pin split was read for the three acquisition and three core flip-flops that
the OpenROAD session queried, not for every flip-flop. The SRAM figures rest on their typical
views and the 4 mW allowance, so they are estimates. Glitch power is left out, because the
activity comes from a run without cell delays.
