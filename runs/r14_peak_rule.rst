Run r14: layout of the peak-sample rule
=======================================

r14 is the first layout of the RTL that places each tagged pulse on its
largest sample (commit 561cabe). Its flow differs from r13's in two settings:
global route repairs hold with a 20 ps margin instead of 12, and the list of
pins without access is empty. A copy of the working tree at commit 6a8390b
ran ``make final NUM_THREADS=12`` from synthesis on, every layout stage at 12
threads, on a machine whose build cache was empty.

Synthesis and placement
-----------------------

The new channel state keeps f[m−1] > f[m−2] as one flop instead of the upper
bits of f[m−2], and stores the pileup flags and s[m−5] in the history word, so
the block is smaller than release 1.0's RTL at synthesis:

.. list-table::
   :header-rows: 1

   * - Synthesis, four lanes
     - release 1.0 RTL (f69da56)
     - r14 (561cabe)
   * - cells
     - 69,429
     - 68,629
   * - area with the macros
     - 12,598.4 um2
     - 12,371.1 um2
   * - flops
     - 11,467
     - 10,639

The floorplan gave the same die as before, 202.500 x 135.000 um with a
198.180 x 130.680 um core (484 rows). Placement::

   place: global placement done at 587 s
   parity room: 40 S1 sample registers placed one row from their pedestal registers
   spares: 80 clusters of 1.196 um2 for 9624.0 um2 of cells
   spares: 104 clusters, 1040 cells, 124.3 um2, 1.29% of the cell area
   place: after placement: 69168 cells, 9888.0 um2 with taps, utilization 52.64% of the core, 47.41% of the free rows, SLVT 17.86%

``make check`` on this placement failed one of 84 items::

   check_floorplan: FAIL 89.9% of cells within 10 um of a spare cluster (at least 90%), farthest 32.9 um

The serpentine deal of clusters by bin area puts them at the centroids of the
dense bins whatever those already cover. Raising the share to 1.1% (89
clusters, r15's first try) gave 88.7%, so the count was not the cause. The
flow now puts each cluster where it brings the most cells not yet within
10 um of one (r15 below). r14 itself went on with its first placement, so its
spare clusters are not those of the current flow.

Tree and global route
---------------------

::

   cts: after the tree, worst setup -221.7 ps, hold -46.7 ps
   [INFO RSZ-0032] Inserted 1516 hold buffers.
   cts: SS worst setup 2.1 ps, worst hold 21.1 ps
   cts: FF worst setup 328.3 ps, worst hold 6.0 ps
   groute: before repair, worst setup -50.2 ps, hold 2.6 ps
   [INFO RSZ-0032] Inserted 4293 hold buffers.
   groute: SS worst setup 2.9 ps, worst hold 42.2 ps
   groute: FF worst setup 314.7 ps, worst hold 17.2 ps
   Design area 14526 um^2 56% utilization.

The 20 ps hold margin found 4,048 endpoints below it and inserted 4,293
buffers (r13: 1,353 at 12 ps), which took the repair to 1,443 s. Hold at FF
stopped at +17.2 ps, 2.8 ps short of the margin. The global route had no
overflow (M2 55.5%, M3 42.3% before repair). The worst setup endpoints are
the phase clock-gate enables of the lane configuration (+2.9 ps) and the
histogram FIFO's write pointer (+4.1 ps), as in earlier runs; no lane
datapath register is among them.

Detailed route
--------------

The router ran at 12 threads with its session pinned to 12 of the 15 cores,
while the placement runs r15 used the other three, and ended clean in
108 minutes (peak 34.0 GB) against r13's 266, whose router shared the machine
with up to six more threads::

   [INFO DRT-0199]   Number of violations = 20359.     (0th pass, 23 min)
   [INFO DRT-0199]   Number of violations = 2973.      (1st pass, 33 min)
   [INFO DRT-0199]   Number of violations = 2192.      (2nd pass, 25 min)
   [INFO DRT-0199]   Number of violations = 43.        (3rd pass, 19 min)
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   droute: 0 router markers

ECO and final stage
-------------------

The routed block met setup, and hold at FF failed on one endpoint only, the
first flop of scan chain 6 behind its ``scan_in`` port buffer, which the
global-route estimate had read at about +13 ps::

   eco: before repair, worst setup 8.9 ps, hold -8.8 ps
   g_lane[0].u_lane.s4_crossing_reg/SI (SDFHx1_ASAP7_75t_R)  230.39  221.56   -8.84 (VIOLATED)
   g_lane[0].u_lane.s5_channel[1]_reg/SI (SDFHx1_ASAP7_75t_R)  228.76  234.56    5.80 (MET)
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: repaired in 90 s, worst setup 8.9 ps, hold 9.2 ps
   eco held: 4886 nets held with 91562 wire and via boxes and 9354 patches, 71906 nets outside the windows held without shapes, in 23 s
   eco held: 0 router markers on 0 listed nets, wrote build/bcid/8_eco_routed.def in 62 s
   eco held: 0 markers between listed and other signal nets, 0 nets for the next round, in 48 s
   eco: held-wire route passed in round 1, 119 s, design_is_routed passes, every other wire held, wrote build/bcid/8_eco.odb
   eco: done in 250 s
   final: SS worst setup 8.9 ps, worst hold 26.8 ps
   final: FF worst setup 312.1 ps, worst hold 9.2 ps

This is the first layout in which the ECO's held-wire route passed: six nets
in one round, against the full reroute of 161 minutes in r11. The other
endpoints kept the margin that global route gave them, so the 20 ps margin
did what it was set for, except at the chain heads behind the scan input
ports.

Sign-off
--------

``signoff run signoff/bcid.toml -j 12`` ran in a clone of commit 6a8390b
beside the locked limits, with r14's build linked in and r14's views copied
into ``views/`` (not committed). It passed 29 checks and failed the record
only, because ``runs/signoff.csv`` holds release 1.0's figures and the new
RTL has fewer registers::

   FAIL  record       17 of 18 items passed, 0 s
           fail timed_endpoints: 56022, recorded as 59850 (within 1.2e+03)
   SIGNOFF FAIL bcid (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - r11 (release 1.0)
     - r14
   * - setup at SS, TT, FF (ps)
     - +17.3, +217.4, +316.1
     - +8.9, +220.5, +312.1
   * - hold at SS, TT, FF (ps), both modes
     - +15.1, +11.3, +7.8
     - +26.9, +14.7, +8.8
   * - utilization
     - 55.93%
     - 56.09%
   * - placed cells
     - 73,701
     - 76,981
   * - IR drop
     - 1.62%
     - 1.62%
   * - power (workload)
     - 85.8 mW
     - 86.1 mW
   * - DRC, LVS, router markers
     - 0, pass, 0
     - 0, pass, 0

The worst setup path runs from lane 1's ``s0_channel[3]`` to
``coef_index[5]_reg`` in the register file's read, and the worst hold path
from ``scan_in[7]`` to ``out_channel[1]_reg/SI``.

The project's own checks on r14's final database: ``scripts/scan_shift.sh``
passed on all nine chains, and ``scripts/check_clock_tree.tcl`` passed (clk
309.4 to 363.7 ps at SS, spread 54.3 ps). ``scripts/check_floorplan.tcl``
failed four spare items, because the database that the ECO makes from the
spliced DEF had lost the spare counts that placement records as block
properties (``placement recorded 0 spare clusters``); routed utilization
56.09% and SLVT 16.29% passed. The ECO now carries the counts over (commit
after this run: with it, the ECO and final stage run again on r14's routed
database gave the same repair and 84 of 84 items passed, 90.2% of the cells
within 10 um of a cluster). The views check (``scripts/views_check.sh``,
without its faulty models) passed at SS, TT and FF with 273 pins matching the
layout. The routed timing report closed every read-port group (worst lane 3
coefficient read +88.8 ps, against +38.4 ps in r11), and the port windows
were::

   ports: in_* inputs          72        261.0         17.1
   ports: out_* outputs        92        271.1         39.1
   ports: reg_* inputs         50       4790.6         19.7
   ports: reg_* outputs        33       4746.7         48.3
   ports: scan_in 0 to 7        8        282.2          9.2

.. image:: r14_layout.png

The picture (``runs/r14_layout.png``) was written from r14's final database
by ``scripts/layout_picture.tcl`` (cells coloured by unit) and reduced to 256
colours.

What r14 leaves open: it is not the current flow's layout (its spare clusters
were placed by the earlier rule, its input port buffers by the earlier
connection, and its ECO database lacks the spare counts), so its views are
not committed, and a record run on the current flow's layout must replace
release 1.0's ``runs/signoff.csv``.

Run r15: placement of the current flow
--------------------------------------

A copy of commit 8db1800's flow (the same as r14's apart from
``flow/spares.tcl``) ran ``make place check early`` from r14's scan-swapped
database, at 12 threads pinned to three cores. Global placement repeated
r14's (both ended at iteration 1163 with the same wire length). With
clusters placed by the cells they reach::

   spares: 104 clusters, 1040 cells, 124.3 um2, 1.29% of the cell area
   check_floorplan: ok   spare clusters follow the cell density in 9 regions (0 off)
   check_floorplan: ok   91.5% of cells within 10 um of a spare cluster (at least 90%), farthest 32.1 um
   check_floorplan: 84 passed, 0 failed

The copy without a cluster failed as it must, and ``signoff run --early``
passed (placement, constrained, exceptions, sdc).

.. list-table::
   :header-rows: 1

   * - Placement figure
     - r13
     - r14
     - r15
   * - cells with taps and spares
     - 69,643
     - 69,168
     - 69,168
   * - utilization of the core
     - 53.74%
     - 52.64%
     - 52.64%
   * - SLVT share
     - 16.04%
     - 17.86%
     - 17.86%
   * - cells within 10 um of a cluster
     - 90.2%
     - 89.9%
     - 91.5%
   * - global placement
     - 940 s
     - 587 s
     - 575 s

Run r16: the current flow to detailed route
-------------------------------------------

r16 continued r15's placement, made again with the input port fix (same cell
count and utilization, ``make check`` 84 of 84, early sign-off and
``scripts/scan_shift.sh`` on the placed database passing), through the tree
and global route at 12 threads on three cores, then the detailed route at
12 threads on 12 cores of its own::

   groute: SS worst setup 3.2 ps, worst hold 37.9 ps
   groute: FF worst setup 314.8 ps, worst hold 11.9 ps
   [INFO DRT-0199]   Number of violations = 20717.
   [INFO DRT-0199]   Number of violations = 2954.
   [INFO DRT-0199]   Number of violations = 2237.
   [INFO DRT-0199]   Number of violations = 67.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   droute: routed in 6852 s
   eco: before repair, worst setup 10.1 ps, hold 7.0 ps
   eco: after Vt swaps, worst setup 10.1 ps, hold 7.0 ps, 2 slew faults, 0 ports without a buffer

The router ended clean in 114 minutes (peak 32.6 GB). The ECO found hold at
FF 1 ps under its 8 ps aim and two pins over the slew limit at SS, 321.1 ps
against 320 ps, both loads of ``_007764_``, the output of lane 0's
``s1_raw[3]_reg`` (SDFHx1, three loads, 318.5 ps at the driver). The net
split rule needs eight loads, and ``repair_design`` stopped with RSZ-0074 on
another net (``net787``). The ECO now sizes up the driver of a net that
still breaks the limit (commit b4c5bed)::

   eco: _007764_ driver g_lane[0].u_lane.s1_raw[3]_reg SDFHx1_ASAP7_75t_R to SDFHx2_ASAP7_75t_R
   eco: 1 drivers sized up, 0 slew faults left
   eco: repaired in 85 s, worst setup 10.1 ps, hold 13.3 ps
   eco: 7 nets to route with every other wire held, wrote build/bcid/8_eco_patched.def
   eco: held-wire route passed in round 2, 346 s, design_is_routed passes, every other wire held, wrote build/bcid/8_eco.odb
   final: SS worst setup 10.0 ps, worst hold 41.6 ps
   final: FF worst setup 322.5 ps, worst hold 13.3 ps

Sign-off of r16
---------------

The views written by ``make views`` were committed (2a853e0). In a clean
clone of 2a853e0 beside the locked limits, ``signoff run signoff/bcid.toml
--record -j 12`` ended with SIGNOFF PASS (29 checks passed; frozen,
antenna, levels, faults and record not applicable) and wrote
``runs/signoff.csv`` (87ad36c). In a clean clone of 87ad36c, ``signoff run
signoff/bcid.toml --release -j 12`` ended with::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bcid: 30 passed; not applicable: frozen, antenna, levels, faults

Figures of that run (``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - r16
   * - Setup at SS / TT / FF, ``func``
     - +10.0 / +229.2 / +322.5 ps (worst: lane 1 ``s0_channel[3]`` to ``coef_index[5]``)
   * - Hold at SS / TT / FF, ``func`` and ``shift``
     - +41.6 / +27.7 / +13.4 ps (worst at FF: ``scan_in[5]`` to lane 0 ``s5_channel[1]`` SI)
   * - Worst slew, capacitance
     - 257.8 ps at SS, 254.7 ps at FF; 11.8 fF of 23.04
   * - Utilization, placed cells
     - 56.14%, 77,142
   * - IR drop
     - 1.62% (11.4 mV, VSS) at 86.1 mW
   * - Wire length, vias
     - 443,539 um (M2 to M7), 760,675
   * - Timed endpoints
     - 56,022

The project's own checks, ``make final-checks`` in the same clone:
``scripts/run_xprop.sh`` passed (and failed on its faulty copy),
``scripts/scan_shift.sh`` shifted every one of the nine chains with 0 wrong
bits, ``scripts/check_floorplan.tcl`` passed 84 of 84 (utilization 56.14%,
SLVT in 16.24% of 77,142 cells), and ``scripts/check_clock_tree.tcl``
passed: clk 285.0 to 362.9 ps at SS (spread 77.9 ps, at most 141.1),
ctl_clk 108.6 to 115.9 ps. ``make views-check`` passed at SS, TT and FF (273 pins) and
failed on both faulty models, ``make timing-routed`` closed every read-port
group (worst lane 2 coefficient read +75.6 ps, doc/read_ports.rst) and every
port window (``in_*`` +240.4 / +25.1 ps, ``out_*`` +266.4 / +43.5 ps), and
``make digest-check`` wrote ``runs/release_1.1.digest`` and failed on the
moved cell and the moved wire. The whole target ended with exit status 0.

.. image:: r16_layout.png

The picture (``runs/r16_layout.png``) was written from r16's final database
by ``scripts/layout_picture.tcl`` and reduced to 256 colours.
