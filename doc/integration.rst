Integration notes
=================

``ferrite_mvt`` is placed in the ASIC top as one hard block with its long north edge facing the
TDC bank. Release 2.0, the compact derivative that this repository builds, is 2679.96 x 1338.24 um
(3.586 mm2). Release 1.4, rebuilt from commit 5d5168e, is 3145.02 x 1583.04 um with the same
ports. The block has its own power grid on met4 and met5, and is fed at the ends of its straps on
all four edges. These notes are for the team that places it. The ports, registers and record format
are in ``interface.rst``.

Outline and pins
----------------

The block is placed unrotated, with its origin at the lower left corner. The abstract declares no
symmetry. Every signal pin sits on the die edge, on the layer that the floorplan gives that edge.
The places below are those of release 2.0, pin centres in um from the west or south corner.

.. list-table::
   :header-rows: 1
   :widths: 10 10 14 66

   * - Edge
     - Layer
     - Pin (um)
     - Ports, with their place along the edge
   * - North
     - met2
     - 0.14 x 0.485
     - ``hit0_*`` 1494.77 to 1503.97, ``hit1_*`` 1601.03 to 1610.23, ``acq_clk`` 1710.05,
       ``acq_stop_req`` 1712.35, ``acq_stop_ack`` 1713.27, ``hit2_*`` 1813.09 to 1822.29,
       ``hit3_*`` 1919.35 to 1928.55
   * - East
     - met3
     - 0.3 x 0.8
     - ``link_clk`` 660.62, ``link_valid`` 664.02, ``link_ready`` 665.38, ``link_data[7:0]``
       666.74 to 676.26
   * - South
     - met2
     - 0.14 x 0.485
     - 113 pins between 1487.41 and 1598.73: ``apb_*``, ``irq`` 1575.73, ``status[7:0]``,
       ``rst_n`` 1578.03, ``apb_clk`` 1580.33, ``test_mode``, ``test_clk`` 1584.93, ``core_clk``
       1587.23, ``time_sync`` 1593.21, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - West
     - 
     - 
     - none

The LEF obstructs li1 and met1 to met5 over the whole die. met5 is blocked too, because it carries
the block's horizontal straps and metal fill between them, so the top routes no wire and no strap
across the block. In the GDS each pin has its shape on the pin datatype, the same shape on the
drawing datatype, and its label, so that a wire of the top that ends on the pin meets metal.

Hand-off views
--------------

``make views`` builds every view from the routed database into ``build/views/`` (the folder can be
moved with ``VIEWS=``).

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - File
     - Contents
   * - ``ferrite_mvt.gds``
     - The merged layout with fill, the one that the block's sign-off judges
   * - ``ferrite_mvt.lef``
     - Abstract with the pins, the supply pins on met4 and met5, the obstructions and antenna data,
       and the clock ports marked as clocks
   * - ``ferrite_mvt.v``
     - Netlist without fill and tap cells, for the top's timing and simulation
   * - ``ferrite_mvt_pg.v``
     - Netlist with supply connections and every cell, for the top's LVS
   * - ``ferrite_mvt_func_CORNER.lib``
     - Timing model of the functional mode at ``ss_100C_1v60``, ``tt_025C_1v80`` and
       ``ff_n40C_1v95``
   * - ``ferrite_mvt_shift_CORNER.lib``
     - Timing model of scan shift at the same three corners
   * - ``ferrite_mvt_CORNER.spef``
     - Extracted parasitics with the kit's maximum, nominal and minimum RC rules
   * - ``ferrite_mvt_func.sdc``, ``ferrite_mvt_shift.sdc``
     - The block's constraints of each mode, written after the clock tree

Each timing model is written in a session that loads its own corner alone, from the mode's
constraints without ``set_driving_cell``, and with the extracted parasitics read back. With several
corners loaded the fast model would take the slow clock-to-output, and a driving cell on a clock
port would be counted into every arc. The models are written as plain static timing sees the
block, not with the margins that the layout flow aims at, and with the inputs of each gate timed
one by one.

The models carry the block's 5% derate (10% on the SRAMs) in their setup and hold arcs, and none in
their clock-to-output arcs. The top derates the block's cell delays by its own 5% as it does every
cell, and adds no check derate on the block. The output tables end at 0.67 pF, so the 1 pF on the
link outputs is reached by extrapolation. The comparison below uses that load.

The SDC files are the block's own constraints with every mean-arrival reference pin resolved. They
time the block alone from ``ferrite_mvt.v`` and a SPEF. A flat timing of the top needs only their
exceptions, under the block's instance path. The port delays in them are the block's budgets, which
the top replaces with its real paths.

Timing models against the block
-------------------------------

``make handoff-timing`` times every port of the block twice in OpenSTA, once on the routed netlist
with the corner's SPEF and once on the Liberty model under a top that only wires the ports. Both
sides get the same clocks, case analysis, drivers (``clkbuf_8`` on clocks, ``buf_4`` on other
inputs), loads (1 pF on the link outputs, 100 fF on the others) and derates, at zero external
delay. Each port check (input setup, input hold, late and early clock-to-output) must agree within
50 ps, the hold uncertainty of the specification. ``make handoff-timing-fails`` plants a setup arc
0.2 ns short on ``hit0_valid`` in a copy of the slow model, which the comparison must find.

.. list-table::
   :header-rows: 1
   :widths: 10 16 20 54

   * - Mode
     - Corner
     - Largest difference of slack, model minus block
     - Where
   * - func
     - ss_100C_1v60
     - +19.8 ps
     - ``link_data[5]``, late clock-to-output
   * - func
     - tt_025C_1v80
     - +20.6 ps
     - ``link_data[4]``, late clock-to-output
   * - func
     - ff_n40C_1v95
     - +19.3 ps
     - ``link_data[4]``, late clock-to-output
   * - shift
     - ss_100C_1v60
     - -17.1 ps
     - ``link_data[7]``, early clock-to-output
   * - shift
     - tt_025C_1v80
     - +19.8 ps
     - ``link_data[4]``, late clock-to-output
   * - shift
     - ff_n40C_1v95
     - +17.4 ps
     - ``link_data[4]``, late clock-to-output

The figures are from ``make handoff-timing`` on the views of run 024 (release 1.1). Every model
agrees with the block within 21 ps at every port and corner. The hit ports, ``acq_stop_req`` and ``time_sync`` are
constants in shift and have no arcs there.

Earlier views showed how larger differences arise. An input net that the model can only give as a
lumped pin capacitance makes the top's driver slower than into the real RC net. With ``test_clk``
running from its pin to the four clock muxes (0.2 to 0.53 pF on the pin), the shift models were
off by up to 0.49 ns (run 016) and then 0.23 ns (run 018, first layout). ``test_clk`` now drives a
single ``clkbuf_16`` beside its pin, which drives a chain of repeaters to each mux. The layout
tool's timer also takes the inputs of a gate that switch on one transition as switching together,
which OpenSTA does not, and the shift models written that way asked up to 154 ps more hold than the
block needs at ``apb_paddr[10]`` and ``apb_paddr[11]`` (run 018). The models are now written with
the inputs taken one by one.

Clocks
------

All four functional clocks are asynchronous to each other, and the top times no path between them
through the block. Every data port belongs to one clock (``interface.rst``). Only ``rst_n`` is
asynchronous.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - Clock
     - Source
     - Frequency
     - Stop rule
   * - ``acq_clk``
     - TDC bank DLL
     - 100 MHz
     - Stops only between ``acq_stop_ack`` rising and ``acq_stop_req`` falling
   * - ``core_clk``
     - chip system clock
     - 80 MHz (100 MHz in release 2.1)
     - May stop at any time, and is gated at the block's own root when idle
   * - ``link_clk``
     - serializer
     - 25 MHz
     - Stops with the link
   * - ``apb_clk``
     - configuration controller
     - 20 MHz
     - Free-running
   * - ``test_clk``
     - tester
     - 20 MHz
     - Used only with ``test_mode`` high

* The stop of ``acq_clk`` is a handshake. The TDC bank raises ``acq_stop_req``, the block closes
  and flags open records and raises ``acq_stop_ack`` within 16 ``acq_clk`` cycles, and the clock may
  then stop. After the restart the bank lowers ``acq_stop_req``, and ``acq_stop_ack`` falls within 8
  cycles. ``acq_stop_ack`` is also high while the acquisition domain is in reset, so the bank must
  not stop the clock on it unless it has raised ``acq_stop_req``.
* ``core_clk`` must reach the block ungated. The block gates its own root, and the first gated
  edge comes within 4 ``core_clk`` edges of a record entering the record FIFO. The gate controller
  runs on the ungated branch, so a ``core_clk`` stopped at the top also stops the wake-up.
* ``link_clk`` stops while the link is down. Both sides freeze and byte alignment survives.

From release 1.1 every register bank that loads in few cycles takes its clock through a gate of
its own (``sdlclkp``), whose enable is the bank's load condition, and each SRAM macro's clock passes
only the edges at which the macro is selected. The gates sit at the leaves of the block's trees
(2,398 of them, SRAM gates included, after the layout copies each bank gate per leaf cluster), and they take ``scan_en``
as their test enable. Nothing of this is visible at the ports. The top sees only the block's lower
power and its insertion delays below.

Insertion delay at ss, as the slow models of the views give it with a sharp edge at the pin, is
``acq_clk`` 2.33 to 2.58 ns, ``core_clk`` 3.00 to 3.30 ns, ``link_clk`` 1.98 to 2.06 ns,
``apb_clk`` 1.58 to 1.74 ns, and ``test_clk`` 3.89 to 4.25 ns in shift (views of run 024, release
1.1; release 1.0 had 0.1 to 0.45 ns less). The top balances its own registers that talk to the
block against these.

Chip reset
----------

``rst_n`` is active low and asynchronous. It reaches only the reset synchronizers (asynchronous
assertion, release after two edges of the domain's clock), so the block synchronizes its release in
every domain itself. The acquisition, core and link domains each have one synchronizer for the chip
reset and one for their domain reset, and the APB domain has one. Each domain is out of reset within
8 of its own cycles after ``rst_n`` rises with its clock running. The APB domain leaves reset at the
third ``apb_clk`` edge, and no transfer may start before it.

The block's constraints bound ``rst_n`` to each synchronizer by one period of its clock and do not
time its removal in the functional mode. The functional models show this as setup arcs of ``rst_n``
against each clock and no hold arc, which the top meets with a maximum delay on its ``rst_n`` path
and no hold check, as the block does inside. In scan shift ``rst_n`` bypasses the synchronizers and is a
timed input against ``test_clk``, with recovery and removal. Every other input must arrive
synchronous to its own clock within the budgets below.

Port budgets and loads
----------------------

Budgets count from the mean clock arrival at the block's registers, except on the link, which
counts from the ``link_clk`` pin because the serializer forwards that clock. The timing models
include the block's clock tree, so the top times its side against the model's arcs at the pins.

.. list-table::
   :header-rows: 1
   :widths: 10 34 12 16 14 14

   * - Edge
     - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
     - Load
   * - North
     - ``hit*``, ``acq_stop_req``, ``acq_stop_ack``
     - acq_clk
     - 0.5 to 3.5
     - 3.5
     - 100 fF
   * - East
     - ``link_ready``, ``link_data``, ``link_valid``
     - link_clk
     - 16
     - 18
     - 1 pF
   * - South
     - ``apb_*``
     - apb_clk
     - 22
     - 25
     - 100 fF
   * - South
     - ``irq``, ``status``
     - core_clk
     - 
     - 5
     - 100 fF
   * - South
     - ``time_sync``
     - acq_clk
     - 5
     - 
     - 
   * - South
     - ``scan_in``, ``scan_out`` (functional mode)
     - chain's clock
     - 30% of the period
     - 30% of the period
     - 100 fF
   * - any
     - every port in scan shift but those below
     - test_clk
     - 20
     - 20
     - as above
   * - North, south
     - ``hit*``, ``acq_stop_req``, ``time_sync`` in scan shift
     - held low
     - 
     - 
     - 

Inputs are timed behind a ``buf_4`` and clocks behind a ``clkbuf_8``. Every output is timed into a
declared load. An undeclared load is taken as zero by the tools, which then leave an output driver
that cannot drive the real pin. This happened on the LabPET II data port, where a 3 pF LVDS input
could not be driven at 10 ns a bit until the output was constrained to 6 pF (Arpin, "Conception et
intégration d'une architecture numérique pour l'ASIC LabPET II", Université de Sherbrooke, 2012,
section 5.3). If the top's real loads are larger, the block must be timed again with them.

Scan
----

In scan shift (``test_mode`` and ``scan_en`` high) every clock tree takes ``test_clk`` at 20 MHz,
every clock gate of the block is held open by ``scan_en``, and the reset synchronizers pass
``rst_n``. In capture (``scan_en`` low) each bank gate passes an edge only where its bank loads, so
the top's test patterns must come from a tool that models the gates as the block's netlist has
them. ``test_mode`` is static. The top must hold the hit
ports, ``acq_stop_req`` and ``time_sync`` low during shift, since the shift constraints take them as
constants. Each chain stays on one clock
tree, so no chain has a lockup latch.

.. list-table::
   :header-rows: 1

   * - Chain
     - Tree in the functional mode
     - Flip-flops
   * - 0 to 3
     - ``core_clk``
     - 1575, 1574, 1574, 1574
   * - 4, 5
     - ``acq_clk``
     - 1846 each
   * - 6
     - ``apb_clk``
     - 209
   * - 7
     - ``link_clk``
     - 37

The lengths are those of release 1.3 (run 026), traced from ``scan_in`` to ``scan_out`` in the
final netlist by ``scripts/scan_flush/trace_chains.py`` (10,235 scan flip-flops, the 148 spare
flip-flops among them, all in chains). Release 1.2 had 1548, 1548, 1548, 1547, 1843, 1811, 207
and 35, and its chain order differs throughout. A full load takes 1846 shifts, 92.3 us at 20 MHz. The SRAM chip selects and write enables come from scan
flip-flops, so a scan test writes the tables, and every table must be loaded again after one.

Power grid and feed points
--------------------------

The block has one supply pair, ``VDD`` and ``VSS``, on met1 rails, vertical met4 straps and
horizontal met5 straps. Its straps end on the die edges, and the top feeds every end by abutting a
wire of the same layer and width. A ring around the block with short stubs to each end serves
(met4 beside the west and east edges reaching the met5 ends through vias, met5 beside the north
and south edges reaching the met4 ends). ``make handoff-grid`` lists the ends from the LEF.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 12 14 44

   * - Net
     - Edge
     - Layer
     - Ends
     - Pitch (um)
     - Range (um)
   * - VDD
     - north
     - met4
     - 57
     - 54.28
     - x 50.83 to 3090.51
   * - VDD
     - south
     - met4
     - 15
     - 54.28
     - x 702.19 to 2601.99, only in the channels and the south window
   * - VDD
     - west, east
     - met5
     - 57 each
     - 27.2
     - y 38.08 to 1561.28
   * - VSS
     - north
     - met4
     - 58
     - 54.28
     - x 23.69 to 3117.65
   * - VSS
     - south
     - met4
     - 14
     - 54.28
     - x 729.33 to 2629.13, only in the channels and the south window
   * - VSS
     - west, east
     - met5
     - 57 each
     - 27.2
     - y 24.48 to 1547.68

Every strap is 1.6 um wide. The lower macro row sits on the south edge, so the south ends exist
only between macros and in the pin window.

The sign-off's static drop analysis feeds the block at the same 372 ends, 1 um inside the die
(``signoff/power_sources.toml``). ``scripts/power_sources.py`` derives them from the grid stage,
and ``make power-sources-check`` fails when the committed file no longer matches the grid.

The block takes 51.8 mW on the sustained workload at tt, each SRAM counted at 4 mW on top of its
Liberty power (run 026; release 1.2 took 51.6 mW and 1.0 took 90.7 mW). The specification allows
3% static drop per rail, from the pads to the cells, and the drops of the two levels add. The
block's own drop is 0.143% on VDD (2.57 mV) and 0.148% on VSS (2.67 mV), with every feed point
held at the supply (run 026). We count the larger as the block's share, so the top may drop at
most 2.85% of the supply (51 mV at 1.8 V) on either rail between its pads and the block's strap
ends.

Estimates
---------

The SRAMs have a typical Liberty view only (``TT_1p8V_25C``), which every corner reads with a
derate of 10%. Figures that rest on it are estimates:

* the block's internal setup and hold slack at ss and ff on paths into and out of the SRAMs,
* the minimum period that each timing model gives for ``core_clk``,
* power and static drop, which also count each SRAM at a flat 4 mW,
* the slack of the SRAM clock gates' enables, which come from the SRAM select registers.

No port path of the block starts or ends at an SRAM, so the port arcs of the timing models do not
rest on the SRAM views.

Release 1.2 (ECO 1)
-------------------

Release 1.2 adds ``CHANNEL_MASK`` at APB address 0x040 (``interface.rst``, "Channel mask"). A
transfer to 0x040 completes without ``apb_pslverr`` and with no wait state, where release 1.1
answered it with ``apb_pslverr``; every other address and ``ID`` answer as before, so software
tells the releases apart by that answer. The reset value of the mask is 0, which keeps the block's
function that of 1.1 until software writes it. No port, clock, mode, reset or constraint of the
block changes.

The abstract of 1.2 (``build/eco/views/ferrite_mvt.lef``) has the same size, the same 173 pins with
the same shapes, layers and antenna figures, and the same obstructions as that of 1.1. Only the
order in which the file lists the pins differs, because the ECO's database is read back from a
DEF. The top's floorplan therefore holds. The grid and its feed points are those of 1.1, and
``make handoff-checks`` passes on the ECO's views.

The timing views change where the ECO's logic lies. The table compares each port check of the 1.2
views with that of the 1.1 views at ss in func, from ``make view-differences`` on the views of run
025 with ``BASE_TIMING`` at the 1.1 tables. A negative figure leaves the top less time. The other
corners and shift move the same ports, by less at ff.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Ports and check
     - Largest change at ss (func)
     - Cause
   * - ``hitq_chan[1:0]``, input setup
     - -2.16 ns (``hit0_chan[0]``)
     - The channel bits now select the mask bit in front of ``cap_valid``
   * - ``hitq_valid``, input setup and hold
     - -0.36 ns, +0.34 ns
     - The valid goes through the mask gate and its hold cells
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[15:0]``, input
       setup and hold
     - -3.75 ns (``apb_paddr[3]``), +0.56 ns
     - The decode of 0x040, the mask register's load enable and the new read path
   * - ``apb_prdata``, ``apb_pslverr``, ``apb_pready``, clock to output
     - -0.77 ns late, +0.57 ns early
     - The read data path and the APB registers' clock arrival
   * - ``scan_out[4]``, ``scan_out[6]``, clock to output
     - -2.57 ns late, +1.77 ns early (``scan_out[6]``)
     - Each chain now ends on the ECO's registers, further from its pin
   * - Every other port check
     - within 0.15 ns (``scan_out[0]``)
     - The trees' arrivals moved (below)

All of these stay inside the block's budgets: the ECO's sign-off passes every port budget. The new
registers load acquisition and APB leaves. No core clock net was rerouted, yet each stage of the
core tree towards ``u_tables`` reads 5 to 30 ps slower on the ECO's extraction, which we take to be
the new wires beside its trunk near the APB block; we did not trace it further. The latest core sink now arrives 3.421 ns after ``core_clk`` (1.1:
3.353 ns), the latest acquisition sink at 2.627 ns (2.599 ns) and the latest APB sink at 1.816 ns
(1.769 ns), all at ss (``make clock-report`` on each layout, run 025 and run 024).

Release 1.3
-----------

Release 1.3 has the function of release 1.2, with ``CHANNEL_MASK`` now in the RTL, laid out again
with spare cells for a later fix in the metal layers alone. No port, clock, mode, reset or budget
changes.

The abstract has the size, the 173 pins with their shapes and layers, and the obstructions of the
1.2 abstract (``build/eco/views/ferrite_mvt.lef`` of commit 6a2b2de), which we compared pin by pin.
The floorplan draws every pin from that abstract (``flow/pins.tcl`` at commit 7f6b3f3). The pins' antenna figures
differ, since the wiring behind each pin is new, and the file lists the pins in another order. The
grid and its feed points are unchanged.

The timing views move at every port, as the whole block is placed and routed again. The table
gives the largest change of each port group's check in func against the 1.2 views, from ``make
view-differences`` with ``BASE_TIMING`` at the 1.2 tables. A negative figure leaves the top less
time. Shift moves the same ports, and ff moves them by about a third.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Ports and check
     - Change at ss (func)
     - Cause
   * - ``apb_pwdata``, input setup
     - -0.17 to -2.38 ns (``apb_pwdata[31]``)
     - The APB block and the buffers of the write data are placed afresh
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, input setup and hold
     - +0.28 to +3.37 ns setup, +0.16 to +1.70 ns hold
     - The decode is placed and buffered afresh, no longer patched in beside the 1.1 logic
   * - ``apb_prdata``, clock to output
     - -0.26 ns late, -0.96 ns early
     - The read path is placed afresh
   * - ``hit*_chan``, ``hit*_valid``, input setup
     - -0.64 ns, -0.72 ns
     - The mask select and gate in front of ``cap_valid`` are placed afresh
   * - ``scan_in``, ``scan_out``
     - -1.29 ns setup (``scan_in[7]``), -0.87 ns hold (``scan_in[2]``), -1.62 ns early (``scan_out[6]``)
     - The chains are stitched again, with new heads and tails
   * - ``status``, ``irq``
     - -0.60 ns late (``status[2]``), -0.26 ns early (``irq``)
     - New placement of the status registers
   * - Every other port check
     - within 0.30 ns
     - The trees' arrivals moved (below)

Every one of these stays inside the block's budgets, since the sign-off passes every port budget.
The latest core sink arrives 3.336 ns after ``core_clk`` (1.2: 3.421 ns), the latest acquisition
sink at 2.639 ns (2.627 ns) and the latest APB sink at 1.718 ns (1.816 ns), all at ss (``make
clock-report``, runs 026 and 025).

Spare cells
~~~~~~~~~~~

The layout holds 74 spare groups of 14 cells, 1,036 cells and 9,722 um2 (specification, "Spare
cells"; ``make spare-report`` lists every one with its place, domain and chain):

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - ``inv``, ``nand2``, ``nor2``
     - ``inv_2``, ``nand2_2``, ``nor2_2``
     - 148 each
   * - ``aoi21``, ``oai21``, ``xnor2``, ``mux2``, ``buf``
     - ``a21oi_1``, ``o21ai_1``, ``xnor2_1``, ``mux2_1``, ``buf_4``
     - 74 each
   * - ``dfr``, ``dfx``
     - ``sdfrtp_1``, ``sdfxtp_1``
     - 74 each: 106 on ``core_clk``, 38 on ``acq_clk``, 2 on ``apb_clk``, 2 on ``link_clk``
   * - ``tie``
     - ``conb_1``
     - 74

For the top, spares are ordinary cells of the block: they add no port, and their flip-flops shift
in the chains above. A metal fix keeps the base layers and every pin, so the abstract stays as it
is, and only the timing views move where the fix changes logic.

Release 1.4 (ECO 2)
-------------------

Release 1.4 adds ``IRQ_STATUS`` bit 3 and ``IRQ_ENABLE`` bit 3 (interface, "Registers" and
"Acquisition stop"): ``irq`` can now be raised by the start of an acquisition stop, also while the
core clock gate is closed. Software finds the change by writing 1 to ``IRQ_ENABLE`` bit 3 and
reading it back, since 1.3 reads that bit as 0. No port, pin, clock, mode, reset or budget changes.

The fix is made in the metal layers of the 1.3 layout with 26 of its spare cells, so every base
layer stays as in 1.3. The masks that change are ``mcon``, met1, ``via``, met2, ``via2``, met3,
``via3`` and met4, with the metal fill of met3 and met4 (``scripts/gds_compare.py`` on the two GDS
files, run 027). ``via4``, met5, local interconnect and every layer below are the same.

The abstract is that of 1.3: the same size, 173 pins with the same shapes and layers, the same
obstructions and antenna figures, compared pin by pin; only the order of the pins in the file
differs. The timing views change at the ``irq`` port alone, since its output now also comes from
the new registers on the ungated core branch through two spare gates beside the port buffer. From
``make view-differences`` with ``BASE_TIMING`` at the 1.3 tables:

.. list-table::
   :header-rows: 1

   * - Check
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - ``irq``, clock to output, late (func)
     - -1.563 ns
     - -0.769 ns
     - -0.441 ns
   * - ``irq``, clock to output, late (shift)
     - -1.562 ns
     - -0.773 ns
     - -0.439 ns
   * - Every other port check
     - within 21 ps
     - within 12 ps
     - within 7 ps

A negative figure leaves the top less time. The small moves at other ports (``apb_paddr``,
``apb_penable``, ``apb_prdata``) come from the new wires beside their nets. The port budget of
``irq`` holds with 3.157 ns to spare at ss on the new paths (``make eco2-paths`` at commit 5d5168e, on the sign-off's
extraction), and the sign-off passes every port budget.

Release 2.0 (compact derivative)
--------------------------------

Release 2.0 is release 1.4's function, clocks, modes, ports and budgets in a die of 2679.96 x
1338.24 um (3.586 mm2, 1.4: 4.979 mm2), for die cost. Its outline, abstract and pin places are new,
so the top is floorplanned again for it. Every view names its release on its first line (the GDS
in its library name), since both releases hand off a block named ``ferrite_mvt``; ``make
view-release`` checks this.

* Outline. The two macro rows lie against the north and south edges, with a 482 um corridor
  between them, a 550 um gap in the north row between lanes 1 and 2, and a 213 um gap in the south
  row between the crystal map and the gain table. The top sees a fully obstructed rectangle.
* Pins. Every port is on its 1.4 edge, in 1.4's order along that edge, with 1.4's layer and size
  (``make check-floorplan`` compares the order on every edge). The places are new (table above).
  The north pins stand in the north gap, the south pins in the south gap and the link pins where
  the corridor meets the east edge.
* Hit ports. In 1.4 the four hit ports were spread along the north edge (``hit0`` at 619 um,
  ``hit3`` at 2526 um of 3145 um). In 2.0 they stand in five stretches within 434 um of the north
  gap, ``hit0`` at 1495 um and ``hit3`` at 1929 um of 2680 um. The top therefore routes the bank's
  outputs along the block's north edge to the gap, up to about 1 mm for ``hit0``. The block's
  budget stays an input delay of 3.5 ns at the pin against the mean ``acq_clk`` arrival, and
  inside the block the hit paths keep about 3.7 ns of setup slack at ss with that delay (placement
  estimate, run 028). A spread band of pins was tried and left the block's own paths 0.7 ns worse
  with the same route length moved inside (run 028).
* Clock and reset pins. ``rst_n``, ``apb_clk``, ``test_clk`` and ``core_clk`` keep five met2
  tracks (2.3 um) from their neighbours in the south stretch, ``acq_clk`` in the north one and
  ``link_clk`` five met3 tracks (3.4 um) in the east one. Each clock enters a clock mux beside its
  pin. ``test_clk`` drives a ``clkbuf_16`` beside its pin.
* Power. The grid keeps 1.3's straps and pitches: met4 vertical at 54.28 um, met5 horizontal at
  27.2 um across the macros. The feed points are the strap ends (``signoff/power_sources.toml``,
  225 points): met5 ends on the west and east edges, 48 a net on each, and met4 ends on the north
  and south edges only where no macro stands, in the gaps and the west channels (11 and 6 for
  VDD). The block's static drop is the figure in the README at these points.

The timing views move at every port, since the block is placed and routed afresh. The table gives
the worst check of each port group in func at ss against 1.4's views (``make view-differences``
with ``BASE_TIMING`` at 1.4's tables). The figure is the change of slack at zero external delay, so
a negative figure leaves the top less time. At ff every change is a third of this or less.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Ports and check
     - Change at ss (func)
     - Cause
   * - ``apb_pwrite``, ``apb_paddr``, ``apb_psel``, ``apb_pwdata``, ``apb_penable``, input hold
     - -0.44 to -1.22 ns
     - The APB registers sit close to their pins in the south gap, so the data arrives sooner
       against the same ``apb_clk`` insertion
   * - ``apb_penable``, ``apb_psel``, ``apb_pwrite``, input setup
     - -0.70 to -0.90 ns
     - The decode is placed afresh
   * - ``link_ready``, input setup
     - -2.00 ns
     - The link logic moved from the west of the old east corridor to the new east edge
   * - ``link_valid``, ``link_data``, early clock to output
     - -1.09, -0.55 ns
     - As above
   * - ``irq``, late clock to output
     - +1.32 ns
     - The interrupt registers sit near the south pins
   * - ``hit*``, input setup and hold
     - +0.67 ns setup, -0.25 ns hold
     - The capture registers sit in the north gap beside the pins
   * - ``scan_out``, late clock to output
     - -0.69 ns
     - The chains are stitched again
   * - Every other port check
     - within 0.41 ns
     - Placement and the trees' arrivals

Every one of these stays inside the block's budgets, since the sign-off passes every port budget.

Not checked by the block's sign-off
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Reason, and what covers it
   * - The timing models against the block
     - The sign-off times the block and never reads its views. ``make handoff-timing`` compares
       them.
   * - The LEF against the layout
     - Judged only at the top. ``make handoff-pins`` holds every port of the LEF to the routed DEF
       and the GDS (layer, edge, shape, label, drawn metal) and to the floorplan's sides.
   * - Timing across the boundary
     - The block is timed against its port budgets. The top times its side against the models, or
       the whole chip flat.
   * - Drop in the top's grid
     - The block's analysis holds every feed point at the supply.
   * - Current density and dynamic drop
     - The sign-off judges static drop only.
   * - Metal density at the top
     - The block's DRC runs the kit's density rules on the block alone (``[decks] density``). The
       top's own fill and density check cover the area around it.
   * - SRAM timing at ss and ff
     - No such Liberty exists. The SRAM paths are derated by 10%.
   * - Scan chains, capture and test coverage
     - The sign-off does not trace chains. ``make scan-flush`` shifts every chain on the final
       netlist, and capture is not simulated.
   * - The SRAM clock gates' function
     - The sign-off runs the bench without assertions, and an SRAM gate that passes every edge
       changes only power. ``make assert-bench`` runs the bench with the RTL's SRAM clock and
       read-data assertions on.

Link framing
------------

The serializer sees whole 12-byte records. A stop of ``link_clk`` freezes both sides and keeps byte
alignment. After a link domain reset the block sends the interrupted record again from byte 0 with
the cut flag. The serializer must restart its own framing whenever its link restarts and whenever
software sets the link bit of ``DOMAIN_RESET``, so that it takes that byte as the start of a
record. Software should reset the serializer's framing together with the link domain.

Loss at random arrivals
-----------------------

The rated throughput of 290,000 six-channel events/s holds for the sustained workload (two events
back to back every 552 core cycles), which keeps the lanes busy without overflowing the 14 records
of storage (8 in the record FIFO and 2 in each lane). Events that arrive at random are lost to
overflow well below the rated rate, because bursts fill the storage. A queue simulation of the
record FIFO and three lanes (``scripts/loss_estimate.py``, 20,000 events per rate, seed 1) gave:

.. list-table::
   :header-rows: 1

   * - Offered rate (events/s)
     - Lost to overflow
     - Delivered whole (events/s)
   * - 100,000
     - 5.1%
     - 95,000
   * - 200,000
     - 15.9%
     - 168,000
   * - 290,000
     - 26.4%
     - 213,000

With ``core_clk`` at 100 MHz (release 2.1) a fit takes 80% of the time and the rated throughput is
362,000 events/s. The same simulation (``scripts/loss_estimate.py --grade 2.1``) gave 3.5% lost at
100,000 events/s, 11.2% at 200,000, 19.6% at 290,000 and 26.4% at 362,000.

Lost events are never silent: each leaves inside an overflow marker, and ``EVENTS_OVERFLOW`` counts
them. A long outage of the link leaves as consecutive markers of 65,535 events and a last one with
the rest (one second at 290,000 events/s gives five), so the receiver adds their counts, and the
three event counters wrap at 2^32.

A ``core_clk`` stop holds the record FIFO: under the sustained workload a stop that keeps a burst's
first event in the FIFO until the second is decided loses the second to overflow, with bit 6 alone
and not flagged as cut by a stop (in run 031 after stops of 39 to 78 cycles). A top that stops
``core_clk`` while events arrive should count such losses as dead time of the stop.
