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

Started at 12 threads, with the session pinned to 12 of the 15 cores so that
the placement run r15 could use the other three::

   [INFO DRT-0199]   Number of violations = 20359.     (0th pass)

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
