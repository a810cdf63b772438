Run r10: hold-repaired layout, sign-off fails on one net's slew
==============================================================

The build folder kept r09's stages, synthesis through detailed routing, whose
keys had not changed (commit 0ca5770 built them; ``rtl/`` is still at the
freeze, f69da56). r10 ran ``make eco NUM_THREADS=12`` on that routed
database twice: first with the incremental reroute (two attempts, neither
converged), then with every signal wire rerouted from the kept guides, which
converged. The final stage, the views and a sign-off run in a clean clone
followed. The sign-off run failed on the slew at 16 pins of one net at FF,
so there is no release. All times are on this machine at 12 threads.

ECO: third incremental reroute
------------------------------

Commit 0a56485 seeded the ECO with the pin on which the two earlier reroutes
had stopped (``flow/eco_known_pins.txt``), so that the scan-enable net of
``u_core_regs.lane_rdata_q[3]_reg`` was rerouted from the start, with the 14
changed nets and the nets of the cells beside them (150 nets). The repair
was the same as in r09 (one Vt swap, six hold buffers, +12.2 ps setup and
+8.2 ps hold at FF before rerouting). The router again worked through the
whole block in its first pass, and its third pass hardly moved::

   [INFO DRT-0199]   Number of violations = 2515.     (0th pass, 38 min)
   [INFO DRT-0199]   Number of violations = 1859.     (1st pass, 36 min)
       Completing 80% with 1849 violations.           (2nd pass)
   [ERROR DRT-1231] Pin g_lane\[0\].u_lane.s1_state_high_2\[1\]_reg/SI does not have access point

The pin is the scan input of an SDFHx1 at (80.4, 27.5) um, on a two-pin net
that the repair did not touch, like the first one (also an SDFHx1 in R0, at
(91.7, 51.8) um). The driver stopped the attempt, added the pin and started
a second attempt, which was stopped by hand: with a new untouched pin in each
attempt and the marker count flat in the third pass, the incremental path
was not converging. Counting r08's first ECO version and r09, this was the
third attempt at it; the kept wires around a pin are the likely cause of the
lost access points, which was not confirmed.

ECO: reroute from the kept guides
---------------------------------

Commit 585d101 changed the ECO's reroute: after a placed repair it destroys
the wires of every signal net and routes them again from the guides, which
the full route of the same placement had closed without a marker. The
placement of every cell but the six new buffers and the one swapped cell is
the routed database's.

``make eco NUM_THREADS=12`` at commit 585d101 made the same repair and then
routed the whole block in 151 minutes (155 for the stage), peak 36.2 GB::

   eco: repaired in 135 s, worst setup 12.2 ps, hold 8.2 ps
   eco: 14 nets changed
   eco: 151 nets changed or beside a changed cell
   eco: wires of 74187 signal nets destroyed, guides kept
   router markers by pass: 21,017  3,096  2,124  111  4  0
   eco: 0 router markers
   eco: done in 9284 s after 1 attempts

The full route of the same placement in r09 went 21,214, 2,974, 2,338, 70,
1, 1, 0 in 154 minutes, so the ECO's route cost what a full route costs and
converged like it. Wire length is 446,365 um against 446,433 before. The
repair inserted six hold buffers for the six endpoints under +8 ps at FF
that r09 lists (the write enable of lane 0's histogram RAM among them) and
swapped one cell's Vt.

This is the path that a functional or metal-only ECO takes on this database
today: the repaired cells are placed into the routed placement, and every
signal wire is routed again, so the metal of the whole block changes. An
ECO that keeps the unchanged wires has not converged here.

Final stage and views
---------------------

``make final views NUM_THREADS=12`` (final stage 141 s, views 3 minutes).
The final stage's own extraction and timing
(``build/bcid/reports/9_final_setup.rpt`` and ``9_final_hold.rpt``)::

   final: SS worst setup 15.2 ps, worst hold 15.8 ps
   final: FF worst setup 315.2 ps, worst hold 8.1 ps

   setup  clk      u_core_regs.regfile_rdata_q[0]_reg/D                       +15.21 ps
   setup  clk      g_lane[2]...g_channel[20].u_phase_gate.u_icg/ENA           +22.26 ps
   setup  clk      g_lane[2].u_lane.s6_energy[8]_reg/D                        +23.96 ps
   setup  ctl_clk  scan_out[8] (output)                                       +4728.92 ps
   hold   clk      g_lane[1].u_lane.s1_state_filled_reg/SI  (FF)              +8.13 ps
   hold   clk      g_lane[1].u_lane.u_state.g_channel[7].value[5]_reg/SI      +8.31 ps
   hold   ctl_clk  u_regport.wdata_pin_q[24]_reg/D  (FF)                      +11.13 ps

The worst hold endpoint is now a scan input at +8.1 ps; the SRAM write enable
that bound r08 at +1.7 ps is no longer among the five worst. The
register-file read and the clock-gate enable are still the worst setup
endpoints, for the reasons given in r09.

Sign-off's rebuilt check then found the committed SS and TT models unequal
to the ones that ``make views`` wrote again from the same database in the
clean clone: ``write_timing_model`` had written ``ctl_rst_n``'s two setup
groups (to ``clk`` and ``ctl_clk``) in the other order. ``flow/views.tcl`` now
puts each pin's timing groups in a fixed order (``flow/lib_order.py``, commit
1eae95c), and the models were written and committed again.

Release sign-off
----------------

The views were committed (commit 01ac0d2, then 1eae95c with the fixed
order). A clean clone of commit 1eae95c, with ``build`` linked to
the stage cache, where ``make views NUM_THREADS=12`` rebuilt only the views
(every stage key matched), and then ran
``signoff run signoff/bcid.toml --record -j 11`` alongside
``make final-checks NUM_THREADS=4``. A first attempt with ``--release
--record`` together was refused (``SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own``). The verdict::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   FAIL  electrical   11 of 13 items passed
         fail slew/func/FF: 16 pins over; worst _095416_/C 0.3237 ns (at most 0.32), _095408_/C 0.3235 ns (at most 0.32)
         fail slew/shift/FF: 16 pins over; worst _095416_/C 0.3237 ns (at most 0.32), _095408_/C 0.3235 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL bcid (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, levels, faults, record

Every other check passed, among them structure, parasitics, lvs, routing,
bench, coverage, mutants, gatesim, crossings, clocks and power. The figures
it wrote to runs/signoff.csv were not committed, since the run failed; the
committed file still holds r08's.

The 16 pins are the C inputs of OR3x1 cells on one net, ``net3884``, driven
by ``place3884`` (BUFx10, LVT) with 63 loads spread over about 36 x 19 um.
It is a decoded bit of the configuration address, and the path to lane 2's
phase clock-gate enables that r09 describes runs through it. At FF the driver's
own edge is 10.8 ps and its load 72.7 fF (30.8 fF of wire), yet the far pins
see 320.3 to 323.7 ps against the FF Liberty limit of 320 ps, so the edge is
made in the rerouted wire's resistance, not by the driver. An SLVT driver,
tried in STA only, left 10 pins over. The ECO checked slew before it
rerouted (no fault on r09's wires), and the full reroute changed this net's
wiring. The fix needs a placed repair of this net (its load split over two
drivers, or slew repaired with a margin before the reroute) and another
reroute of 151 minutes, which did not fit in the session.

On r09's wires (``8_route.odb`` and the ECO's extraction ``8_route.spef``,
timed at FF alone) the same far pins had 293.4 to 296.8 ps, 7% under the
limit, and only two nets had input pins above 90% of it (288 ps): ``net3884``
and ``net3368``, 29 pins in all, none over. On the r10 layout the same two
nets have 40 pins above 288 ps and 16 over 320 ps. A slew repair with a 10%
margin before the reroute would therefore reach both nets. It was tried in a
session that stops before the reroute (``repair_design -slew_margin 10`` in
place of the ECO's repair_design), and stopped at once::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew794/Y' and net 'net794' at grid (196935, 113715): found route to 1 pins, expected 12

as r09's first ECO did, on an existing net whose incremental global route
the resizer cannot read. The ECO now splits instead (flow/eco_repair.tcl):
each net with eight or more loads and an input pin above 288 ps gets a
buffer of its driver's Vt (BUFx6f) at the centre of the half of its loads
farthest from the driver, by ``insert_buffer -load_pins``, before the setup
and hold repair. Run on r09's route in a session stopped before the
reroute::

   eco: _002718_ has 3 loads and 1 drivers, not split
   eco: net3368 split, 23 of 46 loads to eco_split_1 at (123.8, 60.0) um
   eco: net3884 split, 31 of 63 loads to eco_split_2 at (120.0, 60.0) um
   eco: 2 nets split, 0 slew faults left
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: repaired in 121 s, worst setup 12.2 ps, hold 8.2 ps

The reroute and sign-off of that repair have not run.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r08
     - r10
   * - setup slack, SS / TT / FF (func)
     - +12.2 / +218.0 / +316.4 ps
     - +15.2 / +216.4 / +315.2 ps
   * - hold slack, SS / TT / FF (func)
     - +17.2 / +12.0 / +1.7 ps
     - +17.9 / +11.9 / +8.1 ps
   * - hold slack, SS / TT / FF (shift)
     - +17.2 / +12.0 / +7.0 ps
     - +17.9 / +11.9 / +8.1 ps
   * - slew over the limit
     - none
     - 16 pins of net3884 at FF, up to 3.7 ps over 320 ps
   * - clock latency, skew, port skew, clock slew (SS)
     - 341, 61, 37, 50 ps
     - 342, 60, 36, 50 ps
   * - placed cells, utilization, SLVT share
     - 73,693, 55.92%, 15.27%
     - 73,699, 55.93%, 15.26%
   * - power (workload, TT), static IR drop
     - 85.8 mW, 1.62%
     - 85.8 mW, 1.62% (11.3 mV)
   * - wire length, vias
     - 446,433 um, 754,273
     - 446,365 um, 754,126
   * - router markers, DRC markers
     - 0, 0
     - 0, 0

Hold at FF is +8.1 ps in both modes on sign-off's extraction, above the
+6 ps that the block keeps for integration, and the SRAM write enable is no
longer the worst endpoint.

The project's own checks (``make final-checks NUM_THREADS=4`` in the same
clone) all passed: the four-state reset simulation and its failing copy, the
scan shift through all nine chains, the floorplan check (55.93%, SLVT 15.26%
of 73,699 cells), the clock report, the clock tree check and its failing
copy, the views check and its two faulty models, and the routed timing
report. The views check::

   views_pins: PASS, 273 pins match the layout by name, direction, edge and layer
   views_compare: PASS at SS, every bounded difference within 8.0 ps
   views_compare: PASS at TT, every bounded difference within 8.0 ps
   views_compare: PASS at FF, every bounded difference within 8.0 ps
   views_compare: FAIL, 9 differences at SS over the bound or unmatched    (faulty model)
   views_compare: FAIL, 3 differences at FF over the bound or unmatched    (faulty model)

Hold with derates, model minus flat, worst against worst: inputs +19.9 /
+14.9 / +12.1 ps and outputs +12.5 / +8.7 / +6.5 ps at SS / TT / FF. The port
windows (``scripts/port_windows.tcl``), setup at SS and hold at FF: ``in_*``
+276.5 / +9.1 ps, ``out_*`` +308.0 / +40.7, ``reg_*`` inputs +4818.7 / +11.1,
outputs +4753.7 / +52.0, ``scan_in`` 0 to 7 +277.1 / +9.2, ``scan_out`` 0 to 7
+232.2 / +52.6, ``scan_in[8]`` +4808.1 / +25.7, ``scan_out[8]`` +4728.9 /
+94.7. The read-port report closes every group; lane 2's coefficient read
binds at +36.8 ps (``doc/read_ports.rst``).

Not done or still open
----------------------

- Sign-off fails on the slew of ``net3884`` at FF (16 pins, up to 3.7 ps
  over). The layout is not signed off, runs/signoff.csv is not renewed, and
  there is no release run and no v1.0 tag.
- The ECO converges only by routing every signal wire again (151 minutes);
  the incremental path that keeps unchanged wires did not converge in three
  attempts (r08, r09, r10), each stopped by DRT-1231 on an untouched scan pin.
- The ECO judges slew before its reroute only. A repair with a 10% margin
  there stops with RSZ-0074; the ECO now splits the two nets near the limit
  with insert_buffer, which has run up to the reroute only. Next:
  ``make eco final NUM_THREADS=12`` (about 160 minutes), sign-off, then the
  record run and the release run, each in a run of its own.

