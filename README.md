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

Two layouts are reported. **r08** (`runs/r08_clean_signoff.rst`) is the last
signed-off one: built by `make signoff NUM_THREADS=12` in a clean checkout
(synthesis to detailed route at commit cf0f7e2, ECO to sign-off at commit
7fb4d42), it ended with **SIGNOFF PASS** (28 checks passed, none open), and a
second clean checkout of 7fb4d42 repeated it in one pass. **r10**
(`runs/r10_release.rst`) is the current final database: r08's route with the
hold ECO (six hold buffers, one Vt swap) and every signal wire routed again,
signed off from a clean clone of commit 1eae95c. It ended with **SIGNOFF
FAIL**: every check passed but electrical, where 16 pins of one net exceed
the FF slew limit by up to 3.7 ps. r10 is therefore not signed off, and there
is no release.

| Target | Specification | r08 (SIGNOFF PASS) | r10 (SIGNOFF FAIL) | Met |
|---|---|---|---|---|
| Clock at SS, setup | 941 ps, 28 ps uncertainty, 5% OCV | +12.2 ps (TT +218.0, FF +316.4) | +15.2 ps (TT +216.4, FF +315.2) | yes |
| Hold at SS, TT and FF, `func` mode | 8 ps uncertainty | +17.2 / +12.0 / +1.7 ps | +17.9 / +11.9 / +8.1 ps | yes |
| Hold at SS, TT and FF, `shift` mode | 8 ps uncertainty | +17.2 / +12.0 / +7.0 ps | +17.9 / +11.9 / +8.1 ps | yes |
| Hold margin kept for integration | at least +6 ps at FF in both modes | +1.7 ps (`func`) | +8.1 ps in both modes | r10 only, not signed off |
| `in_*` budget, worst setup at SS / hold at FF | 380 ps from the mean clock arrival | +276.1 / +8.5 ps (r08 layout, r09) | +276.5 / +9.1 ps | yes |
| `out_*` budget | 420 ps | +307.7 / +41.2 ps | +308.0 / +40.7 ps | yes |
| `reg_*` budget | 5 ns on `ctl_clk` | inputs +4818.2 / +11.6 ps, outputs +4753.8 / +52.0 ps | inputs +4818.7 / +11.1 ps, outputs +4753.7 / +52.0 ps | yes |
| Slew, capacitance | Liberty and SDC limits | no pin over | 16 pins of `net3884` over 320 ps at FF, worst 323.7 ps | **no** in r10 |
| Buffer at every port | sign-off rule | every port | every port | yes |
| Utilization | 56% | 55.92% | 55.93% | yes |
| SLVT share | at most 32% of cells | 15.27% | 15.26% | yes |
| Static IR drop per rail | at most 3%, fed at the M9 strap ends | 1.62% (11.3 mV at 85.8 mW) | 1.62% (11.3 mV at 85.8 mW) | yes |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | signals on M2 to M7 | yes |
| DRC, LVS, routing | no marker | 0, pass, 0 router markers | 0, pass, 0 router markers | yes |
| Die area and outline | at most 27,337.5 um2, 3:2, wider than tall | 27,337.5 um2, 202.500 x 135.000 um | same | yes |
| Clock trees | insertion at most half the period, spread at most 15% | clk 304.6 to 366.0 ps at SS, spread 61.4 ps | clk 305.5 to 365.9 ps at SS, spread 60.4 ps | yes |
| Read ports closed | every group at SS, 5% OCV, extracted | every group, worst lane 2 coefficient read +34.9 ps | every group, worst lane 2 coefficient read +36.8 ps ([doc/read_ports.rst](doc/read_ports.rst)) | yes |
| Lane throughput | 1000 per mille | 1000 | 1000 | yes |
| Result latency | at most 9 cycles | 8 | 8 | yes |
| Size | about 50,000 placed cells (estimate) | 69,421 synthesized, 73,693 placed with taps | 69,421 synthesized, 73,699 placed | estimate low |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, 100% lines and branches, 100% and 95% | same | yes |
| Gate simulation, equivalence, RTL match, crossings | pass | pass | pass | yes |
| Committed views equal the rebuilt ones | sign-off's rebuilt check | (not committed then) | pass, LEF and three models | yes |
| Scan shift through nine chains | every chain | pass (`scripts/scan_shift.sh`) | pass | yes |
| Four-state reset simulation | no unknown control output | pass (`scripts/run_xprop.sh`) | pass | yes |
| Timing models against flat timing | within 8 ps, LEF pins as laid out | pass at SS, TT and FF, 273 pins (r08 layout, r09) | pass at SS, TT and FF, 273 pins; both faulty models fail | yes |
| Surviving mutant | killed or proved equivalent | proved equivalent (`make mutant-proof`) | same | yes |

The design is flat, so the sign-off run's timing is already flat timing.

The one control mutant that the bench leaves alive inverts the load enable of
`minimum_target_q` in `bcid_core_regs`. The target is read only two cycles
after the access starts, and the register port starts no access in between,
so no input can make it visible. `make mutant-proof` proves this with SBY.

## RTL freeze

The RTL is frozen at commit f69da56; `rtl/` has not changed since, and r08
was built from it. The outline is a 202.500 x 135.000 um die (3:2) with a
198.180 x 130.680 um core, which puts the routed block at 55.92% (r08). The
floorplan derives it from the synthesized cell area with a 20% growth
allowance, and the measured utilization confirms that allowance. A later RTL
change needs a reason from a report, a review or a failing test, named in its
commit message.

## Open items

- **Sign-off of the hold-repaired layout fails on slew (r10).** At FF, 16 C
  pins of OR3x1 cells on `net3884` (a configuration-address decode bit driven
  by a BUFx10 with 63 loads) see 320.3 to 323.7 ps against the 320 ps limit.
  The driver's own edge is 10.8 ps, so the slew is made in the rerouted
  wire's resistance. The ECO judged slew before its reroute (no fault on the
  old wires, where the worst of these pins had 296.8 ps) and not after. A
  slew repair with a 10% margin in the ECO stops with RSZ-0074, so the ECO
  now splits the loads of nets above 90% of the limit (`net3884`, `net3368`)
  with `insert_buffer` before its reroute. That repair has run up to the
  reroute only (two nets split, hold +8.2 ps, setup +12.2 ps); the reroute
  (151 minutes) and sign-off have not. Until then r08 is the signed-off layout,
  runs/signoff.csv holds r08's figures, and there is no release 1.0 and no
  v1.0 tag.
- Hold at FF for integration: r10 has +8.1 ps in both modes on sign-off's
  extraction, above the +6 ps goal, but is not signed off; r08, which is,
  has +1.7 ps. The cause of r08's shortfall (r09): the global-route estimate
  at FF overstates the load of short nets, so a two-cell path into the SRAM's
  50 ps hold requirement read 15 ps better at global route than after
  routing. The ECO therefore repairs hold on the routed database to +8 ps.
- The ECO converges only by routing every signal wire again from the kept
  guides (r10: 151 minutes, markers 21,017 to 0), so an ECO changes the metal
  of the whole block. The incremental reroute that keeps unchanged wires did
  not converge in three attempts (r08, r09, r10): each stopped with DRT-1231
  on an untouched scan pin of an SDFHx1 (`u_core_regs.lane_rdata_q[3]_reg/SE`
  twice, `g_lane[0].u_lane.s1_state_high_2[1]_reg/SI` once that net was
  rerouted too), and its markers stayed near 1,850 in the third pass.
- The committed views (`views/`) are r10's, so they describe a layout that
  is not signed off. Hold reads up to 19.9 ps optimistic from the models
  with derates (r10 layout, inputs at SS; see doc/integration.rst).
- The size estimate of 50,000 placed cells was low by about 40% at four lanes
  (doc/design_review.rst, L1).
- The mutant proof starts from zeros, at four lanes; power-up without a reset
  is reasoned, not proved.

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
