=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and worked concrete cases
through it. A second review, also by reading the plan and the requirements, found six more cases. A third
review, by a reader who had only the requirements and the plan as changed by the first two reviews and by
the design work, found five more. A fourth review, by a reader outside the design work who had only the
requirements and the changed plan of the demapper's arithmetic (the column search and the lane metric),
found seven more. The tables keep each failing
case, its severity, the fix or the reason for none, and the test or run that covers it. Bench runs are
named by their test name, model tests by their function under model/tests, and layout checks by their
record under runs/.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 18 8

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR-1
     - A completing beat was written to the address that the completion reads on the same edge, and a pair
       whose two last beats came in one cycle was lost.
     - high
     - A completing beat is never written. In a tie, neither beat is, and the pair completes once.
     - pair_order, SRAM wrapper assertion
     - closed in r05
   * - DR-2
     - The metric had no per-component gain weighting, so unequal I and Q gains picked the wrong point and
       LLRs grew with the square of the gain.
     - high
     - Each component's squared error is weighted by its own gain, and the noise scale is 1/sigma^2.
     - test_metric_equals_weighted_squared_error, test_weighting_decides_llr_signs,
       test_llr_grows_linearly_with_gain
     - closed in r05
   * - DR-3
     - Four multipliers gave one pair every four cycles, 60 Mcell/s against 91 needed.
     - high
     - Eight multipliers, each used for y0 and then y1, and two squarers.
     - workload (combiner throughput at least 119 Mcell/s)
     - closed in r05
   * - DR-4
     - A late end-of-block beat delayed a block's last symbol by a variable amount.
     - high
     - The end-of-block beat must follow the channel's last cell in the next cycle, or RET is set. The last
       symbol leaves 15 cycles after the last cell.
     - ret_protocol, workload
     - closed in r05
   * - DR-5
     - After a mid-traffic reset, a dropped beat or a long stall, pairs never received completed from stale
       SRAM words.
     - high
     - Skipped ranges per sub-stream, set at the start and on every gap. A completion inside one is dropped
       and flagged, and a gap too wide to track restarts both sub-streams.
     - reset_core (lead of 300), pair_errors
     - closed in r05
   * - DR-6
     - A ring reset alone cleared the chain and let the core load zeros, or fired a new request at its
       release.
     - high
     - The chain data have no reset, a request needs ``ring_upd`` seen low after the release, and no ring
       reset causes a load.
     - reset_ring
     - closed in r05
   * - DR-7
     - A core reset just before an update was hidden from the ring master, which then read the core as
       configured.
     - high
     - A configured bit, cleared by ``rst_n`` and set only by an accepted load.
     - reset_core
     - closed in r05
   * - DR-8
     - An overrunning beat wrote the address that a pending completion read on the same edge.
     - high
     - The lead is checked before the write, counting a half pair. An overrunning beat is dropped, flagged
       and skipped.
     - pair_order (leads 511, 512, 513), SRAM wrapper assertion
     - closed in r05
   * - DR-9
     - Configuration applied "as entered" had no defined meaning for a pair or symbol in flight during an
       update.
     - medium
     - Configuration is bound at a fixed cycle after the completing beat.
     - update_traffic
     - closed in r05
   * - DR-10
     - Several control registers outside the listed broadcasts drove 48 to about 160 loads.
     - medium
     - Every flop over 24 loads is duplicated in the RTL and kept through synthesis. Each mask flop drives
       at most 16 mask pins.
     - fanout check on the synthesized and routed netlists, runs/
     - closed in r05
   * - DR-11
     - At a width of 2,120 um the strips beside the SRAMs were 11.75 um, too narrow for the port flops.
     - high
     - The width is at least 2,240 um, with both tiers at least 70 um from the west and east core edges.
     - floorplan check, port flop distance after placement, runs/
     - closed in r05
   * - DR-12
     - The SRAM read margin was taken at the table's smallest slew and load, and overstated by about 0.9 ns.
     - medium
     - Figures corrected to 6.94 ns with derate. No logic between the SRAM pins and the capture flops,
       which clock no earlier than the SRAMs.
     - routed timing of the SRAM read paths, runs/
     - closed in r05
   * - Flags
     - The sticky flags could be cleared only by ``rst_n``, so flags set by a reset's own aftermath stayed
       set.
     - low
     - An update clears exactly the flags that its loaded status showed set.
     - update_traffic
     - closed in r05

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 18 8

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 2-1
     - With a 3x3 window, a bit whose other value lay outside the window saturated. A faded 64-QAM cell
       (gain 2) whose window held only positive columns gave random LLRs at full confidence.
     - high
     - The candidate set is the nearest point plus the nearest opposite level per bit, so both values are
       always present.
     - test_every_bit_has_both_values_for_every_center, test_lanes_match_exhaustive_search
     - closed in r05
   * - 2-2
     - When one component fades (16-QAM, G_I = 1, G_Q = 4000, sent (-3, 1), I error of two standard
       deviations), the center from the rounded de-rotated point lands in the wrong half, and both sign
       bits read strongly wrong where an exhaustive search reads them as uncertain.
     - medium
     - The center is the point of least gain-weighted metric, found column by column along the weaker
       gain's axis (specification, section Center search). In this case the center is the nearest point and
       no strong bit changes sign; the sign bits read 6 and -9 where the exhaustive search reads 0, since
       the lanes keep the other axis at the center's level (case 4-2).
     - test_unequal_gain_centre, the exhaustive comparison tests, deep_fade
     - fixed
   * - 2-3
     - The 160 SRAM read capture flops were left out of full scan.
     - medium
     - They are scan flops with the mux inside the flop cell. Only separate logic between pin and flop is
       forbidden, and their setup counts in the read margin.
     - scan shift simulation through every chain, routed timing of the SRAM read paths
     - closed in r05
   * - 2-4
     - The configured bit in an update's own status cannot show that this update was lost to a core reset
       after the status capture.
     - medium
     - The status loaded by the next update confirms the previous update.
     - reset_core
     - closed in r05
   * - 2-5
     - One skipped range per sub-stream cannot hold two gaps, so a completion in the first gap used stale
       estimates.
     - high
     - Up to four live ranges per sub-stream, each removed when the other sub-stream passes it. A fifth
       restarts both.
     - pair_errors (two gaps live at once)
     - closed in r05
   * - 2-6
     - The buffer held 511 pairs, not 512.
     - low
     - A lead of 512 is accepted. A beat in the cycle in which the oldest pair completes is an overrun,
       because 513 pairs would be held at that edge.
     - pair_order (leads 512 and 513)
     - closed in r05

Third review
============

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 18 8

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 3-1
     - A reset catches the cells at pair 1000 and the estimates at 500, a lead of 500 pairs. After the reset
       the estimates send pairs 500 to 1100 while the cells pause, never more than 101 pairs ahead of them.
       Because the estimates could store only 512 pairs from their own first pair, pairs 1012 to 1100 were
       flagged OVERRUN, and when the cells resumed at 1000 they were dropped as SKIPPED, although the
       stream kept to the contract.
     - medium
     - While the other sub-stream has not started, a sub-stream stores every beat. Its start range slides
       to end at f - 513 + half, so only the last 512 pairs that it passed intact can complete.
     - test_leader_after_a_reset_stores_until_the_other_resumes,
       test_leader_600_ahead_lets_no_pair_complete_from_an_overwritten_half, reset_core, pair_order
     - fixed
   * - 3-2
     - After a reset the cells send C(0,0), C(1,0), then the estimates' first beat is E(1,2200), then the
       cells jump in steps of 400 to pair 2000 and send both its beats. Expiry tested
       (f_C - hi - 1) mod 4096 < 2048, which holds for 1 - 2201, so the estimates' start range was removed
       at once, although the cells were 2,200 pairs behind it. Pair 2000 then completed from estimate words
       never written since the reset, with no flag.
     - medium
     - A range expires only when (f_Y - hi - 1) mod 4096 < 1024, that is, when Y has passed its end by at
       most 1,024 numbers. In this case the ranges stay live, and the cells' gaps restart both sub-streams.
     - test_range_stays_while_the_other_sub_stream_is_far_behind, pair_errors
     - fixed
   * - 3-3
     - The requirements ask for about 32,000 standard cells. The first synthesis gave about 64,000, most of
       them in the demapper's lanes: 18 gain-weighting multipliers of 17 x 12 bits, 18 squarers, the lane
       points and 36 comparators of 21 bits. The window of nine points is the requirements' own, so the
       count does not follow from K.
     - high
     - The lanes now take their metric from the center's gradient (delta (delta A' - 2 P')), with no lane
       points, squarers or weighting products, and the LLRs need no noise product: the lane units fell from
       39,948 to 10,414 cells at synthesis. The center search that fixes case 2-2, with the register copies
       that the fanout limit asks for, takes 35,088, so the block has 62,191 logic cells. Still far from
       32,000 (record r07 gives the count by unit).
     - synthesis cell count by unit, run records
     - open
   * - 3-4
     - A core reset between an update's status sample and its load, released before the request reaches
       the core, lets the load set configured again. The next update reads configured = 1, and the
       interface said that such a reset would be found by it.
     - low
     - No design change, because the loaded configuration is in force. The interface now says that
       configured = 1 shows the configuration in force but not that a reset happened.
     - reset_core (update around a core reset)
     - fixed
   * - 3-5
     - With estimates above 1,024 in magnitude, \|h1\|^2 + \|h2\|^2 exceeds 2^20 and ``cmb_gain`` saturates
       at 4095 while ``cmb_i`` and ``cmb_q`` keep their scale, so the demapper sees the wrong scale.
     - medium
     - The interface now states the estimate range for an exact gain as a rule for the estimator. The
       combiner's scaling is unchanged.
     - pair_order (full-scale pairs saturate the gain)
     - open

Fourth review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 18 8

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 4-1
     - With the residual of a column saturated at 4 levels, columns far from the received point looked cheap,
       because the cost's other terms already held -q*^2: a 64-QAM point four units past the edge with I
       faded (g_Q = 2000, y_Q = -3677) took the center (7, -7) instead of (-7, -7), and a 256-QAM case
       changed the sign of three bits.
     - high
     - The column cost is E(p) = q (q - 2 q*) + ratio p^2 - 2 offset p, exact for clamped columns, with no
       squarer and no residual.
     - test_points_far_outside_keep_the_nearest_centre, test_sweep_past_the_edges
     - fixed
   * - 4-2
     - A lane moves one axis only, so with one component faded the nearest point of the other bit value
       usually differs on both axes and the LLR magnitudes are too large: QPSK at g_I = 2000, g_Q = 0,
       y = (0, 0) gives (-8, -8) at ns = 328 where the exhaustive search gives (0, 0). Signs stay right
       while the center is the nearest point.
     - high
     - Not fixed. The candidate rule (case 2-1) fixes K = 9, within the 4 to 16 that the requirements allow.
       Adding each column's best point as a candidate did not help in a model trial. The measured
       difference from the exhaustive search is stated in the run records.
     - test_strong_bits_keep_their_sign, test_unequal_gain_centre
     - open
   * - 4-3
     - The symbol that an end-of-block beat completes leaves 15 cycles after the block's last cell, one more
       than every other symbol after its completing cell, and the plan did not say who sends that beat.
     - high
     - No change. The interface specification defines the end-of-block beat as a transfer of the
       deinterleaver and makes a cell in the same cycle an error; L_D = 14 is counted from the completing
       beat, cell or end of block, and is the same for every symbol. The last-symbol figure has its own
       limit of 16.
     - ret_protocol, bench latency figures
     - no change
   * - 4-4
     - The noise scale's format was not given, so the widths of A', Y' and P' could not be checked, and two
       table figures were wrong (largest Y 7,249,792, largest A_ab 111,125). At low SNR an integer noise
       scale is coarse (256-QAM near 5 dB wants about 1.2).
     - medium
     - The noise scale is the ring's unsigned 8-bit field (interface specification, section Register ring),
       for which the widths hold; the figures are corrected. The coarse scale at low SNR is a limit of that
       field and is stated. The scaling comes before the minima, not after as the requirements list it;
       a positive scale changes no minimum, and the lane error against floating point measures the rounding.
     - test_intermediates_fit_their_formats, test_lanes_within_one_step_of_floating_point
     - fixed
   * - 4-5
     - The stated search accuracy (about 10^-3 of a level squared) was about 100 times too small; the
       rounding of ratio times p^2 dominates.
     - low
     - The specification now names the sources and gives the measured shares of nearest centers.
     - test_centre_is_nearest_point (expected failures for 16-QAM to 256-QAM)
     - fixed
   * - 4-6
     - The column search and the divisions were not sized for area or timing.
     - low
     - Synthesized by unit before the RTL was frozen: dm_center 18,238 and dm_search 16,850 logic cells
       with the register copies; the layout meets timing (record r07).
     - synthesis by unit, record r07
     - closed
   * - 4-7
     - The plan did not state how two consecutive cells of one channel read and write dm_qdelay's
       per-channel state, or how a block's first Q is held for the wrap.
     - low
     - No change: the specification's pair of dm_qdelay and return-stream sections states both, and the
       bench exercises them.
     - ret_protocol (consecutive cells of one channel, blocks of one and two cells)
     - no change

Architecture changes
====================

These changes to the architecture follow from the cases above or from faults found while the RTL and the
model were written. The third review, by a reader outside the design work who had only the requirements
and the plan, covered them, and its cases are in the table above.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Change
     - Reason
     - Case
   * - Candidate set of nine lanes, the nearest point and the nearest opposite level per bit, instead of a
       3x3 window
     - Every bit always has candidates of both values, so no LLR saturates for want of one. K is fixed at 9
       by the rule.
     - 2-1
   * - Metric computed as s'As - 2s'Y from the matched filter and the gain matrix, with no division of a
       component by its gain, and the center found column by column on that metric
     - The rounded equalized point missed the nearest point when one component faded; a faded component now
       simply adds little to the metric. The lanes take their metric from the center's gradient.
     - 2-2, 3-3, 4-1
   * - Lead of up to 512 pairs, counted from the state before the cycle
     - Holds the full 512 pairs that the requirements ask for, and keeps every address to one live pair.
     - 2-6
   * - Up to four live skipped ranges per sub-stream
     - Two or more gaps can be live at once. A fifth, or one wider than 511, restarts both sub-streams.
     - 2-5
   * - Read capture flops are scan flops
     - Full scan covers every flop, and the capture path still has no logic outside the flop.
     - 2-3
   * - The next update's status confirms an update
     - A core reset after an update's status capture can undo that update unseen.
     - 2-4
   * - A sub-stream has passed a pair (region DONE) up to 1,024 pairs back, and a start range covers the
       1,024 numbers before a sub-stream's first pair
     - With a window of 512, an overrunning sub-stream moved its frontier past the other's oldest pending
       pair, which was then dropped instead of completing (found with the model; test
       test_pending_pair_completes_after_an_overrun).
     - DR-8
   * - Before the other sub-stream starts, a sub-stream stores every beat, and its start range slides to
       cover all but the last 512 pairs that it passed
     - A sub-stream that ran more than 512 pairs ahead before the other started overwrote its own stored
       halves, and the other's first pairs then completed with the estimates of pair s+512 and no flag
       (found in the RTL unit bench). A limit of 512 pairs from the sub-stream's own first pair, the first
       fix, dropped pairs of a legal stream after a reset.
     - DR-5, 3-1
   * - A skipped range expires only when the other sub-stream has passed its end by at most 1,024 numbers
     - A test over half the ``seq`` circle also removed ranges that the other sub-stream was far behind.
     - 3-2
