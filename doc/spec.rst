===========================
t2_comb_demap specification
===========================

The t2_comb_demap block is the MISO Alamouti combiner and rotated-constellation soft demapper of a
twelve-channel DVB-T2 headend monitoring receiver. It is one flat block on IHP SG13G2 at 120 MHz, with five
two-port 512x32 SRAMs. The plan of about 32,000 standard cells was corrected after the first synthesis to
about 64,000 (run r01), because the candidate rule of release 1.0 fixed K at nine lanes, and is now the
measured count by unit in section Sizes and margins. Release 1.2 takes the LLRs from the center search's
column costs in place of the nine lanes. Release 1.3 adds a memory built-in self-test of the five SRAMs and
spare cells for metal-only fixes, and keeps the ports, register ring, latencies, throughput and LLRs of
release 1.2. Release 1.4 keeps release 1.3's RTL and brings the core back to 53 % utilization inside the
reserved outline, by synthesizing for the least area that meets the clock (section Floorplan). Release 1.5
is a metal-only change of release 1.4's routed layout that drives the SRAMs' functional A_WEN and B_REN from
the port enables; its description, "Release 1.5: metal-only ECO of the SRAM enables", amends this
specification where the change reaches it. Release 1.6 adds a 135 MHz speed grade, t2_comb_demap_135, and
release 1.7 a 1024-pair derivative, t2_comb_demap_pb1024. Release 1.8 gives every LLR within [-31, 31] by a
metal-only change of release 1.5's layout. Release 1.9 changes the RTL: the flags are taken for the status
and cleared at one edge (section Configuration, flags and the register ring), and the residual, the LLR
scale's mantissa and the shifted cost differences round half up (section Fixed-point formats); the RTL also
holds release 1.5's SRAM enables and release 1.8's LLR range. The 120 MHz block, the 135 MHz grade and the
1024-pair derivative are laid out anew from it, with the flow of release 1.4 and the settings of releases
1.6 and 1.7.

The RTL of releases 1.4 and 1.3 is that of commit f5b75a4; releases 1.5 to 1.8 patched copies of it (the
descriptions of releases 1.5 and 1.8 and section 1024-pair derivative), as the RTL of releases 1.2, 1.1 and
1.0 was at commits c6883c7, 9ac2063 and 7d150ee. Release 1.9's RTL is ``rtl/``. A change of the RTL cites the
report, review case or failing test that asks for it.

The block has two data paths that share nothing but the configuration. The combiner path takes the
estimator's pair stream, in which cells and channel estimates arrive as two sub-streams that may lead each
other by up to 512 pairs. The pair buffer holds the earlier half of each pair until the later half arrives,
and the combiner then sends both combined cells of the pair, each with its gain, east to the deinterleaver.
The demapper path takes the deinterleaved cells back, rebuilds each rotated symbol from the I of one cell and
the Q of the next, and sends eight 6-bit LLRs per symbol east to the LDPC decoder. A register ring on its own
20 MHz clock holds each channel's constellation, MISO enable and noise scale, and reads back the sticky error
flags.

Neither path can stall. The combiner takes one pair every two cycles (120 Mcell/s) and the demapper one
symbol per cycle (120 Msym/s), against about 91 Mcell/s for twelve 8 MHz channels. Both latencies are fixed
for every beat, with L_C = 11 and L_D = 14 cycles as defined in the interface specification, section
Conventions.

Everything that you can observe at the ports, on the ring and in the flags is specified in the interface
specification. This document gives the units, the arithmetic, the pipelines, the resets, the test modes,
the floorplan and clocking, the main margins and the test plan.

Units
=====

The RTL has one module per file. SRAMs, clock gates and synchronizers are used only through their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Unit
     - Function
   * - ``pb_ingress``
     - Registers the ``cin_`` and ``ein_`` beats at the west edge (edge k+1) and checks the channel tag.
   * - ``pb_match``
     - Holds each sub-stream's order state (started, frontier f, half, poison, up to four skipped ranges).
       In cycle k+1 it decides from its input registers and that state whether a beat is dropped, written
       or completes its pair, and it drives the SRAM write and read ports. It also raises the pair-stream
       flags.
   * - ``pb_store``
     - Holds the five SRAMs, drives their write ports (port A) with bit masks and their read ports (port
       B), and captures the read data in flops next to the output pins at edge k+3.
   * - ``cmb_datapath``
     - Selects each operand from the read data or from the completing beat's own register, averages the
       site estimates, forms both Alamouti outputs and the gain, rounds and saturates, and drives the
       ``cmb_`` output registers.
   * - ``dm_ingress``
     - Registers the ``ret_`` beats at the west edge (edge k+1).
   * - ``dm_qdelay``
     - Keeps each channel's block state, checks the return-stream protocol and assembles one rotated
       symbol per completing beat (edge k+2). It binds the symbol's constellation and noise scale.
   * - ``dm_center``
     - Forms the matched filter Y and the gain matrix A, chooses the enumerated axis, divides by A_qq
       through the reciprocal table to give the search terms, and forms the LLR scale from A_qq and the
       noise scale.
   * - ``dm_search``
     - Evaluates the sixteen columns of the enumerated axis, each at its best level on the other axis with
       its residual, and keeps the column of least cost as the center.
   * - ``dm_sets``
     - Folds the column costs into the two column sets of each enumerated-axis bit and forms each such
       bit's cost difference. Chooses the point of each edge column and of the other half's best column for
       each bit of the other axis.
   * - ``dm_bits``
     - Moves the center's column to the nearest level of the other value of each bit of the other axis,
       and takes the least of that bit's other options above the center's cost.
   * - ``dm_scale``
     - Shifts the enumerated axis's four cost differences by the LLR scale's exponent, multiplies them by
       its mantissa, and rounds and saturates them to 6-bit LLRs.
   * - ``dm_magnitude``
     - Does the same for the other axis's four least costs above the center's, on their magnitude, and
       gives each LLR the sign of the center's bit.
   * - ``dm_llr``
     - Holds the enumerated axis's LLRs until the other axis's are ready and drives the ``llr_`` output
       registers in label order.
   * - ``ring_chain``
     - In the ring_clk domain, holds the 141-bit chain, detects the update, captures the status and
       raises the update request.
   * - ``cfg_regs``
     - In the clk domain, synchronizes the update request, loads the configuration, keeps the sticky flags
       and the configured bit.
   * - ``sram_2p_512x32``
     - Wraps RM_IHPSG13_2P_512x32_c2_bm_bist. The BIST inputs are held inactive and A_DLY and B_DLY are tied
       to 1. In simulation it asserts that no address is written and read on one edge.
   * - ``clk_gate``
     - Wraps the kit's latch-based gate sg13g2_slgcp_1. Its test enable is ``scan_en``.
   * - ``sync_2ff``
     - Two-flop synchronizer with an asynchronous reset to a chosen value.
   * - ``rst_sync``
     - Reset synchronizer. It asserts at once and releases on the second rising edge of its clock after the
       reset input rises. With ``test_mode`` = 1 it passes the reset input straight through.

Pair buffer
===========

The pair buffer stores whichever half of a pair arrives first, so that the later half finds it. Its depth L
is 512 pairs in t2_comb_demap and its 135 MHz grade, with five 512x32 SRAMs, and 1024 pairs in the
derivative t2_comb_demap_pb1024, with five 1024x32 SRAMs (section 1024-pair derivative). A pair is addressed
by ``seq[8:0]`` at L = 512 and by ``seq[9:0]`` at L = 1024. Cells are stored in the two P SRAMs and
estimates in the three E SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Word
     - Bits
     - Content
   * - P word
     - 64
     - [23:0] cell 0 as {q, i}, [47:24] cell 1 as {q, i}, [51:48] channel tag and [63:52] ``seq``, both
       from the index-0 beat. P0 holds bits [31:0] and P1 bits [63:32].
   * - E word
     - 96
     - [47:0] carrier 0 as {h2_q, h2_i, h1_q, h1_i} with h1_i in [11:0], and [95:48] carrier 1 in the same
       order. E0 holds bits [31:0], E1 bits [63:32] and E2 bits [95:64].

A beat that is stored writes only its own bits, selected by the write masks, so the two halves of a word are
written independently. Each mask flop drives at most 16 mask pins.

Every beat is decided in cycle k+1 from the input registers and the state before the cycle, as set out in
the interface specification, section Pair stream. The SRAM write and read are both issued at edge k+2, so
every SRAM sees the same pipeline depth. On a completion both SRAM sets are read at s mod L. The
completing beat itself is never written. Its half is taken from its pipeline register, and the rest of the
pair from the captured read data. The channel tag and ``seq`` always come from the P read data, because an
index-0 beat never completes a pair.

No address is written and read on one edge, and every stored half reaches its SRAM at least one edge before
the read that needs it. The lead rule gives both facts. Once both sub-streams have started, a beat is
stored only when the other sub-stream has passed its ``seq`` or is less than L pairs behind it, so at most
one live pair maps to each address, and a beat of pair s+L is an overrun while pair s is still pending.
Before the other sub-stream starts, a sub-stream stores every pair, and its start range slides so that only
its last L intact pairs can complete. A half is written at the edge after its beat
and read at the edge after the completing beat, which comes in a later cycle.

Every other rule that the depth enters is given in the interface specification, section Pair stream, with
its values at both depths: the order step's limits (L-1 and L-2), the widest range (L-1), the window W of
the start range, the region DONE, the slide and the expiry (1,024 at L = 512 and 1,536 at L = 1024), the
region AHEAD (L) and, at L = 1024 only, the region BEYOND, where a beat restarts both sub-streams. The
``seq`` circle stays at 4096 at both depths. In the RTL the depth sets these constants of ``pb_match``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Signal
     - L = 512
     - L = 1024
   * - ``near_first``, ``near_second``
     - d <= 511, d <= 510
     - d <= 1023, d <= 1022
   * - ``region_done``
     - ``lead[11:10] == 2'b11``
     - ``lead[11] & (lead[10] | lead[9])``
   * - ``region_ahead``
     - ``lead[11:9] == 3'b000``
     - ``lead[11:10] == 2'b00``
   * - ``region_beyond``, which restarts
     - none
     - ``lead[11:9]`` is ``3'b011`` or ``3'b100``
   * - ``new_low`` of a start range
     - ``seq[11:6] - 16``
     - ``seq[11:6] - 24``
   * - ``too_wide``
     - 511 or 512
     - 1023 or 1024
   * - ``slide_high``, ``slide_low``
     - seq - 512, seq - 1535
     - seq - 1024, seq - 2559
   * - ``passed``, ``passed_new``, ``passed_slide``
     - < 1024
     - < 1536

The addresses of ``pb_ingress``, ``pb_store`` and the memory test controller are log2 L bits wide, and the
memory test runs over L words.

Model check of the ordering rules
---------------------------------

Two Murphi models check the pair buffer's ordering rules exhaustively at a scaled size. ``make model``
runs both with rumur, builds the generated verifier with ``-O2 -mcx16`` and runs it on four threads, and
fails if a property fails, if the checker cannot be built or run, or if a run takes more than five
minutes. It is not part of ``make ci``. ``make model-broken`` runs each model on a bad input from
tests/cases and fails unless the model reports the expected fault, and ``make model-reach`` shows that
each probed case below is reached.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Model
     - Content
   * - A, ``formal/pair_beats.m``
     - The beats of both sub-streams against the matcher's state, one rule firing per clock cycle. The
       matcher follows the tables of the interface specification, section Pair stream, as written: the
       order step row by row, the region, the fate table in its order of precedence, then slide and
       expiry. A beat that meets two rows of the order step or two regions, or an accepted beat that
       meets no row of the fate table, is an error. Ghost state records which pair's half each SRAM word
       holds.
   * - B, ``formal/pair_pipeline.m``
     - ``pb_match`` as the RTL computes it, signal by signal, with all its registers, and the
       ``pb_store`` ports: the write and the read issued at edge k+2, the read data at the macro outputs,
       the capture flops at edge k+3, the completion register of ``cmb_datapath`` with the own-half
       selects, and the pair assembled in cycle k+3 from the capture flops and the completing beat's own
       half, with the stored ``seq`` check. The pipeline has no stall, and its only bypass is the own
       half. In every cycle the tables of model A decide the same beats from the same state, and the
       two must agree in every output and register.

The environment of both models sends, in each cycle, either the next beat of each sub-stream as the
contract allows (no beat, one or both), or any other beats, and asserts ``rst_n`` between any two cycles.
A started sub-stream's other beats lie at every distance from its frontier up to the last one that the
order step does not restart, and one beat stands for all that restart, since every cycle that restarts
leaves the same state. A sub-stream that has not started may start at any ``seq``. The run starts right
after a reset, with both sub-streams anywhere within the lead of each other, either half.

Properties checked, for every beat sequence unless marked:

* A completion uses both halves of its own ``seq``, each written since the last restart or reset. The
  ghost forgets a word that no completion can read any more (passed by the other sub-stream, more than
  2 L behind its own frontier, or inside its own ranges), so that a read of a word from an earlier lap
  of the ``seq`` circle is a fault too. It keeps 2 L even where the DONE window is narrower, so that the
  check of a dropped pair still sees a pair that too narrow a window would drop. In model B the check is
  made on the pair as assembled in cycle k+3, and the stored ``seq`` check never fails.
* Completions are at least two cycles apart, so the pairs leave ``cmb_`` in the order of their completing
  beats. In model B, no completion comes while the completion register still holds the pair before.
* No SRAM address is written and read on one edge.
* No pair is dropped whose other three halves are stored: an index-1 beat that the order step accepts,
  with no poison, completes if the other sub-stream's two halves and its own index-0 half of that
  ``seq`` are stored and live.
* While the beats keep the contract, each pair completes in the cycle of its later beat and no other
  pair completes, and no flag is raised, except as follows after a reset. A pair that had a beat before
  the last reset never completes and may be flagged SKIPPED. Every pair sent wholly after the reset
  completes.
* Model B only: ``pb_match`` and the tables agree in every flag, write, completion and register.
* Deadlock, as rumur checks it by default: every state has a rule that leads to another state. Since
  the environment can always send a beat, this shows little.

The scaled sizes keep the full design's proportions, all as multiples of the lead:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Constant
     - Full size
     - Model
     - Scaling
   * - Lead, and SRAM addresses
     - 512
     - 3
     - L. The smallest lead at which each limit has values on both sides: an index-0 skip of 1 or 2
       and one of 3 that restarts, an index-1 skip of 1 and one of 2 that restarts, a range of width 1
       or 2 and an extension to 3 that restarts. Pairs s and s + 3 share an address.
   * - ``seq`` circle
     - 4,096
     - 24
     - 8 L, so that the regions keep their sizes: DONE 2 L, AHEAD L and FAR 5 L. With a FAR region
       only L wide, a sub-stream that starts just past the lead could cross it into the other's DONE
       window with one range, which it cannot do at full size.
   * - DONE window, start range, expiry window
     - 1,024
     - 6
     - 2 L.
   * - Bound of "later than"
     - 2,048
     - 12
     - Half the circle.
   * - Live ranges per sub-stream
     - 4
     - 2
     - The smallest count at which two gaps are live at once (the design review, section Second review,
       case 2-5), one of two ranges expires while the other stays, and a further range restarts.
       The count of four itself is not checked.

Every rule that the depth enters is a named constant of the models (``WINDOW``, ``START_WINDOW``,
``SPAN``, ``BEYOND_RESTART`` and the sizes), so that the same files check both depths. With the values for
512 pairs the models reach the same states and fire the same rules as before these constants were named.

The RTL's bit tests become the comparisons that they make at the scaled sizes, for example
``lead[11:10] = 2'b11``, a lead of at least 3,072, becomes a lead of at least 18. The register copies that the RTL keeps for
fanout (``started_range``, the expiry valids, the ``seq`` copies) always load the same values and are
one register in model B. Two states that differ only by a turn of the ``seq`` circle, or by swapping the
two sub-streams, are stored once, and fields that no rule reads (a frontier before the start, dead range
entries, poison with half 0, idle pipeline registers) are left undefined.

The models leave out:

* Channel tags 12 to 15. The models keep the tag rows of the tables but send no bad tag, which also makes
  the two sub-streams interchangeable. The order state that a tag error leaves, the poison bit, is
  reached through overruns.
* The data values. The ghost records only which pair's half a word holds.
* The combiner after edge k+4, a fixed delay, and the configuration binding.
* The timing of the flags and of the reset at the pins. A reset takes effect between two cycles.
* The sizes above at full scale, and the count of four live ranges.
* A range that stays live into the next lap. The ghost treats a word inside its own sub-stream's live range
  as dead, so it does not see a pair that such a range drops. The reference model shows the case after a
  contract break. If the estimates' first beat after a reset lies exactly W behind the cells' frontier,
  their start range never expires, because the cells are then exactly W past its end, and the test is
  "less than W". Once both sub-streams run in order, the cells' completions of the W pairs in that range
  are dropped with SKIPPED when the streams come round to those numbers. With the cells' first pair at 0,
  these are pairs 2048 to 3071 at 512 pairs (estimates from 3072) and pairs 1024 to 2559 at 1024 pairs
  (estimates from 2560). A first beat one number nearer loses no pair.

Where the specification was silent, the writer of the models decided:

* The contract across a reset. The interface specification, section Pair stream, says that the lead
  holds across a reset and that a stream that keeps the contract sees no flag. The models require that
  every pair sent wholly after the reset completes, and allow SKIPPED for a pair that had a beat before
  it. SKIPPED is reached: if the estimates have sent pairs s and s + 1 before the reset and the cells
  have not, the cells' pair s after the reset falls in the estimates' start range and is flagged
  SKIPPED.
* The range that a gap right after it extends is the last live range, as the RTL and the reference model
  have it; a reading as the last added range would differ only after that range has expired and an older
  one ends right below the new gap, which takes a lap of the ``seq`` circle.
* A word counts as written since the last restart only while it is still the current pair's. A word of
  the same ``seq`` from an earlier lap of the circle is a fault.
* The spacing of completions and the rule that no stored pair is dropped are checked for every beat
  sequence, not only for streams that keep the contract.

Results, with four threads (``make model``):

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 12 36

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - A
     - 365,899
     - 13,234,270
     - 55 s
     - No property fails.
   * - B
     - 542,760
     - 19,601,557
     - 187 s
     - No property fails. ``pb_match`` agrees with the tables.

No counterexample showed a fault of the RTL or of the reference model. ``make model-broken`` fails model
A on the expiry rule from before the design review, section Third review, case 3-2 (a completion reads a
word not written since the restart, after seven steps), and model B on a combiner that takes the own
half for the other sub-stream. ``make model-reach`` reaches a tie, SKIPPED, OVERRUN, a restart with two
live ranges, two live ranges that are not the start range, a sliding start range, a range that expires
while the next stays, a contract beat at the full lead in the cycle that completes the oldest pair,
SKIPPED after a reset, a completion dropped in a slid start range, and in model B a tie, an assembly in a
cycle whose beats write, and completions two cycles apart.

The 1024-pair proportions
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative t2_comb_demap_pb1024 keeps the 12-bit ``seq``, so its circle holds four leads instead of
eight. Its window W is 1.5 L, and a beat in region BEYOND restarts both sub-streams (section 1024-pair
derivative). ``make model-pb1024`` runs both models with their constants at these proportions, once at a
lead of 4 and once at a lead of 3. ``make model-pb1024-broken`` runs the derivative's first plan and the bad
inputs of tests/cases on them, and ``make model-pb1024-reach`` runs every probe at both leads, with one more
probe for BEYOND. Each target writes a copy of the two model files with the values below into
build/formal_pb1024 and checks it as ``make model`` does, so a failed property, a checker that cannot be
built or run, or a run of more than five minutes fails it.

.. list-table::
   :header-rows: 1
   :widths: 32 14 10 10 34

   * - Constant
     - Full size
     - Lead 4
     - Lead 3
     - Scaling
   * - Lead, and SRAM addresses
     - 1,024
     - 4
     - 3
     - L
   * - ``seq`` circle
     - 4,096
     - 16
     - 12
     - 4 L
   * - Bound of "later than"
     - 2,048
     - 8
     - 6
     - Half the circle
   * - W: DONE window, start range, slide and expiry window
     - 1,536
     - 6
     - 4
     - 1.5 L, rounded down at lead 3
   * - Widest range, largest skip of an index-0 beat
     - 1,023
     - 3
     - 2
     - L - 1
   * - Region FAR, in numbers past the other's frontier
     - 1,024 to 1,535
     - 4 to 5
     - 3
     - L to W - 1
   * - Region BEYOND, in numbers past the other's frontier
     - 1,536 to 2,559
     - 6 to 9
     - 4 to 7
     - W to 4 L - W - 1
   * - Words that the ghost keeps behind a frontier
     - 2,048
     - 8
     - 6
     - 2 L
   * - Live ranges per sub-stream
     - 4
     - 2
     - 2
     - As for 512 pairs

A lead of 4 is the smallest at which 1.5 L is a whole number, so only that copy has the derivative's own
proportions. At a lead of 3 the window rounds down to 4, because a window of 5 fails (see below). Model B's
bit tests become those of the patched ``pb_match``. For example, ``lead[11] & (lead[10] | lead[9])``, a
lead of at least 2,560, becomes a lead of at least 10 at lead 4, and ``region_beyond`` becomes a lead of 6
to 9.

Results, with four threads (``make model-pb1024``):

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 18 10 34

   * - Model
     - Lead
     - States
     - Rules fired
     - Time
     - Result
   * - A
     - 4
     - 193,452
     - 12,451,652
     - 56 s
     - No property fails.
   * - B
     - 4
     - 261,761
     - 16,823,563
     - 161 s
     - No property fails. ``pb_match`` agrees with the tables.
   * - A
     - 3
     - 37,619
     - 1,376,446
     - 6 s
     - No property fails.
   * - B
     - 3
     - 55,798
     - 2,031,037
     - 20 s
     - No property fails. ``pb_match`` agrees with the tables.

``make model-pb1024-broken`` fails model A at a lead of 3 on the derivative's first plan, in which every
window was 2 L and no region BEYOND restarted. The trace shows the fault of the design review, section
Ninth review, case 9-1. Its length varies from run to run with four threads, and the shortest, of three
cycles, runs as follows. Both sub-streams start in one cycle, the cells with (0, 0) and the
estimates with (0, 4), which is stored because the cells had not started before that cycle. The cells'
start range expires at once, because the estimates' frontier is less than 2 L past its end. The estimates
then skip to (0, 6) and add the range [4, 5]. Pair 6 lies half the circle from the cells' frontier, which
is inside their DONE window, so (1, 6) completes it with the cells' half of pair 0. At full size these
beats are (0, 0), (0, 1025), (0, 2048) and (1, 2048). Model B on the first plan fails on the same beats when
the cells send (0, 0) again in the last cycle, because an SRAM address is then written and read on one edge
(case 9-2). On the lead-4 copy the expiry rule from before the design review, section Third review, case
3-2, fails model A, and the combiner that takes the own half for the other sub-stream fails model B, each
with the expected fault. ``make model-pb1024-reach`` reaches every probe of both models at both leads, and
a beat in region BEYOND at a distance that the order step accepts (probe 11, which 512 pairs never reach).

The derivative's window leaves no margin. A sub-stream can start W numbers behind the other, at the far
end of the other's DONE window, and the other's next beat can land L - 1 numbers further on. That beat must
stay out of the first sub-stream's DONE window, which takes 2 W + L - 1 <= 4095. At L = 1024 and W = 1,536
the sum is exactly 4,095. The lead-4 copy has the same margin, 15 of 15. So does a run of model A at a lead
of 6 (circle 24, W = 9), which finds no fault in 2,478,972 states and 357,346,924 rules fired, but takes
27 minutes and is therefore not a make target. A window one number wider fails. W = 7 at lead 4 fails both
models, and W = 10 at lead 6 fails model A, each within seconds. At a lead of 3 a window of 5 gives a sum
of 12, one over, and model A fails as follows. The estimates send (0, 9), and in the next cycle the cells
start with (0, 5), at the far end of the estimates' DONE window, while the estimates send (1, 9). The
estimates then skip to (0, 0), three numbers past their own pair 9. Seq 0 lies in the cells' DONE window,
so the beat is stored and overwrites pair 9's carrier 0, and the cells' (1, 9) later completes pair 9 with
it. By the same argument a window of 1,537 fails at full size, so a change of W or of the largest skip at
1024 pairs must keep the bound.

The copies at 1024 pairs leave out what the section lists for 512 pairs, and also the full size's own
margins. Only the lead-4 copy has the derivative's proportions. The lead-3 copy, with a window of 1.33 L,
has one number of room in the bound above.

Combiner arithmetic
===================

The combiner takes the two cells r0 and r1 of a pair and the estimates h1c0, h2c0 (carrier 0) and h1c1, h2c1
(carrier 1). All are 12-bit signed I/Q.

With MISO enabled, each site's estimate is averaged over the pair, per component, as
``avg(a, b) = (a + b + 1) >>> 1``. The average fits 12 bits. The two outputs and the gain are

.. math::

   y_0 = h_1^{*} r_0 + h_2 r_1^{*}, \qquad y_1 = h_1^{*} r_1 - h_2 r_0^{*}, \qquad
   g = |h_1|^2 + |h_2|^2 ,

which gives, per component,

.. code-block:: text

   y0_I = h1i*r0i + h1q*r0q + h2i*r1i + h2q*r1q     y0_Q = h1i*r0q - h1q*r0i + h2q*r1i - h2i*r1q
   y1_I = h1i*r1i + h1q*r1q - h2i*r0i - h2q*r0q     y1_Q = h1i*r1q - h1q*r1i - h2q*r0i + h2i*r0q

and both cells carry the same gain g. With MISO disabled, cell 0 is y = conj(h1c0) r0 with the gain
``|h1c0|^2``, and cell 1 is y = conj(h1c1) r1 with the gain ``|h1c1|^2``.

Each output component is narrowed as ``cmb_i = sat14((y_I + 128) >>> 8)``, and ``cmb_q`` in the same way.
The gain is narrowed as ``cmb_gain = min(4095, (g + 128) >> 8)``. The output and the gain share the scale
2^-8, so a combined cell is close to G x, where G is ``cmb_gain`` and x is the transmitted point at unit
average power.

The combiner has eight real 12x12 multipliers and two squarers. Each multiplier forms one product of y0 in
one cycle and the same product of y1 in the next, with the r operands swapped. The squarers form the two
squares of ``|h1|^2`` in the first cycle and those of ``|h2|^2`` in the second. With MISO disabled they form
``|h1c0|^2`` and then ``|h1c1|^2``. Because completions are at least two cycles apart, the multipliers are
always free.

Demapper arithmetic
===================

The demapper works on a symbol (y_I, g_I, y_Q, g_Q), assembled as given in the interface specification,
section Return stream, and on the symbol's constellation m and noise scale ns. A constellation has M = m + 1
bits per axis and L = 2^M levels per axis, the odd integers from -(L-1) to L-1, with the average energy E of
the integer grid.

.. list-table::
   :header-rows: 1

   * - m
     - Constellation
     - M
     - L
     - E
     - Rotation angle
     - CS
     - SN
   * - 0
     - QPSK
     - 1
     - 2
     - 2
     - 29.0 degrees
     - 3582
     - 1986
   * - 1
     - 16-QAM
     - 2
     - 4
     - 10
     - 16.8 degrees
     - 3921
     - 1184
   * - 2
     - 64-QAM
     - 3
     - 8
     - 42
     - 8.6 degrees
     - 4050
     - 612
   * - 3
     - 256-QAM
     - 4
     - 16
     - 170
     - atan(1/16)
     - 4088
     - 256

CS and SN are round(4096 cos) and round(4096 sin) of the angle. They are typed into the RTL and the model,
and they define the constellation: its point (a, b) lies at x_I = (a CS - b SN) / 4096 and
x_Q = (a SN + b CS) / 4096 in grid units.

The metric
----------

With yhat = sqrt(E) y / g, the equalized component in grid units, the max-log metric of point s = (a, b)
is D(s) = g_I (yhat_I - x_I)^2 + g_Q (yhat_Q - x_Q)^2. Written with the rotation R and G = diag(g_I, g_Q),

.. code-block:: text

   D(s) = s' A s - 2 s' Y + (a term common to all points)
   A = R' G R,   Y = sqrt(E) R' y

A holds only gains and constants, and Y is the received point turned back by the angle and scaled by
sqrt(E): no component is divided by its gain. A faded component (g near 0) adds nothing to A and, since its
y is small as well, little to Y, so the metric rests on the strong component alone. This is what lets a
rotated constellation survive the loss of one component. The demapper computes M(s) = s' A s - 2 s' Y in
fixed point and never forms yhat.

Matched filter and gain matrix
------------------------------

Four constants per constellation come from CS and SN, each rounded half up: MC = round(sqrt(E) CS),
MS = round(sqrt(E) SN), SS = round(SN^2 / 256) and CP = round(CS SN / 256). With F = 6 fractional bits and
d = g_Q - g_I:

.. code-block:: text

   Y_a  = (y_I MC + y_Q MS + 2^5) >>> 6          Y_b  = (y_Q MC - y_I MS + 2^5) >>> 6
   A_aa = (g_I 2^16 + d SS + 2^9) >>> 10         A_bb = (g_Q 2^16 - d SS + 2^9) >>> 10
   A_ab = (d CP + 2^9) >>> 10

M(a, b) = A_aa a^2 + 2 A_ab a b + A_bb b^2 - 2 Y_a a - 2 Y_b b. Using C^2 = 1 - S^2 keeps A to two
products. M is 2^6 times the metric D in gain units, up to the common term.

Center search
-------------

The center is the point of least M, found column by column. The enumerated axis p is I when g_Q >= g_I
and Q otherwise, and q is the other axis, so that the division below is always by the stronger diagonal
term A_qq (at least 0.76 of the larger gain). For a fixed p, M is a parabola in q with its minimum at
q*(p) = (Y_q - A_pq p) / A_qq, and the best level of that column is q*(p) rounded to an odd level and
clamped. Dividing M by A_qq and dropping a term common to all columns gives the cost of column p at its
level q(p):

.. code-block:: text

   E(p) = q (q - 2 q*(p)) + ratio p^2 - 2 offset p
   eta = Y_q / A_qq,  kappa = A_pq / A_qq,  q*(p) = eta - kappa p
   ratio = A_pp / A_qq,  offset = Y_p / A_qq

E(p) is exact for every column, clamped or not, so a received point far outside the constellation still
gets its nearest point. The search evaluates all 16 columns p = -15, -13, ..., 15, marks those with
\|p| > L-1 invalid and takes the valid column of least E; among equal costs the lowest p wins. The center
is (p, q(p)) on the axes as enumerated. In exact arithmetic this is the nearest point of all L x L; in
fixed point it is the nearest point but for near ties (section Center search accuracy). With equal gains
(kappa = 0) it reduces to the rounded de-rotated point.

Division. A_qq' = max(A_qq, 1) has its leading one at bit t (0 to 17); n = 17 - t and mant = A_qq' << n, so
bit 17 of mant is set. idx = mant[16:10] and the reciprocal table RT[idx] = floor(2^22 / (128 + idx + 0.5)
+ 0.5) gives 128 15-bit unsigned words (16,416 to 32,640). X / A_qq with 12 fractional bits is
(X RT[idx] + 2^(h-1)) >>> h, with h = 20 - n. A committed script generates the RTL include from this
formula, and the include says that it is generated.

.. code-block:: text

   eta    = sat18(Y_q  / A_qq)          kappa = A_pq / A_qq
   offset = sat20(Y_p  / A_qq)          ratio = A_pp / A_qq

The RTL shifts the numerator instead of the product. Since h + n = 20, (X RT[idx] + 2^(h-1)) >>> h equals
(X 2^n RT[idx] + 2^19) >>> 20 exactly, so every product rounds at bit 20 and needs no variable shift.
Y_q 2^n is saturated to 24 bits and Y_p 2^n to 26 bits before the product. This is exact because RT is at
least 16,416. A numerator beyond 24 bits makes \|eta\| at least 8 x 16,416 = 131,328 before saturation,
which is outside the 18-bit range, and the saturated numerator (2^23 - 1 or -2^23) gives the same. Offset
behaves alike with 26 bits and 32 x 16,416 = 525,312. A_pq 2^n and A_pp 2^n need no saturation. A_pp is at
most A_qq, because p is the weaker axis, so A_pp 2^n is below 2^18. \|A_pq\| is below 0.56 A_qq (the bound
on kappa), so A_pq 2^n fits 19 bits with its sign.

Saturating eta at 32 levels leaves the chosen column unchanged, but for near ties that the rounding of
E decides: beyond that every column's level is clamped to the same edge, and the error shifts every
column's cost by the same amount. Saturating offset
at 128 levels leaves it unchanged too, because 4 offset then outweighs every other difference between
neighbouring columns, so the search takes the same edge column.

Columns, with 12 fractional bits:

.. code-block:: text

   qs(p)   = eta - kappa p
   q(p)    = clamp(2 (qs >>> 13) + 1, -(L-1), L-1)
   E(p)    = (q (q 2^12 - 2 qs) + ratio p^2 - 2 offset p + 2^2) >>> 3

The RTL registers qs(p) of every column and forms q(p) and E(p) in the next cycle. The level is clamped
where qs >>> 13 does not fit in M signed bits. The product is formed as -q (2 qs - q 2^12). Because q is
odd, -q is q with bits 4 to 1 inverted and needs no adder, and q 2^12 changes only bits 12 and up of 2 qs.
The columns p and -p share ratio p^2 and 2 offset \|p|, and these multiples are built from one another
(81 ratio from 9 ratio, 49 ratio and 225 ratio from 25 ratio, 169 ratio from 121 ratio, and 6 offset and
22 offset from 3 offset). The result is bit for bit the formula above.

Center search accuracy
~~~~~~~~~~~~~~~~~~~~~~

A column's cost carries the rounding of eta, kappa, ratio and offset at 2^-12 and the error of the 7-bit
reciprocal table; ratio p^2, with p^2 up to 225, is the largest share. Where two points lie that close in
cost, the search may take the second. Such near ties are common only where one component is faded and the
constellation is dense, because the L x L points then lie close together along the strong component. The
model measures this against an exhaustive search (section Test plan): over 300,000 symbols per
constellation, the center is the nearest point in 99.989 % of the symbols for QPSK, 99.80 % for 16-QAM,
98.84 % for 64-QAM and 97.58 % for 256-QAM, against the 99.9 % aimed at. No bit with an exhaustive LLR of magnitude 4 or more changes sign. The records of the
sign-off runs give the figures of each run.

Candidate set
-------------

The LLRs come from the costs that the center search has already formed: each column at its own best row, and a
few columns moved to another row. For each bit the demapper takes the least cost of its candidates with the
bit 0 and that with the bit 1, and the LLR is their difference scaled by A_qq ns. Every bit has candidates of
both values, so no LLR saturates for want of a candidate, and the candidate of the other value may differ from
the center on both axes, as the nearest point of the other value does where one component is faded.

A level a has the index j(a) = (L-1-a)/2, so index 0 is the most positive level, and the Gray label
gr(j) = j ^ (j >> 1) of M bits. Label bit k of a level (k = 0 is the label's MSB) is bit M-1-k of gr(j(a)).
For axis bit k, OPP(a, k) is the nearest level whose label bit k differs from that of level a. For a Gray
code there is never a tie.

The label of a point (a, b) has the even bits from the I axis and the odd bits from the Q axis, MSB first.
Bit 2i is bit M-1-i of gr(j(a)) and bit 2i+1 is bit M-1-i of gr(j(b)), for i = 0 to M-1. As an example,
the 16-QAM levels 3, 1, -1 and -3 carry the axis labels 00, 01, 11 and 10, so OPP(3, 0) = -1 and
OPP(3, 1) = 1.

The bits of the enumerated axis p and those of the other axis q take their candidates differently. A bit
on p splits the columns by its value, and a bit on q moves points of the center's column and of a few other
columns to a row of the other value.

Bit minima
----------

Residual and level move. Each column keeps, besides q(p) and E(p), the residual of its row, with 9
fractional bits like the costs:

.. code-block:: text

   r(p)          = sat13((qs(p) - q(p) 2^12 + 2^2) >>> 3)
   move(p, l)    = E(p) + 4 h (h 2^9 - r(p)),    h = (l - q(p)) / 2

move(p, l) is the cost of column p at level l with the residual rounded at 2^3, and with the rounding of E
at 2^3: it differs from the cost formed at level l from the formula of E(p) by at most 2 \|h| + 1. Where r saturates (a clamped row more than 8 levels from qs), the move is less than that cost.
A move is never below E(p): h and r have opposite signs wherever r exceeds \|h| 2^9.

Bits on p. Each valid column p enters as the pair c(p) = (E(p), q(p)); an invalid column enters as none. The
lesser of two pairs x and y is x where y is none or E_x <= E_y, else y, so that it keeps the first on equal
costs. Bit 0 splits the columns by sign. Bits 1 and up depend on \|p| only, and the columns are folded,
+-p first, then the halves mirror-wise, which is how a reflected Gray code repeats:

.. code-block:: text

   A_0 = lesser of c(-15), c(-13), ..., c(-1), in this order       B_0 = the same over c(1), c(3), ..., c(15)
   m1(u) = lesser(c(-(2u+1)), c(2u+1))      u = 0 to 7
   m2(w) = lesser(m1(w), m1(7-w))           w = 0 to 3
   m3(x) = lesser(m2(x), m2(3-x))           x = 0, 1

Bit k >= 1 takes the fold level l = k + 4 - M: at level 1, A_k is the lesser of m1(0) to m1(3) and B_k of
m1(4) to m1(7); at level 2, A_k of m2(0), m2(1) and B_k of m2(2), m2(3); at level 3, A_k = m3(0) and
B_k = m3(1). The sets hold these columns:

.. list-table::
   :header-rows: 1
   :widths: 20 12 34 34

   * - Constellation
     - Bit k
     - A_k holds
     - B_k holds
   * - all
     - 0
     - p < 0
     - p > 0
   * - 16-QAM
     - 1
     - \|p| = 1
     - \|p| = 3
   * - 64-QAM
     - 1
     - \|p| = 1, 3
     - \|p| = 5, 7
   * - 64-QAM
     - 2
     - \|p| = 1, 7
     - \|p| = 3, 5
   * - 256-QAM
     - 1
     - \|p| = 1, 3, 5, 7
     - \|p| = 9, 11, 13, 15
   * - 256-QAM
     - 2
     - \|p| = 1, 3, 13, 15
     - \|p| = 5, 7, 9, 11
   * - 256-QAM
     - 3
     - \|p| = 1, 7, 9, 15
     - \|p| = 3, 5, 11, 13

A_k holds p = -1, so its label bit k is that of level -1: 1 for k = 0 and 1, and 0 for k >= 2. B_k has the
other value. The bit's minima are the costs of the two sets: (E0, E1) = (E of A_k, E of B_k) where A_k's
value is 0, and the reverse where it is 1. The far point far_0 is the one of A_0 and B_0 with the larger
cost, B_0 on equal costs: the best column of the half without the center, at its row q and with its
residual. Only far_0 keeps its row, so the folds for bits 1 and up carry costs alone.

Bits on q. The center is column p0 at row q0 with cost E_c = E(p0). For bit k of the q axis, let v be
label bit k of q0. The minimum of the value v is E_c. The minimum of the other value is the least of these
options:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Option
     - Cost
   * - The center's column
     - move(p0, OPP(q0, k))
   * - Each edge column p = -(L-1) and p = L-1, and the far point far_0 (column p)
     - E(p) where label bit k of q(p) is not v, else move(p, OPP(q(p), k))

Every option is a point whose label bit k differs from v, so the other value always has a candidate: at least
the center's column. The order of the options does not matter, because only the least cost is kept, and no
option is below E_c. The far sets of bits 1 and up would add other options, but over the model's grid they
change the share of bits more than 2 steps above the exhaustive search by less than 0.01 point (16- and
64-QAM, run r11), so they are left out.

Candidates. Each bit's two minima range over at most 16 points: the L columns at their best rows for a bit
on p, and the center and four points for a bit on q. The candidate window is therefore K = 16 points per bit,
within the 4 to 16 that the requirements accept. Across the bits of one symbol the window touches up to 32
distinct points (the 16 columns at their best rows and up to 16 moved points), where release 1.1's nine
lanes were shared by all bits (design review, case 6-2).

LLR
---

The costs are the metric divided by A_qq, with 9 fractional bits, so the demapper scales their differences by
the divisor of the search and the noise scale, F = max(A_qq, 1) ns (at most 26 bits). F is held as an 8-bit
mantissa f and an exponent e, rounded half up:

.. code-block:: text

   e'     = max(0, bits(F) - 8)           f' = (F + 2^(e'-1)) >>> e'  (f' = F where e' = 0)
   f, e   = 128, e' + 1 where f' = 256, else f', e'                 (f < 2^8, e = 0 to 18)

   bit on p:  t_b    = sat12((E1_b - E0_b + 2^(19-e)) >>> (20 - e))
              llr_b  = sat31((t_b f + 2^11) >>> 12)

   bit on q:  c_b    = 0 where E1_b >= E0_b, else 1
              u_b    = min(2047, (\|E1_b - E0_b| + 2^(19-e) - c_b) >>> (20 - e))
              w_b    = (u_b f + 2^11 - c_b) >>> 12
              llr_b  = min(31, w_b) where E1_b >= E0_b, else -min(31, w_b)

bits(F) is the position of F's leading one plus one. Where the rounding carries the mantissa to 256, it is
given as 128 with the exponent one higher, the same value; F is below 255.5 x 2^18, so e stays within 18.
sat31 limits to [-31, 31], so that every LLR is a sign and a 5-bit magnitude for the LDPC decoder. A bit on
p rounds the signed difference half up. A bit on q forms its LLR on the magnitude and then gives it the
sign; for a negative difference (c_b = 1) both roundings of the magnitude take an exact half down, so that
the signed values round half up and a bit on q gives the LLR that a bit on p gives for the same difference
(but where u saturates at 2047 and t at -2048, which saturates the LLR either way). A bit on q holds the center's cost as one of its minima, and the other is never below it, so its
difference is the least option above E_c with the sign of the center's bit, and its LLR is formed on that
magnitude. The LLR is about (E1 - E0) F / 2^32, and one LLR step is one nat of the max-log metric when
ns = 2^16 / (E v), where v is the noise variance per component on y divided by the gain, as before. With
ns = 0 every LLR is 0. Saturating t at 12 bits never changes the LLR: the minima fit 23 bits (section
Fixed-point formats), so t and u saturate only for e >= 7, where f >= 128 and 2047 x 128 saturates the
LLR, as the unsaturated value would. A received point more than 8 levels outside the constellation on q
saturates r, and one more than 32 levels outside saturates eta (or 128 levels, offset): its LLRs then shrink
toward 0 but keep their signs (design review, case 6-4). The mantissa's rounding changes an LLR by at most
1/256 of its value, and the rounding of the shifted difference by at most 1/32 step.

llr_b is bit b's LLR for b < 2M, where bit 2k is bit k of I and bit 2k+1 bit k of Q, that is bit k of p
or of q as the columns lie. For b >= 2M, llr_b = 0. A positive LLR means that bit 0 is more likely.

Against the exhaustive search of section Test plan, over 300,000 symbols per constellation, 0, 0.189, 0.283
and 0.115 % of the used bits of QPSK, 16-, 64- and 256-QAM come out more than 2 steps above the exhaustive
\|LLR|, and 0.001 % of 256-QAM's more than 2 steps below it (run r25, ``model/centre_report.py --symbols
2000``).

Fixed-point formats
===================

Every narrowing rounds half up, as (x + 2^(s-1)) >>> s, and saturates unless the range is shown to fit.
Two selections take leading bits without an adder and are no narrowing of a value: the level
q = 2 (qs >>> 13) + 1 is the odd level nearest to qs / 2^12, and the reciprocal's index mant[16:10] selects an
interval whose table word is the reciprocal at the interval's middle.

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Signal
     - Format
     - Narrowing
   * - r (a received cell), h, site average
     - signed 12
     - The average (a + b + 1) >>> 1 always fits.
   * - product of two 12-bit values
     - signed 24
     - Full precision.
   * - y (sum of four products)
     - signed 26
     - Full precision.
   * - g (sum of four squares)
     - unsigned 25
     - Full precision.
   * - ``cmb_i``, ``cmb_q``
     - signed 14
     - Round at 2^8, saturate.
   * - ``cmb_gain``
     - unsigned 12
     - Round at 2^8, limit to 4095.
   * - Y_a, Y_b
     - signed 24
     - Round at 2^6, always fits (largest 7,249,792).
   * - A_aa, A_bb
     - unsigned 18
     - Round at 2^10, always fits (largest 262,080).
   * - A_ab
     - signed 18
     - Round at 2^10, always fits (largest 111,125 in magnitude).
   * - RT (reciprocal)
     - unsigned 15
     - Table word.
   * - eta
     - signed 18
     - Round at 2^h, saturate.
   * - offset
     - signed 20
     - Round at 2^h, saturate.
   * - kappa
     - signed 13
     - Round at 2^h, always fits (\|kappa| below 0.56).
   * - ratio
     - unsigned 14
     - Round at 2^h, always fits (at most 1 plus rounding).
   * - qs
     - signed 19
     - Full precision.
   * - q 2^12 - 2 qs
     - signed 20
     - Full precision.
   * - q, a0, b0, moved levels
     - signed 5
     - Clamp to the constellation.
   * - E
     - signed 23
     - Round at 2^3, always fits.
   * - r (the residual)
     - signed 13
     - Round at 2^3, saturate.
   * - 4 h (h 2^9 - r)
     - signed 20
     - Full precision.
   * - move(p, l), the minima E0 and E1
     - signed 23
     - Full precision. Fits over the ends of the input ranges (model tests).
   * - F = max(A_qq, 1) ns
     - unsigned 26
     - Full precision (largest 66,830,400).
   * - f, e
     - unsigned 8, 0 to 18
     - Round F at 2^(e-1) to 8 leading bits; a carry to 256 gives 128 and e + 1.
   * - E1 - E0
     - signed 24
     - Full precision.
   * - t (bits on p), u (bits on q)
     - signed 12, unsigned 11
     - Round at 2^(20-e), saturate; u is a magnitude whose signed value rounds half up.
   * - t f, u f
     - signed 20, unsigned 19
     - Full precision.
   * - llr_b
     - signed 6
     - Round at 2^12, saturate to [-31, 31] (a bit on q: the magnitude, whose signed value rounds half up,
       then its sign).

Pipelines
=========

The cycle and latency conventions are those of the interface specification, section Conventions. A beat
on the pins in cycle k is registered at edge k+1. The tables give what each edge registers for a
completing beat in cycle k. Data registers load only with a valid beat and have no reset, except the
160 read capture flops of ``pb_store``, which load the SRAMs' read words in every cycle, with no enable
and no clock gate.

Combiner, L_C = 11
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Edge
     - Unit
     - Registered
   * - k+1
     - ``pb_ingress``
     - West input registers of both sub-streams.
   * - k+2
     - ``pb_match``, ``pb_store``
     - Order state and pair-stream flags. SRAM write and read issued. Completing beat's half in its
       pipeline register.
   * - k+3
     - ``pb_store``
     - Read data in the capture flops at the SRAM pins, with no logic between.
   * - k+4
     - ``cmb_datapath``
     - Operands of y0, selected and averaged, with the bound MISO enable of the pair's tag. The SEQ flag is
       set in ``cfg_regs``.
   * - k+5
     - ``cmb_datapath``
     - y0 products and the squares of site 1. Operands of y1.
   * - k+6
     - ``cmb_datapath``
     - y0 products added in pairs. y1 products and the squares of site 2.
   * - k+7
     - ``cmb_datapath``
     - y0 full sums and the gain. y1 pair sums.
   * - k+8
     - ``cmb_datapath``
     - y0 and the gain rounded. y1 full sums.
   * - k+9
     - ``cmb_datapath``
     - y0 and the gain saturated. y1 rounded.
   * - k+10
     - ``cmb_datapath``
     - ``cmb_`` output registers with cell index 0. y1 saturated.
   * - k+11
     - ``cmb_datapath``
     - ``cmb_`` output registers with cell index 1.

The y1 values follow one edge behind those of y0, so each multiplier is used in two consecutive cycles. The completing beat's own half stays in its register through cycle k+3, which is safe
because completions are at least two cycles apart.

Demapper, L_D = 14
------------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Edge
     - Unit
     - Registered
   * - k+1
     - ``dm_ingress``
     - West input registers.
   * - k+2
     - ``dm_qdelay``
     - Symbol (yI, gI, yQ, gQ, channel, first, last) with its bound constellation and noise scale, per-channel state, RET flag.
   * - k+3
     - ``dm_center``
     - Y_a, Y_b, A_aa, A_bb, A_ab, the enumerated axis, the noise scale.
   * - k+4
     - ``dm_center``
     - A_pp 2^n, A_pq 2^n, Y_p 2^n and Y_q 2^n (saturated), the reciprocal word of A_qq. F = max(A_qq, 1) ns.
   * - k+5
     - ``dm_center``
     - eta, kappa, ratio, offset. The LLR scale f and e.
   * - k+6
     - ``dm_search``
     - qs(p) of every column.
   * - k+7
     - ``dm_search``
     - q(p), E(p) and r(p) of every column.
   * - k+8
     - ``dm_search``, ``dm_sets``
     - The least column of each half, with its row and residual. The least cost of sets A and B at each fold
       level. Both edge columns' cost, row and residual.
   * - k+9
     - ``dm_search``, ``dm_sets``
     - The center's row q0, cost and residual, and the LLR shift in copies. Each enumerated-axis bit's
       (E1 - E0) >>> 2. For each bit of the other axis, the lesser of the two edge columns' options and the
       far point far_0's option, chosen with the center's row from the search's last comparison in the
       same cycle.
   * - k+10
     - ``dm_bits``, ``dm_scale``
     - Each other-axis bit's least option above E_c (the center column's move or the other options), the
       center's bit and the LLR shift in copies. t of each enumerated-axis bit.
   * - k+11
     - ``dm_scale``, ``dm_magnitude``
     - The enumerated-axis LLRs. u of each other-axis bit.
   * - k+12
     - ``dm_magnitude``, ``dm_llr``
     - The other-axis LLRs. The enumerated-axis LLRs, held.
   * - k+13
     - ``dm_llr``
     - Both axes' LLRs, held.
   * - k+14
     - ``dm_llr``
     - ``llr_`` output registers, in label order and with the bits above the constellation's at 0.

An enumerated-axis difference is kept shifted right by 2, because the LLR shift 20 - e is at least 2.

The symbol completed by an end-of-block beat follows the same table, so a block's last symbol leaves 15
cycles after the block's last cell.

Errors and configuration binding
================================

No error stops a pipeline or changes its latency. An error drops at most the beat, pair or symbol concerned,
except that a RESTART also drops every pair pending in the buffer, up to L, and sets a sticky flag,
which you read on the ring. The pair stream keeps the numbers that it skipped, so a
later completion can never use a stale SRAM word, and a gap that it cannot track restarts both sub-streams.
The return stream sends a symbol whenever a block is open, so a protocol error inside an open block costs
at most one symbol (a cell lost to a ``ret_chan`` of 12 to 15 costs its own, and the next symbol pairs the I
before that cell with the Q after it), while a block whose first cell lost ``ret_first`` is never opened and
loses every symbol, because its cells are ignored with RET.
The flags and the cycles at which they are set are listed in the interface specification, section Flags.

Each pair and each symbol is bound to the configuration at a fixed cycle after its completing beat. The
combiner reads the MISO enable of the pair's tag at its operand stage and carries it with the pair.
``dm_qdelay`` binds the constellation and the noise scale to the symbol, which carries them through its
pipeline. An update therefore never changes a pair or a symbol already in flight. The cycles are given in
the interface specification, section Configuration binding.

Configuration, flags and the register ring
==========================================

The ring's fields, bit order, edge rules and update protocol are given in the interface specification,
section Register ring. This section gives how they are built.

``ring_chain`` holds the chain in 141 flops without reset, and the control flops in the ring_clk domain.
``cfg_regs`` holds the configuration (132 flops behind a clock gate whose enable is the load), the eight
flags, the eight status flags behind the same clock gate, and the configured bit.

.. list-table::
   :header-rows: 1
   :widths: 26 16 14 44

   * - Flop
     - Domain
     - Reset value
     - Reset by
   * - chain[140:0]
     - ring_clk
     - none
     - no reset
   * - upd_prev
     - ring_clk
     - 1
     - ``ring_rst_n``
   * - req
     - ring_clk
     - 0
     - ``ring_rst_n``
   * - status synchronizers (9 x 2 flops)
     - ring_clk
     - none
     - no reset
   * - request synchronizer (2 flops), req_prev
     - clk
     - 1
     - ``rst_n``
   * - configuration (132 flops)
     - clk
     - 0 (QPSK, MISO off, noise 0)
     - ``rst_n``
   * - flags, status flags, configured
     - clk
     - 0
     - ``rst_n``

Three crossings join the domains. The update request crosses to clk through ``sync_2ff``, and the core
loads on its rising edge (load = req_sync and not req_prev). The configuration crosses as quasi-static data,
qualified by that load. Each status flag and the configured bit cross to ring_clk through its own
``sync_2ff``, because each is a level. Every crossing wire is held to one clk period (8.333 ns).

The load takes the flags and clears them at one clk edge: the status flags take the flags' value, and the
flags take that cycle's events alone (flags = events where load, else flags | events). The status flags
then hold until the next load, and the ring reads them as the status of the next update. So every event
shows in exactly one status: the one loaded by the update after the load that took it. No clear mask
crosses from the ring, and an event between an update's status sample and its load is taken by that load.

The update is safe for these reasons:

* The load follows its update edge by at most four clk periods (33.3 ns). Up to one period passes before
  the synchronizer's first clk edge, one more if that edge resolves late, and two more through the second
  flop into the configuration registers. The chain's configuration bits last changed at the edge before
  the update edge, at least two clk periods before the load, and hold until the master shifts again, at
  least two ring_clk periods (100 ns) after the update edge.
* The status that an update loads is the core's configured bit and status flags, sampled by the
  synchronizer's first flop two ring_clk edges before the update edge. Consecutive update edges are at
  least three ring_clk edges apart (two with ``ring_upd`` high, one low). The previous update's load, plus
  the crossing delay, ends within 41.7 ns of its update edge, 8 ns before the next ring_clk edge. The status
  of the next update therefore always includes the previous load: its configured bit confirms that load,
  and its status flags are the ones that load took, static while they are sampled unless a core reset
  asserts at the sample. The update protocol keeps update edges three ring_clk edges apart; an update
  with ``ring_upd`` high for one edge only would sample before the previous load and show its status
  again.
* Flags are taken and cleared at the same edge, and an event in the load cycle sets its flag after the
  clear, so no event is lost and none shows twice, except across the resets that the interface
  specification, section Update protocol, describes.

``upd_prev`` resets to 1, so a rising ``ring_upd`` after a ring reset always needs an edge with ``ring_upd``
low first: the ring is armed by that edge, with no flop of its own.

Resets
======

Each clock domain has one reset. Both assert asynchronously and are released through ``rst_sync`` on the
second rising edge of their clock after the port rises. What each reset does at the ports, and the first
cycle in which a beat or an update is accepted, are given in the interface specification, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 44 22 18

   * - Reset
     - Clears
     - Leaves
     - Minimum low time
   * - ``rst_n``
     - Every valid bit of every pipeline stage, the pair-stream state (started, f, half, poison, ranges),
       the return-stream state (open, first symbol, previous beat), the configuration, the flags, the
       configured bit, the request synchronizer and req_prev, and the memory test's controller (running
       state, ``mbist_done``, ``mbist_fail``; the start's previous-value flop is set to 1).
     - Data registers, SRAM contents, the whole ring_clk domain.
     - 2 clk cycles (16.7 ns)
   * - ``ring_rst_n``
     - upd_prev and req.
     - The chain data, the whole clk domain.
     - 2 ring_clk cycles (100 ns)

The minimum lengths cover every pipeline, synchronizer and handshake, for these reasons:

* Pipelines. Every stage's valid bit is cleared asynchronously at the assertion, so every beat in flight
  is dropped at once, however many stages the pipeline has. The data registers keep stale values that no
  valid bit marks. Old SRAM words are never read, because each sub-stream's start range covers the 1,024
  numbers before its first pair. The pipelines therefore need no clock edge during the reset.
* Synchronizers. ``rst_sync`` holds its domain in reset until the second rising edge after the port rises,
  so the internal reset lasts at least two cycles, and a reset at the minimum is released exactly like a
  longer one. The request synchronizer and req_prev are set to 1 asynchronously, so a request that is still
  high at the release is not taken as new. The status synchronizers have no reset and sample the core's
  status during a ring reset too, so an update at the first possible edge after a ring reset loads the
  status that the core holds, and the load that follows takes no flag that no status showed.
* Handshake against ``rst_n``. The flags and the configured bit are levels that stay 0 until the next
  accepted load, so the ring domain sees the reset two ring_clk edges later, however short the reset was.
  An update in flight is either loaded before the assertion and undone by it, or ignored. In both cases
  configured reads 0 at the next update.
* Handshake against ``ring_rst_n``. req falls at the assertion and cannot rise again before the release
  and an edge with ``ring_upd`` low, at least two ring_clk cycles (12 clk cycles at 120 MHz, 13.5 at 135 MHz) later. The core's
  synchronizer needs three clk edges to see the fall, so the next request is always taken as new. The core
  loads a cut request whole if it sampled req high, and not at all otherwise.
* Both together. Each domain is cleared as when alone. The core loads only a request that rises after its
  own release, whichever domain is released first, and the first update that it loads reads configured =
  0 in its status.
* Length. What must be cleared is cleared asynchronously, so the length only has to carry the assertion
  through the reset buffer tree to every flop, well within one period at every corner. The specification
  sets two periods, the depth of ``rst_sync``, and the benches test the resets at exactly that length.

With ``test_mode`` = 1 the synchronizers are bypassed, so the reset pins follow the ports directly under scan
control.

The clk domain has one reset synchronizer, and its output reaches all 510 reset pins of the domain (474
before release 1.3) through one buffer tree (section Clocking). A synchronizer in each region of the die would shorten the wires, but
when the release falls near a clock edge, the first stage of each synchronizer settles on its own, so two
regions could leave reset one cycle apart. The units pass beats and state to one another from the first cycle after the release, and the
pair buffer sets its start ranges in that cycle, so the whole domain must leave reset on one edge. The tree
reaches every reset pin early enough to leave 5.9 ns of recovery slack at the slow corner (run r10), so a
single synchronizer costs nothing.

Test modes
==========

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Mode
     - Settings
     - Clocks
   * - func
     - ``scan_en`` = 0, ``test_mode`` = 0
     - clk 8.333 ns, ring_clk 50 ns, asynchronous to each other
   * - shift
     - ``scan_en`` = 1, ``test_mode`` = 1
     - clk and ring_clk both 40 ns (25 MHz)

The design is full scan with mux-D scan flops. Eight chains are stitched after the first global placement,
in placement order. Chains 0 to 6 run on clk and are balanced within 10 %. Chain 7 runs on ring_clk and
holds the ring chain, its control flops and the status synchronizers. No chain ends on the first stage of a
synchronizer. In the RTL, ``scan_out`` is tied to 0 and scan insertion connects it.

The 160 read capture flops are scan flops, with the scan mux inside the flop cell. Only separate logic
between an SRAM output pin and its flop is forbidden, so these flops are in the chains and their setup time
counts in the read margin.

Clock gates sit on register banks whose enable is a stage valid, on the per-channel state of
``dm_qdelay`` (enable, that channel's write) and on the configuration registers (enable, the load). The
gate's test enable is ``scan_en``, so every gated clock runs during shift. The memory test's enables are held at 0
while ``scan_en`` or ``test_mode`` is 1 (section Memory test).

Memory test
===========

Release 1.3 adds a memory built-in self-test (MBIST) of the five SRAMs, run at speed on ``clk`` by one
controller, ``mbist_ctrl``. The controller drives each macro through the macro's own BIST port set, so the
functional SRAM paths gain no logic: the functional address, data, mask and enable pins stay connected as in
release 1.2, and the macro's internal BIST multiplexer, selected by ``A_BIST_EN`` and ``B_BIST_EN``, hands the
array to the test. The wrapper ``sram_2p_512x32`` gains the BIST inputs and ties the rest as before.

Ports and protocol
------------------

The test is started and read through three ports on the north edge, beside the scan ports, all on ``clk``
and registered at the pins (interface specification, section Memory test):

* ``mbist_start`` (input). A test starts when the input flop captures 1 after having captured 0, while no
  test runs and the core is out of reset. A start while a test runs is ignored; the running test goes on
  unchanged and its result is that of an undisturbed test.
* ``mbist_done`` (output). 0 after ``rst_n`` and from the start of a test, 1 from the end of the test
  until the next start or ``rst_n``.
* ``mbist_fail[4:0]`` (output), one sticky flag for each macro, in the order of the read data: bit 0 P0,
  bit 1 P1, bit 2 E0, bit 3 E1, bit 4 E2. Cleared at the start of a test and by ``rst_n``; set by the first
  read that differs from the expected word in that macro, and held. Valid when ``mbist_done`` is 1.

Counting the clk edge that captures the start as edge 0, ``mbist_done`` is 1 after edge 44W + 4, and not
before, for every test, where W is the SRAM's words: the length of a test is 22,532 cycles (187.8 us at
120 MHz) for the 512x32 SRAMs and 45,060 cycles (375.5 us) for the 1024x32 SRAMs of t2_comb_demap_pb1024.
The figures below are given for W = 512; at W = 1024 each element takes 2,048 cycles and the addresses run
0 to 1023. The test runs from
edge 1 until ``mbist_done`` rises; a start captured at any edge before that is ignored.

The start input flop samples the pin in every cycle and has no reset, so that only a buffer stands between
the pin and its D input. The flop that holds its previous value is set to 1 by ``rst_n``, like the ring's
request synchronizer, so a start held high across a reset is not a rise: ``mbist_start`` must be low in a
cycle after the reset, and a later cycle with it high starts a test. With ``rst_n`` rising in cycle r (the
core released at edge r+2), the first start that can be taken is low in cycle r+1 and high in cycle r+2,
as the first beat accepted on the streams is the one in cycle r+2.

Algorithm
---------

All five macros are tested in parallel, with the same operations at the same edges; the fail flags keep
them apart. Each operation writes on port A or reads on port B, as the macros are wired, never both in one
cycle, so no address is written and read on one edge. Every address takes two cycles, slot 0 and slot 1,
in every element, so an element takes 1,024 cycles.

The data words are uniform over the even bits and over the odd bits. For a background b, a value v (0 or 1)
and an address a:

* b = 0, solid: D(v) is 0x00000000 for v = 0 and 0xFFFFFFFF for v = 1.
* b = 1, checkerboard: D(v, a) is 0x55555555 when v XOR a[0] is 0, and 0xAAAAAAAA otherwise.

So the checkerboard gives every pair of adjacent bits, and every pair of adjacent addresses, both
different values, and the solid background both equal values. The mask word M is 0x55555555 (the even
bits), and ~M is 0xAAAAAAAA. An unmasked write has the mask 0xFFFFFFFF.

Each background runs eleven elements, first b = 0, then b = 1 (22 elements, 22,528 cycles). Elements 0
to 5 are March C-; elements 6 to 10 test the bit mask. Direction up runs the addresses 0 to 511, down 511 to 0.

.. list-table::
   :header-rows: 1
   :widths: 10 12 26 26 26

   * - Element
     - Direction
     - Slot 0
     - Slot 1
     - Purpose
   * - 0
     - up
     - none
     - write D(0)
     - March C-: initialize
   * - 1
     - up
     - read, expect D(0)
     - write D(1)
     - March C-
   * - 2
     - up
     - read, expect D(1)
     - write D(0)
     - March C-
   * - 3
     - down
     - read, expect D(0)
     - write D(1)
     - March C-
   * - 4
     - down
     - read, expect D(1)
     - write D(0)
     - March C-
   * - 5
     - up
     - read, expect D(0)
     - none
     - March C-: final read
   * - 6
     - up
     - write D(1), mask M
     - read, expect E
     - mask: bits of ~M hold when masked, bits of M are written
   * - 7
     - up
     - write D(0), mask ~M
     - read, expect E
     - mask: bits of M hold when masked
   * - 8
     - up
     - write D(1), mask ~M
     - read, expect D(1)
     - mask: bits of ~M are written
   * - 9
     - up
     - write D(0), mask M
     - read, expect F
     - mask: bits of ~M hold the other value when masked, bits of M are written back
   * - 10
     - up
     - write D(1), mask ~M
     - read, expect F
     - mask: bits of M hold the other value when masked

E = (D(1) AND M) OR (D(0) AND NOT M) and F = (D(0) AND M) OR (D(1) AND NOT M). Before element 6 every
word holds D(0); element 6 writes D(1) on the even bits, where the odd bits must keep D(0) although D(1)
differs there; element 7 offers D(0) to the masked even bits, which must keep D(1); element 8 writes the
odd bits from D(0) to D(1), so every word holds D(1). Element 9 writes the even bits back to D(0), where
the odd bits must keep D(1) against D(0), and element 10 offers D(1) to the masked even bits, which must
keep D(0). So every bit of every word is seen written under an enabled mask bit and held under a disabled
one, holding each of the two values against write data of the other. The two March C- passes detect stuck-at, transition and address decoder faults, and coupling
faults (idempotent, inversion and state coupling) between cells of different words, and between adjacent
bits of one word, where the coupling acts after the write that triggers it. Between bits of one word an
even distance apart, which hold equal values in both backgrounds, half of such faults are missed. The test
does not detect retention faults (no pause), faults that need another background, faults of the two
ports' relative timing, or faults of the macros' functional pins and of the functional leg of the macro's
internal multiplexer: the functional address, data, mask and enable pins and their wiring from
``pb_store`` are exercised only by functional traffic, and scan reaches only the flops at the SRAMs' pins.

Timing of the operations
------------------------

With the start captured at edge 0, the controller sets its running state at edge 1 and steps a counter s
= 0 to 44W - 1 (22,527) from then on (s = 2W (1,024) times the element number plus twice the address step
plus the slot;
elements 11 to 21 are elements 0 to 10 of the checkerboard background).
Operation s is loaded into the registers that drive the BIST pins at edge s + 2 and performed by the macros
at edge s + 3. A read's word leaves the macro after that edge, is captured by the pair buffer's read
capture flops at edge s + 4 (the same flops as in functional mode), and is compared with the expected word
at edge s + 5, which sets the macro's fail flag if any bit differs. The last operation, a read of element
21, is performed at edge 44W + 2 (22,530) and compared at edge 44W + 4 (22,532), when ``mbist_done``
rises. The BIST enables rise after edge 2 and fall after edge 44W + 2.

Each fail flag rises at edge s + 5 of the first operation s that reads a word other than the expected one.
The reference model runs the same test on its own image of the five arrays, with the same injected faults,
and predicts the edge at which each flag rises and the edge of ``mbist_done``; the bench compares them bit
for bit.

Controller
----------

``mbist_ctrl`` sits in the north centre, with copies of its pin registers beside the SRAM tiers:

* ungated: the start input flop and the flop that holds its previous value;
* behind a clock gate whose enable is a running test, a start being taken, or the compare pipeline not yet
  empty: the running bit, the step counter, the operation registers (enables, address), the data and mask
  registers, the expected-word pipeline, ``mbist_done`` and ``mbist_fail``. When idle, only the two ungated
  flops and the gate's latch are clocked.

The data and mask registers hold two bits for each macro, one for the even and one for the odd bits of the
word, copied for each macro so that no register feeds more than 16 BIST pins. The expected word is carried
in the same way: a read bit and the even and odd bits of the expected word, loaded with the operation at
edge s + 2 and carried through edges s + 3 and s + 4, the last stage copied for each macro. The address
registers have one copy for each SRAM tier. The comparison reads the read capture flops, which gain one load each.

The ``A_BIST_CLK`` and ``B_BIST_CLK`` pins take the clk tree's SRAM branch, like ``A_CLK`` and ``B_CLK``: the
four clock pins of a macro hang on one net, driven by that macro's own clock buffer (section Clocking).
The BIST address, data, mask and enable pins (MEN, WEN, REN) are timed at 120 MHz against the BIST clock
pins by their Liberty arcs. Two things are not timed by any arc, and the project's clock report measures
them on the routed layout at each corner:

* The read word. The Liberty's only arc to ``B_DOUT`` is from ``B_CLK``, so timing checks the test's read as
  if it were clocked there. The report gives, for each macro, the spread of the arrivals at its four clock
  pins, which must stay within 20 ps; the read margin of the test is then that of the functional read less
  that spread.
* The BIST enables. ``A_BIST_EN`` and ``B_BIST_EN`` have no timing arc, and they select the macro's clock.
  Their change is without a pulse if it arrives after the later rise of the macro's clock pins and before
  their earlier fall. The report measures the enables' arrival from the controller's enable register at
  each corner, and requires at least 0.1 ns after the latest clock pin's rising edge and 1.0 ns before its
  falling edge.

Mode changes
------------

* Stream traffic during a test. The macros ignore their functional pins while the BIST enables are 1, so
  writes of the pair buffer are lost and its reads capture test words. The pair buffer's bookkeeping runs
  on, so pairs completed during the test, and from halves stored before it, leave on ``cmb_`` with wrong
  values, and pair-stream flags may be set. The LLR path holds no SRAM state, so ``llr_`` is computed from
  ``ret_`` as outside a test. The test's result does not depend on traffic (bench run mbist_traffic). The
  estimator should hold both pair sub-streams idle, and the user should ignore ``cmb_`` from the start
  until ``mbist_done``.
* After a test. The arrays hold the last background's words, which the pair buffer treats like the
  contents at power-up. Assert ``rst_n`` before functional use: it clears the pair buffer's state, so no
  word written by the test is read (section Resets). The LLR path holds no SRAM state and needs no reset.
* A reset during a test. ``rst_n`` clears the controller at once: the BIST enables fall, ``mbist_done`` and
  the fail flags read 0, and the test is abandoned. Since the fall is not aligned to a clock edge, one
  array word may be left undefined; the arrays' contents are undefined after a reset anyway. A new start
  after the release runs a whole test (bench run mbist_reset).
* A start while a test runs, up to the edge at which ``mbist_done`` rises, is ignored (above, and bench
  run mbist_reset).
* After a test, ``rst_n`` also returns the configuration to its reset values (section Resets), so the ring
  must load the configuration again before functional use. A test abandoned by ``rst_n`` and a test still
  running both read ``mbist_done`` = 0; the tester tells them apart by its own count.
* Scan. The BIST enables pass a gate that holds them at 0 whenever ``scan_en`` or ``test_mode`` is 1, so
  scan shift and capture can neither start a test that reaches an array nor write an array through the BIST
  ports. The controller's flops are scan flops on chains 0 to 6, so shift can leave it in any state. Leave
  scan with ``rst_n`` low: with ``test_mode`` at 1, ``rst_n`` reaches the controller's flops directly, so the
  controller is cleared before ``test_mode`` falls and opens the gate. The scan shift simulation of the
  final netlist checks that every BIST enable pin stays 0 while chains full of ones and of zeros are
  shifted.
* Power. The functional workload's power may rise by at most 1 mW over release 1.2's 112.13 mW (run r13).
  The idle controller clocks two flops and the gate's latch; the ten BIST clock pins add 38 fF on the SRAM
  branch and draw no internal power while their enables are 0; the comparators follow the read capture
  flops. An estimate from these gives 0.2 to 0.3 mW. The release run r16 measured 109.38 mW in all, 2.75
  mW below release 1.2, with the clock tree of buffers and inverters (section Clocking); the idle
  controller draws 0.039 mW of it.

Floorplan
=========

The SRAM RM_IHPSG13_2P_512x32_c2_bm_bist measures 685.49 um by 219.77 um (150,650 um\ :sup:`2`), with its
pins on one long edge. All five are mirrored (MX) so that their pins face north.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Region
     - Content
   * - Tier 1, at the south core edge
     - E0, E1 and E2 from west to east, 10 um apart.
   * - Channel, about 70 um
     - Read capture flops and write registers of the tier-1 SRAMs.
   * - Tier 2
     - P0 above E0 and P1 above E2. The middle above E1 stays open for ``pb_match`` and the read capture.
   * - Lower west edge
     - ``pb_ingress``.
   * - Above tier 2
     - ``cmb_datapath``, flowing west to east to the ``cmb_`` ports at the lower east edge.
   * - North half
     - ``dm_ingress`` at the upper west edge, then ``dm_qdelay``, ``dm_center``, the column search, sets
       and bit minima, and ``dm_llr`` at the upper east edge.
   * - North center
     - ``ring_chain`` and ``cfg_regs``, by the ring and scan pins.

Input and output flops stand within 50 um of their pins, with only a buffer between.

The outline is a rectangle about twice as wide as tall, at 53 % utilization counting cells and macros over
the core. The width has a floor. Three SRAMs and two 10 um gaps take 2,076.5 um, and each side needs a
strip of at least 70 um for the port flops of the lower half, so the width is at least 2,216.5 um; the
floorplan script sets the floor at 2,240 um, which leaves 81.7 um at each side. The core
area follows from the synthesis as

.. math::

   A = \frac{A_{cells} + 5 \times 150{,}650\ \mu m^2}{0.53}, \qquad
   W = 0.48\ \mu m \left\lceil \frac{\max\left(2{,}240\ \mu m, \sqrt{2A}\right)}{0.48\ \mu m} \right\rceil, \qquad
   H = 3.78\ \mu m \left\lceil \frac{A / W}{3.78\ \mu m} \right\rceil ,

where the width is rounded up to the 0.48 um site and the height to the 3.78 um row. The die adds a margin
for the pins of 20 sites (9.6 um) west and east and two rows (7.56 um) south and north, so it measures
(W + 19.2 um) by (H + 15.12 um).

The first estimate was 2,350 um by 1,175 um, which leaves 710,000 um\ :sup:`2` for standard cells (22 um\
:sup:`2` per cell at 32,000 cells). The first synthesis gave 833,755 um\ :sup:`2` of cells, so the flow set
the core to 2,447.5 um by 1,224.7 um (run r01). The width is above its floor of 2,240 um, so the outline
keeps the aspect ratio of 2. The tiers take the lower 510 um of the height (219.77 + 70 + 219.77), and the
demapper has the north part above them.

Largest cell area. The chip reserves an outline of 3,074,000 um\ :sup:`2` for the block. With the
formula above, the die stays inside it up to A\ :sub:`cells` = 840,425 um\ :sup:`2` of synthesized cells:
the core is then 2,452.32 um by 1,228.50 um (325 rows) and the die 2,471.52 um by 1,243.62 um
(3,073,632 um\ :sup:`2`). One um\ :sup:`2` more widens the core by a site and gives 3,074,229 um\ :sup:`2`.
Up to 836,995 um\ :sup:`2` the core needs one row less (324 rows, 1,224.72 um), which takes about
9,300 um\ :sup:`2` off the die. Release 1.3 synthesized to 848,455 um\ :sup:`2`, which at 53 % would
give a die of 2,477.76 um by 1,247.40 um (3,090,758 um\ :sup:`2`); it was sized at 54 % instead
(3,034,775 um\ :sup:`2`, run r16). Release 1.4 synthesizes at the highest effort for the least area that
meets the clock, 828,377 um\ :sup:`2` of cells, and sizes the core at 53 % again: 2,443.20 um by
1,224.72 um, and a die of 2,462.40 um by 1,239.84 um (3,052,982 um\ :sup:`2`, run r17), 21,018
um\ :sup:`2` inside the outline.
The spare cells (section Spare cells) are placed after the core is sized and are not in A.

The power grid uses Metal1 rails, vertical TopMetal1 straps and horizontal TopMetal2 straps that carry the
supply pins. Horizontal Metal5 straps over the SRAMs join their Metal4 supply pins (VDD!, VDDARRAY! and
VSS!) to TopMetal1. Signals use Metal1 to Metal5. TopMetal2 lines wider than 5 um keep 5 um apart where they
run side by side for more than 50 um.

Spare cells
===========

The layout holds 74 clusters of spare cells in the base layers, so that a later fix can be made in the
metal layers alone. Every logic cell has a cluster within 150 um. The distance is measured in a straight
line from the centre of the logic cell to the centre of the nearest cluster, which is the mean of the
centres of the cluster's cells. Logic cells are all placed standard cells except spare, fill, decap, tie
and antenna cells. ``make check-spares`` measures this on the routed DEF and fails above 150 um; its bad
input, a layout with one cluster missing, is in tests/cases.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Cells in a cluster
     - Master
     - Use in a fix
   * - NAND2, NOR2
     - sg13g2_nand2_1, sg13g2_nor2_1
     - A missing or wrong AND or OR term of two signals
   * - AOI21, OAI21
     - sg13g2_a21oi_1, sg13g2_o21ai_1
     - A term of three signals, such as an added enable or clear on a select
   * - Two inverters
     - sg13g2_inv_1
     - Polarity of one or two signals, or an AND or OR made from the NAND or NOR
   * - XOR2
     - sg13g2_xor2_1
     - A sign, parity or compare bit
   * - 2:1 mux
     - sg13g2_mux2_1
     - A changed select, or a register that holds its value
   * - Buffer
     - sg13g2_buf_2
     - A long or heavily loaded net, or a hold delay
   * - Scan flop with reset
     - sg13g2_sdfrbpq_1
     - A missing register or pipeline bit, with an asynchronous reset like the design's own registers
   * - Two tie-low cells, one tie-high cell
     - sg13g2_tielo, sg13g2_tiehi
     - Hold the inputs, and give the fix a constant of either value

A cluster thus holds the gates of a fix of up to about four gates and a register; a larger fix takes cells
from the neighbouring clusters, one grid pitch away. The 23 inputs of a cluster share its three tie cells,
each with at most the Liberty's fanout limit of 8 loads, and the outputs are left open. The flop's clock
and reset pins are held low, so it is no clock sink and stays in reset; its scan enable, scan data and
data inputs are tied low, and it is on no scan chain. The cells are named ``spare_R_C_FUNCTION`` after the
grid tile of their cluster (``spare_3_6_buf``, ``spare_3_6_tielo0``). Every cell but the flop has
dont_touch, so that no repair resizes or removes it; the flop is left free, because a dont_touch flop stops
the clock tree builder, and no later stage removes a register (``make cell-growth`` counts all 962 spare
cells in the final layout). The equivalence and RTL checks of the sign-off command see the spare cells as
logic that reaches no output; the scan chain tracer, the floorplan check and the scan shift simulation
leave the spare flops out of the chains; the four-state simulation runs on the RTL, which has none.

The clusters are made by ``flow/spares.tcl`` after scan stitching and before detailed placement, which
legalizes them. The grid follows from the core box: the core of release 1.3, 2,436.00 um by 1,220.94 um,
is cut into 13 columns and 7 rows of tiles of 187.4 um by 174.4 um, with a cluster point at the centre of
each tile. A point where four tiles meet is then 128.0 um from the nearest cluster, which leaves 22 um of
the 150 um for legalization and the spread of a cluster's cells. Of the 91 points, 19 fall on an SRAM or
within 17 um of one (the row halo of 5 um and 12 um of room for the cluster); each moves to the nearest
free edge of that keep-out, and is dropped where another cluster already stands within half a pitch (2
moved, 17 dropped). The stage then samples the row area every 10 um along every third row and adds a
cluster at the farthest sample while any sample lies more than 135 um from a cluster; on this floorplan the
farthest sample is 127.8 um away, so none is added.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (run r16)
     - Value
   * - Clusters
     - 74
   * - Spare cells
     - 962 (666 gates, 74 flops, 222 tie cells)
   * - Cells of one cluster
     - 13, 45.12 um of row, 170.6 um\ :sup:`2`
   * - Grid pitch
     - 187.4 um by 174.4 um (13 by 7 tiles)
   * - Worst distance on the routed layout
     - 133.8 um (``rebuffer7603`` to cluster 3_9), limit 150 um
   * - Spare cell area
     - 12,621 um\ :sup:`2`, 0.42 % of the core area of 2,974,210 um\ :sup:`2`

The count follows from the distance rule and the floorplan, not from a forecast of fixes. The spare cells
are 1.4 % of the placed cells.

A metal-only fix connects spare cells with new wires and leaves every cell, its place and the fill as they
are. Each input that a fix uses is taken off its tie net. The fix is a script on the routed database, which
reconnects the pins between ``global_route -start_incremental`` and ``global_route -end_incremental``,
removes the wires of each touched net with ``odb::dbWire_destroy``, and routes them again with
``detailed_route``. A trial with one spare buffer on a copy of release 1.3's routed layout passed the
sign-off command's frozen check with the base layers kept (run record r15); the trial's script and
configuration were retired in release 1.5, whose metal-only change of the SRAM enables follows the same
procedure without a spare cell and is judged by a full sign-off run (the description "Release 1.5:
metal-only ECO of the SRAM enables").

Clocking
========

The clk tree is driven from the clk pin at the north center. Its trunk runs to a root at the die's center,
so that the branches to the SRAM tiers in the south and to the demapper in the north are of similar length.
IHP's fanout limit of 8 binds clock nets too,
so every buffer and gate in the tree drives at most eight loads. The block has an estimated 6,000 to 8,000
clk sinks, which takes five levels (up to 32,768 sinks). The tree builder may use the kit's buffers and inverters of
sizes 1 to 16. Left to itself on release 1.2's placement it kept to buffers, which take over three times
the internal energy of an inverter of the same drive for each toggle; release 1.3's tree, of 1,248 buffers
and inverters, draws 10.50 mW on the workload against 13.58 mW in release 1.2 (run r16).

The SRAM clock pins have their own branch. It is balanced so that the read capture flops clock no earlier
than the SRAMs, which keeps any skew on the side of the read margin. From release 1.3 the branch also takes the macros'
``A_BIST_CLK`` and ``B_BIST_CLK`` pins, ten more sinks on the SRAMs' own clock nets (section Memory test). Hold into the SRAM inputs is repaired
at the SRAM pins.

The ring_clk tree is driven from its pin at the north center and reaches about 165 sinks (141 chain flops,
the control flops, the status synchronizers and ``rst_sync``), which takes three levels. The two trees are
not balanced against each other, because every path between them is a synchronized crossing.

The core reset is distributed like a clock, from the bypass mux of ``rst_sync`` beside the rst_n pin to the
510 reset pins of the clk domain (run r16). The detailed-placement step builds this tree in one piece from
the places of the pins, and marks its cells and nets dont_touch, so that no later repair adds to it or
resizes it. The leaves are formed first. Each takes the pin farthest from the centroid of the pins left and
its nearest neighbours, at most eight and none more than 100 um away, so the sparse pins of the east half
form small leaves of their own. Above the leaves, each buffer splits its leaves by location into equal
groups, as few as the levels below can take, so every reset pin is behind the same number of buffers. Each
buffer stands at the centroid of its loads, except the trunk buffer, which stands beside the mux. The tree
of the layout of run r10 has these levels:

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - Level
     - Buffers
     - Cell
     - Loads of each buffer
   * - 1, trunk
     - 1
     - sg13g2_buf_16
     - 1
   * - 2
     - 1
     - sg13g2_buf_16
     - 2
   * - 3
     - 2
     - sg13g2_buf_16
     - 5
   * - 4
     - 10
     - sg13g2_buf_16
     - 7 or 8
   * - 5, leaves
     - 77
     - sg13g2_buf_1 or sg13g2_buf_2
     - 1 to 8 reset pins

The wires between buffers run up to 1.3 mm. They are driven by the largest buffer and routed on Metal4 and
Metal5, because with a smaller driver, or on the default layers, the placement repair found that switching
neighbours could flip some of them (on three nets with sg13g2_buf_8 drivers, on four on the default
layers). The extracted resistance per um is the same on Metal2 to Metal5, so the layers are chosen for that
finding, not for slew. The leaves are sized
so that the slew at every reset pin stays under 0.3 ns at the slow corner.

The scan enable is distributed the same way, from a trunk buffer beside the ``scan_en`` pin at the north
edge to the 5,777 scan enable pins of the scan flops and the 52 test enables of the clock gates. The
detailed-placement step builds the scan flops' tree by the same rules as the reset tree and marks it
dont_touch. The clock tree builder then moves the clock gates, by up to 0.9 mm, so their test enables have
a branch of their own below the trunk, which the clock-tree step takes out and builds again from where the
gates stand. Both modes hold ``scan_en`` constant, so no timing check covers the tree. Its leaves are
sized with the constant lifted, so that the slew at every pin stays under 0.3 ns at the slow corner in the
placement estimate. On the routed layout of run r12 the slew at the pins is at most 0.34 ns, and every pin
follows a change at the port within 1.49 ns at the slow corner. That layout has 877 buffers on
``scan_en``, where the repairs of run r10 put 1,056, up to 17 deep. Every scan flop is behind six buffers
and every clock gate behind four:

.. list-table::
   :header-rows: 1
   :widths: 22 14 34 30

   * - Level
     - Buffers
     - Cell
     - Loads of each buffer
   * - 1, trunk
     - 1
     - sg13g2_buf_16
     - 2
   * - 2
     - 1
     - sg13g2_buf_16
     - 2
   * - 3
     - 2
     - sg13g2_buf_16
     - 6
   * - 4
     - 12
     - sg13g2_buf_16
     - 8
   * - 5
     - 96
     - sg13g2_buf_16
     - 7 or 8
   * - 6, leaves
     - 735
     - sg13g2_buf_1 or sg13g2_buf_2
     - 1 to 8 scan enable pins
   * - 2, clock gate branch
     - 1
     - sg13g2_buf_16
     - 4
   * - 3, clock gate branch
     - 4
     - sg13g2_buf_16
     - 6 or 7
   * - 4, clock gate leaves
     - 25
     - sg13g2_buf_1
     - 1 to 8 test enables

The clock gates stand far apart after the tree builder has moved them, so their 52 test enables take 25
leaves.

The memory test's gate, which holds the SRAMs' BIST enables at 0 while ``scan_en`` or ``test_mode`` is 1,
drives one AND gate beside each SRAM. Both modes hold its inputs constant, so the repairs see no slew on
its net, which runs up to 1.3 mm; the detailed-placement step builds it a planned tree by the same rules,
sized with the constants lifted and kept with dont_touch. A layout of release 1.3 without the tree left a
slew of 4.5 ns at those AND gates at the slow corner, which the sign-off command's slew limit of 2.5 ns
refused.

Sizes and margins
=================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Figure and derivation
   * - Combiner throughput
     - One pair every two cycles, 120 Mcell/s, against about 91 Mcell/s needed.
   * - Demapper throughput
     - One symbol per cycle, 120 Msym/s.
   * - Pair buffer
     - 512 pairs, that is 1,024 cycles (8.5 us) of lead at full rate.
   * - Latencies
     - L_C = 11 (limit 12), L_D = 14 (limit 16), a block's last symbol 15 cycles after its last cell
       (limit 16).
   * - SRAM read margin (estimate)
     - Clock to output 6.61 ns at the slow corner at a real slew and load (the table's corner reads
       6.56 ns), 6.94 ns with the 5 % derate. The budget is 8.333 - 0.25 - t_setup, so 1.14 ns - t_setup
       remains. With the scan flop's setup of 0.3 to 0.5 ns at the slow corner, 0.6 to 0.8 ns is left. The
       figure rests on the SRAM's Liberty model and stays an estimate until the routed timing confirms
       it.
   * - Pair and estimate inputs
     - 8.333 - 3.75 - 0.25 = 4.33 ns from pin to input flop, setup included.
   * - Return inputs
     - 8.333 - 4.5 - 0.25 = 3.58 ns from pin to input flop, setup included.
   * - ``cmb_`` and ``llr_`` outputs
     - 8.333 - 3.3 - 0.25 = 4.78 ns from clock to pin.
   * - Ring ports
     - 50 - 20 - 0.25 = 29.75 ns.
   * - Scan ports in shift mode
     - 40 - 16 - 0.25 = 23.75 ns.
   * - Clock domain crossings
     - Each wire at most 8.333 ns.
   * - Register fanout
     - No flop but clock, scan-enable and reset drivers feeds more than 24 loads, counted through buffers
       and inverters; the scan path takes one of them. Every register that broadcasts to more readers is
       duplicated in the RTL, ceil(loads / 24) copies, and kept through synthesis. Among them are the
       demapper's broadcasts (the search terms eta, kappa, ratio and offset, the LLR scale's mantissa, the
       center's residual), the combiner's y0/y1 phase select and MISO enable, the SRAM write masks, the
       ``dm_qdelay`` channel select and the memory test's pin registers. How many pins a bit of a
       multiplier's operand reads follows from how the synthesizer builds each product, 24 to 30 for a few
       bits at some settings, so the layout stage ``flow/register_copies.tcl`` copies every register still
       over 23 logic loads after global placement. It shares the loads out by place, and a copy's loads of
       the other polarity get an inverter of their own. Release 1.4 has four such copies, of three bits of
       the combiner's cell operands and one bit of the center's reciprocal (run r17). The equivalence check
       folds each copy into its register once it has proved the copy a twin of it.
   * - Standard cells
     - Release 1.9: 62,269 logic cells at synthesis and 70,760 placed (run r25). Release 1.4:
       61,349 logic cells at synthesis (without buffers and ties) and 69,787 cells as placed, 962 of them
       spare cells (run r17; 63,732 and 71,779 in release 1.3, run r16), against the requirements' about
       32,000 and the ceiling of 64,000 at synthesis. By unit, synthesized on its own as the whole design is
       (``tools/synth_unit.tcl``, logic area without buffers and ties): center search (``dm_search``)
       206,109 um\ :sup:`2`, center terms (``dm_center``) 153,177, combiner datapath 120,095, column sets
       (``dm_sets``) 95,042, LLR scaling and output (``dm_llr`` with ``dm_scale`` and ``dm_magnitude``)
       59,697, return ingress and Q-delay 56,554, pair buffer 56,830 (match 40,949, store 8,012, ingress
       7,869), bit minima (``dm_bits``) 25,384, ring and configuration 17,593, memory test controller 7,890
       (428 cells, 101 flops) (run r17). The planned size is this measured count. The sixteen column
       evaluators and the four divisions with their table hold most of the center search, which must
       evaluate every column and keeps its word widths for the center's accuracy (run r09 gives three
       attempts at it and the widths it measured). The die is derived from the synthesized area at 53 %
       utilisation (section Floorplan; 54 % in release 1.3) and must stay within the outline reserved for
       the block, 3,074,000 um2; release 1.4's die is 3,052,982 um2 (run r17).

135 MHz speed grade
===================

A derivative chip runs the core clock at 135 MHz (7.407 ns). Release 1.6 gives it a speed grade,
t2_comb_demap_135, beside the 120 MHz block. The grade is a drop-in for the 120 MHz block: it has its
function (the RTL in ``rtl/``, with no change for the grade), the same die of 2,462.40 by 1,239.84
um, the same pins by name, layer, shape and place, the same supply pins, ports, modes and scan chains at the
ports, and the same latencies of 11, 14 and 15 cycles. The register ring stays at 20 MHz, scan shift at
25 MHz, and the port budgets stay the same in nanoseconds, since the neighbours' paths do not get shorter at
a faster clock. The grade is closed by physical design alone: ``make GRADE=135`` runs the same stage scripts
in a folder of its own (build/g135), with the grade's constraints (``constraints/func_135.sdc``, which sets
the core period and reads the 120 MHz grade's constraints for the rest) and the settings in which it differs
(``grade135/settings.tcl``, ``grade135/grade.mk``). Its sign-off configuration is
``signoff/t2_comb_demap_135.toml``.

Release 1.5's layout at 7.407 ns
--------------------------------

Release 1.5's routed layout, timed at 7.407 ns at the slow corner with the parasitics of its sign-off run
(``make grade-cause``), misses setup at 56 of 13,666 endpoints, by 0.276 ns at most.

.. list-table::
   :header-rows: 1
   :widths: 22 14

   * - Setup slack at 7.407 ns
     - Endpoints
   * - -0.30 to -0.25 ns
     - 3
   * - -0.25 to -0.10 ns
     - 0
   * - -0.10 to -0.05 ns
     - 9
   * - -0.05 to 0 ns
     - 44
   * - 0 to +0.10 ns
     - 110
   * - +0.10 to +0.30 ns
     - 333
   * - +0.30 to +0.50 ns
     - 394
   * - above +0.50 ns
     - 12,773

The failing paths fall into four classes:

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 32

   * - Class
     - Endpoints
     - Worst, ns
     - Cause
   * - ``pb_match.range_count`` to the SRAM enables (A_MEN, A_WEN, B_MEN)
     - 7
     - -0.276
     - 29 to 34 cells of the pair buffer's match logic, synthesized for the least area at 8.333 ns; P0's
       clock leads its read capture flops by 0.73 ns and E2's by 0.27 ns, which the enables lose
   * - ``pb_match.range_low`` to the read addresses (B_ADDR) of E2 and P0
     - 2
     - -0.079
     - the same logic, 38 and 39 cells
   * - SRAM read data (B_DOUT) to the pair and estimate capture registers
     - 39
     - -0.076
     - the SRAM's clock to output of about 6.6 ns; P1's clock leads its capture flops by 0.07 ns and E1's by
       0.10 ns only
   * - ``dm_search.cost_value`` to ``dm_sets.fold_set``
     - 8
     - -0.036
     - 30 cells of the column costs' comparison and fold

The SRAM enables and the read data pull against each other: a clock that reaches an SRAM earlier gives its
read data more time and its inputs less. Release 1.4's clock tree hangs each SRAM on the nearest tree net
that clocks it no later than its earliest capture flop, so the lead ranges from 0.07 to 0.73 ns by where the
nets happen to stand.

Plan
----

What changes, and why:

* Synthesis goal. The grade is synthesized for its own clock with the balanced goal, which builds for the
  clock first and, at the highest effort, also keeps the smallest build that meets it. For the patched RTL at
  7.407 ns it gave 841,731 um\ :sup:`2` of cells and 63,383 cells (62,754 logic cells without buffers and
  ties, release 1.4's basis), against 845,692 um\ :sup:`2` for the area goal at the same clock and
  829,629 um\ :sup:`2` at 8.333 ns, 1.46 % more; by the synthesis estimate the worst path is an SRAM read
  at -0.009 ns, where the area goal left a product of the combiner at -0.014 ns. With the macros the cells
  take 53.3 % of the fixed core. The core is fixed for the grade in place of the 53 % rule of section
  Floorplan, under which this area (above its 840,425 um\ :sup:`2`) would have widened the die; the
  floorplan check holds the utilisation within 2 points of 53 %.
* Floorplan. The outline and the pins are release 1.5's: the core is set to release 1.5's 2,443.20 by
  1,224.72 um in place of the utilisation rule, the SRAMs stand where the same rules put them in that core,
  and every signal pin is placed from the committed LEF abstract of release 1.8 (whose pins are release
  1.5's), shape for shape (``flow/pins_from_lef.tcl``), both at the floorplan and after the first global
  placement. The 120 MHz block of release 1.9 takes its core and pins the same way, and the 1024-pair
  derivative takes release 1.7's from ``views/release-1.7``, so that each stays a drop-in. Regions, strips for the port registers and the power grid
  are those of the 120 MHz grade. An own comparison of the grade's LEF abstract with release 1.5's
  (``make grade-lef-check``, with a bad case of one pin moved) holds the drop-in.
* SRAM clock arrival. The clock tree stage times the twenty nearest tree nets that clock an SRAM at least
  0.05 ns before its earliest read capture flop at both corners (the clock order that the clock report
  holds), and keeps the one whose worse setup slack of the two sides, the read data and the SRAM's inputs,
  is the best by the placement estimate. A clock that reaches the SRAM earlier gives the read data more of
  the period and its inputs less. The first attempt (run r19) bounded the lead instead, at least 0.15 ns at
  both corners and aimed at 0.25 ns at the slow corner; the fast-corner bound came first, the leads came
  out at 0.34 to 0.50 ns at the slow corner, and the read data kept +0.20 ns against +0.67 ns on the
  inputs. The balance of the second attempt (run r20) gives the worst path +0.27 ns.
* Clock tree. The grade builds its own tree with the 120 MHz grade's settings. Run record r18 traced release
  1.4's 130 extra clock cells to the tree builder feeding the two largest gates (``dm_search.cost_gate``
  and ``dm_search.column_gate``) late and padding the 764 ungated registers up to them. The grade's tree is
  measured for it (``scripts/clock_tree_cells.tcl``). On the grade's placement the builder feeds the two
  gates at 0.67 and 0.68 ns and adds no delay chains: 194 cells in the free part of the clk tree (14 of
  them sg13g2_buf_1) against 337 (137) in release 1.4, and 1,260 clock tree cells in all against 1,378
  (runs r19 and r20). No tap for the two gates was built, since the padding that it would avoid did not
  occur; why the builder pads on one placement and not on another is still not known.
* Placement and repair. The stage scripts are the 120 MHz grade's; every repair reads the grade's
  constraints, so it works against 7.407 ns. The flow's margins stay: 0.1 ns of hold in hand at the SRAM
  inputs, and no setup margin beyond the clock uncertainty.

Derived margins
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Figure and derivation at 7.407 ns
   * - SRAM read margin (estimate)
     - Clock to output 6.66 ns at the slow corner at 0.30 ns of clock slew and 10 fF, 6.99 ns with the 5 %
       derate. The budget is 7.407 - 0.25 - t_setup, with the capture flop's setup of 0.26 to 0.34 ns
       (sg13g2_sdfrbpq_1 at the slow corner), so -0.09 to -0.17 ns remains without a lead. The 5 % derate
       on the clock paths takes about 0.1 ns a nanosecond of branch that the SRAM and its capture flops do
       not share, so the SRAM's clock must lead its capture flops by about 0.1 to 0.3 ns. The figures rest
       on the SRAM's Liberty (eighth review, cases 8-2 and 8-3); the routed read slack is the sign-off
       run's.
   * - SRAM inputs
     - The lead comes off the inputs' time: 7.407 - 0.25 - lead - t_setup. By the Liberty at the slow
       corner t_setup is 0.22 to 0.49 ns for MEN and WEN, 0.03 to 0.17 ns for REN, and negative for ADDR
       (-0.55 to -0.82 ns) and for DIN and BM (-0.72 to -0.90 ns).
   * - SRAM cycle
     - The kit's datasheet names the cycle's timings in its diagrams without figures or a minimum cycle,
       and the Liberty gives a minimum pulse width alone (0.40 ns high at the slow corner). The 7.407 ns
       cycle rests on the Liberty's access time, setup and pulse width: 0.55 to 0.85 ns above the slow
       access time, against 1.47 to 1.77 ns at 120 MHz.
   * - Pair and estimate inputs
     - 7.407 - 3.75 - 0.25 = 3.41 ns from pin to input flop, setup included (4.33 ns at 120 MHz).
   * - Return inputs
     - 7.407 - 4.5 - 0.25 = 2.66 ns from pin to input flop, setup included (3.58 ns).
   * - ``cmb_`` and ``llr_`` outputs
     - 7.407 - 3.3 - 0.25 = 3.86 ns from clock to pin (4.78 ns).
   * - Clock domain crossings and reset wires
     - Each at most one core period, 7.407 ns. Each synchronizer's first stage has one core period, less
       clock to output and setup, to resolve: 0.926 ns less than at 120 MHz. The kit gives no metastability
       figures, so no mean time between failures is computed for either grade.
   * - Ring ports and scan ports in shift mode
     - As at 120 MHz: 29.75 ns and 23.75 ns.
   * - Hold
     - The same requirement at every corner and mode; the repairs keep 0.1 ns in hand at the SRAM inputs.
       The fast corner takes the cells at 1.32 V -40 C and the SRAM at 1.32 V -55 C, the kit's views.
   * - Setup margin in the flow
     - None beyond the clock uncertainty. The worst slack by the flow's estimate moved from +0.23 ns at
       global routing to +0.17 ns after detailed routing in the first attempt and came to +0.20 ns at
       sign-off; in the second, +0.14, +0.20 and +0.27 ns.

Power at 135 MHz
----------------

Power follows the clock: at the same activity per cycle, release 1.5's estimate of 109.23 mW (run r18, with
the SRAM correction) gives 122.88 mW at 135 MHz; leakage, about 0.015 mW, does not scale, and the register
ring stays at 20 MHz. The grade's goal, in its sign-off configuration, is 126 mW by the project's estimate,
which is the sign-off command's figure on the workload at 135 MHz, at the typical corner, with the SRAM
correction of ``make power`` computed from the grade's own run: its SRAM clock edges per second and the
idle fraction of each port (``make GRADE=135 grade-power``, with a bad case over the limit). The margin of
3.1 mW takes the larger logic of the synthesis for the clock (1.46 % more cell area) and the repairs. The
workload runs with the core clock at 7.407 ns and the register ring at seven core cycles (51.9 ns), since
the ring must not run faster than its 50 ns (vector set ``workload_135``).

The grade's figures against these are in run records r19 and r20 and the README.


1024-pair derivative
====================

A second receiver uses a channel estimator with a longer time interpolation, so that its estimates can
arrive up to 1023 pairs after their cells. Release 1.7 gives it t2_comb_demap_pb1024, a derivative of
release 1.5 whose pair buffer holds 1024 pairs in five two-port 1024x32 SRAMs
(RM_IHPSG13_2P_1024x32_c2_bm_bist). Everything else is release 1.5's: the ports and their names, the
register ring, the modes, the scan ports, the memory test (over 1024 words), the spare cells, the latencies
of 11, 14 and 15 cycles and the throughput. The derivative runs at 120 MHz with release 1.5's limits, on an
outline of its own of at most 4,180,000 um\ :sup:`2`. ``make GRADE=pb1024`` builds it in build/pb1024 with
the stage scripts of release 1.5 and the settings in which it differs (``pb1024/settings.tcl``,
``pb1024/pb1024.mk``). Its sign-off configuration is ``signoff/t2_comb_demap_pb1024.toml``. Releases 1.5
and 1.6 stay as they were signed off.

RTL change
----------

The derivative's change is a patch, ``pb1024/pair_depth_1024.patch``, that make applies to a copy of
``rtl/`` in the build folder (``make GRADE=pb1024 pb1024-rtl``), with the derivative's SRAM
wrapper ``pb1024/rtl/sram_2p_1024x32.sv`` in place of ``sram_2p_512x32``. The patch widens the pair
addresses of ``pb_ingress``, ``pb_store`` and the memory test controller to ten bits, sets the constants of
``pb_match`` for L = 1024 and adds its restart on a beat in region BEYOND (section Pair buffer), runs the
memory test over 1024 words, has ``pb_store``
instantiate the 1024x32 wrapper, and names the top t2_comb_demap_pb1024, so that the derivative's netlist,
GDS, LEF and Liberty cannot be taken for release 1.5's. The wrapper drives A_WEN from the write enable and
B_REN from the read enable directly, as release 1.5's patch makes ``sram_2p_512x32`` do.

The ordering rules do not scale with L alone. The ``seq`` circle stays at 4096, four leads at L = 1024
against eight at 512. With every window at 2 L, the first plan of the derivative let a sub-stream that
overruns (region FAR, then one lead wide) reach the other's DONE window with one range and complete with
another pair's halves, and write and read one SRAM address on one edge (design review, section Ninth
review, cases 9-1 and 9-2). The derivative therefore narrows the window W to 1.5 L (1,536) and restarts
both sub-streams on a beat in region BEYOND, 1,536 to 2,559 numbers past the other's frontier. An
overrunning sub-stream's frontier then stays within 1,536 numbers of the other's, its next beat, at most
1,023 further, lies below 2,560, and DONE begins at 2,560. FAR keeps 512 numbers for an overrun, so a beat
of pair f_Y + 1024 is an overrun, as the interface specification states for both depths. Streams that keep
the contract never reach FAR. The model check runs both models at these proportions (``make model-pb1024``,
section Model check of the ordering rules), and shows that the window leaves no margin: 2 W + L - 1 is
exactly 4,095.

A depth parameter in rtl/ was tried first and left. The SRAM master differs by depth, so a parameter must
choose it with a generate block, and a generate block adds its scope to the name of every instance inside it
(``g.sram_p0.macro`` or ``genblk1.sram_p0.macro`` for ``sram_p0.macro`` in a flat netlist, as the synthesis
front end reads it). The netlists, DEFs, databases and views of releases 1.4, 1.5 and 1.6 would then change,
which they must not. With the patch, the 120 MHz block and the grade are built from ``rtl/`` itself.

Floorplan
---------

The 1024x32 SRAM measures 685.49 um by 385.37 um (264,167 um\ :sup:`2`), with its pins on one long edge,
like the 512x32 one, which is 219.77 um tall. At 53 % utilization with the derivative's cells, a core twice
as wide as tall is about 2,850 um wide, and five SRAMs side by side take 3,427 um, so they cannot stand in
one row. The derivative keeps release 1.5's two tiers: E0, E1 and E2 along the south core edge, 10 um
apart, P0 above E0 and P1 above E2 across a channel of about 70 um, all mirrored (MX) so that their pins
face north, into the logic. The tiers take the lower 843 um of the core's height (385.37 + 72.0 + 385.37,
the channel rounded up to whole rows), leave 387 um on either side of tier 1 for the port registers of the lower half, and the middle above E1
open for ``pb_match`` and the read capture.

The read data cross as in release 1.5. Tier 1's outputs enter the channel, where their capture flops
stand, and reach the combiner above tier 2 through the opening above E1. Tier 2's outputs face the
combiner directly. The 165 um more height of each tier lengthens the crossing from tier 1 by about as much.

The core follows from the formula of section Floorplan with 5 x 264,167 um\ :sup:`2` of SRAMs. The
derivative synthesizes to 833,031 um\ :sup:`2` of cells (run r23), so the core is 2,851.20 um by
1,428.84 um (378 rows) and the die 2,870.40 um by 1,443.96 um (4,144,743 um\ :sup:`2`), 35,257
um\ :sup:`2` inside the outline. The die stays inside the outline up to 854,981 um\ :sup:`2` of synthesized cells (core 2,865.60
um by 1,432.62 um, die 4,176,440 um\ :sup:`2`). Pins keep release 1.5's sides: ``cin_`` and ``ein_`` on the
lower west edge, ``ret_`` on the upper west edge, ``cmb_`` on the lower east edge, ``llr_`` on the upper
east edge, and the clock, reset, ring, scan and memory test pins on the north edge. The pin script of
release 1.5 places them by the die's measures, so their positions are the derivative's own. The tiers end at
850 um, above the die's half height of 722 um, so the pins of the lower half stand beside the tiers, with
their port registers in the 387 um strips at either side. The combiner's outputs run about 330 um further to
the ``cmb_`` pins than in release 1.5, against 4.1 ns of slack on the east outputs at placement; the band
above the tiers holds about 1.64 mm\ :sup:`2` against 1.73 mm\ :sup:`2` in release 1.5.

SRAM clock and read budget
--------------------------

The 1024x32 SRAM's read takes longer. By the kit's Liberty at the slow corner, B_CLK to B_DOUT is 7.41 to
7.71 ns rising and 7.30 to 7.58 ns falling over the table, and 7.52 ns rising at 0.30 ns of clock slew and
10 fF, against 6.56 to 6.86 ns (6.66 ns) for the 512x32. With the 5 % derate the read takes 7.90 ns at that
point and 8.10 ns at the table's slowest. The capture flop (sg13g2_sdfrbpq_1) needs 0.26 to 0.34 ns of
setup at the slow corner, so the budget is 8.333 - 0.25 - 0.34 = 7.74 ns, and the read misses it by
0.16 ns at 0.30 ns of clock slew and by 0.36 ns at the table's slowest, without a lead. The 5 % derate on
the clock paths takes about 0.1 ns a nanosecond of branch that the SRAM and its capture flops do not
share. The SRAM's clock must therefore lead its capture flops by about 0.2 to 0.4 ns at clock slews up to
0.30 ns, which is the 135 MHz grade's case within 0.01 ns. The derivative's clock tree keeps the SRAM clock
pins under that slew (0.217 ns at most at the slow corner, run r23).

The lead comes off the SRAM's inputs: 8.333 - 0.25 - lead - t_setup. The input setup times of the 1024x32
SRAM equal the 512x32's. At 0.30 ns of clock slew, over the data slews of the table, they are 0.05 to
0.70 ns for MEN and WEN, -0.45 to 0.38 ns for REN, and negative for ADDR, DIN and BM. With a lead of 0.4 ns
an enable has 6.98 to 7.63 ns from its launch, 0.93 ns more than the same lead leaves at 135 MHz, where
the grade's enables met with +0.44 ns and more (run r20). At the fast corner the read takes 2.68 to
2.84 ns and needs no lead; a leading SRAM clock only adds to the hold margin of its inputs, and the read
data's hold at the capture flops keeps over 2 ns.

Both budgets close with a lead, so the combiner keeps its eleven cycles. The derivative's sign-off
configuration holds the combiner's latency at exactly 11 cycles, for one frame timing design of both
chips, so the plan has no fallback: the twelfth cycle that the requirements allow would change a target and
the frame timing, and is not taken. The routed read slack at both corners is the sign-off run's (run r22).

The clock tree stage chooses each SRAM's clock as the 135 MHz grade does, among the twenty nearest tree
nets that clock the SRAM at least 0.05 ns before its earliest read capture flop at both corners, the one
whose worse setup slack of the read data and the inputs is the best. The least lead of 0.05 ns only keeps
the clock order; the lead itself follows from the balance of the two timed sides. Run record r20 showed
that a choice made from the placement estimate left the read data of E0 the least slack after repair. The
derivative therefore makes each choice again once after the repair of the clock tree stage, on the
repaired design, and repairs again if any SRAM moved (``sram_clock_recheck`` in ``pb1024/settings.tcl``).

Power grid and clock tree
-------------------------

The power grid is release 1.5's: Metal1 rails, TopMetal1 straps 4 um wide at 75 um, TopMetal2 straps 8 um
wide at 100 um carrying the supply pins, and Metal5 straps 2 um wide at 20 um over each SRAM, which cross
its Metal4 supply pins. The grid script finds the SRAMs by their master, so the straps cover the taller
macros over their whole height. The drop must stay within 3 % and the TopMetal2 lines 5 um apart, as in
release 1.5. The clock tree is built for the derivative's placement with release 1.5's settings.

Derived margins
---------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - Figure and derivation at 8.333 ns
   * - SRAM read
     - 7.90 to 8.10 ns with the derate against a budget of 7.74 to 7.82 ns; a lead of 0.2 to 0.4 ns.
   * - SRAM inputs
     - 8.333 - 0.25 - lead - t_setup; 6.98 to 7.63 ns for the enables at a lead of 0.4 ns.
   * - SRAM cycle
     - 8.333 ns against a slow-corner access of 7.41 to 7.71 ns; the Liberty gives no minimum cycle, and a
       minimum pulse width alone.
   * - Ports, crossings, ring and scan
     - Release 1.5's.
   * - Hold
     - Release 1.5's flow margins: 0.1 ns in hand at the SRAM inputs after the clock tree.

Power
-----

No power limit is set for the derivative. The 1024x32 SRAM takes more energy a clock edge than the 512x32,
so the SRAMs' share rises, while the logic is release 1.5's. By the project's estimate with the SRAM
correction of ``make eco-power`` (``make GRADE=pb1024 pb1024-power``) the derivative draws 119.45 mW on the
workload (clock 11.42, registers 41.42, other logic 31.89, SRAMs 34.72 mW) against release 1.5's 109.23 mW
(10.84, 41.43, 31.23, 25.73 mW): 9.0 mW more in the SRAMs, 0.6 mW more in the clock network of the larger
die and 0.7 mW more in the other logic. The sign-off command gives 104.85 mW (run r23).


Release 1.8: symmetric LLR clamp by spare cells
===============================================

The chip's LDPC decoder takes each LLR as a sign and a 5-bit magnitude, so it needs every LLR within
[-31, 31]. Release 1.5 clamps to [-32, 31] (interface specification, section Return stream), and -32 has no
5-bit magnitude. Release 1.8 gives an LLR that release 1.5 gives as -32 (6'b100000) as -31 (6'b100001), and
changes nothing else: every other LLR value and bit, the bits at and above 2M (still 0), the ``cmb_``
outputs, the flags, the register ring, the memory test, scan, the resets, the latencies of 11, 14 and 15
cycles and the throughput stay as in release 1.5. The fix is made in the metal layers alone, on release
1.5's routed layout, with the spare cells of release 1.3 (section Spare cells). Its sign-off configuration
is ``eco/t2_comb_demap_eco_llr.toml`` (t2_comb_demap-eco-llr). This section is release 1.8's plan. Release
1.9's RTL holds the same function ``symmetric`` in ``dm_llr``, and the layouts of the 120 MHz block, the
135 MHz grade and the 1024-pair derivative are built with it, so all three give every LLR within [-31, 31].

RTL change
----------

The frozen RTL is not edited. ``eco/dm_llr_symmetric.patch``, which make applies to a copy beside release
1.5's wrapper patch (``make eco-llr-rtl``), passes both LLR assignments of ``dm_llr``'s output stage
through a function ``symmetric`` that gives -32 as -31. The change sits at the inputs of the ``llr_data``
output registers, where the ECO's gates sit, so that the patched RTL and the layout have the same registers
and the same function at every register input: the sign-off command's two equivalence checks and the
project's own proof compare them register by register. A clamp at the saturation inside ``dm_scale`` or
``dm_magnitude`` would change the registers between. The bits above the constellation's are 0, which the
function keeps.

Netlist change of one field
---------------------------

Field b of ``llr_data`` is bits 6b + 5 to 6b, held by six output registers whose D pins release 1.5 drives
with nets b0 to b5 (b0 the least significant bit). The value is -32 when b5 is 1 and b4 to b0 are 0, and
the fix sets b0 then. The field's bit-0 register takes

    b0' = b0 | (b5 & ~(b4 | b3 | b2 | b1))

and bits 1 to 5 keep their nets. One spare cluster holds the six gates of one field:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Cell
     - Inputs
     - Output
   * - NOR2
     - A = b4, B = b3
     - n43 = ~(b4 | b3)
   * - AOI21
     - A1 = b2, B1 = b1; A2 stays on the cluster's tie-high net
     - n21 = ~(b2 | b1)
   * - NAND2
     - A = n43, B = n21
     - any = b4 | b3 | b2 | b1
   * - Inverter
     - A = b5
     - nb5 = ~b5
   * - Inverter
     - A = b0
     - nb0 = ~b0
   * - OAI21
     - A1 = any, A2 = nb5, B1 = nb0
     - b0' = ~((any | nb5) & nb0), to the bit-0 register's D pin

With the one NOR2 of a cluster taken, the AOI21 with A2 held at 1 is the second two-input NOR: the tie-high
cell gives the fix its constant, as section Spare cells provides, and this is the one used input that stays
on a tie net. Every other input is taken off its tie net. A field of 0 gives any = 0 and b5 = 0, so b0'
= b0 = 0. The path from b4 or b3 to the D pin passes three gates; b0 reaches it through two.

Clusters
--------

The output registers of ``llr_data`` stand in one column at the core's east edge, x = 2,436 um, from
y = 684 um to 1,160 um, beside their ports. Four clusters lie within 135 um of some field there (column 12
of the grid, rows 3 to 6), so four of the eight fields must take clusters of column 11 or row 2, 230 to
285 um away. The ECO stage finds the clusters by query and chooses the assignment whose longest distance is
shortest, nearest pairs first within it; the distance is from the mean of the field's six register centres
to the cluster's centre. Choosing nearest pairs first alone would give one field a cluster 392 um away.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 20 20 20

   * - Field
     - Cluster
     - Distance
     - Wire of b0 to b5
     - Wire of b0'
     - Wire of the six nets inside the cluster
   * - 0
     - 2_12
     - 277.7 um
     - 2,296 um (longest 429 um)
     - 331 um
     - 40 um
   * - 1
     - 4_11
     - 280.9 um
     - 1,800 um (312 um)
     - 316 um
     - 52 um
   * - 2
     - 3_12
     - 233.2 um
     - 1,940 um (342 um)
     - 285 um
     - 53 um
   * - 3
     - 4_12
     - 133.3 um
     - 1,069 um (202 um)
     - 164 um
     - 50 um
   * - 4
     - 5_12
     - 85.3 um
     - 665 um (145 um)
     - 134 um
     - 50 um
   * - 5
     - 5_11
     - 276.8 um
     - 1,879 um (334 um)
     - 297 um
     - 55 um
   * - 6
     - 6_12
     - 112.4 um
     - 865 um (171 um)
     - 170 um
     - 73 um
   * - 7
     - 6_11
     - 278.2 um
     - 1,835 um (329 um)
     - 317 um
     - 46 um

The wire lengths are the routed lengths of the changed nets in the ECO stage of run r24, 15,114 um on 120
nets in all; a net b0 to b5 is routed again whole, from its driver to its register and on to the cluster.
The three tie nets of each used cluster, which lose loads, are routed again too (334 um).

Timing budget
-------------

Release 1.5's sign-off timing (run r18) gives the least slack over the six D pins of each field, with the
on-chip variation of the functional constraints (5 % on cell and net delays):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Corner, functional mode
     - Setup slack, least over the 48 pins
     - Hold slack, least over the 48 pins
   * - Slow, 1.08 V, 125 C
     - +6.056 ns (field 7)
     - +0.620 ns (field 6)
   * - Fast, 1.32 V, -40 C
     - +7.290 ns (field 7)
     - +0.220 ns (field 1)

In the shift mode the same pins keep about 37 ns of setup slack. The fix adds delay to the data paths
alone: at most three gates, about 330 um of wire on b0' and the extra load of one gate and up to 430 um of
wire on each net b1 to b5. The budget allows 6.0 ns of added delay at the slow corner before the setup slack
of the worst field reaches 0; the plan sets 2.0 ns as the most that any D pin may lose, and 4.0 ns as the
least that it may keep, at every mode and corner. ``eco/llr_pin_slack.py`` (``make eco-llr-pin-slack``)
judges this on the sign-off runs' timing of releases 1.5 and 1.8 and fails outside it; its bad case allows
0.1 ns and must fail. Every path that ended at a D pin gains delay or keeps it, but the bit-0 register also
gains new paths, from the registers behind b1 to b5, whose launch clocks differ; the same script therefore
judges hold slack at every D pin as measured, and does not rest on the argument. The clocks, the registers
and the clock tree do not change. The ``llr_data`` output budgets are measured from the registers' clock
pins, which the fix does not touch. Coupling between the new wires is not analysed: the extraction of the
sign-off command and of the flow gives no coupling capacitance, and the new nets run in bundles of six, 280
to 430 um long, beside each other. The results are in run record r24.

Spare cells afterwards
----------------------

The fix uses 48 of the 666 spare gates: six in each of the clusters 2_12, 3_12, 4_12, 5_12, 6_12 (column
12) and 4_11, 5_11, 6_11 (column 11). Those eight clusters keep their XOR2, 2:1 mux, buffer, flop and tie
cells. The other 66 clusters stay whole: 618 gates and all 74 flops are free. Every logic cell still has a
cluster within 150 um, the rule of section Spare cells, counting the used clusters. Counting only the
clusters whose gates are all free, the farthest logic cell, near the east edge, is 471 um from one: the rule
no longer holds for a fix that needs a NAND2, NOR2, AOI21, OAI21 or inverter there. ``make
eco-llr-check-spares`` reports this figure and does not judge it; it is an open item. A later fix near the
``llr_data`` registers would take those gates from column 10, from rows 0 to 3 of column 11, or from the
XOR2, mux and buffer that the used clusters keep.

Procedure
---------

``eco/llr_clamp.tcl`` is the stage (``make eco-llr-layout``). It reads release 1.5's routed database,
finds the 48 registers by tracing each ``llr_data`` port back through its output buffer to a register,
takes their D nets, and finds the free spare cells as the cells whose every input is on a net that a tie
cell drives and whose output drives nothing; every such gate must be held against changes, as a spare gate
is. Cells that share a tie cell form a group, and groups whose centres lie within 40 um of each other form
one cluster (a cluster's tie-low cell of the inverters, buffer and flop serves no other gate). No instance
or net name is typed in. The stage fails on a port driven through anything but buffers, on a D net that a
spare cell drives already, and on a net of its own names in the layout, so that it cannot be applied twice. Between ``global_route -start_incremental`` and
``-end_incremental`` it connects each field's gates, moves the bit-0 register's D pin to b0', removes the
wires of every changed net with ``odb::dbWire_destroy``, and routes them again with ``detailed_route``,
as release 1.5's stage does. It reports each spare cell used, its cluster, the distance and every changed
net's routed length, and fails if a cell is added, removed, moved or resized, or if an antenna or routing
rule violation remains: a metal-only change can add no diode, so the router's choice of layers is the only
repair, and the sign-off command's antenna, routing and DRC checks judge the result. Paths come from
``ECO_LLR_START`` and ``ECO_LLR_OUT``, so that the same stage can be applied to the 135 MHz grade's or the
derivative's layout.

Test plan
=========

The testbench plays vectors that the reference model generates. Each vector file tests/cases/NAME.vec holds
one line per cycle with three hex words (inputs, expected outputs, compare mask), and NAME.len holds the
number of cycles. A line ``repeat N P`` stands for the P cycles before it, played N more times. The
generator writes it for runs of at least two equal ring_clk periods (P = 6) with no marked line, which keeps
a memory test of 22,532 cycles to a few lines. The inputs are applied at the falling edge of cycle t, and
the outputs of cycle t are compared at that falling edge before line t is applied. ring_clk is 3 cycles high
and 3 low, and ring inputs change only on lines where ring_clk falls or stays low. ``scan_en`` and
``test_mode`` are 0.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Word
     - Fields, LSB first
   * - IN, 168 bits
     - ``rst_n``, ``ring_rst_n``, ``ring_clk``, ``ring_si``, ``ring_upd``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, the ``cin_`` fields, the ``ein_`` fields, the ``ret_`` fields (each interface in
       port order), the mark of an SRAM event (bit 166), ``mbist_start`` (bit 167).
   * - EXP, CARE, 122 bits
     - ``cmb_valid``, ``cmb_idx``, ``cmb_seq``, ``cmb_chan``, ``cmb_i``, ``cmb_q``, ``cmb_gain``,
       ``llr_valid``, ``llr_chan``, ``llr_first``, ``llr_last``, ``llr_mod``, ``llr_data``, ``ring_so``,
       ``mbist_done``, ``mbist_fail[4:0]``. A CARE bit of 1 compares that bit.

No stream at the ports can make a stored ``seq`` differ from its pair's, so the SEQ check is tested
through the SRAM model. In simulation the macro is the kit's memory core behind a model of the
testbench's own, which flips bits of a stored word when the testbench asks. A line with the event mark
asks for one event, and the file NAME.evt beside the vectors gives it, one a line: the line number and the
SRAM instance, then either the address and the bits of a flip, or an array fault (below) as its kind
(``stuck``, ``couple_address``, ``couple_bit``, ``couple_fall``, ``mask`` or ``alias``), word address, bit and value, or
``off``, which removes the SRAM's array fault. An ``alias`` takes an address bit as its bit: every write of
the word also writes, with the same data and mask, the word whose address differs in that bit, which is the
fault that only address bit 9 of the 1024x32 SRAM tells apart from the 512x32's. The event is taken at the line's falling clock edge, and the reference
model takes the same event between the same two edges.

Every run fails on any beat off its fixed latency and reports the latency figures, and in every run the
SRAM wrapper asserts that no address is written and read on one edge. The workload run also reports the
throughput. The testbench built with ``PAIR_DEPTH_1024`` runs the 1024-pair derivative with the vector sets
that the model writes at that depth (named ``pb1024_``, listed in tests/cases) and the sets whose outputs
do not depend on the depth, in twelve runs (``make bench-pb1024``).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bench run
     - What it covers
   * - workload
     - Sustained full load on all twelve channels, every constellation, MISO on and off, FEC blocks of at
       least 1,000 cells. Measures both throughputs and both latencies, and gives the activity for power.
   * - pair_order
     - Cells first, estimates first and ties. Leads of 511, 512 and 513 pairs, including a beat in the cycle
       in which the oldest pair completes. Every order step of the pair stream.
   * - pair_errors
     - Channel tags 12 to 15, order errors on each sub-stream, dropped index-1 beats, completions inside a
       skipped range, two gaps live at once, a fifth live range, a range wider than 511 and a long stall.
       No stale pair reaches ``cmb_``.
   * - ret_protocol
     - Every return-stream rule, one-cell blocks, consecutive cells of one channel, interleaved channels,
       and a late end-of-block beat. Measures a block's last symbol's latency.
   * - reset_core
     - ``rst_n`` alone at its minimum length in mid-traffic, at a lead of 300, a beat in the first accepted
       cycle, and ``rst_n`` in each cycle of an update transfer. A core reset after the status capture is
       found by the next update's status.
   * - reset_ring
     - ``ring_rst_n`` alone at its minimum length in mid-traffic, in each cycle of an update transfer and with
       ``ring_upd`` held high. The core's configuration is unchanged unless the request was sampled.
   * - reset_both
     - Both resets together at their minimum lengths, from a random start state, and with their release
       order varied.
   * - update_traffic
     - Updates with pairs and symbols in flight (the binding cycles), flag clearing, a flag raised during an
       update surviving to the next read, and the confirming update.
   * - deep_fade
     - Unequal gains on all four constellations, about a third of the cells faded to a gain of 0, 1 or 2, so
       that one component of their symbols is erased while the other stays strong. In every constellation
       and with either axis faded, each point of the other value (the center column moved, an edge column
       and the far point) alone decides at least three bits of the strong axis. In QPSK the far column is
       the one column besides the center's, an edge, so there the far point always ties with that edge's
       option. Six 16-QAM symbols are added for the far point, which the random cells reach too rarely.
   * - stored_faults
     - Stored ``seq`` bits flipped in P1 between the write and the read of a pair, which drops the pair and
       sets SEQ, with the flag read on the ring. Flips just outside that window, and flipped data bits in
       every SRAM, which the check does not see.
   * - mutant_cases
     - A fifth live range and a range wider than 511 on the estimate sub-stream, each of which restarts both
       sub-streams. Symbols with small unequal gains whose LLRs change when the center search's kappa or eta
       product is off by one low-order step, found with the model. 256-QAM and 64-QAM symbols on near ties
       of the column costs and of the rounded row, where one lane's place in a minimum or one low cost bit
       decides an LLR. ``rst_n`` with the estimates 200 pairs ahead at pair 4000, so that the cells'
       frontier after the reset, 0, lies within 1,024 past the end of the estimates' start range, and the
       cells' pairs 3800 to 3999 are dropped with SKIPPED. 16-QAM symbols received beyond the edge along the
       enumerated axis, at three noise scales, whose LLRs change when any one column from \|p| = 5 to 11
       counts as inside the constellation.

The memory test has bench runs of its own. The reference model runs the controller's algorithm on its own
image of the five arrays, with the same injected faults, and writes the vectors, in which ``mbist_done`` and
``mbist_fail`` are compared in every cycle, so the edge of each flag's rise and of the end of the test is
checked. The model's arrays start from a fixed pseudo-random content, and its tests show that the result
does not depend on it. From the edge that starts a test until the ``rst_n`` that follows it, the
``cmb_`` and ``llr_`` outputs are not compared, and the testbench does not follow their beats. A flag that
the pair buffer may set from a test word is unknown in the model, and ``ring_so`` is not compared while it
shifts such a flag out. The testbench also measures each test itself, from the line that raises
``mbist_start`` while no test runs to the rise of ``mbist_done``, and fails on a length other than
22,532 (``FIGURE mbist_cycles_min`` and ``_max``).

The SRAM model injects four kinds of array fault on request, each in one bit of one word, in the kit's
memory core. A fault acts on every write of its word through port A, taken after the macro's BIST
multiplexer. The SRAM model takes the old word before the write edge and replaces the core's result 1 ps
after it:

* stuck-at: the bit holds the value 0 or 1, whatever is written;
* coupling: a write that takes the bit (the aggressor) from 0 to 1 sets another bit (the victim) to the
  given value, the victim being the same bit of the next address or the next bit of the same word;
* falling coupling: a write that takes the bit from 1 to 0 sets the same bit of the next address to the
  given value (drawn as 1, a fault that only the final read of element 5 finds in the solid background);
* masked write: the bit is written from the data whatever its mask bit, so a masked write changes it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bench run
     - What it covers
   * - mbist_clean
     - A test of all five fault-free macros, whose ``mbist_done`` rises after the stated 22,532 cycles with
       every fail flag 0, then ``rst_n`` and functional traffic compared bit for bit, with both latencies
       fixed.
   * - mbist_faults
     - For each macro, a stuck-at bit, a coupling between adjacent addresses, a coupling between adjacent
       bits, a falling coupling and a masked-write fault, each alone in a test of its own: the macro's flag rises at the
       predicted edge and no other flag rises.
   * - mbist_reset
     - ``rst_n`` in the middle of a test, a new test after the release, a start while a test runs and a start
       held high, then functional traffic.
   * - mbist_traffic
     - Pair and return stream traffic during a test: the result is that of a clean test; after ``rst_n`` the
       traffic is compared bit for bit.

The sign-off command takes at most twelve bench runs, so it plays the four memory-test runs as one
(``+test=mbist_clean,mbist_faults,mbist_reset,mbist_traffic``). The testbench plays the named vector files
in turn, each beginning with both resets. ``make bench`` runs each file alone.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Bench run
     - Cycles
     - Steps
   * - mbist_clean
     - 26,999
     - Traffic of 300 pairs, a test (done 22,532 cycles after the start's edge, every flag 0), ``rst_n`` at
       its minimum length, a configuration load and 400 pairs with twelve return blocks.
   * - mbist_faults
     - 566,897
     - 25 tests, each with one fault put on before the start and taken off after ``mbist_done``: for P0,
       P1, E0, E1 and E2 in turn a stuck-at bit, a coupling to the next address, a coupling to the next
       bit, a falling coupling to the next address and a masked-write bit, at drawn words, bits and values. Then ``rst_n`` and traffic.
   * - mbist_reset
     - 170,867
     - With the start on line k, ``rst_n`` falling on line k + 9,006 of a test with a stuck-at bit in
       E1, after its flag rose; on line k + 2, between the edge that starts the test and the rise of
       the BIST enables; and on line k + 22,532, before the edge that would raise ``mbist_done``. Then a
       whole test with a second start pulse 5,000 cycles into it, ``mbist_start`` held high from before a
       whole test to 300 cycles after it, a start captured at the test's edge 22,531 (ignored) and one at
       edge 22,532, where ``mbist_done`` rises (a new test starts at once), ``mbist_start`` held high
       across ``rst_n`` (no test), the first start after a release (low on line r+1, high on r+2, where
       ``rst_n`` rises on line r), ``rst_n`` and traffic.
   * - mbist_traffic
     - 26,423
     - Both pair sub-streams and the return stream at full load from 600 cycles before a test, ring updates
       from then until 6,000 cycles into the test, the streams until their end in the test; ``rst_n`` in mid-traffic, a load, and 1,500 cycles of the continuing traffic.

The testbench also fails on any LLR of -32 in any of the eight fields on any cycle with ``llr_valid`` high,
whatever the vectors expect, since every LLR lies within [-31, 31]. Release 1.9 adds these runs:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run or check
     - What it covers
   * - rounding_cases (1,849 cycles)
     - One two-cell block per symbol in which one narrowing's rounding alone decides an LLR: the four
       symbols against which the narrowings were checked, then groups for the residual r, the mantissa f,
       its carry to 256 (e = 16, 17, 18), t, u (positive exact halves and negative differences), and
       negative exact halves of u and of w, which a bit on q rounds toward zero. It fails on release 1.8's
       RTL (first at cycle 903, bit 0 of the first symbol: -4 for -5).
   * - flag_after_sample (43,405 cycles)
     - Flag events swept one cycle at a time across an update's status sample and its load (23 offsets,
       TAG, RET and CELL_ORDER), each followed by the updates that show them; then an event taken by a load
       and a ring reset at its minimum with an update at the first edge allowed after it, which must show
       that event. It fails on release 1.8's RTL (first at cycle 2164, ``ring_so``) and on a copy whose
       status synchronizers reset (first at cycle 42478).
   * - llr_saturation (2,107 cycles)
     - 238 symbols that give -32 at the full clamp in all 20 pairs of field and constellation, each given as
       -31; -31 and 31 in every pair from both LLR units.
   * - ``make bench-bad``, llr_saturation_full
     - The same stimulus with the expected LLRs of the full clamp, on a copy of the RTL with the clamp undone
       (tests/cases/llr_clamp_undone.patch): the bench fails by its range check alone.
   * - mbist_late_alias (25,523 cycles)
     - A memory test with an alias on address bit 0 put on P0 word 256 and E2 word 98 at the start of element
       5 of the checkerboard background; no flag rises, while a write in element 5 would raise the flag of P0
       or E2.

Three mutants of RTL that release 1.9 does not change were argued to change no output in functional
operation (``pb_match`` line 215, a ``dm_magnitude`` bound and ``cmb_datapath``'s ``partial_valid``
without reset); their arguments are in tests/cases/README.rst, section Mutants that no vector set can catch.
The exhaustive checks and the cycle-level proof behind those arguments were run outside the repository and
are not committed.


The model's own tests, under model/tests, check the arithmetic against these formulas and against exact
search.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Model tests
     - What they cover
   * - test_numerics
     - Half-up rounding and saturation at every narrowing, the rotation and metric constants against their
       formulas, the reciprocal table's range, divisor normalization for every width, the gain matrix, the
       widths of every intermediate over the ends of the input ranges, the column sets' folds against plain
       minima by label bit, the level move against the cost formed from scratch, the LLR scale, the
       difference's rounding and saturation, the LLR's rounding and saturation, and the LLR word layout.
   * - test_combiner
     - MISO and single-site pairs recover their symbols, the site averages, and a large channel gives the
       scaled point.
   * - test_demapper
     - Noiseless points decode to their labels, each bit's minima from the column costs (the column sets on
       p, the center and points of the other value on q), the opposite levels, the metric against the
       weighted squared error, LLR signs under unequal gains, LLR growth with gain, and agreement with an
       exhaustive search over the whole constellation.
   * - test_unequal_gain_centre
     - The second review's deep-fade case: the center is the nearest point and no strong bit changes sign.
   * - test_mbist
     - The memory test (model/t2model/mbist.py): the element table, data and expected words and the step
       numbering; a clean test ends 22,532 edges after the start with no flag; a stuck bit's flag rises 5
       edges after the first read that fails; each fault kind, at several words, bits and values, in each
       macro raises that macro's flag alone; the result does not depend on the arrays' content; the
       port timing of ``mbist_done`` and ``mbist_fail``, a start during a test and a held start ignored,
       ``rst_n`` abandoning a test, and the streams unknown until ``rst_n``. Seen to fail: a masked-write
       fault on an even bit that the test misses without elements 7 and 10, and a bit coupling to 1 that
       only the checkerboard finds.
   * - test_vectors, test_command
     - The vector and event formats, ``repeat`` lines, the committed files against the generator, and
       that mbist_faults gives every fault kind in every macro and ends each test with only its macro's
       flag.
   * - Exhaustive comparison (test_strong_bits_keep_their_sign, test_few_bits_overstated,
       test_few_bits_understated, test_centre_is_nearest_point)
     - Against a floating-point max-log search over all L x L points with the same metric scaling, noise
       scale and 6-bit saturation. The strong gain g is 4,095 or 700, and the weak gain g // d for d = 1, 4,
       16, 64, 256 and 1,024, and 2, 1 and 0, on either axis (30 gain pairs). The SNR of the strong
       component, g^2 / 2 over the noise variance g v on y, is 30, 24, 18, 12 or 6 dB; y is the rounded sum
       of g x and noise of variance g v (of v for a gain of 0), and ns = round(2^16 / (E v)) limited to 1 to
       255. 1,000 symbols per grid point from fixed seeds (2,000 in the report of run r25). No bit whose exhaustive LLR has
       magnitude 4 or more may come out with the other sign or 0; at most 1 % of the used bits may have a
       magnitude more than 2 steps above the exhaustive one, over the grid and at the faded gains 0 to 2,
       and at most 1 % more than 2 steps below it; the center must be the nearest point in at least 99.9 %
       of the symbols, which 16-QAM, 64-QAM and 256-QAM miss (expected failures, section Center search
       accuracy).

The model check of the pair buffer's ordering rules, section Model check of the ordering rules, runs
outside the bench and outside ``make ci``, with ``make model``.

Beyond these runs, the sign-off command checks the testbench on the RTL and the netlists, coverage and
mutants, equivalence, timing, the layout and the power grid. The project's own scripts cover a scan shift
simulation through every chain, a four-state simulation in which no control output is unknown after reset,
the register fanout, the floorplan and scan targets, and the latency and throughput figures above.

Surviving mutants
-----------------

The configured mutant draw, the one that the sign-off runs judge, catches 30 of 30 mutants in all modules
and 20 of 20 in control logic on the RTL of releases 1.3 and 1.4 (runs r16 and r17), with one of each proved equivalent and
one of each set aside by the command's rule. Its first run on the RTL with the memory test left one
survivor, control mutant 95: element 5's read never taken in ``mbist_ctrl``. No fault of the bench was
found by that read alone, so the SRAM model and the reference model gained the falling coupling fault,
which only element 5 finds in the solid background, and mbist_faults now fails on that mutant at cycle
74,186. On the RTL of release 1.2 the same draw caught 30 of 30 and 20 of 20, with one of each set aside.
Extra draws, the configured draw on the frozen RTL before the last ``mutant_cases`` symbols were added, and
the configured draw on the RTL of release 1.2 before the last ``mutant_cases`` pair case was added, left the
survivors in the tables below, together with the draw with ``--seed 3`` on the RTL of release 1.2 at commit
3a98142. Every one of them is now caught by a bench run, or has a written argument
that no input that this specification allows tells it from the design.

The ``dm_min`` and ``dm_llr`` survivors of the frozen RTL concern release 1.1's nine lanes, which release
1.2 replaced; their entries stay as the record of that release. Lane and set numbers in them are those of
release 1.1's ``dm_llr``: lane 1 + p moved the I level to the nearest level whose Gray bit p differs, and
lane 5 + p did the same on Q, where Gray bit p counts from the LSB of the axis label. LLR set 2p held Gray
bit p of I, and set 2p + 1 Gray bit p of Q.

.. list-table::
   :header-rows: 1
   :widths: 30 16 12 42

   * - Draw
     - RTL
     - Survivors
     - Outcome
   * - ``--seed 2``
     - run r05
     - 4
     - One caught by ``stored_faults``, two in logic that the present demapper replaced, one argued
   * - ``--seed 2`` and ``--seed 3``
     - frozen
     - 8
     - Four caught by ``mutant_cases``, four argued
   * - Configured, without ``--seed``
     - frozen
     - 2 (28 of 30 caught)
     - Both caught by ``mutant_cases``
   * - Configured, without ``--seed``
     - release 1.2, commit 8ca8e41
     - 1, in control logic
     - Caught by ``mutant_cases``
   * - ``--seed 3``
     - release 1.2, commit 3a98142
     - 2 (29 of 30 and 19 of 20 caught)
     - One argued, one the partial_valid case argued before
   * - ``--seed 2``
     - release 1.2, commit 266a593
     - 1 (29 of 30 caught)
     - The passed_slide case argued before

.. list-table::
   :header-rows: 1
   :widths: 14 48 14 24

   * - Where
     - Survivor
     - Draw
     - Outcome
   * - SEQ flag
     - The synchronizer mutant of the flag
     - seed 2, r05
     - Caught by ``stored_faults``
   * - ``dm_min``
     - The comparison
     - seed 2, r05
     - Logic replaced
   * - ``dm_center``
     - product_valid
     - seed 2, r05
     - Logic replaced
   * - ``pb_match``
     - The expiry bit
     - seed 2, r05
     - Argued, with the ``pb_match`` mutant below
   * - ``dm_center``
     - kappa_low[11] stuck at 0
     - seed 2 or 3
     - Caught by ``mutant_cases``
   * - ``dm_center``
     - A constant bit of the eta product's adder inverted
     - seed 2 or 3
     - Caught by ``mutant_cases``
   * - ``pb_match``
     - The range restart stuck at 0 on the estimate sub-stream
     - seed 2 or 3
     - Caught by ``mutant_cases``
   * - ``dm_llr``
     - Membership of lane 5 in the 0-set of LLR set 1 inverted, where lane 5 may beat lane 2
     - seed 2
     - Caught by ``mutant_cases``
   * - ``cmb_datapath``
     - partial_valid without its reset
     - seed 2 or 3
     - Argued
   * - ``dm_center``
     - rounded_eta[7] inverted in the test ``rounded_eta > 21'sd131071``
     - seed 2 or 3
     - Argued
   * - ``pb_match``
     - Bit 5 of ``frontier_after[Y] - slide_high[x] - 12'd1`` stuck at 1 (passed_slide)
     - seed 2 or 3
     - Argued
   * - ``dm_llr``
     - The beat of lane 1 on lane 4 in the 0-set of LLR set 7 stuck at 0
     - seed 3
     - Argued
   * - ``dm_llr``
     - first_zero of lane 2 in LLR set 6 stuck at 0
     - configured
     - Caught by ``mutant_cases``
   * - ``dm_search``
     - Bit 0 of the left cost inverted in the comparison of group 2
     - configured
     - Caught by ``mutant_cases``
   * - ``pb_match``
     - started[0] stuck at 1 in ``started[x] | beat_valid[x]`` (started_next)
     - configured, release 1.2
     - Caught by ``mutant_cases``
   * - ``dm_sets``
     - Bit 2 of ``1 << cost_constellation`` stuck at 1 in the test of column p = -13
     - seed 3, release 1.2
     - Argued

Survivors that a bench run now catches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``dm_llr`` mutant that inverts the membership of lane 5 in the 0-set of LLR set 1 shows only when lane
5 (Q, Gray bit 0) comes before lane 2 (I, Gray bit 1) and both have T below 0, so it needs values below 0
on both axes at once. Three 256-QAM symbols at the noise scale 255, found by a search built around two
near ties, have the center (13, 15), lane 5 at -5 and lane 2 at -1. Lane 5 reads -5 because the 7-bit
reciprocal reads A_qq a little low, so the row search rounds a q* just below 14 up to 15. Lane 2 reads -1
because the columns 11 and 13 lie within the rounding of the column costs and of the scaled terms. The
set's LLR is then 0, and -1 with the change. The same search at 256-QAM's noise scale in the base
configuration, 129, found none: the lowest row lane it reached was -3, and the LLR needs -5. A copy of
``dm_llr.sv`` with the change made by hand fails the ``mutant_cases`` run on exactly these three symbols,
and the draw with ``--seed 2`` now catches it (28 of 30 caught, 20 of 20 in control logic).

The ``dm_llr`` mutant that holds first_zero of lane 2 in LLR set 6 (Gray bit 3 of I, used only in 256-QAM)
at 0 shows only when lane 2 (I, Gray bit 1) is alone least in the set's 0-set and below 0. The 0-set then
has no first lane, and its minimum reads 0 instead. Lane 2 takes the center's Gray bit 3, so the center
lies on a positive I level, and lane 2 falls below 0 where that level is not the nearest on its row. Three
symbols at 256-QAM's base noise scale 129 have the columns on Q, so the center's I level is the row
search's rounding of q*, and the 7-bit reciprocal puts q* on the other side of 4 from the exact row
minimum (4.0007 against 3.9876, 3.9990 against 4.0122, 3.9973 against 4.0121). Lane 2 is then -1, and lane
4 (level -1), the 1-set's minimum, is 211, 219 or 195, each 3 modulo 8. The set's LLR reads 27, 28 and 25,
and one less with the change. A search with a changed copy of the model over 200,000 symbols around the I
levels 4 and 12 with any gains found 3,208 with lane 2 alone least and below 0, 2,745 of them with the
center at 11 or 13, and none whose LLR changed. In all of them the LLR read 31, saturated by lane 4's
large T. With the gain on I held low enough that lane 4 stays below that, 6 million symbols around level 4
at the noise scales 129 and 255 gave 565 such symbols, 71 of them with the LLR changed, all with lane 2 at
-1.

The ``dm_search`` mutant that inverts bit 0 of the left cost in the comparison of group 2 (the columns
p = 1 and 3 against p = 5 and 7, used in 64-QAM and 256-QAM) turns the comparison only where the two costs
are equal and the left one even, when the group takes p = 5, or where the right one is one below an odd
left one, when it takes p = 3. Four symbols at the base noise scales have such a tie of the columns 3 and
5, with every other column above both, so the center moves to the other column.

.. list-table::
   :header-rows: 1

   * - Constellation
     - Center
     - Center with the change
     - Costs of the two columns
   * - 64-QAM
     - (3, 3)
     - (5, 1)
     - -3,736 and -3,736
   * - 64-QAM
     - (-3, 5)
     - (-5, 3)
     - -11,263 and -11,264
   * - 256-QAM
     - (1, 3)
     - (3, 5)
     - -2,210 and -2,210
   * - 256-QAM
     - (5, -15)
     - (3, -13)
     - -98,413 and -98,414

Every one of their LLR words changes. A scan with a changed copy of the model over 550,044 symbols near
the boundary of the columns 3 and 5 found 565 in which the change moves the center, 461 of them with a
changed LLR.

Copies of ``dm_llr.sv`` and ``dm_search.sv`` with each of these two changes made by hand pass the previous
``mutant_cases`` vectors and fail the new ones on exactly these symbols (3 and 4 ``llr_data`` errors), and
the RTL passes them. The model tests test_first_zero_symbols_leave_lane_2_alone_least_in_the_0_set and
test_column_tie_symbols_move_the_centre_with_bit_0_of_the_left_cost_inverted hold the symbols to these
descriptions, and fail when any one symbol's y_I moves by one. The sign-off command's bench, coverage and
mutant checks, run on commit bf88e01 with the same draw, catch 30 of 30 (2 set aside) and 20 of 20 in
control logic.

The ``pb_match`` mutant that holds started[0] at 1 in ``started[x] | beat_valid[x]`` makes started_next of
the cell sub-stream always 1, so the estimates' ranges expire against the cells' frontier before the cells
have started. A core reset sets that frontier to 0, so a range of the estimates then expires at once when
its hi is 3,072 or more, and every other run passes with the change. The ``mutant_cases`` run now sends the
estimates up to pair 3999 and the cells up to pair 3799, asserts ``rst_n``, and resumes both from there. The
estimates' start range [2976, 3999] must stay live until the cells start, so that the cells' pairs 3800 to
3999, whose estimates were stored before the reset, are dropped with SKIPPED (interface specification,
section Pair stream, Contract). With the change the range expires with the estimates' first beat, and those
pairs complete from the estimate words left from before the reset, which section Resets rules out. A copy of
``pb_match.sv`` with the change passes the previous ``mutant_cases`` vectors and fails the new ones
(``cmb_valid`` expected 0, actual 1, on the first of those pairs), and the RTL passes them. The sign-off
command's bench, coverage and mutant checks, run with the configured draw on commit dd05f92 and again with
the deep_fade symbols of commit 53bc835, catch 30 of 30 and 20 of 20 in control logic, with one of each set
aside.

Survivors that no allowed input shows
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``cmb_datapath``'s partial_valid without its reset. The register loads product_valid at every clk edge,
and product_valid is cleared at once by the core reset. The reset synchronizer holds the core in reset
until the second rising edge after ``rst_n`` rises (section Resets), so the edge before the release loads
0 into partial_valid while sum_valid, which it feeds, is still held at 0. Until then a stale 1 only opens
the clock gates of the sum and gain registers, whose values no valid bit marks and which the first beat
after the reset loads again. ``test_mode``, which bypasses the synchronizer, is 0 in functional mode
(interface specification, section Clocks, resets and test).

``dm_center``'s rounded_eta[7] inverted in the test ``rounded_eta > 21'sd131071``. The bound is 2^17 - 1,
and inverting bit 7 moves a value by 128 without crossing it. A value of at least 2^17 with bit 7 set is
at least 2^17 + 128, and a value below 2^17 with bit 7 clear is at most 2^17 - 129. An enumeration of all
2^21 values of the word gives the same result of the test. The draw did not decide it.

``pb_match``'s bit 5 of ``frontier_after[Y] - slide_high[x] - 12'd1`` stuck at 1 (passed_slide). The
12-bit difference is only compared with 1,024, which reads bits 11 and 10 alone, so bit 5 never changes
the result.

``dm_sets``'s bit 2 of ``1 << cost_constellation`` stuck at 1 in the test of column p = -13, from the draw
with ``--seed 3`` on commit 3a98142. The test ``DISTANCE < (1 << m)`` marks a column outside the
constellation, with DISTANCE = (\|p| - 1) / 2, which is 6 here. With the bit stuck, 1 << m reads 5, 6, 4 and
12 in place of 1, 2, 4 and 8 for m = 0 to 3. For m = 0 to 2, 6 is below neither the true value nor the
changed one, and for m = 3 below both, so the column's entry never changes. The draw did not decide it. The
present RTL reads m from a copy for each group of four columns, and the same holds there: a copy of
``dm_sets.sv`` with the change made by hand in this column passes every run.

The same change in the test of a column from \|p| = 5 to 11 (DISTANCE 2 to 5) does show: 16-QAM then takes
that column's cost, formed past the edge, into the column sets of bit 1. Copies of ``dm_sets.sv`` with the
change made by hand in any one of these eight columns, or in all sixteen, fail at least the deep_fade,
reset_ring and ret_protocol runs, but passed the ``mutant_cases`` run. That run now ends with six 16-QAM
symbols received beyond the edge along the enumerated axis, two at each of the noise scales 138, 40 and 255,
with the columns on I in one and on Q in the other. In each symbol, and in its copy with the axes swapped,
every column from \|p| = 5 to 11 on the side of the received point costs less than the inside columns of its
set (\|p| = 3 for 5 and 11, 1 for 7 and 9), so the LLR word changes when any one of them counts as inside.
All nine copies fail the new ``mutant_cases`` vectors on these symbols, and the RTL passes them. The model
test test_outside_column_symbols_change_the_llrs_with_any_outside_column_inside holds the symbols to this
description with a changed copy of the model's column sets.

``dm_llr``'s beat of lane 1 on lane 4 in the 0-set of LLR set 7 (Gray bit 3 of Q) stuck at 0, from the
draw with ``--seed 3``. Set 7 is used only in 256-QAM. Without the beat, lane 4 becomes a second first
lane of the set when lanes 1 and 4 are in it, T1 <= T4 and no other member comes first, and the minimum
reads T1 | T4 instead of T1. The center (T = 0) is then in the set as well, so this needs T1 < T4 < 0,
that is T1 <= -2 and T4 <= -1. Both lanes move I only, from the center level a0: lane 1 to the nearest
level whose Gray bit 0 differs, lane 4 to level 1 or -1. Two lanes on opposite sides of a0 are never both
below 0 (that would need A'_aa < 0). With n the magnitude of a0, lanes 1 and 4 lie on the same side only
for n = 3, 7, 11 or 15, lane 1 two grid units and lane 4 d = n + 1 grid units from a0, toward 0.

Write A for A'_aa, x for -sign(a0) P'_a and U(k) = k (k A - 2x) for a lane k grid units toward 0. T is
sat10((U + 2^6) >>> 7), also when inner saturates, and never falls as U rises. The three conditions are
then these.

.. code-block:: text

   T4 <= -1   needs   x > d A / 2 + 32 / d
   T1 < T4    needs   x < (d + 2) A / 2
   T1 <= -2   needs   x > A + 48

So A must be at least 25, 13, 9 and 7 for n = 3, 7, 11 and 15, and
sign(a0) (Y'_a - b0 A'_ab) < (n - 1) A / 2 - 32 / d. With s = ns / 2^13, Y'_a - b0 A'_ab lies within 8
of s (Y_a - b0 A_ab) and A within 0.5 of s A_aa. Over all 2^18 divisors the reciprocal gives A_qq^-1
times a factor 1 + e in [0.99609, 1.00387].

Columns on Q (g_Q < g_I). Here a0 is the rounded, clamped row of column b0, so
sign(a0) (eta - kappa b0) >= n - 1 in grid units. As eta and kappa each lie within 2^-13 of their
unrounded values, the bound below holds.

.. code-block:: text

   sign(a0) (Y_a - b0 A_ab) >= (n - 1 - 0.002) A_aa / 1.00387

Then s A_aa stays below 0.51, 1.9, 1.6 and 1.4, and A <= 2.

Columns on I (g_Q >= g_I). Lane 1 is the column a0 - 2 sign(a0) in the center's row. The search kept a0,
so at row b0 the unrounded costs of the two columns differ by less than the cost's step 2^-9. As offset,
kappa and ratio each lie within 2^-13 of their unrounded values, the first bound below holds. Together
with the condition on sign(a0) (Y'_a - b0 A'_ab) above, it gives the second.

.. code-block:: text

   sign(a0) (Y_a - b0 A_ab) > (n - 1) A_aa - c A_bb,   c = (0.5 (n + 15) + 2) / (2^12 x 0.99609)
   s A_aa ((n - 1) / 2 - c A_bb / A_aa) < 8 + (n - 1) / 4 - 32 / d

Where A_aa >= 1, A_aa / A_bb is at least 1/319 (all 8.4 million gain pairs with g_Q >= g_I, least at
g_I = 0, g_Q = 5), so s A_aa stays below 3.6, 2.8, 2.1 and 1.7, and A <= 4. A_aa = 0 gives A = 0.

Either way A stays below what T1 < T4 < 0 needs. A saturated eta or offset does not weaken the bounds.
Toward sign(a0) it only lowers a term that is bounded from below, and away from it the search could not
have taken a0. The two model tests test_reciprocal_error_over_every_divisor and
test_least_ratio_with_columns_on_i_in_256_qam enumerate the two bounds. A search with a changed copy of
the model over 4 million values (Y_a, Y_b) built around these cases, half at the noise scale 255 and half
at random scales, found no symbol with lanes 1 and 4 both below 0. The draw with ``--seed 3`` on the
present tests lists it as its one survivor in all modules (29 of 30 caught), and its one survivor in
control logic (19 of 20 caught) is partial_valid above.
