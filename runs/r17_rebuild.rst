Run r17: release 1.1 rebuilt from an empty build folder
=======================================================

r17 is ``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--release`` in a clean
checkout of ``v1.1`` (11b3a5d) beside the locked limits, with ``build/``
linked to an empty folder and the whole run pinned to cores 0 to 11. Every
stage ran from the committed files: synthesis, floorplan, grid, scan,
placement, tree, global route, detailed route, the ECO, the final stage, the
views, the sign-off command and ``make final-checks``. The target ended with
exit status 0 after 3 hours 3 minutes (20:42 to 23:45 on the machine's
clock).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - synthesis, floorplan, grid, scan
     - 3 min
   * - placement
     - 9 min
   * - tree
     - 131 s
   * - global route with hold repair
     - 1,387 s
   * - detailed route
     - 6,422 s
   * - ECO (repair 87 s, held-wire route in two rounds)
     - 499 s
   * - final
     - 114 s
   * - views, three corners
     - about 8 min
   * - ``signoff run --release``
     - 674 s
   * - ``make final-checks``
     - about 10 min

Result
------

The rebuild repeats r16 exactly. The global route's figures, the router's
marker counts and the ECO's steps are the same lines as in r16's record
(``r14_peak_rule.rst``)::

   groute: SS worst setup 3.2 ps, worst hold 37.9 ps
   groute: FF worst setup 314.8 ps, worst hold 11.9 ps
   [INFO DRT-0199]   Number of violations = 20717.
   [INFO DRT-0199]   Number of violations = 2954.
   [INFO DRT-0199]   Number of violations = 2237.
   ...
   eco: repaired in 78 s, worst setup 10.1 ps, hold 13.3 ps
   eco: 7 nets changed
   eco: 2 nets in markers after round 1, routed again

``scripts/layout_digest.py --check runs/release_1.1.digest`` on the rebuilt
final DEF and GDS gave ``PASS, every line matches runs/release_1.1.digest``,
and the four views that ``make views`` wrote are byte for byte the committed
``views/bcid.lef`` and ``views/bcid_SS/TT/FF.lib``. The layout picture of
r16 (``r16_layout.png``) is therefore also r17's.

The sign-off command ended::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS bcid: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - r16 (release run)
     - r17 (rebuild)
   * - Setup at SS / TT / FF, ``func``
     - +10.0 / +229.2 / +322.5 ps
     - +10.0 / +229.2 / +322.5 ps
   * - Hold at SS / TT / FF, both modes
     - +41.6 / +27.7 / +13.4 ps
     - +41.6 / +27.7 / +13.4 ps
   * - Utilization
     - 56.14%
     - 56.14%
   * - IR drop, power
     - 1.62% (11.4 mV), 86.1 mW
     - 1.62% (11.36 mV), 86.096 mW
   * - Wire length
     - 443,539 um
     - 443,539 um
   * - Timed endpoints
     - 56,022
     - 56,022

In ``make final-checks`` the four-state simulation passed and its faulty
copy failed, the scan shift found 0 wrong bits in all nine chains, the
floorplan check passed 84 of 84, the clock tree stayed within its limits
(clk 285.0 to 362.9 ps at SS, spread 77.9 ps), the views check passed at SS,
TT and FF with 273 pins and failed on both faulty models, the routed timing
report closed every port window (``in_*`` +240.4 / +25.1 ps, ``out_*``
+266.4 / +43.5 ps) and every read-port group (lane 2 coefficient read
+75.6 ps), and the digest check failed on the moved cell and the moved wire.

The worst setup path
--------------------

The worst setup endpoint of release 1.1 was read cell by cell on r17's
final database with its SS parasitics and the functional constraints
(``report_checks -format full_clock_expanded`` in OpenROAD, 3 threads)::

   Startpoint: g_lane[1].u_lane.s0_channel[3]_reg
   Endpoint: coef_index[5]_reg
                  17.5    0.8  369.5 ^ g_lane[1].u_lane.s0_channel[3]_reg/CLK (SDFHx1_ASAP7_75t_R)
        2    1.8   44.0   90.1  459.6 ^ g_lane[1].u_lane.s0_channel[3]_reg/QN (SDFHx1_ASAP7_75t_R)
        1   23.7  109.0   54.8  514.8 ^ place5275/Y (BUFx3_ASAP7_75t_L)
                 127.1   24.1  538.9 ^ place5274/A (BUFx5_ASAP7_75t_L)
       11   25.6   78.3   61.5  600.3 ^ place5274/Y (BUFx5_ASAP7_75t_L)
                 105.4   25.1  625.4 ^ _080753_/A (NOR2x1_ASAP7_75t_SL)
       36   36.0   78.1   50.7  711.4 v place4331/Y (BUFx5_ASAP7_75t_L)
        4   11.6  131.2   75.3  892.4 ^ _080856_/Y (INVx1_ASAP7_75t_SL)
        1    3.6   41.7   54.2 1110.1 v _081296_/Y (OR5x1_ASAP7_75t_SL)
        1    0.6   15.1   43.3 1220.0 v _081308_/Y (AO21x1_ASAP7_75t_R)
                  17.4    0.8 1260.2 ^ coef_index[5]_reg/CLK (SDFHx1_ASAP7_75t_R)
                        -28.0 1232.2   clock uncertainty
                         21.6 1253.8   clock reconvergence pessimism
                        -23.6 1230.1   library setup time
                                10.0   slack (MET)

The path is S1's channel select in lane 1: the channel index picks the
channel's phase index out of 24 sets of flops, and the result is the
register file's read index. The start flop is an S0 register at the west
pins (x = 3.3 um), as the input register must be, while the select sits
beside the index register at x = 130 um. The index therefore crosses about
126 um of the die before the first gate: two buffers and their wires take
165.8 ps from the flop's output to the NOR2 of the decode (459.6 to
625.4 ps), with 24.1 and 25.1 ps of wire and edges up to 127.1 ps. The
decode and select then take 594.7 ps in ten cells (the NOR2, a BUFx5 to 36
loads, an AND3, an inverter with a 131.2 ps edge, a NOR2, three OR5, a BUFx3
and an AO21). The
launching flop is clocked 50.3 ps after the capturing one, of which the
common path pessimism returns 21.6 ps.

Nothing was changed, since the endpoint meets its limit and each remedy
needs a new placement and route: a one-hot copy of the channel index
registered beside the select would take the crossing and the decode out of
this cycle but is an RTL change, and a later clock on the index registers
would take the slack from the register file's read paths, which start at
them and have +75.6 ps or more (``doc/read_ports.rst``).

Not run
-------

The rebuild ran at 12 threads only; another thread count gives another
layout, as the README says. The layout picture was not drawn again.
