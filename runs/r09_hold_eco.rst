Run r09: hold margin at FF by an ECO reroute
============================================

The build folder began empty on a new machine. Commit 0ca5770 was built by
``make route NUM_THREADS=12`` from synthesis through detailed routing, and
every stage repeated r08 exactly: the same placement, tree and global-route
reports (byte for byte against a second clone built to global route), and
the same router marker counts (21,214, 2,974, 2,338, 70, 1, 1, 0). The
machine is slower than r08's: detailed routing took 155 minutes against 78.
The ECO stage was then rewritten to repair hold on the routed database and
run on that database (commit 564dbf3). Its reroute had not ended when the
session closed, so r09 has no final database, views or sign-off run.

Hold at the SRAM write enable
-----------------------------

The worst hold endpoint of r08, the write enable of lane 0's histogram RAM at
FF, had +16.6 ps at global route and +1.7 ps after detailed routing and
extraction. The path is two cells long: the enable flop's QN drives a NOR2,
which drives ``we_in`` across the macro's pin-access channel. The macro's
typical-only view asks 50 ps of hold at every input, at every corner, which
makes its pins the tightest hold endpoints in the block. From
``report_checks -path_delay min -corner FF`` on both databases::

                                   global route   routed, extracted
   launch clock at the flop          215.59           191.85
   flop CLK to QN                     49.72            44.46
   NOR2 (macro_write)                 35.44            30.42
   wires to we_in                     10.10             7.76
   data arrival                      310.85           274.50
   capture clock at the macro        256.36           233.18
   reconvergence pessimism           -20.15           -18.34
   library hold time                  50.00            50.00
   slack                             +16.63            +1.66

The launch and capture branches both shrank by 23 to 24 ps on the real
wires, so the clock tree is not the cause. The data path lost 15.6 ps, 10.3
of it in the two cells, whose loads fell from 5.8 to 4.0 fF and from 10.7 to
9.2 fF. The global-route estimate at FF overstates the capacitance of short
nets, so a two-cell path into a 50 ps hold requirement reads 15 ps better at
global route than it is. Global route's 12 ps hold margin is measured on that
estimate and cannot hold such a pin.

The fix is hold repair on the routed database, on its own extraction, in the
ECO (``flow/eco_repair.tcl``). The ECO's extraction has matched sign-off's to
0.1 ps on this block (r08: +1.66 ps in both), and it repairs to +8 ps, 2 ps
above the +6 ps that the block keeps for integration.

ECO
---

The ECO now runs in two layers. ``flow/eco.tcl`` extracts the routed wires in
a session of its own and then runs ``flow/eco_repair.tcl`` up to four times.
Each attempt reads the routed database afresh, swaps Vt for setup, and, unless
setup, hold (at least +8 ps), slew and port buffers are all met, locks every
placed cell, inserts hold buffers, legalizes only new and resized cells,
destroys the wires of every changed net and of the nets of cells beside them,
and reroutes them incrementally. When the router stops on a pin without access
(DRT-1231), the driver adds that pin's net to the nets to destroy and starts
the next attempt, which repeats the same repair.

The first run of the new ECO stopped in repair_design::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin
   'load_slew794/Y' and net 'net794' at grid (196935, 113715): found route
   to 1 pins, expected 12

No slew or capacitance limit was broken on the routed block, and the buffer
had been added only for the 20% slew margin of the earlier stages. The ECO now
runs repair_design only when a Liberty limit is broken.

The second run (``make eco NUM_THREADS=12``, commit 564dbf3) repaired and
legalized in 148 s::

   eco: before repair, worst setup -4.9 ps, hold 1.7 ps
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   eco: after Vt swaps, worst setup 12.2 ps, hold 1.7 ps, 0 slew faults, 0 ports without a buffer
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: repaired in 148 s, worst setup 12.2 ps, hold 8.2 ps
   eco: 14 nets changed
   eco: 149 nets to reroute

Only one endpoint was under the +6 ps goal (the write enable at +1.66 ps).
The other five lay between +6.96 and +7.90 ps, three of them scan inputs
(``overflow_clear``, ``minimum_target_q``, ``coef_word[20][17]``) and one
the address of the same RAM.

.. list-table::
   :header-rows: 1

   * - ECO figure, flow extraction
     - before
     - after repair, before reroute
   * - setup at SS
     - -4.9 ps
     - +12.2 ps (one Vt swap)
   * - hold at FF
     - +1.7 ps
     - +8.2 ps (six hold buffers)
   * - cells
     - 73,693
     - 73,699

The incremental detailed route did not stay local. Its first pass worked
through the whole block and left 2,491 markers, and each pass took 33 to 38
minutes at 12 threads, about as long as a pass of the full route::

   [INFO DRT-0199]   Number of violations = 2491.     (0th pass, 38 min)
   [INFO DRT-0199]   Number of violations = 1858.     (1st pass, 33 min)

Ten minutes into the third pass the router reported the same pin as in
r08's first ECO version, and went on routing::

   [ERROR DRT-1231] Pin u_core_regs.lane_rdata_q\[3\]_reg/SE does not have access point
       Completing 40% with 1848 violations.

That flop sits at (91.7, 51.8) um, far from every cell that the repair added
or moved (the nearest, at the scan input of ``minimum_target_q``, is at
(136.4, 67.5) um), and its scan-enable net (``net606``, 17 pins) was not
touched. The full route from global guides found an access point for
it, so the existing wires around it are the likely cause, though that was not
confirmed. This is the
case that the ECO's retry is for: when the attempt ends, the driver adds that
pin's net to the nets whose wires are destroyed and repeats the repair. The
attempt was stopped at 16:24, its DRT-1231 already known, and the retry has
not run. Since the router went on for what would have been another hour, the
driver now stops an attempt at the first DRT-1231 and starts the next one at
once (tried on a stand-in repair script only). Counting
r08's first ECO version, which met the same pin, this is the second attempt
at the reroute path.

What limits setup
-----------------

At global route the worst setup endpoint is the enable of a phase clock gate
in lane 2's configuration, +10.58 ps at SS (``7_groute_setup.rpt``)::

   cfg_addr[3]_reg/CLK                        412.54   launch clock
   cfg_addr[3]_reg/QN   (8 loads)             541.37
   _091164_ NOR2x1 SL   (12 loads)            609.04
   _091186_ AND3x1      (4 loads)             715.90
   _093358_ INVx1       (4 loads)             809.17
   place3454 BUFx5      (8 loads)             876.49
   _097714_ OR3x1                              982.86
   _097716_ NAND2x1                           1074.82
   _107306_ AO21x1 -> u_icg/ENA               1120.40   data arrival
   u_icg/CLK                                  1215.12   capture clock
   library setup time                          -63.38
   slack                                       +10.58

The gate's clock pin is reached 138 ps before the launching flop's (274 against
412 ps), because the 138 ps of tree below the gate balances the registers
behind it, and the ICG asks 63 ps of setup. Together they take 201 ps of the
941 ps period, and the enable, a decode of the configuration address, has six
cells with fanouts up to 12 in the rest. The tree is right to clock the gate
early, so the cause lies in the enable's depth. Registering the decoded
enable would remove it, but that changes the RTL, and the endpoint has met
timing with margin at every stage since r05, so the RTL is left as it is.

The second endpoint, ``u_core_regs.regfile_rdata_q[0]`` (+11.61 ps at global
route, the one the ECO's Vt swap repairs on the routed block), is the register
file's read-data mux. Its path runs from ``cfg_addr[0]`` through a decode
whose AND2x2 drives 22 fF at a 176 ps slew into an INVx1 (``_103394_``, 100 ps),
then seven mux levels. The weak decode stage is where the Vt swap acts.

On the r08 layout (rebuilt below) lane 2's coefficient read is the binding
read port, +34.9 ps at SS with 731.3 ps of cell and 96.6 ps of wire delay
(``make timing-routed``)::

   coef_index[12]_reg/CLK                376.9   launch clock
   coef_index[12]_reg/QN  (6 loads)      540.0
   _075478_ INVx1                        634.9
   _087406_ NOR2x1        (7 loads)      746.4
   _087407_ AND3x1                       800.2
   place3988 BUFx10       (46 loads)     840.2
   place3987 BUFx6f       (15 loads)     952.8
   _088019_ AO32x1 .. _088038_ OR5x1    1165.6   word mux, four levels
   place3218 BUFx6f                     1194.1
   g_lane[2].u_lane.coef_q[9]_reg/D     1204.7   data arrival
   capture clock                        1265.9   (reconvergence +30.9)
   slack                                 +34.9

Three things limit it: the launching index register is clocked 52 ps after
the capturing flop (21 ps after reconvergence pessimism), the word select is
decoded once and buffered to about 60 mux inputs, and the mux output crosses from
the register file in the middle band to lane 2 through a BUFx6f. None of these
has been changed.

Views on the r08 layout
-----------------------

After the ECO attempt was stopped, r08's ECO (one Vt swap, from commit
0ca5770) was run on r09's route database in a folder of its own, followed by
the final stage, the views at SS, TT and FF (with the outputs unloaded) and
``scripts/views_check.sh``. That layout is r08's. The check passed::

   views_pins: PASS, 273 pins match the layout by name, direction, edge and layer
   views_compare: PASS at SS, every bounded difference within 8.0 ps
   views_compare: PASS at TT, every bounded difference within 8.0 ps
   views_compare: PASS at FF, every bounded difference within 8.0 ps

.. list-table:: Hold, model minus flat, with derates (worst against worst)
   :header-rows: 1

   * - Pins
     - SS
     - TT
     - FF
   * - inputs
     - +16.8 ps
     - +12.8 ps
     - +11.0 ps
   * - outputs
     - +11.3 ps
     - +8.0 ps
     - +5.6 ps

The two faulty models of ``tests/cases/views_faults.tcl``, written from the
same layout, failed as they must::

   views_compare: FAIL, 9 differences at SS over the bound or unmatched
   views_compare: FAIL, 3 differences at FF over the bound or unmatched

The port windows of the same layout (``scripts/port_windows.tcl``) are in
the integration notes. The smallest is hold at the ``in_*`` inputs at FF,
+8.5 ps. No sign-off run was made on this copy, which is r08's layout.

Not done or still open
----------------------

- The ECO's reroute did not finish, so neither the hold repair nor the
  reroute path has been signed off. The next step is to let it run to its
  end on the r09 route database (about two hours on this machine) and sign
  off the result. A repair before detailed routing (hold buffers at the SRAM
  inputs at global route, where the estimate reads those paths 15 ps
  optimistic) would avoid a second route and is the alternative.
- The views check has run on r08's layout, not yet on one with the hold
  repair.
- The clock-gate enable and the register file read were analysed at global
  route only.
