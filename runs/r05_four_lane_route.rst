Run r05: four-lane build with the exact outline, M7 straps and padding
======================================================================

The four-lane build was redone with the die sized exactly 3:2 (202.500 x
135.000 um) with a 20% growth allowance, and with 0.544 um M7 supply straps on
a 2.7 um pitch.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (``build/bcid/reports``, logs)
   * - placement
     - 68,389 cells, 53.19% utilization, 16.33% SLVT, +38.7 ps setup at SS
       (ideal clocks), every read-port group closed
   * - clock tree
     - SS setup +2.5 ps and FF hold +6.0 ps after repair; insertion 290 to
       395 ps at SS, 104 ps skew
   * - global route
     - no overflow (M2 55%, M3 43%, M4 35%, M5 15%, M6 26%, M7 2%), SS setup
       +2.4 ps, FF hold +4.8 ps, 56% utilization
   * - detailed route, first pass
     - 21,229 markers in 17 minutes at 8 threads

Most markers were again M2 end-of-line keep-out and M3 spacing at cell
pins, and 23,287 of 72,039 neighbouring cell pairs abutted. The run was
stopped and the placement legalized with one free site beside every cell
(``set_placement_padding -global -left 1 -right 1``). Global route then gave
+1.3 ps setup and +5.6 ps hold with no overflow, but the first detailed pass
still left 20,601 markers::

   Viol/Layer          M1     M2     V2     M3     V3     M4
   Metal Spacing      165    323      0   1982      0    692
   Recheck             14   2902      0   2043      0    881
   Short                0    930     29    177     27    591
   eolKeepOut           0   5448      0    524      0   1085

Padding therefore removed only 3% of the markers, and abutment was not their
main cause. The M5 straps stand on a 2.16 um pitch, two and a half times as
dense as the kit's reference grid, and each crossing with an M2 rail carries a
via stack through M3 and M4. A variant with a 5.4 um M5 pitch gained 6% of the
M3 and 2.5% of the M4 routing resource at global route and met timing there
(+1.0 ps setup, +6.0 ps hold). The second detailed pass of the padded run was
going down (11,302 markers at 60% of the pass), so that run was kept.
