# Ferrite-MVT

Ferrite-MVT (`ferrite_mvt`) is the digital back end of a 16-channel SiPM readout ASIC for PET: a
multi-threshold event digitizer in sky130 (sky130_fd_sc_hd) with an 80 MHz core. It takes threshold
crossings from the TDC bank on four hit ports, groups them into events, fits a bi-exponential
pulse to each channel's eight crossings in three Gauss-Newton fit lanes, combines the channels
into energy, crystal and time, and sends 12-byte event records to the serializer. It has about
38,000 cells, seven SRAM macros, four asynchronous clocks and two modes (functional and scan
shift).

This repository builds release 2.0, the compact derivative: the function, clocks, modes, ports and
budgets of release 1.4 in a die of 3.586 mm2 (1.4: 4.979 mm2), for die cost. This is its second
layout (run 031), with runs of lost events of any length in the event builder and gaps of any
length in the combiner. The first layout, tagged `v2.0` (run 028), and release 1.4, which keeps the
outline that the requirements set, are rebuilt from their commits (below). Release 2.1, the
100 MHz core speed grade of the compact derivative, is in progress (below, "Release 2.1"):
`make GRADE=2.1` builds its trial, and `make` with no grade stays release 2.0.

![Routed layout of release 2.0 with its spare groups](doc/layout.png)

The picture is the finished second layout of release 2.0 (`make spare-picture`,
`flow/spare_picture.py`): macros in dark grey, standard cells in light grey, the channel blockages
hatched and the 60 spare groups ringed in red. The north gap between the lane tables holds the
acquisition logic and the hit ports, and the south gap holds the APB and the south pins.

**Release 2.0 is not signed off at this commit.** `make signoff SIGNOFF_ARGS=--record` on a clean
checkout of commit c41c3e4, with `build/` empty (run 031), gave SIGNOFF OPEN on
`ferrite_mvt_compact`: 25 checks passed, and bench, gatesim, coverage and mutants stand open
in `tb/pending` because `test=stop_restart` fails. The requirement's stop and restart test is
missed (below, "Open"). Every own check passed and each failing case failed; the assertion bench
reports `test=stop_restart` as that listed miss. The figures below come from run 031 and, for the
first layout, from run 028.

## Targets

Each figure names the run that made it; `runs/README.rst` has every run, and `runs/signoff.csv`
holds the sign-off figures of run 031 under `ferrite_mvt_compact`, of the 2.1 trial of run 029
under `ferrite_mvt_speed` and of run 027 under `ferrite_mvt_eco2`. Release 1.4's figures are in
run 027.

| Target | Required | Release 2.0, first layout (run 028) | Release 2.0, second layout (run 031) |
|---|---|---|---|
| Outline | rectangle near 2:1, 48% starting utilization | core 2659.72 x 1316.48 um (2.02:1), die 3.586 mm2, 68.8%: the derivative departs from the 48% by design (below) | the same outline, 69.3% finished |
| Die of the derivative | at most 3.60 mm2, width over height 1.9 to 2.1 (2.0's locked goal) | 3,586,430 um2, die 2.003 | the same |
| Cells | about 38,000 | 38,038 and 812 spares | 39,262 and 840 spares |
| Layers | signals on met1 to met4, grid on met4 and met5 | as required | as required |
| Setup and hold, ss and ff with OCV, both modes | no negative slack | 48 of 48: setup 2.702 ns, hold 0.145 ns | 48 of 48: setup 2.344 ns, hold 0.146 ns |
| Recovery and removal, both corners and modes | no negative slack | removal 0.120 ns at ff, recovery 4.80 ns at ss | removal 0.110 ns at ff, recovery 5.35 ns at ss |
| Clock skew at ss | at most 0.6 ns a domain | core 0.305, acq 0.304, link 0.101, apb 0.145 ns | core 0.342, acq 0.239, link 0.089, apb 0.158 ns |
| Insertion delay at ss | core at most 3.5 ns, acq at most 3.0 ns | core 2.988 to 3.293 ns, acq 2.356 to 2.660 ns | core 2.981 to 3.323 ns, acq 2.395 to 2.634 ns |
| Ready after a clock restart or reset | within 8 own cycles | at most 7 | at most 7 |
| Core clock after a record arrives | within 4 core cycles | at most 4 | at most 4 |
| Throughput | 1.7 M fits/s, 46 core cycles a fit | 45.33 cycles a fit | 45.33 cycles a fit |
| Stop and restart test | 30 stops of each clock at random phases in 40,000 cycles; every event arrives once or is flagged as cut by a stop | passed, but an event lost to overflow with bit 6 alone was let through | missed: events lost to overflow after `core_clk` stops leave with bit 6 alone, 2 at seed 1 and 14 over seeds 1 to 8 |
| Lost events in a row (interface, "Delivery rule") | every number once and in order, inside overflow markers | missed past 65,535: reported as a reset gap, and past 98,302 lost | 100,000 and 197,000 lost in a row, and 65,600 and 131,070 destroyed by a core reset, each number once and in order |
| Static IR drop | within 3% per rail, SRAMs at 4 mW | 0.146% (2.62 mV) | 0.153% (2.75 mV) |
| Power on the sustained workload | at most 72 mW (release 1.1 goal) | 52.26 mW | 52.96 mW |
| SRAM input slew | within the views' 0.5 ns default | 0.349 ns | 0.292 ns |
| Pins | 1.4's edge and order on every edge | equal to 1.4's, clock and reset pins five tracks from their neighbours | the same |
| Spare cells | every logic cell within 150 um of a spare of each kind | 147.9 um (`buf`), 58 groups | 135.7 um (`dfr`), 60 groups (limit 60), 7,882.6 um2 (limit 7,884) |
| DRC with density, LVS, routing, antenna | clean | clean | clean |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF OPEN: bench, gatesim, coverage and mutants open on the stop and restart miss |

Every figure on a path into or out of an SRAM rests on the SRAMs' typical view, read at every
corner with a 10% derate, and is an estimate (`doc/integration.rst`, "Estimates"), as are power
and drop, which count each SRAM at a flat 4 mW. Insertion is the tree's own delay at ss with no
derate, as in every release.

## Closed and open

Closed after run 031, in the documents only (the design, the layout and the figures above are
run 031's):

- The usable `FIT_LEAD` values are stated for records as the hit ports deliver them, one crossing of
  a channel in each `acq_clk` cycle: 0, 1, 4 and 5 serve templates with a rise time constant of 1 to
  8 ns, and the specification ("Fit lane") gives the misses of the other leads (run 032 at commit
  68dcfd3, `make fit-lead-range`). The earlier range came from records holding every crossing.

Closed in the second layout of release 2.0 (run 031):

- Lost events in a row of any length leave in order, every number once, as overflow markers of
  65,535 and a last one with the rest; the pending marker's count used to stop at 65,535, after
  which the numbers were reported as a reset gap or vanished. An event's records follow only the
  run's last marker, and bit 7 marks the markers that hold cut events and those between them
  (interface, "Events"). The cycle model checks the order with markers of one event
  (`builder_cycle_runs`, and a wrong copy that fails), and crossing case 9 is its bench case.
- A core reset that destroys markers of a long run in the combiner or the dispatcher reports
  every destroyed number in gap markers of at most 65,535; the combiner took a gap of 2^15 or
  more as none (review row H1, found on this round's text).
- The bench: `test=overflow` loses 100,000 and 197,000 events in a row, `test=domain_reset` has a
  core reset destroy 65,600 and 131,070 numbers, each failing on the RTL before its mend; and
  `test=stop_restart` holds every event to arriving once or being flagged with bit 7.
- The spare stage places a group that it adds where it serves the most cells out of reach (60
  groups, where the old rule gave 61 on this round's first layout), and the core tree takes
  upper clusters of 48 within 170 um, which kept core insertion at 3.323 ns where 32 within
  120 um gave 3.706 ns with an eighth level.
- Documents: the fit lane's convergence from the model (run 030, measured again in run 032), the
  procedure for writing `WINDOW`, `LEVEL_*`, `SHAPE_SELECT` and `FIT_LEAD`, and eleven smaller
  statements of the interface and specification made true of the design; review rows H1 to H5.

Closed in the first layout of release 2.0 (run 028):

- ECO 2 folded in: `rtl/`, the model and the bench are those of release 1.4, locked, and the stop
  interrupt synchronizer's bound and crossing entry are in the block's own constraints and
  sign-off settings.
- The compact outline (specification, "Floorplan"): both macro rows against their edges, a 482 um
  corridor, a 550 um north gap and a 213 um south gap, every pin in 1.4's order on its 1.4 edge. The
  hit ports were placed in the north gap and over a thin band, and the gap was kept (run 028).
- Clock trees: core insertion is within its limit after the gated root buffer was put beside the
  root gate (3.503 ns to 3.426 ns on the first layout, 3.293 ns on the final one).
- Spare cells: the lattice derived again for 2.0's area, with every logic cell within 150 um of a
  spare of each kind, the target that 1.3 and 1.4 missed.
- Review rows F1 to F5 of the 2.0 plan and V1 to V8 from a reading of the specification's 2.0 text
  (`doc/design_review.rst`), each with its check or run or marked not taken.
- Own checks on the 2.0 layout in run 028, each seen to fail on a broken input: clock report, SRAM
  slew, floorplan and scan targets with pin order and spacing, scan flush of all eight chains,
  four-state reset check, the bench with the RTL's assertions (twelve runs), hand-off checks with
  the release names of the views, spare report, and the proof for mutant 108.
- The hand-off views of 2.0, each naming its release, with port timing against 1.4's in the
  integration notes, "Release 2.0 (compact derivative)".

Open:

- The requirements' stop and restart test is missed. In 40,000 core cycles of the sustained
  workload with 30 stops of each clock (`acq_clk` 100 to 2,000 ns through the handshake,
  `core_clk` 50 to 1,000 ns, `link_clk` 100 to 2,000 ns), a `core_clk` stop that keeps a burst's
  first event in the record FIFO until the second is decided loses the second to overflow with
  bit 6 alone: 2 events at seed 1, 14 over seeds 1 to 8 at 12.5 ns and 22 at 10 ns, after stops
  of 39 to 78 cycles (run 031). Flagging them needs the acquisition side to see `core_clk` stop,
  which needs ports and logic outside the files open to change this round (`clk_rst_ctrl`, the
  top), and keeping them needs more record storage than the eight entries that the requirements
  set (review row H2). Because that run fails, the sign-off's gate-level runs of it fail too, and
  its coverage and mutant checks, which need every run to pass, were not measured in run 031.
- The cut flags of a run are exact only while fewer than 65,536 of its markers are unwritten at
  once; the case needs over 4 x 10^9 lost events and was not simulated (H4).
- The requirements size the outline for 48% starting utilization, and 2.0 starts at 67% and
  finishes at 68.8% by its plan, which sets the derivative's outline by its die for die cost (review
  rows F1 and V1). Release 1.4 keeps the requirements' outline. The locked goal of 3.6 mm2 is the
  derivative's, with no figure of its own in the requirements.
- The hit ports moved into the north gap, so the top routes up to about 1 mm more to `hit0`
  within the same 3.5 ns input delay (V2). The block's hit paths keep about 3.7 ns of setup slack.
- Insertion is judged without the 5% derate (V4), as in every release.
- Three mutants survived run 028, listed in `tb/pending`: an SRAM gate's test enable stuck at 1
  (caught by `make assert-bench`), a hold-cycle update of lane 2 that the core reset always
  follows, and lane 0's buffer flag, which `make mutant-108-proof` proves equivalent.
- Review rows not taken: V6 in part (the spare report does not list lattice points one by one)
  and V7 (judged by routing and DRC); from release 1.4, D1, D6, D8 and D10; from release 1.3, C4,
  C9, C10 and C11.
- Every SRAM arc is characterized up to 0.04 ns of input slew and every corner reads the typical
  view, so SRAM timing, power and drop are estimates.
- The bank gates and their copies take 5.5 mW of their own (run 022).
- The bench cannot see a stop that begins on the clearing edge, nor tell a synchronizer one or two
  stages longer from the planned one (`tb/README.rst`).
- Release 1.4's frozen table (`signoff/ferrite_mvt_eco2.toml` at commit 5d5168e) gives as its
  reason that ECO 2 rewires 18 spare cells, where the fix as made took 26. The sign-off's frozen
  figures and the run record of 1.4 count all 26.

## Release 2.0

`make signoff` on a clean checkout builds release 2.0 from synthesis to GDS, writes its views under
`build/views/`, signs it off with `signoff/ferrite_mvt_compact.toml` (the locked
`signoff/ferrite_mvt_compact.limits.toml`, the feed points and the block settings) and runs every
own check. The run records are run 028 (`runs/028_compact.rst`) for the first layout, with every
layout that failed on the way, and run 031 (`runs/031_lost_event_runs.rst`) for the second. The
first layout is commit bae32ac, tagged `v2.0`. The views name release 2.0 on their first line, and
the GDS in its library name:

| View | Files |
|---|---|
| GDS with fill | `ferrite_mvt.gds` |
| LEF abstract | `ferrite_mvt.lef` |
| Netlist for the top, and with supply pins for its LVS | `ferrite_mvt.v`, `ferrite_mvt_pg.v` |
| Timing models, func and shift, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 | `ferrite_mvt_func_CORNER.lib`, `ferrite_mvt_shift_CORNER.lib` |
| Parasitics at each corner | `ferrite_mvt_CORNER.spef` |
| Constraints of both modes, as the top reads them | `ferrite_mvt_func.sdc`, `ferrite_mvt_shift.sdc` |

`make handoff-checks` compares the views with the block (port timing at each corner and mode, pins
against the DEF and GDS, the grid as the top sees it, the release names); `doc/integration.rst`
tells the top how to place, clock, reset, scan and feed the block, and what moved from 1.4.

## Release 2.1 (in progress)

Release 2.1 runs `core_clk` at 10 ns (100 MHz) with release 2.0's RTL, outline, pins and port
budgets, held by the locked `signoff/ferrite_mvt_speed.limits.toml` through
`signoff/ferrite_mvt_speed.toml` and `design_speed.json` (specification, "Release 2.1"). The
speed grade is a make variable, `GRADE` (2.0 or 2.1), that picks the clock periods in
`constraints/periods.sdc`, the repair margin (2.45 ns at 2.0, 0.55 ns at 2.1), the build folder
(`build/flow` or `build/speed`), the views and the sign-off configuration.

![Finished trial layout of release 2.1 with its spare groups](doc/layout_2.1_trial.png)

The picture is the finished trial of run 029 (`make GRADE=2.1 spare-picture`), drawn as 2.0's
above, with its 62 spare groups. Run 029 (`runs/029_speed_study.rst`) is the study:

| Figure | Required | 2.0's layout at 10 ns (run 029) | 2.1 trial (run 029) |
|---|---|---|---|
| Setup, ss with OCV, worst register path | no negative slack | 0.483 ns | 1.144 ns |
| Core root gate enable; other clock gates | no negative slack | 0.881 ns; 0.671 ns | 1.539 ns; 1.555 ns |
| `irq` and `status*` (4.70 ns from the mean arrival) | no negative slack | 1.842 ns | 1.496 ns |
| Hold and removal at ff | no negative slack | 0.145 ns, 0.120 ns | 0.150 ns, 0.134 ns |
| Core insertion and skew | at most 3.5 ns and 0.6 ns | as 2.0 | 2.788 to 3.137 ns, 0.350 ns |
| Utilization, placed and finished | 2.0's window, 66.5% to 70% | as 2.0 | 66.8%, 68.8% |
| Power at 100 MHz | at most 72 mW | 54.15 mW (estimate) | 53.61 mW |
| Static drop | within 3% | not run | 0.155% (2.79 mV) |
| Spare cells | 45 to 60 groups, at most 7,884 um2, 150 um | as 2.0 | 62 groups, 8,145 um2 (missed), 121.2 um |
| Sign-off | SIGNOFF PASS | slack, clocks, electrical, power pass | SIGNOFF PASS with 29 checks, figures recorded (a trial, not a release) |

Closed for 2.1: the bench's core period as a plusarg (`+core_period_ns`), with 2.0's runs printing
the same lines and every run passing at 10 ns on the RTL and both netlists of 2.0; CI runs the
bench at both periods with the phase probe of the drifting stop interrupt run; the constraints
and settings from the periods, with 2.0 rebuilt byte for byte; `ferrite_mvt_speed` passing lock,
design and bench; the study of run 029, whose verdict is that no path class needs anything for
100 MHz; review rows 2.1-S1 to 2.1-S5 and W1 to W8 (`doc/design_review.rst`).

Open for 2.1: the bench is to be locked again for 2.1; views, port timing against 2.0's and the
release follow. The spare limits are no longer missed: with the spare stage's rule for added
groups of this round, `make GRADE=2.1` at commit b6549dd, with the second layout's event builder,
places 58 groups (7,619.8 um2) and the spare report passes; the 2.1 trial was not signed off
again. The trial's figures in
`runs/signoff.csv` (`ferrite_mvt_speed`) come from a clean checkout of commit c27617f, which
rebuilt the trial byte for byte and gave SIGNOFF PASS with 29 checks (run 029). At 10.03 ns every withdrawn stop
request of `test=stop_irq` leaves `IRQ_STATUS` bit 3 set, so the outcome where it stays clear is
reached only at 12.5 ns (`tb/README.rst`). Review rows not taken: W6 (the port budgets count from
the mean arrival, as in every release), W8 (other runs stay at the constraints' period) and the
goal on delivered events/s of W3.

## Rebuilding earlier layouts

Each release stays buildable from its commit, in a separate checkout with its own empty `build/`
link. The tags name the same commits, but a clone made without tags has only the commits, so the
commands below name commits:

    git worktree add ../ferrite-1.4 5d5168e
    cd ../ferrite-1.4 && ln -s /var/cache/ferrite-1.4 build
    make signoff

| Release | Commit | What `make signoff` there does | Record |
|---|---|---|---|
| 2.0, first layout | bae32ac | builds and signs off release 2.0 as tagged `v2.0` | run 028 |
| 1.4 | 5d5168e | builds 1.3, makes ECO 2 in metal on it and signs off `ferrite_mvt_eco2` in the requirements' outline | run 027 |
| 1.3 | 7f6b3f3 | builds and signs off the 1.3 layout with its spare cells | run 026 |
| 1.2 | 6a2b2de | builds 1.1, applies ECO 1 (channel mask) to its routed layout and signs off the ECO's configuration | run 025 |
| 1.1 | 8b2e383 | builds and signs off the 1.1 layout (register-bank clock gating) | run 024 |
| 1.0 | 1e008a8 | builds and signs off the 1.0 layout | runs 018, 019 |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs, side by side, the sign-off's function checks (lock, design, bench with its twelve runs,
coverage, mutants), the 2.1 configuration's lock, design and bench at 10 ns with the phase probe
and its failing case, and the flow through placement repair with the early sign-off of the placed
design, the floorplan, scan and pin order check with its failing cases, the feed points against the
grid, the equivalence of the placed netlist with the RTL and the bench with the RTL's assertions.
Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis to placement repair, the spare stage among them, each stage redone only when its inputs change |
| `make route`, `make finish`, `make views` | clock trees, routing, the post-route ECO, fill and GDS; the hand-off views under `build/views/` |
| `make signoff` | from a clean checkout: the layout, its views, the sign-off and every own check |
| `make GRADE=2.1 ...` | any target at the 100 MHz grade, built in `build/speed` and signed off with `ferrite_mvt_speed` |
| `make global-route` | the route stage up to its repaired global routes, for a trial |
| `make speed-study-routed`, `make speed-study-global` | worst slack by path class on a routed layout (the sign-off's extraction, `STUDY_SIGNOFF`) or on global routes |
| `make phase-probe`, `make phase-probe-fails` | the phases that the drifting stop interrupt run reaches; at equal periods, which must fail |
| `make synth-sdc-fails` | synthesis on constraints with a misspelt period, which must stop |
| `make clock-report`, `make sram-slew`, `make scan-flush`, `make xcheck` | own checks of skew, insertion and leaves, SRAM input slew, scan chains, reset states |
| `make check-floorplan`, `make check-floorplan-window-fails`, `make check-pin-order-fails` | floorplan, pin and scan targets; a layout without its plain data flip-flops and two swapped hit pins, which must fail |
| `make spare-report`, `make spare-picture` | the spare cells against their targets; the layout picture |
| `make congestion`, `make picture` | global route and picture of the placed design |
| `make assert-bench` | the bench with the RTL's assertions on |
| `make mutant-108-proof` | the invariant that makes mutant 108 equivalent, on the lane and on its mutant |
| `make handoff-checks`, `make view-differences` | the views against the block; the views' port timing against another release's (`BASE_TIMING`) |
| `make power-sources` | the sign-off's feed points, written again from the grid |
| `make pin-positions` | `flow/pins_1.4.tcl`, written again from 1.4's LEF (`RELEASE_LEF`) |
| `make model`, `make model-bad` | the Murphi models of the crossing protocol, and the copies that are wrong on purpose and must fail (needs the `rumur` package) |
| `make fit-lead-range` | the model's integer fit against the least-squares fit for each `FIT_LEAD`, on records as the hit ports deliver them (run 032) |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only SIGNOFF PASS is
signed off. Synthesis, placement and routing, simulation and the equivalence check use the tools
named in `tools/README.rst`, with their versions; OpenROAD, OpenSTA, Verilator, KLayout, Magic,
Netgen and SymbiYosys do the rest. The sky130A PDK is read from `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file: release 1.4's, with the event builder and the combiner of release 2.0's second layout |
| `model/` | reference model and Murphi models |
| `tb/` | self-checking testbench (release 1.4's, with the core period as a setting for 2.1 and the runs of lost events of 2.0's second layout) and the pending list |
| `constraints/` | `func.sdc` and `shift.sdc`, and the clock periods of each speed grade in `periods.sdc` |
| `flow/` | one script per layout stage, the spare stage among them, 1.4's pin shapes, the views and the pictures |
| `tools/` | tool commands, synthesis script, hooks |
| `scripts/` | own checks, hand-off checks, feed-point generator, mutant proof and CI rules |
| `signoff/` | sign-off configurations of 2.0 and 2.1, locked limits, generated feed points; the design files are `design.json` (2.0) and `design_speed.json` (2.1) |
| `doc/` | specification, interface, integration notes, design review, checks |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | the inputs of the own checks' failing cases |
