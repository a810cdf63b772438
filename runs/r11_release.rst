Run r11: slew nets split, hold repaired, signed off and released
================================================================

The build folder kept r09's stages, synthesis through detailed routing, whose
keys had not changed (``rtl/`` is still at the freeze, f69da56). Commit
4cb1a5f changed only the ECO (``flow/eco_repair.tcl``), so
``make eco final NUM_THREADS=12`` redid the ECO from r09's routed database
and the final stage. The views, a record run of sign-off and the project's
own checks followed in a clean clone, then the release run in a second clean
clone. All times are on this machine at 12 threads.

ECO: split, repair, reroute
---------------------------

The ECO (``build/bcid/logs/8_eco.log``) starts from r09's route, where the
Vt swap of one cell gives +12.2 ps of setup at SS. It then splits every net
with eight or more loads and an input pin above 288 ps (90% of the 320 ps
FF limit) on the routed wires: a BUFx6f of the driver's Vt, placed at the
centre of the half of the loads farthest from the driver, takes that half
(``insert_buffer -load_pins``). Hold repair to +8 ps at FF follows, then
every signal wire is routed again from the kept guides::

   eco: before repair, worst setup -4.9 ps, hold 1.7 ps
   eco: after Vt swaps, worst setup 12.2 ps, hold 1.7 ps, 0 slew faults, 0 ports without a buffer
   eco: _002718_ has 3 loads and 1 drivers, not split
   eco: net3368 split, 23 of 46 loads to eco_split_1 at (123.8, 60.0) um
   eco: net3884 split, 31 of 63 loads to eco_split_2 at (120.0, 60.0) um
   eco: 2 nets split, 0 slew faults left
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: repaired in 141 s, worst setup 12.2 ps, hold 8.2 ps
   eco: 18 nets changed
   eco: wires of 74185 signal nets destroyed, guides kept
   router markers by pass: 20,882  3,153  2,273  61  9  9  0
   eco: 0 router markers
   eco: done in 9691 s after 1 attempts

The reroute took 161 minutes, peak 35.5 GB, against 151 minutes and
21,017 ... 4, 0 in r10; the fifth and sixth passes held at 9 markers before
the seventh cleared them. Wire length is 446,503 um and 754,496 vias
(router's count; r10: 446,365 um, 754,126). ``_002718_`` is a three-load net with a pin
above 288 ps on r09's wires; the split leaves nets under eight loads alone,
and on the new wires no pin of it or any other net is above 288 ps.

Final stage and slew
--------------------

The final stage (181 s) reports, on its own extraction::

   final: SS worst setup 17.3 ps, worst hold 15.7 ps
   final: FF worst setup 316.0 ps, worst hold 7.8 ps

An FF probe of every input pin's slew on the final database and its FF SPEF
(an OpenSTA script run by hand, not committed) found no pin above 288 ps::

   RESULT build/bcid/9_final.odb: input pins over 288 ps at FF: 0 on nets ; over 320: 0

The 16 pins of ``net3884`` that failed r10 (up to 323.7 ps) are gone; sign-off's
worst slew at FF is now 248.6 ps at ``_089514_/A2``, and at SS 290.3 ps at
``_090729_/B``.

Worst paths (``build/bcid/reports/9_final_setup.rpt`` and ``9_final_hold.rpt``)::

   setup  clk      g_lane[2]...g_channel[20].u_phase_gate.u_icg/ENA  (SS)     +17.28 ps
   setup  clk      u_core_regs.regfile_rdata_q[0]_reg/D                       +19.20 ps
   setup  clk      g_lane[0]...g_channel[20].u_phase_gate.u_icg/ENA           +24.82 ps
   setup  clk      g_lane[2].u_lane.s6_energy[8]_reg/D                        +25.57 ps
   setup  ctl_clk  scan_out[8] (output)                                       +4728.34 ps
   hold   clk      u_regfile.coef_word[9][22]_reg/SI  (FF)                    +7.81 ps
   hold   clk      g_lane[0]...g_channel[8].pedestal_value[4]_reg/SI          +8.25 ps
   hold   clk      u_regfile.coef_word[20][16]_reg/SI                         +8.39 ps
   hold   ctl_clk  u_regport.wdata_pin_q[24]_reg/D  (FF)                      +11.26 ps

Sign-off names the same worst setup path, from ``cfg_addr[0]_reg/QN`` to lane
2's phase clock-gate enable, which r09 describes: the ICG's clock pin is
reached earlier than the flops behind it. The worst hold is a scan shift
path inside the register file, ``coef_word[14][22]_reg/QN`` to
``coef_word[9][22]_reg/SI``.

Record sign-off and the project's checks
----------------------------------------

The four views were written again (``make views NUM_THREADS=12``) and
committed (1b53ade). A clean clone of 1b53ade, with
``build`` linked to the stage cache, rebuilt only the views (every stage key
matched) and ran ``signoff run signoff/bcid.toml --out build/signoff/bcid.record
-j 11 --record`` beside ``make final-checks NUM_THREADS=4``. The verdict
(18 minutes)::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bcid: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures went into ``runs/signoff.csv`` (commit 5d345b2). The project's
own checks all passed: the four-state reset simulation and its failing copy,
the scan shift through all nine chains (0 wrong bits), the floorplan check
(55.93%, SLVT 15.26% of 73,701 cells), the clock report, the clock tree check
(``clk`` at SS 305.1 to 365.8 ps, spread 60.7 ps) and its failing copy, the
views check and its two faulty models, and the routed timing report::

   views_pins: PASS, 273 pins match the layout by name, direction, edge and layer
   views_compare: PASS at SS, every bounded difference within 8.0 ps
   views_compare: PASS at TT, every bounded difference within 8.0 ps
   views_compare: PASS at FF, every bounded difference within 8.0 ps
   views_compare: FAIL, 9 differences at SS over the bound or unmatched    (faulty model)

Port windows, setup at SS and hold at FF: ``in_*`` +275.4 / +9.5 ps,
``out_*`` +310.0 / +40.7, ``reg_*`` inputs +4818.5 / +11.3, outputs
+4753.9 / +51.9, ``scan_in`` 0 to 7 +277.0 / +9.2, ``scan_out`` 0 to 7
+233.8 / +52.6, ``scan_in[8]`` +4807.7 / +25.8, ``scan_out[8]`` +4728.3 /
+95.3. Every read-port group is closed, lane 2's coefficient read binds at
+38.4 ps (``doc/read_ports.rst``).

Release sign-off
----------------

Commit 5d345b2 (the recorded ``runs/signoff.csv``) was cloned afresh,
with ``build`` linked to the same stage cache, and
``signoff run signoff/bcid.toml --out build/signoff/bcid -j 11 --release``
ran alone (22 minutes)::

   PASS  lock         2 of 2 items passed
   PASS  rebuilt      4 of 4 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS bcid: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equalled its recorded value. This is release 1.0.

The commit that adds the Release 1.0 section to the README (c2d196d, which
changes only the README, doc/ and runs/ against 5d345b2) was cloned afresh
and signed off by ``make signoff NUM_THREADS=12
SIGNOFF_FLAGS=--release``, which rebuilt the views, ran sign-off with
``--release`` and then ``make final-checks``: SIGNOFF PASS (30 passed), and
every project check passed again with the same figures. The tag ``v1.0``
marks c2d196d.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - r08
     - r10
     - r11
   * - setup slack, SS / TT / FF (func)
     - +12.2 / +218.0 / +316.4 ps
     - +15.2 / +216.4 / +315.2 ps
     - +17.3 / +217.4 / +316.1 ps
   * - hold slack, SS / TT / FF (func)
     - +17.2 / +12.0 / +1.7 ps
     - +17.9 / +11.9 / +8.1 ps
     - +15.1 / +11.3 / +7.8 ps
   * - hold slack, SS / TT / FF (shift)
     - +17.2 / +12.0 / +7.0 ps
     - +17.9 / +11.9 / +8.1 ps
     - +15.1 / +11.3 / +7.8 ps
   * - worst slew, SS / FF
     - under 320 ps
     - 323.7 ps at FF (16 pins over)
     - 290.3 / 248.6 ps
   * - clock latency, skew, port skew, clock slew (SS)
     - 341, 61, 37, 50 ps
     - 342, 60, 36, 50 ps
     - 341, 61, 36, 50 ps
   * - placed cells, utilization, SLVT share
     - 73,693, 55.92%, 15.27%
     - 73,699, 55.93%, 15.26%
     - 73,701, 55.93%, 15.26%
   * - power (workload, TT), static IR drop
     - 85.8 mW, 1.62%
     - 85.8 mW, 1.62% (11.3 mV)
     - 85.8 mW, 1.62% (11.3 mV)
   * - wire length, vias
     - 446,433 um, 754,273
     - 446,365 um, 754,126
     - 446,504 um, 754,496
   * - router markers, DRC markers
     - 0, 0
     - 0, 0
     - 0, 0

Not done or still open
----------------------

- Hold at FF is +7.8 ps, above the +6 ps goal; the ECO repairs hold to
  +8 ps on its own extraction before the reroute, and the reroute took
  0.4 ps of that.
- The ECO converges only by routing every signal wire again (161 minutes);
  the incremental path that keeps unchanged wires did not converge in three
  attempts (r08, r09, r10).
- The split rule acts on nets of eight loads or more only. A smaller net
  near the limit on the old wires (``_002718_``, three loads) was left, and
  ended under 288 ps after the reroute; a future ECO could see such a net
  cross the limit after its reroute.
