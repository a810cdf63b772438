Integration
===========

The block is handed over as one flat macro. ``make views`` writes its views
into ``build/bcid/views`` from the final database. The figures below come
from run r08 (``runs/r08_clean_signoff.rst``).

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bcid.gds``
     - layout, streamed with the kit's cell layouts merged in
   * - ``bcid.lef``
     - abstract: outline, signal pins on M4 and M5, supply pins on M9, and
       obstructions over the whole block on M1 to M9
   * - ``bcid_SS.lib``, ``bcid_TT.lib``, ``bcid_FF.lib``
     - timing models, one per corner, each written in a session of its own
   * - ``bcid.v``
     - netlist without fill and tap cells
   * - ``bcid_SS.spef``, ``bcid_TT.spef``, ``bcid_FF.spef``
     - parasitics of the final layout (the kit has one set of extraction
       rules, so the three files are the same)
   * - ``bcid.sdc``
     - the functional constraints as read on the final layout

Each timing model is written from a session that loads only its own corner,
because with several corners loaded the fast model takes the slow
clock-to-output delays and hides hold misses at the top. The models are
written without the input driving cells of the block's SDC, so that the top
counts its own drivers once.

Clocks
------

Port budgets count from the mean clock arrival at the block's registers.
Balance the top's tree to these arrivals, measured midway between early and
late at each register's active edge:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk`` (west pin)
     - 341 ps
     - 257 ps
     - 209 ps
   * - ``ctl_clk`` (north pin)
     - 112 ps
     - 83 ps
     - 67 ps

At SS, the ``clk`` registers lie between 304.6 and 366.0 ps, and the port
registers within 37 ps of the mean.

Hold at FF is +1.7 ps in the block alone. On this kit hold has read 4 to
6 ps worse in flat timing at a chip's top than in a block alone, so time hold
at the top flat, with the block's netlist and SPEF, rather than from the
timing models alone.

Power
-----

VDD and VSS are the block's M9 straps. The block's static IR drop was computed
with each rail fed only at the north and south ends of those straps (1.62%,
11.3 mV, at 85.8 mW of workload power at TT), so the chip grid must join them
there. The drop of the chip grid adds to it, and the two must stay within the
chip's 3% together.

Test
----

``test_mode`` and ``scan_en`` enter at the south edge with the nine scan
chains (``scan_in`` and ``scan_out`` bits 0 to 8). Chains 0 to 7 are on
``clk`` and chain 8 on ``ctl_clk``. The SDFH scan flops have only an inverting
output, so chains 0 to 6 invert the pattern and chains 7 and 8 do not
(``scripts/scan_shift.sh`` on the final netlist). In ``test_mode`` both reset
synchronizers are bypassed and the SRAM enables are held off.
