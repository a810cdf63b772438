Run r02: first four-lane placement
==================================

The first full pass of ``make place`` at ``LANES`` = 4 (synthesis, floorplan,
power grid, scan swap, timing-driven global placement, scan stitch,
``repair_design`` and detailed placement) gave these figures at SS with ideal
clocks and placement parasitics (``flow/report_timing.tcl``).

::

   cells 68368
   utilization_pct 55.52
   slvt_pct 16.34
   worst slack max 31.74
   worst slack min -4.91

Every read-port group closed. The coefficient reads bound the register file,
with 152 to 182 ps of slack, of which 640 to 695 ps is cell delay and 19 to
50 ps wire delay. The boundary reads had 323 ps or more.

The worst register paths were the histogram read-modify-write (SRAM read data,
16-bit saturating increment, SRAM write data), the ratio unit's multiply and
compare into the next boundary index, and the S1 read of the per-channel state
through its 24:1 multiplexer. All three stay within one stage, so no RTL change
was made for timing.

The first check of the placed database found 5,100 supply pins without a net on
buffers added by timing-driven placement and ``repair_design``.
``flow/place.tcl`` now runs ``global_connect`` after each of them, and
``check_flow_design`` stops placement on any open supply pin.
