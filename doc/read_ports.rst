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

The figures below are from the r08 layout, rebuilt in run r09 from its route
database with r08's ECO and reported by ``flow/report_routed.tcl``, which has
not changed since r08 (``runs/r09_hold_eco.rst``). They will be taken again on
the layout with the hold repair, whose six hold buffers sit at SRAM pins and
scan inputs, none at these endpoints.

.. list-table:: Read ports at SS, r08 layout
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
     - +507.5
     - 305.8
     - 18.5
   * - 0
     - bound step 2
     - 8
     - +501.0
     - 327.7
     - 19.8
   * - 0
     - bound step 3
     - 8
     - +319.5
     - 466.4
     - 48.1
   * - 0
     - bound step 4
     - 8
     - +379.8
     - 430.7
     - 26.2
   * - 0
     - bound step 5
     - 8
     - +404.1
     - 454.2
     - 10.2
   * - 0
     - coefficient set
     - 30
     - +121.3
     - 679.6
     - 65.1
   * - 1
     - bound step 1
     - 8
     - +501.7
     - 305.8
     - 18.6
   * - 1
     - bound step 2
     - 8
     - +511.7
     - 329.6
     - 15.0
   * - 1
     - bound step 3
     - 8
     - +302.8
     - 463.3
     - 28.9
   * - 1
     - bound step 4
     - 8
     - +373.4
     - 440.6
     - 26.2
   * - 1
     - bound step 5
     - 8
     - +364.0
     - 483.2
     - 11.5
   * - 1
     - coefficient set
     - 30
     - +114.3
     - 721.8
     - 24.4
   * - 2
     - bound step 1
     - 8
     - +581.4
     - 236.8
     - 9.5
   * - 2
     - bound step 2
     - 8
     - +483.7
     - 350.0
     - 10.5
   * - 2
     - bound step 3
     - 8
     - +378.0
     - 420.1
     - 17.5
   * - 2
     - bound step 4
     - 8
     - +400.8
     - 435.0
     - 14.4
   * - 2
     - bound step 5
     - 8
     - +357.8
     - 482.2
     - 22.3
   * - 2
     - coefficient set
     - 30
     - +34.9
     - 731.3
     - 96.6
   * - 3
     - bound step 1
     - 8
     - +508.9
     - 305.8
     - 18.3
   * - 3
     - bound step 2
     - 8
     - +505.1
     - 344.1
     - 19.2
   * - 3
     - bound step 3
     - 8
     - +271.8
     - 514.4
     - 30.0
   * - 3
     - bound step 4
     - 8
     - +370.5
     - 446.9
     - 38.4
   * - 3
     - bound step 5
     - 8
     - +382.3
     - 440.6
     - 19.0
   * - 3
     - coefficient set
     - 30
     - +109.4
     - 716.0
     - 28.2

Every group is closed. The coefficient reads are the tightest, between
+34.9 and +121.3 ps, and the boundary reads have +271.8 ps or more.

Lane 2's coefficient read binds at +34.9 ps. Its worst path starts at the
coefficient index register, which is clocked 52 ps after the capturing flop
(21 ps after reconvergence pessimism), decodes the word select once and
buffers it to about 60 mux inputs, and then carries the mux output from the
register file in the middle band to lane 2 through a BUFx6f. Its 96.6 ps of
wire is the most of any group. The run record gives the path.
