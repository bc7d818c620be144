=======================
t2_comb_demap interface
=======================

This document gives everything that you can observe at the ports of t2_comb_demap and on its register
ring, fully enough to verify the block from it. The arithmetic behind the output values is given in the
specification, sections Combiner arithmetic and Demapper arithmetic. A bit-exact reference model gives the
same values.

Conventions
===========

The core clock ``clk`` has a period of 8.333 ns. Cycle t is the interval after rising edge t. A beat "in
cycle k" is on the input pins during cycle k and is sampled at edge k+1. An output registered at edge t is
the output of cycle t. Latency L means that the result is on the output pins in cycle k+L. An input
register followed directly by an output register is L = 2.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Latency
     - Definition
   * - L_C = 11
     - The beat that completes a pair is in cycle k. Cell index 0 leaves in cycle k+10 and index 1 in cycle
       k+11.
   * - L_D = 14
     - The beat that completes a symbol (the cell that brings its Q, or the end-of-block beat) is in cycle
       k. Its LLRs leave in cycle k+14. A block's last symbol therefore leaves 15 cycles after the block's
       last cell.

Both latencies hold exactly for every beat. Signed fields are two's complement and gains are unsigned. Only
the ``_valid`` outputs and the memory test's ``mbist_done`` and ``mbist_fail`` are reset. Every other output holds its value until the next beat loads it.

Ports
=====

The timing column gives the external delay against the clock of the port's interface, counted from the
mean clock arrival at the registers. Minimum delays are 0 ns. Every input is driven by sg13g2_buf_4 and
every output is loaded with 10 fF.

Clocks, resets and test (north)
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 46 20

   * - Port
     - Dir
     - Width
     - Meaning
     - Timing
   * - ``clk``
     - in
     - 1
     - Core clock, 120 MHz.
     - north center
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low.
     - asynchronous
   * - ``ring_clk``
     - in
     - 1
     - Ring clock, 20 MHz, asynchronous to ``clk``. It may be stopped low between updates.
     - north
   * - ``ring_rst_n``
     - in
     - 1
     - Ring reset, active low.
     - asynchronous
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. 0 in functional mode.
     - 3.75 ns (clk)
   * - ``test_mode``
     - in
     - 1
     - Bypasses both reset synchronizers. 0 in functional mode.
     - 3.75 ns (clk)
   * - ``scan_in``
     - in
     - 8
     - Scan chain inputs. Chains 0 to 6 on clk, chain 7 on ring_clk.
     - 3.75 ns
   * - ``scan_out``
     - out
     - 8
     - Scan chain outputs, in the same order.
     - 3.3 ns
   * - ``mbist_start``
     - in
     - 1
     - Memory test start. A rise starts a test (section Memory test). Held at 0 when no test is wanted;
       the test runs in the functional mode's settings.
     - 3.75 ns (clk)
   * - ``mbist_done``
     - out
     - 1
     - Memory test done, from the end of a test until the next start or ``rst_n``.
     - 3.3 ns (clk)
   * - ``mbist_fail``
     - out
     - 5
     - Sticky memory test fail flags, one for each SRAM: bit 0 P0, 1 P1, 2 E0, 3 E1, 4 E2.
     - 3.3 ns (clk)

In shift mode both clocks run at 25 MHz and every port has 16 ns of the 40 ns period.

Pair stream (west, lower half)
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 46 20

   * - Port
     - Dir
     - Width
     - Meaning
     - Timing
   * - ``cin_valid``
     - in
     - 1
     - Cell beat present.
     - 3.75 ns
   * - ``cin_idx``
     - in
     - 1
     - 0 for the pair's first cell, 1 for its second.
     - 3.75 ns
   * - ``cin_seq``
     - in
     - 12
     - Pair number, +1 per pair across all channels, modulo 4096.
     - 3.75 ns
   * - ``cin_chan``
     - in
     - 4
     - Channel tag, 0 to 11.
     - 3.75 ns
   * - ``cin_i``, ``cin_q``
     - in
     - 12 each
     - Received cell, signed.
     - 3.75 ns
   * - ``ein_valid``
     - in
     - 1
     - Estimate beat present.
     - 3.75 ns
   * - ``ein_idx``
     - in
     - 1
     - Carrier 0 or 1 of the pair.
     - 3.75 ns
   * - ``ein_seq``
     - in
     - 12
     - Pair number.
     - 3.75 ns
   * - ``ein_h1_i``, ``ein_h1_q``, ``ein_h2_i``, ``ein_h2_q``
     - in
     - 12 each
     - Channel estimates of site 1 and site 2 on this carrier, signed.
     - 3.75 ns

Combined cells (east, lower half)
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 46 20

   * - Port
     - Dir
     - Width
     - Meaning
     - Timing
   * - ``cmb_valid``
     - out
     - 1
     - Combined cell present.
     - 3.3 ns
   * - ``cmb_idx``
     - out
     - 1
     - Cell index within the pair.
     - 3.3 ns
   * - ``cmb_seq``
     - out
     - 12
     - The pair's ``seq``.
     - 3.3 ns
   * - ``cmb_chan``
     - out
     - 4
     - Channel tag of the pair's index-0 cell.
     - 3.3 ns
   * - ``cmb_i``, ``cmb_q``
     - out
     - 14 each
     - Combined cell, signed.
     - 3.3 ns
   * - ``cmb_gain``
     - out
     - 12
     - Gain of this cell, unsigned. It saturates at 4095 once the estimates' power exceeds 2^20 (a site
       estimate above 1,024 in magnitude), while ``cmb_i`` and ``cmb_q`` keep their scale up to 8191, so
       beyond that point the gain no longer matches the cell. The estimator must keep
       \|h1\|^2 + \|h2\|^2 below 2^20.
     - 3.3 ns

Return stream (west, upper half)
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 46 20

   * - Port
     - Dir
     - Width
     - Meaning
     - Timing
   * - ``ret_valid``
     - in
     - 1
     - Cell beat present.
     - 4.5 ns
   * - ``ret_first``
     - in
     - 1
     - With ``ret_valid``, the first cell of an FEC block. Ignored otherwise.
     - 4.5 ns
   * - ``ret_eob``
     - in
     - 1
     - End-of-block beat for ``ret_chan``, carrying no cell.
     - 4.5 ns
   * - ``ret_chan``
     - in
     - 4
     - Channel, 0 to 11.
     - 4.5 ns
   * - ``ret_i``, ``ret_q``
     - in
     - 14 each
     - Deinterleaved cell, signed.
     - 4.5 ns
   * - ``ret_gain``
     - in
     - 12
     - Gain of this cell, unsigned.
     - 4.5 ns

LLRs (east, upper half)
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 46 20

   * - Port
     - Dir
     - Width
     - Meaning
     - Timing
   * - ``llr_valid``
     - out
     - 1
     - Symbol present.
     - 3.3 ns
   * - ``llr_chan``
     - out
     - 4
     - Channel.
     - 3.3 ns
   * - ``llr_first``, ``llr_last``
     - out
     - 1 each
     - First and last rotated symbol of the FEC block.
     - 3.3 ns
   * - ``llr_mod``
     - out
     - 2
     - Constellation bound to the symbol (0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM).
     - 3.3 ns
   * - ``llr_data``
     - out
     - 48
     - LLR of bit b in bits 6b+5 to 6b, signed. Bits at and above 2M are 0.
     - 3.3 ns

Register ring (north)
---------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 46 20

   * - Port
     - Dir
     - Width
     - Meaning
     - Timing
   * - ``ring_si``
     - in
     - 1
     - Serial data into the chain.
     - 20 ns (ring_clk)
   * - ``ring_upd``
     - in
     - 1
     - Update. High holds the chain, its rising edge requests a load.
     - 20 ns (ring_clk)
   * - ``ring_so``
     - out
     - 1
     - Serial data out, chain bit 140, a flop output.
     - 20 ns (ring_clk)

Pair stream
===========

Contract
--------

The estimator sends two sub-streams, cells (C) and estimates (E). Each carries at most one beat per cycle,
in ``seq`` order, index 0 before index 1. The two sub-streams may lead each other by up to L pairs,
counting a half-received pair, where L is the depth of the pair buffer. A pair completes on its later beat, which is the second cell or the carrier-1
estimate. When both last beats arrive in one cycle, that cycle completes the pair. Because both sub-streams
are ordered, two completions are at least two cycles apart. The lead also holds across a reset, counted
from the next pair that each sub-stream will send, whether or not it has sent a beat since the reset.

A stream that keeps this contract sees every pair leave ``cmb_`` exactly L_C after its completion, and no
flag. Across a core reset this holds for every pair that both sub-streams send wholly after the reset: a
pair of which the leading sub-stream sent its beats before the reset is lost with the reset, and the
lagging sub-stream's beats of that pair are dropped, with SKIPPED when the leading sub-stream's first beat
after the reset comes first, and without a flag otherwise. The rest of this section gives the outcome of
every beat, including those that break it.

The depth L, and the window W that follows from it, are the only figures of this section that differ
between the blocks. Each rule below is given in L and W, and these are their values:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - Rule
     - L = 512
     - L = 1024
   * - Block
     - 
     - t2_comb_demap, t2_comb_demap_135
     - t2_comb_demap_pb1024
   * - Lead, and pairs that the buffer holds (``seq`` bits of the SRAM address)
     - L
     - 512 (``seq[8:0]``)
     - 1024 (``seq[9:0]``)
   * - Largest skip of an accepted index-0 beat, widest range
     - L - 1
     - 511
     - 1023
   * - Largest skip of an index-1 beat that adds a range
     - L - 2
     - 510
     - 1022
   * - W: start range, region DONE, window of the slide and of the expiry
     - 
     - 1,024 (2 L)
     - 1,536 (1.5 L)
   * - Region AHEAD
     - L
     - 512
     - 1,024
   * - Region FAR, where a beat is an overrun
     - 
     - 2,560
     - 512
   * - Region BEYOND, where a beat restarts both sub-streams
     - 
     - none
     - 1,024

Arithmetic on ``seq`` stays modulo 4096 at both depths. At L = 512 the circle holds eight leads, and FAR,
2,560 numbers wide, is wider than the 2,044 numbers that a sub-stream's four ranges of at most 511 can
cover before a restart, so a sub-stream that overruns does not reach the other's DONE window. At L = 1024 the circle holds four
leads, so FAR is bounded: a beat more than W - 1 = 1,535 numbers past the other sub-stream's frontier, and
not in its DONE window, lies in BEYOND and restarts both sub-streams. A sub-stream's frontier then stays
within W of the other's, and any beat it sends, at most L - 1 further on, lies in FAR or BEYOND and never in
DONE. W is 1.5 L rather than 2 L so that FAR keeps room for an overrun. The specification, section Model
check of the ordering rules, checks both proportions.

State
-----

Each sub-stream X keeps the following state, all reset by ``rst_n``. Y is the other sub-stream. Arithmetic
on ``seq`` is modulo 4096, and d = (s - f) mod 4096 for a beat with ``seq`` s.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Field
     - Meaning
   * - started
     - X has received a beat since the last reset or restart.
   * - f
     - The next expected ``seq``.
   * - half
     - Index 0 of pair f has been accepted.
   * - poison
     - Pair f's index-0 beat was accepted but dropped (tag or overrun).
   * - ranges
     - Up to four live skipped ranges [lo, hi] of ``seq``.

Order step
----------

Every beat first takes one order step, using the state before the cycle. A beat is written (index, s), and
the rows for half 0 and half 1 apply to a started sub-stream.

.. list-table::
   :header-rows: 1
   :widths: 12 12 16 18 10 10 12 10

   * - X state
     - Beat
     - Condition
     - Range added
     - f after
     - half after
     - Beat
     - Flag
   * - not started
     - (0, s)
     - any s
     - [s-W, s-1] (start)
     - s
     - 1
     - accepted
     - none
   * - not started
     - (1, s)
     - any s
     - [s-W, s] (start)
     - s+1
     - 0
     - dropped
     - none
   * - half 0
     - (0, s)
     - d = 0
     - none
     - f
     - 1
     - accepted
     - none
   * - half 0
     - (0, s)
     - 1 <= d <= L-1
     - [f, s-1]
     - s
     - 1
     - accepted
     - ORDER_X
   * - half 0
     - (1, s)
     - d <= L-2
     - [f, s]
     - s+1
     - 0
     - dropped
     - ORDER_X
   * - half 1
     - (1, s)
     - d = 0
     - none
     - f+1
     - 0
     - accepted
     - none
   * - half 1
     - (0, s)
     - d <= L-1
     - [f, s-1] if d >= 1
     - s
     - 1
     - accepted, replaces the half pair
     - ORDER_X
   * - half 1
     - (1, s)
     - 1 <= d <= L-2
     - [f, s]
     - s+1
     - 0
     - dropped
     - ORDER_X
   * - started
     - any
     - any other d
     - 
     - 
     - 
     - 
     - RESTART

ORDER_X is CELL_ORDER for C and EST_ORDER for E. A not-started sub-stream has no ranges, so the start
range is its only one. A range whose lo is the last live range's hi + 1 extends that range. An added or
extended range wider than L-1 numbers gives RESTART instead, and so does a new range while four ranges of
X are live at the start of the cycle. The start range is exempt from the width rule and is never extended.
A gap right after it is added as a range of its own. At L = 1024 any beat whose ``seq`` lies in region
BEYOND of a started Y (section Fate of an accepted beat) gives RESTART as well.

On RESTART, both sub-streams become not started, all ranges are cleared, half and poison become 0, and every
beat of the cycle on both sub-streams is dropped. RESTART is then the only pair-stream flag that the
cycle sets.

Fate of an accepted beat
------------------------

The region of ``seq`` s against Y, from Y's state before the cycle, decides what an accepted beat does.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Region
     - Condition
   * - DONE
     - Y is started and (f_Y - s) mod 4096 is 1 to W. Y has passed s.
   * - AHEAD
     - Y is not started, or (s - f_Y) mod 4096 is 0 to L-1. Y has not reached s.
   * - FAR
     - Y is started and (s - f_Y) mod 4096 is L to 4095 - W, except BEYOND. Storing the beat would make
       the lead exceed L pairs.
   * - BEYOND
     - Y is started, L = 1024 and (s - f_Y) mod 4096 is 1,536 to 2,559. Any beat there, accepted by the
       order step or not, gives RESTART (section Order step), so no beat of this region reaches the fate
       table.

DONE reaches W pairs back, not L, because an overrunning sub-stream moves its frontier past the
pairs that it drops. The other sub-stream's oldest pending pair then still completes, since every number
that X passed without storing it lies in X's ranges. A start range of W numbers covers the same span
before a sub-stream's first pair. While Y has not started, X stores every beat, however far it runs. Its
start range slides behind it, so that Y can complete only the last L pairs that X stored intact. An older
pair is dropped and flagged, as SKIPPED when it lies in the slid start range, or as OVERRUN when it lies
outside the DONE window.

.. list-table::
   :header-rows: 1
   :widths: 10 46 12 32

   * - Index
     - Case, in order of precedence
     - Flag
     - Outcome
   * - 0
     - C beat with a tag of 12 to 15
     - TAG
     - Not written, poison := 1.
   * - 0
     - Region FAR
     - OVERRUN
     - Not written, poison := 1.
   * - 0
     - Otherwise
     - none
     - Half written, poison := 0.
   * - 1
     - poison is 1, or a C beat with a tag of 12 to 15
     - TAG for the tag case
     - Pair dropped, [s, s] added to X's ranges, not written.
   * - 1
     - Tie. Y's beat in the same cycle is an accepted index-1 beat of the same s that this table does not
       drop by the row above.
     - none
     - COMPLETE, neither beat written.
   * - 1
     - Region DONE, s inside a range of Y
     - SKIPPED
     - Pair dropped, not written.
   * - 1
     - Region DONE, otherwise
     - none
     - COMPLETE.
   * - 1
     - Region AHEAD
     - none
     - Half written.
   * - 1
     - Region FAR
     - OVERRUN
     - Pair dropped, [s, s] added to X's ranges.

A COMPLETE sends the pair to the combiner. Its ``cmb_chan`` is the tag stored with index 0 and its
``cmb_seq`` is s. If the ``seq`` stored with the index-0 cell differs from s, the pair is dropped and SEQ is
flagged. A stream that keeps to these rules can never cause that, and the check guards the stored data
only.

The lead of L pairs is counted from the state before the cycle. A beat of pair f_Y + L is therefore an
overrun even in the cycle in which pair f_Y completes, because L + 1 pairs would be held at that edge.

Range update at the end of a cycle
----------------------------------

At the end of each cycle, after the order step and the fate of every beat, the ranges of each sub-stream
X are updated in two steps, slide and then expiry. f and half are the values after the cycle, and Y is
the other sub-stream.

.. list-table::
   :header-rows: 1
   :widths: 12 50 38

   * - Step
     - Condition
     - Effect
   * - Slide
     - Y was not started at the start of the cycle, X's first range is its start range, and
       f_X - (L+1) + half_X is later than that range's hi.
     - hi := f_X - (L+1) + half_X, lo := hi - (W-1).
   * - Expiry
     - Y is started after the cycle, and (f_Y - hi - 1) mod 4096 < W.
     - The range is removed.

A number a is later than b when (a - b) mod 4096 is 1 to 2047. Every stored half overwrites the slot of
the pair L below it. The slide therefore keeps X's start range over every pair that X passed, except the
last L pairs whose halves are still intact. With half_X = 1, the index-0 half of pair f_X has already
overwritten pair f_X - L, so that pair is covered too. The range moves only in a cycle with an X beat,
because f_X and half_X change only then. When Y starts in the same cycle, the expiry step tests the range
after the slide.

A range counts as passed only when Y is at most W numbers past its hi. A Y that is far behind a range
has not passed it and keeps it live.

Combined cells
==============

A completed pair leaves as two beats in consecutive cycles, index 0 in cycle k+10 and index 1 in cycle
k+11, both with the pair's ``seq`` and tag. With MISO enabled both beats carry the same gain. A dropped pair
sends nothing. ``cmb_`` never carries more than one beat per cycle, because completions are at least two
cycles apart.

Return stream
=============

The deinterleaver sends at most one beat per cycle. Channels interleave freely, and the cells of one
channel keep their order. Each channel has its own block state: open, first symbol, the previous cell's I
and gain, and the block's first cell's Q and gain. A register also remembers whether the previous cycle
carried a cell (``ret_valid`` = 1, ``ret_chan`` below 12) and its channel. A symbol is built from the I of one
cell and the Q of the next, and the end-of-block beat closes the block with the Q of its first cell. The
first row of the table that matches a beat applies.

.. list-table::
   :header-rows: 1
   :widths: 26 18 34 22

   * - Beat
     - Condition
     - Symbol sent (I, gI, Q, gQ, first, last)
     - Flag and state
   * - any beat with ``ret_chan`` 12 to 15
     - 
     - none
     - RET, beat ignored
   * - ``ret_valid`` with ``ret_eob``
     - 
     - as for the cell alone
     - RET, as for the cell
   * - cell with ``ret_first``
     - block closed
     - none
     - Opens the block, keeps this cell's (i, gain) as previous and (q, gain) as first.
   * - cell with ``ret_first``
     - block open
     - none, the open block's last symbol is never sent
     - RET, then as above
   * - cell without ``ret_first``
     - block open
     - (previous i, previous gain, this q, this gain, first symbol, 0)
     - First symbol := 0, this cell becomes previous.
   * - cell without ``ret_first``
     - block closed
     - none
     - RET, cell ignored
   * - end of block (``ret_eob``, no ``ret_valid``)
     - block open, previous cycle a cell of this channel
     - (previous i, previous gain, first q, first gain, first symbol, 1)
     - Closes the block.
   * - end of block
     - block open, previous cycle not a cell of this channel
     - as above
     - RET, closes the block
   * - end of block
     - block closed
     - none
     - RET

A one-cell block sends one symbol with first and last both 1. A symbol leaves on ``llr_`` L_D after its
completing beat, with its channel, first, last and bound constellation. Its LLR of bit b is in
``llr_data[6b+5:6b]``, within [-31, 31], so that each LLR is a sign and a 5-bit magnitude, and a positive
value means that bit 0 is more likely. Bits b >= 2M are 0. The label bit order is given in the
specification, section Candidate set. The range is the same in t2_comb_demap, t2_comb_demap_135 and
t2_comb_demap_pb1024.

Register ring
=============

The ring is a 141-bit chain in the ring_clk domain, from ``ring_si`` at bit 0 to ``ring_so`` at bit 140.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Bits
     - Field
   * - [11c+1 : 11c]
     - Channel c (0 to 11) constellation: 0 QPSK, 1 16-QAM, 2 64-QAM, 3 256-QAM.
   * - [11c+2]
     - Channel c MISO enable.
   * - [11c+10 : 11c+3]
     - Channel c noise scale, unsigned.
   * - [139 : 132]
     - Status, flag i in bit 132+i, as the previous update's load took it.
   * - [140]
     - Status, configured.

At each rising edge of ring_clk the chain acts as follows:

* With ``ring_upd`` = 0, the chain shifts by one toward bit 140 and takes ``ring_si`` into bit 0. The
  request falls and the ring is armed.
* On an update edge, where ``ring_upd`` = 1 after an edge with ``ring_upd`` = 0 and the ring is armed, bits
  [140:132] load the status and the rest of the chain holds. The request rises.
* Otherwise, with ``ring_upd`` = 1, the chain holds and the request stays as it is.

``ring_so`` is bit 140 and changes only after a rising edge of ring_clk. The chain has no reset and keeps
shifting or holding during a ring reset, but no update edge is taken while the ring is in reset.

Update protocol
---------------

You write the configuration and read the status with one sequence:

1. Shift 141 bits in with ``ring_upd`` low, bit 140 first and bit 0 last. The values for bits [140:132]
   are overwritten and have no effect.
2. Raise ``ring_upd`` and hold it high for at least two rising edges of ring_clk. The first edge is the
   update edge. It loads the status into bits [140:132] and requests a load in the core.
3. Lower ``ring_upd`` and shift the chain out. ``ring_so`` shows configured right after the update edge,
   flag 7 after the first shift, down to flag 0 after the eighth, followed by the configuration that was
   loaded, bit 131 first.

The status that an update edge loads is the core's value as sampled two rising edges of ring_clk before
the update edge: the configured bit, and the flags that the previous update's load took. An update edge
that falls in clk cycle n raises the request, the core's synchronizer has it high in cycle n+2, and the new
configuration is in the core's registers from edge n+3. This holds exactly when ring_clk edges fall on clk
falling edges, as in the testbench. With asynchronous clocks the load can come one cycle later, when the
synchronizer resolves late. At the load edge the core sets configured, takes the flags for the next
update's status and clears them. An event in the load cycle sets its flag after the clear.

So the status flags of update N+1 show every event whose flag is set (table of section Flags) at an edge
from update N-1's load edge to the edge before update N's load edge, and each event shows in exactly one
status. The first update after a core reset shows no flags, and a read of the flags takes two updates:
the first's load takes them, the second shows them.

The configured bit is cleared by ``rst_n`` and set only by a load that the core accepted. A core reset can
cut an update after its status was captured, so configured = 1 in an update's own status does not prove
that this update took effect. The status of the next update does. Any two update edges are at least three
ring_clk edges apart, and the core's load and its crossing back end before the next ring_clk edge, so the
next update's status always includes the previous load. Therefore:

* configured = 1 in the status loaded by update N+1 shows that the configuration of update N was in force
  when that status was sampled.
* configured = 0 shows a core reset since the last accepted load. Repeat the configuration.
* A core reset after update N+1's status sample either ends before N+1's request reaches the core, and
  N+1's load then sets configured again, or it cancels that load, and update N+2 reads configured = 0.
  So configured = 1 in N+2's status shows that N+1's configuration is in force, but it does not show
  that a reset happened. The flags that the reset cleared, taken or not, show in no status.
* After you reset the ring, repeat the last update, because a ring reset can cancel a request before the
  core sees it. If it cut an update after that update's status was captured, the repeat's status shows
  that status's flags again where the core did not load, and the flags since where it did; no status tells
  which, so a flag of that status may show twice.

Flags
=====

The flags are sticky. No flag stops a pipeline. ``rst_n`` clears them, and each update's load takes them for
the next update's status and clears them (section Update protocol).

.. list-table::
   :header-rows: 1
   :widths: 6 14 56 24

   * - Bit
     - Name
     - Event
     - Set at edge
   * - 0
     - TAG
     - A cell beat that the order step accepts, with a channel tag of 12 to 15.
     - k+2
   * - 1
     - CELL_ORDER
     - Cell sub-stream order error or missing beat.
     - k+2
   * - 2
     - EST_ORDER
     - Estimate sub-stream order error or missing beat.
     - k+2
   * - 3
     - OVERRUN
     - A beat dropped because the lead would exceed L pairs (section Pair stream).
     - k+2
   * - 4
     - SKIPPED
     - A completion inside the other sub-stream's skipped ranges, pair dropped.
     - k+2
   * - 5
     - SEQ
     - Stored ``seq`` differs from the completing beat's, pair dropped.
     - k+4
   * - 6
     - RESTART
     - Both sub-streams restarted, after a gap over L-1 pairs, a fifth live skipped range or, at L = 1024,
       a beat in region BEYOND.
     - k+2
   * - 7
     - RET
     - Return-stream protocol error.
     - k+2

k is the cycle of the beat that caused the event.

Configuration binding
=====================

A pair uses the MISO enable of its channel tag as held in the core's configuration registers in cycle k+3,
where k is the cycle of its completing beat. A symbol uses the constellation and the noise scale of its
channel as held in cycle k+1. A load registered at edge n+3 therefore applies to pairs completing in cycle
n or later, and to symbols completing in cycle n+2 or later. The reset configuration is QPSK, MISO off and
noise scale 0 for every channel.

Memory test
===========

The block tests its five SRAMs at speed on ``clk`` when asked at ``mbist_start``. The algorithm, its
coverage and the controller are given in the specification, section Memory test.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Event
     - Effect at the ports
   * - ``mbist_start`` high in cycle k, low in cycle k-1, no test running, core out of reset
     - A test starts. ``mbist_done`` and ``mbist_fail`` are 0 from cycle k+2. ``mbist_done`` is 1 from
       cycle k+44W+5 on, and ``mbist_fail`` then holds the result. The test takes 44W+4 cycles, where W is
       the SRAM's words: 22,532 cycles at 512 words and 45,060 at 1,024 words (t2_comb_demap_pb1024).
   * - ``mbist_start`` high in cycles k+1 to k+44W+3, while the test runs, or held high
     - No effect. Only a rise starts a test.
   * - ``mbist_start`` high across ``rst_n``
     - Not a rise: the start's previous-value flop is set to 1 by ``rst_n``. With ``rst_n`` rising in cycle
       r, the first start that can be taken is low in cycle r+1 and high in cycle r+2.
   * - A read in SRAM n that differs from the expected word
     - ``mbist_fail[n]`` rises and stays 1 until the next start or ``rst_n``. It rises two cycles after the
       macro's read (specification, section Memory test), so a flag may rise before ``mbist_done``. Read the flags when ``mbist_done`` is 1.
   * - ``rst_n`` during a test
     - The test is abandoned at once. ``mbist_done`` and ``mbist_fail`` read 0.
   * - Pair or return stream beats during a test
     - Not refused. The pair buffer's writes are lost and its reads return test words, so ``cmb_``
       carries wrong values and pair-stream flags may be set. ``llr_`` is computed from ``ret_`` as outside a
       test. The result of the test is not affected.
   * - After a test
     - Assert ``rst_n`` before functional use. Read ``mbist_done`` and ``mbist_fail`` first, since
       ``rst_n`` clears them, and load the configuration again on the ring, since ``rst_n`` returns it to
       its reset values.
   * - ``scan_en`` or ``test_mode`` at 1
     - The SRAMs are not given to the test, whatever the controller's state. Leave scan with ``rst_n`` low
       until ``test_mode`` has fallen, so that a state shifted into the controller cannot start a test.

Resets
======

Each reset asserts at once and is released on the second rising edge of its own clock after the port
rises. The minimum low time is 2 clk cycles for ``rst_n`` and 2 ring_clk cycles for ``ring_rst_n``. The
specification, section Resets, gives the reasons.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect at the ports
   * - ``rst_n`` alone
     - ``cmb_valid`` and ``llr_valid`` fall at once, and every pair and symbol in flight is lost. Both
       sub-streams become not started, every return-stream block closes, the configuration returns to its
       reset values, and the flags, the status flags and configured clear. The ring keeps shifting. An update whose request
       is pending at the release is ignored.
   * - ``ring_rst_n`` alone
     - The update request falls and the ring disarms. The core, its configuration and its traffic are not
       affected. The chain keeps its data, and the status synchronizers keep sampling the core's status.
   * - both
     - Each domain as alone. The release order is free.

The accept rule follows from the release. With ``rst_n`` rising in cycle r, the core is released at edge
r+2. A west beat in cycle k is accepted only if the release came before edge k+1, so the first beat
accepted is the one in cycle r+2. The core takes an update request only if its synchronizer samples the
request low at edge r+3 or later and then high. With ``ring_rst_n`` rising between ring_clk edges q and
q+1, the ring is released at edge q+2. The first update edge can be q+4, after ``ring_upd`` was low at
edge q+3. The status synchronizers have no reset, so an update at edge q+4 loads the core's status too.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A write and a read of one SRAM address
     - Never on one edge. A read at ``seq`` s happens only at a completion, every stored half of pair s
       was written at an earlier edge, the completing beat is not written, and a beat of pair s+L, which
       shares the address, is an overrun while pair s is pending.
   * - The two last beats of a pair in one cycle
     - A tie. The pair completes once, neither beat is written, and both come from their input registers.
   * - A cell and an estimate beat in one cycle, not a tie
     - Each takes its own order step and fate. They write different SRAMs, and at most one of them
       completes a pair.
   * - A beat that overruns in the cycle in which the oldest pair completes
     - Overrun, as the lead counts the state before the cycle.
   * - Consecutive cells of one channel
     - Each cell sees the state left by the one before, so each completes one symbol in order.
   * - An end-of-block beat against other channels' cells
     - One beat per cycle. The end-of-block beat must come in the cycle right after its channel's last
       cell. With another channel's cell between them, the last symbol is still sent and RET is set.
       Other channels' blocks are not affected.
   * - A cell and an end-of-block beat in one cycle
     - The cell alone counts, and RET is set.
   * - An update against traffic
     - A load changes every channel at one edge. Pairs and symbols follow the binding cycles above, and no
       pair or symbol in flight changes.
   * - An update against flag events
     - An event in the load cycle sets its flag, even if the load clears that flag.
   * - ``rst_n`` against traffic
     - Everything in flight is lost at the assertion. The first beat accepted is in cycle r+2. A block
       interrupted on the return stream must restart with a first cell, and its later cells set RET.
   * - ``rst_n`` against an update
     - The load either happens before the assertion and is undone, or does not happen. configured is 0
       either way until a later load.
   * - ``ring_rst_n`` against traffic
     - No effect.
   * - ``ring_rst_n`` against an update
     - The core loads the whole configuration if it sampled the request high, and nothing otherwise.
       The chain holds while ``ring_upd`` stays high.
   * - Both resets against an update
     - No load after the releases until a new update, whose status reads configured = 0.
   * - A memory test start against a running test
     - A start high in any cycle up to two cycles before ``mbist_done`` reads 1 is ignored, and the running
       test's result is that of an undisturbed test. A rise in the cycle before ``mbist_done`` reads 1 starts
       the next test, so ``mbist_done`` reads 1 for one cycle.
   * - A memory test against stream traffic
     - The test's result is not affected; the traffic's results are wrong until ``rst_n`` (section Memory
       test).
   * - ``rst_n`` against a memory test
     - The test is abandoned at the assertion; ``mbist_done`` and ``mbist_fail`` read 0.
