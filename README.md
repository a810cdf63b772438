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

![Routed layout of release 1.1 (r16), cells coloured by unit](runs/r16_layout.png)

The routed layout of release 1.0 (r11) is in `runs/layout.png`.

The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), and the review
of the plan in [doc/design_review.rst](doc/design_review.rst).

## Targets and results

Release 1.1 (layout **r16**, `runs/r14_peak_rule.rst`) is the signed-off
layout of the current RTL, in which a tagged pulse is placed on the largest
of its three central samples (doc/specification.rst, Ratio unit and pileup),
so that phase selection moves a channel whose coefficient set does not match
its pulses. Its figures come from the release run of sign-off in a clean
clone of commit 87ad36c and from `make final-checks` in the same clone.
Release 1.0 (tag `v1.0`, layout **r11**, `runs/r11_release.rst`) was built
from the earlier RTL, with which such a channel could keep its index for
good; its column stays for comparison.

| Target | Specification | r16 (release 1.1, SIGNOFF PASS) | r11 (release 1.0, SIGNOFF PASS) | Met by r16 |
|---|---|---|---|---|
| Clock at SS, setup | 941 ps, 28 ps uncertainty, 5% OCV | +10.0 ps (TT +229.2, FF +322.5) | +17.3 ps (TT +217.4, FF +316.1) | yes |
| Hold at SS, TT and FF, `func` mode | 8 ps uncertainty | +41.6 / +27.7 / +13.4 ps | +15.1 / +11.3 / +7.8 ps | yes |
| Hold at SS, TT and FF, `shift` mode | 8 ps uncertainty | +41.6 / +27.7 / +13.4 ps | +15.1 / +11.3 / +7.8 ps | yes |
| Hold margin kept for integration | at least +6 ps at FF in both modes | +13.4 ps in both modes | +7.8 ps in both modes | yes |
| `in_*` budget, worst setup at SS / hold at FF | 380 ps from the mean clock arrival | +240.4 / +25.1 ps | +275.4 / +9.5 ps | yes |
| `out_*` budget | 420 ps | +266.4 / +43.5 ps | +310.0 / +40.7 ps | yes |
| `reg_*` budget | 5 ns on `ctl_clk` | inputs +4798.8 / +19.8 ps, outputs +4748.4 / +48.9 ps | inputs +4818.5 / +11.3 ps, outputs +4753.9 / +51.9 ps | yes |
| Slew, capacitance | Liberty and SDC limits | no pin over; worst slew 257.8 ps at SS, 254.7 ps at FF | no pin over; worst slew 290.3 ps at SS, 248.6 ps at FF | yes |
| Buffer at every port | sign-off rule | every port | every port | yes |
| Utilization | 56% | 56.14% | 55.93% | yes |
| SLVT share | at most 32% of cells | 16.24% of 77,142 cells | 15.26% | yes |
| Static IR drop per rail | at most 3%, fed at the M9 strap ends | 1.62% (11.4 mV at 86.1 mW) | 1.62% (11.3 mV at 85.8 mW) | yes |
| Signal layers | M1 to M7, M8 and M9 for power | signals on M2 to M7 | signals on M2 to M7 | yes |
| DRC, LVS, routing | no marker | 0, pass, 0 router markers | 0, pass, 0 router markers | yes |
| Die area and outline | at most 27,337.5 um2, 3:2, wider than tall | 27,337.5 um2, 202.500 x 135.000 um | 27,337.5 um2, 202.500 x 135.000 um | yes |
| Clock trees | insertion at most half the period, spread at most 15% | clk 285.0 to 362.9 ps at SS, spread 77.9 ps | clk 305.1 to 365.8 ps at SS, spread 60.7 ps | yes |
| Read ports closed | every group at SS, 5% OCV, extracted | every group, worst lane 2 coefficient read +75.6 ps ([doc/read_ports.rst](doc/read_ports.rst)) | every group, worst lane 2 coefficient read +38.4 ps ([doc/read_ports.rst](doc/read_ports.rst)) | yes |
| Lane throughput | 1000 per mille | 1000 | 1000 | yes |
| Result latency | at most 9 cycles | 8 | 8 | yes |
| Size | about 50,000 placed cells (estimate) | 68,621 synthesized, 77,142 placed with taps, spares, tree and repair | 69,421 synthesized, 73,701 placed with taps | estimate low |
| Bench, coverage, mutants | pass, 90%, 85% and 70% | pass, 100% lines and branches, 100% and 95% | pass, 100% lines and branches, 100% and 95% | yes |
| Gate simulation, equivalence, RTL match, crossings | pass | pass | pass | yes |
| Committed views equal the rebuilt ones | sign-off's rebuilt check | pass, LEF and three models | pass, LEF and three models | yes |
| Rebuild from an empty build folder | `make signoff` from a clean checkout gives the released layout | pass: r17 gave SIGNOFF PASS, the same layout digest and byte-equal views | not run | yes |
| Scan shift through nine chains | every chain | pass (`scripts/scan_shift.sh`) | pass (`scripts/scan_shift.sh`) | yes |
| Four-state reset simulation | no unknown control output | pass (`scripts/run_xprop.sh`) | pass (`scripts/run_xprop.sh`) | yes |
| Timing models against flat timing | within 8 ps, LEF pins as laid out | pass at SS, TT and FF, 273 pins; both faulty models fail | pass at SS, TT and FF, 273 pins; both faulty models fail | yes |
| Surviving mutant | killed or proved equivalent | the same survivor as release 1.0, proved equivalent (`make mutant-proof`, run on this RTL for r14); in draws with seeds 2 to 6, both bars passed, two register port survivors proved equivalent for inputs that keep to the register port and reset rules, the others listed under Open items | proved equivalent (`make mutant-proof`) | yes |

The r16 figures are from the release run and `make final-checks` in the
clean clone of 87ad36c (runs/r14_peak_rule.rst, Sign-off of r16); the r11
figures from the record run and `make final-checks` in the clean clone of
1b53ade (runs/r11_release.rst). The design is flat, so the
sign-off run's timing is already flat timing.

The one control mutant that the bench leaves alive inverts the load enable of
`minimum_target_q` in `bcid_core_regs`. The target is read only two cycles
after the access starts, and the register port starts no access in between,
so no input can make it visible. `make mutant-proof` proves this with SBY.

A draw with `--seed 2` leaves another survivor, which sticks the load enable
of the register port's holding registers at 1 (`accept` in `bcid_regport.v`
line 79), so that they load the pin registers in every `ctl_clk` cycle. It
changes an access only if `reg_write`, `reg_addr` or `reg_wdata` move while
`reg_req` is 1. `make mutant-proof` proves with SBY that, from a zero start
and with the two clocks at any rates, no output of the register port, and so
none of the block, differs for inputs that keep to the rules of the
interface (Ports and Register port): the command is held while `reg_req` is
1, `reg_req` stays 1 until `reg_ack` rises and stays 0 until it falls,
`ctl_rst_n` stays low for at least four `ctl_clk` edges and three `clk`
edges, and `test_mode` is static. With two `clk` edges in a control reset the
proof fails on the design itself: an acknowledge from before the reset reaches
the control side after it and answers the next request. Without the hold rule
the same proof ends in a counterexample. A draw with `--seed 6` leaves a
third register port mutant, `start` inverted as the load condition of the
command registers, which `make mutant-proof` proves equivalent at the
outputs of the core registers (Open items).

## Release 1.1

Release 1.1 is the r16 layout of the current RTL. Its views were committed
at 2a853e0 and the record run's figures at 87ad36c. The sign-off run with
`--release` (`signoff run signoff/bcid.toml --release --out DIR -j 12`), in
a clean clone of 87ad36c beside the locked limits, ended with **SIGNOFF
PASS** (30 checks passed; frozen, antenna, levels and faults not
applicable), and its record check found all 18 figures within tolerance of
`runs/signoff.csv`. `make final-checks` in the same clone passed, and the
layout digest of its final DEF and GDS is `runs/release_1.1.digest`
(written by `scripts/layout_digest.py`). The tag `v1.1` marks the commit
that adds this section; it changes only the README, doc/ and runs/ against
87ad36c.

To rebuild: `make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--release` from a
clean checkout of `v1.1`. r16's stages ran at 12 threads; detailed route took
114 minutes on 12 cores of its own, and the ECO's held-wire route 6 minutes.
That command, run from an empty build folder in a clean checkout of `v1.1`
(run r17, runs/r17_rebuild.rst), ended with SIGNOFF PASS and every final
check passing in 3 hours 3 minutes, and its layout digest and views equal
r16's.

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
clean checkout of `v1.0`. The released stages ran at 12 threads (detailed route and
the ECO's reroute each take about two and a half hours); the router's result
repeats at a fixed thread count, so use 12 to get the released layout. A
rebuild from an empty build folder has not been run for r11; for r08 a
second clean checkout repeated the sign-off in one pass.

## Spare cells and metal-only changes

The flow adds spare clusters after global placement, so that a late functional
change can be made on the metal layers alone (doc/integration.rst, Spare
cells). The parity change request, in which a sample whose link word fails odd
parity is replaced by its channel's pedestal, was prepared as the first such
change, for releases built from release 1.0's RTL (planned then as 1.1 with
spares and 1.2 with the change; run r13's record keeps that name). Neither was
made, the RTL has changed since, and the name 1.1 went to the current RTL's
layout, so that work is kept but no longer built.

| Item | State |
|---|---|
| Spare clusters | in the flow (`flow/spares.tcl`): 80 placed by the cells they reach and 24 at the lanes' link-word registers; r15: 1,040 cells, 1.29% of the cell area, 91.5% of the cells within 10 um of a cluster; `make check` counts them by kind and region and fails on a copy without a cluster |
| Layout stages at one thread count | `LAYOUT_THREADS := 12` in the Makefile |
| Digest of base and metal layers | `runs/release_1.0.digest`, `make digest-check`, failing on a moved cell and a moved wire (`tests/cases/digest_faults.py`) |
| Hold repaired before detailed route | global route repairs hold with a 20 ps margin (r14: 4,293 hold buffers, +17.2 ps at FF on the estimate); on the routed block only the chain heads behind the scan input ports fell short (-8.8 ps at FF, 3 hold buffers in the ECO) |
| ECO route that holds every other wire | `flow/eco.tcl` routes only the changed nets and falls back to the full reroute. r14's ECO passed in one round (6 nets, 119 s), r16's in two (7 nets, 346 s); on r11's repair 10.1 minutes against 161.5 (`runs/r11_held_route.rst`); on r13's repair it did not converge in three rounds (`runs/r13_release_1_1.rst`) |
| Parity change and its metal-only ECO | `eco/` (patches, spare mapping, held-wire layout ECO, `signoff/bcid_eco.toml`), written for the RTL and placement of commit ad2e25d. They run at commit 6e69136 (`make eco-bench`, `make eco-layout`) and are outside the build and CI since, because the patches do not apply to the current RTL. Not run on a routed database; the full-reroute fallback of review case E5 is not written |

## RTL freeze

Release 1.0 was built from the RTL frozen at commit f69da56. The RTL has
changed once since, at 561cabe, for a failing case: a channel whose
coefficient set did not match its pulses never moved its phase index (bench
run `+test=lock`, which fails on the earlier RTL). The change stores the
values of the two earlier visits that the new rule needs in the history word,
in place of f[m−2], and keeps f[m−1] > f[m−2] as one flop a channel, so the
block shrank: 68,629 cells and 12,371.1 um2 at synthesis against 69,429 and
12,598.4 um2. The floorplan derives the outline from the synthesized cell
area with a 20% growth allowance and gives the same 202.500 x 135.000 um die
with a 198.180 x 130.680 um core. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit message.

## Open items

- Hold at FF is +13.4 ps in both modes in release 1.1 (r16; +7.8 ps in
  release 1.0), above the +6 ps that the block keeps for integration. The
  global-route estimate at FF overstates the load of short nets (15 ps at an
  SRAM pin in r09, 7.3 ps between global route and the routed block in r13),
  so global route repairs hold with a 20 ps margin, and the ECO repairs what
  is left on the routed database to +8 ps.
- The ECO's held-wire route, which routes only the changed nets with every
  other wire held, passed in one round on r14 and in two on r16 but did not
  converge on r13's repair: after each round the
  check with every net regular found markers between the rerouted nets and
  other signal nets (7, 6 and 8). The router sees the held wires as special
  wiring and does not check every spacing rule against them (corner spacing
  on M3 in r11's trial), so those markers show only in the check; r13's
  markers were not read by rule. Every new shape stays 1 um inside the
  windows around the changed pins, or the session stops, so the nets held
  without shapes outside the windows are not the cause. The ECO falls back
  to routing every signal wire again (161 minutes in r11).
- The ECO judges slew on the old wires before its reroute. It splits nets
  of eight or more loads with a pin above 90% of the limit, and gives the
  driver of a smaller net that breaks the limit the next drive of its
  family (r16: one SDFHx1 to SDFHx2). A net just under the limit is left,
  so a later ECO could still see one cross it after the reroute.
- In release 1.1 the worst setup endpoint is `coef_index[5]`, +10.0 ps at
  SS from lane 1's `s0_channel[3]`, read cell by cell in runs/r17_rebuild.rst
  and not changed. The channel index crosses about 126 um from its input
  register at the west pins to the channel select beside the register file's
  index registers (165.8 ps in two buffers and their wires), the decode and
  select take ten cells, and the launching flop is clocked 50.3 ps after the
  capturing one. A one-hot copy of the index registered beside the select
  would remove the crossing and the decode but is an RTL change.
- In release 1.0, what limits setup is recorded, not changed
  (runs/r09_hold_eco.rst). The worst endpoint (+17.3 ps at SS in r11) is a phase clock-gate enable in
  lane 2's configuration. The gate's clock pin is reached 138 ps before the
  launching flop's (r09, global route), as the tree must, so the cause is
  the six-cell decode of the configuration address ahead of the enable,
  which only an RTL change (a registered enable) would remove. Lane 2's
  coefficient read (+38.4 ps in r11) is limited, on the path read in r09,
  by its index register being clocked 52 ps after the capturing flop, a
  select buffered to about 60 mux inputs, and the crossing from the
  register file to lane 2. Each fix needs a new placement and route; with
  every endpoint met, none was made.
- Hold at the block's pins reads up to 18.3 ps optimistic from the timing
  models with derates, worst input against worst input at SS (r16; 19.9 ps
  on r11), and up to 22.5 ps at a single pin (see doc/integration.rst).
- The size estimate of 50,000 placed cells was low by about 40% at four lanes
  (doc/design_review.rst, L1).
- The mutant proofs start from zeros, at four lanes; power-up without a reset
  is reasoned, not proved.
- Every figure that rests on the SRAMs' typical-only views (paths into and
  out of the SRAMs, their power and IR share) is an estimate.
- With the requirements' pileup rule a pulse on every second crossing of a
  channel is pileup of the one before, so no stream of single pulses reaches
  one counted pulse every two crossings. The bench reaches the FIFO's peak
  rate with a two-tap coefficient set that counts one sample on every fourth
  visit twice (`DOUBLE_TAP` in `model/gen_cases.py`).
- Mutant draws were run with the default seed and with the seeds 2 to 6 of
  `--seed`, and each passes both bars. The default draw leaves only the
  `minimum_target_q` mutant that `make mutant-proof` proves. The register
  port's `accept` stuck at 1 as the load enable of the holding registers
  (`bcid_regport.v` line 79, seeds 2 and 4) changes an access only when
  `reg_write`, `reg_addr` or `reg_wdata` move while `reg_req` is 1 and before
  `reg_ack` rises, which the interface forbids (Interface, Register port), and
  `make mutant-proof` proves it equivalent under that rule. Seed 2's other
  three survivors fail a run: the test-mode bypass of the `clk` copy of the
  control reset (`+test=reset_core`), bit 4 of the zero pad below 256 b in
  lane 2's first ratio compare (`+test=phases`) and bit 6 of lane 2's parity
  count increment (`+test=regmap`). Of the later draws, a lost saturation or
  bit 15 carry in a histogram field fails `+test=saturate`, bit 5 of lane 2's
  channel count increment fails `+test=regmap`, and the reset value of lane
  2's `out_phase` fails every run. These remain:
  - the FIFO overflow guard (`overflow_q`, `overflow_clear_q`,
    `overflow_target_q`, `lost`, `fifo_full`), which no sample stream can
    reach (`test_fifo_never_overflows`).
  - `start` inverted as the load condition of `command_addr_q`
    (`bcid_regport.v` line 115, seed 6). The command registers then follow
    the holding registers outside an access, so the access outputs differ
    while `access_valid` is 0, when the core registers do not read them.
    `make mutant-proof` proves that no output of the core registers or the
    port differs for inputs that keep to the handshake and reset rules, even
    with the command free to move while `reg_req` is 1, because the holding
    registers load only at the accept. The proof rests on `reg_req` staying
    at 1 until `reg_ack` rises. If it falls early and rises again with a new
    address before the access starts, the mutant makes the access at the old
    address.
  - bit 4 of the sweep address inverted (`bcid_init.v`, seed 3), which still
    writes each of the 256 sweep addresses once in the same 256 cycles, only
    in another order.
  - `hist_wait_q` reset to 1 (`bcid_core_regs.v` line 85, seed 6). It only
    qualifies histogram read data, which comes only for a read that sets it
    anyway, and both resets cancel the read that is in flight (reasoned, not
    proved).
  - `~test_mode` stuck at 1 in lane 3's histogram RAM enable (seed 5). The
    write enable stays held off, so the counts do not change, and only what a
    histogram read or a selection scan sees in test mode differs. The
    interface does not specify that.
- The parity change and its metal-only ECO in `eco/` do not apply to the
  current RTL (see Spare cells and metal-only changes).

## What you need

These tools must be on the path: `signoff` (the sign-off command, which is the
project's sign-off: only SIGNOFF PASS is signed off), `yosys` (with
`read_slang`), `sby`, `openroad`, `verilator`, `iverilog`, `klayout`, `make` and
`python3` with `pytest`. `FLOW_HOME` must point at OpenROAD-flow-scripts,
whose ASAP7 platform supplies the cell and macro views. No kit file is copied
into this repository.

## Use

The test command is `make ci`. It runs the reference model's tests, the
four-state reset simulation, the bench with coverage and mutants, the proofs of
the surviving mutants and their failing cases, the flow through placement (which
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
| `make mutant-proof` | the formal proofs that the minimum target mutant changes no output, and that the holding register mutant of the `--seed 2` draw and the command register mutant of the `--seed 6` draw change none while the register port and reset rules are kept; each has a failing case, a copy with a stuck enable, the second proof without the hold rule and the third with `reg_req` falling before `reg_ack` |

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
| `views/` | generated by `make views` (flow/views.tcl): the abstract `bcid.lef` and the timing models `bcid_SS.lib`, `bcid_TT.lib`, `bcid_FF.lib` of release 1.1 (r16), which sign-off holds to the rebuilt ones |
| `eco/` | the parity change as patches and its metal-only ECO, for the RTL and placement of commit ad2e25d; they run at commit 6e69136 and are not part of the build or CI |
