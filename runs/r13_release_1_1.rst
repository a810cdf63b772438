Run r13: release 1.1 built from a clean checkout
================================================

r13 is the first build of release 1.1: the spare clusters, the paired S1
registers with their setup margin, and the ECO whose hold repair routes only
the changed nets. The machine was new and its build cache empty. A clean
clone of commit ad2e25d ran ``make signoff NUM_THREADS=12`` from synthesis
on, with every layout stage at 12 threads (``LAYOUT_THREADS``).

Placement, tree and global route
--------------------------------

Placement paired all 40 S1 sample registers and added 107 spare clusters::

   place: global placement done at 940 s
   parity room: 40 S1 sample registers placed one row from their pedestal registers
   spares: 107 clusters, 1070 cells, 127.9 um2, 1.29% of the cell area
   place: after placement: 69643 cells, 10171.6 um2 with taps, utilization 53.74% of the core, 48.77% of the free rows, SLVT 16.04%

``make check`` on the placed database passed 84 of 84 items (107 complete
clusters, 90.2% of cells within 10 um of one, every region's count within
its share), and failed on its two faulty copies as it must.

.. list-table::
   :header-rows: 1

   * - Stage figure (flow estimate)
     - r12
     - r13
   * - placement, setup SS (ideal clocks)
     - not recorded
     - +25.2 ps
   * - tree, setup SS / hold FF after repair
     - +16.2 / +6.0 ps
     - +1.4 / +6.0 ps
   * - global route before repair, setup / hold
     - -53.3 / -3.2 ps
     - -89.2 / -10.4 ps
   * - global route after repair, setup SS / hold FF
     - +9.2 / +11.9 ps
     - -6.3 / +11.0 ps
   * - global-route overflow
     - 0
     - 0

The slack of the placement, tree and global-route stages includes the 58 ps
uncertainty at the S1 registers. At global route the worst endpoint is
``bound_index[42]_reg`` in the selection unit (-6.3 ps at SS), which the
margin does not touch; the tree and global route added 1,882 and 1,353 hold
buffers. The global route used 55.9% of M2 and 44.4% of M3.

Detailed route
--------------

Detailed routing ended clean in 266 minutes at 12 threads (peak 33.2 GB),
against 155 for r09's route of release 1.0's placement on the machine of
that run::

   [INFO DRT-0199]   Number of violations = 21531.     (0th pass, 51 min)
   [INFO DRT-0199]   Number of violations = 3206.      (1st pass, 79 min)
   [INFO DRT-0199]   Number of violations = 2299.      (2nd pass, 65 min)
   [INFO DRT-0199]   Number of violations = 68.        (3rd pass, 45 min)
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.         (stubborn tiles, 21 min)
   droute: 0 router markers

Two OpenROAD sessions of 3 threads ran beside it for most of the first
three passes, so the machine carried up to 18 threads on 15 cores.

ECO
---

The ECO's extraction of the routed block read +12.5 ps of setup at SS, so
no Vt swap was needed, and +3.7 ps of hold at FF, under the ECO's +8 ps
target. It inserted 11 hold buffers and handed 22 changed nets to the
held-wire route, the first use of that route in a layout run::

   eco: before repair, worst setup 12.5 ps, hold 3.7 ps
   [INFO RSZ-0046] Found 11 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11 hold buffers.
   eco: repaired in 198 s, worst setup 12.5 ps, hold 8.1 ps
   eco: 22 nets to route with every other wire held, wrote build/bcid/8_eco_patched.def
   eco held: 14546 nets held with 344066 wire and via boxes and 32349 patches, 60156 nets outside the windows held without shapes, in 57 s
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   eco held: 1 router markers on 1 listed nets, wrote build/bcid/8_eco_routed.def in 182 s
   eco held: 7 markers between listed and other signal nets, 6 nets for the next round, in 431 s
   eco: 6 nets in markers after round 1, routed again

The check after each round reads the spliced DEF with every net regular, so
it finds markers between a routed net and its held neighbours that the
router's own count, which sees the held nets as special wiring, does not.
Six nets went into a second round::

   eco held: 5 nets to route
   [INFO DRT-0199]   Number of violations = 25.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   eco held: 0 router markers on 0 listed nets, wrote build/bcid/8_eco_routed.def in 142 s
   eco held: 6 markers between listed and other signal nets, 5 nets for the next round, in 196 s

The router left no marker in its own count, and the check again found
markers between the rerouted nets and other signal nets (``net5467``,
``net4355``, ``_009573_``). The third round found 8 markers on six
nets, left for the fourth and last, so the held route is not converging on this
repair. The fourth round was running when the session ended, which stopped
the run; after it the ECO falls back to the full reroute. The cause is not found. One candidate is that a
rerouted net leaves the 10 um windows around its pins, where the held
session keeps the other nets without shapes, so the router cannot see them;
the marker reports of the check were not read.

Sign-off
--------

Not run. The final stage, the views and sign-off follow the ECO in
``make signoff``, and the run stopped in the ECO.

Not done or still open
----------------------

* Release 1.1 is not released: the final stage, the views, the sign-off
  run, the project's final checks, the digest of the final layout, and the
  record and release runs are still to come on this build.
* r13's sign-off in its own clone would compare the views committed for
  release 1.0 with the new ones, so its rebuilt check is expected to fail;
  the views are committed from this build before the record run.
* The flow's setup margin at the S1 registers may cost the base some slack:
  global route read -6.3 ps at ``bound_index[42]_reg`` against r12's +9.2,
  though that endpoint is outside the margin. The routed block read +12.5 ps
  in the ECO, so no cause was sought.
* The detailed route took 266 minutes, so a clean ``make signoff`` takes
  about five and a half hours on this machine with the held-wire ECO.
