# Ferrite-MVT

Ferrite-MVT (`ferrite_mvt`) is the digital back end of a 16-channel SiPM readout ASIC for PET: a
multi-threshold event digitizer in sky130 (sky130_fd_sc_hd) with an 80 MHz core. It takes threshold
crossings from the TDC bank on four hit ports, groups them into events, fits a bi-exponential
pulse to each channel's eight crossings in three Gauss-Newton fit lanes, combines the channels
into energy, crystal and time, and sends 12-byte event records to the serializer. It has about
38,000 cells, seven SRAM macros, four asynchronous clocks and two modes (functional and scan
shift).

![Routed layout](doc/layout.png)

**The block is signed off at release 1.1.** The sign-off run of commit cd275ff (run 024, a clean
checkout) gave SIGNOFF PASS with 29 checks passed and every own check passing, at 51.3 mW on the
sustained workload against 90.7 mW in release 1.0. The release run of commit 8b2e383, tagged
`v1.1`, gave SIGNOFF PASS with 30 checks passed and its record check within bars on all 20 figures.
Commits after cd275ff change documents, the pending list, the folder of one failing case, and
(after the release) the tree stage's and equivalence scripts' code, not what they do: the rebuilt
clock-tree to finish DEFs are byte-identical to run 024's, and `make equiv`, `make equiv-release`
and its failing case give the same verdicts.

## Targets

Each figure names the run that made it; `runs/README.rst` has every run. Run 024 is `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of commit cd275ff, and wrote its figures to
`runs/signoff.csv`. Release 1.0 figures are from runs 018 and 019.

| Target | Required | Measured (release 1.1) | Run |
|---|---|---|---|
| Power on the sustained workload | at most 72 mW from release 1.1 (20% below 1.0) | 51.3 mW (release 1.0: 90.7 mW) | run 024 (1.0: run 019) |
| Outline | rectangle near 2:1, 48% starting utilization, unchanged since RTL freeze | core 3124.78 x 1561.28 um (2.00:1), die 3145.02 x 1583.04 um (4.979 mm2, goal at most 4.99 mm2); 48.1% after placement | run 024 |
| Cells | about 38,000 | 37,741 after synthesis, with three lanes | run 024 |
| Layers | signals on met1 to met4, grid on met4 and met5 | no signal net above met4, no supply net above met5 | run 024 |
| Setup and hold, ss and ff with OCV, both modes | no negative slack | 48 of 48: setup 2.259 ns (func, ss), hold 0.118 ns (ff) | run 024 |
| Clock gating setup and hold, both modes, ss and ff | no negative slack | setup 2.605 ns (func, ss), hold 0.403 ns (ff), over 2,409 gates | run 024 |
| Recovery and removal, both corners and modes | no negative slack | pass on every reset tree | run 024 |
| Clock skew at ss | at most 0.6 ns a domain | core 0.305, acq 0.227, link 0.071, apb 0.145 ns | `make clock-report`, run 024 |
| Insertion delay at ss | core at most 3.5 ns, acq at most 3.0 ns | core 3.048 to 3.353 ns, acq 2.372 to 2.599 ns | `make clock-report`, run 024 |
| Bank gates as leaves | at most one leaf cluster each | 2,398 gates, at most 12 sinks within 55.3 um; gated and free means within 0.064 ns | `make clock-report`, run 024 |
| Ready after a clock restart or reset | within 8 own cycles | at most 7 | bench, run 024 |
| Core clock after a record arrives | within 4 core cycles | at most 4 | bench, run 024 |
| Throughput | 1.7 M fits/s, 46 core cycles a fit | 45.33 cycles a fit | bench `test=workload`, run 024 |
| Stop and restart test | 30 stops of each clock at random phases in 40,000 cycles, every event once or flagged | pass (the locked bench of 1.0) | bench `test=stop_restart`, run 024 |
| Static IR drop | within 3% per rail, SRAMs at 4 mW | VDD 0.147% (2.65 mV), VSS 0.152% (2.74 mV) at 51.3 mW | run 024 |
| SRAM input slew | within the views' 0.5 ns default | 0.315 ns worst at ss, 0.194 ns at tt, 0.140 ns at ff | `make sram-slew`, run 024 |
| DRC with density, LVS, routing, antenna | clean | clean, density included | run 024 |
| Function unchanged from 1.0 | the locked bench, gate simulation, equivalence | bench and gatesim pass; netlist proved equal to the 1.0 RTL with gates as load enables | run 024, `make equiv-release` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | run 024 and the release run |

Every figure on a path into or out of an SRAM rests on the SRAMs' typical view, read at every
corner with a 10% derate, and is an estimate (`doc/integration.rst`, "Estimates"), as are power
and drop, which count each SRAM at a flat 4 mW.

## Closed and open

Closed:

- Specification (`doc/`), review table with cases O, L, B, R, S, and for release 1.1 the plan's
  cases P1 to P5 and the gating scheme's cases G1 to G5, reference model, and Murphi models of the
  crossing protocol (`make model`, about 6 minutes, outside CI).
- Full RTL with three lanes, and from release 1.1 register-bank clock gating: 262 banks on their
  own gates with `scan_en` as test enable, and each SRAM clocked only on the edges at which it is
  selected. The locked bench's ten runs pass; line coverage 99.3% and branch coverage 98.2%;
  mutants caught 29 of 30 over all modules and 19 of 20 in control logic; gate simulation passes
  on the synthesized and final netlists from every start (run 024).
- The 1.1 netlist proved equal to the 1.0 RTL register by register, each gate read as its bank's
  load enable (`make equiv-release`, with a failing case); the SRAM clocks, which differ by
  design, are covered by the RTL's assertions (`make assert-bench`, with a failing case).
- Constraints for `func` and `shift`, the flow from synthesis to GDS and the hand-off views. Every
  sign-off check passes in run 024. The flow's repairs aim at what the sign-off reads, which took
  1.0's cell area from 631,095 to 600,101 um2 at the same function (run 021).
- Power per cell group and per bank before and after gating (runs 020, 022 and 024).
- Own checks in run 024: skew, insertion, gate leaves and gated against free balance of every
  clock, SRAM input slew, floorplan and scan targets, scan flush through all eight chains,
  four-state reset check, the bench with the RTL's assertions, the timing models within 21 ps of
  the block at every port, mode and corner, and the views' pins and grid against the block; each
  is seen to fail on a broken input.
- The sign-off's feed points are generated from the grid (`make power-sources`), and CI checks
  that they match it.

Open:

- Two mutants survive, listed in `tb/pending` and `tb/README.rst` with their reasons: an SRAM
  gate's test enable stuck at 1, which changes only power and which `make assert-bench` catches,
  and a hold-cycle update of lane 2 that the core reset always follows.
- Every SRAM arc is characterized up to 0.04 ns of input slew and every corner reads the typical
  view, so SRAM timing, power and drop are estimates.
- Core insertion keeps 0.15 ns below its 3.5 ns limit, where the gates took the place of leaf
  buffers as planned; a later netlist change can move it by about 0.1 ns (run 023).
- The bank gates and their copies take 5.5 mW of their own, 2.8 registers a gate on the
  acquisition clock, since placement spreads a bank's registers (run 022).

## Release 1.1

Version 1.1 is commit 8b2e383, tagged `v1.1`: the RTL, constraints and flow of commit cd275ff with
the figures of its sign-off run (run 024) in `runs/signoff.csv`. `signoff run
signoff/ferrite_mvt.toml --release` on it, on the build of run 024, gave SIGNOFF PASS with 30 checks
passed, record 20 of 20. CI (`.ci/run` on a clean clone of it, with an empty HOME) passed in 11
minutes. The power goal of 72 mW is met at 51.3 mW, with the outline, the function and every 1.0
target kept.

`make views` builds the hand-off views under `build/views/`:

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

## Release 1.0

Version 1.0 is commit 1e008a8, tagged `v1.0` (90.7 mW, runs 018 and 019). It stays buildable from
its tag. In a separate checkout, with its own empty `build/` link:

    git worktree add ../ferrite-1.0 v1.0
    cd ../ferrite-1.0 && ln -s /var/cache/ferrite-1.0 build
    make signoff

`make finish` there on this machine rebuilt the released 1.0 layout byte for byte (the DEF of the
1.0 release run).

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs, side by side, the sign-off's function checks (lock, design, bench, coverage, mutants) and
the flow through placement repair with the early sign-off of the placed design, the floorplan and
scan target check, the feed points against the grid, the equivalence of the synthesized netlist
with the 1.0 RTL and the bench with the RTL's assertions (each of these with its failing case),
and the equivalence of the placed netlist with the RTL. Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis to placement repair, each stage redone only when its inputs change |
| `make route`, `make finish`, `make views` | clock trees, routing, ECO, fill and GDS; hand-off views under `build/views/` |
| `make signoff` | the whole flow from a clean checkout, the sign-off and the own checks |
| `make clock-report`, `make sram-slew`, `make scan-flush`, `make xcheck` | own checks of skew, insertion and gate leaves, SRAM input slew, scan chains, reset states |
| `make assert-bench` | the locked bench with the RTL's assertions on |
| `make equiv-release` | the synthesized netlist against the RTL of release 1.0, gates read as load enables |
| `make handoff-checks` | the views against the block |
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
| `tb/` | self-checking testbench (locked from release 1.1) and the pending list |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one script per layout stage, and the views |
| `tools/` | tool commands, synthesis script, hooks |
| `scripts/` | own checks, hand-off checks, feed-point generator and CI rules |
| `signoff/` | sign-off configuration, locked limits, generated feed points |
| `doc/` | specification, interface, integration notes, design review, checks |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/` | the inputs of the own checks' failing cases |
