# Freeport-BCID

`bcid` is the bunch-crossing identification and sample-phase optimizer of a
calorimeter trigger filter chip. Four lanes each take a time-multiplexed
stream of 24 channels of 10-bit tower samples, subtract the channel's
pedestal, run a five-tap matched filter, tag peaks and report channel, tag,
energy and phase index for every valid sample. Each tagged pulse is binned by
sub-crossing phase into a per-channel histogram, and a shared selection unit
periodically moves each channel to its fullest bin, which selects the filter
coefficients that the channel uses. The block is hardened as one flat ASAP7
macro at 1.0625 GHz (941 ps at SS, 0.63 V, 100 C) with eight SRAM macros.

![Routed layout, cells coloured by unit](runs/layout.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the review
of the plan in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

**r11** (`runs/r11_release.rst`) is the released and signed-off layout,
release 1.0; release 1.1 is being built (see Releases 1.1 and 1.2). Its
stages were built by `make eco final NUM_THREADS=12` at commit 4cb1a5f on
r09's routed database (synthesis to detailed route at commit 0ca5770; `rtl/`
at the freeze, f69da56): the ECO splits the two nets near the slew limit,
repairs hold to +8 ps at FF and routes every signal wire again. A record
run of sign-off in a clean clone of 1b53ade ended with **SIGNOFF PASS**
(29 checks passed, none open) and wrote `runs/signoff.csv`; the release run
(`signoff run --release`) on a clean clone of 5d345b2 is given under
Release 1.0. **r08** (`runs/r08_clean_signoff.rst`) is the earlier
signed-off layout, kept for comparison; r10 (`runs/r10_release.rst`) failed
sign-off on the slew of one net at FF, which r11 fixes.

| Target | Specification | r11 (release 1.0, SIGNOFF PASS) | r08 (SIGNOFF PASS) | Met |
|---|---|---|---|---|
| Clock at SS, setup | 941 ps, 28 ps uncertainty, 5% OCV | +17.3 ps (TT +217.4, FF +316.1) | +12.2 ps (TT +218.0, FF +316.4) | yes |
| Hold at SS, TT and FF, `func` mode | 8 ps uncertainty | +15.1 / +11.3 / +7.8 ps | +17.2 / +12.0 / +1.7 ps | yes |
| Hold at SS, TT and FF, `shift` mode | 8 ps uncertainty | +15.1 / +11.3 / +7.8 ps | +17.2 / +12.0 / +7.0 ps | yes |
| Hold margin kept for integration | at least +6 ps at FF in both modes | +7.8 ps in both modes | +1.7 ps (`func`) | yes (r11) |
| `in_*` budget, worst setup at SS / hold at FF | 380 ps from the mean clock arrival | +275.4 / +9.5 ps | +276.1 / +8.5 ps (r08 layout, r09) | yes |
| `out_*` budget | 420 ps | +310.0 / +40.7 ps | +307.7 / +41.2 ps | yes |
| `reg_*` budget | 5 ns on `ctl_clk` | inputs +4818.5 / +11.3 ps, outputs +4753.9 / +51.9 ps | inputs +4818.2 / +11.6 ps, outputs +4753.8 / +52.0 ps | yes |
| Slew, capacitance | Liberty and SDC limits | no pin over; worst slew 290.3 ps at SS, 248.6 ps at FF | no pin over | yes |
| Buffer at every port | sign-off rule | every port | every port | yes |
| Utilization | 56% | 55.93% | 55.92% | yes |
| SLVT share | at most 32% of cells | 15.26% | 15.27% | yes |
| Static IR drop per rail | at most 3%, fed at the M9 strap ends | 1.62% (11.3 mV at 85.8 mW) | 1.62% (11.3 mV at 85.8 mW) | yes |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | signals on M2 to M7 | yes |
| DRC, LVS, routing | no marker | 0, pass, 0 router markers | 0, pass, 0 router markers | yes |
| Die area and outline | at most 27,337.5 um2, 3:2, wider than tall | 27,337.5 um2, 202.500 x 135.000 um | same | yes |
| Clock trees | insertion at most half the period, spread at most 15% | clk 305.1 to 365.8 ps at SS, spread 60.7 ps | clk 304.6 to 366.0 ps at SS, spread 61.4 ps | yes |
| Read ports closed | every group at SS, 5% OCV, extracted | every group, worst lane 2 coefficient read +38.4 ps ([doc/read_ports.rst](doc/read_ports.rst)) | every group, worst lane 2 coefficient read +34.9 ps | yes |
| Lane throughput | 1000 per mille | 1000 | 1000 | yes |
| Result latency | at most 9 cycles | 8 | 8 | yes |
| Size | about 50,000 placed cells (estimate) | 69,421 synthesized, 73,701 placed with taps | 69,421 synthesized, 73,693 placed | estimate low |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, 100% lines and branches, 100% and 95% | same | yes |
| Gate simulation, equivalence, RTL match, crossings | pass | pass | pass | yes |
| Committed views equal the rebuilt ones | sign-off's rebuilt check | pass, LEF and three models | (not committed then) | yes |
| Scan shift through nine chains | every chain | pass (`scripts/scan_shift.sh`) | pass | yes |
| Four-state reset simulation | no unknown control output | pass (`scripts/run_xprop.sh`) | pass | yes |
| Timing models against flat timing | within 8 ps, LEF pins as laid out | pass at SS, TT and FF, 273 pins; both faulty models fail | pass at SS, TT and FF, 273 pins (r08 layout, r09) | yes |
| Surviving mutant | killed or proved equivalent | proved equivalent (`make mutant-proof`) | same | yes |

The r11 figures are from the record run and `make final-checks` in the
clean clone of 1b53ade (runs/r11_release.rst). The design is flat, so the
sign-off run's timing is already flat timing.

The one control mutant that the bench leaves alive inverts the load enable of
`minimum_target_q` in `bcid_core_regs`. The target is read only two cycles
after the access starts, and the register port starts no access in between,
so no input can make it visible. `make mutant-proof` proves this with SBY.

## Release 1.0

Release 1.0 is the r11 layout. Its sign-off run with `--release`
(`signoff run signoff/bcid.toml --out build/signoff/bcid -j 11 --release`),
in a clean clone of commit 5d345b2 beside the locked limits, ended with
**SIGNOFF PASS** (30 checks passed; frozen, antenna, levels and faults not
applicable), and its record check found all 18 figures within tolerance of
`runs/signoff.csv`. The tag `v1.0` marks the commit that adds this section;
it changes only the README, doc/, runs/ and the layout picture against
5d345b2.

What chip integration receives:

- committed: the abstract `views/bcid.lef` and the timing models
  `views/bcid_SS.lib`, `bcid_TT.lib`, `bcid_FF.lib`, which sign-off holds
  to the ones that `make views` writes again;
- built by `make views` into `build/bcid/views` and not committed: the GDS,
  the netlist `bcid.v`, the SPEF per corner and the SDC;
- the guide to using them: [doc/integration.rst](doc/integration.rst), with
  the read-port table in [doc/read_ports.rst](doc/read_ports.rst).

To rebuild: `make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--release` from a
clean checkout. The released stages ran at 12 threads (detailed route and
the ECO's reroute each take about two and a half hours); the router's result
repeats at a fixed thread count, so use 12 to get the released layout. A
rebuild from an empty build folder has not been run for r11; for r08 a
second clean checkout repeated the sign-off in one pass.

## Releases 1.1 and 1.2

Release 1.1 adds spare cells to the layout, so that a late functional change
can be made on the metal layers alone, and release 1.2 is the first such
change: a sample whose link word fails odd parity is replaced by its
channel's pedestal (doc/specification.rst, section Parity errors). The
limits are release 1.0's, and the die stays 202.5 x 135.0 um.

| Item | State |
|---|---|
| Spare clusters after global placement, by cell density and at each lane's link-word registers | in the flow (`flow/spares.tcl`); r13: 107 clusters, 1,070 cells, 1.29% of the cell area; `make check` counts them by kind and region and fails on a copy without a cluster |
| Layout stages at one thread count | `LAYOUT_THREADS := 12` in the Makefile |
| Digest of base and metal layers | `runs/release_1.0.digest`, `make digest-check`, failing on a moved cell and a moved wire (`tests/cases/digest_faults.py`); release 1.1's digest waits for its final layout |
| ECO route that holds every other wire | `flow/eco.tcl` routes only the changed nets and falls back to the full reroute; on r11's repair 10.1 minutes against 161.5 (`runs/r11_held_route.rst`) |
| Trial mapping of the parity patch on 1.1's placement | every lane meets setup at SS and hold at FF at global route, lane 2 with +20.6 ps (`runs/r12_trial_mapping.rst`) |
| Parity change as a patch | `eco/parity_rtl.patch`, `eco/parity_bench.patch`, applied to a copy by `make eco-copy`; the ECO bench passes (`make eco-bench`) |
| Release 1.1 | not released. r13, a clean clone of ad2e25d with an empty build folder, routed clean (0 markers, 266 minutes) and its ECO repaired hold with 11 buffers (+12.5 ps setup, +8.1 ps hold on the flow's extraction) and handed 22 changed nets to the held-wire route, whose check after each round still found markers against other signal nets (7, 6 and 8 in three rounds) when the session ended in its fourth and last round, after which the ECO falls back to the full reroute; the final stage, views, sign-off, record and release runs have not run (`runs/r13_release_1_1.rst`) |
| Metal-only ECO of release 1.2 (`make eco-layout`) and its sign-off configuration | written: start check against the release digest (`make eco-faults` stops it on a moved cell and a moved wire, run on a stand-in start), spare mapping, held-wire route in batches, final stage and views into `build/eco`; `signoff/bcid_eco.toml` has `[frozen]` on 1.1's final database and goals of zero added, removed, resized and moved cells. Not yet run on a routed database, and the full-reroute fallback with spare-buffer slew repair (review case E5) is not written. Release 1.2 waits for release 1.1 |

## RTL freeze

The RTL is frozen at commit f69da56; `rtl/` has not changed since, and r08
and r11 were built from it. The outline is a 202.500 x 135.000 um die (3:2)
with a 198.180 x 130.680 um core, which puts the routed block at 55.93%
(r11). The floorplan derives it from the synthesized cell area with a 20%
growth allowance, and the measured utilization confirms that allowance. A
later RTL change needs a reason from a report, a review or a failing test,
named in its commit message.

## Open items

- Hold at FF is +7.8 ps in both modes (r11), above the +6 ps that the block
  keeps for integration. The cause of r08's shortfall (+1.7 ps, r09): the
  global-route estimate at FF overstates the load of short nets, so a
  two-cell path into the SRAM's 50 ps hold requirement read 15 ps better at
  global route than after routing. The ECO therefore repairs hold on the
  routed database to +8 ps; the reroute took 0.4 ps of that in r11.
- The ECO now routes only the changed nets, with every other net held as
  special wiring, and splices them back (`runs/r11_held_route.rst`: r11's
  repair in 10.1 minutes, the other 74,332 nets' wiring unchanged). It falls
  back to routing every signal wire again from the kept guides (161 minutes
  in r11). The incremental reroute in which the router could move other
  wires had stopped three times with DRT-1231 on untouched scan pins (r08,
  r09, r10). Sign-off has not yet been run on a layout whose ECO used the
  held route. On r13 the check after each round still found markers between
  the rerouted nets and other signal nets (7, 6 and 8 after the first three
  rounds), so it is not converging, for a cause not yet found (`runs/r13_release_1_1.rst`).
- The ECO judges slew on the old wires before its reroute. It splits nets
  of eight or more loads with a pin above 90% of the limit; smaller nets
  are left, so a later ECO could still see a net cross the limit after the
  reroute (in r11 none did: no pin above 288 ps at FF).
- What limits setup is recorded, not changed (runs/r09_hold_eco.rst). The
  worst endpoint (+17.3 ps at SS in r11) is a phase clock-gate enable in
  lane 2's configuration. The gate's clock pin is reached 138 ps before the
  launching flop's (r09, global route), as the tree must, so the cause is
  the six-cell decode of the configuration address ahead of the enable,
  which only an RTL change (a registered enable) would remove. Lane 2's
  coefficient read (+38.4 ps in r11) is limited, on the path read in r09,
  by its index register being clocked 52 ps after the capturing flop, a
  select buffered to about 60 mux inputs, and the crossing from the
  register file to lane 2. Each fix needs a new placement and route; with
  every endpoint met, none was made.
- Hold at the block's pins reads up to 19.9 ps optimistic from the timing
  models with derates (r11 layout, inputs at SS; see doc/integration.rst).
- The size estimate of 50,000 placed cells was low by about 40% at four lanes
  (doc/design_review.rst, L1).
- The mutant proof starts from zeros, at four lanes; power-up without a reset
  is reasoned, not proved.
- Every figure that rests on the SRAMs' typical-only views (paths into and
  out of the SRAMs, their power and IR share) is an estimate.

## What you need

These tools must be on the path: `signoff` (the sign-off command, which is the
project's sign-off: only SIGNOFF PASS is signed off), `yosys` (with
`read_slang`), `sby`, `openroad`, `verilator`, `iverilog`, `klayout`, `make` and
`python3` with `pytest`. `FLOW_HOME` must point at OpenROAD-flow-scripts,
whose ASAP7 platform supplies the cell and macro views. No kit file is copied
into this repository.

## Use

The test command is `make ci`. It runs the reference model's tests, the
four-state reset simulation, the bench with coverage and mutants, the proof of
the surviving mutant and its failing copy, the flow through placement (which
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an open supply pin), the floorplan and scan check with its
failing case, and `signoff run --early` on the placed database.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan swap and placement in `build/bcid` |
| `make route` | clock tree, global route and detailed route |
| `make final` | fill, final database, netlist, parasitics and GDS |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | every check of `signoff run signoff/bcid.toml`, then the project's own checks of the final layout: four-state reset simulation, scan shift, floorplan, utilization, SLVT and pins, clock report, clock tree limits, the views check and the routed timing report. The four-state simulation, the clock tree check and the views check run their failing cases there too; the floorplan check has its own in `make check`, and the scan shift in `scripts/scan_shift.sh --broken`. `SIGNOFF_FLAGS` passes `--release` or `--record` to the command |
| `make timing` | SS timing and the read-port report of the latest database |
| `make timing-routed` | the same on the final database with its extracted parasitics, and the worst setup and hold slack of each port interface; `scripts/read_ports_table.py` turns its read-port section into the table of doc/read_ports.rst |
| `make views-check` | the timing models against flat timing of the final netlist and SPEF in a register ring, and the abstract's pins against the layout, then the same check on two faulty models, where it must fail |
| `make bench`, `make function` | the bench alone, or with coverage and mutants |
| `make mutant-proof` | the formal proof that the one mutant the bench leaves alive changes no output, and the same proof failing on a copy with a stuck enable |

Each stage saves a database and is redone only when the content of its inputs
changes. `LANES` (default 4) and `NUM_THREADS` (default 4) can be set on the
command line.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/models/` behavioural SRAM models |
| `tb/`, `tests/` | top-level bench, generated cases, model tests, four-state and scan simulations, mutant proof |
| `model/` | bit-exact Python reference model and case generator |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits, power sources and, while any item is open, the pending list |
| `doc/` | specification, interface and review |
| `runs/` | run table, run records and pictures |
| `views/` | generated by `make views` (flow/views.tcl): the abstract `bcid.lef` and the timing models `bcid_SS.lib`, `bcid_TT.lib`, `bcid_FF.lib`, which sign-off holds to the rebuilt ones |
