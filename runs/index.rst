Runs
====

Each row is one run of the flow on the full-size block. Slack is at SS in
the functional mode, hold at the worst corner, both in ps. Figures up to
placement use ideal clocks and estimated wires, at global route the routed
estimate, and after detailed route the sign-off command's own extraction.
Area is the placed standard-cell area with taps, without the macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - Router / DRC markers
     - Cells, area (um2)
   * - r01 (``r01_lane_count.rst``)
     - 3, 4, 5
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 58,282 / 76,089 / 93,006 cells
   * - r02 (``r02_first_placement.rst``)
     - 4
     - placement
     - +31.7
     - 0
     - -4.9 (ideal clocks)
     - 
     - 
     - 68,368
   * - r03 (``r03_first_route.rst``)
     - 4
     - detailed route, stopped
     - +1.0
     - 0
     - 
     - 0
     - 25,084 after pass 1
     - 68,368
   * - r04 (``r04_three_lanes.rst``)
     - 3
     - detailed route, stopped
     - +2.1
     - 0
     - +6.1
     - 0
     - 18,777 after pass 1
     - 53,060
   * - r05 (``r05_four_lane_route.rst``)
     - 4
     - detailed route, stopped, then padded
     - +2.4, padded +1.3
     - 0
     - +4.8, padded +5.6
     - 0
     - 21,229, padded 20,601 after pass 1
     - 68,389, 10,030
   * - r06 (``r06_first_signoff.rst``)
     - 4
     - GDS and whole sign-off
     - -3.5
     - -5.3
     - -0.4
     - 0
     - 0 / 0
     - 72,571, 10,531
   * - r07 (``r07_eco_attempt.rst``)
     - 4
     - ECO on r06, reroute stopped
     - 
     - 
     - 
     - 0
     - 760,736 at 30% of pass 1
     - 72,657
   * - r08 (``r08_clean_signoff.rst``)
     - 4
     - clean checkout, GDS, whole sign-off: SIGNOFF PASS
     - +12.2
     - 0
     - +1.7
     - 0
     - 0 / 0
     - 73,693, 10,613
   * - r09 (``r09_hold_eco.rst``)
     - 4
     - detailed route (same as r08), ECO hold repair, reroute stopped in its
       third pass with the session
     - +12.2 (ECO, before reroute)
     - 0
     - +8.2 (ECO, before reroute)
     - 0
     - 0 / not run; ECO passes 2,491, 1,858
     - 73,699 with 6 hold buffers
   * - r10 (``r10_release.rst``)
     - 4
     - ECO hold repair, whole-block reroute from kept guides, views, sign-off:
       SIGNOFF FAIL (slew of one net at FF)
     - +15.2
     - 0
     - +8.1
     - 0
     - 0 / 0; ECO passes 21,017 ... 0
     - 73,699, 10,613
   * - r11 (``r11_release.rst``)
     - 4
     - ECO with two slew nets split and hold repair, whole-block reroute,
       views, record and release sign-off: SIGNOFF PASS
     - +17.3
     - 0
     - +7.8
     - 0
     - 0 / 0; ECO passes 20,882 ... 0
     - 73,701, 10,614
   * - r12 (``r12_trial_mapping.rst``)
     - 4
     - spare clusters added; detailed route stopped with the session in its
       fifth pass (3 markers), trial mapping at placement and global route
     - +9.2 (global route)
     - 
     - +11.9 (global route)
     - 0
     - 31, 3, 3 in the third to fifth passes
     - 1,070 spare cells, 53.73% placed
   * - exp (``r12_trial_mapping.rst``)
     - 4
     - r12 with the S1 registers paired, 3 threads, to global route
     - +10.2 (global route)
     - 
     - +10.5 (global route)
     - 0
     - 
     - 1,070 spare cells, 53.73% placed
   * - r13 (``r13_release_1_1.rst``)
     - 4
     - release 1.1 from a clean checkout: detailed route, ECO hold repair,
       held-wire route stopped with the session in its third round
     - +12.5 (ECO extraction)
     - 0
     - +3.7 before the ECO's repair, +8.1 after (ECO extraction)
     - 0
     - 0; held-wire rounds 7, 6 markers in the check
     - 69,643 placed, 74,920 with the tree and repair
   * - r14 (``r14_peak_rule.rst``)
     - 4
     - peak-sample RTL, hold repaired to 20 ps at global route, ECO with the
       held-wire route, views, sign-off: 29 checks passed, record failed
     - +8.9
     - 0
     - +8.8
     - 0
     - 0 / 0
     - 76,981, 10,656
   * - r15 (``r14_peak_rule.rst``)
     - 4
     - placement of the current flow (spares by reach), check and early
       sign-off
     - +52.1 (placement, ideal clocks)
     - 0
     - 
     - 
     - 
     - 69,168 placed, 52.64%
   * - r16 (``r14_peak_rule.rst``)
     - 4
     - the current flow from r15's placement with the input port fix:
       detailed route, ECO (one driver sized, held-wire route), final,
       views; release 1.1, SIGNOFF PASS (record and release runs)
     - +10.0 (sign-off)
     - 0
     - +13.4 at FF (sign-off)
     - 0
     - 0
     - 77,142 placed, 56.14%
   * - r17 (``r17_rebuild.rst``)
     - 4
     - release 1.1 rebuilt from an empty build folder by ``make signoff
       NUM_THREADS=12 SIGNOFF_FLAGS=--release``: every stage to GDS, views,
       SIGNOFF PASS, final checks; layout digest and views equal to r16's
     - +10.0 (sign-off)
     - 0
     - +13.4 at FF (sign-off)
     - 0
     - 0
     - 77,142 placed, 56.14%
