# Ferrite-MVT

Ferrite-MVT (`ferrite_mvt`) is the digital back end of a 16-channel SiPM readout ASIC for PET: a
multi-threshold event digitizer in sky130 (sky130_fd_sc_hd) with an 80 MHz core. It takes threshold
crossings from the TDC bank on four hit ports, groups them into events, fits a bi-exponential
pulse to each channel's eight crossings in three Gauss-Newton fit lanes, combines the channels
into energy, crystal and time, and sends 12-byte event records to the serializer. It has about
38,000 cells, seven SRAM macros, four asynchronous clocks and two modes (functional and scan
shift).

![Routed layout](doc/layout.png)

The picture is the routed layout of release 1.1. `doc/layout_eco1.png` marks the cells that ECO 1
added to it.

**The block is signed off at release 1.2**, which adds a channel mask (`CHANNEL_MASK`) to the
signed-off 1.1 layout as an ECO. `make signoff SIGNOFF_ARGS=--record` on a clean checkout of commit
86a633e (run 025) rebuilt release 1.1 byte for byte, applied the ECO and gave SIGNOFF PASS on the
ECO's configuration (`signoff/ferrite_mvt_eco1.toml`) with 30 checks passed and every own check
passing. The release run of commit 6a2b2de, tagged `v1.2`, gave SIGNOFF PASS with 31 checks passed
and its record check within bars on all 20 figures. Commits after 86a633e add the sign-off record,
fix the equivalence script's reading of a synthesized netlist's port list, and change documents;
after the release, two refactors of the equivalence scripts and the ECO stage's code leave the
verdicts and the ECO's DEF as they were, and `make equiv-eco` names release 1.1 by its commit
instead of its tag, which a clone made without tags lacks.

## Targets

Each figure names the run that made it; `runs/README.rst` has every run. Run 025 is the sign-off
of release 1.2 and wrote its figures to `runs/signoff.csv` under `ferrite_mvt_eco1`; release 1.1
figures are from run 024.

| Target | Required | Measured (release 1.2) | Run |
|---|---|---|---|
| Power on the sustained workload | at most 72 mW (release 1.1 goal, 20% below 1.0) | 51.6 mW (1.1: 51.3 mW, 1.0: 90.7 mW) | run 025 |
| Outline | rectangle near 2:1, 48% starting utilization, unchanged since RTL freeze | core 3124.78 x 1561.28 um (2.00:1), die 3145.02 x 1583.04 um (4.979 mm2), unchanged by the ECO | run 025 |
| Cells | about 38,000 | 37,924 after synthesis of the patched RTL (1.1: 37,741) | run 025 |
| Layers | signals on met1 to met4, grid on met4 and met5 | no signal net above met4, no supply net above met5 | run 025 |
| Setup and hold, ss and ff with OCV, both modes | no negative slack | 48 of 48: setup 1.418 ns on the mask crossing's 5 ns bound, 2.241 ns on the worst register path (func, ss); hold 0.117 ns (ff) | run 025 |
| Recovery and removal, both corners and modes | no negative slack | pass on every reset tree | run 025 |
| Clock skew at ss | at most 0.6 ns a domain | core 0.354, acq 0.249, link 0.071, apb 0.156 ns | `make clock-report`, run 025 |
| Insertion delay at ss | core at most 3.5 ns, acq at most 3.0 ns | core 3.066 to 3.421 ns, acq 2.377 to 2.627 ns | `make clock-report`, run 025 |
| Bank gates as leaves, new registers on free leaves | one leaf cluster each; no new register on a gate | 2,398 gates, at most 12 sinks within 55.3 um; the 48 new registers on free leaves | `make clock-report`, run 025 |
| Ready after a clock restart or reset | within 8 own cycles | at most 7 | bench, run 025 |
| Core clock after a record arrives | within 4 core cycles | at most 4 | bench, run 025 |
| Throughput | 1.7 M fits/s, 46 core cycles a fit | 45.33 cycles a fit | bench `test=workload`, run 025 |
| Stop and restart test | 30 stops of each clock at random phases in 40,000 cycles, every event once or flagged | pass (the locked bench) | bench `test=stop_restart`, run 025 |
| Static IR drop | within 3% per rail, SRAMs at 4 mW | 0.154% (2.77 mV) at 51.6 mW | run 025 |
| SRAM input slew | within the views' 0.5 ns default | 0.315 ns worst at ss, 0.194 ns at tt, 0.140 ns at ff | `make sram-slew`, run 025 |
| DRC with density, LVS, routing, antenna | clean | clean, density included | run 025 |
| Channel mask | the locked bench unchanged, a new run, equivalence with 1.1 under the mask at zero | ten locked runs and `test=channel_mask` pass on the RTL and both netlists; the patched netlist proved equal to the 1.1 RTL with no transfer to 0x040 | run 025, `make equiv-eco` |
| ECO kept to its plan | frozen ports, pins, outline, placement and clock tree; goals of at most 325 cells added and 600 nets rerouted | frozen check passes; 236 cells added, 72 removed, 0 resized, 0 moved, 520 nets rerouted | run 025 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | run 025 and the release run |

Every figure on a path into or out of an SRAM rests on the SRAMs' typical view, read at every
corner with a 10% derate, and is an estimate (`doc/integration.rst`, "Estimates"), as are power
and drop, which count each SRAM at a flat 4 mW.

## Closed and open

Closed:

- Specification (`doc/`), review table with cases O, L, B, R, S, for release 1.1 the plan's cases
  P1 to P5 and the gating scheme's cases G1 to G5, and for release 1.2 the plan's cases E1 to E5
  and the mask text's cases M1 to M10, reference model, and Murphi models of the crossing
  protocol (`make model`, about 6 minutes, outside CI).
- Full RTL with three lanes and register-bank clock gating (release 1.1), and `CHANNEL_MASK` as
  ECO 1 (release 1.2). The committed RTL, bench and model are those of 1.1, locked; the change is
  the patch `eco/channel_mask.patch`, which `make` applies to a copy. The patched bench runs the
  ten locked runs unchanged and `test=channel_mask`; line coverage 99.3% and branch coverage
  98.2%; mutants caught 29 of 30 over all modules and 19 of 20 in control logic; gate simulation
  passes on the patched synthesis and the ECO's netlist from every start (run 025).
- The ECO is two layout stages on the finished 1.1 database, which `make` rebuilds byte for byte
  from the 1.1 scripts (the DEF equals the one that commit 8b2e383, tagged `v1.1`, builds). They
  build the cones of the 48 new and 21 changed registers into it, sweep 72 dead gates, route only
  the touched nets while every other net is held, and repair only new cells and nets. The
  sign-off's frozen check holds ports, pins, pin order, outline, placement and clock tree to 1.1,
  and its equivalence proves the final netlist equal to the patched synthesis.
- The patched synthesis proved equal to the 1.1 RTL with no transfer to 0x040 (`make
  equiv-eco`, with a failing case), and to the patched RTL (`make equiv-eco-synth`); the 1.1
  netlist equal to the 1.0 RTL with gates as load enables (`make equiv-release`, with a failing
  case).
- Own checks on the ECO's layout in run 025: skew, insertion, gate leaves and the new registers on
  free leaves, SRAM input slew, floorplan and scan targets, scan flush through all eight chains
  (207 flip-flops on the APB chain, 1,843 on the acquisition chain that took the synchronizers),
  four-state reset check, the bench with the RTL's assertions (all eleven runs), and the hand-off
  checks on the ECO's views; each is seen to fail on a broken input.
- The hand-off views of 1.2: the LEF has the same pins, shapes and obstructions as 1.1's; the
  timing views' changes against 1.1 are in `doc/integration.rst`, "Release 1.2".

Open:

- Two mutants survive, listed in `tb/pending` and `tb/README.rst` with their reasons: an SRAM
  gate's test enable stuck at 1, which changes only power and which `make assert-bench` catches,
  and a hold-cycle update of lane 2 that the core reset always follows. The same two survive on
  the patched RTL.
- The bench cannot tell a synchronizer one stage longer from the planned one, since zero-delay
  simulation delivers the mask within the allowed bound either way, nor synchronizers in the
  acquisition domain reset, which the 1.1 stop controller masks (`tb/README.rst`).
- Every SRAM arc is characterized up to 0.04 ns of input slew and every corner reads the typical
  view, so SRAM timing, power and drop are estimates.
- Core insertion keeps 0.08 ns below its 3.5 ns limit. The ECO moved its latest sink by 0.068 ns
  without rerouting a core clock net, which we put down to new wires beside the trunk and did not
  trace further (`doc/integration.rst`, "Release 1.2").
- The ECO adds 236 cells and reroutes 520 nets against the plan's estimate of about 130 and 200,
  which counted the logic alone; the goals allow two and a half and three times the plan's figures
  (`signoff/ferrite_mvt_eco1.toml` gives the reason).
- The bank gates and their copies take 5.5 mW of their own (run 022).

## Release 1.2

Version 1.2 is commit 6a2b2de, tagged `v1.2`. It is release 1.1's RTL, constraints and layout with
ECO 1 on top. `make signoff` on a clean checkout builds 1.1, applies the ECO and signs off the ECO's
configuration; `make signoff-1.1` signs off the 1.1 configuration on the 1.1 database. The ECO's
record is run 025, with a picture of the layout that marks every cell the ECO added
(`doc/layout_eco1.png`, from `make eco-picture`). The views of 1.2 are built under `build/eco/views/`.

## Release 1.1

Version 1.1 is commit 8b2e383, tagged `v1.1` (51.3 mW, run 024). `make views` builds its
hand-off views under `build/views/`:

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

## Rebuilding 1.1 and 1.0

Each release stays buildable from its commit, in a separate checkout with its own empty `build/`
link. The tags `v1.0`, `v1.1` and `v1.2` name the same commits, but a clone made without tags
has only the commits, so the make rules and the commands below name commits:

    git worktree add ../ferrite-1.1 8b2e383
    cd ../ferrite-1.1 && ln -s /var/cache/ferrite-1.1 build
    make signoff

`make build/flow/11_finish.odb` in a checkout of 8b2e383 (`v1.1`) rebuilt the 1.1 DEF byte for byte
on this machine, equal to the start of the ECO. Version 1.0 is commit 1e008a8, tagged `v1.0`
(90.7 mW, runs 018 and 019), and is rebuilt the same way; `make finish` there rebuilt the released
1.0 DEF byte for byte.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs, side by side, the sign-off's function checks (lock, design, bench, coverage, mutants) of
the 1.1 configuration and of the ECO's patched copy, and the flow through placement repair with
the early sign-off of the placed design, the floorplan and scan target check, the feed points
against the grid, the equivalence of the placed netlist with the RTL, of the synthesized netlist
with the 1.0 RTL, and of the patched synthesis with the patched RTL and with the 1.1 RTL, and the
bench with the RTL's assertions (each own check with its failing case). Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis to placement repair, each stage redone only when its inputs change |
| `make route`, `make finish`, `make views` | clock trees, routing, ECO, fill and GDS of 1.1; its hand-off views under `build/views/` |
| `make eco-mask` | ECO 1 on the finished 1.1 database, under `build/eco/` |
| `make signoff` | from a clean checkout: 1.1, the ECO, its views, the ECO's sign-off and the own checks on its layout |
| `make signoff-1.1` | the 1.1 configuration's sign-off and own checks on the 1.1 database |
| `make clock-report`, `make sram-slew`, `make scan-flush`, `make xcheck` | own checks of skew, insertion and leaves, SRAM input slew, scan chains, reset states |
| `make assert-bench` | the bench with the RTL's assertions on |
| `make equiv-release`, `make equiv-eco` | the 1.1 synthesis against the 1.0 RTL; the patched synthesis against the 1.1 RTL |
| `make handoff-checks`, `make view-differences` | the views against the block; the views' port timing against another release's |
| `make eco-picture` | the ECO's layout with the added cells marked |
| `make power-sources` | the sign-off's feed points, written again from the grid |
| `make model` | the Murphi models of the crossing protocol (needs the `rumur` package) |

The own checks read the 1.1 layout by default; `FINAL`, `VIEWS`, `HANDOFF_BUILD` and `RTL_FILES`
point them at the ECO's, as `make signoff` does.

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
| `tb/` | self-checking testbench (locked from release 1.1) and the pending list |
| `eco/` | the patch of ECO 1: RTL, model and bench |
| `constraints/` | `func.sdc`, `shift.sdc`, and the ECO's `func_eco1.sdc` |
| `flow/` | one script per layout stage, the ECO's stages, and the views |
| `tools/` | tool commands, synthesis script, hooks |
| `scripts/` | own checks, hand-off checks, feed-point generator and CI rules |
| `signoff/` | sign-off configuration, locked limits, generated feed points |
| `doc/` | specification, interface, integration notes, design review, checks |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | the inputs of the own checks' failing cases |
