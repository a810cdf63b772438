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

The figures below are from the r11 layout, the released final database
(``runs/r11_release.rst``, built at commit 4cb1a5f, views committed at
1b53ade), reported by ``flow/report_routed.tcl`` in ``make final-checks`` in
a clean clone of 1b53ade. The table was written from that report by
``scripts/read_ports_table.py``, which fails when a group is missing, a line
does not parse or a slack is negative. Sign-off passed on this layout. The
earlier layouts gave the same picture, with lane 2's coefficient read at
+34.9 ps (r08) and +36.8 ps (r10).

.. list-table:: Read ports at SS, r11 layout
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
     - +508.5
     - 305.1
     - 18.4
   * - 0
     - bound step 2
     - 8
     - +502.0
     - 326.6
     - 19.4
   * - 0
     - bound step 3
     - 8
     - +319.0
     - 466.4
     - 49.6
   * - 0
     - bound step 4
     - 8
     - +382.5
     - 431.9
     - 22.5
   * - 0
     - bound step 5
     - 8
     - +400.9
     - 456.7
     - 10.7
   * - 0
     - coefficient set
     - 30
     - +109.2
     - 684.9
     - 72.0
   * - 1
     - bound step 1
     - 8
     - +502.2
     - 305.1
     - 18.5
   * - 1
     - bound step 2
     - 8
     - +512.5
     - 329.0
     - 14.5
   * - 1
     - bound step 3
     - 8
     - +298.2
     - 465.2
     - 31.6
   * - 1
     - bound step 4
     - 8
     - +375.7
     - 438.2
     - 25.9
   * - 1
     - bound step 5
     - 8
     - +366.2
     - 483.5
     - 9.7
   * - 1
     - coefficient set
     - 30
     - +107.5
     - 727.1
     - 25.6
   * - 2
     - bound step 1
     - 8
     - +582.3
     - 236.1
     - 9.4
   * - 2
     - bound step 2
     - 8
     - +487.7
     - 346.1
     - 10.3
   * - 2
     - bound step 3
     - 8
     - +379.4
     - 418.8
     - 17.2
   * - 2
     - bound step 4
     - 8
     - +399.9
     - 436.5
     - 15.0
   * - 2
     - bound step 5
     - 8
     - +359.4
     - 480.2
     - 22.8
   * - 2
     - coefficient set
     - 30
     - +38.4
     - 728.4
     - 96.9
   * - 3
     - bound step 1
     - 8
     - +509.8
     - 305.1
     - 18.2
   * - 3
     - bound step 2
     - 8
     - +507.3
     - 329.6
     - 15.8
   * - 3
     - bound step 3
     - 8
     - +271.6
     - 515.0
     - 30.1
   * - 3
     - bound step 4
     - 8
     - +370.6
     - 445.0
     - 40.1
   * - 3
     - bound step 5
     - 8
     - +383.2
     - 435.6
     - 22.9
   * - 3
     - coefficient set
     - 30
     - +105.7
     - 716.8
     - 30.0

Every group is closed. The coefficient reads are the tightest, between
+38.4 and +109.2 ps, and the boundary reads have +271.6 ps or more.

Lane 2's coefficient read binds at +38.4 ps, with 728.4 ps of cell and
96.9 ps of wire delay. On the r08 layout its worst path started at the
coefficient index register, which is clocked 52 ps after the capturing flop
(21 ps after reconvergence pessimism), decoded the word select once and
buffered it to about 60 mux inputs, and then carried the mux output from the
register file in the middle band to lane 2 through a BUFx6f (run r09 gives
the path). The r11 path was not read cell by cell; the placement of these
cells is r08's apart from the ECO's eight buffers, and its wire delay is the
most of any group again.
