Run r06: first whole sign-off run of the routed block
=====================================================

The padded four-lane build of r05 was routed by ``flow/droute.tcl`` at 12
threads in 65 minutes: 20,601 markers after the first pass, 3,046 after the
second, 2,183, 82 and 3 after the next three, and none after the seventh.
``flow/final.tcl`` filled it, extracted it and streamed the GDS, and
``signoff run signoff/bcid.toml`` then ran every check on that database.

::

   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 9 pins over; worst _091136_/B1 0.3298 ns (at most 0.32)
           fail port_buffers: 11 ports meet logic with no buffer or pad between: ctl_rst_n, reg_req, rst_n, scan_in[8], scan_out[0] and 6 more
   FAIL  slack        33 of 36 items passed
           fail setup/func/SS: -0.003526 ns (at least 0), cfg_addr[0]_reg/QN to g_lane[1].u_lane.u_config.g_channel[20].u_phase_gate.u_icg/ENA; 2 of 23891 endpoints miss
           fail hold/func/FF: -0.000379 ns (at least 0), g_lane[1].u_lane.u_state.g_channel[2].value[19]_reg/QN to g_lane[1].u_lane.u_state.g_channel[6].value[19]_reg/SI; 1 of 23886 endpoints miss
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL bcid (not signed off): 26 passed; failed: slack, electrical, record

Every other check passed: bench, coverage (100% of lines and branches with
two written exclusions), mutants (30 of 30, 19 of 20 in control logic),
gate simulation, equivalence, RTL comparison, structure, crossings, placement,
macros, grid, routing, parasitics, corners, clocks, sdc, constrained,
exceptions, power and goals. ``record`` failed because ``runs/signoff.csv``
had no row yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, SS / TT / FF (func)
     - -3.5 / +211.3 / +313.8 ps
   * - hold slack, SS / TT / FF (func)
     - +19.8 / +9.6 / -0.4 ps
   * - clock latency and skew (SS)
     - 345 ps, 61 ps; port skew 38 ps; clock slew 46 ps
   * - utilization
     - 55.61% (72,571 placed cells with taps, 10,531 um2, 8 macros)
   * - power (workload, TT)
     - 85.8 mW, of which 55.3 mW in the macros and 9.4 mW in the clock
   * - static IR drop
     - 1.62% (11.3 mV), fed at the ends of the M9 straps
   * - router markers, DRC markers
     - 0, 0
   * - SLVT share (``scripts/check_floorplan.tcl``)
     - 15.48%

The project's own checks of the same database passed: the floorplan,
utilization, SLVT and pin check (75 of 75) and the scan shift through all
nine chains (``scripts/scan_shift.sh``).

The two setup misses end on the enable of a per-channel clock gate, behind the
address decode of the lane configuration registers, and the hold miss is one
scan path. The ports without a buffer drive a synchronizer or a scan flop
directly, so ``repair_design`` never saw a reason to buffer them. All are fixed
by the scripted ECO stage (``flow/eco.tcl``, r07).

Routed read ports
-----------------

``flow/report_routed.tcl`` (``make timing-routed``) was run later on the same
database with its SS parasitics (``9_final_SS.spef``). It agrees with the
sign-off run on the worst setup path (-3.53 ps, TNS -5.34 ps, hold at SS
+19.82 ps), and every read-port group is positive on the routed wires. Cell
and wire delay are summed along the worst path into each group::

   read port                flops   slack ps    cell ps    wire ps
   lane 0 bound step 1          8      497.3      299.5       23.3
   lane 0 bound step 3          8      328.8      461.4       45.6
   lane 0 coef                 30      101.7      728.7       33.0
   lane 1 bound step 3          8      311.6      462.5       26.2
   lane 1 coef                 30      109.5      725.9       24.4
   lane 2 bound step 5          8      358.1      482.5       22.5
   lane 2 coef                 30       35.7      736.5       92.0
   lane 3 bound step 3          8      336.2      465.6       16.8
   lane 3 coef                 30      125.7      699.1       30.1

(Excerpt: the first and worst bound step and the coefficient read of each
lane; the other bound steps lie between +311.6 and +587.5 ps.) The
coefficient reads are the binding ones, and lane 2's carries the longest wire
(92 ps).
