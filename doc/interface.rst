Interface
=========

The block has one sample port and one result port per lane on ``clk``, a
register port on ``ctl_clk``, and the scan controls. Vectors are packed with
lane 0 in the low bits, so field ``x`` of lane i of a port of width w per lane
is bits w·i + w − 1 to w·i. The block is built with ``LANES`` = 4, so
``in_sample``, for example, is 40 bits wide. The function behind these ports
is given in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 17 6 10 9 7 51

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - west
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - ``in_valid``
     - in
     - LANES
     - clk
     - west
     - sample valid, qualifies the other ``in_*`` ports of its lane
   * - ``in_channel``
     - in
     - 5 × LANES
     - clk
     - west
     - channel index, 0 to 23
   * - ``in_sample``
     - in
     - 10 × LANES
     - clk
     - west
     - raw tower sample, unsigned
   * - ``in_parity``
     - in
     - LANES
     - clk
     - west
     - odd parity over ``in_sample`` and this bit
   * - ``in_crossing``
     - in
     - LANES
     - clk
     - west
     - first sample of a bunch crossing, carried to ``out_crossing``
   * - ``out_valid``
     - out
     - LANES
     - clk
     - east
     - one result for each accepted sample
   * - ``out_channel``
     - out
     - 5 × LANES
     - clk
     - east
     - channel of the result
   * - ``out_crossing``
     - out
     - LANES
     - clk
     - east
     - crossing marker of the sample
   * - ``out_tag``
     - out
     - LANES
     - clk
     - east
     - a pulse is identified, centred three visits of the channel before
       this sample
   * - ``out_energy``
     - out
     - 10 × LANES
     - clk
     - east
     - peak energy, unsigned, 0 when not tagged
   * - ``out_phase``
     - out
     - 5 × LANES
     - clk
     - east
     - phase index used to compute the filtered value the tag is about
   * - ``ctl_clk``
     - in
     - 1
     -
     - north
     - control clock, 10 ns, asynchronous to ``clk``
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - north
     - control reset, active low
   * - ``reg_req``
     - in
     - 1
     - ctl_clk
     - north
     - four-phase request
   * - ``reg_write``
     - in
     - 1
     - ctl_clk
     - north
     - 1 for a write, 0 for a read, held while ``reg_req`` is 1
   * - ``reg_addr``
     - in
     - 16
     - ctl_clk
     - north
     - word address, held while ``reg_req`` is 1
   * - ``reg_wdata``
     - in
     - 32
     - ctl_clk
     - north
     - write data, held while ``reg_req`` is 1
   * - ``reg_ack``
     - out
     - 1
     - ctl_clk
     - north
     - four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ctl_clk
     - north
     - read data, valid while ``reg_ack`` is 1 after a read
   * - ``test_mode``
     - in
     - 1
     - static
     - south
     - 1 in scan test, bypasses the reset synchronizers and holds the SRAMs
       off
   * - ``scan_en``
     - in
     - 1
     - clk, ctl_clk
     - south
     - scan shift enable, also the test enable of the clock gates
   * - ``scan_in``
     - in
     - 9
     - per chain
     - south
     - chains 0 to 7 on ``clk``, chain 8 on ``ctl_clk``
   * - ``scan_out``
     - out
     - 9
     - per chain
     - south
     - as ``scan_in``

All ports on a clock are registered at the pins with no logic between pin
and flop. Inputs are sampled at the rising edge and outputs change just
after the rising edge.

.. list-table:: Port timing (func, from the mean clock arrival at the port registers)
   :header-rows: 1
   :widths: 22 14 64

   * - Ports
     - Clock
     - Timing relation
   * - ``in_*``
     - ``clk``
     - valid 380 ps after a rising edge and sampled by S0 at the next edge.
       They may change right after that edge (minimum outside delay 0).
   * - ``out_*``
     - ``clk``
     - launched from S7 at a rising edge, sampled outside at the next edge,
       where the outside needs 420 ps
   * - ``reg_*`` inputs
     - ``ctl_clk``
     - valid 5 ns after a rising edge, sampled at the next edge
   * - ``reg_ack``, ``reg_rdata``
     - ``ctl_clk``
     - launched at a rising edge, valid at least 5 ns before the next edge
   * - all ports (shift)
     - both at 10 ns
     - 5 ns each way

The inputs are driven by ``BUFx2_ASAP7_75t_R`` and each output drives 4 fF.
``rst_n`` and ``ctl_rst_n`` may change at any time, with their clocks
running. ``rst_n`` must stay low for at least three rising edges of ``clk``,
and ``ctl_rst_n`` for at least four rising edges of ``ctl_clk`` and three of
``clk``, since a ``clk`` copy of the control reset clears the core side of the
register port through a synchronizer of its own. At the periods above, four
edges of ``ctl_clk`` always span three of ``clk``. After a shorter pulse one
side of the port can leave reset before the other has seen it. The core then
makes an access that the reset should have cancelled, or an acknowledge from
before the reset answers the next request.

Sample stream
-------------

A lane accepts a sample in each cycle in which ``in_valid`` is 1 and the
initialization sweep has ended. It does not stall and has no backpressure. The
source must keep to these rules:

* At most 24 cycles in any 26 consecutive cycles carry ``in_valid`` = 1.
* Each channel 0 to 23 appears once per crossing, in any order, and
  ``in_crossing`` is 1 on the first sample of each crossing.
* ``in_parity`` makes the number of ones in ``in_sample`` and ``in_parity``
  odd.

The rules size the selection period and the wait of a histogram read, not the
pipeline or the histogram FIFO. A stream that breaks them (for example one
channel repeated within a crossing) still gives the model's result for each
sample. It cannot overflow the FIFO either, because no sample stream can, as
derived in :doc:`specification` under Throughput and FIFO depth. It can keep
the histogram port busy, and register-port histogram reads then wait.

When ``in_valid`` is 0 the other ``in_*`` ports are ignored and nothing is
counted. A sample with a parity error is counted in the parity error count
and then processed as it arrived, and it gives a result like any other (see
Parity errors in :doc:`specification`). A sample with a channel index of 24 or
more is counted in the channel error count and dropped with no result. A
sample with both faults is counted in both.

Result stream
-------------

Each accepted sample gives one result, in the order of the samples.
A sample captured by the input register at edge e0 has its result on the
``out_*`` pins from edge e0 + 7, and the next stage samples it at edge e0 + 8.
The latency is therefore 8 cycles from the edge that captures the sample that
follows a peak to the edge that first samples the tag, against the
specification's limit of 9.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Field
     - Value for the result of visit m of a channel
   * - ``out_channel``
     - ``in_channel`` of the sample
   * - ``out_crossing``
     - ``in_crossing`` of the sample
   * - ``out_tag``
     - 1 when f[m−1] > threshold, f[m−1] > f[m−2] and f[m−1] ≥ f[m]
   * - ``out_energy``
     - f[m−1] clamped to 0 to 1023 when tagged, else 0
   * - ``out_phase``
     - the phase index used to compute f[m−1] (the index of the previous
       visit), or the current index on the first visit

The other ``out_*`` ports carry meaning only while ``out_valid`` is 1.
``out_valid`` is 0 during a core reset and until the first accepted sample
reaches S7. The pulse of a tag is centred on the visit of sample m − 3, three
crossings before the sample that carries it in normal operation.

Register port
-------------

The register port is a four-phase handshake. One access is in progress at a
time.

1. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   valid, and hold all four until ``reg_ack`` is 1.
2. The block registers them at the pins, loads its holding registers and
   raises its request, which is synchronized into ``clk``.
3. The core makes the access when it is out of reset, the sweep has ended and
   its previous acknowledge has fallen. A register access takes one cycle. A
   histogram read waits for an idle histogram port.
4. The core raises its acknowledge with the read data. The acknowledge is
   synchronized into ``ctl_clk``, and ``reg_ack`` rises with ``reg_rdata``
   valid.
5. You drop ``reg_req``. The core drops its acknowledge when the fall reaches
   it, and ``reg_ack`` falls.
6. You may raise ``reg_req`` again once ``reg_ack`` is 0.

All accesses are acknowledged, including an access to an unmapped address and
a write to a read-only register. ``reg_rdata`` is valid only while
``reg_ack`` is 1 after a read, and its value during the acknowledge of a write
is not specified. A write takes effect in the core in a ``clk`` cycle between
the rise of ``reg_req`` and the rise of ``reg_ack``.

The handshake needs no cycle count, and a testbench must not depend on one.
The plan figures are four to five ``ctl_clk`` cycles from the edge that
captures ``reg_req`` = 1 to the edge that raises ``reg_ack``, and the same from
the fall of ``reg_req`` to the fall of ``reg_ack``. Two of these cycles are the
synchronizer into ``ctl_clk`` and a few ``clk`` cycles are the synchronizer into
``clk`` and the access. Under the input rules a histogram read waits for the
port at most about 50 ``clk`` cycles (a burst of 24 read-modify-writes), which
adds up to five ``ctl_clk`` cycles.

Register map
------------

Addresses are 16-bit word addresses, and registers are 32 bits wide. Bits
outside a field read as 0 and are ignored on a write. An unmapped address
reads as 0 and ignores writes. The lane blocks and histogram counts of a lane
that is not built (lane ``LANES`` and above, so lane 4 and above at four
lanes) are unmapped in the same way. A read there returns 0 without waiting
for a histogram port, a write is ignored, and both are acknowledged. All reset
values are 0. Access R/W is read and write, R is read only (writes ignored),
and RC is read only with a write of any data clearing the register.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 34 10 10 8

   * - Address
     - Field
     - Bits
     - Access
     - Reset
   * - 0x0000 + k (k = 0 to 31)
     - coefficient set k, c0
     - 5:0
     - R/W
     - 0
   * -
     - coefficient set k, c1
     - 11:6
     - R/W
     - 0
   * -
     - coefficient set k, c2
     - 17:12
     - R/W
     - 0
   * -
     - coefficient set k, c3
     - 23:18
     - R/W
     - 0
   * -
     - coefficient set k, c4
     - 29:24
     - R/W
     - 0
   * - 0x0020 + j − 1 (j = 1 to 31)
     - ratio boundary Bj, unsigned
     - 7:0
     - R/W
     - 0
   * - 0x1000
     - selection period in ``clk`` cycles, 0 stops the period count
     - 20:0
     - R/W
     - 0
   * - 0x1001
     - minimum count for a phase update
     - 15:0
     - R/W
     - 0
   * - 0x1002
     - ``init_done``, initialization sweep ended
     - 0
     - R
     - 0
   * -
     - ``scan_busy``, selection scan running
     - 1
     - R
     - 0

Coefficients are two's complement. Coefficient c0 multiplies the newest sample
and c4 the oldest, and set k is used for channels whose phase index is k.
Boundaries 1 to 31 sit at 0x0020 to 0x003E, and 0x003F is unmapped.
Because the core starts no access before the sweep ends, a read of 0x1002
always returns ``init_done`` as 1, and a read issued during the sweep
completes only when the sweep ends.

Lane registers
~~~~~~~~~~~~~~

Lane i (0 to ``LANES`` − 1) has a block at base 0x0100 + 0x100 · i, so the
lane blocks are at 0x0100, 0x0200, 0x0300 and 0x0400. Offsets 0x05 to 0x1F,
0x38 to 0x3F and 0x58 to 0xFF are unmapped.

.. list-table::
   :header-rows: 1
   :widths: 22 34 10 10 8

   * - Offset
     - Field
     - Bits
     - Access
     - Reset
   * - 0x00
     - peak threshold, unsigned
     - 15:0
     - R/W
     - 0
   * - 0x01
     - filter shift (0 to 15)
     - 3:0
     - R/W
     - 0
   * - 0x02
     - parity error count, saturating
     - 15:0
     - RC
     - 0
   * - 0x03
     - channel error count (index 24 or more), saturating
     - 15:0
     - RC
     - 0
   * - 0x04
     - FIFO overflow count, saturating
     - 15:0
     - RC
     - 0
   * - 0x20 + c (c = 0 to 23)
     - pedestal of channel c, unsigned
     - 9:0
     - R/W
     - 0
   * - 0x40 + c (c = 0 to 23)
     - phase index of channel c
     - 4:0
     - R/W
     - 0

Histogram counts
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 10 10 8

   * - Address
     - Field
     - Bits
     - Access
     - Reset
   * - 0x8000 + 0x400 · i + 32 · c + b (lane i = 0 to ``LANES`` − 1,
       channel c = 0 to 23, bin b)
     - count of bin b, saturating at 65,535
     - 15:0
     - R
     - 0 after the sweep

The counts lie at 0x8000 to 0x8000 + 0x400 · ``LANES`` − 1 (0x8FFF at four
lanes). A histogram read uses the lane's histogram port and does not clear the
count. Channel fields 24 to 31 within a lane and the addresses above the
counts are unmapped and do not use the port.

Where requests meet
-------------------

A register read returns the value held before any write in the same cycle.
The table gives the outcome of the other cases in which two requests meet on
one register, word or port. From the ports, a configuration write lands in a
cycle between the rise of ``reg_req`` and the rise of ``reg_ack``, so a sample
captured before ``reg_req`` rises uses the old value in every stage, its search
steps included, a sample captured after ``reg_ack`` rises uses the new one, and
a sample in between may use either.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Case
     - Outcome
   * - register write and selection update of the same phase index in the
       same cycle
     - The register write wins and the selection's value is lost until the
       next scan. In different cycles the later write stands.
   * - register-file write and a lane read of the same word in the same
       cycle
     - The lane reads the old value. The new value is used from the next
       cycle.
   * - pedestal or phase-index write while samples of that channel are in
       flight
     - Each sample uses the pedestal and phase index read in its S1, for all
       five taps and for the coefficient set. A pileup flag and the kept
       sample s[m−5] use the pedestal read by the visit that computes them.
   * - threshold, shift or boundary write while samples are in flight
     - Each sample uses the shift as it stands in its S5 cycle and the
       threshold in its S6 cycle. Each search step uses the boundary as it
       stands in the cycle of its read, so a pulse captured between the rise
       of ``reg_req`` and the rise of ``reg_ack`` may see old and new
       boundaries in different steps.
   * - register-port histogram read and a read-modify-write or a selection
       read-and-clear of the same word
     - The port is locked for each pair, so the read returns the count from
       before or after the pair, not from between them. Which one is free.
   * - register-port histogram read and a pulse of that bin still in the
       ratio unit or the FIFO
     - The read returns the count without that pulse. A pulse is counted
       only when its write is made.
   * - FIFO, register-port read and selection wanting an idle histogram port
     - The FIFO is served first, then the register-port read, then the
       selection unit. A started pair runs to its end.
   * - counter clear and increment in the same cycle
     - The clear wins and the increment of that cycle is lost. A read in the
       same cycle as an increment returns the old value.
   * - pulse arriving at a FIFO that holds 16 entries
     - The pulse is kept when an entry leaves in the same cycle. Otherwise
       it is lost and the FIFO overflow count is incremented. No sample
       stream can fill the FIFO, so neither case occurs.
   * - period write while a scan runs or a scan request is kept
     - The running scan completes, and so does a kept request. The count
       restarts from 0 with the new period, and a period of 0 stops it. A
       period write that lands in the cycle in which the count reaches the
       old period still requests that scan.
   * - minimum count write during a scan
     - Each channel's update uses the minimum as it stands at that update.
   * - sample with a parity error and a channel index of 24 or more
     - Both counts are incremented and the sample is dropped.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

The core reset clears the ``clk`` registers at the third rising ``clk`` edge
after ``rst_n`` falls, or the fourth when the fall lands in the synchronizer's
setup window. A result on the outputs before that edge is still delivered, and
``out_valid`` is 0 after it. The samples in flight are lost without a result,
and all ``clk`` registers go to 0 except the core-side acknowledge and read
data of the register port. After the release the sweep runs for 256 cycles.
The control domain keeps working throughout.

* An acknowledge that is already raised stays up until ``reg_req`` falls.
  The access it answers was made before the reset, so a write of that access
  is cleared by the reset like the rest of the configuration.
* An access that has not been acknowledged is abandoned, including a
  histogram read that is waiting for the port. While ``reg_req`` stays 1,
  the core makes the access again after the sweep with the address and data
  that were presented, and acknowledges it. A write then lands in the freshly
  reset registers, and a histogram read returns the count at that time (0
  unless pulses have been counted since).
* A request that reaches the core during the reset or the sweep waits, and
  the core makes the access after the sweep in the same way.

Control reset alone
~~~~~~~~~~~~~~~~~~~

The control reset clears the ``ctl_clk`` registers at the third rising
``ctl_clk`` edge after ``ctl_rst_n`` falls, or the fourth when the fall lands
in the synchronizer's setup window. ``reg_ack`` and ``reg_rdata`` as they
stand before that edge are still delivered, and both are 0 after it.
``reg_req`` is ignored until the reset is released.
The synchronized copy in ``clk`` clears the core acknowledge and read data and
cancels any access that has not been acknowledged, and no access is made for
a cancelled request. The lanes, histograms, selection unit and configuration
are not touched, so results continue without a gap. A write that the core
made before the cancellation stands, so a write whose request was raised
before the reset either has been made in full or not at all. If ``reg_req``
is still 1 when the control reset ends, it is taken as a new request with the
address and data on the pins at that time, and it is made and acknowledged
normally.

Control reset while an access waits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A histogram read can wait for the histogram port or for its read data. If the
control reset is asserted then, the read is cancelled and not acknowledged.
The first request after the reset, including one still held when the reset
ends, is served as its own access. A write made after the reset is carried
out and acknowledged as a write, and no read data from before the reset can
acknowledge it.

First access after each reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - sample in the first cycle after ``rst_n`` rises
     - Dropped with no result and no count. Samples captured at edge
       R + 256 or later are accepted, with R as defined for the
       initialization sweep in :doc:`specification`.
   * - register request in the first cycle after ``rst_n`` rises
     - Held until the sweep ends, then made and acknowledged normally.
   * - register request in the first cycle after ``ctl_rst_n`` rises
     - Captured when the control domain leaves reset, at the third rising
       ``ctl_clk`` edge after ``ctl_rst_n`` rises (the fourth within the
       synchronizer's setup window), then made and acknowledged normally. The ``clk`` copy of the control reset has been
       released by then.
   * - sample in the first cycle after ``ctl_rst_n`` rises
     - Accepted as usual, because the lanes were not in reset.
