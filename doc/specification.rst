Freeport-BCID specification
===========================

Freeport-BCID (module ``bcid``) is the bunch-crossing identification and
sample-phase optimizer of a calorimeter trigger filter chip. The chip carries
two of these blocks, for 192 towers. The block is hardened as one flat ASAP7
macro at 1.0625 GHz (941 ps) at SS, 0.63 V and 100 C, with four lanes and eight
SRAM macros.

Each lane takes a time-multiplexed stream of 24 channels, one 10-bit tower
sample per cycle. A lane subtracts the channel's pedestal, filters the
channel's last five samples with a five-tap FIR filter and tags a peak in the
filtered values. For each sample it reports the channel, the tag, the energy
and the phase index. A tagged pulse that is not pileup is also placed in one of
32 sub-crossing phase bins and counted in a histogram of its channel. A shared
selection unit periodically moves each channel to its fullest bin, and the
phase index of a channel selects the coefficient set that filters it. The
filter followed by a peak finder is the bunch-crossing identification scheme
described in *First-Level Trigger Systems for LHC Experiments*, section 3
(Calorimeter Trigger, "Bunch-crossing identification studies at the test
beam"). Each link word carries one odd parity bit, and parity errors are
flagged and counted, as in *Pre-Production Validation of the ATLAS Level-1
Calorimeter Trigger System*, section IV.D.

The lane count is the parameter ``LANES``, which is 4 by default. The RTL also
elaborates with 3 and 5 lanes, and ``CHANNELS`` is fixed at 24. The chip plan
estimated about 50,000 placed cells, and three lanes came nearest that figure
in the first synthesis. The review of the change to three lanes showed that
two such blocks carry too few towers for the chip and that the core area per
tower is higher at three lanes than at four (:doc:`design_review`, case L1).
The block is therefore built with four lanes, as planned, and the estimate was
low by about 40%. At four lanes the current ``flow/synth.tcl`` gives 69,429
synthesized cells, and an earlier four-lane run placed 68,368
(``runs/r01_lane_count.rst``). The figures in this document are for four
lanes, and those that scale with the lane count are also given as functions of
``LANES``. The ports, the register map and the cases where requests meet are
specified in :doc:`interface`.

.. list-table:: Units
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Instances
     - Function
   * - lane (``bcid_lane``)
     - one per lane
     - input register, parity check, pedestal, filter, peak finder, energy,
       ratio unit, output register, history RAM, per-channel state
   * - histogram unit (``bcid_hist``)
     - one per lane
     - pulse FIFO, read-modify-write, histogram RAM and its port arbiter
   * - register file (``bcid_regfile``)
     - one
     - 32 coefficient sets and 31 ratio boundaries, one write port and one
       group of read ports per lane
   * - selection unit (``bcid_select``)
     - one
     - periodic scan of the histograms and update of the phase indices
   * - register port (``bcid_regport``)
     - one
     - request and acknowledge port on ``ctl_clk`` and its crossing into
       ``clk``
   * - initialization
     - one
     - zeroing sweep of both RAMs after the core reset

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Clock
     - Period (func)
     - Period (shift)
     - Drives
   * - ``clk``
     - 941 ps
     - 10 ns
     - lanes, register file, histogram units, selection unit, both SRAMs,
       core side of the register port
   * - ``ctl_clk``
     - 10 ns
     - 10 ns
     - register port pins and holding registers, asynchronous to ``clk``

Setup uncertainty is 28 ps and hold uncertainty 8 ps for both clocks in both
modes. Timing is signed off in both modes at the SS, TT and FF corners.

Each domain has an asynchronous active-low reset, ``rst_n`` for ``clk``
and ``ctl_rst_n`` for ``ctl_clk``. Each reset enters a two-flop synchronizer
(``bcid_reset_sync``), and the synchronized reset acts synchronously on the
flops of its domain, because no ASAP7 scan flop has an asynchronous reset.
The flops of the domain are therefore cleared at the third rising edge after
the pin falls (the fourth when the fall lands within the synchronizer's setup
window), and a value that an output register held before that edge is still
delivered at it. In the same way the third rising edge after the pin rises
(the fourth within the setup window) is the first at which the flops leave
reset. The clock must run during reset. The clock gates are held open while
their domain's synchronized reset is asserted, so that gated registers
(register file, pedestals, phase indices) are reset as well. All registers
reset to 0.

The core reset clears all ``clk`` registers except the core-side acknowledge
and read-data registers of the register port, which are reset by the control
reset synchronized into ``clk``. A core reset therefore clears the
configuration (register file, thresholds, shifts, pedestals, phase indices,
selection period and minimum) together with the counters, the per-channel
state and the samples in flight, and you must program the block again after
it. It does not disturb the control domain. An access that has not been
acknowledged is abandoned, and while its request stays up the access is made
after the sweep. An acknowledge that is already raised stays up until the
request falls.

The control reset clears the register-port flops in ``ctl_clk`` (``reg_ack``
and ``reg_rdata`` go to 0) but not the holding registers for address, write
data and direction. Its synchronized copy in ``clk`` clears the core
acknowledge and read data and cancels any access that has not been
acknowledged, such as a histogram read waiting for the port or for its read
data, so that no acknowledge from before the reset can answer a request made
after it. A request that is still held when the control reset ends is taken
as a new request. The lanes, the histograms and the selection unit keep
working through a control reset. The outcome of each access that meets a
reset is given in :doc:`interface`.

Initialization sweep
~~~~~~~~~~~~~~~~~~~~

The SRAMs are not reset. When the synchronized core reset is released, the
initialization controller writes zero to histogram word 0 to 255 and history
word 0 to 63 of each lane in 256 consecutive cycles. Until the sweep ends the
lanes ignore ``in_valid`` (no result and no count) and the core starts no
register-port access. Status bit ``init_done`` is set when the sweep ends.

Let R be the last edge at which the synchronized core reset is seen asserted.
R is the second rising edge of ``clk`` after ``rst_n`` rises, or the third
when ``rst_n`` rises within the synchronizer's setup window. The sweep writes
at edges R + 1 to R + 256. A sample captured by the input register at edge
R + 256 or later is accepted, and earlier samples are dropped.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Mode
     - Held pins
     - Timed
   * - func
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``clk`` at 941 ps and ``ctl_clk`` at 10 ns, all functional ports
   * - shift
     - ``test_mode`` = 1
     - both clocks at 10 ns, ``scan_en`` as an input with 5 ns each way,
       all ports with 5 ns each way, shift and capture paths

While ``test_mode`` is 1, the three reset synchronizers (``rst_n`` into
``clk``, ``ctl_rst_n`` into ``ctl_clk``, and ``ctl_rst_n`` into ``clk`` for
the core side of the register port) are bypassed so that the tester drives
reset directly, and the SRAM enables (``ce_in``, ``we_in``, ``ren_in``,
``wen_in``) are held off. With ``scan_en`` at 0 the register port works as in
``func`` (bench run ``+test=reset_core`` writes and reads a register in test
mode). The test enable of the clock gates is ``scan_en`` in both modes, so
capture also tests the gating logic. Full scan uses nine chains, eight on
``clk`` and one on ``ctl_clk``, stitched by placement after global placement.
No chain ends on the first stage of a synchronizer. In the four-lane placement
run, ``flow/scan_stitch.tcl`` built eight ``clk`` chains of 1,416 or 1,417
flops and a ``ctl_clk`` chain of 132 flops (run figures,
``build/bcid/reports/scan_chains.txt``). The RTL declares ``scan_in`` and
``scan_out`` and ties ``scan_out`` low, and the flow connects them.

Lane pipeline
-------------

A lane accepts one sample per cycle with no stall. The stage numbers count
clock edges after the input register, so the register of stage Sk for a
sample captured at edge e0 is loaded at edge e0 + k.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work
   * - S0
     - input register at the west pins, no logic in front of it
   * - S1
     - parity check and parity error count, channel index check, history RAM
       read at the channel address, pedestal, phase index and per-channel
       state of the channel from flops (24:1), phase index into ``phase_q``
   * - S2
     - history word with in-flight values forwarded, pedestal subtracted from
       all five samples, coefficient set ``phase_q`` read from the register
       file into ``coef_q``
   * - S3
     - five 6 × 11 bit signed products, ratio samples clamped and the peak
       sample chosen
   * - S4
     - sum of the five products into a 20-bit signed register
   * - S5
     - f = sum arithmetically shifted right by the lane's shift, f[m] > f[m−1]
       for the next visit, history RAM write, per-channel flops written
   * - S6
     - peak decision and energy, start of the ratio unit
   * - S7
     - output register at the east pins, no logic behind it

Number formats
~~~~~~~~~~~~~~

A raw sample r is 10 bits unsigned, and so is a pedestal. The
pedestal-subtracted sample s = r − pedestal is 11 bits signed. Coefficients
are 6 bits signed. The sum of the five products is held in 20 bits signed,
which holds the largest possible sum (5 × 32 × 1023 = 163,680). The shift is 4
bits (0 to 15), and f = sum >>> shift keeps the full 20-bit precision. Nothing
is saturated before the peak decision.

Filter
~~~~~~

The filter for the visit m of a channel is

   f[m] = (c0·s[m] + c1·s[m−1] + c2·s[m−2] + c3·s[m−3] + c4·s[m−4]) >>> shift

where s[m] is the newest sample of the channel, c0 takes it and c4 takes the
oldest. A visit is one sample of the channel, and in normal operation a channel
is visited once per bunch crossing. The coefficient set is the one whose number
is the channel's phase index as read in S1 of visit m. The register file read
is one cycle, from ``phase_q`` to ``coef_q``, because the index can change
from cycle to cycle.

Per-channel state
~~~~~~~~~~~~~~~~~

The history RAM (64 × 64, one word per channel) holds what the next visit of
a channel needs. The word written by visit m is read by visit m + 1.

.. list-table:: History word read by visit m
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Contents
   * - 9:0
     - r[m−1]
   * - 19:10
     - r[m−2]
   * - 29:20
     - r[m−3]
   * - 39:30
     - r[m−4]
   * - 51:40
     - f[m−1], bits 11:0
   * - 61:52
     - s[m−5] clamped to 0 to 1023
   * - 62
     - pileup flag 8·s[m−5] > s[m−3]
   * - 63
     - pileup flag 8·s[m−6] > s[m−4]

Raw samples are stored, so a pedestal change applies to all five taps from
the first sample that reads the new value. The upper 8 bits of f[m−1] (bits
19:12) sit in flops of the channel beside the pedestal (10 bits) and the phase
index (5 bits). The peak decision needs f[m−2] only for f[m−1] > f[m−2], so
visit m−1 makes that comparison and the channel keeps its result as the
``rising`` flag. The channel also keeps the phase index of its previous visit
(5 bits) and the ``filled`` flag, 30 flops per channel and 720 per lane.

Samples of one channel can follow each other closely, because the channel
order within a crossing is free and the last channel of one crossing can be
the first of the next. A sample reads the channel's state in S1 and S2, and
the state is written in S5, so an older sample of the same channel can still
be in flight for spacings of one to four cycles. Each per-channel value that
a sample reads and writes back (history word, upper f bits, ``rising``,
previous phase index and ``filled``) is then taken from the newest in-flight
sample of the channel. The raw sample is forwarded into S2 and the filtered
value into the history write and the peak decision. With this forwarding the
results equal those of processing the accepted samples one at a time in
arrival order, for any channel order, even a channel repeated within a
crossing.

First visit
~~~~~~~~~~~

The ``filled`` flags are cleared by the core reset. On the first
visit of a channel the four history samples are taken as the incoming raw
sample r[m], and f[m−1] and f[m−2] are both taken as f[m]. The history word and
the flops are then written as on any visit, and ``filled`` is set. Because the
filtered value does not rise, the first two visits of a channel cannot tag, and
a stream that starts after configuration shows no false pulse from the zeroed
history. The pileup flag and the sample written on the first visit are
computed from the filled history in the same way. Both samples of the flag are
then r[m], so it is set when the first sample is above its pedestal. A pulse
tagged on the third visit has filled samples at s[m−4] to s[m−2], so it is
placed on s[m−3] and rejected as pileup by that flag.

Peak finder and energy
~~~~~~~~~~~~~~~~~~~~~~

Visit m tags when all of these hold, with signed compares at full precision:

* f[m−1] > threshold (16 bits unsigned, per lane),
* f[m−1] > f[m−2],
* f[m−1] ≥ f[m].

The tag is carried by the result of sample m. With a matched filter, f[m−1]
peaks when the pulse sits on the centre tap c2, which is the visit of sample
m−3. A tag therefore means a pulse centred three visits of the channel (three
crossings in normal operation) before the sample that carries it. The rule
cannot tag one channel on two visits in a row.

The comparisons use the unsaturated f. A large pulse gives several filtered
values above any 12-bit limit, and saturating them before the decision would
flatten the peak and tag it one crossing early.

The energy is f[m−1] clamped to 0 to 1023 when the result is tagged and 0
otherwise. This is the arithmetic shift, truncation and saturation to 10 bits
unsigned, with negatives set to zero, that the model computes. The result
carries in ``out_phase`` the phase index that was used to compute f[m−1],
which is the value kept from the previous visit. On the first visit it is the
current index.

Ratio unit and pileup
~~~~~~~~~~~~~~~~~~~~~

A tagged pulse is placed on the largest of the pedestal-subtracted samples
s[m−4], s[m−3] and s[m−2], each clamped to 0 to 1023. With a coefficient set
that matches the pulse, the filtered maximum lies two visits after the peak
sample and the peak is s[m−3]. A set of another phase can move the filtered
maximum one visit off, and then the peak is s[m−4] or s[m−2]. The peak sample
P is chosen as follows:

* P = m−4 when s[m−4] > s[m−3] and s[m−4] ≥ s[m−2],
* otherwise P = m−2 when s[m−2] > s[m−3],
* otherwise P = m−3.

The ratio unit takes the peak p = s[P], a = s[P−1] before it and b = s[P+1]
after it. The pulse is rejected as pileup when 8·s[P−2] > p, with s[P−2]
clamped in the same way.

The samples s[m−5] and s[m−6] have left the raw samples of the history word
by visit m, so the values that need them are computed by the earlier visits
of the channel and stored in the history word. Visit m−1 computes
8·s[m−5] > s[m−3] (history samples 4 and 2 of that visit) and stores the
clamped s[m−5] beside it, both with the pedestal read by visit m−1. Visit m−2
computed 8·s[m−6] > s[m−4] in the same way, and visit m−1 stores that flag
again. The test for P = m−2, 8·s[m−4] > s[m−2], is made by visit m itself.

An accepted pulse is placed in a bin by a binary search over the 31 boundaries
B1 to B31 (8 bits unsigned):

.. code-block:: text

   bin = 0
   for k = 1 to 5:
       cand = bin + (16 >> (k - 1))
       if 256 * b >= B[cand] * (a + b):
           bin = cand

The result is a bin from 0 to 31. If a and b are both 0 after clamping, the
search uses a = b = 1, which places the pulse as if b / (a + b) were one half.
Step k chooses among 2^(k−1) boundaries (B16 in step 1, B8 or B24 in step 2,
and so on). Each step takes two stages. The first reads the boundary from the
register file into ``bound_q`` and the second multiplies and compares, so the
search takes ten stages and a new pulse can enter in each cycle. A pulse that
is tagged and not pileup leaves the ratio unit as a channel and bin pair for
the histogram unit.

Parity errors
~~~~~~~~~~~~~

A sample whose link word fails odd parity is counted in the lane's parity
error count and then processed as it arrived. It takes the path of any other
sample: the filter, the forwarding to later samples of the channel, the
history word, and the ratio and pileup tests, and its result comes out with
the same latency. A sample that fails parity and has a channel index of 24 or
more is dropped, with both counts incremented and nothing stored (Channel
index 24 or more under Corner cases). The bench runs ``+test=workload`` and
``+test=regmap`` put samples that fail parity among pulses and compare every
result with the model.

A change that puts the channel's pedestal in place of such a sample is not in
the RTL; the README names the commit at which its patches run.

Histogram unit
--------------

Each lane has a 256 × 64 single-port histogram RAM with 32 counts of 16 bits
per channel, four to a word. The count of bin b of channel c sits in word
c × 8 + b / 4, bits 16·(b mod 4) + 15 to 16·(b mod 4). Words 192 to 255 are not
used. Counts saturate at 65,535.

Pulses from the ratio unit enter a 16-entry FIFO, which no sample stream can
fill (see Throughput and FIFO depth below). The lane's FIFO overflow count is
kept as a guard. It would count a pulse that found 16 entries with none
leaving in the same cycle. The head of the FIFO is served by a
read-modify-write that reads the word in one cycle and writes the incremented
count in the next. The port is locked for both cycles, so no other access can
come between them, and a following read-modify-write of the same word reads
the written value. The selection
unit's read and clear of a word is a locked pair of the same kind. A
register-port histogram read takes one port cycle.

Priority only decides who takes an idle port: the FIFO first, then a
register-port read, then the selection unit. A locked pair that has started
runs to its end.

Selection unit
--------------

The selection unit is shared by all lanes. Its period counter counts ``clk``
cycles while the selection period (21 bits) is not 0. When it has counted a
full period it requests a scan and starts counting again. A request made while
a scan runs is kept, and the next scan starts when the running one ends. The
counter does not run during the sweep. A write of the period restarts the
count from 0, and a period of 0 stops it. A running scan and a kept request
both complete after such a write.

A scan visits lane 0 to ``LANES`` − 1, channel 0 to 23 and word 0 to 7 in that
order, which is 192 × ``LANES`` words (768 at four lanes) with one read and
one clear each. It reads each word and clears it in the next cycle as a locked
pair, and it keeps the largest count of the channel with the lowest bin on a
tie. After the eighth word it writes that bin to the channel's phase
index if the largest count is at least the minimum count and above 0, so an
empty histogram leaves the index alone. Status bit ``scan_busy`` is 1 from the
start of a scan to the update of its last channel.

Register file
-------------

The register file holds 32 coefficient sets of five 6-bit signed coefficients
(960 flops) and 31 boundaries of 8 bits (248 flops). Each word has a clock
gate (``bcid_clock_gate``), opened by its write and by the core reset. It has
one write port, from the register port, and 6 × ``LANES`` read ports (24 at
four lanes). Each lane reads one coefficient set (32:1 by the channel's phase
index) and one boundary in each of its five search steps. Each boundary bit
therefore feeds one step mux in each lane, and each coefficient bit feeds one
coefficient mux in each lane.

The read endpoints are named registers kept through synthesis, ``coef_q``
(one per lane) and ``bound_q`` (one per lane and step), so that the read-port
report finds them by query. The report gives, for each group, the worst slack
at SS with OCV and the split of that path into wire and cell delay.

Register port
-------------

The register port is a four-phase request and acknowledge port on
``ctl_clk`` with a 16-bit word address and 32-bit data. All ``reg_*`` pins are
registered in ``ctl_clk`` flops at the north pins. The request is synchronized
into ``clk``, the access is made in the core, and the acknowledge is
synchronized back. Address, write data and read data cross as held data
qualified by the synchronized request or acknowledge. Each crossing path runs
from flop to flop and is bounded by ``set_max_delay`` to one core period, with
hold unchecked, because the synchronizers give the held data two or more
cycles to settle. The handshake and the register map are in :doc:`interface`.

Corner cases
------------

Pulse with a + b = 0
   Both neighbours at or below the pedestal would pass all five steps and
   go to bin 31. The search uses a = b = 1 instead.

Negative samples
   A sample below its pedestal gives a negative s, which the filter uses as a
   signed value. The peak choice, the ratio unit and the pileup test clamp
   their samples to 0. The energy clamps f[m−1] to 0, although a tagged
   f[m−1] is always above the threshold and therefore positive.

Channel index 24 or more
   The sample is dropped with no result, no RAM access and no flop write, and
   it is counted in the lane's channel error count. Its parity is still
   checked and counted. The crossing marker that it carried is lost.

Parity error
   The sample is counted in the parity error count and then processed as it
   arrived, as described under Parity errors.

Counters at saturation
   The parity error, channel error and FIFO overflow counts are 16 bits and
   stay at 65,535 until a register write clears them. Histogram counts
   stay at 65,535 until the selection unit clears them, and the selection
   then takes the lowest of the saturated bins. The 21-bit period keeps the
   counts below saturation under the input rules (see the derivation below).

Streams that break the input rules
   A stream that repeats channels within a crossing or breaks the rule of 24
   valid cycles in 26 still gives the model's results on the result stream,
   because the lane pipeline does not stall, and it cannot overflow the FIFO.
   It can keep the FIFO non-empty, and register-port histogram reads and
   selection scans then wait.

First visit after reset
   The ``filled`` flag makes the first visit of a channel use its incoming
   sample as history, as described above, so no false pulse is reported.

Floorplan and clocking
----------------------

The outline is a 3:2 rectangle, wider than tall, sized from the synthesized
area as described under Core size below. Lanes are horizontal bands with lane 0
in the south, and data flow from west to east.

.. code-block:: text

                     north: ctl_clk, ctl_rst_n, reg_*
       +-------------------------------------------------------------+
       | [history 3][history 2]  control  [histogram 3][histogram 2] |
       |  lane 3  ->  input  FIR  peak  ratio  histogram  output  -> |
       |  lane 2                                                     |
     W |       register file (coefficients | boundaries), selection  | E
       |  lane 1                                                     |
       |  lane 0                                                     |
       | [history 0][history 1]           [histogram 0][histogram 1] |
       +-------------------------------------------------------------+
                     south: test_mode, scan_en, scan_in, scan_out

The core height is divided into ``LANES`` + 1 equal bands. Each lane has its
own band, and the middle band, between lanes 1 and 2, holds the register file
and the selection unit, with the coefficient sets toward the filters and the
boundaries toward the ratio units. The register-port core logic sits under the
north pins between the history and histogram macros of lanes 2 and 3.

.. list-table:: Macros
   :header-rows: 1
   :widths: 24 20 14 42

   * - Instance
     - Macro
     - Size (um)
     - Placement
   * - history RAM, one per lane (``u_history_ram``)
     - ``fakeregfile_64x64`` (1R1W)
     - 8.36 × 28.0
     - west third, beside the input stages
   * - histogram RAM, one per lane (``u_hist_ram``)
     - ``fakeram_256x64`` (single port)
     - 16.72 × 42.0
     - east half, beside the ratio and histogram logic

The macros of lanes 0 and 1 are flush with the south core edge in orientation
R0, and those of lanes 2 and 3 are flush with the north edge in MX. In each row
the outer lane (lane 0 in the south, lane 3 in the north) takes the western
place of each pair. All macro pins are on the left edge on M4, so the pins
face west toward their logic, with a pin-access channel of 3 um on that side
and a halo of 1 um around each macro. The floorplan script
(``flow/floorplan.tcl``) finds the macros by query and writes their positions
to ``build/bcid/reports/floorplan.txt``.

Pins are placed on the edges below. The pins of each lane are centred on its
band, so lane 0 is at the south end of the west and east edges.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Edge
     - Pins
     - Count (four lanes)
   * - west
     - ``clk``, ``rst_n``, ``in_*``
     - 74
   * - east
     - ``out_*``
     - 92
   * - north
     - ``ctl_clk``, ``ctl_rst_n``, ``reg_*``
     - 85
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 20

``clk`` is one balanced tree from the west pin to the core flops and the
SRAM clocks of all lanes, and ``ctl_clk`` is a small tree under the north
pins. The tree is built so that the port registers at the west and east edges
see little skew from the mean arrival, because the port budgets count from
that mean.

Each tree must reach its registers within half its period, so that the 5% OCV
on the tree costs at most 2.5% of the period, and the latest register may be
at most 15% of the period after the earliest (141 ps for ``clk``). Arrivals
are taken midway between early and late at each register's active edge, as
the port budgets take them, at SS and FF. ``scripts/check_clock_tree.tcl``
holds the final layout to these limits.

Power grid
~~~~~~~~~~

Signals route on M1 to M7, and M8 and M9 carry only power. The grid has rails
on M1 and M2, straps on M5 and M6 (M5 also over the macros' M4 supply stripes)
and a mesh of horizontal M8 and vertical M9 straps. The VDD and VSS pins are
the M9 straps, where the chip grid attaches.

Static IR drop must stay within 3% of the supply (18.9 mV at 0.63 V) on each
rail. It is computed with each rail fed only at the north and south ends of its
M9 straps, where the chip grid joins them, because a grid fed along the whole
length of its top straps hides the block's own drop. The SRAMs are taken as
3 mW for each 256 × 64 and 2 mW for each 64 × 64 (20 mW for the block), and the
logic power comes from the activity of the sustained workload run. If a pair of
histogram RAMs shows the worst drop, the two RAMs of that pair are moved apart.

Sizes and margins
-----------------

Figures that come from a run are marked as run figures, with the script or
report that gives them. All other figures in this section are plan figures.

Core size
~~~~~~~~~

The outline follows from one rule in ``flow/floorplan.tcl``. The synthesized
standard-cell area is multiplied by 1.20, a growth allowance for scan flops,
the clock tree, repair and hold buffers, and the macro area is added. The core
is made large enough that this area, together with the tap and end-cap cells
that the script estimates, fills 56% of it. The die, not the core, is exactly
3:2, with a margin of 2.16 um around the core. The core width is a whole number
of sites (0.054 um) and its height a whole number of rows (0.27 um). The row
count is 4 modulo 8, which puts the M4 pins of the mirrored north macros on M4
tracks, and of these row counts the one whose core area is nearest the wanted
area is taken. The script writes the result to
``build/bcid/reports/floorplan.txt``. The run figures below come from its run
at four lanes on the netlist of the current ``flow/synth.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Figure
   * - standard cells after synthesis (run figure)
     - 8,929.2 um²
   * - standard cells with the growth allowance of 20%
     - 10,715.0 um²
   * - macros (4 × 8.36 × 28.0 + 4 × 16.72 × 42.0)
     - 3,745.3 um²
   * - taps and end caps, as estimated by the script (run figure)
     - 0.56% of the core
   * - core area wanted at 56% (run figure)
     - 26,082.9 um²
   * - core, 484 rows of 3,670 sites from (2.16, 2.16) (run figure)
     - 198.180 × 130.680 um
   * - die (run figure)
     - 202.500 × 135.000 um

The core is 0.7% smaller than the wanted area, because the row count moves in
steps of eight rows. Before growth the synthesized cells and the macros fill
48.9% of it, and with the allowance and the taps the projected utilization is
56.4% (run figures). The routed block measured 55.92% at RTL freeze (run
figure, r08), so the 20% allowance and this outline stand.

In this floorplan each pair of history RAMs spans x = 12.1 to 39.0 um, inside
the west third, and each pair of histogram RAMs spans x = 111.0 to 154.5 um,
which leaves about 46 um east of the pair for the output stages. The south and
north histogram RAMs leave about 47 um of core height between them, and the
history RAMs about 75 um.

The four-lane placement run on this floorplan (run figures,
``build/bcid/reports/place.txt``, written by ``flow/place.tcl``) placed 68,389
cells, not counting taps. Cells and macros fill 53.19% of the core, before the
clock tree, repair and routing add to the area, and SLVT cells make up 16.33%
of the cells, against the specification's limit of 32%.

Stage budget
~~~~~~~~~~~~

A stage has 941 ps less 28 ps of setup uncertainty. From the SS library tables
at typical slew and load, a scan flop (SDFHx1, RVT) costs about 90 ps from
clock to output and 40 ps of setup, and the 5% late derate and the non-common
clock path take about 50 ps more on a full stage. That leaves about 730 ps of
logic and wire per stage. The SRAM timing views are typical only, so their
timing carries a 10% derate at all corners, and figures that rest on them are
estimates.

This budget is why the sum is registered in S4 and the shift and history write
take S5 (one stage for the reduction, 20-bit add, shift and 40 um to the history
RAM was estimated at about 1,100 ps in LVT), and why each search step has a
boundary read stage and a multiply and compare stage.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Ports
     - Outside delay
     - Inside budget
   * - ``in_*`` (func)
     - 380 ps
     - 941 − 380 − 28 = 533 ps to the S0 flop, less its setup, for the input
       buffer and wire. No logic is allowed in front of S0.
   * - ``out_*`` (func)
     - 420 ps
     - 941 − 420 − 28 = 493 ps from the clock at S7, including its clock to
       output, for the buffer and wire to the pin. No logic is allowed behind
       S7.
   * - ``reg_*`` (func)
     - 5 ns each way
     - 4,972 ps each way to or from the north ``ctl_clk`` flops
   * - all ports (shift)
     - 5 ns each way
     - 4,972 ps each way on the 10 ns clocks

The minimum outside delay is 0, so each input flop needs a pin-to-D delay above
its hold time plus 8 ps, and the flow adds hold buffers where the wire alone
does not give it.

Throughput and FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane at the bunch rate carries 24 × 40.08 MHz = 961.9 M samples per second,
90.5% of the clock, within the input rule of at most 24 valid cycles in any 26
(92.3%). The lane does not stall, so it delivers one result per accepted
sample. The workload run of the bench (``+test=workload``, run by the signoff
``bench`` check at ``LANES`` = 4) measured ``FIGURE lane_throughput_permille``
1000, against the specification's limit of 1000.

The peak rule allows at most one pulse per channel every two crossings. At the
peak rate a lane produces 24 pulses in 52 cycles, and each takes two port
cycles, so the FIFO needs at most 48 of 52 port cycles (12 of 13) on average.
The deepest burst comes when all channels pulse in one crossing, or half the
channels at the end of one crossing and the other half at the start of the
next. In both cases 24 pulses arrive in 24 cycles while 12 are written, which
leaves 12 entries, and a locked pair that had just started adds one. A FIFO of
16 entries holds the 13 with a margin of three.

The bound of 13 entries holds for any sample stream, including streams that
break the rule of 24 valid cycles in 26 or repeat channels. A channel never
tags on two visits in a row, and the port serves one read-modify-write every
two cycles. The model test ``test_fifo_never_overflows`` in
``tests/test_model.py`` visits every reachable state of the FIFO, its port and
the peak rule with no input rule assumed, and finds at most 13 entries and no
lost pulse. The FIFO overflow count is kept as a guard, and its increment is
excluded from coverage for this reason.

Selection scan time and period width
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scan times below are derived from the RTL, which asks the histogram unit
for one word at a time, and were not measured. With an idle port, ten cycles
pass from one request to the next. One cycle issues the request, five pass
until the word is back, and four compare its four counts. One more cycle after
the eighth word of a channel decides its phase. A channel then takes 81
cycles and a lane 1,944, so a scan of four lanes with no pulse traffic takes
about 7,800 cycles (7.3 us). Under the heaviest legal traffic the FIFO leaves
only about 4 of every 52 port cycles idle, which can give the selection unit as
little as one word in 52 cycles. A lane then takes about 192 × 52 = 10,000
cycles and a scan of four lanes about 40,000 cycles (38 us).

A count must not saturate between two clears of its word, because two
saturated bins tie and the lower one, the wrong phase, would win. A word can
be cleared early in one scan and read late in the next, so the longest gap is
one period plus one scan. A channel pulses at most once in 52 cycles on
average. A 21-bit period (at most 2,097,151 cycles, 1.97 ms) gives at most
(2,097,151 + 40,000) / 52 = about 41,100 counts at four lanes, below 65,535.
A 22-bit period would allow about 81,400 counts and could saturate.

Result latency
~~~~~~~~~~~~~~

The tag for the peak f[m−1] rides on sample m. A sample captured in S0 at edge
e0 has its result in the S7 register at edge e0 + 7, and the next stage samples
it at e0 + 8, so the planned latency is 8 cycles. The workload run of the
bench measured ``FIGURE result_latency_cycles`` 8, against the specification's
limit of 9. The one spare cycle may go to the multiplier or the sum if timing
needs it, but not to the register file read, and the forwarding window then
grows by one cycle.
