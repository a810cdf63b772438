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

The specification plans about 50,000 placed cells. ``LANES`` = 3 is nearest,
so the block is built with three lanes, six SRAM macros and 18 register-file
read ports. The estimate was low for every lane count: at three lanes the
design is still about 17% above it, and at the planned four lanes about 52%.
Nothing was added or removed to move the count. Note that two blocks of three
lanes carry 144 towers, not the 192 of the chip plan.
