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

![Routed layout, cells coloured by lane](runs/layout.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the review
of the plan in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

The figures come from run r06 (`runs/r06_first_signoff.rst`): the four-lane
block built by the flow of commit df4cf81 up to the final stage, checked by
`signoff run signoff/bcid.toml` as configured in commit 316188d and by the
project's own scripts. **The block is not signed off.** The
sign-off command ended with SIGNOFF FAIL on two checks, slack and electrical,
whose four small misses stand in `signoff/pending` with their figures. A
second whole run of the same database with `--record` gave the same verdict
(it had started before the list was written) and wrote `runs/signoff.csv`.
With the list in place, a run of the two checks alone reports them OPEN, so a
whole run now ends SIGNOFF OPEN.

| Target | Specification | Measured (r06) | Met |
|---|---|---|---|
| Clock at SS, setup | 941 ps, 28 ps uncertainty, 5% OCV | -3.5 ps on 2 of 23,891 endpoints | no |
| Hold at SS, TT and FF | 8 ps uncertainty | +19.8 / +9.6 / -0.4 ps (one scan path at FF) | no |
| Slew | Liberty and SDC limits | 9 pins over 320 ps at SS, worst 330 ps | no |
| Buffer at every port | sign-off rule | 11 ports reach a flop directly | no |
| Utilization | 56% | 55.61% | yes |
| SLVT share | at most 32% of cells | 15.48% | yes |
| Static IR drop per rail | at most 3%, fed at the M9 strap ends | 1.62% (11.3 mV at 85.8 mW) | yes |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | yes |
| DRC, LVS, routing | no marker | 0, pass, 0 router markers | yes |
| Outline | 3:2, wider than tall | 202.500 x 135.000 um | yes |
| Read ports closed | every group | every group positive at placement (r02, r05) | yes, at placement |
| Lane throughput | 1000 per mille | 1000 | yes |
| Result latency | at most 9 cycles | 8 | yes |
| Size | about 50,000 placed cells (estimate) | 69,421 synthesized, 72,571 placed with taps | estimate low |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, 100% lines and branches, 30/30 and 19/20 | yes |
| Gate simulation, equivalence, RTL match, crossings | pass | pass | yes |
| Scan shift through nine chains | every chain | pass (`scripts/scan_shift.sh`) | yes |

## Status

Closed: the full-size RTL with its bench, model and specification; the flow
from synthesis to GDS and hand-off views; a whole sign-off run with DRC, LVS,
IR drop and every functional check passing.

Open, with the cause and the next step for each:

- Setup, hold, slew and port buffers (r06). The scripted ECO stage
  (`flow/eco.tcl`) adds the 11 port buffers and repairs setup, hold and slew on
  the routed database. Its first run (r07) left 760,736 router markers at 30%
  of the first pass, because it extracted parasitics in the routing session,
  which drops the router's patches. Extraction now runs in its own session; the
  corrected ECO and a whole sign-off run of its result are the next work. Its
  slew repair also needs a margin, because the flow saw one slew fault where
  sign-off saw nine.
- The design is flat, so the sign-off run's timing is already flat timing.
- `make signoff` has run stage by stage on this checkout, not yet in one pass
  from a clean checkout.
- The read-port report (`make timing`) was last run on a placed database; the
  routed figures come from the sign-off run, which does not split wire and cell
  delay.
- RTL freeze has not been declared.

## What you need

These tools must be on the path: `signoff` (the sign-off command, which is the
project's sign-off: only SIGNOFF PASS is signed off), `yosys` (with
`read_slang`), `openroad`, `verilator`, `iverilog`, `klayout`, `make` and
`python3` with `pytest`. `FLOW_HOME` must point at OpenROAD-flow-scripts,
whose ASAP7 platform supplies the cell and macro views. No kit file is copied
into this repository.

## Use

The test command is `make ci`. It runs the reference model's tests, the
four-state reset simulation, the bench with coverage and mutants, the flow
through placement (which stops on an unconstrained endpoint, a constraint that
matches nothing, an illegal macro or an open supply pin), the floorplan and
scan check with its failing case, and `signoff run --early` on the placed
database.

| Target | What it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan swap and placement in `build/bcid` |
| `make route` | clock tree, global route and detailed route |
| `make final` | fill, final database, netlist, parasitics and GDS |
| `make views` | hand-off views: LEF, Liberty per corner, netlist, SPEF, SDC |
| `make signoff` | every check of `signoff run signoff/bcid.toml`, then the project's own scripts |
| `make timing` | SS timing and the read-port report of the latest database |
| `make bench`, `make function` | the bench alone, or with coverage and mutants |

Each stage saves a database and is redone only when the content of its inputs
changes. `LANES` (default 4) and `NUM_THREADS` (default 4) can be set on the
command line.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; `rtl/models/` behavioural SRAM models |
| `tb/`, `tests/` | top-level bench, generated cases, model tests, four-state and scan simulations |
| `model/` | bit-exact Python reference model and case generator |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface and review |
| `runs/` | run table, run records and pictures |
