Integration
===========

The block is handed over as one flat ASAP7 macro, 202.500 x 135.000 um, with
signals on M2 to M7 and its supply on M9 straps. ``make views`` writes every
view into ``build/bcid/views`` from the final database, and the abstract and
timing models are committed in ``views/``. The views and the figures here come
from run r16 (``runs/r14_peak_rule.rst``; views committed at 2a853e0), the
layout of release 1.1, unless a section names another source. r16 passed
sign-off (SIGNOFF PASS, record and release runs, recorded in
``runs/signoff.csv``) with +10.0 ps of setup at SS and +13.4 ps of hold at FF
in both modes.

Views
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bcid.gds``
     - layout, streamed with the kit's cell layouts merged in
   * - ``bcid.lef``
     - abstract: outline, signal pins on M4 and M5, supply pins on M9, and
       obstructions over the whole block on M1 to M9
   * - ``bcid_SS.lib``, ``bcid_TT.lib``, ``bcid_FF.lib``
     - timing models, one per corner, each written in a session of its own
   * - ``bcid.v``
     - netlist without fill and tap cells
   * - ``bcid_SS.spef``, ``bcid_TT.spef``, ``bcid_FF.spef``
     - parasitics of the final layout (the kit has one set of extraction
       rules, so the three files are the same)
   * - ``bcid.sdc``
     - the functional constraints as read on the final layout

Load one corner in each timing session, with that corner's model, because a
session with several corners loaded gives the fast model the slow
clock-to-output delays and hides hold misses at the top. The models are
written without the input driving cells of the block's SDC, so that the top
counts its own drivers once.

Models against the layout
-------------------------

``make views-check`` builds a small top that puts a register on every port of
``bcid`` and times it at each corner twice, once with the block's timing model
and once flat with ``bcid.v`` and the corner's SPEF. It prints the worst setup
and hold slack of each interface in both, and fails when they differ by more
than the bound derived below. It also holds the pin names, edges and layers of
``bcid.lef`` to the final layout.

The top is generated from ``bcid.v``. Each input is driven by a BUFx2 from
its own register, as the block's constraints assume, and each output is
captured by a register. ``make views-check`` then writes two faulty models, an
SS model with the SDC's input drivers counted in and an FF model written with
SS loaded as well, and fails unless the check fails on both. The top's
registers are clocked straight from the clock ports, so their hold slack at
the ``clk`` inputs is negative by about the block's insertion delay. Only the
differences between the two views count.

The timing models carry nominal delays. ``write_timing_model`` applies neither
the block's 5% derates nor its clock uncertainty, so the check compares the two
views without derates, where they must agree, and prints the slacks with the
block's derates for reference. Derate the block's instance at your top like
your own cells. Its clock-to-output arcs then match flat timing, but its setup
and hold values at the inputs cannot follow, because each joins a data delay
and a clock delay of opposite sign.

The bound is 8 ps. Each input's setup and hold values are single numbers,
taken with an ideal edge at the pin, and each output has one clock-to-output
table over load, built from its driver's table at one input slew. In the kit's BUFx2
table at SS the delay grows by 0.34 to 0.36 ps for each ps of input slew
between 10 and 40 ps. A BUFx2 driving a block pin of about 1 fF gives an edge
of 17 ps, so the block's first buffer runs about 6 ps slower than the model
assumes. An output buffer fed by a slow stage, such as the 37 ps edge ahead
of ``reg_rdata``, can be off by about 7 ps as well. The port wires, under
0.2 kOhm and 0.5 fF, add less than 0.5 ps. Slopes and edges are smaller at TT
and FF, so the SS figure bounds every corner.

Hold at an output is printed but not bounded. Its model value comes from the
same table as setup, which the bound already holds, and that table is written
from the late arrival. Flat timing takes the early arrival at the lower end of
each pin's capacitance range, about 25% below the upper end on the clock
buffers, so the model reads hold at the outputs later than flat timing does.

The models are written with the outputs unloaded, because
``write_timing_model`` builds each output's table on top of the arrival at the
SDC's load. A model written at the 4 fF of the block's constraints read the
outputs 15 to 50 ps late at SS on a placed copy of the block and failed the
check.

With the block's derates, hold at the block's pins read better from the
models than in flat timing by the following amounts, worst input against
worst input and worst output against worst output, on the r16 layout
(``make views-check`` in ``make final-checks``). Single pins differ by up to
13.7 ps at FF and 22.5 ps at SS. Leave that much hold
margin at the pins when you time the top with the models, or time hold at the
top flat.

.. list-table::
   :header-rows: 1

   * - Pins
     - SS
     - TT
     - FF
   * - inputs
     - +18.3 ps
     - +13.8 ps
     - +11.2 ps
   * - outputs
     - +11.2 ps
     - +7.6 ps
     - +5.2 ps

The resets are not compared, because they are asynchronous and bounded in the
block by ``set_max_delay``, which the model writes as a setup value only.
Neither are ``test_mode`` and ``scan_en``, which are held at 0 in ``func``.
The models and the check cover ``func`` only.

Clocks
------

Port budgets count from the mean clock arrival at the block's registers.
Balance the top's tree to these arrivals, measured midway between early and
late at each register's active edge:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk`` (west pin)
     - 337 ps
     - 253 ps
     - 206 ps
   * - ``ctl_clk`` (north pin)
     - 112 ps
     - 83 ps
     - 67 ps

At SS the ``clk`` registers lie between 285.0 and 362.9 ps (r16), and its
178 port registers between 7.2 ps before and 12.7 ps after the mean
(``scripts/clock_report.tcl``).

Port timing
-----------

The block was closed to the budgets below, counted from the mean clock
arrival, with a BUFx2 driving each input and 4 fF on each output. The window
is the worst slack left at the pins, setup at SS and hold at FF, so a top
may use up to that much more than the budget.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input or output delay
   * - ``in_*``
     - ``clk``
     - 380 ps
   * - ``out_*``
     - ``clk``
     - 420 ps
   * - ``reg_*``
     - ``ctl_clk``
     - 5 ns
   * - ``scan_in``, ``scan_out`` 0 to 7
     - ``clk``
     - 380 and 420 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ctl_clk``
     - 5 ns

The windows left on the r16 layout (``scripts/port_windows.tcl``, part of
``make timing-routed``):

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Setup at SS
     - Hold at FF
   * - ``in_*``
     - 72
     - +240.4 ps
     - +25.1 ps
   * - ``out_*``
     - 92
     - +266.4 ps
     - +43.5 ps
   * - ``reg_*`` inputs
     - 50
     - +4798.8 ps
     - +19.8 ps
   * - ``reg_*`` outputs
     - 33
     - +4748.4 ps
     - +48.9 ps
   * - ``scan_in`` 0 to 7
     - 8
     - +250.5 ps
     - +13.3 ps
   * - ``scan_out`` 0 to 7
     - 8
     - +237.2 ps
     - +65.3 ps
   * - ``scan_in[8]``
     - 1
     - +4803.4 ps
     - +28.5 ps
   * - ``scan_out[8]``
     - 1
     - +4741.9 ps
     - +92.8 ps

Hold at the inputs counts from a minimum input delay of 0 at the mean clock
arrival, so the top must not change an input more than 13.3 ps before that
arrival.

Every signal port has a buffer just inside the block, so the load that a port
presents and the drive that it gives do not depend on the logic behind it.

Power
-----

VDD and VSS are the block's M9 straps, 5.6 um apart. Join them to the chip
grid at their north and south ends, where the block's static IR drop was
computed: 1.62% (11.4 mV) at 86.1 mW of workload power at TT (r16; r11 11.3 mV at 85.8 mW). The drop of the chip
grid adds to the block's own, so the chip grid may drop at most
1.38% (9.6 mV) from the bumps to those strap ends to keep the sum within the
3% of the specification. The SRAMs' power is an estimate (3.0 mW for each
histogram RAM and 2.0 mW for each history RAM), because their views carry no
power figures.

Resets
------

Each clock domain has an asynchronous active-low reset, ``rst_n`` for ``clk``
and ``ctl_rst_n`` for ``ctl_clk``. Each enters a two-flop synchronizer and then
acts synchronously. The flops of a domain are cleared at the third rising
edge of its clock after the pin falls (the fourth when the fall lands in the
synchronizer's setup window), so a result on ``out_*``, or ``reg_ack`` and
``reg_rdata``, before that edge is still delivered, and ``out_valid``,
``reg_ack`` and ``reg_rdata`` are 0 after it. The flops leave reset at the
same edge after the pin rises. The clock must run during reset, ``rst_n`` must
stay low for at least three rising edges of ``clk`` and ``ctl_rst_n`` for at
least four of ``ctl_clk``. All registers reset to 0, and you must program the
block again after a core reset.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - First access
     - Outcome
   * - sample after ``rst_n`` rises
     - The SRAMs are cleared in a sweep of 256 cycles. Samples captured at
       edge R + 256 or later are accepted and earlier ones dropped, where R
       is the last edge at which the synchronized reset is seen.
   * - register request after ``rst_n`` rises
     - Held until the sweep ends, then made and acknowledged normally.
   * - register request after ``ctl_rst_n`` rises
     - Captured when the control domain leaves reset, then made and
       acknowledged normally. A request still held when the reset ends is a
       new request.
   * - sample after ``ctl_rst_n`` rises
     - Accepted as usual, because the lanes are not reset by the control
       reset.

A control reset cancels a register access that has not been acknowledged,
such as a histogram read waiting for its port. The interface document gives
the outcome of each access that meets a reset.

Test
----

``test_mode`` and ``scan_en`` enter at the south edge with the nine scan
chains (``scan_in`` and ``scan_out`` bits 0 to 8). In ``test_mode`` both reset
synchronizers are bypassed and the SRAM enables are held off. The SDFH scan
flops have only an inverting output, so a chain with an odd count of
inversions returns the pattern inverted (``scripts/scan_shift.sh`` on the
final netlist).

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops each
     - Output
   * - 0 to 6
     - ``clk``
     - 1,417
     - inverted
   * - 7
     - ``clk``
     - 1,416
     - true
   * - 8
     - ``ctl_clk``
     - 132
     - true

Shift runs at 100 MHz in the ``shift`` mode, with 5 ns budgets on every scan
port.

Spare cells
-----------

The block carries spare cells, so that a late functional
change can be made on the metal layers alone. Each cluster holds the cells
below, with every input tied low through its own tie cell and every output
open. The gates are LVT, like the lane datapath, because a metal-only change
cannot swap Vt later. The gates and ties are marked dont_touch. The flop is
left free, because the tree builder refuses a dont_touch sink.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Use
   * - inverter
     - ``INVx2_ASAP7_75t_L``
     - inversion, select of a multiplexer
   * - buffer
     - ``BUFx2_ASAP7_75t_L``
     - repeater, slew repair
   * - nand, nor
     - ``NAND2x1_ASAP7_75t_L``, ``NOR2x1_ASAP7_75t_L``
     - two-input logic
   * - mux_a, mux_b
     - ``AO22x1_ASAP7_75t_L``
     - AND-OR, or a two-way multiplexer with an inverter
   * - xor
     - ``XOR2x2_ASAP7_75t_L``
     - parity and compare
   * - hold
     - ``HB1xp67_ASAP7_75t_L``
     - hold delay
   * - flop
     - ``SDFHx1_ASAP7_75t_R``
     - a new register bit
   * - tie
     - ``TIELOx1_ASAP7_75t_R``
     - holds the cluster's inputs low

Placement adds the clusters after global placement (``flow/spares.tcl``). Most
of them are placed by the cells they reach: the core is cut into 10.8 um
bins, and each cluster goes to the cell centroid of the bin that brings the
most cells not yet within 10 um of a cluster. The lanes' datapath therefore
gets more clusters than the open areas. Each lane gets six more clusters at
the points where its S1 link-word registers (sample, pedestal, channel,
crossing, valid and parity error) gather, because a change to the handling
of a link word lands there. The spare flops are clocked from the ungated
``clk`` tree, with D tied low and SE on ``scan_en``, and the scan stitch puts
them on the core chains like any other flop.

The release-1.1 layout (run r16) holds 104 clusters: 80 placed by reach and
24 at the link-word registers, 1,040 cells and 124.3 um2, which is 1.18% of
the routed cell area (1.29% at placement, run r15). 91.3% of the cells stand
within 10 um of a cluster, and the farthest 32.1 um from one
(``scripts/check_floorplan.tcl`` on the final database). Each lane's ``s1_raw`` register is placed one
row above its ``s1_pedestal`` register, so that a change in front of the
sample register finds the pedestal read and a cluster within about 15 um.

To use a spare, move its inputs from the cluster's tie net to the new logic,
connect its output to the pin that changes, and route only the nets whose
pins changed. No cell is added, moved or resized, so the base layers stay as
they are. A spare flop keeps its clock and its place in the scan chain: a
change rewires only its D input and takes its QN output, which also goes on
feeding the next flop's scan input. A changed register that needs a gated
clock cannot use a spare flop. ``scripts/check_floorplan.tcl`` counts the
clusters by kind and region and reports how many spare cells a change has
used.

SRAM views
----------

The eight SRAMs (``fakeram_256x64`` and ``fakeregfile_64x64``) have only a
typical timing view. The block's constraints derate their cell delays by 10%
at every corner in place of the missing slow and fast views. Every figure that
rests on those views is an estimate: the slack of paths into and out of the
SRAMs (the worst hold endpoint in r08 was an SRAM write enable), the SRAMs' share of
power and IR drop, and the hold requirement of 50 ps at each SRAM input.

Known limits
------------

* Hold at FF is +13.4 ps in both modes on sign-off's extraction (r16), at
  ``scan_in[5]``'s first flop in lane 0, above the +6 ps that the block keeps for
  integration but not by much more. Hold at the block's pins can read worse
  at a flat top than in the block alone; the views check measures that
  difference for the models (see Models against the layout).
* An ECO on this block first routes only the changed nets with every other
  wire held (r16: 7 nets in two rounds, 346 s) and falls back to rerouting
  every signal wire (161 minutes on 12 threads in r11) when that fails. An
  ECO that moves wires can raise the slew of long nets, so the ECO splits
  every net with eight or more loads and a pin above 90% of the slew limit,
  and sizes up the driver of a smaller net over the limit, before it routes.
* Hold at the block's pins reads up to 18.3 ps optimistic from the timing
  models with derates (see Models against the layout). Time hold at the top
  flat, with ``bcid.v`` and the SPEF, or leave that margin.
* Every figure that rests on the SRAMs' typical views is an estimate.
* The models cover the ``func`` mode only.
