Run r08: make signoff from a clean checkout
===========================================

Commit cf0f7e2 was cloned into an empty folder and built by
``make signoff NUM_THREADS=12``. It is the first build with a buffer at every
port from placement on and with slew repaired against a 20% margin, the two
causes of the port_buffers and slew misses of r06. That pass ran from
synthesis through detailed routing and stopped in the ECO. The ECO was then
mended in three steps, each pulled into the same checkout, where
``make signoff`` rebuilt only the ECO stage and the stages after it, because
the stage keys of synthesis to detailed route had not changed. The last of
these passes (commit 7fb4d42) ran the ECO, the final stage, the views, the
whole sign-off run and the project's own checks of the final layout.

Two earlier clean attempts stopped at placement and were restarted from an
empty folder. With the port buffers marked dont_touch, global_connect skipped
their supply pins (ODB-0383, 282 open supply pins found by the flow's own
check), and then repair_design could not buffer the nets that they load
(RSZ-3006). The buffers are now left free, and setup repair runs without
buffer removal from the tree stage on.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - synthesis to scan swap
     - 2
     - 69,421 cells, die 202.500 x 135.000 um, core 198.180 x 130.680 um
   * - placement
     - 9
     - 68,532 cells with 141 port buffers, 53.23%, SLVT 16.30%, +37.5 ps
       setup (ideal clocks, estimated wires)
   * - clock tree
     - 1.5
     - +17.9 ps setup at SS, +6.0 ps hold at FF after repair
   * - global route
     - 8
     - no overflow; -41.9 ps setup and -8.6 ps hold before repair, +10.6 ps
       at SS and +11.2 ps hold at FF after it (1,436 hold buffers)
   * - detailed route
     - 78
     - markers 21,214, 2,974, 2,338, 70, 1, 1, 0; peak 34.8 GB
   * - ECO, first version
     - 45
     - -4.9 ps setup and +1.7 ps hold (FF) on the flow's extraction; 6 slew
       buffers, 3 resized cells, 1 Vt swap, 1 hold buffer; reroute of 297
       nets: 3,016 and 1,884 markers, then DRT-1231 on
       u_core_regs.lane_rdata_q[3]_reg/SE, stopped
   * - ECO, final version
     - 1
     - one Vt swap (_103394_, INVx1 to SLVT) brings setup to +12.2 ps; no
       slew fault at the Liberty limit and no bare port, so the routed wires
       are kept
   * - final
     - 1
     - +12.2 ps setup at SS, +1.7 ps hold at FF on the flow's extraction

The ECO first reads the routed block on its own extraction and swaps Vt
(``repair_timing -sequence vt_swap``). When setup, hold, slew at the Liberty
limit and port buffers are then met, it writes the swaps to
``reports/eco_swaps.txt`` and ``flow/eco_swap.tcl`` makes them with odb's
``swapMaster`` on the routed database, in a session of its own. Two versions
before that failed on this database. In the first, the swap ran with no
global route loaded and crashed the router's callback (signal 11 in
``GlobalRouter::addDirtyNet``). In the second, made through the resizer with
the incremental route open, the swap removed the wires of the swapped cell's
two nets, and sign-off found them open (lvs, routing and parasitics each
named ``_037042_`` and ``_047591_``). The placed repair with a reroute is
still the ECO's path when a Vt swap is not enough, and on this database it
did not converge. It stays an open weakness.

The same sign-off run found that the netlist drove 132 ports from inside.
The Verilog writer joins a port to the net of the port's name, and a port
buffer moves its port to a new net, so the final stage now gives each port's
net its port's name (141 renamed). The structure check then passed.

Worst paths at global route
---------------------------

From ``build/bcid/reports/7_groute_setup.rpt`` and ``7_groute_hold.rpt``,
the worst endpoint of each path group on the routed estimate::

   setup  group path   u_core_regs.minimum_write_q_reg/D                     +13.77 ps
   setup  clk          g_lane[2]...g_channel[15].u_phase_gate.u_icg/ENA      +10.58 ps
   setup  ctl_clk      scan_out[8] (output)                                  +4713.83 ps
   hold   clk          u_core_regs.lane_rdata_q[101]_reg/SI                  +11.22 ps
   hold   ctl_clk      u_regport.addr_pin_q[1]_reg/D                         +12.05 ps

The clock-gate enables in the lane configuration stay the worst setup
endpoints, as in r06, because an ICG's clock pin is reached earlier than the
flops behind it. The congestion map at global route is
``runs/r08_congestion.png`` (``7_congestion.png`` reduced with ImageMagick's
``convert -resize 1200x800 -colors 64``). The macros show as blocked, the
densest logic lies west of centre, in the lanes' channel state, and in the
middle, in the histogram units' feed, and no layer overflows (M2 56%, M3 44%,
M4 35%, M5 15%, M6 25%, M7 2% of resource).

Sign-off
--------

``signoff run signoff/bcid.toml`` on the final database (``make signoff``,
commit 7fb4d42)::

   PASS  structure    7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS bcid: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` was not applicable because the clean checkout lay outside the
project's usual folder, where the locked limits are not found. The project's
copy of the limits is the one that the run included, and
``signoff run signoff/bcid.toml --only lock`` in the usual folder passed
(2 of 2 items). The project's own checks
that ``make signoff`` runs after the command all passed: the four-state reset
simulation (and its failing copy), the scan shift through all nine chains
(2,836 bits each, 0 wrong), the floorplan, utilization, SLVT and pin check,
the clock report, and the clock tree check (and its failing copy).

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r08
   * - setup slack, SS / TT / FF (func)
     - -3.5 / +211.3 / +313.8 ps
     - +12.2 / +218.0 / +316.4 ps
   * - hold slack, SS / TT / FF (func)
     - +19.8 / +9.6 / -0.4 ps
     - +17.2 / +12.0 / +1.7 ps
   * - hold slack, SS / TT / FF (shift)
     - 
     - +17.2 / +12.0 / +7.0 ps
   * - slew over the limit, ports without a buffer
     - 9 to 12 pins, 11 ports
     - none, none
   * - clock latency and skew (SS), port skew, clock slew
     - 345 ps, 61 ps, 38 ps, 46 ps
     - 341 ps, 61 ps, 37 ps, 50 ps
   * - clock tree check, clk at SS
     - 
     - 304.6 to 366.0 ps, spread 61.4 ps
   * - utilization
     - 55.61%
     - 55.92% (73,693 placed cells with taps, 10,613 um2, 8 macros)
   * - SLVT share
     - 15.48%
     - 15.27%
   * - power (workload, TT), static IR drop
     - 85.8 mW, 1.62%
     - 85.8 mW, 1.62% (11.3 mV)
   * - wire length, vias
     - 
     - 446,433 um, 754,273
   * - router markers, DRC markers
     - 0, 0
     - 0, 0

Worst paths on the final layout
-------------------------------

From ``build/bcid/reports/9_final_setup.rpt`` and ``9_final_hold.rpt``
(flow extraction, SS for setup and both corners for hold)::

   setup  group path   access_addr[9]_reg/D                                  +611.79 ps
   setup  clk          u_core_regs.regfile_rdata_q[0]_reg/D                  +12.17 ps
   setup  clk          g_lane[2]...g_channel[20].u_phase_gate.u_icg/ENA      +18.31 ps
   setup  ctl_clk      scan_out[8] (output)                                  +4728.41 ps
   hold   clk          g_lane[0].u_hist.u_hist_ram.u_macro/we_in             +1.66 ps
   hold   clk          g_lane[3].u_hist.overflow_clear_reg/SI                +6.96 ps
   hold   ctl_clk      u_regport.addr_pin_q[1]_reg/D                         +11.59 ps

The setup endpoint that the Vt swap repaired, ``regfile_rdata_q[0]``, is now
the worst at +12.2 ps. The worst hold endpoint is the write enable of lane 0's
histogram RAM at FF, whose hold requirement comes from the macro's typical
timing view, which sign-off also marks as an estimate.

Routed read ports
-----------------

``flow/report_routed.tcl`` on the final database and its SS parasitics
(excerpt; the other bound steps lie between +302.8 and +581.4 ps)::

   read port                flops   slack ps    cell ps    wire ps
   lane 0 bound step 3          8      319.5      466.4       48.1
   lane 0 coef                 30      121.3      679.6       65.1
   lane 1 bound step 3          8      302.8      463.3       28.9
   lane 1 coef                 30      114.3      721.8       24.4
   lane 2 bound step 5          8      357.8      482.2       22.3
   lane 2 coef                 30       34.9      731.3       96.6
   lane 3 bound step 3          8      271.8      514.4       30.0
   lane 3 coef                 30      109.4      716.0       28.2

Lane 2's coefficient read is again the binding one, with the longest wire.

Single pass
-----------

A second clean checkout of commit 7fb4d42 ran ``make signoff NUM_THREADS=12``
in one uninterrupted pass. Synthesis, placement, the tree, global route and
the detailed router's marker counts repeated exactly (21,214, 2,974, 2,338
and on to 0), the ECO made the same single Vt swap, and the sign-off command
ended with SIGNOFF PASS (28 checks). Its report.json figures equal this
run's in all 97 but the RTL simulation's run time. The project's own checks
that follow the command were still running when this record was written;
they passed on r08's identical layout.

Not checked and still weak
--------------------------

- Hold at FF is +1.7 ps on the block alone, at an SRAM write enable whose
  hold figure is an estimate from a typical-only view. Hold read 4 to 6 ps worse in flat
  timing at a chip's top than in a block alone on this kit, so the block's
  hold margin at FF does not yet cover integration.
- The ECO's placed repair and reroute did not converge on this database
  (DRT-1231). Only the Vt swap path has been seen to work.
