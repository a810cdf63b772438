Run r12: trial mapping of the parity patch onto spare cells
===========================================================

The first change request of release 1.2 (the architecture, section Spare
cells and metal-only changes) replaces a sample that fails parity by its
channel's pedestal at the S1 sample register. It was mapped onto the spare
cells of release 1.1 as a trial, on the placed database
(``build/bcid/5_place.odb``) and on the globally routed one
(``build/bcid/7_groute.odb``) of the layout run of commit 9050f10, before 1.1
is released. Nothing was written back to either database. The commands were::

   eco/map_patch.py trial --database build/bcid/5_place.odb --work build/eco_map/trial_place
   eco/map_patch.py trial --database build/bcid/7_groute.odb --work build/eco_map/trial_groute

Patch and mapping
-----------------

The script compares the base netlist (``build/bcid/1_synth.v``) with the
patched copy's (``build/eco/1_synth.v``, from ``eco/parity_rtl.patch``)
register by register, by 1,024 random patterns on every register, input and
macro output. Of 12,828 compare points, exactly the 40 data pins of
``s1_raw[9:0]`` in the four lanes changed. Their new cones (92 cells of the
patched netlist) were cut where the base already has a net of the same
function: ``pedestal[9:0]`` and ``s0_sample[9:0]`` of each lane, and two
unnamed nets per lane, the parity check of the link word (``_059724_`` in
lane 0) and the accepted-sample term (``_059714_``, valid and not in the
initialization sweep). ABC then mapped the logic between them onto spare
kinds only::

   map_patch: ABC 'strash; dch -f; amap': 48 gates, cost 28
   map_patch: ABC 'strash; map -a': 128 gates, cost 128
   map_patch: spare gates by kind: nand 4, inverter 4, mux 40

Each lane takes one NAND2 of the two nets (the complement of the parity
error), one inverter (the parity error), and ten AO22 that select the
pedestal or the sample. The reset term that ``s1_parity_error`` carries is
not in the select, because ``s1_raw`` has no reset in the RTL.

Each gate went to the free spare of its kind with the least added wire,
the AO22 first. Both runs used the same 21 clusters. In lane 0 the NAND2,
the inverter and two AO22 changed places between clusters 9, 83 and 84,
since the pins had moved a little by global route:

.. list-table::
   :header-rows: 1

   * - Lane
     - Clusters used
     - AND-OR spares within 10 um of the lane's ``s1_raw``
     - Farthest AO22 from its register
     - Pedestal net growth, mean / largest
   * - 0
     - 9, 83, 84, 86, 94
     - 8 (4 clusters)
     - 25.5 um
     - 25.7 / 33.8 um
   * - 1
     - 8, 10, 11, 21, 89, 91
     - 12 (6 clusters)
     - 28.3 um
     - 30.1 / 51.5 um
   * - 2
     - 70, 71, 73, 100, 101
     - 9 (5 clusters)
     - 36.3 um
     - 66.0 / 89.3 um
   * - 3
     - 72, 97, 102, 105, 106
     - 8 (4 clusters)
     - 15.0 um
     - 17.6 / 30.5 um

The longest new net is lane 1's parity error (``eco_parity_13``, 11 pins,
66.1 um of pin box at global route). The patch changes the pins of 157
nets: 48 new ones, the inputs that gained a pin, the old data nets of the
registers and the spares' tie nets.

Proof
-----

For each run the layout script wrote the rewired connectivity, and a SAT
miter in yosys compared the data pins of the 40 registers with the patched
netlist's, cut at registers, ports and macro outputs. The cells are modelled
by yosys from the kit's Liberty, apart from the script's own reader. The
proof covers every value of those inputs, reset and ``test_mode`` included.
The scan mux inside each ``SDFHx1`` is not touched::

   map_patch: cones: 2135 cells in the patched netlist, 2061 in the mapped layout, 1029 registers, ports and macro pins at their inputs
   map_patch: mapped: proved, the next state of all 40 registers equals the patched netlist's
   map_patch: mutant: select and its complement swapped on 10 lane 0 multiplexers
   map_patch: select_inverted: not equal, the miter found a counterexample

Timing
------

Slack is the worst over each lane's ten ``s1_raw`` endpoints, with the
stage's own parasitics, the flow's constraints with both modes free, and 5%
OCV. Placement has ideal clocks, global route the built tree:

.. list-table::
   :header-rows: 1

   * - Lane
     - Setup SS, placement, before / after
     - Setup SS, global route, before / after
     - Hold FF, global route, after
     - Failing endpoints, global route
   * - 0
     - +739.2 / +76.2 ps
     - +718.8 / +77.7 ps
     - +48.1 ps
     - 0 of 10
   * - 1
     - +667.7 / +64.9 ps
     - +638.3 / +32.4 ps
     - +62.6 ps
     - 0 of 10
   * - 2
     - +670.4 / -33.1 ps
     - +667.4 / -96.7 ps
     - +43.9 ps
     - 8 of 10
   * - 3
     - +744.5 / +51.5 ps
     - +693.7 / +48.0 ps
     - +50.4 ps
     - 0 of 10

Hold at SS stays above +108 ps and setup at FF above +391 ps in every lane.
Three of lane 2's pedestal nets break the 320 ps slew limit at global route,
worst 391.4 ps at ``spare_101_mux_a/A1`` (377.1 ps at placement). Both trials
therefore end with the script's failure::

   map_patch: FAIL, the mapping is proved, but 8 changed endpoints miss setup or hold and 9 pins break a slew or capacitance limit, see build/eco_map/trial_groute/report.txt

The patch puts the pedestal read in front of ``s1_raw``. Before the patch,
the worst path through lane 2's patch inputs had +72.2 ps at global route,
against +96.1 to +129.5 ps in the other lanes, and each new branch of the
read has to reach the S1 sample registers. Their places at global route,
in um::

   lane 2 s1_pedestal   x 66.4-106.4 y 109.6-115.0
   lane 2 s1_raw        x 4.2-34.1   y 102.9-116.4
   lane 2 pedestal read x 102.7-121.1 y 73.6-78.7
   lane 0 s1_pedestal   x 11.5-26.7  y 32.4-39.7
   lane 0 s1_raw        x 2.4-3.3    y 16.5-28.1

In lanes 0 and 3 placement put ``s1_pedestal`` beside ``s1_raw``, so the
pedestal nets already run most of the way and grow 18 to 26 um on average.
In lane 2 they sit beside the read, and every new branch runs 40 to 89 um
west on the read's last gate (an ``AO21x1`` for bit 0). The worst path at global
route (fanout, cap, slew, delay, time)::

                         416.2  416.2   clock network delay (propagated)
        1    4.4   51.2   39.4 1076.4 ^ _077207_/Y (OR5x1_ASAP7_75t_SL)
        2   23.8  378.9  173.2 1249.6 ^ _077208_/Y (AO21x1_ASAP7_75t_R)
        1    3.8   60.4  111.2 1360.8 ^ spare_101_mux_a/Y (AO22x1_ASAP7_75t_L)
                   60.6    2.1 1362.9 ^ g_lane[2].u_lane.s1_raw[0]_reg/D (SDFHx1_ASAP7_75t_R)
                         359.1 1300.1   clock network delay (propagated)
                                -96.7   slack (VIOLATED)

The capture flop's clock also arrives 57 ps before the launching
``s0_channel`` flop's.

Three other mappings of lane 2 were timed at placement in a hand-run
OpenROAD session (not committed). The 40 next cheapest free AO22 sites by
added wire gave -46.0 ps at best for ``s1_raw[0]``, against -33.1 ps for the
chosen one,
and the ten AO22 sites nearest the pedestal read gave -241.6 to -410.1 ps,
because the select and the data pin are then 100 um away. Swapping the like
pins of each AO22 moved the slack by 5 ps at most. A spare buffer beside the
read on each branch that grows more than 30 um (``--buffer-length 30``, 23
buffers) cleared the slew faults but took lane 2 to -56.9 ps and lane 1 to
+2.4 ps, because the nearest free spare buffers stand 3 to 38 um from the
pedestal reads.

Conclusion
----------

Spare density near the S1 registers is not what stops the patch. Lanes 0,
2 and 3 have 8, 9 and 8 AND-OR spares within 10 um of ``s1_raw``, against
the 10 that the patch needs, so one more cluster beside each (five clusters
within 10 um of every lane's ``s1_raw``) would let all AO22 stand within
10 um. Lanes 0, 1 and 3 meet timing as mapped. No spare site tried for
lane 2 met timing, and no spare can shorten the 70 to 100 um between its
``s1_raw`` and its ``s1_pedestal`` and pedestal read. Where the pedestal nets
grow by about 30 um or less on average, the patch costs 48 to 68 ps of
setup at global route, and lane 2's inputs have 72.2 ps. Lane 2 therefore
needs its ``s1_pedestal``, and with it the pedestal nets, within about 30 um
of ``s1_raw``, as in lanes 0 and 3, and more slack on the read. That is a
change to release 1.1's placement, made below.

Paired S1 registers (run exp)
-----------------------------

A second layout run from the same netlist (run exp, 3 threads, not kept)
placed each ``s1_raw[k]`` register one row above its ``s1_pedestal[k]``
right after global placement, before the spare clusters went in. The rest
of the flow was unchanged. Placement, tree and global route came out as
r12's or slightly better:

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - exp
   * - placed utilization
     - 53.73%
     - 53.73%
   * - tree, setup SS / hold FF
     - +16.2 / +6.0 ps
     - +21.0 / +6.0 ps
   * - global route before repair, setup / hold
     - -53.3 / -3.2 ps
     - -35.4 / -9.0 ps
   * - global route after repair, setup SS / hold FF
     - +9.2 / +11.9 ps
     - +10.2 / +10.5 ps

The trial mapping on exp's globally routed database put every AO22 within
9 to 15 um of its register. Setup after the patch was +79.1, +58.3, -5.1
and +53.1 ps in lanes 0 to 3, with one of lane 2's ten endpoints failing,
and hold at FF stayed at +39 ps or more. None of the 158 changed nets broke
a slew or capacitance limit, and the proof passed. Pairing fixes the place,
and lane 2 lacks only time: its pedestal read had +62.6 ps before the patch.

Release 1.1 therefore takes both into its flow (``flow/parity_room.tcl``).
Placement pairs the registers as in exp, and placement, the tree and global
route see a setup uncertainty of 58 ps, in place of 28, at the clock pins
of every ``s1_raw`` and ``s1_pedestal`` register. Repair then leaves the
pedestal read the 30 ps that the multiplexer and its wire take. The ECO and
final stages and sign-off read the SDC alone and see the real slack.

Release 1.1's placement (run r13)
---------------------------------

r13 builds release 1.1 with the paired registers and the S1 setup margin.
On its placed and globally routed databases the first mapping still missed
in lane 2, now on the select: one NAND2x1 and one INVx2 drove the select and
its complement to ten AO22 spread over 51 um (x 56 to 107), and the NAND2
alone took 176 ps at placement. The layout step of ``eco/map_patch.tcl``
therefore builds, for every lane, 24 candidate structures for the gates that
serve more than one register (clones of the gate for one to four groups of
registers by place, far groups through spare buffers, the inverter's and
the AO22's loads split, the base inputs taken through a spare buffer beside
their driver) and the eight pin orders of the AO22. It keeps each lane's
best worst slack, counted over the lane's endpoints and over every base path
through its patch inputs. Apply now judges timing as the trial does, and
fails on a known miss.

.. list-table::
   :header-rows: 1

   * - Lane
     - Setup SS, placement, first / fanout-aware
     - Setup SS, global route, first / fanout-aware
     - Hold FF, global route, fanout-aware
     - Structure kept at global route
   * - 0
     - +94.7 / +96.4 ps
     - +50.8 / +52.8 ps
     - +52.7 ps
     - one copy
   * - 1
     - +56.9 / +98.1 ps
     - +47.2 / +53.7 ps
     - +43.1 ps
     - one copy, NAND2 split in two
   * - 2
     - -38.8 / +78.3 ps
     - -69.7 / +20.6 ps
     - +38.7 ps
     - two groups, buffered inputs
   * - 3
     - +76.9 / +78.9 ps
     - +43.6 / +43.6 ps
     - +57.7 ps
     - one copy

The first mapping at global route also left five slew or capacitance faults;
the fanout-aware one leaves none. It uses 53 spares in 25 clusters at global
route (40 AO22, 6 NAND2, 5 inverters, 2 buffers), against 48 before. The
select nets are now at most 15.2 um of pin box with 11 pins. The longest
new net is lane 2's buffered parity check (``eco_parity_input_2_1``, 105.8
um of pin box), which runs from a buffer beside its XOR2 at x 3.6 to the two
NAND2 copies, because both its drivers stand in the west of the lane and its
registers in the east. The proof passes and still fails on the inverted
select. Design-wide setup at SS stays at -6.3 ps before and after the patch,
on a base path that the patch does not touch.

Lane 2 now binds on its pedestal read (``s0_channel[0]_reg``, the pedestal
select tree, ``spare_99_mux_b``, ``s1_raw[4]``), which had +50.1 ps at
``s1_pedestal[4]`` before the patch; the AO22 and its wire take about 30 ps
of it. Every grouped candidate reaches about the same +20 ps. On this
estimate the search itself reads 0.7 to 7.8 ps better than the full
estimate that gives the verdict, for a reason not found.

Not checked
-----------

* No detailed route or extraction: both runs use the stage's estimate.
  ``eco/map_patch.py apply`` ran only on a copy of the globally routed
  database, to try its path, and not on 1.1's routed database.
* TT, and the shift mode on its own, were not timed.
* Registers reported unchanged rest on the 1,024 random patterns, not on a
  proof. Sign-off's equivalence check decides them.
* The scan shift simulation was not run on the rewired netlist.
