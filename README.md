# Ferrite-MVT

Ferrite-MVT (`ferrite_mvt`) is the digital back end of a 16-channel SiPM readout ASIC for PET: a
multi-threshold event digitizer in sky130 (sky130_fd_sc_hd) with an 80 MHz core. It takes threshold
crossings from the TDC bank on four hit ports, groups them into events, fits a bi-exponential
pulse to each channel's eight crossings in three Gauss-Newton fit lanes, combines the channels
into energy, crystal and time, and sends 12-byte event records to the serializer. It has about
38,000 cells, seven SRAM macros, four asynchronous clocks and two modes (functional and scan
shift).

![Routed layout with the spare groups](doc/layout.png)

The picture is the finished layout of release 1.3 (`make spare-picture`): macros in dark grey,
standard cells in light grey, the channel blockages hatched, and each of the 74 spare groups
ringed in red.

**Release 1.3 is signed off.** It is the function of release 1.2, with `CHANNEL_MASK` now in the
RTL, laid out again with 74 groups of spare cells, so that a later fix can be made in the metal
layers alone. `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit dab4aca, with
`build/` empty (run 026), gave SIGNOFF PASS with 29 checks passed, and every own check passed but
the spare report's distance target, which stays open (below). The release run of commit 7f6b3f3,
tagged `v1.3`, gave SIGNOFF PASS with 30 checks passed and its record check within bars on all 20
figures. Commits after dab4aca add the sign-off record, the layout picture and documents. The figures below come from run 026 unless a row names another.

## Targets

Each figure names the run that made it; `runs/README.rst` has every run, and `runs/signoff.csv`
holds the sign-off figures of run 026 under `ferrite_mvt`.

| Target | Required | Measured (release 1.3) | Run |
|---|---|---|---|
| Power on the sustained workload | at most 72 mW (release 1.1 goal, 20% below 1.0) | 51.8 mW (1.2: 51.6 mW, 1.0: 90.7 mW) | run 026 |
| Outline | rectangle near 2:1, 48% starting utilization, unchanged since RTL freeze | core 3124.78 x 1561.28 um (2.00:1), die 3145.02 x 1583.04 um (4.979 mm2), 48.6% utilization | run 026 |
| Cells | about 38,000 | 37,924 after synthesis, 1,036 spares on top | run 026 |
| Layers | signals on met1 to met4, grid on met4 and met5 | no signal net above met4, no supply net above met5 | run 026 |
| Setup and hold, ss and ff with OCV, both modes | no negative slack | 48 of 48: setup 2.735 ns (func, ss; 1.2: 1.418 ns, 2.241 ns on register paths); hold 0.144 ns (ff; 1.2: 0.117 ns) | run 026 |
| Recovery and removal, both corners and modes | no negative slack | pass on every reset tree, removal 0.116 ns at ff | run 026 |
| Clock skew at ss | at most 0.6 ns a domain | core 0.395, acq 0.258, link 0.092, apb 0.128 ns | `make clock-report`, run 026 |
| Insertion delay at ss | core at most 3.5 ns, acq at most 3.0 ns | core 2.941 to 3.336 ns (1.2: 3.421 ns), acq 2.381 to 2.639 ns | `make clock-report`, run 026 |
| Bank gates as leaves, spare flip-flops on free leaves | one leaf cluster each; no spare on a gate | 2,143 gates, at most 12 sinks within 56.1 um; the 148 spare flip-flops on free leaves | `make clock-report`, run 026 |
| Ready after a clock restart or reset | within 8 own cycles | at most 7 | bench, run 026 |
| Core clock after a record arrives | within 4 core cycles | at most 4 | bench, run 026 |
| Throughput | 1.7 M fits/s, 46 core cycles a fit | 45.33 cycles a fit | bench `test=workload`, run 026 |
| Stop and restart test | 30 stops of each clock at random phases in 40,000 cycles, every event once or flagged | pass (the locked bench) | bench `test=stop_restart`, run 026 |
| Static IR drop | within 3% per rail, SRAMs at 4 mW | 0.148% (2.67 mV) at 51.8 mW | run 026 |
| SRAM input slew | within the views' 0.5 ns default | 0.355 ns worst at ss, 0.218 ns at tt, 0.161 ns at ff | `make sram-slew`, run 026 |
| DRC with density, LVS, routing, antenna | clean | clean, density included | run 026 |
| Channel mask | the locked bench of 1.2, equivalence with 1.1 under the mask at zero | eleven runs pass on the RTL and both netlists; the synthesis proved equal to the 1.1 RTL with no transfer to 0x040 | run 026, `make equiv-release` |
| Abstract | 1.2's pins, shapes, size and obstructions | equal, pin by pin; antenna figures and the file's pin order differ | `doc/integration.rst`, run 026 |
| Spare cells | 55 to 80 groups, every kind in each, at most 10,512 um2, every logic cell within 150 um of a spare of each kind, none in a channel or halo | 74 groups, 1,036 cells, 9,722 um2, none in a channel or halo; two cells beyond 150 um (worst 215.8 um) | `make spare-report`, run 026 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | run 026 and the release run |

Every figure on a path into or out of an SRAM rests on the SRAMs' typical view, read at every
corner with a 10% derate, and is an estimate (`doc/integration.rst`, "Estimates"), as are power
and drop, which count each SRAM at a flat 4 mW.

## Closed and open

Closed:

- Specification (`doc/`), review table with cases O, L, B, R, S, for release 1.1 the plan's cases
  P1 to P5 and the gating scheme's cases G1 to G5, for release 1.2 the plan's cases E1 to E5 and
  the mask text's cases M1 to M10, and for release 1.3 the plan's cases N1 to N6 and the spare
  text's cases C1 to C11, reference model, and Murphi models of the crossing protocol (`make
  model`, about 6 minutes, outside CI).
- Full RTL with three lanes, register-bank clock gating (release 1.1) and `CHANNEL_MASK` (release
  1.2, folded into the RTL in 1.3). The RTL, bench and model are those of 1.2, locked. The bench's
  eleven runs pass on the RTL and both netlists; line coverage 99.3% and branch coverage 98.2%;
  mutants caught 29 of 30 over all modules and 19 of 20 in control logic (run 026).
- Spare cells (specification, "Spare cells"): 74 groups of 14 cells, 1,036 cells and
  9,722 um2, placed after global placement and before the scan stitch, their 148 flip-flops in
  the scan chains and on free-running leaves of their domains (core 106, acquisition 38, APB 2,
  link 2). `make spare-report` lists every spare and holds the layout to the targets set in the
  specification, with two failing cases.
- The synthesized netlist proved equal to the 1.1 RTL from a chip reset with no transfer to
  0x040 (`make equiv-release`, with a failing case); the sign-off's equivalence proves the final
  netlist against the synthesis and the RTL.
- Own checks on the 1.3 layout in run 026, each seen to fail on a broken input: skew, insertion,
  gate leaves and the spare flip-flops on free leaves, SRAM input slew, floorplan and scan targets,
  scan flush through all eight chains with their new lengths, four-state reset check, the bench
  with the RTL's assertions (all eleven runs), the hand-off checks, and every line of the spare
  report but its distance target.
- The hand-off views of 1.3: the LEF against 1.2's and the timing views' port timing against
  1.2's are in `doc/integration.rst`, "Release 1.3", with the new chain table and a spare
  summary.

Open:

- The spare distance target (a row in `tb/pending`): two cells of run 026 lie beyond 150 um of a
  spare, the worst a load buffer that repair put on a long net across the empty west corridor,
  199.9 to 215.8 um from the spares depending on the kind. The groups are placed from global placement, and repair later
  puts port buffers and repeaters on nets that cross parts of the die where no logic lay. Three
  attempts, each in run 026, brought the best figure within the group target to 154.3 um; the one
  layout that met the distance needed 86 groups against the target of at most 80 and missed core
  insertion. Repair buffers inside the channels, where no spare may sit, are listed apart (up to
  290 um).
- Review rows not taken (`doc/design_review.rst`): the spare `sdfrtp`'s reset is tied high (C4),
  no spare antenna diode (C9) or delay cell (C10), no routing room held near the groups (C11), and
  no trial metal fix was run, so the layers that a fix may change (C2) are untested.
- The core tree's latest arrival moved by up to 0.3 ns between layouts with the same gated sinks
  (run 026); this layout keeps 0.164 ns below the 3.5 ns limit.
- Two mutants survive (run 026, as in runs 024 and 025), listed in `tb/pending` and `tb/README.rst`
  with their reasons: an SRAM
  gate's test enable stuck at 1, which changes only power and which `make assert-bench` catches,
  and a hold-cycle update of lane 2 that the core reset always follows.
- The bench cannot tell a synchronizer one stage longer from the planned one, since zero-delay
  simulation delivers the mask within the allowed bound either way, nor synchronizers in the
  acquisition domain reset, which the stop controller masks (`tb/README.rst`).
- Every SRAM arc is characterized up to 0.04 ns of input slew and every corner reads the typical
  view, so SRAM timing, power and drop are estimates.
- The bank gates and their copies take 5.5 mW of their own (run 022).

## Release 1.3

Version 1.3 is commit 7f6b3f3, tagged `v1.3`. `make signoff` on a clean checkout builds the
layout from the RTL, writes its views, signs it off with `signoff/ferrite_mvt.toml` and runs the
own checks and the release equivalence. The run record is run 026 (`runs/026_spare_cells.rst`), with every layout
that failed on the way. `make views` builds the hand-off views under `build/views/`:

| View | Files |
|---|---|
| GDS with fill | `ferrite_mvt.gds` |
| LEF abstract | `ferrite_mvt.lef` |
| Netlist for the top, and with supply pins for its LVS | `ferrite_mvt.v`, `ferrite_mvt_pg.v` |
| Timing models, func and shift, at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 | `ferrite_mvt_func_CORNER.lib`, `ferrite_mvt_shift_CORNER.lib` |
| Parasitics at each corner | `ferrite_mvt_CORNER.spef` |
| Constraints of both modes, as the top reads them | `ferrite_mvt_func.sdc`, `ferrite_mvt_shift.sdc` |

`make handoff-checks` compares the views with the block (port timing at each corner and mode, pins
against the DEF and GDS, the grid as the top sees it); `doc/integration.rst` tells the top how to
place, clock, reset, scan and feed the block.

## Rebuilding 1.2, 1.1 and 1.0

Each release stays buildable from its commit, in a separate checkout with its own empty `build/`
link. The tags `v1.0` to `v1.3` name the same commits, but a clone made without tags has only the
commits, so the commands below name commits:

    git worktree add ../ferrite-1.2 6a2b2de
    cd ../ferrite-1.2 && ln -s /var/cache/ferrite-1.2 build
    make signoff

| Release | Commit | What `make signoff` there does | Record |
|---|---|---|---|
| 1.3 | 7f6b3f3 | this release, as above | run 026 |
| 1.2 | 6a2b2de | builds 1.1, applies ECO 1 (channel mask) to its routed layout and signs off the ECO's configuration; its views under `build/eco/views/` | run 025 |
| 1.1 | 8b2e383 | builds and signs off the 1.1 layout (register-bank clock gating) | run 024 |
| 1.0 | 1e008a8 | builds and signs off the 1.0 layout | runs 018, 019 |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs, side by side, the sign-off's function checks (lock, design, bench, coverage, mutants),
and the flow through placement repair with the early sign-off of the placed design, the floorplan
and scan target check, the feed points against the grid, the equivalence of the placed netlist
with the RTL and of the synthesized netlist with the 1.1 RTL, and the bench with the RTL's
assertions (each own check with its failing case). Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis to placement repair, the spare stage among them, each stage redone only when its inputs change |
| `make route`, `make finish`, `make views` | clock trees, routing, the post-route ECO, fill and GDS; the hand-off views under `build/views/` |
| `make signoff` | from a clean checkout: the layout, its views, the sign-off and every own check |
| `make clock-report`, `make sram-slew`, `make scan-flush`, `make xcheck` | own checks of skew, insertion and leaves, SRAM input slew, scan chains, reset states |
| `make spare-report`, `make spare-picture` | the spare cells against their targets; the layout picture with the groups marked |
| `make assert-bench` | the bench with the RTL's assertions on |
| `make equiv-release` | the synthesized netlist against the 1.1 RTL with no transfer to 0x040 |
| `make handoff-checks`, `make view-differences` | the views against the block; the views' port timing against another release's (`BASE_TIMING`) |
| `make power-sources` | the sign-off's feed points, written again from the grid |
| `make model` | the Murphi models of the crossing protocol (needs the `rumur` package) |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only SIGNOFF PASS is
signed off. Synthesis, placement and routing, simulation and the equivalence check use the tools
named in `tools/README.rst`, with their versions; OpenROAD, OpenSTA, Verilator, KLayout, Magic and
Netgen do the rest. The sky130A PDK is read from `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and Murphi models |
| `tb/` | self-checking testbench (locked from release 1.2) and the pending list |
| `constraints/` | `func.sdc`, `shift.sdc` |
| `flow/` | one script per layout stage, the spare stage among them, the views and the pictures |
| `tools/` | tool commands, synthesis script, hooks |
| `scripts/` | own checks, hand-off checks, feed-point generator and CI rules |
| `signoff/` | sign-off configuration, locked limits, generated feed points |
| `doc/` | specification, interface, integration notes, design review, checks |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | the inputs of the own checks' failing cases |
