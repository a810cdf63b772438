Run r03: first clock tree and routes of the four-lane placement
===============================================================

The r02 placement went through ``flow/cts.tcl``, ``flow/groute.tcl`` and
``flow/droute.tcl`` at 4 threads. The clock tree and global route met timing
at SS (worst setup +1.0 ps after repair) with no overflow.

Detailed routing was slow. The first pass took 47 minutes and left 25,084
markers, almost all on M2 and M3 at cell pins::

   Viol/Layer          M1     M2     V2     M3     V3     M4
   Metal Spacing      167    525      0   2663      0    978
   Recheck             12   3407      0   2084      0    498
   Short                0   1423     29    268     35    772
   eolKeepOut           0   7143      0    780      0   1270

Wire by layer was 98 mm on M2, 146 mm on M3, 99 mm on M4, 36 mm on M5, 56 mm
on M6 and only 1.7 mm on M7. The run was stopped in its second pass. Two
decisions followed. M7 is nearly free of signals, so the power grid now puts
0.544 um straps on a 2.7 um pitch there for the north-south supply current
(r05). The die was made exactly 3:2 and sized with a 20% growth allowance
instead of 12%, because the tree and repair had already taken the four-lane
block to 58%.
