# Ferrite-MVT

Ferrite-MVT (`ferrite_mvt`) is the digital back end of a 16-channel SiPM readout ASIC for PET: a
multi-threshold event digitizer in sky130 (sky130_fd_sc_hd) with an 80 MHz core. It takes threshold
crossings from the TDC bank on four hit ports, groups them into events, fits a bi-exponential
pulse to each channel's eight crossings in three Gauss-Newton fit lanes, combines the channels
into energy, crystal and time, and sends 12-byte event records to the serializer. It has about
38,000 cells, seven SRAM macros, four asynchronous clocks and two modes (functional and scan
shift).

![Routed layout of release 1.4 with the spares that ECO 2 uses](doc/layout_eco2.png)

The picture is the finished layout of release 1.4 (`make eco-picture`): macros in dark grey,
standard cells in light grey, the channel blockages hatched, the 74 spare groups ringed in red,
the 26 spares that ECO 2 uses in blue and the wires of its 51 changed nets in magenta.

**Release 1.4 is signed off.** It adds `IRQ_STATUS` bit 3 and `IRQ_ENABLE` bit 3, which raise
`irq` when an acquisition stop begins, as ECO 2: a fix in the metal layers of the release 1.3
layout with 26 of its spare cells, no cell added, removed, moved or resized. `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of commit 72c175f, with `build/` empty (run 027),
rebuilt 1.3, made the fix and gave SIGNOFF PASS on `ferrite_mvt_eco2` with 30 checks
passed, and every own check passed but the spare report's distance target, which stays open. The
release run of commit 5d5168e, tagged `v1.4`, gave SIGNOFF PASS with 31 checks passed and its
record check within bars on all 20 figures. Commits after 72c175f add the sign-off record, the
layout picture and documents, and share code between the pictures and between the ECO stage and
the corner reads (commits a2c0230 and 6563e19), after which the 1.3 and ECO DEFs and both pictures
were rebuilt byte-identical. The figures below come from run 027 unless a row names another.

## Targets

Each figure names the run that made it; `runs/README.rst` has every run, and `runs/signoff.csv`
holds the sign-off figures of run 027 under `ferrite_mvt_eco2` and of run 026 under `ferrite_mvt`.

| Target | Required | Measured (release 1.4) | Run |
|---|---|---|---|
| Power on the sustained workload | at most 72 mW (release 1.1 goal, 20% below 1.0) | 51.78 mW (1.3: 51.77 mW, 1.0: 90.7 mW) | run 027 |
| Outline | rectangle near 2:1, 48% starting utilization, unchanged since RTL freeze | core 3124.78 x 1561.28 um (2.00:1), die 3145.02 x 1583.04 um (4.979 mm2), 48.6% utilization | run 027 |
| Cells | about 38,000 | 37,924 in the layout's synthesis (37,960 in that of the patched RTL) and 1,036 spares, of which ECO 2 uses 26; none added | run 027 |
| Layers | signals on met1 to met4, grid on met4 and met5 | no signal net above met4, no supply net above met5 | run 027 |
| Setup and hold, ss and ff with OCV, both modes | no negative slack | 48 of 48: setup 2.735 ns (func, ss), hold 0.144 ns (ff), as in 1.3; new paths at least 3.157 ns setup and 0.204 ns hold | run 027, `make eco2-paths` |
| Recovery and removal, both corners and modes | no negative slack | pass on every reset tree, removal 0.116 ns at ff; the five new reset pins at least 0.471 ns | run 027 |
| Clock skew at ss | at most 0.6 ns a domain | core 0.399, acq 0.258, link 0.092, apb 0.129 ns | `make clock-report`, run 027 |
| Insertion delay at ss | core at most 3.5 ns, acq at most 3.0 ns | core 2.946 to 3.345 ns (1.3: 2.941 to 3.336 ns), acq 2.381 to 2.639 ns | `make clock-report`, run 027 |
| Bank gates as leaves, spare flip-flops on free leaves | one leaf cluster each; no spare on a gate | 2,143 gates, at most 12 sinks within 56.1 um; the 148 spare flip-flops on free leaves | `make clock-report`, run 027 |
| Ready after a clock restart or reset | within 8 own cycles | at most 7 | bench, run 027 |
| Core clock after a record arrives | within 4 core cycles | at most 4 | bench, run 027 |
| Throughput | 1.7 M fits/s, 46 core cycles a fit | 45.33 cycles a fit | bench `test=workload`, run 027 |
| Stop and restart test | 30 stops of each clock at random phases in 40,000 cycles, every event once or flagged | pass (the locked bench) | bench `test=stop_restart`, run 027 |
| Stop interrupt | bit 3 set on a stop's start, `irq` within 5 core cycles, read-back, the stated misses only | pass | bench `test=stop_irq`, run 027 |
| Static IR drop | within 3% per rail, SRAMs at 4 mW | 0.148% (2.67 mV) at 51.8 mW | run 027 |
| SRAM input slew | within the views' 0.5 ns default | 0.355 ns worst at ss | `make sram-slew`, run 027 |
| DRC with density, LVS, routing, antenna | clean | clean, density included | run 027 |
| Metal-only fix | no cell added, removed, moved or resized; base layers, ports, pins, clock tree, via4 and met5 kept; at most 60 nets routed again | 0, 0, 0, 0; kept (frozen check); 52 nets | run 027 |
| Equivalence with 1.3 | the patched design equal to 1.3's RTL under the stated assumption | the patched synthesis proved, with a failing case | `make equiv-release`, run 027 |
| Abstract | 1.3's pins, shapes, size and obstructions | equal, pin by pin; the file's pin order differs | `doc/integration.rst`, run 027 |
| Spare cells | every logic cell within 150 um of a spare of each kind | 1.3: two cells beyond (215.8 um); after the fix 282.2 um, 4,593 cells beyond for `buf` | `make spare-report`, runs 026 and 027 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | run 027 and the release run |

Every figure on a path into or out of an SRAM rests on the SRAMs' typical view, read at every
corner with a 10% derate, and is an estimate (`doc/integration.rst`, "Estimates"), as are power
and drop, which count each SRAM at a flat 4 mW.

## Closed and open

Closed:

- Specification (`doc/`), review table with cases O, L, B, R, S, for release 1.1 the plan's cases
  P1 to P5 and the gating scheme's cases G1 to G5, for release 1.2 the plan's cases E1 to E5 and
  the mask text's cases M1 to M10, for release 1.3 the plan's cases N1 to N6 and the spare text's
  cases C1 to C11, and for release 1.4 the plan's cases K1 to K6 and the ECO text's cases D1 to
  D10, reference model, and Murphi models of the crossing protocol (`make model`, about 6 minutes,
  outside CI).
- Full RTL of release 1.3 (three lanes, register-bank clock gating, `CHANNEL_MASK`), locked with
  its bench, and the 1.4 change as a patch (`eco/stop_irq.patch`: RTL, model and the bench run
  `stop_irq`) that `make` applies to a copy. The twelve bench runs pass on the patched RTL and both
  netlists; coverage and mutants pass (run 027).
- ECO 2 (`eco/stop_irq.metal`, stage `flow/12_eco_stop.tcl`): 26 spares, 69 connections, 51
  changed nets routed with every other net held, fill cleared near the new wires. The stage refuses
  a start other than release 1.3's DEF (`eco/start.sha256`), with a failing case.
- The patched synthesis proved equal to the 1.3 RTL from a chip reset with no write that sets
  `IRQ_ENABLE` bit 3 and `IRQ_STATUS` bit 3 unread (`make equiv-release`, with a failing case); the
  sign-off's equivalence proves the ECO netlist against the patched synthesis and RTL.
- Own checks on the ECO layout in run 027, each seen to fail on a broken input: skew, insertion,
  gate leaves and free leaves, SRAM input slew, floorplan and scan targets, scan flush through all
  eight chains, four-state reset check, the bench with the RTL's assertions (twelve runs), the
  hand-off checks, the start refusal, and the spare report's lines on the spares in use.
- The hand-off views of 1.4: the abstract against 1.3's, the timing views' change at `irq` and the
  masks that change, in `doc/integration.rst`, "Release 1.4 (ECO 2)".

Open:

- The spare distance target (a row in `tb/pending`): two cells of run 026 lie beyond 150 um of a
  spare (worst 215.8 um), and after ECO 2 took 26 spares the spares left reach every logic cell
  within 282.2 um only. Three attempts in run 026 kept it open (`runs/026_spare_cells.rst`).
- The fix as made differs from the spares that the specification set before routing: two more
  `nor2` and four `buf`, the `aoi21` and `mux2` in other groups, since the first trials missed
  load limits and slowed the `irq` register's path (run 027, "Trials").
- Review rows not taken (`doc/design_review.rst`): a toggle crossing that would catch every short
  stop (D1), scan patterns (D6), an MTBF figure (D8) and a bench probe with a stop pending (D10);
  from release 1.3 the spare `sdfrtp`'s tied reset (C4), spare diodes (C9), delay cells (C10) and
  routing room near the groups (C11).
- The core tree's arrivals moved by up to 9 ps from 1.3 through coupling to the new wires (run
  027); between layouts with the same gated sinks they moved by up to 0.3 ns (run 026).
- Three mutants survive (run 027), listed in `tb/pending` with their reasons: an SRAM gate's test
  enable stuck at 1 (caught by `make assert-bench`), a hold-cycle update of lane 2 that the core
  reset always follows, and an equivalent mutant of lane 0's buffer flag.
- The bench cannot see a stop that begins on the clearing edge, nor tell a synchronizer one or two
  stages longer from the planned one (`tb/README.rst` of the patch).
- Every SRAM arc is characterized up to 0.04 ns of input slew and every corner reads the typical
  view, so SRAM timing, power and drop are estimates.
- The bank gates and their copies take 5.5 mW of their own (run 022).

## Release 1.4

Version 1.4 is commit 5d5168e, tagged `v1.4`. `make signoff` on a clean checkout rebuilds
release 1.3 from its scripts, makes ECO 2 on it (`make eco2`), writes the ECO's views under
`build/eco2/views/`, signs them off with `signoff/ferrite_mvt_eco2.toml`, and runs the own checks
on the ECO layout and the release equivalence. `make signoff-1.3` signs off the 1.3 layout alone
with `signoff/ferrite_mvt.toml`. The run record is run 027 (`runs/027_eco_stop.rst`), with every
trial that failed on the way. The views are those of release 1.3 in kind:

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

## Rebuilding 1.3, 1.2, 1.1 and 1.0

Each release stays buildable from its commit, in a separate checkout with its own empty `build/`
link. The tags `v1.0` to `v1.4` name the same commits, but a clone made without tags has only the
commits, so the commands below name commits:

    git worktree add ../ferrite-1.3 7f6b3f3
    cd ../ferrite-1.3 && ln -s /var/cache/ferrite-1.3 build
    make signoff

| Release | Commit | What `make signoff` there does | Record |
|---|---|---|---|
| 1.4 | 5d5168e | this release, as above | run 027 |
| 1.3 | 7f6b3f3 | builds and signs off the 1.3 layout with its spare cells (here also `make signoff-1.3`); its `build/flow/11_finish.def` has the sha256 in `eco/start.sha256` | run 026 |
| 1.2 | 6a2b2de | builds 1.1, applies ECO 1 (channel mask) to its routed layout and signs off the ECO's configuration; its views under `build/eco/views/` | run 025 |
| 1.1 | 8b2e383 | builds and signs off the 1.1 layout (register-bank clock gating) | run 024 |
| 1.0 | 1e008a8 | builds and signs off the 1.0 layout | runs 018, 019 |

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It first applies the 1.4 patch to a copy of the sources. It then runs, side by side, the
sign-off's function checks on the patched design (lock, design, bench with its twelve runs,
coverage, mutants), and the flow through placement repair with the early sign-off of the placed
design, the floorplan and scan target check, the feed points against the grid, the equivalence of
the placed netlist with the RTL and of the patched synthesis with the 1.3 RTL, the bench with the
RTL's assertions, and then the finished 1.3 layout with ECO 2 made on it, the start refusal and
the assertion bench on the patched RTL (each own check with its failing case). Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis to placement repair, the spare stage among them, each stage redone only when its inputs change |
| `make route`, `make finish`, `make views` | clock trees, routing, the post-route ECO, fill and GDS of 1.3; the hand-off views under `build/views/` |
| `make eco2`, `make eco2-synth` | ECO 2 on the finished 1.3 layout (`build/eco2/`); the synthesis of the patched RTL |
| `make signoff`, `make signoff-1.3` | from a clean checkout: 1.3, ECO 2, its views, the sign-off and every own check; the 1.3 layout alone |
| `make clock-report`, `make sram-slew`, `make scan-flush`, `make xcheck` | own checks of skew, insertion and leaves, SRAM input slew, scan chains, reset states |
| `make spare-report`, `make spare-picture`, `make eco-picture` | the spare cells against their targets (with `SPARE_USED=eco/stop_irq.metal`, the spares the fix takes); the layout pictures |
| `make eco2-paths` | every path into, out of and through the fix's cells, at ss and ff |
| `make assert-bench` | the bench with the RTL's assertions on |
| `make equiv-release` | the patched synthesis against the 1.3 RTL with no write of `IRQ_ENABLE` bit 3 high and `IRQ_STATUS` bit 3 unread |
| `make handoff-checks`, `make view-differences` | the views against the block; the views' port timing against another release's (`BASE_TIMING`) |
| `make power-sources` | the sign-off's feed points, written again from the grid |
| `make model` | the Murphi models of the crossing protocol (needs the `rumur` package) |

The own checks read the 1.3 layout by default; `make signoff` runs them on the ECO's with the
variables of `ECO_CHECKS` in `scripts/eco2.mk`.

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only SIGNOFF PASS is
signed off. Synthesis, placement and routing, simulation and the equivalence check use the tools
named in `tools/README.rst`, with their versions; OpenROAD, OpenSTA, Verilator, KLayout, Magic and
Netgen do the rest. The sky130A PDK is read from `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.3, one module per file |
| `eco/` | the 1.4 patch, the metal fix and the start checksum |
| `model/` | reference model and Murphi models |
| `tb/` | self-checking testbench (locked from release 1.2) and the pending list |
| `constraints/` | `func.sdc`, `shift.sdc`, and `func_eco2.sdc` for the ECO's synchronizer |
| `flow/` | one script per layout stage, the spare stage and the ECO 2 stage among them, the views and the pictures |
| `tools/` | tool commands, synthesis script, hooks |
| `scripts/` | own checks, hand-off checks, feed-point generator and CI rules |
| `signoff/` | sign-off configuration, locked limits, generated feed points |
| `doc/` | specification, interface, integration notes, design review, checks |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | the inputs of the own checks' failing cases |
