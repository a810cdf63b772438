Design review
=============

The plan was checked, before any design work, by working concrete cases
through it and recomputing its budgets, using only the requirements and the
plan. Each fault below was shown with a failing case and fixed in the plan,
and nothing in the requirements was eased. Cases R1 to R12 come from the
first check. The fixed plan was checked again, and cases S1 to S5 come from
that second check. Each case held for the plan as it stood, and the fixes
are part of :doc:`specification` and :doc:`interface`. The later change of the
lane count was checked in the same way, and its cases L1 to L4 are in the
second table.

The last column names what covers each case. Bench runs of ``tb/bcid_tb.sv``
are named by their ``+test=`` argument, model tests by their function in
``tests/test_model.py``, and sign-off checks by their name in ``signoff``.
``scripts/run_xprop.sh`` is the four-state reset simulation and
``scripts/scan_shift.sh`` the scan shift through every chain.

Plan
----

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Channel 7 is the last sample of crossing k and the first of k + 1, one
       cycle apart. The second sample reads its history before the first has
       computed f, compares stale values, loses the peak and writes the stale
       pair back, so the pulse is reported a crossing late with the wrong
       energy.
     - high
     - Each per-channel value is taken from the newest in-flight sample of
       the channel, for all spacings up to the history write.
     - ``+test=forwarding`` (one channel returning after 1 to 12 cycles),
       ``test_channel_order_does_not_matter``
   * - R2
     - The ratio unit took p = s[m−1], a tail sample, while f[m−1] peaks with
       the pulse on the centre tap (sample m−3). Then 8·s[m−3] > p and each
       isolated pulse was rejected as pileup. Taking p = s[m−3] instead holds
       only while the channel's coefficient set matches its pulses. With a set
       of another phase the filtered maximum falls one visit off the peak: from
       index 0 a pulse of bin 17 tags one visit late, its rising sample becomes
       the pileup sample and every pulse is rejected, and from index 31 a
       pulse of bin 13 tags one visit early and counts in bin 31. Neither
       channel ever leaves its index.
     - high
     - The pulse is placed on the largest of s[m−4], s[m−3] and s[m−2], with
       a and b its neighbours and the pileup sample two visits before it. The
       values that need s[m−5] and s[m−6] are made by the two visits before
       and stored in the history word. The tag's meaning is stated.
     - ``+test=phases``, ``+test=pileup``, ``+test=lock``,
       ``test_phases_lock_in_two_scans``,
       ``test_pulse_is_placed_on_largest_sample``
   * - R3
     - After reset the RAMs hold power-up contents and gated register-file
       words keep theirs, because their gates open only on a write. The first
       crossings give unknown or false tags, and random counts move channels
       to random phases at the first scan.
     - high
     - A 256-cycle sweep zeros both RAMs after the core reset, with the lanes
       and the register port held off until it ends. The clock gates are open
       while its domain is in reset.
     - ``scripts/run_xprop.sh``, ``+test=reset_core``
   * - R4
     - The spare latency cycle could go to the register file read, which is
       fixed at one cycle, or to the multiplier, which moved the history write
       outside the forwarding window.
     - medium
     - The spare cycle may go only to the multiplier or the sum, and the
       forwarding window grows with it.
     - ``+test=workload`` (``result_latency_cycles``), ``+test=forwarding``,
       signoff ``goals``
   * - R5
     - The selection reads word 58, and before its clear the FIFO reads the
       same word, adds a pulse and writes it back. The clear then erases a
       count that the selection never saw.
     - high
     - The selection's read and clear are a locked pair like the
       read-modify-write. Priority only decides who takes an idle port.
     - ``+test=selection`` (a scan under the heaviest legal traffic)
   * - R6
     - A core reset one cycle after the core raised its acknowledge drops it
       within 3 to 4 ns. The control side sees no acknowledge or a short one
       with read data cleared, depending on the clock phase.
     - high
     - The core-side acknowledge and read data are reset by the synchronized
       control reset. A core reset only holds off new accesses. The
       control-side holding registers have no reset.
     - ``+test=reset_core``, ``+test=reset_ctl``
   * - R7
     - ``scan_en`` was held constant in both modes, so its net to the
       scan-enable pins and the reset bypass were timed in no mode.
     - high
     - In shift only ``test_mode`` is held. ``scan_en`` is a timed input with
       5 ns on both clocks.
     - signoff ``sdc``, ``constrained`` and ``slack`` in mode shift,
       ``scripts/scan_shift.sh``
   * - R8
     - With a long period, two bins of one channel saturate at 65,535 and the
       tie goes to the lower bin, the wrong phase.
     - medium
     - The period is a 21-bit count of cycles, so no count can saturate
       within one period and its scan.
     - ``test_period_keeps_counts_below_saturation``, ``+test=saturate``
       (selection stopped)
   * - R9
     - One stage from the product registers through the reduction, a 20-bit
       adder, the shift, the saturation and 40 um to the history RAM takes
       about 1,100 ps in LVT.
     - high
     - The sum is registered in S4, and the shift and history write take S5.
       The result is sampled outside on the eighth edge.
     - signoff ``slack``, ``+test=workload`` (``result_latency_cycles``)
   * - R10
     - The register-port inputs crossed from the pins into core flops under a
       one-period ``set_max_delay``, which counts the 5 ns input delay and
       misses by about 4 ns on 82 paths.
     - high
     - Each register-port signal is registered in ``ctl_clk`` flops at the
       north pins, so each crossing runs from flop to flop.
     - signoff ``crossings``, ``exceptions`` and ``slack``
   * - R11
     - A ratio step in one stage (boundary mux with wire, product, 20-bit
       compare) takes about 1,100 ps in LVT, and the read-port endpoint
       ``bound_q`` would not exist.
     - high
     - Each step is two stages, a boundary read into ``bound_q`` and a
       multiply and compare, ten stages in all, starting in LVT.
     - signoff ``slack``, the read-port report of
       ``flow/report_timing.tcl``
   * - R12
     - With the M9 straps as the supply pins, sign-off feeds the whole length
       of each strap and reads a few tenths of a percent, while the chip
       joins the block's grid at its edges.
     - medium
     - IR drop is computed with each rail fed only at the north and south
       ends of its M9 straps. If a pair of histogram RAMs shows the worst
       drop, the two RAMs of that pair are moved apart.
     - signoff ``ir``
   * - S1
     - Coefficients 8, 20, 31, 20, 8, shift 4 and samples 200, 700, 1000,
       600, 200 give filtered values 1762, 3156, 3762 and 3012. Saturated to
       12 bits before the peak decision, the last three all become 2047, so
       3156 is tagged instead of 3762, one crossing early.
     - high
     - The upper f bits are kept per channel and all comparisons use the
       unsaturated value. Only the energy is clamped.
     - ``+test=saturate`` (large pulse), ``test_large_pulse_tags_true_peak``
   * - S2
     - After a control reset, a histogram read from before the reset was
       still waiting and its acknowledge could answer a new write.
     - high
     - The synchronized control reset cancels a waiting access and clears
       the core acknowledge.
     - ``+test=reset_ctl``
   * - S3
     - A stream started after configuration reported a false pulse in every
       channel from the zeroed history.
     - high
     - A per-channel ``filled`` flag. The first visit takes its incoming
       sample as history and its f as the earlier filtered values.
     - ``+test=reset_core``, ``+test=workload``,
       ``test_flat_input_never_tags``
   * - S4
     - A pulse with a = b = 0 passes all five search steps and always goes to
       bin 31.
     - medium
     - The search uses a = b = 1 when both are 0.
     - ``+test=phases``, ``test_zero_neighbours_search_as_equal``
   * - S5
     - ``out_phase`` was ambiguous after a phase change, because the index
       of f[m] and of f[m−1] can differ.
     - medium
     - ``out_phase`` is the index used for f[m−1], kept per channel with the
       same forwarding as the other per-channel values.
     - ``+test=phases``, ``+test=selection``, ``+test=regmap``,
       ``test_phase_after_change_is_index_of_previous_value``

Lane-count change
-----------------

Three lanes came nearest the estimate of 50,000 placed cells, and the block
was changed to three lanes. The change was checked from the requirements and
the plan alone, and the cases below come from that check. The block was then
set back to four lanes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - Two three-lane blocks carry 2 × 72 = 144 towers instead of the chip's
       192. The 7,680 towers of the trigger then need 54 chips instead of 40,
       and two lane streams from the link deserializer and two result streams
       to the merger are left unconnected on every chip. The core area per
       tower is also higher at three lanes (about 290 um²) than at four (286)
       or five (281), because the register file, the selection unit and the
       register port are shared by fewer channels.
     - high
     - The block is built with ``LANES`` = 4 as planned. The specification
       states that the estimate was low by about 40%.
     - ``runs/r01_lane_count.rst``, signoff ``bench`` at ``LANES`` = 4
   * - L2
     - The three-lane die did not follow from the stated sizing rule, and the
       routed block would miss 56% utilization.
     - medium
     - ``flow/floorplan.tcl`` derives the outline from one stated rule. The
       synthesized cell area times 1.20 for growth, the macro area and the
       taps fill 56% of the core. The routed utilization is measured, and the
       allowance is corrected from it at RTL freeze.
     - ``flow/floorplan.tcl`` (``build/bcid/reports/floorplan.txt``),
       ``scripts/check_floorplan.tcl``
   * - L3
     - The outline was 177.984 × 119.880 um, an aspect ratio of 1.485 rather
       than 3:2.
     - low
     - The die is sized exactly 3:2 on the site and row grid, with a row count
       of 4 modulo 8 so that the pins of the mirrored macros sit on tracks.
     - ``flow/floorplan.tcl`` (``build/bcid/reports/floorplan.txt``),
       ``scripts/check_floorplan.tcl``
   * - L4
     - The figures that depend on the lane count were given as constants for
       one lane count.
     - low
     - The specification gives the read ports (6 × ``LANES``) and the
       selection scan (192 × ``LANES`` words, one read and one clear each) as
       functions of ``LANES``, with their values at four lanes. The interface
       states that the addresses of a lane that is not built read 0 and
       ignore writes.
     - ``+test=selection``, ``+test=regmap``,
       ``test_register_fields_and_unmapped_addresses``

Spare cells and the first metal-only change
-------------------------------------------

The flow adds spare cells, and a parity change (the channel's pedestal in
place of a sample that fails parity) was prepared as the first functional
change on the metal layers alone. The change is not in the RTL: a sample that
fails parity is processed as it arrived (:doc:`specification`, Parity errors).
The plan for the spares and the change was checked from the requirements, the
plan and release 1.0 as built, across ordinary operation, limits, mode changes
and the budgets. The cases below come from that check; those about the change
describe its patches, not the current block. In cases E2 to E4, release 1.1
means release 1.0's RTL with spares, the base on which the change was planned;
the name now belongs to the current RTL's layout (README, Spare cells and
metal-only changes). The tests of the change itself (the patched bench and
model, ``make eco-faults``) belong to the RTL and placement of commit ad2e25d
and run at commit 6e69136; the current build and CI do not run them.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Channel 5's sample at crossing k fails parity and its pedestal 100 is
       stored in its place. At k + 1 the pedestal is rewritten to 20, so the
       stored tap reads +80, walks through the filter and is tagged as a
       pulse. A substitute that reads zero in the history cannot be kept,
       because the history word has no spare bit.
     - high
     - The substitute is the pedestal as read when the sample arrives,
       stored as a raw sample. After a rewrite it reads as the old pedestal
       minus the new one, like any stored sample, and the specification and
       the model say so.
     - ``+test=parity`` (its rewrite segment) and
       ``test_parity_error_stores_pedestal_as_read``, both in
       ``eco/parity_bench.patch``
   * - E2
     - The patch is a 10-bit two-way multiplexer per lane, 40 AND-OR gates.
       An even grid with one such gate per cluster leaves about five clusters
       in each lane's input band, so the patch pulls gates from 30 to 40 um
       away in other lanes and uses up the die's multiplexers.
     - high
     - Each cluster holds two AND-OR gates, the clusters follow the cell
       density, and each lane gets six more clusters at its link-word
       registers. The patch is mapped onto release 1.1's placement before
       1.1 is released.
     - ``runs/r12_trial_mapping.rst`` (trial mappings on r12, the
       paired-register run and release 1.1's placement)
   * - E3
     - Changing ``rtl/`` in place makes a clean ``make`` synthesize the parity
       logic into the base, so the ECO has nothing to patch, and release 1.1
       can no longer be rebuilt or signed off.
     - high
     - The base's RTL, scripts, configuration and views stay at release 1.1.
       The change is a patch in ``eco/`` that ``make`` applies to a copy,
       with its own sign-off configuration that includes the same limits and
       a ``[frozen]`` table.
     - ``make eco-copy`` (stops when a patch touches ``flow/``) and
       ``signoff/bcid_eco.toml``
   * - E4
     - A rebuild of release 1.1 at another thread count gives other wires,
       and an ECO on it still passes ``[frozen]``, because the start is the
       same run's rebuild, while the masks made for 1.1 differ.
     - medium
     - ``make`` runs every layout stage at 12 threads, each release records
       a digest of its base and metal layers in ``runs/``, and the ECO stops
       when the rebuilt start differs from the record.
     - ``runs/release_1.0.digest``, ``make digest-check`` and
       ``tests/cases/digest_faults.py``; ``make eco-faults`` stops the ECO
       before its patch on a moved cell and a moved wire
       (run so far on a stand-in start, r13's global route)
   * - E5
     - If the route that holds the other wires fails, the only fallback is a
       full reroute, which in r10 pushed one net's far pins to 323.7 ps
       against the 320 ps limit at FF, and the ECO may add no buffer to split
       the net.
     - medium
     - A full reroute stays allowed as the fallback, with slew repaired only
       by spare buffers and checked at FF on the new wires before release.
     - open: ``eco/layout.py`` stops with its reason when the held-wire
       route fails, and the full reroute with spare-buffer slew repair is
       not yet written
