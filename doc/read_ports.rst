Read ports
==========

Each lane reads the shared register file through six read ports, the
coefficient set that its filter uses (``coef_q``, 30 bits) and the five
boundary reads of its ratio search (``bound_q``, eight bits a step). The table
gives the worst setup slack of each of the 24 groups at SS, with 5% OCV, on
the final database and its extracted parasitics, and splits the worst path's
delay into cell and wire delay. A step between two pins of one cell counts as
cell delay, and a step between cells as wire delay. ``make timing-routed``
writes it to ``build/bcid/reports/timing_routed.txt``.

The figures below are from the r10 layout, the hold-repaired final database
(``runs/r10_release.rst``, commit 1eae95c), reported by
``flow/report_routed.tcl`` in ``make final-checks``. The table was written
from that report by ``scripts/read_ports_table.py``, which fails when a group
is missing, a line does not parse or a slack is negative. That layout has
not passed sign-off (one net's slew at FF, see the record); its timing
passed. The r08 layout, which did pass, gave the same picture, with lane 2's
coefficient read at +34.9 ps.

.. list-table:: Read ports at SS, r10 layout
   :header-rows: 1

   * - Lane
     - Read
     - Endpoints
     - Slack (ps)
     - Cell (ps)
     - Wire (ps)
   * - 0
     - bound step 1
     - 8
     - +490.6
     - 312.0
     - 22.9
   * - 0
     - bound step 2
     - 8
     - +500.3
     - 328.1
     - 19.6
   * - 0
     - bound step 3
     - 8
     - +318.4
     - 467.8
     - 47.7
   * - 0
     - bound step 4
     - 8
     - +379.4
     - 429.8
     - 27.9
   * - 0
     - bound step 5
     - 8
     - +400.0
     - 458.1
     - 10.4
   * - 0
     - coefficient set
     - 30
     - +106.1
     - 685.5
     - 74.7
   * - 1
     - bound step 1
     - 8
     - +484.8
     - 312.0
     - 23.0
   * - 1
     - bound step 2
     - 8
     - +511.7
     - 329.6
     - 14.2
   * - 1
     - bound step 3
     - 8
     - +304.7
     - 462.9
     - 28.3
   * - 1
     - bound step 4
     - 8
     - +365.7
     - 443.8
     - 29.1
   * - 1
     - bound step 5
     - 8
     - +365.0
     - 482.7
     - 11.0
   * - 1
     - coefficient set
     - 30
     - +109.5
     - 726.3
     - 24.5
   * - 2
     - bound step 1
     - 8
     - +580.7
     - 235.5
     - 9.6
   * - 2
     - bound step 2
     - 8
     - +486.8
     - 346.8
     - 10.4
   * - 2
     - bound step 3
     - 8
     - +378.3
     - 420.9
     - 17.2
   * - 2
     - bound step 4
     - 8
     - +404.2
     - 435.7
     - 12.1
   * - 2
     - bound step 5
     - 8
     - +357.3
     - 482.0
     - 23.0
   * - 2
     - coefficient set
     - 30
     - +36.8
     - 733.3
     - 92.4
   * - 3
     - bound step 1
     - 8
     - +492.0
     - 312.0
     - 22.7
   * - 3
     - bound step 2
     - 8
     - +507.0
     - 330.1
     - 15.5
   * - 3
     - bound step 3
     - 8
     - +273.6
     - 514.0
     - 29.4
   * - 3
     - bound step 4
     - 8
     - +370.9
     - 446.3
     - 38.4
   * - 3
     - bound step 5
     - 8
     - +381.3
     - 439.9
     - 20.8
   * - 3
     - coefficient set
     - 30
     - +107.2
     - 716.9
     - 29.7

Every group is closed. The coefficient reads are the tightest, between
+36.8 and +109.5 ps, and the boundary reads have +273.6 ps or more.

Lane 2's coefficient read binds at +36.8 ps, with 733.3 ps of cell and
92.4 ps of wire delay. On the r08 layout its worst path started at the
coefficient index register, which is clocked 52 ps after the capturing flop
(21 ps after reconvergence pessimism), decoded the word select once and
buffered it to about 60 mux inputs, and then carried the mux output from the
register file in the middle band to lane 2 through a BUFx6f (run r09 gives
the path). The r10 path was not read cell by cell; the placement of these
cells is r08's, and its wire delay is the most of any group again.
