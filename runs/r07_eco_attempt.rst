Run r07: first ECO on the routed block
======================================

``flow/eco.tcl`` ran on the routed database of r06 in ``build/eco1``. It
extracted the routed wires with the kit's rules, locked every placed cell,
added a buffer at the 11 bare ports, and repaired::

   eco: before repair, worst setup -3.5 ps, hold -0.4 ps
   ports: 11 buffers added at ports
   [INFO RSZ-0034] Found 1 slew violations.
   [INFO RSZ-0094] Found 2 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0046] Found 70 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 75 hold buffers.
   eco: 167 nets to reroute

The reroute of the 167 changed nets did not converge. Global route ended
without overflow, but the detailed router's first pass reported 760,736
markers at 30%, against 4,927 at the same point of the full route of r06, so
the run was stopped. The cause is the extraction. ``extract_parasitics`` drops
the router's patches from the database held in memory, and the ECO extracted
in the same session in which it then routed, so the router met every patched
wire again as a fault. ``flow/eco.tcl`` now runs ``flow/extract.tcl`` in a
session of its own and only reads the SPEF, and it opens the incremental
global route before it adds the port buffers, so that their nets are routed
too. The corrected ECO was started on a copy of the r06 database; its result
is not part of this record.

Two first attempts of the same script failed earlier and were fixed. The port
buffers were first placed on the die edge, outside the rows, and then locked
with the other cells, so legalization could not move them (DPL-0006, site
aligned check failed for 11 cells). They are now placed just inside the core
and added after the lock.

Note also that ``repair_design`` in the flow found one slew violation where
the sign-off command found nine, because sign-off holds each pin to the 320 ps
limit of its Liberty view. The ECO's slew repair needs a margin to cover them.
