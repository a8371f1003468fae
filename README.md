# Ferrite-MVT

Ferrite-MVT (`ferrite_mvt`) is the digital back end of a 16-channel SiPM readout ASIC for PET: a
multi-threshold event digitizer in sky130 (sky130_fd_sc_hd) with an 80 MHz core. It takes threshold
crossings from the TDC bank on four hit ports, groups them into events, fits a bi-exponential
pulse to each channel's eight crossings in three Gauss-Newton fit lanes, combines the channels
into energy, crystal and time, and sends 12-byte event records to the serializer. It has about
38,000 cells, seven SRAM macros, four asynchronous clocks and two modes (functional and scan
shift).

![Routed layout](doc/layout.png)

**The block is signed off.** The sign-off run of commit adc94c7 (run 019) and the release run of
commit 1e008a8 both gave SIGNOFF PASS with nothing pending, every own check passes,
and the stop/restart test of the requirements passes.

## Targets

Each figure names the run that made it; `runs/README.rst` has every run. Runs 018 and 019 are
`make signoff SIGNOFF_ARGS=--record` on clean checkouts of commits 676b947 and adc94c7, which
differ only in how the timing views are written. Both wrote the same figures to `runs/signoff.csv`,
so the sign-off figures below hold for both.

| Target | Required | Measured | Run |
|---|---|---|---|
| Outline | rectangle near 2:1, 48% starting utilization | core 3124.78 x 1561.28 um (2.00:1) at 48.0% after taps, die 3145.02 x 1583.04 um (4.979 mm2, goal at most 4.99 mm2) | run 018 |
| Cells | about 38,000 | 37,870 after synthesis, with three lanes | run 018 |
| Layers | signals on met1 to met4, grid on met4 and met5 | no signal net above met4, no supply net above met5 | run 018 |
| Setup and hold, ss and ff with OCV, both modes | no negative slack | 48 of 48: setup 2.359 ns (func, ss), hold 0.141 ns (ff) | run 018 |
| Recovery and removal, both corners and modes | no negative slack | pass on every reset tree | run 018 |
| Clock skew at ss | at most 0.6 ns a domain | core 0.239, acq 0.076, link 0.007, apb 0.023 ns | `make clock-report`, run 018 |
| Insertion delay at ss | core at most 3.5 ns, acq at most 3.0 ns | core 2.958 to 3.197 ns, acq 2.112 to 2.188 ns | `make clock-report`, run 018 |
| Ready after a clock restart or reset | within 8 own cycles | at most 7 | bench, run 018 |
| Core clock after a record arrives | within 4 core cycles | at most 4 | bench, run 018 |
| Throughput | 1.7 M fits/s, 46 core cycles a fit | 45.33 cycles a fit | bench `test=workload`, run 018 |
| Stop and restart test | 30 stops of each clock at random phases in 40,000 cycles, every event once or flagged | pass: 141 events, 125 whole, 14 cut, 2 in overflow markers; acq_clk stops at any phase of an event | bench `test=stop_restart`, run 018 |
| Static IR drop | within 3% per rail, SRAMs at 4 mW | VDD 0.25% (4.53 mV), VSS 0.26% (4.64 mV) at 90.7 mW | run 018 |
| SRAM input slew | within the views' 0.5 ns default | 0.311 ns worst at ss (`u_comb.u_cmap0` din0[20]), 0.190 ns at tt, 0.135 ns at ff | `make sram-slew`, run 018 |
| DRC with density, LVS, routing, antenna | clean | clean, density included | runs 018 and 019 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | runs 018 and 019 |

Every figure on a path into or out of an SRAM rests on the SRAMs' typical view, read at every
corner with a 10% derate, and is an estimate (`doc/integration.rst`, "Estimates").

## Closed and open

Closed:

- Specification (`doc/`), review table with cases O, L, B, R and S, reference model, and Murphi
  models of the crossing protocol (`make model`, about 6 minutes, outside CI).
- Full RTL with three lanes. The bench's ten runs pass, with stop requests at any phase of an
  event, withdrawn stop requests, `status[1]` and `status[2]` followed with the core gate closed,
  and `DOMAIN_RESET` ignored in test mode; line coverage 99.3% and branch coverage 98.4%; mutants
  caught 29 of 30 over all modules and 18 of 20 in control logic; gate simulation passes on the
  synthesized and final netlists from every start (runs 018 and 019).
- Constraints for `func` and `shift`, the flow from synthesis to GDS and the hand-off views. Every
  sign-off check passes in runs 018 and 019, among them slack in both modes at three corners, electrical
  with the 1 pF link ports, crossings, equivalence, DRC with density, LVS, power and drop.
- SRAM inputs within the views' 0.5 ns default at every corner, from a pin limit in the run-time
  SRAM views (run 018).
- Own checks in run 019: skew and insertion of every clock, SRAM input slew, floorplan and scan
  targets, scan flush through all eight chains, four-state reset check, the timing models within
  21 ps of the block at every port, mode and corner, and the views' pins and grid against the
  block; each is seen to fail on a broken input.
- The sign-off's feed points are generated from the grid (`make power-sources`), and CI checks
  that they match it.

Open:

- Three mutants survive (listed in `tb/README.rst` with their reasons). One is equivalent at the
  ports, and two change only registers that a core hold freezes, while a hold is always followed
  by the core reset.
- Every SRAM arc is characterized up to 0.04 ns of input slew and every corner reads the typical
  view, so SRAM timing, power and drop are estimates.

## Release 1.0

Version 1.0 is commit 1e008a8, tagged `v1.0`: the RTL, constraints, flow and views of commit
adc94c7, with the figures of its sign-off run in `runs/signoff.csv`. `make signoff
SIGNOFF_ARGS=--record` on a clean checkout of commit adc94c7 gave SIGNOFF PASS with every own check
passing (run 019), and `signoff run signoff/ferrite_mvt.toml --release` on commit 1e008a8, on the
same build, gave SIGNOFF PASS with 30 checks passed; its record check found all 20 figures within
their bars. Later commits change documents, and one comment and the place of two settings in
the flow, after which the layout and views rebuild byte for byte the same.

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

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs, side by side, the sign-off's function checks (lock, design, bench, coverage, mutants) and
the flow through placement repair with the early sign-off of the placed design, the floorplan and
scan target check, the feed points against the grid (each of these with its failing case) and the
equivalence of the placed netlist with the RTL. Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis to placement repair, each stage redone only when its inputs change |
| `make route`, `make finish`, `make views` | clock trees, routing, ECO, fill and GDS; hand-off views under `build/views/` |
| `make signoff` | the whole flow from a clean checkout, the sign-off and the own checks |
| `make clock-report`, `make sram-slew`, `make scan-flush`, `make xcheck` | own checks of skew and insertion, SRAM input slew, scan chains, reset states |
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
