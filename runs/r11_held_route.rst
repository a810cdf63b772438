Run r11 held route: the ECO's route with every other wire held
==============================================================

The ECO of release 1.0 (r11) makes a placed repair on the routed block and
then destroys every signal wire and routes the whole block again from the
kept guides. That took 161 minutes at 12 threads and 35.5 GB, and it changes
the metal of every net, which a metal-only change on release 1.1 cannot do.
It was chosen because three incremental reroutes of the changed nets, in
which the router was free to move every other wire, stopped in their third
pass with DRT-1231 on untouched SDFHx1 scan pins (r08, r09, r10).

This run is a fourth attempt on another principle: the changed nets are
routed in a session of their own in which every other net is special wiring
that the router cannot move. The ECO stage was run with the new scripts on a
copy of r11's routed database (``8_route.odb``, r09's route) in a build
folder of its own, at 3 threads, followed by the final stage. Release 1.0's
layout is not changed by this run.

What the ECO does now
---------------------

``flow/eco_repair.tcl`` makes the same placed repair as before. It then
destroys the wires of the changed nets only, completes the incremental global
route, writes the guides and the patched DEF, and ends. ``flow/eco.tcl``
then runs ``flow/eco_route_held.tcl`` on that DEF:

#. Every net that has a wire within 10 um of a changed net's pins is made
   special, with its segments, vias and patches copied into special boxes.
   Nets farther away are made special with no shapes.
#. The changed nets read their guides from the repair session's global
   route, and the detailed router runs its first five passes.
#. Every new shape must lie at least 1 um inside a window, and every changed
   net must be routed. Nets left with markers go into another round, on the
   spliced DEF, up to three rounds.

``flow/splice_def.py`` replaces the NETS entries of the routed nets in the
patched DEF and adds any via that the router made. It checks that placement
and pins are unchanged and that each net connects the same pins. The ECO's
database is read from the spliced DEF, with the supply connection rules of
``flow/pdn.tcl`` and any dont_touch set again. When any step fails, the log
says which and why, and the ECO repeats the repair and reroutes every signal
wire from the guides as before::

   eco: held-wire route failed (...), falling back to rerouting every signal wire from the kept guides

Steps that failed on the way
----------------------------

All development runs used the same repair of ``8_route.odb`` and 3 threads
unless stated. Every process was held under 8 GB, the limit for runs beside a
full route on this machine.

.. list-table::
   :header-rows: 1

   * - Held route
     - Markers by pass
     - Result
   * - every wire held, global route in the held session, 64 passes
     - 106, 26, 9, 2, 2
     - stopped at 8.0 GB in the stubborn-tile pass (5.7 GB before it)
   * - wires held near the changed nets only, 2 threads
     - 106, 26, 9, 2, 2
     - stopped at 8.0 GB in the same pass
   * - first five passes only
     - 106, 26, 9, 2, 2
     - 2 markers left, peak 6.0 GB
   * - second round of the two nets with markers
     - 56, 19, 6, 2, 2
     - the same 2 markers
   * - guides from the repair session
     - 73, 16, 3, 0
     - routed, peak 6.6 GB

The two markers were spacing on M3 against the supply grid::

   violation type: Metal Spacing
           srcs: net:VDD net:_037042_
           bbox = (72.5970, 61.2730) - (72.6120, 61.3070) on Layer M3
   violation type: Metal Spacing
           srcs: net:VDD net:eco_split_net_28710
           bbox = (124.4370, 59.1130) - (124.4520, 59.1470) on Layer M3

A global route in the held session counts none of the held wires as usage,
so it had sent ``_037042_`` through the full middle band, and the detailed
router took it along about 70 um of M2 to M4 jogs with 135 vias. The guides
of the repair session route the changed nets among the global routes of
every other net, and with them the first five passes cleared every marker.
The stubborn-tile passes were dropped because of memory: their resident
size grew in proportion to the tiles done, at 2 threads as at 3. Holding
only the wires near the changed nets gave the same markers in a test route
of 14 nets, and cut the copy from 55 to 34 s and the peak from 7.2 to 6.6 GB.

Result
------

``BUILD_DIR=/var/cache/bcid/held_build NUM_THREADS=3 openroad -no_init
-threads 3 -exit flow/eco.tcl``, from the working tree::

   eco: before repair, worst setup -4.9 ps, hold 1.7 ps
   eco: after Vt swaps, worst setup 12.2 ps, hold 1.7 ps, 0 slew faults, 0 ports without a buffer
   eco: net3368 split, 23 of 46 loads to eco_split_1 at (123.8, 60.0) um
   eco: net3884 split, 31 of 63 loads to eco_split_2 at (120.0, 60.0) um
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: repaired in 143 s, worst setup 12.2 ps, hold 8.2 ps
   eco: 18 nets to route with every other wire held, wrote .../8_eco_patched.def
   eco held: 19747 nets held with 520776 wire and via boxes and 48349 patches, 54585 nets outside the windows held without shapes, in 35 s
   [INFO DRT-0199]   Number of violations = 73.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   eco held: 0 router markers on 0 listed nets, wrote .../8_eco_routed.def in 403 s
   splice: 18 nets spliced, 0 vias added, every other net kept as it was; wrote .../8_eco_round_1.def
   eco: held-wire route passed in round 1, 416 s, design_is_routed passes, every other wire held, wrote .../8_eco.odb
   eco: done in 606 s

The repair is release 1.0's: one Vt swap, ``net3368`` and ``net3884`` split,
six hold buffers. The 18 routed nets are the 10 nets whose pins changed and
the 8 new ones, with 552 um of wire and 930 vias. The NETS entries of the
other 74,332 nets in the result are the same, character for character, as in
a DEF written from ``8_route.odb``, and a DEF written back from the ECO's
database has the same wiring for all 74,350 nets. A second run with the
supply pins of the new cells connected before the DEF is written (the
committed version) gave the same wiring for every net.

.. list-table::
   :header-rows: 1

   * - Figure
     - r11, full reroute (12 threads)
     - held route (3 threads)
   * - ECO stage
     - 161.5 min
     - 10.1 min (repair 2.6, held route 6.9)
   * - detailed route
     - 161 min, 7 passes
     - 5.9 min, 4 passes
   * - markers by pass
     - 20,882, 3,153, 2,273, 61, 9, 9, 0
     - 73, 16, 3, 0
   * - peak resident size
     - 35.5 GB
     - 6.6 GB
   * - nets routed
     - 74,185
     - 18
   * - wire length (M2 to M7), vias
     - 446,388 um, 754,496
     - 446,372 um, 754,493
   * - design_is_routed
     - passes
     - passes

Wire length is the router's detailed-route report by layer on each ECO
database (``8_route.odb``: 446,317 um, 754,273 vias); the record of r11
quotes the router's own total, 446,503 um.

Final stage
-----------

``BUILD_DIR=/var/cache/bcid/held_build NUM_THREADS=3 openroad -no_init
-threads 3 -exit flow/final.tcl`` ran in 172 s (peak 2.9 GB)::

   final: SS worst setup 13.4 ps, worst hold 15.2 ps
   final: FF worst setup 316.4 ps, worst hold 8.2 ps

.. list-table::
   :header-rows: 1

   * - Final stage, flow extraction
     - r11
     - held route
   * - setup at SS, FF
     - +17.3, +316.0 ps
     - +13.4, +316.4 ps
   * - hold at SS, FF
     - +15.7, +7.8 ps
     - +15.2, +8.2 ps
   * - worst setup endpoint
     - lane 2's phase clock-gate enable
     - ``u_core_regs.regfile_rdata_q[0]``, +13.4 ps

Setup is 3.9 ps under r11's. The worst endpoint is the register file's
read data, whose decode runs through the Vt-swapped inverter ``_103394_``.
The swap through the resizer destroys that cell's wires, so its input net
``_037042_`` is rerouted among the held wires, with 77 vias where r09's route
and r11's have 38 to 40. On the kept wires the repair itself reads +12.2 ps,
and the final stage gives +13.4 ps. r11's +17.3 ps came from the full
reroute.

Sign-off was not run on this layout. Its build folder was lost with the
machine before a sign-off run, so the figures above are the flow's own
extraction only.

Not done or still open
----------------------

* The held route ran on one repair (release 1.0's: 18 nets) at 3 threads.
  It becomes the ECO's route for release 1.1's base; the first layout run
  with it at 12 threads is the next record.
* The router's stubborn-tile passes are left out for memory (above). A
  repair whose markers outlast the first five passes of four rounds falls
  back to the full reroute, which is slow (161 minutes in r11).
* A Vt swap through the resizer destroys the swapped cell's wires, so those
  nets are rerouted among the held wires, with more vias than the full
  route gave them (3.9 ps of setup here).
* No DRC or LVS was run on this layout outside the router's own check.
