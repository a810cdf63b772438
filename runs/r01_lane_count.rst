Run r01: lane count from the first synthesis
============================================

The first synthesis of the full RTL was run at each accepted lane count with
``flow/synth.tcl`` (flat, SS Liberty, ABC mapped for delay), before any
placement.

.. list-table::
   :header-rows: 1

   * - LANES
     - Synthesized cells
     - Cell area (um2, with macros)
   * - 3
     - 58,282
     - 10,100
   * - 4
     - 76,089
     - 13,244
   * - 5
     - 93,006
     - 16,241

Each lane adds about 17,400 cells: 14,300 in the lane itself (2,098 flops,
ten multipliers, the 24:1 channel reads and the forwarding registers), about
1,000 in its histogram unit and the rest in its register-file read ports.
About one inverter in eight comes from mapping every flop to ``DFFHQNx1``,
whose only output is QN.

The specification plans about 50,000 placed cells, and ``LANES`` = 3 is
nearest that figure. A three-lane build was therefore placed and globally
routed (``build/l3``: 53,060 placed cells, +2.1 ps setup at SS after global
route, no overflow). The change was then reviewed like any architecture change,
from the requirements and the plan alone, and the review showed a high-severity
fault: two three-lane blocks carry 144 towers instead of the chip's 192, so the
trigger needs 54 chips instead of 40, and the core area per tower is higher at
three lanes (290 um2) than at four (286 um2), because the register file, the
selection unit and the register port are shared by fewer channels. The lane
count was therefore set back to four, the planned value.

At four lanes the estimate of 50,000 placed cells was wrong by about 40%.
The later version of ``flow/synth.tcl`` gives 69,429 cells at four lanes, and
placement 68,368 (``build/bcid/reports/place.txt`` of that run). Nothing was
added or removed to move the count.
