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

The figures below are from the r16 layout, release 1.1's final database
(``runs/r14_peak_rule.rst``, views committed at 2a853e0), reported by
``flow/report_routed.tcl`` in ``make final-checks`` in a clean clone of
87ad36c. The table was written from that report by
``scripts/read_ports_table.py``, which fails when a group is missing, a line
does not parse or a slack is negative. Sign-off passed on this layout.

.. list-table:: Read ports at SS, r16 layout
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
     - +548.5
     - 247.7
     - 16.1
   * - 0
     - bound step 2
     - 8
     - +554.0
     - 260.9
     - 13.1
   * - 0
     - bound step 3
     - 8
     - +380.9
     - 429.6
     - 20.7
   * - 0
     - bound step 4
     - 8
     - +342.3
     - 470.5
     - 26.5
   * - 0
     - bound step 5
     - 8
     - +263.3
     - 552.2
     - 32.0
   * - 0
     - coefficient set
     - 30
     - +149.7
     - 657.5
     - 27.7
   * - 1
     - bound step 1
     - 8
     - +544.9
     - 247.7
     - 17.0
   * - 1
     - bound step 2
     - 8
     - +552.3
     - 260.7
     - 13.4
   * - 1
     - bound step 3
     - 8
     - +403.4
     - 425.2
     - 15.4
   * - 1
     - bound step 4
     - 8
     - +436.4
     - 412.3
     - 14.9
   * - 1
     - bound step 5
     - 8
     - +257.4
     - 506.3
     - 41.4
   * - 1
     - coefficient set
     - 30
     - +101.9
     - 674.3
     - 67.0
   * - 2
     - bound step 1
     - 8
     - +601.3
     - 210.7
     - 4.6
   * - 2
     - bound step 2
     - 8
     - +546.3
     - 264.0
     - 2.7
   * - 2
     - bound step 3
     - 8
     - +391.9
     - 455.6
     - 9.0
   * - 2
     - bound step 4
     - 8
     - +306.7
     - 483.0
     - 41.9
   * - 2
     - bound step 5
     - 8
     - +228.8
     - 546.7
     - 84.5
   * - 2
     - coefficient set
     - 30
     - +75.6
     - 730.6
     - 25.8
   * - 3
     - bound step 1
     - 8
     - +549.8
     - 247.7
     - 13.2
   * - 3
     - bound step 2
     - 8
     - +552.1
     - 260.2
     - 13.0
   * - 3
     - bound step 3
     - 8
     - +412.4
     - 414.0
     - 18.5
   * - 3
     - bound step 4
     - 8
     - +337.1
     - 457.7
     - 46.3
   * - 3
     - bound step 5
     - 8
     - +240.9
     - 520.9
     - 52.3
   * - 3
     - coefficient set
     - 30
     - +85.2
     - 706.6
     - 59.3

Every group is closed. The coefficient reads are the tightest, between
+75.6 and +149.7 ps, and the boundary reads have +228.8 ps or more.

Lane 2's coefficient read binds at +75.6 ps, with 730.6 ps of cell and
25.8 ps of wire delay. Its worst path, read on the rebuild of release 1.1
(``runs/r17_rebuild.rst``), starts at ``coef_index[13]``. That SDFHx1 drives
its three loads with a 109.6 ps edge. An inverter, a NOR2 and an AND3 decode
the word select (fanout 9, 169.8 ps edge), and a BUFx2 carries it to 24 mux
inputs (191.7 ps edge). An AO32, OR4, OR5 and AO21 then select the word, and
the AO21 drives the wire to lane 2 with a 153.1 ps edge, which gives the
capturing flop a setup time of 62.0 ps. The index register is clocked
40.7 ps after the capturing flop, and the common path pessimism returns
21.6 ps of that.
