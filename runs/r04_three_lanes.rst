Run r04: three-lane build
=========================

``LANES`` = 3 was built in ``build/l3`` while the lane count was three
(``runs/r01_lane_count.rst``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - placement
     - 53,060 cells, 55.6% utilization, 17.6% SLVT, +48.6 ps setup (ideal clocks)
   * - global route
     - no overflow, SS setup +2.1 ps, FF hold +6.1 ps
   * - detailed route, first pass
     - 18,777 markers in 17.5 minutes at 8 threads
   * - detailed route, second pass
     - 14,333 markers at 40% of the pass, then stopped

The congestion map at global route showed one hot band in the middle west,
where the register file's read multiplexers and the per-channel state of the
lanes meet, and a lightly used east third. The run was stopped when the lane
count was set back to four.
