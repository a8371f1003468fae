# Ferrite-MVT

Ferrite-MVT (`ferrite_mvt`) is the digital back end of a 16-channel SiPM readout ASIC for PET: a
multi-threshold event digitizer in sky130 (sky130_fd_sc_hd) with an 80 MHz core. It takes threshold
crossings from the TDC bank on four hit ports, groups them into events, fits a bi-exponential
pulse to each channel's eight crossings in three Gauss-Newton fit lanes, combines the channels
into energy, crystal and time, and sends 12-byte event records to the serializer. It has about
38,000 cells, seven SRAM macros, four asynchronous clocks and two modes (functional and scan
shift).

![Routed layout](doc/layout.png)

**The block is not signed off.** The last full sign-off run gave SIGNOFF FAIL; every miss is listed
in `signoff/pending` and under "Open" below.

## Targets

Each figure names the run that made it and its commit; `runs/README.rst` has every run. Runs 010
to 012 are sign-off runs (`signoff run`); run 010 was the last full one, on the flow before the
load margins of its record, and runs 011 and 012 were partial.

| Target | Required | Measured | Run |
|---|---|---|---|
| Outline | rectangle near 2:1, 48% starting utilization | core 3125.2 x 1564.0 um (2.00:1), 48.0% after taps; 51.1% at sign-off | run 004; run 010 |
| Cells | about 38,000 | 38,004 after synthesis, with three lanes | run 010 |
| Layers | signals on met1 to met4, grid on met4 and met5 | no signal net above met4, no supply net above met5 | run 010 |
| Setup and hold, ss and ff with 5% OCV, both modes | no negative slack | all 48 slack items pass: setup 1.135 ns, hold 0.034 ns | run 012, commit 7fd322d |
| Recovery and removal, both corners and modes | no negative slack | pass on every reset tree | run 012, commit 7fd322d |
| Clock skew at ss | at most 0.6 ns a domain | core 0.250, acq 0.087, link 0.012, apb 0.049 ns | `make clock-report`, commit 7fd322d |
| Insertion delay at ss | core at most 3.5 ns, acq at most 3.0 ns | core 2.54 to 2.79 ns, acq 1.71 to 1.80 ns | `make clock-report`, commit 7fd322d |
| Ready after a clock restart or reset | within 8 own cycles | at most 7 | bench, commit a961314 |
| Core clock after a record arrives | within 4 core cycles | at most 4 | bench, commit a961314 |
| Throughput | 1.7 M fits/s, 46 core cycles a fit | 45.33 cycles a fit | bench `test=workload`, commit a961314 |
| Stop and restart test | every event once or flagged | pass: 145 events, 137 whole, 8 flagged | bench `test=stop_restart`, commit a961314 |
| Static IR drop | within 3% per rail, SRAMs at 4 mW | 0.27% (4.9 mV) at 91.0 mW | partial sign-off (power, ir), flow of commit 56f48b2 |
| DRC, LVS, routing, antenna | clean | clean | run 010 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL | run 010 |

## Closed and open

Closed:

- Specification (`doc/`), review table, reference model, and Murphi models of the crossing
  protocol (`make model`, about 6 minutes, outside CI).
- Full RTL with three lanes; RTL freeze is declared at commit 7fd322d. The bench's ten runs pass;
  line coverage 99.3% and branch coverage 98.4%; mutants caught 26 of 30 over all modules and 17
  of 20 in control logic (bench runs on commit a961314).
- Constraints for `func` and `shift`, and the flow from synthesis to GDS and views. At sign-off
  (run 010) crossings, structure, equivalence, placement, routing, antenna, DRC and LVS pass.
- Own checks: floorplan and scan targets, scan flush through all eight chains, four-state reset
  check, skew and insertion; each is seen to fail on a broken input.

Open (each in `signoff/pending` where the sign-off judges it):

- Electrical: the SRAM pins listed under `[[timing.macro_pin]]` need a design-wide slew limit in
  both modes; the cells' 1.5 ns limit, tried in run 011, also binds the 1 pF link ports
  (1.519 ns at ss), so their drivers must be sized for it first.
- Gate-level simulation has not completed a run on the current netlists.
- A stop request raised in the same cycle as an event's first hits gave cut records that differ
  from the model in a bench experiment (5 of 5 seeds); the experiment is not in the bench, and the
  case needs settling in the specification or the RTL.
- Seven mutants survive (listed in `tb/README.rst`); metal density was not checked by DRC.
- `status[1]` and `status[2]` are clocked by the gated core clock, so they do not follow a reset
  of the acquisition or link domain while the core is idle.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off's function checks (lock, design, bench, coverage, mutants), the flow through placement
repair, the early sign-off of the placed design, the floorplan and scan target check (and its
failing case), and the equivalence of the placed netlist with the RTL. Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis to placement repair, each stage redone only when its inputs change |
| `make route`, `make finish`, `make views` | clock trees, routing, ECO, fill and GDS; hand-off views under `build/views/` |
| `make signoff` | the whole flow from a clean checkout, the sign-off and the own checks |
| `make clock-report`, `make scan-flush`, `make xcheck` | own checks of skew and insertion, scan chains, reset states |
| `make model` | the Murphi models of the crossing protocol (needs the `rumur` package) |

`build/` should be a link to a folder outside the checkout (for example under `/var/cache`).

## Tools

The project needs the machine's `signoff` command, which is its sign-off; only SIGNOFF PASS is
signed off. Synthesis, placement and routing, simulation and the equivalence check use the tools
named in `tools/README.rst`, with their versions; OpenROAD, Verilator, KLayout, Magic and Netgen do
the rest. The sky130A PDK is read from `$PDK_ROOT`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `model/` | reference model and Murphi models |
| `tb/` | self-checking testbench |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | one script per layout stage |
| `tools/` | tool commands, synthesis script, hooks |
| `scripts/` | own checks and CI rules |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration notes, design review, checks |
| `runs/` | table of runs and a record of each run that decided something |
