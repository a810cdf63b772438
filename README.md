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

The figures come from run r08 (`runs/r08_clean_signoff.rst`): the block built
by `make signoff NUM_THREADS=12` in a clean checkout, synthesis to detailed
route at commit cf0f7e2 and the ECO, final stage, views and sign-off at
commit 7fb4d42, whose stage keys for synthesis to detailed route are the
same. `signoff run signoff/bcid.toml` ended with **SIGNOFF PASS** (28 checks
passed, none open), and the project's own checks of the final layout passed.
A second clean checkout of commit 7fb4d42 then ran `make signoff
NUM_THREADS=12` in one uninterrupted pass, from synthesis to the sign-off
verdict, and ended with **SIGNOFF PASS** (28 checks) on the same figures
(every report.json figure equal but the RTL simulation's run time).

| Target | Specification | Measured (r08) | Met |
|---|---|---|---|
| Clock at SS, setup | 941 ps, 28 ps uncertainty, 5% OCV | +12.2 ps (TT +218.0, FF +316.4) | yes |
| Hold at SS, TT and FF, `func` mode | 8 ps uncertainty | +17.2 / +12.0 / +1.7 ps | yes |
| Hold at FF, `shift` mode | 8 ps uncertainty | +7.0 ps | yes |
| Hold margin kept for integration | at least +6 ps at FF in both modes | +1.7 ps (`func`), repair not yet routed (r09) | no |
| `in_*` budget, worst setup at SS / hold at FF | 380 ps from the mean clock arrival | +276.1 / +8.5 ps (r08 layout, r09) | yes |
| `out_*` budget | 420 ps | +307.7 / +41.2 ps (r08 layout, r09) | yes |
| `reg_*` budget | 5 ns on `ctl_clk` | inputs +4818.2 / +11.6 ps, outputs +4753.8 / +52.0 ps (r08 layout, r09) | yes |
| Slew, capacitance | Liberty and SDC limits | no pin over | yes |
| Buffer at every port | sign-off rule | every port | yes |
| Utilization | 56% | 55.92% | yes |
| SLVT share | at most 32% of cells | 15.27% | yes |
| Static IR drop per rail | at most 3%, fed at the M9 strap ends | 1.62% (11.3 mV at 85.8 mW) | yes |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | yes |
| DRC, LVS, routing | no marker | 0, pass, 0 router markers | yes |
| Die area and outline | at most 27,337.5 um2, 3:2, wider than tall | 27,337.5 um2, 202.500 x 135.000 um | yes |
| Clock trees | insertion at most half the period, spread at most 15% | clk 304.6 to 366.0 ps at SS, spread 61.4 ps | yes |
| Read ports closed | every group at SS, 5% OCV, extracted | every group, worst lane 2 coefficient read +34.9 ps ([doc/read_ports.rst](doc/read_ports.rst)) | yes |
| Lane throughput | 1000 per mille | 1000 | yes |
| Result latency | at most 9 cycles | 8 | yes |
| Size | about 50,000 placed cells (estimate) | 69,421 synthesized, 73,693 placed with taps | estimate low |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, 100% lines and branches, 100% and 95% | yes |
| Gate simulation, equivalence, RTL match, crossings | pass | pass | yes |
| Scan shift through nine chains | every chain | pass (`scripts/scan_shift.sh`) | yes |
| Four-state reset simulation | no unknown control output | pass (`scripts/run_xprop.sh`) | yes |
| Timing models against flat timing | within 8 ps, LEF pins as laid out | pass at SS, TT and FF, 273 pins; both faulty models fail (r08 layout, r09) | yes |
| Surviving mutant | killed or proved equivalent | proved equivalent (`make mutant-proof`) | yes |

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

- Hold at FF is +1.7 ps in r08, at the write enable of lane 0's histogram
  RAM, and the block is to keep +6 ps for integration. The cause is known
  (r09): the global-route estimate at FF overstates the load of short nets,
  so this two-cell path into the SRAM's 50 ps hold requirement read 15 ps
  better at global route than after routing. The ECO now repairs hold on the
  routed database to +8 ps (6 hold buffers, +8.2 ps hold and +12.2 ps setup
  before rerouting), but its reroute did not finish in r09: the router's
  first pass rerouted the whole block (2,491 markers), and each pass took 33
  to 38 minutes on the current machine. No layout with the repair has been
  signed off yet, and there is no release.
- The ECO's reroute path has not yet been seen to converge on this database.
  In r08 and r09 it met DRT-1231 on the same untouched pin,
  `u_core_regs.lane_rdata_q[3]_reg/SE`, far from every repair. The ECO now
  retries with that pin's net rerouted too, but r09 ended before the retry
  ran (see the record).
- The views check (`make views-check`) passed on the r08 layout, rebuilt in
  r09 (every bounded difference within 8 ps at SS, TT and FF, 273 LEF pins
  matching), and hold read up to 16.8 ps optimistic from the models with
  derates. It has not yet run on a layout with the hold repair.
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
| `make timing-routed` | the same on the final database with its extracted parasitics, and the worst setup and hold slack of each port interface |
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
