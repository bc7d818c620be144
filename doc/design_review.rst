=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and worked concrete cases
through it. A second review, also by reading the plan and the requirements, found six more cases. A third
review, by a reader who had only the requirements and the plan as changed by the first two reviews and by
the design work, found five more. A fourth review, by a reader outside the design work who had only the
requirements and the changed plan of the demapper's arithmetic (the column search and the lane metric),
found seven more. A fifth review, by a reader outside the design work who had only the requirements, the
specification and the change of release 1.1, worked sixteen cases through the new division, column search,
register copies and core reset tree and found two faults in the text and none in the design. A sixth review,
by a reader outside the design work who had only the requirements and the specification of release 1.2's
demapper, found one fault in the design and five in the text. A seventh review, by a reader outside the
design work who had only the requirements, the plan of release 1.3's memory test and spare cells and the
SRAM macro's kit views, found one high, eight medium and ten low faults in the plan. An eighth review, by
a reader outside the design work who had only the requirements, the plan of release 1.6's 135 MHz speed
grade, both grades' limits and constraints and the kit's Liberty files, found one high, ten medium and
nine low faults in the plan. A ninth review, by a reader outside the design work who had the requirements,
the plan of release 1.7's 1024-pair derivative with its patch and scripts, and the kit's SRAM views, found
one high, three medium and four low faults, the high one in the ordering rules at 1024 pairs. The tables
keep
each failing case, its severity, the fix or the reason for none, and the test or run that covers it. Bench
runs are named by their test name, model tests by their function under model/tests, and layout checks by
their record under runs/ or, in the fifth review, by their script.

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
     - An update clears exactly the flags that its loaded status showed set (release 1.9: the load takes
       the flags for the next status and clears them; Eleventh review).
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
     - Fixed in release 1.2: the LLRs come from the center search's column costs, so a bit's point of the
       other value may differ from the center on both axes (specification, sections Candidate set and Bit
       minima; sixth review). The case now gives (0, 0), as the exhaustive search does. Over the model's
       grid the share more than 2 steps above the exhaustive search fell from 25.3, 24.5, 16.7 and 7.8 % to
       0, 0.191, 0.276 and 0.115 %, and to 0 at faded gains 0 to 2 (run r11).
     - test_review_case_4_2_faded_qpsk, test_few_bits_overstated, test_few_bits_understated, deep_fade
     - fixed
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

Fifth review
============

The fifth review covers the change from release 1.0 (commit 230c120) to commit 635b638 in the RTL, in the
specification and in the detailed-placement step. Its cases were worked on that commit in three ways. The
demapper's RTL from ``dm_center`` to ``dm_llr`` was simulated on its own with the symbols of each case, and
the terms, the center and the LLRs were compared with the model and with the specification's formulas. The
RTL of ``dm_search`` was driven with search terms directly, and the netlists of ``dm_center`` and
``dm_search`` from unit synthesis were run on the same symbols. The layout was rebuilt through routing, and
the core reset tree was timed on the extracted wires at the slow and fast corners in both modes. The
bench passed all eleven runs on the same commit. The sign-off command itself was not run.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 18 8

   * - Case
     - Failing case or case worked
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 5-1
     - Largest and smallest A_qq. A_qq = 262,080 (g_I = g_Q = 4095) gives n = 0, index 127 and RT =
       16,416, and the largest Y_q, 7,249,792, fits 24 bits unshifted (eta 113,499 in both forms). A_qq = 0
       occurs only with both gains 0. It is held at 1, so n = 17, RT = 32,640 and h = 3, and Y_q = 1 gives
       4,080 in both forms. The least nonzero A_qq is 49 (QPSK, g_I = 0, g_Q = 1, n = 12), so n = 13 to 16
       never occur.
     - none
     - No fault.
     - deep_fade (39 symbols with A_qq = 0), workload, test_normalise_covers_every_width
     - no fault
   * - 5-2
     - Numerators at the saturation edges. At n = 1, Y_q = 4,194,303 (Y_q 2^n = 8,388,606) fits, 4,194,304
       is saturated to 2^23 - 1, -4,194,304 fits and -4,194,305 is saturated to -2^23. At n = 17, Y_q = 63
       fits (257,040 before saturation) and 64 is saturated (261,120 in both forms). Every numerator at
       2^23 or beyond gives at least 8 x 16,416 = 131,328, so eta saturates as the formula does, and offset
       alike at 2^25 with 525,312. The RTL gives the formula's terms, center and LLRs for these four values
       of Y_q and of Y_p at n = 1 to 12 and 17, in QPSK and 256-QAM on both axes (304 symbols).
     - none
     - No fault.
     - deep_fade and ret_protocol (53 and 136 symbols with Y_q 2^n saturated, 32 and 70 with Y_p 2^n).
       Without the saturation of Y_q, 15 and 93 of their LLR words change. Saturating one bit early is
       caught by mutant_cases.
     - no fault
   * - 5-3
     - The bound of eta after the product, at n = 1 and index 127 (g_I = g_Q = 2040, A_qq = 130,560, RT =
       16,416). Y_q = 4,186,111 gives 131,071 and 4,186,112 gives 131,072, which saturates. Both shifted
       numerators (8,372,222 and 8,372,224) fit 24 bits, so only the saturation after the product acts.
       The RTL agrees on 80 symbols around both signs of this edge.
     - none
     - No fault.
     - deep_fade and ret_protocol (22 and 18 symbols with eta saturated and the numerator not)
     - no fault
   * - 5-4
     - Negative numerators whose quotient is exactly a half. Y_q = -14,336 over A_qq = 3,475 (QPSK,
       g = (26, 63), n = 6, RT = 19,284) is -16,873.5 and gives -16,873. A_pq = -128 over A_qq = 2,040
       (256-QAM, g = (32, 0), n = 7) gives -256 for kappa. Y_p = -87,296 over A_qq = 8,196 (64-QAM, n = 4)
       gives -43,477 for offset. The shift by n is exact and 2^19 is added before the cut at bit 20, so the
       RTL rounds up in all 180 such symbols found, and in 300 more whose numerator saturates.
     - none
     - No fault.
     - deep_fade (44 symbols with a negative half), test_division_rounds_half_up
     - no fault
   * - 5-5
     - kappa at its bound and the widths of the shifted numerators. Over every gain pair of every
       constellation, \|A_pq| / A_qq is at most 0.55612 (QPSK, g_I = 0, g_Q = 4: A_pq = 109, A_qq = 196,
       kappa 2,272 and, with the gains swapped, -2,272). A_pq 2^n stays within 145,290 in magnitude
       against the 19-bit range, and A_pp never exceeds A_qq, so A_pp 2^n is at most 262,080. The products
       fit their widths: \|Y_q 2^n RT| < 2^38 with eta within 261,120, \|Y_p 2^n RT| < 2^40 with offset
       within 1,044,480, and the kappa and ratio products below 2^33.
     - none
     - No fault.
     - test_ratio_never_exceeds_one_and_a_rounding (the bound on its grid of gains),
       test_intermediates_fit_their_formats
     - no fault
   * - 5-6
     - Columns clamped at +(L-1) and -(L-1). In 16-QAM, qs >>> 13 = 1 gives level 3 and 2 gives 5, which
       the test of bit 1 clamps to 3. qs >>> 13 = -2 gives -3 and -3 gives -5, clamped to -3. The RTL
       search, driven with every eta (2^18 values) at kappa 0 in all four constellations, with every kappa
       at six values of eta and with 400,000 random terms over their full widths, gives the formula's 16
       levels, 16 costs and center in every symbol. The synthesized ``dm_search`` gives the same centers.
     - none
     - No fault.
     - workload, reset_ring, update_traffic. A copy with one term of the clamp test removed changes LLR
       words in every bench run that carries symbols.
     - no fault
   * - 5-7
     - Widths of the column terms. With eta and kappa anywhere in their formats, \|qs| <= 192,512 and
       \|q 2^12 - 2 qs| <= 380,928 (QPSK, q = -1), so the difference of bits 18 to 11 of qs and q, which the
       RTL keeps to 8 bits, lies within 93. The product stays within 4,853,760 (256-QAM, q = -15), and E
       within 3,033,572, inside 20, 25 and 23 bits.
     - none
     - No fault.
     - test_intermediates_fit_their_formats
     - no fault
   * - 5-8
     - p = -15 and 15 with offset saturated (256-QAM, offset 524,287 or -524,288). 2 offset p reaches
       15,728,640 in magnitude, within the 25-bit multiple. 4 offset is 512 levels, against at most 56.2
       from ratio p^2 and 33.4 from the level term between neighbouring columns, so the edge column is
       taken with the true and with the saturated offset. The RTL agrees on 1,080 symbols at every
       extreme of eta, kappa, ratio and offset.
     - none
     - No fault.
     - deep_fade and ret_protocol (11 and 33 symbols whose center column is -15 or 15 with offset
       saturated)
     - no fault
   * - 5-9
     - QPSK, where only the columns p = -1 and 1 are usable. With offset -524,288 every column's cost falls
       toward p = -15, and the search still takes p = -1. With all terms 0 the two costs are equal, and the
       center is (-1, 1) with the columns on I.
     - none
     - No fault.
     - ret_protocol, update_traffic, workload (QPSK ties of the two columns)
     - no fault
   * - 5-10
     - Equal costs and the lowest p. With all terms 0 every cost is equal, and the center column is -1, -3,
       -7 and -15 in the four constellations, which takes the lower side at both comparison stages. With
       ratio 4,096 and the rest 0, p and -p tie and -1 wins.
     - none
     - No fault.
     - deep_fade (256-QAM ties of -1 and 1 across the halves, -9 and -7 across the groups), mutant_cases
     - no fault
   * - 5-11
     - The register copies. The four eta and kappa copies, the two ratio and offset copies and the five
       center level copies held equal values in every symbol of these runs. In the routed rebuild, no
       register output feeds more than 24 loads (column_ratio_copy[30] feeds 24). The center level copies
       feed at most 10, the reciprocal halves 22, the shifted numerators 15, and the lane flags and center
       labels 15.
     - none
     - No fault.
     - scripts/check_fanout.py (the placed netlist's check in CI and the routed one in make signoff),
       every bench run
     - no fault
   * - 5-12
     - A reset released near a clock edge. The first stage of the one synchronizer may settle either way,
       which moves the release of the whole domain by one cycle, never part of it. On the extracted wires
       at the slow corner the release reaches the farthest reset pin 1.74 ns after the synchronizer's clock
       edge, with 5.99 ns of recovery slack. Removal holds at the fast corner with 0.51 ns, so the
       dont_touch nets need no hold repair.
     - none
     - No fault.
     - sign-off timing (recovery and removal), reset_core, reset_both
     - no fault
   * - 5-13
     - The reset tree's slew at the slow corner. The rebuilt tree has the levels that the specification
       gives (1, 1, 2, 10 and 76 buffers over 474 pins). On the extracted wires the worst slew at a reset
       pin is 0.282 ns at the slow corner and 0.126 ns at the fast corner, under the 0.3 ns target. The step
       reports this figure but does not stop when it is missed.
     - none
     - No fault.
     - sign-off slew check
     - no fault
   * - 5-14
     - Scan mode with the bypass mux. With ``test_mode`` = 1 the tree follows rst_n through the same mux and
       buffers. The shift mode's recovery slack is 21.4 ns at the slow corner and its removal slack 0.55 ns
       at the fast corner.
     - none
     - No fault.
     - sign-off timing in shift mode, scan-flush
     - no fault
   * - 5-15
     - The specification (section Clocking) and the step's comment say that the tree's wires run on Metal4
       and Metal5 because these have less than half the resistance of Metal2 and Metal3. Only the placement
       estimate gives them so (1.54 ohm/um on Metal3 against 0.63 on Metal4). The kit's LEF gives 0.103
       ohm per square on each of Metal2 to Metal5, and the extraction rules 0.44 ohm/um on each at 0.2 um.
       The 1,349 um wire of core_reset_2 therefore has about 590 ohm on any of these layers once extracted.
     - low
     - The routed tree meets its slew and recovery on the extracted wires (cases 5-12 and 5-13), so the
       design needs no change. The specification and the step's comment now give the reason that decided
       the layers: on the default layers the placement repair flagged four of the tree's nets that
       switching neighbours could flip, and none on Metal4 and Metal5 with the large drivers.
     - sign-off timing and slew on the extracted wires
     - fixed in the text
   * - 5-16
     - The specification's table Sizes and margins still gives release 1.0's cell counts: 62,191 logic
       cells, ``dm_center`` 18,238 and ``dm_search`` 16,850. Synthesis of commit 635b638 gives 59,014 logic
       cells (5,777 flops), and unit synthesis 16,710 for ``dm_center`` and 15,548 for ``dm_search``. The
       same 62,191 stands in the standard_cells row of the sign-off pending list, in the integration notes,
       in the README and in case 3-3.
     - low
     - The specification's table, the pending list, the integration notes and the README now give the
       1.1 figures (59,014 at synthesis; by unit 16,710 and 15,548). The center search still takes more
       than half of the block (32,258 cells).
     - synthesis cell count, make unit-breakdown
     - fixed in the text at release 1.1

Sixth review
============

The sixth review covers the change of release 1.2: the LLRs taken from the center search's column costs in
place of the nine lanes. The reader had the requirements, the specification's sections on the demapper's
arithmetic, formats, pipeline and sizes, and the interface specification's LLR port, on commit 1e3d2b8, and
worked the cases with a model of the plan written from the text alone and an exhaustive max-log search. The
RTL, the project's model and its tests were not read. Where a row gives a later figure, it was measured on
the fixed design with the project's model.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 18 8

   * - Case
     - Failing case or case worked
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 6-1
     - A bit on q misses the nearest point of the other value at partial fades. 16-QAM, y = (258, -674),
       g = (511, 4095), ns = 255: the center is column 1 at row -1, the far point's row has the center's
       bit, and bit 1's least option is the edge column -3 (2.8125 against the center's -0.594), so the
       LLR is -25 where the exhaustive search gives -19.00. The missed point is the far point's column moved
       to row 1. At single grid points (30 dB, strong gain 4,095, weak 511, 255 or 63) up to 17.6 % of the
       used bits came out more than 2 steps high, and with independent exponential gains per component
       1.3 to 2.0 % (16-QAM) and 1.2 to 1.8 % (64-QAM).
     - high
     - The far point now moves to the other value as the edge columns do (commit f9f1178). The case gives
       -19. Over the grid the shares above fell from 0.563, 0.696 and 0.349 % to 0.191, 0.276 and
       0.115 % (run r11). With exponential gains (8,000 symbols, a third of them with one gain at 0 to 2)
       the shares are 0.56 and 0.57 % for 16-QAM at 18 and 24 dB, 0.30 and 0.71 % for 64-QAM and 0.00 and
       0.05 % for 256-QAM, against 1.43, 1.40, 0.71 and 1.35 % before. The columns beside the center's,
       which the reader also proposed, are not added: their costs and rows are gone by the time the center
       is known, and one more moved point cost about 1,970 cells in synthesis, beyond the reserved outline.
     - test_few_bits_overstated, deep_fade, the report of run r11
     - fixed in part
   * - 6-2
     - The plan named no K. Counting every distinct point whose cost enters a minimum gives up to 28 for
       256-QAM (y = (-2138, 1111), g = (3010, 2059)) and 17 for 64-QAM, against the 4 to 16 that the
       requirements accept.
     - medium
     - The specification (section Candidate set) now states the count: each bit's two minima range over at
       most 16 points, so K = 16 per bit, and one symbol touches up to 32 distinct points. Whether the
       requirements' window counts per bit or per symbol is their authors' to decide.
     - specification text
     - fixed in the text
   * - 6-3
     - Sizes and margins still gave release 1.1's units (the lanes, 59,014 cells), so the new units had no
       size.
     - low
     - The section now gives release 1.2's counts by unit (run r11) and the placed count of the release run.
     - synthesis, unit synthesis
     - fixed in the text
   * - 6-4
     - Points far outside the constellation get LLRs far below the exhaustive ones, down to 0, because r,
       eta and offset saturate: 64-QAM, y = (0, 1000), g = (50, 50), ns = 36 gives 0 on bit 5 against 6.71;
       16-QAM with both gains 0 gives 0 on every bit. None occurs on the model's grid.
     - low
     - No change to the design: such a point has no reliable LLR, and its signs never flip. The aims are
       stated over the model's grid (section Test plan), and the specification now says that the LLRs of a
       point more than 8 levels outside on q shrink toward 0.
     - test_sweep_past_the_edges, test_points_far_outside_keep_the_nearest_centre
     - fixed in the text
   * - 6-5
     - The aims could not be reproduced from the text: the Test plan gave no gain-ratio steps and no SNR
       definition, and two readings gave 0.69 % or 1.3 to 2.0 % for 16-QAM.
     - medium
     - The Test plan's exhaustive-comparison row now lists the gains, the SNR definition and the noise scale.
     - specification text
     - fixed in the text
   * - 6-6
     - The text said that the level move is one more than the cost formed from scratch where d r / 2 is odd;
       that holds in about half of those cases.
     - low
     - The move was changed (residual at 9 fractional bits), and the text now bounds the difference
       (at most 4 \|h| + 1).
     - test_level_move_equals_the_cost_at_the_other_level
     - fixed in the text
   * - 6-7
     - Worked without a fault: the fold sets and their label values for every constellation and bit; OPP
       and its step bound; an edge column that is the center's column (QPSK, p0 = +-(L-1)); no option below
       the center's cost; equal costs; one gain at 0 (every bit keeps a candidate of each value); the widths
       at the ends of the input ranges; t's saturation; ns = 0 and the largest F; the pipeline table from
       k+8 to k+14, including the edge options chosen with the search's last comparison; the center search
       unchanged from release 1.1.
     - none
     - No fault.
     - test_numerics, test_demapper, the bench
     - no fault

Seventh review
==============

The seventh review covers the plan of release 1.3: the memory test and the spare cells. The reader, outside
the design work, had the requirements, the specification's sections Memory test and Spare cells and its
release 1.3 paragraphs in Clocking, Test modes and Test plan, the interface specification's section Memory
test, its Conventions and the ``mbist_`` port rows, on commit 6fb0df3, and the kit's behavioural model and
slow and fast Liberty files of the SRAM macro. The cases were worked in a small model of the element table
and of the floorplan written from the text alone. The RTL, the testbench, the project's reference model and
its tests were not read, and no tool was run on the design. The fixes were made in the plan (commit
200d1df) before the RTL of release 1.3 was written; each row names the run or text that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 18 8

   * - Case
     - Failing case or case worked
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 7-1
     - Nothing bounds the arrival of ``A_BIST_EN`` and ``B_BIST_EN``. The Liberty (slow and fast) gives both
       pins no timing arc, and the kit's model passes them undelayed with no setup or hold check, so no
       timing check ever sees them. The switching argument of section Controller needs each enable to settle
       after the later of the macro's CLK and BIST_CLK rises and before the earlier of their falls, a window
       of 4.17 ns less both skews. The fall is the exposed end. The last read (s = 18,431) is performed at
       edge 18,434 and captured at edge 18,435, and the enables fall in cycle 18,434. An enable that falls
       before the macro's clock pins rise at edge 18,434 (a launching flop on a gated clock that arrives
       earlier than the SRAM branch by more than its clock-to-output and wire) makes that read on the
       functional pins. A fall near the falling clock edge can pulse the internal B clock while B_DOUT
       settles. Either way a fault-free macro reads as failed. The rise is safe only because operation 0
       (element 0, slot 0) is empty.
     - high
     - The enables' arrival is measured on the routed layout by the project's clock report at each corner,
       which requires at least 0.1 ns after the latest clock pin's rise and 1.0 ns before its fall
       (specification, section Memory test, Controller).
     - clock report of the release run
     - fixed
   * - 7-2
     - In the test, the read is clocked through ``B_BIST_CLK``, but the Liberty's only arc to B_DOUT is from
       B_CLK (6.56 to 6.86 ns at the slow corner). Timing therefore checks the test's at-speed read as if it
       were launched at B_CLK. Any lateness of a macro's B_BIST_CLK pin against its B_CLK pin comes straight
       off the read margin of 0.6 to 0.8 ns (section Sizes and margins, an estimate). The section Clocking
       says that the pins are balanced but gives no bound on that skew and no report or check. The text
       claims timing at 120 MHz against the BIST clock pins only for the BIST inputs.
     - medium
     - The four clock pins of a macro hang on one net from the macro's own clock buffer; the clock report gives
       their spread for each macro and requires at most 20 ps, so the test's read margin is the functional one
       less that spread.
     - clock report of the release run
     - fixed
   * - 7-3
     - The test compares words from the pair buffer's read capture flops at edge s + 4. Section Pipelines
       says that data registers load only with a valid beat, so these flops load only on a completion's
       read. The text does not say that their load (or clock-gate) enable also takes the test's read. As
       written, a clean test without traffic compares stale words at all 8,192 reads. The first read
       (s = 1,024, address 0) compares whatever the last completion left there, so every fail flag rises at
       edge 1,029. The functional path also gains that enable term, which the claim that it gains no logic
       does not mention.
     - medium
     - The read capture flops load in every cycle, with no enable and no clock gate, as the RTL has them since
       release 1.0; the section Pipelines now says so. The functional path gains no term.
     - mbist_clean
     - fixed in the text
   * - 7-4
     - A start is taken "while no test runs", and the clock gate's enable lists a running test and a compare
       pipeline that is not yet empty as separate terms, so the running state ends before the pipeline
       empties. The last step (s = 18,431) is in cycle 18,432, and its compare is at edge 18,436. Read that
       way, a start captured at edges 18,433 to 18,435 is not during a test. Its edge 1 clears
       ``mbist_done`` and ``mbist_fail`` at edges 18,434 to 18,436, so the first test's ``mbist_done`` never
       reads 1. A fail set by the compares at edges 18,435 and 18,436 is either cleared or carried into the
       new test. At the ports, ``mbist_done`` is still 0 in those cycles, so the interface's row "high while
       a test runs: no effect" does not give the outcome. The interface's section Where requests meet has no
       memory-test rows.
     - medium
     - A test now runs from edge 1 until ``mbist_done`` rises, and a start captured before that is ignored. The
       interface's Memory test table gives the cycles and its section Where requests meet has rows for the
       memory test.
     - mbist_reset
     - fixed
   * - 7-5
     - The interface gives the first west beat that is accepted after ``rst_n`` (cycle r+2). It gives neither
       the first cycle in which a start is taken nor the reset values of the start input flop and of its
       previous-value flop. Take ``rst_n`` rising in cycle r (release at edge r+2), with ``mbist_start`` low
       in cycle r and high from cycle r+1 on. The input flop captures 1 at the release edge, and the text does
       not decide whether that starts a test. It also does not decide whether a start held high across
       ``rst_n`` is a rise (previous-value flop reset to 0) or not (reset to 1, or not reset). The requirements
       ask for an access in the first cycle after each reset and for resets at their minimum length.
       The mbist_reset run lists neither. The specification's Resets table does not list the controller
       among what ``rst_n`` clears and still counts 474 reset pins.
     - medium
     - The start's previous-value flop is set to 1 by ``rst_n`` (the input flop has no reset), so a start held
       across a reset is not a rise; the first start that can be taken is low in cycle r+1 and high in r+2,
       with the first accepted beat. The Resets table lists the controller; the core reset now reaches 510
       pins (run r16).
     - mbist_reset
     - fixed
   * - 7-6
     - The gate holds the BIST enables at 0 while ``scan_en`` or ``test_mode`` is 1, and this keeps shift
       and capture away from the arrays. When ``test_mode`` falls after scan, the controller holds whatever
       was shifted in. With the running bit at 1, the enables rise at the fall of ``test_mode``, which is not
       aligned to a clock edge (see case 7-1). The test then runs on from the shifted step count, writes the
       arrays and drives ``mbist_done`` and ``mbist_fail`` until ``rst_n``. Section Mode changes says to
       assert ``rst_n`` after scan, but not before ``test_mode`` falls (with ``test_mode`` = 1 the reset
       reaches the controller directly). No bench run, proof or scan simulation covers the scan case, which
       the release's aims require to be proved.
     - medium
     - Scan is left with ``rst_n`` low, which reaches the controller directly while ``test_mode`` is 1. The
       scan shift simulation of the final netlist checks that every BIST enable pin stays 0 while chains of
       ones and of zeros are shifted.
     - scan-flush
     - fixed
   * - 7-7
     - The plan states neither the limit of 1 mW on the rise of functional power nor an estimate or a
       measurement of it. An estimate from the text, at 1.2 V:

       * the idle controller (two flops and the gate's latch), a few uW;
       * the ten BIST_CLK pins (3.8 fF each, with no internal power at BIST_MEN = 0 in the Liberty), with
         their wires and buffers at 120 MHz, about 0.05 to 0.1 mW;
       * the comparators' 160 XOR gates and OR trees, which follow the capture flops on every functional
         completion (up to 60 MHz, with half the bits changing), about 0.1 to 0.2 mW.

       The total of about 0.2 to 0.3 mW is probably within the limit, but no run in the test plan measures it.
     - medium
     - The limit and the estimate are in section Memory test; the release run measures the power on the
       functional workload.
     - power of the release run
     - fixed
   * - 7-8
     - Section Spare cells gives the mix but no count, grid pitch, area or basis for the count. Take the
       floorplan as placed (a core of 2,414.88 um by 1,209.60 um, with the macros where section Floorplan
       puts them). A square grid at 212 um (150 um times the square root of 2) over the core, with the points
       inside macros dropped, leaves 6.3 % of the standard-cell area more than 150 um from a cluster. These
       places are in the 70 um channel and in the strips beside the tiers. A greedy cover needs about 84
       clusters at 150 um in a straight line, or about 104 at 150 um Manhattan. One cluster takes about
       169 um² (the ten cells of the mix at sg13g2 sizes, the scan flop 63.5 um², and three tie cells for
       its 23 inputs). That makes 14,000 to 17,600 um², 1.8 to 2.2 % of the 791,532 um² of cells.
     - medium
     - Section Spare cells gives the count, the grid, the area and the basis as built.
     - check-spares
     - fixed
   * - 7-9
     - Release 1.3 adds the controller, its registers beside the tiers, hold repair on 64 data and mask
       pins per macro (hold up to 1.03 ns at the slow corner and 0.40 ns at the fast corner) and the spare
       cells. Neither Sizes and margins nor the floorplan table is updated, and the table's north centre
       still holds only the ring units. With the outline formula of section Floorplan at 53 %, the die
       reaches the reserved 3,074,000 um² when about 50,000 um² of synthesized cell area is added. The
       spares alone take 14,000 to 17,600 um² (case 7-8).
     - low
     - Sizes and margins and the floorplan text give release 1.3's figures; the die stays inside the reserved
       outline by the steps of the release's run record.
     - synthesis, floorplan
     - fixed
   * - 7-10
     - The distance is taken to the mean of a cluster's cell centres, in a straight line. Nothing bounds how
       far detailed placement spreads a cluster. The one cell that a fix needs (the flop or the multiplexer)
       can therefore stand well beyond 150 um while the mean stays within it. The route of a metal fix is
       Manhattan (up to 212 um for 150 um in a straight line), and a straight line can cross a macro. The
       text does not say that ``make check-spares`` fails above 150 um or which cells count as logic cells
       (clock, reset and scan-enable buffers, tie and hold cells, the spares themselves). It also gives no
       bad input on which the check is seen to fail.
     - low
     - Section Spare cells defines the distance and the logic cells, and check-spares fails above the limit;
       its bad input is in tests/cases.
     - check-spares, check-spares-case
     - fixed
   * - 7-11
     - The spare flops have no dont_touch, and the only guard is the statement that no stage removes them.
       No check counts them on the routed layout. The text does not say how the equivalence check, the
       four-state simulation and the floorplan and scan check treat 84 to 104 scan flops that the RTL does
       not have and that are on no chain.
     - low
     - ``make cell-growth`` counts the spare cells, flops included, on the routed layout (all 962 in run r16);
       section Spare cells says how the scan, equivalence and four-state checks treat them.
     - cell-growth, check-spares
     - fixed
   * - 7-12
     - The coupling fault of the bench does not define what happens when the victim bit is written by the
       same word write as its aggressor. In the model, if the coupling wins over the victim's own write, all
       336 idempotent, 168 inversion and 336 state faults between adjacent bits of a word are found. If the
       victim's write wins, 168 of the 336 idempotent and 42 of the 168 inversion faults are missed. One
       missed fault is address 0, aggressor bit 0 rising, victim bit 1 forced to 0. In that reading only
       elements 6 to 8 leave a victim unwritten, and they never hold an odd bit at 1 at an even address. The
       reference model and the SRAM model must use one reading, and the coverage claim depends on it.
     - low
     - The coupling acts after the write that triggers it, in both the reference model and the SRAM model
       (section Test plan).
     - mbist_faults, test_mbist
     - fixed
   * - 7-13
     - The coverage claim says "between any two cells". Two bits of one word an even distance apart (j and
       j + 2) hold equal values in every word of both backgrounds. With the coupling winning, 18 of 36
       idempotent faults and 18 of 36 state faults between bits j and j + 2 are missed (for example,
       address 0, bit 0 falling, bit 2 forced to 0). The aims ask only for adjacent bits, so only the
       claim's wording is wrong.
     - low
     - The claim now names the couplings that are found and says that half of those between bits an even
       distance apart are missed.
     - specification text
     - fixed in the text
   * - 7-14
     - Every bit is written under an enabled mask bit and held under a disabled one, but in half the cells
       in one polarity only. The odd bits of even addresses are only written 0 to 1 and only held at 0
       against data 1. The even bits of odd addresses are only written 0 to 1 and only held at 1 against
       data 0. A cell whose masked bit is cleared only from 1 by data 0 is missed at 16 bits of every even
       address, and one set only from 0 by data 1 is missed at 16 bits of every odd address. The same fault
       on a whole column is found.
     - low
     - Two more mask elements per background (9 and 10) make every bit hold each value against data of the
       other; the test takes 22,532 cycles.
     - mbist_faults, test_mbist
     - fixed
   * - 7-15
     - The test reaches the array only through the macro's BIST inputs. The functional address, data,
       mask and enable pins, their wiring from ``pb_store`` and the functional leg of the macro's
       multiplexer are not tested, and scan does not test them either. Among the faults that it does not
       detect, the coverage paragraph lists no pin fault of this kind. A functional write-mask pin stuck at 1
       passes the mask test.
     - low
     - No change to the design: the functional pins are exercised by the functional traffic only. The coverage
       paragraph now says so.
     - specification text
     - fixed in the text
   * - 7-16
     - The text claims transition faults, address-decoder faults and coupling in both directions, but
       mbist_faults injects only stuck-at faults, couplings with a rising aggressor onto the next address or
       the next bit, and a bit that ignores its mask. No address-decoder fault, transition fault, falling
       aggressor, victim at the lower address or bit, or bit that never writes is injected. The model finds
       all of these (case 7-23), but no bench run shows it.
     - low
     - The bench injects the kinds that the release asks for, and a falling coupling to the next word, which
       only element 5's final read finds (added for a surviving mutant). Address-decoder and transition
       faults and couplings onto a lower word or bit are injected neither in the bench nor in the reference
       model's tests; only the reviewer's model (case 7-23) worked them.
     - mbist_faults, test_mbist
     - fixed in part
   * - 7-17
     - The bench vector words are not updated. IN still lists 168 bits with no ``mbist_start``, and EXP
       and CARE still list 116 bits with no ``mbist_done`` or ``mbist_fail``. The test plan nonetheless
       says that both outputs are compared in every cycle.
     - low
     - The vector words now hold the memory test's port bits (section Test plan).
     - every bench run
     - fixed
   * - 7-18
     - The interface contradicts itself. Conventions says that only the ``_valid`` outputs are reset, but
       ``rst_n`` clears ``mbist_done`` and ``mbist_fail``. The port row says that ``mbist_start`` is 0 in
       functional mode, yet the test runs with the func settings (``scan_en`` = 0, ``test_mode`` = 0), and the
       Test modes table lists no setting or constraint set for it.
     - low
     - Conventions now lists the memory test's outputs among the reset ones, and the start's row says it is
       held at 0 when no test is wanted.
     - interface text
     - fixed in the text
   * - 7-19
     - A tester can use the sequence that the interface gives: ``rst_n``, a start, 18,437 cycles, read the
       flags, then ``rst_n``. That reset also returns the configuration to QPSK, MISO off and noise 0, so
       the ring must load the configuration again after every test. Section Memory test does not say so.
       A test abandoned by ``rst_n`` and a test still running both read ``mbist_done`` = 0, so only the
       tester's own count tells them apart.
     - low
     - Section Memory test and the interface now say that the configuration must be loaded again after the
       reset.
     - interface text
     - fixed in the text
   * - 7-20
     - Worked, no fault. The test length and the edges are consistent. There are 18 elements of 1,024
       cycles (18,432 operations: 8,192 reads, 8,192 writes and 2,048 empty slots). The last operation,
       s = 17 x 1,024 + 2 x 511 + 1 = 18,431, is a read of address 511 in element 17, slot 1. It is
       performed at edge 18,434 and compared at edge 18,436 = 18,431 + 5, which gives 153.6 us at 120 MHz.
       The enables rise after edge 2, before operation 0 at edge 3, which is empty.
     - none
     - None needed.
     - the reviewer's model
     - worked
   * - 7-21
     - Worked, no fault. The interface's cycle numbering matches its Conventions. A start high in cycle k is
       captured at edge k+1, which is edge 0 of the specification. Edge 1 (k+2) clears the flags, so they
       are 0 from cycle k+2. ``mbist_done`` is registered at edge 18,436, that is edge k+18,437, so it is the
       output of cycle k+18,437. A flag rises at edge s + 5, two edges after the read at edge s + 3.
     - none
     - None needed.
     - the reviewer's model
     - worked
   * - 7-22
     - Worked, no fault. Each cycle has one operation, so no edge both writes and reads an address. One
       address is written and then read on consecutive edges 3,076 times per test (elements 6 to 8 and the
       turns at elements 3 and 5), and read and then written 4,096 times (elements 1 to 4), 8.333 ns apart.
       Neither the Liberty nor the kit's model has a constraint between the two ports, and the text excludes
       faults of the two ports' timing.
     - none
     - None needed.
     - the reviewer's model
     - worked
   * - 7-23
     - Worked, no fault. A model of the element table and the two backgrounds found every injected fault:

       * stuck-at 0 and 1, 168 faults; transition up and down, 168;
       * idempotent, inversion and state coupling between adjacent addresses, victim above or below,
         rising or falling aggressor and both victim values, 264, 132 and 264 faults, and 176 diagonal ones;
       * adjacent bits of one word with the coupling winning, 336, 168 and 336 faults;
       * address decoders, 36 faults, with address y read and written at word x, or at both x and y with
         AND or OR on a read, for the pairs (0, 1), (1, 0), (2, 3), (10, 12), (5, 261), (0, 511), (100, 356)
         and others;
       * masks, 384 faults, with a bit that ignores its mask or never writes, in one cell or in a whole
         column.

       For example, a stuck-at 1 at address 0, bit 0, fails at s = 1,024 (flag at edge 1,029), and a stuck-at
       0 at address 511, bit 31, fails at s = 3,070 (edge 3,075). Solid and checkerboard give every adjacent
       pair of bits and every adjacent pair of addresses both equal and different values.
     - none
     - None needed.
     - the reviewer's model
     - worked
   * - 7-24
     - Worked, no fault. If the RTL ran elements 3 and 4 upward, the algorithm would still find every fault
       of the bench's kinds. The predicted flag edge changes for 38 of 224 such faults, though, so the
       edge-exact comparison of mbist_faults shows a direction fault.
     - none
     - None needed.
     - the reviewer's model
     - worked
   * - 7-25
     - Worked, no fault. Take ``rst_n`` in the middle of a test. It clears the enables at once, and an
       internal clock pulse at a fall out of phase can corrupt one word at most, which the text allows for.
       After a test, or a reset within one, the arrays hold test words, and ``rst_n`` sets each sub-stream's
       start range over the 1,024 numbers before its first pair, so the pair buffer reads no such word
       (specification, section Resets).
     - none
     - None needed.
     - the reviewer's model
     - worked
   * - 7-26
     - Worked, no fault, given the fix of case 7-3. The macros ignore their functional pins while the
       enables are 1. The capture flops take B_DOUT, which holds the test's read alone, so completions during
       a test change neither the compared word nor its edge. Each data and mask register drives 16 BIST pins,
       and every BIST address, data, mask, MEN, WEN and REN pin has setup and hold arcs to its BIST clock pin
       in the Liberty, so these paths are timed.
     - none
     - None needed.
     - the reviewer's model
     - worked


Eighth review
=============

The eighth review covers the plan of the 135 MHz speed grade. The reader, outside the design work, read the
requirements and the architecture; the specification's section 135 MHz speed grade and, for context, its
sections Floorplan, Clocking and Sizes and margins, on commit 99dfa48; the limits of both grades and the
functional constraints of both grades (``constraints/func.sdc`` and ``constraints/func_135.sdc``, unchanged
between 99dfa48 and 6e8170d); the one-line messages of the latest five commits; the format of the seventh
review's table; the kit's Liberty files of RM_IHPSG13_2P_512x32_c2_bm_bist at slow_1p08V_125C,
typ_1p20V_25C and fast_1p32V_m55C and its LEF; and the standard cell Liberty files at slow_1p08V_125C,
typ_1p20V_25C and fast_1p32V_m40C. The cases were worked with a small Python script outside the repository
that interpolates the Liberty tables bilinearly; the slews and loads used are given in each row. The RTL, the
testbench, the flow and grade scripts, the grade's sign-off configuration, the specification's other sections
(Resets, Memory test and Pipelines among them), the kit's SRAM documentation, build results and run records
(r18 and r19 among them) were not read. No synthesis, layout, timing, power or sign-off tool was run. Figures
that the plan quotes from release 1.5's layout and run r19 are used as the plan states them and were not
checked. Every timing figure below comes from the kit's tables and is an estimate. The fixes were made in the plan and in the grade's second attempt; each row names the run
or text that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 18 8

   * - Case
     - Failing case or case worked
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 8-1
     - The fast-corner bound moves the slow lead into the enables' slack. By the plan's own figures the
       enables keep 0.4 ns at placement with ideal clocks, and the lead comes straight off them, so at the
       slow leads of 0.34 to 0.50 ns that run r19 gives they keep +0.06 to -0.10 ns, before routing and
       before the clock-path derate of 8-2. The read data do not need that much lead. Release 1.5's layout
       gives -0.076 ns at P1's lead of 0.07 ns, so the read slack is about (lead - 0.15 ns), +0.19 to
       +0.35 ns at those leads. At the fast corner the read path needs no lead at all: clock to output is at
       most 2.47 ns (0.35 ns clock slew, 20 fF), 2.60 ns derated, which leaves about 4.4 ns of setup, and
       hold keeps about 2 ns (8-6). The 0.15 ns bound at the fast corner has no derivation, and it is what
       pushes the slow lead above the aim of 0.25 ns. Balancing the two sides gives a slow lead of about
       0.27 ns and about +0.13 ns on each.
     - high
     - Proposed: Bound the lead at the slow corner from both sides, so that the read slack and the slack of the
       SRAM's inputs each keep at least 0.05 ns (about 0.20 to 0.35 ns with the figures above). Choose each
       SRAM's tap by those two sign-off slacks at the slow corner. At the fast corner require only a lead of at
       least 0 ns and leave the rest to the hold repair (8-4). If a fast-corner figure is kept, derive it in
       section Derived margins. Done: Attempt 2 (run r20) replaces the lead bound: the clock tree stage times
       the twenty nearest early tree nets for each SRAM and keeps the one whose worse setup slack of the two
       sides, read data and inputs, is the best, with a least lead of 0.05 ns at both corners for the clock
       order. The routed runs did not show the loss on the enables that the case predicts: with attempt 1's
       leads of 0.34 to 0.50 ns the SRAM inputs kept +0.67 ns or more and the read data +0.204 ns, and with
       attempt 2 the worst path is +0.271 ns.
     - runs r19 and r20, sign-off slack and grade-slack
     - fixed
   * - 8-2
     - The read budget in section Derived margins leaves out three terms. The clock to output of 6.61 ns is
       the table at a clock slew of about 0.12 to 0.15 ns and 3 to 5 fF; at 0.30 ns and 10 fF it is
       6.657 ns (rise), 6.99 ns derated. The constraints derate clock cells and nets by 5 % as well
       (``set_timing_derate`` is given without ``-data``), so the divergent parts of the SRAM branch and of
       the capture flops' branch cost 5 % of each, 0.10 ns for 1 ns on each side. The capture flop's setup
       is 0.26 to 0.34 ns (sg13g2_sdfrbpq_1, slow, 0.06 to 0.08 ns data slew from B_DOUT, 0.1 to 0.3 ns
       clock slew), not 0.3 to 0.5 ns. Without the clock-path derate the lead must be 0.05 to 0.17 ns.
       Release 1.5's figures put zero read slack at a lead of about 0.15 ns, so the lower bound of 0.15 ns
       leaves no margin if the lead is measured on arrivals that are not derated.
     - medium
     - Proposed: Define the lead as the difference of the derated arrivals that sign-off uses, after common
       path pessimism removal, or bound the read slack itself. Recompute the row SRAM read margin with the
       Liberty's setup and with the slew and load at the SRAM pins, and raise the lower bound at the slow
       corner to 0.20 ns. Done: Section Derived margins gives the read budget with the clock to output at 0.30
       ns slew and 10 fF, the Liberty's setup of the capture flop and the derate on the clock paths. The routed
       read slack is measured at sign-off, where all three terms are in.
     - run r20, sign-off slack (read data +0.27 ns or more)
     - fixed
   * - 8-3
     - The row SRAM inputs gives a formula and no figures. At the slow corner (clock slew 0.15 to 0.30 ns,
       data slew 0.05 to 0.20 ns) the setup is 0.22 to 0.49 ns for MEN and WEN, 0.03 to 0.17 ns for B_REN,
       -0.55 to -0.82 ns for ADDR and -0.72 to -0.90 ns for DIN and BM. An enable at a lead of 0.50 ns has
       7.407 - 0.25 - 0.50 - 0.49 = 6.17 ns for clock to output, logic and wire, against 7.32 ns for E2 at
       120 MHz (lead 0.27 ns). The lead is also taken against the earliest read capture flop, while an
       input's setup depends on its latest launching flop (the ``pb_match`` range registers, the write
       registers), so an enable can lose more than the measured lead.
     - medium
     - Proposed: Give the budget per pin group and per SRAM in section Derived margins. Measure the input side
       against the latest launching flop of each SRAM's inputs and use it in the tap choice of 8-1. Done:
       Section Derived margins gives the setup of each SRAM pin group from the case. The tap choice of attempt
       2 times the worst path to any input pin of the SRAM, so the latest launching flop counts.
     - run r20, grade-slack by SRAM
     - fixed
   * - 8-4
     - Hold at the SRAM inputs after the new leads. P0's slow lead falls from 0.73 ns to 0.34 to 0.50 ns,
       and its fast lead to about 0.15 ns. For a pin fed straight from a flop, with 0.05 ns uncertainty and
       0.1 ns in hand, the delay needed after clock to output is 0.27 to 0.54 ns at the slow corner (ADDR
       hold 0.80 to 1.08 ns, DIN and BM 0.90 to 1.07 ns, lead 0.34 ns, clock to output 0.34 ns early) and
       0.10 to 0.36 ns at the fast corner (lead 0.15 ns, clock to output 0.14 ns). DIN and BM hold grows 2.7
       times from fast to slow at 0.15 ns clock slew, the cells' delay 2.3 to 2.6 times
       (sg13g2_dlygate4sd3_1: 0.27 and 0.63 ns), so the slow corner binds there. A delay at the pin also
       sits on every setup path into that pin. On B_ADDR of P0 and E2 (38 and 39 cells from
       ``pb_match.range_low``, -0.079 ns in release 1.5) the 0.23 to 0.39 ns that P0 gains from the smaller
       lead goes back into hold cells at its address pins. The plan does not mention this.
     - medium
     - Proposed: Repair hold at both corners. On pins whose setup path is critical (B_ADDR of E2 and P0, MEN,
       WEN, B_REN) place the hold delay on the short branch before it joins the long path, not at the pin.
       Report the hold cells per SRAM and pin group against release 1.5. Done: No change of the plan: the flow
       repairs hold at both corners against the grade's constraints and keeps 0.1 ns in hand at the SRAM
       inputs. Sign-off hold passes at every corner and mode, and no SRAM address path is among the worst.
     - run r20, sign-off hold (+0.111 ns)
     - fixed by the run
   * - 8-5
     - Nothing bounds the slew at the SRAM clock pins, and it moves every SRAM figure. At the slow corner,
       from 0.15 to 0.30 ns of clock slew, ADDR hold rises from 0.94 to 1.08 ns, clock to output from 6.61
       to 6.64 ns (3 fF), and MEN setup falls from 0.36 to 0.22 ns (0.05 ns data slew). B_CLK's
       max_transition is 0.38 ns at the fast corner.
     - low
     - Proposed: Bound the slew at the SRAM clock pins (for example 0.20 ns at the slow corner), build the SRAM
       branch to it, and use that slew in the budgets of 8-2 to 8-4. Done: No bound added. The sign-off command
       holds every pin to the Liberty's slew limits, and the project's clock report gives the worst slew in the
       tree at each corner.
     - run r20, electrical check and clock report
     - not changed
   * - 8-6
     - Hold of the read capture at the fast corner, worked. The shortest clock to output is 2.377 ns (fall,
       0.10 ns clock slew, 3 fF), 2.26 ns with the early derate, and the capture flop's hold is -0.09 to
       -0.10 ns. At a fast lead of 0.25 ns the slack is 2.26 - 0.25 + 0.09 - 0.05 = 2.05 ns. At the slow
       corner the early clock to output is 6.16 ns.
     - none
     - Proposed: More than 2 ns of slack at any lead the plan allows. Done: None needed.
     - run r20, sign-off hold
     - worked
   * - 8-7
     - Port budgets at 7.407 ns, worked at the slow corner. Pair and estimate inputs have 3.41 ns and return
       inputs 2.66 ns. The sg13g2_buf_4 drive, at most 50 um of wire, one buffer (about 0.15 ns) and the
       flop's setup (0.31 ns) take about 0.7 ns. Outputs have 3.86 ns, of which clock to output (0.36 to
       0.42 ns, 0.44 ns derated), one buffer and 10 fF take about 0.7 ns. The ring and shift budgets do not
       change.
     - none
     - Proposed: About 1.9 ns is left on the return inputs, the tightest, to cover the skew of the port
       registers to the mean clock arrival. The scan and memory test ports on clk keep the same budgets in
       functional mode and their slack is read from sign-off. Done: None needed.
     - run r20, sign-off slack at the ports
     - worked
   * - 8-8
     - Crossings and reset wires at one core period. ``constraints/func_135.sdc`` sets the period before it
       reads the 120 MHz grade's file, so every ``set_max_delay`` follows to 7.407 ns. The configuration
       fields are stable for at least one ring period (50 ns) before the synchronized request loads them,
       so 7.407 ns is ample. The plan does not restate the synchronizers' resolution time, which shrinks by
       0.926 ns per stage, and the kit's Liberty has no metastability data to compute it from.
     - low
     - Proposed: State the synchronizer assumption at 7.407 ns and its source in section Derived margins. Done:
       Section Derived margins states it: each synchronizer's first stage has one core period, less clock to
       output and setup, to resolve, 0.926 ns less than at 120 MHz; the kit gives no metastability figures, so
       no mean time between failures is computed for either grade.
     - text
     - fixed in the text
   * - 8-9
     - The plan does not restate the reset minimum lengths or the ring handshake at the new clock ratio. One
       ring period is 6 core cycles at 120 MHz and 6.75 at 135 MHz. A length given in core cycles that must
       cover ring_clk cycles falls short at 135 MHz: two ring cycles take 12 core cycles at 120 MHz and 13.5
       at 135 MHz. Section Resets was not read, so whether any length is given that way is open.
     - medium
     - Proposed: Recompute each reset's minimum length at 7.407 ns and 50 ns, in each clock's own cycles, and
       run the bench's reset tests at the grade's clock ratio. Done: Worked from section Resets: both minimum
       lengths are in their own clock's cycles, and the handshake against ring_rst_n needs three clk edges
       within two ring_clk cycles, which are 13.5 clk cycles at 135 MHz (12 at 120 MHz). The workload of the
       grade's power run (workload_135) resets both domains with the register ring at seven core cycles and
       passes on the patched RTL at 7.407 ns and on the routed netlist in the power run.
     - workload_135 at 7.407 ns, run r20 power
     - worked
   * - 8-10
     - Power at 135 MHz, worked. Scaling all of 109.23 mW by 135/120 gives 122.88 mW, which is fair for
       release 1.5's netlist. Leakage is in pW per cell in the kit's tables (sg13g2_sdfrbpq_1 720 pW at the
       typical corner, 319 nW per SRAM), about 0.05 mW for the block. The ring domain (about 165 sinks at
       20 MHz, 11 to 21 fJ per clock edge on a scan flop) draws below 0.3 mW. The fault is in the margin.
       The plan says that the synthesis for the clock has 0.5 % more cell area, but its own figures give
       841,731 / 829,629 = +1.46 % (0.47 % is the saving against the area goal at 7.407 ns). If the logic
       outside the clock tree and the SRAMs draws 80 to 90 mW, that is 1.2 to 1.3 mW of the 3.1 mW before
       the repairs at 7.407 ns, the new tree and the extra hold cells of 8-4. 126 mW is in neither the
       grade's limits, which have no power goal, nor the requirements, so it is the project's own goal set
       from its own estimate.
     - medium
     - Proposed: Correct the area figure and build the margin from its parts: logic by cell area, the tree by
       its cells, hold cells by count, SRAMs by accesses. Call 126 mW a goal of the grade's sign-off
       configuration, state its corner and voltage, and give the integrator the fast-corner figure too (dynamic
       power times (1.32/1.20)^2 = 1.21, about 152 mW). Done: Section Power at 135 MHz corrects the area figure
       to 1.46 % more cell area and calls 126 mW a goal of the grade's configuration. The power is given at the
       typical corner, as the sign-off command computes it; no fast-corner figure is computed.
     - run r20, power and grade-power
     - fixed in the text
   * - 8-11
     - The SRAM correction of ``make eco-power`` was made for the 120 MHz grade, and the plan does not say
       that it is computed from the 135 MHz run's accesses and time. At the typical corner the macro takes
       36.0 pJ per read and 42.3 pJ per write on its clock pin. If, for example, each of the five macros
       reads in every other cycle, that is 10.8 mW at 120 MHz and 12.2 mW at 135 MHz, so a correction
       carried over as a fixed figure misses 1.4 mW.
     - low
     - Proposed: State in section Power at 135 MHz how the correction scales with the clock and the workload.
       Done: Section Power at 135 MHz states that the correction is computed from the grade's own run: its SRAM
       clock edges per second and the idle fraction of each port in the workload at 7.407 ns.
     - run r20, grade-power
     - fixed in the text
   * - 8-12
     - The workload runs the ring at 7 core cycles, 51.85 ns (19.29 MHz) against 20 MHz. The ring domain
       draws below 0.3 mW, so the 3.6 % lower ring rate changes the total by about 0.01 mW. The streams keep
       release 1.5's activity per cycle at full load, which at 135 MHz is above the 91 Mcell/s of twelve
       channels, so the figure bounds the streams from above. A ring clock of 7 core cycles cannot have a
       50 % duty on core edges (3 or 4 cycles high), which does not affect power.
     - none
     - Proposed: A fair workload for power. The 50 ns ring timing is held by the constraints, not by the
       workload. Done: None needed.
     - run r20, power
     - worked
   * - 8-13
     - The grid, the supply pins and the straps are the 120 MHz grade's, and the current grows by 12.5 %
       (15.4 % at the 126 mW goal). Static drop scales with current, so the grid passes unchanged only if
       release 1.5's worst rail drop is at most 3 % / 1.154 = 2.60 %. The plan gives no IR figure for the
       grade. The chip's grid that feeds the block also carries the extra current (about 105 mA at 1.2 V for
       126 mW, against 91 mA for 109.23 mW), which counts where the drop limit is shared between the levels.
     - medium
     - Proposed: State release 1.5's worst drop per rail, scaled by the grade's current, in section Derived
       margins. If it is above 2.6 %, add straps under the same TopMetal2 pins. Give the integrator the grade's
       supply current. Done: The grade's drop is measured by its sign-off run and stays far below the limit;
       the integration notes give the supply current.
     - run r20, ir (0.09 %)
     - fixed
   * - 8-14
     - The LEF comparison holds shapes and does not cover the antenna figures at each pin
       (ANTENNAGATEAREA, ANTENNADIFFAREA, ANTENNAPARTIALMETALAREA), which follow the new input buffers,
       output drivers and pin routes. It does not cover OBS unless the abstract blocks whole layers in both
       grades. It does not cover the Liberty view (pin capacitance, input setup and hold, output delays, the
       clock pins' insertion delay at slow and fast), the supply current (8-13) or the scan chains (8-15). A
       grade whose antenna figures or pin timing differ passes the comparison, and a chip-level antenna or
       timing check that reuses release 1.5's views is wrong without a warning.
     - medium
     - Proposed: Write down what ``make grade-lef-check`` compares: MACRO name, CLASS, SIZE, SYMMETRY, each
       PIN's name, direction, use, layer and shape, the supply pins, and OBS (identical, or whole layers in
       both). List the antenna figures of both grades side by side in the integration notes. Add a Liberty
       comparison: the same pins, directions, buses and related clocks, and each arc within its port budget at
       7.407 ns. Done: The integration notes list what the LEF comparison covers and what it does not (antenna
       figures, obstructions, timing), and what differs from release 1.5: timing models, insertion delay,
       supply current, scan chains, GDS, netlist and parasitics.
     - integration notes, release 1.6
     - fixed in the text
   * - 8-15
     - The scan ports stay, but the chains' contents do not. A new synthesis (63,383 cells), the register
       copies made after global placement and the stitching by placement give other chain lengths and
       another order than release 1.5's. The chain description and the test patterns that the chip's test
       flow holds for release 1.5 do not apply to the grade, and the plan does not say so.
     - medium
     - Proposed: Hand off the grade's chain description (order and length of each of the eight chains) with the
       views, say in the integration notes that patterns must be generated again, and run the scan shift
       simulation of every chain on the grade's netlist. Done: The integration notes say that the scan chains'
       order and lengths are the grade's own, so test patterns are generated again from the grade's netlist;
       the scan flush runs on the grade's netlist.
     - run r20, scan flush
     - fixed
   * - 8-16
     - The grade's LEF is made identical to release 1.5's, so the abstract cannot tell the two grades apart,
       and the plan does not say how the other views do. A chip that places the 135 MHz GDS and times it
       with release 1.5's Liberty passes at 120 MHz with no warning. The clock insertion delay also changes
       with the new tree, and the port budgets count from the mean clock arrival, so the chip's clock
       balancing to the block changes.
     - medium
     - Proposed: Keep the cell name for the drop-in, and give every hand-off view of the grade its own file and
       library name, with the grade in the Liberty library name and in a LEF property. List in the integration
       notes what differs from release 1.5: Liberty, insertion delay at slow and fast, antenna figures, supply
       current, scan chains, GDS, netlist and SPEF. Done: The grade's timing models carry library names of
       their own (t2_comb_demap_135_slow and t2_comb_demap_135_fast) with the cell name t2_comb_demap, every
       view stands in a folder of its own (views/grade-135, build/g135), and each view's first line names its
       make target and run.
     - run r20, committed views
     - fixed
   * - 8-17
     - The kit's SRAM Liberty has no minimum period, only a minimum high pulse (0.40 ns at the slow corner),
       so no timing check sees the macro's cycle time. At 7.407 ns the cycle exceeds the slow access time
       (6.56 to 6.86 ns) by 0.55 to 0.85 ns, against 1.47 to 1.77 ns at 120 MHz. The plan gives neither the
       macro's rated cycle at 1.08 V and 125 C nor its source. The tables also have no arc that depends on
       A_DLY or B_DLY, which the wrapper ties to 1.
     - medium
     - Proposed: State the macro's minimum cycle and the DLY setting of the tables, with the kit document that
       gives them, in section Derived margins. If no source gives them, say that 7.407 ns rests on the access
       time alone and mark the grade's read timing as an estimate in the README. Done: The kit's datasheet
       names T_CKH, Tsetup, Thold and T_CLK2DOUT in its timing diagrams but gives no figures and no minimum
       cycle, and the Liberty has a minimum pulse width only. Section Derived margins says that 7.407 ns rests
       on the Liberty's access time, setup and pulse width, and the README lists it as open.
     - text, README
     - open
   * - 8-18
     - The synthesized 841,731 um\ :sup:`2` is above 840,425 um\ :sup:`2`, the largest cell area for which
       the 53 % rule of section Floorplan keeps the die inside the reserved outline. The grade avoids this by
       fixing the core, at 53.30 %. The tolerance "53 % +- 2" is not in sections Floorplan or Sizes and
       margins. 63,383 cells leave 617 (1.0 %) under the ceiling of 64,000, and the plan does not say
       whether they are counted as release 1.4's 61,349 (logic cells without buffers and ties).
     - low
     - Proposed: Cite the section that gives the tolerance, say that the fixed core is an exception to the 53 %
       rule, and give the cell count on release 1.4's basis. Done: Section 135 MHz speed grade says that the
       fixed core replaces the 53 % rule for the grade; the tolerance of 2 points is the floorplan check's
       (section Floorplan gives 53 %). Cells are given on release 1.4's basis: 62,754 logic cells without
       buffers and ties.
     - text, check_floorplan
     - fixed in the text
   * - 8-19
     - The grade's throughput goals take the bench figure times 135/120 against 133.87, which passes a bench
       figure of 118.996, while the 120 MHz grade needs 119.0. 119.0 times 135/120 is 133.875.
     - low
     - Proposed: Set the goals to 133.875, or hold the bench figure to 119.0 directly. The limits are locked,
       so this is reported and not changed here. Done: None here: the limits are locked. The bench gives 119.78
       Mcell/s, 134.76 at 135 MHz, above either bound.
     - run r20, goals
     - not changed
   * - 8-20
     - The kit's fast SRAM view is fast_1p32V_m55C and the cells' is fast_1p32V_m40C, and the architecture
       names fast_1p32V_m40C. The plan's fast-corner lead and the SRAM hold figures mix the two temperatures
       without saying so.
     - low
     - Proposed: Name the SRAM view used at the fast corner in section Derived margins and in the hand-off's
       fast timing model. Done: Section Derived margins names the views: the cells at 1.32 V -40 C and the SRAM
       at 1.32 V -55 C, as the kit gives them.
     - text
     - fixed in the text
   * - 8-21
     - The repairs keep no setup margin beyond the clock uncertainty, while release 1.5's layout at 7.407 ns
       has 110 endpoints within +0.10 ns and 333 more within +0.30 ns. The plan does not state how much slack
       the 120 MHz runs lost between placement, clock tree and routing, which is what a zero margin must
       absorb.
     - low
     - Proposed: State that loss from the 120 MHz runs. If it is above zero, repair against a margin of that
       size before routing. Done: Section Derived margins gives the change of the worst slack from placement to
       sign-off in both attempts. No margin is added to the repairs.
     - runs r19 and r20
     - fixed in the text
   * - 8-22
     - The tap choice names no outcome when none of the twenty nets meets the bounds, and the lead is set at
       the clock tree stage and not measured again after repair and routing. Moving ``dm_search.cost_gate``
       and ``dm_search.column_gate`` to a tap nearer the root shortens their enables' clock gating checks by
       the added delay from gate to leaves (sg13g2_slgcp_1 GATE setup 0.13 ns at the slow corner). The plan
       gives that budget nowhere.
     - low
     - Proposed: Report each SRAM's lead at both corners on the routed layout, make the stage fail with the
       best net's figures when no net qualifies, and give the gate enables' budget for a tap one level higher.
       Done: The clock tree stage stops with an error when no tree net clocks an SRAM early enough. No tap for
       the clock gates was built: the grade's tree has no delay chains on the ungated registers (194 cells in
       the free part of clk against 337 in release 1.4), so the gates' enable budget does not change.
     - runs r19 and r20, clock tree cells
     - fixed
   * - 8-23
     - The north pins are placed from release 1.5's abstract, where the 120 MHz flow had moved them to face
       release 1.5's cells. The grade's new placement can put the ring, scan, memory test and reset cells
       elsewhere, and the rule that port flops stand within 50 um of their pins then holds only if the
       cells follow the pins.
     - low
     - Proposed: Keep the port flops of the north pins in placement regions at the pins, and check the 50 um
       rule on the grade's placement. Done: The port flop check measures every port, north pins included, on
       the grade's layout.
     - run r20, port flops (own check)
     - fixed by the run

Ninth review
============

The ninth review covers the plan of the 1024-pair derivative t2_comb_demap_pb1024 (release 1.7). The
reader, outside the design work, read the requirements; the specification's sections 1024-pair derivative,
Pair buffer, Model check of the ordering rules, Memory test, Floorplan and Clocking; the interface
specification's sections Pair stream, Memory test and Where requests meet, in the working tree of the plan
as first written (every window at 2 L); the derivative's patch, SRAM wrapper, settings, make targets,
design description and sign-off configuration; the floorplan, pin, power grid, clock tree and build scripts;
the frozen ``pb_match`` and ``mbist_ctrl`` and the patched ones; the reference model's pair buffer and model
A of the model check; and the kit's Liberty of both SRAMs at the slow, typical and fast corners, their LEFs,
the 1024x32 datasheet text and the capture flop's slow-corner Liberty. It ran, outside the repository: a
lint of the patched top; directed runs of the frozen and the patched ``pb_match``; a random differential run
of the patched ``pb_match`` against the reference model at both depths (0 mismatches in 450,003 cycles at
1024 and 300,002 at 512); a ghost check on the model of what each completion reads; model A at 8 L, at 4 L
and at 4 L with only the contract's beats; and the floorplan arithmetic and Liberty interpolation in Python.
It did not run make, the sign-off command, the bench, model B, synthesis or any layout step, and read no
build result. The fixes were made in the plan, the derivative's patch, the reference model, the vectors and
the model check; each row names the run or text that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 18 8

   * - Case
     - Failing case or case worked
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 9-1
     - At L = 1024 the ``seq`` circle holds four leads, FAR was one lead wide, and the expiry window of 2 L
       covered all of FAR. A sub-stream that starts in FAR, or stands in FAR when the other starts, reaches
       the other's DONE window without a restart and completes with another pair's halves, with no SEQ flag
       when a cell completes. After a reset: E (0,0), then C (0,2047), (1,2047), (0,2048), (1,2048); the
       last beat completes pair 2048 with the estimates of pair 0. Model A at 4 L fails after 3 steps;
       random runs gave 306 to 1,023 wrong completions in 200,000 cycles at L = 1024 and none at 512. The
       interface's claim that the model check covers both proportions was false.
     - high
     - Proposed: a state bit that records a lead found in FAR, or a restart when a start or a skip lands in
       FAR. Done: at L = 1024 the window W of DONE, the start range, the slide and the expiry is 1,536
       (1.5 L), and a beat in the new region BEYOND, 1,536 to 2,559 past the other's frontier, restarts both
       sub-streams, so an overrunning frontier stays within W of the other's and no beat reaches DONE from
       above. A beat of pair f_Y + 1024 stays an overrun. Models A and B at the 1024 proportions, at a lead
       of 4 and of 3, find no fault with this rule, and the first plan fails model A; the window leaves no
       margin (2 W + L - 1 = 4,095, and a window of 1,537 fails). A differential run of the fixed
       ``pb_match`` against the reference model gave 0 mismatches in 450,000 cycles, and a check of what each
       completion reads 0 wrong completions in 1,200,000 cycles.
     - ``make model-pb1024`` and ``model-pb1024-broken``, model tests, vector set ``pb1024_pair_errors``
     - fixed
   * - 9-2
     - The same cause lets an SRAM address be written and read on one edge: E (0,0) in the cycle of C's
       (1,2048) after the case of 9-1 writes E0 and E1 at address 0 while reading it.
     - medium
     - Done: the fix of 9-1 removes it; models A and B check the property at both proportions, and the case
       is a model test and part of the derivative's vectors, where the wrapper's assertion watches it.
     - ``make model-pb1024``, model tests, bench at 1024
     - fixed
   * - 9-3
     - The derivative's design description played the 512-pair vector sets on the derivative, whose memory
       test takes 45,060 cycles and whose lead limit is 1024.
     - medium
     - Done: the derivative's twelve bench runs name its own vector sets and the sets whose outputs do not
       depend on the depth.
     - sign-off bench and coverage of the derivative
     - fixed
   * - 9-4
     - The specification's section Memory test gave only the 512-word figures.
     - low
     - Done: the section gives the test in W, the SRAM's words, with both depths' figures.
     - specification, section Memory test
     - fixed in the text
   * - 9-5
     - The plan offered the twelfth cycle as a reserve, though the derivative's configuration holds the
       combiner at exactly 11 cycles. The lead was derived at one table point (0.30 ns, 10 fF; a miss of
       0.155 ns without a lead); at the table's corner the miss is 0.357 ns, plus about 0.1 ns for each
       nanosecond of clock branch that the SRAM and its capture flops do not share, while the clock tree
       stage asks for a least lead of 0.05 ns only.
     - medium
     - Proposed: strike the reserve; derive the lead from the worst SRAM clock slew that the flow allows, or
       cap it; set the least lead to the derived figure. Done: the plan states that there is no fallback,
       derives the lead at 0.30 ns of clock slew and at the table's corner, and gives the SRAM clock slew
       that the tree builds (0.207 ns at most at the slow corner). The least lead stays at 0.05 ns: it only
       keeps the clock order, and each SRAM's lead follows from its timed read and input slacks, chosen
       again after repair. The routed read slack at both corners is the sign-off run's.
     - run r23, sign-off slack, clock tree stage log
     - fixed in the text
   * - 9-6
     - The input setup and access ranges were quoted narrower than the Liberty (MEN setup 0.05 to 0.70 ns
       at 0.30 ns of clock slew; the read's falling arc from 7.30 ns), and no fast-corner figure was given.
     - low
     - Done: the plan quotes the table's ranges at 0.30 ns of clock slew over its data slews, and the fast
       corner's read.
     - specification, section 1024-pair derivative
     - fixed in the text
   * - 9-7
     - The tiers end at 850 um against a half height of 720 um, so the ``cin_``, ``ein_`` and ``cmb_``
       pins stand beside the SRAMs, away from ``pb_match`` and the combiner; the band above the tiers holds
       1.64 against 1.73 mm\ :sup:`2`. The plan gave no figure.
     - low
     - Done: the plan gives the tier height, the longer path to the ``cmb_`` pins and the band's area; the
       port registers stay within 50 um of their pins and the east outputs keep their slack.
     - run r23, port flops (own check), sign-off slack
     - fixed in the text
   * - 9-8
     - The specification's section Floorplan derived the width floor from 20 um gaps between the tier-1
       SRAMs, while the floorplan script uses 10 um.
     - low
     - Done: the section gives 10 um gaps and the floor of 2,240 um that the script sets.
     - specification, section Floorplan
     - fixed in the text

Tenth review
============

The tenth review covers the plan of release 1.8, the symmetric LLR clamp by spare cells. The reader,
outside the design work, read the requirements; the specification's sections "Release 1.8: symmetric LLR
clamp by spare cells" and Spare cells; the interface specification's sections LLRs and Return stream; the
RTL patch and the frozen ``dm_llr``; the testbench patch; the draft ECO stage, its make rules, its log and
layout; the sign-off configuration; the spare cell check and the equivalence bad case; the model's and the
generator's changes. It ran, outside the repository: an exhaustive check of the six-gate netlist over the
64 field values and a three-valued comparison with the RTL function; queries of the ECO layout (drivers
and loads of every changed net, slews, ``report_check_types``, the worst paths through the new gates); the
spare cell check; the -32 count of the saturation scenario; a scan of the output drivers; and the
four-state simulation of the reset runs. It did not run the sign-off command, the equivalence proof, the
bench or the model tests. The fixes were made in the plan, the RTL patch, the stage, the checks and the
documents; each row names the run or text that covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 18 8

   * - Case
     - Failing case or case worked
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 10-1
     - ``make eco-llr-four-state`` played release 1.5's reset vector sets, which expect -32, through the
       release's testbench on the patched RTL, and failed with 20 errors on ``llr_data``.
     - high
     - Done: it plays the twins ``eco_llr_reset_both`` and ``eco_llr_reset_core`` through the patched
       testbench.
     - ``make eco-llr-four-state``, run r24
     - fixed
   * - 10-2
     - The interface specification still gave [-32, 31] for every build, and the integration and release
       notes gave no range.
     - high
     - Done: section Return stream gives the range of each configuration; both notes give release 1.8's.
     - interface specification, section Return stream; integration notes
     - fixed in the text
   * - 10-3
     - The 135 MHz grade and the derivative keep -32, with no statement of which decoder each may feed.
     - medium
     - The plan says that neither may feed a decoder that takes a sign and a 5-bit magnitude until the
       stage has been applied to its layout and signed off; the stage takes its paths from the environment
       for that. Applying it is not part of release 1.8.
     - specification, section "Release 1.8: symmetric LLR clamp by spare cells"; README
     - open
   * - 10-4
     - No make target ran release 1.8: ``make signoff`` and CI had none of its runs or checks.
     - medium
     - Done: ``make signoff`` builds release 1.8 and runs the sign-off command and its own checks on it; CI
       runs its patch checks, a short bench, the bad cases and the vector checks in a job of its own.
     - ``make signoff`` and ``make ci``, run r24
     - fixed
   * - 10-5
     - The plan's timing budget (at most 2.0 ns lost, at least 4 ns kept) was printed and never judged, the
       hold argument ignored the new paths from the registers behind b1 to b5, and the shift-mode figure was
       stale.
     - medium
     - Done: ``eco/llr_pin_slack.py`` fails outside the budget and on negative hold at any D pin, at every
       mode and corner, on the sign-off runs' timing; its bad case allows 0.1 ns and fails. The plan bases
       hold on the measured slack.
     - ``make eco-llr-pin-slack`` and ``eco-llr-pin-slack-case``, run r24
     - fixed
   * - 10-6
     - The 150 um rule of the spare cells holds only by counting the eight used clusters; the nearest cluster
       with every gate free is 471 um from the east region, and column 11 rows 4 to 6 are used too.
     - medium
     - The check reports the distance to a cluster with every gate free and does not judge it; the plan
       states the loss and corrects the sentence on column 11. No spare cells can be added in a metal-only
       release.
     - ``make eco-llr-check-spares``; specification, section "Release 1.8", Spare cells afterwards
     - open
   * - 10-7
     - The RTL function's ``if`` gave a known bit 0 where the gates give X, in 31 of 729 three-valued inputs.
     - low
     - Done: the function is the gates' expression, ``llr[0] | (llr[5] & ~(llr[4] | llr[3] | llr[2] |
       llr[1]))``; the patch check requires it.
     - ``make eco-llr-patch-check``; equivalence, run r24
     - fixed
   * - 10-8
     - The stage's queries were right on this layout but unguarded: an inverter in the port trace, a free
       cell that is no spare, a second run on its own result.
     - low
     - Done: the trace takes buffers only, a free gate must be held against changes as spare gates are, and
       the stage fails on a D net that a spare cell drives and on a net of its own names; the plan describes
       the grouping by tie cells and 40 um as the script does it.
     - ``make eco-llr-layout-case`` (the stage on its own result fails)
     - fixed
   * - 10-9
     - The stage printed the routing rule and antenna counts without failing on them; a metal-only change
       has no diode.
     - low
     - Done: the stage fails on either count above 0; the plan names the router's layers as the only repair
       and the sign-off command's antenna, routing and DRC checks as the judge. The failing branch has not
       been seen to run, since no bad input for it was made.
     - stage log of run r24 (0 and 0)
     - fixed
   * - 10-10
     - ``check_spares.py`` took every gate's output as Y (the mux, XOR and buffer drive X), described the
       flop wrongly, and its make rule did not create its folder.
     - low
     - Done: each cell's output pin comes from its role; the comment and the rule are corrected.
     - ``make eco-llr-check-spares`` and its case
     - fixed
   * - 10-11
     - The test plan, ``eco/README.rst`` and run record r24 lacked release 1.8; the model and two scripts are
       edited in place.
     - low
     - Done: the test plan lists the release's runs, ``eco/README.rst`` its files and targets, and r24 its
       runs. The model takes the clamp as a setting, as the release asks, and every committed vector file
       regenerates byte for byte; ``check_spares.py`` keeps its behaviour without ``--netlist``.
     - model tests (``test_vectors``), run r24
     - fixed
   * - 10-12
     - The -32 count of the saturation scenario is per field and constellation, not per LLR unit; coupling
       between the new bundles of six parallel wires of 280 to 430 um is not extracted.
     - low
     - The scenario gives -31 and 31 in every pair from both LLR units, and the gates sit after the units'
       multiplexer, so the layout is covered whichever unit drives a field; the count itself is not per
       unit. Coupling is not analysed, which the plan states; the nets keep 0.2 ns or more of hold slack and
       4 ns or more of setup slack.
     - specification, section "Release 1.8", Timing budget
     - open

Eleventh review
===============

The eleventh review covers the plan of release 1.9: the flags taken for the status and cleared at one edge
of the load, the rounding half up of the residual, the LLR scale's mantissa and the shifted cost
differences, and the LLR range [-31, 31] in every configuration. The reader, outside the design work, read
the requirements; the specification's sections Configuration, flags and the register ring, Resets, Bit
minima, LLR and Fixed-point formats and its release list; the interface specification's sections Register
ring, Update protocol, Flags and Return stream; the RTL of ``cfg_regs``, ``ring_chain``, ``sync_2ff``,
``rst_sync``, ``clk_gate``, ``dm_search``, ``dm_center``, ``dm_sets``, ``dm_bits``, ``dm_scale``,
``dm_magnitude`` and ``dm_llr``; and the model's ring. It simulated the ring and configuration RTL outside
the repository for cases 11-1 and 11-2, and recomputed the bounds of the new roundings (largest F and e,
the widths of t f and u f, the residual's range, the move's range and error bound). It did not read the
testbench, the grade's or the derivative's constraints or the combiner's narrowings in detail, and ran no
gate-level timing. The fixes were made in the RTL and the documents; each row names what covers it.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 28 18 8

   * - Case
     - Failing case or case worked
     - Severity
     - Fix or reason for none
     - Covered by
     - State
   * - 11-1
     - A TAG event, update A whose load takes TAG, then a ring reset at its minimum and an update at the
       first edge allowed after it: the status synchronizers, reset to 0, give that update a status of
       zeros, and its load overwrites the status flags that held TAG. TAG shows in no status.
     - medium
     - Done: the status synchronizers have no reset (``sync_2ff`` without reset in ``ring_chain``) and
       sample the core's status during a ring reset; specification, sections Configuration, flags and the
       register ring and Resets.
     - bench run ``flag_after_sample`` (ring reset case), run r25
     - fixed
   * - 11-2
     - A ring reset that cuts update B after its status capture: if the core did not load, the repeat's
       status shows B's flags again; if it did, the repeat shows the flags since, and no status tells which.
     - low
     - None in the design: the same held before release 1.9. The interface specification, section Update
       protocol, states the limit.
     - interface specification, section Update protocol
     - open, stated
   * - 11-3
     - F = 32,768 (e = 8, f = 128) and E1 - E0 = -65,536: a bit on p gives t = -16 and LLR 0, a bit on q
       with the center's bit 1 gave u = 16, w = 1 and LLR -1, since it rounded the magnitude half up; the
       same difference gave different LLRs by axis, and the signed value did not round half up.
     - medium
     - Done: for a negative difference both roundings of the magnitude take an exact half down
       (``dm_magnitude``: the bits that the shift drops tell an exact half, and w adds 2^11 - 1);
       specification, section LLR.
     - bench run ``rounding_cases``, model tests, run r25
     - fixed
   * - 11-4
     - The specification's flop table listed an ``armed`` flop that the RTL does not have, and said that
       mutants of its reset value and of ``upd_prev``'s are equivalent; a mutant that resets ``upd_prev`` to
       0, with ``ring_upd`` high across a ring reset, takes an update edge at the third edge after the
       release and loads a status, which is observable.
     - low
     - Done: the table and the text name ``upd_prev`` and ``req`` only, and the equivalence claim is gone.
     - specification, section Configuration, flags and the register ring
     - fixed in the text
   * - 11-5
     - Statements worked and found false or loose: the chain's fields do not change at the update edge (the
       configuration bits change one edge before); the status flags are static while sampled only where no
       core reset asserts at the sample; update edges three ring_clk edges apart are the protocol's, not the
       hardware's (an update with ``ring_upd`` high for one edge shows the previous status again); the
       table of Fixed-point formats named two signals r.
     - low
     - Done in the text of the specification's sections Configuration, flags and the register ring and
       Fixed-point formats.
     - specification
     - fixed in the text
   * - 11-6
     - The load at edge n+3 when ring_clk edges fall on clk falling edges needs the request's wire to the
       synchronizer shorter than half a clk period less its setup (4.17 ns at 120 MHz), while the
       constraint holds the crossing wires to one clk period; the load can then come at n+4.
     - low
     - None: the interface specification already allows the load one cycle later with asynchronous clocks,
       and the configuration binding holds for either cycle; the bench's aligned clocks see n+3.
     - interface specification, section Update protocol
     - open, stated
