======================================
Chase re-decoder: design specification
======================================

The Chase re-decoder (``crd_top``) takes the frames that the main LDPC decoder of
an 800G coherent DSP gives up on and tries eight variants of each at once. The top
ranks the bits of a failed frame, picks the three least reliable, and broadcasts
the frame to eight identical engines (``crd_engine``, instances ``u_engine_0`` to
``u_engine_7``). Engine *p* forces the three bits to the values of test pattern *p*
and continues the layered min-sum decode in place for at most four iterations.
The first engine to reach a zero syndrome wins, the lowest pattern on a tie, and
its hard decisions go back to the main decoder's frame merger.

The block runs at 1.0625 GHz (``core_clk``, 0.941 ns) in ASAP7. Configuration and
counters sit behind a 32-bit AHB-Lite slave on the fabric clock (``ahb_hclk``,
400 MHz), and an IEEE 1149.1 test access port on ``tap_tck`` (50 MHz) starts the
memory BIST and sets up scan. The ports and registers are listed in the interface
document; this document gives the behaviour behind them.

Code
====

The code is quasi-cyclic with 1,280 bits in 20 block columns of 64 bits and 256
checks in four layers of 64 rows. Every layer meets every block column once
(column weight 4, row weight 20). Check row *c* of layer *l* meets bit
``64*j + ((c + s(l,j)) mod 64)`` of block column *j*. Bit *v* = ``64*j + i`` of
column *j* is called lane *i*.

The shift table s(l, j) is:

======= ==================================================================
layer   s(l, 0) ... s(l, 19)
======= ==================================================================
0       60 18 47 58 7 43 2 11 40 53 24 46 55 49 6 26 14 62 45 28
1       34 48 61 29 25 51 7 54 20 60 33 49 4 26 58 43 46 45 41 0
2       44 1 35 0 9 11 28 56 6 61 45 39 3 13 47 36 19 33 10 46
3       0 for every column
======= ==================================================================

Layer 3 has every shift at zero, so the layer-3 alignment of a block column is
its natural order. This saves a rotator in the stopping test of pass 0 and makes
the layer-3 alignment of stored values readable without a rotation. A 4-cycle
between layers *a* and *b* needs two columns with equal differences
``s(a,j) - s(b,j) mod 64``; in every pair of layers the 20 differences are
distinct, so the code has no 4-cycles. The reference model checks this on every
run (``model/crd_model.py``, ``check_no_four_cycles``). The table was drawn from a
seeded random search that kept the candidate with the fewest 6-cycles
(``model/shift_search.py``); 6-cycles cannot all be removed at this size.

Four rows of checks are linearly dependent (each layer sums to the all-ones
word), so the rank of the parity-check matrix is at most 253 and the code carries
at least 1,027 information bits. The model's generator builds codewords from a
null-space basis of the matrix.

Formats
=======

Posterior LLRs are 7-bit two's complement. A positive value means bit 0; the hard
decision of a value *x* is 1 exactly when *x* < 0, so zero decides 0. Values
saturate at +63 and -63. The code -64 can arrive in a snapshot and is read as -63
everywhere (ranking, pattern flips and decode).

A compressed check message describes one check row of one layer in 42 bits:

=========== ======= ====================================================
bits        field   meaning
=========== ======= ====================================================
5:0         min1    smallest extrinsic magnitude of the row
11:6        min2    second smallest magnitude
16:12       index   block column of min1 (0 to 19; other values never match)
17          parity  XOR of all 20 edge signs
37:18       sign    bit 18+j is the sign of the edge in block column j (1 = negative)
41:38       spare   ignored, written as zero
=========== ======= ====================================================

The message from the row to its bit in column *j* is

    R(j) = (-1)^(parity XOR sign(j)) * min(j == index ? min2 : min1, 31)

Magnitudes are limited to 31 wherever a record is used, for snapshot records as
well as the engines' own. The limit keeps every message within half the range of
the posterior, for two reasons.

* Stability. A posterior that has saturated at 63 still holds the sign of its bit
  after a message is taken out: ``63 - 31 = 32``. With messages up to 62, a
  noise-free frame whose posteriors saturate collapses to ``Q = 63 - 62 = 1`` in one
  layer and flips every bit in the next; the reference model shows this for every
  constant channel value from 5 to 63 within two iterations, and not with the
  limit of 31.
* Readout. The value stored between passes is ``Q = sat(P' - R)``, and readout
  recovers the sign of ``P'`` as the sign of ``Q + R``. With ``|R| <= 62`` a saturated
  ``Q`` plus ``R`` always keeps the sign of ``P'``: if ``P' - R > 63`` then ``R < 0``
  and ``63 + R >= 1``; if ``P' - R < -63`` then ``R > 0`` and ``-63 + R <= -1``. With
  ``|R| = 63`` a true ``P' = -63`` and ``R = +63`` would read back as 0, a flipped
  decision in a frame flagged as converged. The limit of 31 meets this bound with
  room to spare.

Snapshot
--------

A snapshot is 45 beats of 448 bits:

========== ============================================================
beat       contents
========== ============================================================
0          syndrome: bit ``64*l + c`` is 1 when check row *c* of layer *l* is unsatisfied; bits 447:256 are ignored
1 to 20    LLRs of block column ``beat - 1``: lane *i* in bits ``7*i+6 : 7*i``
21 to 44   check beat ``k = beat - 21`` of layer ``k / 6``, part ``b = k mod 6``: row *c* in bits ``7*c+6 : 7*c`` carries record bits ``7*b+6 : 7*b``
========== ============================================================

``snap_last`` marks beat 44. A frame whose ``snap_last`` is not on beat 44 is
malformed (see Malformed frames).

Result
------

A result is 11 beats of 128 bits with ``res_last`` on the eleventh. Beat 0 is the
status beat; beat *k* (1 to 10) carries hard decisions ``128*(k-1)`` to
``128*k - 1`` with bit *t* of ``res_data`` holding bit ``128*(k-1) + t``.

=========== =========================================================
status bits meaning
=========== =========================================================
0           converged: the winner's syndrome was zero
3:1         winning pattern (0 when no engine converged)
8:4         pass in which the winner converged, or the last pass run
11:9        iteration cap used for the frame (1 to 4)
15:12       zero
31:16       frame number: results sent before this one since the core reset, modulo 65,536 (the first result is 0)
42:32       first (least reliable) ranked bit
47:43       zero
58:48       second ranked bit
63:59       zero
74:64       third ranked bit
79:75       zero
87:80       engines that converged in the deciding pass (bit *p* for pattern *p*)
127:88      zero
=========== =========================================================

Ranking and test patterns
=========================

For each bit *v* = ``64*j + i`` the top counts the unsatisfied checks *u(v)* among
its four rows, ``(i - s(l,j)) mod 64`` of each layer *l*, from the snapshot's
syndrome beat. Its key is ``(4 - u(v)) * 64 + |P(v)|``, where ``|P(v)|`` is the
magnitude of its snapshot LLR (at most 63). Smaller keys are less reliable, and a
tie goes to the lower bit number. The three bits with the smallest keys are
r0, r1 and r2, in that order.

Engine *p* applies test pattern *p* to them in pass 0. For pattern bit *b* (bit
*b* of *p*, for rb), let *h* be the hard decision of the snapshot LLR of rb. The
LLR of rb is replaced by 63 with sign opposite to *h* when the pattern bit is 1,
and by 63 with the sign of *h* when it is 0 (``h = 1`` means -63 and ``h = 0``
means +63 for a 0 pattern bit). Pattern 0 therefore only makes the three bits
certain in their snapshot decisions.

Decode
======

Algorithm
---------

Each engine runs a layered min-sum decode in place. One update of layer *l* takes
the posterior P' of every bit, removes the layer's old message, forms the new
message of every row from the extrinsic values, and adds it back. The engines run
these updates in a one-pass schedule that reads every block column exactly once a
pass.

Between passes the LLR memory holds the extrinsic value of the layer last
started, ``Q(n, v) = sat(P'(v) - R_old(n, v))``. Pass *n* (0 to N-1, where
``N = 4 * cap + 1``) does, for each block column *j* in turn:

1. reads Q of the column (in pass 0, the snapshot LLRs with the pattern flips);
2. finishes layer ``n - 1``: ``P' = sat(Q + R_new(n-1))``, where the magnitude comes
   from the new record of layer ``n - 1`` and the sign of ``R_new`` is
   ``parity XOR sign(Q)``, because the edge sign of that record is exactly the
   sign of the Q just read (pass 0 skips this step);
3. rotates P' from the alignment of layer ``n - 1`` to that of layer ``n`` (pass 0:
   from natural order, which is the layer-3 alignment);
4. starts layer ``n mod 4``: ``Q = sat(P' - R_old(n))`` with the old record of that
   layer, updates the row's running min1, min2, index and parity with ``|Q|`` and
   ``sign(Q)``, and records ``sign(Q)`` as the new edge sign;
5. writes Q back to the same address.

The running minimum starts at min1 = min2 = 63 and index 0. A magnitude replaces
min1 only when strictly smaller (min1 moves to min2), otherwise it replaces min2
when strictly smaller. The record formed in pass *n* is the new record of layer
``n mod 4`` and becomes the old record of the same layer in pass ``n + 4``. The
snapshot's records are the old records of passes 0 to 3.

Stopping test
-------------

The hard decisions of the P' values of pass *n* form one vector of 1,280 bits
(for pass 0, the flipped snapshot). The engine computes all 256 checks of that
vector during the pass and tests for a zero syndrome after the last column. If
the syndrome is zero, the engine has converged in pass *n*: it stops, keeps the Q
values and the old record of pass *n*, and reports. Otherwise it goes on, and
after pass N - 1 it stops and reports without convergence.

The signs of P' are seen in two alignments in the engine (before and after the
rotator), so two more 64-bit sign rotators give the other two layers' checks.

Readout
-------

The result of an engine that stopped in pass *n* is the hard-decision vector of
P' of pass *n*. The engine reads Q(n, j) once more for each column, adds
``R_old(n, j)`` of the kept old record, and sends the 20 sign words, one per
column, in the alignment of layer ``n mod 4``. The top rotates each word back to
natural order. The limit on message magnitudes makes the sign of ``Q + R_old`` equal to the
sign of P' (see Formats).

Arbitration
-----------

The arbiter compares engines by pass. The winner is the engine that converged in
the lowest pass, the lowest pattern among those that converged in that pass. If no
engine converges, the result is pattern 0's at its last pass, with the converged
flag clear. Because the engines start together, the arbiter decides as soon as all
eight have reported the pass in which the first convergence happened (or the last
pass), grants the winner's readout and aborts the others.

Engine architecture
===================

Lanes and memories
------------------

An engine has 64 lanes, one per check row of the layer being started. Lane *c*
holds the running minimum of its row and four 18-bit sets of min1, min2, index and
parity: the new record of the layer being finished, the old record of the layer
being started, the new record being formed, and the prefetched old record of the
next layer. The sign bits of the records live only in memory.

=============== =========================== ====== ==============================
use             macro                       count  contents
=============== =========================== ====== ==============================
LLRs and Q      fakeregfile_64x64 (1R1W)    7      macro *b* holds bit *b* of all 64 lanes; 20 words per frame, two frames
check records   fakeregfile_128x64 (1R1W)   3      42-word records, nine slots
=============== =========================== ====== ==============================

Each macro stands behind a wrapper (``crd_sram_64x64``, ``crd_sram_128x64``) that
holds its BIST collar. Word *w* of a 42-word record is record bit *w* of all 64
rows (a bit plane, or the sign word of column ``w - 18``). Record slot *s* (0 to 8)
keeps word *w* in macro ``w mod 3`` at row ``14*s + w/3``, so consecutive words go to
different macros and nine slots fill 126 of the 128 rows.

The decoding frame uses five slots (the old records of the four layers and the
new record being written); the loading frame uses four. Each buffer owns four
slots, and the spare slot swaps with the old record's slot when a pass advances,
so no allocation table is needed. The spare words 38 to 41 of a record are not
stored.

Only 7 of the 18 planes of the next layer's old record are prefetched during a
pass (min1 and bit 1 of min2 among them); the other 11 are read straight into the
old-record register at the pass boundary, which saves about 770 flops an engine.
Pass 0 needs all 18 planes of layer 0 by its fourth cycle, so the engine preloads
them whenever its record registers are free, and ``cmd_start`` finds them loaded.
After a halt the kept old record is read back from memory for the readout, which
is why ``cmd_decide`` must not come before cycle ``30 + 23*n``. The slot of an old record
is freed once the stopping test of its pass has resolved without convergence; it
then takes the next new record. In pass *n* the engine reads one sign word of the
old record per column, prefetches the 18 planes of the next layer's old record
over the pass on the free read ports, writes one new sign word per column, and
writes the new record's 18 planes after the pass.

Pipeline and pass length
------------------------

The lane pipeline is macro read, phase-2 add, rotation, phase-1 subtract, and the
running-minimum update, which finishes in one cycle because it feeds itself from
column to column. A pass takes ``20 + d`` cycles, where *d* covers the turnaround
from the last column's minimum update to the first use of the new record in the
next pass. The engine is built with d = 3, so a pass is 23 cycles (the constant
``PASS_CYCLES``).

Schedule seen at the engine's pins
----------------------------------

All engine inputs and outputs are registered next to their pins. Let cycle 0 be
the cycle in which ``cmd_start`` is in the engine's input register. The top paces
the link from these figures, all exact:

======================================================= ==========================
event                                                   engine cycle
======================================================= ==========================
read of column *j* in pass *n*                          ``1 + 23*n + j``
LLR-macro write-back of column *j* in pass *n*          ``6 + 23*n + j``
``st_valid`` for pass *n* in the output register        ``28 + 23*n``
LLR load beat in the input register at cycle *a*        written at ``a + 1``
check load beat in the input register at cycle *a*      all 7 words written by ``a + 5``
``cmd_decide`` naming this engine, at cycle *g*         word *j* in the output register at ``g + 4 + j``
engine idle after that decision at *g*                  from ``g + 21``
``cmd_abort`` in the input register at cycle *b*        no decode write from ``b + 1``
``st_idle`` after that abort                            from ``b + 9``; ``cmd_start`` from ``b + 10``
``cmd_decide`` after a halt in pass *n*                 no earlier than ``30 + 23*n``
======================================================= ==========================

So an LLR beat may arrive at cycle *a* only if ``a + 1`` is not a write-back
cycle, and no load beat of either kind may follow a check beat by fewer than
``CHECK_SPACING`` (6) cycles. Check words have priority over the engine's own
plane writes, and the sign-word write-backs use one check macro per cycle, so the
seven words of a beat always find ports within five cycles.

An engine that has stopped (converged or at its last pass) makes no further
write-back and waits for ``cmd_decide`` or ``cmd_abort``. A ``cmd_decide`` that
names another engine aborts it. Halting happens before
the next pass writes, because the stopping test resolves before the first
write-back of the next pass (cycle ``6 + 23*(n+1)`` against ``28 + 23*n`` minus the
output register).

Top architecture
================

The top holds the west hub (link registers, ranking, arbiter, result buffer, AHB
slave, TAP, BIST controller and reset logic) and the spine that feeds the two
rows of engines.

Link input
----------

``snap_valid``, ``snap_last`` and ``snap_data`` are captured in flops at the west
edge; ``snap_ready`` leaves from a flop there. A beat is transferred at a rising
edge of ``core_clk`` where ``snap_valid`` and ``snap_ready`` are both high. The top
counts beats from the start of each frame and forwards LLR and check beats to
every engine, tagged with the loading buffer and the beat index. The syndrome beat
is kept in the hub for ranking.

Spine
-----

The broadcast to the engines has one register stage per engine column; each stage
feeds the two engines beside it and the next stage. Every command and load beat
takes the same path, so each engine sees them with the same relative timing, one
cycle later per column to the east. The hard-decision return is an OR bus with a
register stage per column; only the granted engine drives it. Engine status comes
back through registers of the same depth.

Pacing
------

The engines' load registers cannot be stalled, so the top accepts a beat only
when the beat will find its write ports free when it reaches the engines. It
keeps its own copy of the engines' schedule, counted from the cycle in which it
sent ``cmd_start``. A load beat leaves the hub from the port flops in the cycle
after it is taken and follows the same spine path as the commands, so a beat
taken in cycle *R* of a frame started in cycle *S* is in the engines' input
registers at engine cycle ``R + 1 - S``, and an LLR beat is written at
``R + 2 - S``.

``snap_ready`` is decided one cycle ahead from registers only, never from
``snap_valid``. Whether a beat offered in a cycle is taken is seen only in the
next cycle, so after offering a syndrome, LLR or check beat the top drops
``snap_ready`` for at least one cycle. It raises ``snap_ready`` only if the next
beat of the frame is allowed:

================ ===============================================================
beat             accepted when
================ ===============================================================
0 (syndrome)     a buffer is free for loading and the ranking unit has handed the previous frame's positions to ``cmd_start``
1 to 20 (LLR)    the beat's LLR write cycle at the engines is not a write-back cycle of the decode in progress
21 to 43         no further condition
44               the engines are idle or the frame being decoded has been granted its readout
any              at least six cycles after a check beat, and never while the core is in reset, a BIST request is pending or BIST owns the memories
================ ===============================================================

The write-back cycles are assumed for every pass up to the last one of the
frame's iteration cap until ``cmd_decide`` has been sent, because the top does
not know which engines have halted. A buffer is free for loading once the frame
last decoded in it has finished its readout or been aborted. ``cmd_start`` is
sent once a frame is loaded and ranked, the engines are idle, and at least six
cycles have passed since the frame's last check beat left the hub. The engines
count as idle 21 cycles after ``cmd_decide`` left the hub, which is when the
winner's readout ends.

The ranking unit takes a beat in two halves on consecutive cycles, so syndrome
and LLR beats are accepted at most every other cycle. With idle engines and
``snap_valid`` held high, LLR beat *k* is taken 2\ *k* cycles after beat 0, beat
21 two cycles after beat 20, and each later check beat six cycles after the one
before it, so beat 44 is taken 180 cycles after beat 0. During a decode the LLR
write port is free three cycles in every 23, and two of them take a beat, so the
20 LLR beats of the next frame take ten passes.

Beats after beat 44 of a malformed frame are accepted at one a cycle and
dropped. The first of them waits the six cycles that follow any check beat. The
remaining beats of a frame cut by a BIST request are accepted after the run as in
a load with idle engines, and dropped.

The cycle figures that follow from these rules (idle load time, load time
during a decode, frame interval and result latency) are derived in the section
Cycle budget.

Ranking
-------

The ranking unit computes the keys of each LLR beat as it passes, in two halves
of 32 lanes on consecutive cycles: the low half from the port flops and the high
half from the first spine stage, which holds the same beat a cycle later. For each
half it finds the three smallest keys with a pipelined tree and merges them with
the three kept so far. Working in halves saves about 4,000 cells and 300 flops
against a tree over all 64 lanes, at the cost of taking LLR beats every other
cycle. Ranking finishes a few cycles after beat 20, long before the check beats
end, and the three positions go to the engines with ``cmd_start``.

Dispatch and arbitration
------------------------

When a frame is loaded and ranked and the engines are idle, the top sends
``cmd_start`` with the buffer, the number of passes, the three positions and the
iteration cap. It then collects the engines' pass reports, decides as described in
Arbitration and broadcasts ``cmd_decide`` with the winner's pattern number: the
winner starts its readout and the others abort. The
decision waits while the result buffer still holds an earlier result; this is the
only way a stalled output slows the input.

Result buffer
-------------

The winner's 20 sign words are rotated back to natural order and written into a
result buffer of 1,280 bits plus status, which drains to ``res_data`` at the rate
``res_ready`` allows. ``res_valid`` stays high from the first beat to the
transfer of ``res_last``, and the data of an offered beat does not change until
it is taken. Once the first beat of a result has been offered, the result
completes through ``res_last`` unless the core is reset.

Malformed frames
----------------

A frame whose ``snap_last`` comes before beat 44, or is missing on beat 44, is
malformed. Beats are counted until ``snap_last``, and the whole frame is dropped
and its buffer marked empty. The malformed counter is incremented and the sticky
``MALFORMED`` status bit is set when the beat with ``snap_last`` is taken, also for
a frame that runs past beat 44 or is cut by a BIST request. The next beat starts
a new frame.

Cycle budget
============

The figures below are counted from the register stages of the implementation.
The hub's own cycles are used throughout: a command leaves the hub when it is in
the hub's output register, and the first spine stage takes it at the next edge.
The engines of column *c* see a command 2 + *c* cycles after it left the hub, and
their reports reach the hub *c* + 1 cycles after the engines' output registers.

.. list-table::
   :header-rows: 1

   * - step, at the cap of four iterations (17 passes)
     - cycles
   * - ``cmd_start`` leaves the hub, to engine cycle 0 in column 3
     - 5
   * - last report, engine cycle 28 + 23*16
     - 396
   * - report back through four return stages
     - 4
   * - arbiter registers the report, decides and sends ``cmd_decide``
     - 2
   * - ``cmd_start`` to ``cmd_decide``, in total
     - 407
   * - ``cmd_decide`` to the engines' idle, when the next ``cmd_start`` can leave
     - 21
   * - frame interval at the cap
     - 428 (limit 448)

The next snapshot loads during the decode. Its beat 0 is taken in the cycle after
``cmd_start`` of the frame before it, its LLR beats take ten passes, and its beat
43 is taken 364 cycles after beat 0. Beat 44 is then held back until two cycles
after ``cmd_decide``, so the frame always starts 19 cycles after its last beat
when it has been waiting.

The result latency counts from the transfer of beat 44 to the transfer of
``res_last``, with ``res_ready`` held high:

.. list-table::
   :header-rows: 1

   * - step, winner in column *c*
     - cycles
   * - beat 44 to ``cmd_start`` (the hold-back case)
     - 19
   * - ``cmd_start`` to ``cmd_decide``
     - 407
   * - ``cmd_decide`` to the last readout word at the hub
     - 26 + 2\ *c*
   * - word written, result complete, status beat offered
     - 2
   * - ten data beats, ``res_last`` taken
     - 10
   * - result latency at most (column 3)
     - 470 (limit 512)

With idle engines ``cmd_start`` follows beat 44 by seven cycles, and the latency is
at most 458. The idle load time is 180 cycles from beat 0 to beat 44 (see Pacing).
A stalled ``res_ready`` holds ``cmd_decide`` back while the result buffer is full,
which lengthens both figures by the length of the stall.

Clocks, resets and modes
========================

Clocks
------

============ =========== =================== ==========
clock        port        func and bist       shift
============ =========== =================== ==========
core_clk     core_clk    0.941 ns            10 ns
ahb_hclk     ahb_hclk    2.5 ns              10 ns
tap_tck      tap_tck     20 ns               20 ns
============ =========== =================== ==========

In func and bist the three clocks are asynchronous. In shift the tester drives
``core_clk`` and ``ahb_hclk`` from one source with aligned rising edges and at most
1 ns of skew at the ports, so the two are timed as synchronous clocks and every
scan path between them is checked with that skew; only ``tap_tck`` stays
asynchronous. The skew limit is part of the scan hand-off.

Modes
-----

``func`` is the mission mode. ``shift`` is scan shift at 100 MHz, with
``scan_en`` high and the TAP's ``TEST_MODE`` bit set. ``bist`` is the memory BIST
at core speed, started from the TAP. The TAP is active in every mode, and its
flops and the test-mode register are not scanned.

``TEST_MODE`` bypasses the core reset synchronizer (so the tester controls the
reset directly) and holds the clock gates open while ``scan_en`` is high.

Scan chains
-----------

The 64 chains each run from ``scan_in`` through one of the eight chains of an
engine and then through a segment of the top's flops, ordered by placement, to
``scan_out``. The chains are stitched in the layout, so the RTL only carries the
ports. Core flops come ahead of fabric flops, so that at most one segment holds
both clocks. A lockup latch on core_clk, open while the clock is low, follows each
engine chain and stands beside the first top flop that it feeds. Wherever a chain
changes clock, a latch on the clock that it leaves, open while that clock is low,
stands beside the first flop on the new clock.

The tester reads every ``scan_out`` on core_clk, and in shift the two clocks may
arrive up to 1 ns apart. Every chain therefore ends on a core flop, chosen for it
before the top's flops are cut into segments: the core flop nearest its port,
chosen for all 64 chains together, nearest pairs first. The ports of the eastern
columns lie up to 430 um east of the hub, whose segments most chains carry, and
``scan_out`` keeps half the core period outside in mission mode too, so the long
hop falls on the end flop's scan input instead, which has a whole period in shift.
A segment that ends on fabric flops reaches its end flop through a lockup latch on
``ahb_hclk``, so a chain may change clock twice, and no fabric flop drives a
``scan_out`` port. A synchronizer's first stage never ends a
chain or drives a crossing.

The chains do not meet the requirement of placement order with a lockup latch
wherever a chain crosses clock branches. Once an engine's tree is built, its
chains are reordered by clock arrival in 8 ps bins (design review D7), so that
each shift path is captured by a clock no later than its launch clock. They then
cross leaf nets and gated branches of the engine's tree with no latch between
them. The top's segments are ordered by placement and get a latch only where
the clock root changes, so they cross the hub, link-port and spine-column
branches of core_clk without one. Shift hold at these crossings rests on the
chain order and on hold buffers. ``make scan-branches`` counts the crossings on
each level's database and fails while any lacks a latch.

Resets
------

Each clock domain has its own reset.

``core_rst_n`` is synchronized on both edges. Two synchronizer flops feed the
port stage, which clears ``snap_ready`` and ``res_valid``; one cycle later the rest
of the core logic enters reset. So neither link port can complete a transfer on
the edge where the logic behind it enters reset, and both ports are low for the
whole reset. On release the logic leaves reset first and the ports follow from it.
The synchronized reset then stays asserted for 16 more core cycles after the
synchronizer releases it (20 cycles after the input rises), so that the fabric
side sees the core-in-reset flag. Every core flop uses
a synchronous reset, and the engines take the synchronized reset through the spine
registers and register it once more beside their pin, like every other engine
input. The minimum length of ``core_rst_n`` is 4 core cycles with
``core_clk`` running.

``ahb_hresetn`` is deasserted synchronously to ``ahb_hclk``, as AMBA requires, and
is used directly as a synchronous reset, so a transfer in the first cycle after it
is served. Its minimum length is 2 fabric cycles.

``tap_trst_n`` resets the TAP controller and the test-mode register
asynchronously, as IEEE 1149.1 requires, so they are correct even with TCK
parked. Its minimum length is 10 ns.

What a reset of one domain alone does:

============== ==================================================================
reset          effect
============== ==================================================================
core alone     frames in flight, loaded snapshots and the result being sent are lost; ``snap_ready`` and ``res_valid`` are low during the reset; counters and ``MALFORMED`` clear; the core configuration returns to defaults and is refreshed from the fabric registers within 30 ns of the end of the reset stage; AHB accesses to core-side registers answer ERROR while the fabric sees the core in reset; a BIST run is abandoned (done and fail bits clear); no BIST run starts when the reset ends, even with the TAP held in Run-Test/Idle with MBIST_START
fabric alone   the fabric registers return to defaults; a core-side access in progress is dropped; the core keeps running and receives the default configuration within 30 ns of the release of ``ahb_hresetn``, at the next frame start it takes effect
TAP alone      the TAP returns to Test-Logic-Reset with IDCODE selected; ``TEST_MODE`` clears; a BIST run in progress continues and its status stays readable
============== ==================================================================

Crossings
=========

Crossings are few and named.

Configuration (fabric to core)
  The fabric sends ``CONFIG`` continuously: it copies the register into a holding
  register (which has no reset), toggles a request, and waits for the core's
  acknowledge toggle before the next copy. The core synchronizes the request,
  captures the holding register when the request changes, and returns the
  acknowledge. Because transfers never stop, the core receives the current value
  within a few cycles after either side's reset, whatever the number of earlier
  writes. The engines take the configuration at each ``cmd_start``. After a
  fabric reset the fabric waits 4 cycles before its first copy or request, so a
  holding register never changes while the core captures a request that the reset
  itself toggled.

Core-side registers (both ways)
  An AHB access to a core-side register (the counters and ``STATUS``) toggles a
  request carrying the address, for a write of ``STATUS`` the clear mask, and a tag
  bit equal to the new request level. The core acts on a request only when the tag
  matches the synchronized request, so a request toggled by a fabric reset never
  repeats the last clear. The
  core captures the requested value into a holding register with no reset, applies
  the clear, and toggles the acknowledge. The fabric holds the bus with wait states
  until the acknowledge arrives, checks the synchronized core-in-reset flag one
  cycle later, and answers OKAY with the held value or ERROR. No new request starts
  while one is outstanding.

Core in reset (core to fabric)
  A level from the core's reset stage through a two-flop synchronizer. While it is
  high, accesses to core-side registers answer ERROR without a request.

BIST start (TCK to core) and status (core to TCK)
  The start is a level from a TCK flop that is high while the TAP is in
  Run-Test/Idle with MBIST_START in the instruction register; the core starts a
  run on its synchronized rising edge. A toggle would flip on ``tap_trst_n`` alone
  and start a run. A start level shorter than two core cycles (``tap_trst_n`` soon
  after the entry into Run-Test/Idle) may or may not start a run, and a run that
  does start runs in full. Done is a level through a
  two-flop synchronizer; the 80 fail bits are held data, stable once done is set,
  and sampled on the TCK side only after done is seen. Pass is formed on the TCK
  side from the fail bits.

Test mode (TCK to both)
  ``TEST_MODE`` is static during a test and is treated as a constant in each mode.

Memory BIST
===========

The BIST controller in the hub runs March C- on all 80 macros in parallel: up
(w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0), over 128
addresses, one operation a cycle, for each of four data backgrounds (all zeros,
0x5555..., 0x3333..., 0x0F0F...). The commands are pipelined along the spine to a
collar in each macro wrapper, which compares the read data locally and keeps a
sticky fail bit. The 64-word macros ignore addresses 64 to 127. A run takes about
5,200 core cycles, against the 50,000 allowed.

BIST owns the macros, so a start first stops the link. ``snap_ready`` falls, a
result whose first beat has been offered completes, a readout in progress
finishes into the result buffer, and any other frame in flight is abandoned
without a result. The link is stopped one cycle ahead of the request, as
``snap_ready`` is decided a cycle ahead, so every beat crosses the port either
before the request or after the run. A snapshot whose beat 44 crossed before the
request is well formed and counted in ``FRAMES_IN``, even when the run abandons
it. The engines are held idle and both buffers are marked empty.
The run does not wait for the result buffer to drain, and a held result stays
offered through the run. After BIST the block returns to idle; a snapshot
interrupted by the start continues as a malformed frame, which is dropped, and
the next snapshot starts a clean frame.

Floorplan and clocking
======================

The die is a rectangle of about 2:1 with the west hub, a horizontal spine and two
rows of four engines (north row R0, south row MX, so every engine has its ports on
the edge facing the spine). Engine *p* stands in column *p* mod 4, and engines 0
to 3 form the north row. The link is on the west edge, the AHB and TAP ports on
the north edge and the scan ports on the south edge. The scan ports of each
engine column stand under the plain space west of it (the hub for column 0, a
channel for the others), so that the chains run up the hub and the channels and
never cross an engine. Engines route on M1 to M6
with their supply pins on M6, the top's signals go up to M7, and M8 and M9 carry
power. The figures of the floorplan are derived in the section Size and floorplan
once the first synthesis has counted the cells.

Inside an engine the ten macros stand in two rows of five toward the edge away
from the spine. Every column is placed MY, so its pins face east, and each column
has a pin channel of its own, 15.4 um wide, on that side. The lanes and the
rotator fill the band between the macros and the spine edge, and the port
registers sit along the spine edge. A density cap of 70% over the channels keeps
most lane logic out of them during global placement, because nets from cells
placed there cross the macros east and west, where only M6 is free. A cap of 50%
pushed the band below the macros to 0.89 density and slowed detailed routing
(run ``engine-route-2``). We first had facing
pairs (R0 and MY) sharing 10 um channels, and global routing overflowed over the
middle macros (run ``engine-route-1``).

The macros take their clock from a branch of their own, picked after the tree is
built so that their clock pins sit about 50 ps ahead of the mean lane flop. Only
branches that reach ``core_clk`` through buffers alone qualify, since the trees
below the clock gates are switched (design review D8). In the
first tree the register files landed within 25 ps of the mean instead (283 to
313 ps against a mean of 309 ps at the slow corner), so their 50 ps hold time is
met by the hold repair rather than by the early branch.

The record fields have two groups of 18 clock gates, and every gate of a group clocks
the same 64 lanes. The tree builder puts each gate and its root buffer at the lanes'
centroid, so 36 clock drivers would share a few square micrometres and crowd the
router there. The clock stage spreads each group over a grid of six by three
places, 3 um apart and eight rows high, once the trees are built.

Power
=====

Bumps for each rail stand at a 50 um pitch over the whole outline, VDD and VSS
interleaved half a pitch apart in both directions. The top grid is a mesh of wide
M8 and M9 straps, fed over each bump's 16 um pad rather than at one point, with
M7 straps down to the engines' M6 supply pins and to the hub's own grid. The
static drop must stay within 3% per rail at 1.25 times the peak load. Sign-off
analyses the drop at the workload's power, so the limit there is 3% / 1.25 =
2.4%, shared as 2.0% for the top grid and 0.4% inside an engine because the two
drops add. The peak case is the workload: every engine iterating on worst-noise
frames while the next snapshot loads. Each SRAM macro counts as 2 mW in this
analysis.

Sign-off reads the power of a macro from its Liberty, and the kit's fake register-file
view charges 1.345 pJ on every edge of both clocks, which is about 6 mW a macro at
1.0625 GHz. The sign-off configuration therefore points at a run-time copy of that view
without its internal power groups (``scripts/macro_power_view.py``, ``make
macro-views``) and adds 2 mW to each register file. The timing tables are the kit's.
Sign-off runs before ``engine-ir-9`` read 6 mW a macro, 85.1 mW an engine.

Power at the workload
---------------------

The estimate comes from the first placement, with the activity of the workload's
steady window (run record ``power-estimate-1``). The engine was read after its
clock tree, the top with ideal clocks, so the top's own tree is not in its figure.
Both rest on typical-only SRAM views and on activity set at the registers and
propagated through the logic, so they are estimates.

=================================== ============ ============
figure                              TT, 0.7 V    SS, 0.63 V
=================================== ============ ============
engine cells (tree included)        36.6 mW      30.6 mW
engine SRAMs (10 x 2 mW)            20.0 mW      20.0 mW
engine                              56.6 mW      50.6 mW
top's own cells                     10.7 mW      9.1 mW
total (eight engines and the top)   463 mW       414 mW
density over the die                3.2 W/mm2    2.9 W/mm2
density over an engine              3.9 W/mm2    3.5 W/mm2
=================================== ============ ============

The engines carry 98% of the power, so the grid is sized for the engine's
density. At TT the block draws 0.66 A, and over an engine the current density is
56.6 mW / 0.7 V / 14,631 um2 = 5.5 uA/um2. Each bump of a rail serves 50 x 50 um,
which is 14 mA over an engine.

Engine grid
-----------

The engine's supply pins are its M6 straps, 0.288 um wide every 5.4 um, which the top's
M7 straps cross. Below them run M5 straps every 2.7 um, and the M1 and M2 rails of the
rows. The rails are the weak part. Each is 0.018 um wide, about 28 ohm/um for the pair,
and a cell reaches the nearest M5 strap over a rail run and a stack of three single vias
(V2 to V4, about 46 ohm). In ``engine-eco-7``, with M5 every 5.4 um, a register-file
clock buffer (BUFx6f, 30 uW) at the end of a row beside a macro's keep-out dropped
6.1 mV against the engine's 2.8 mV, while the lanes stayed under 2.7 mV. Halving the M5
pitch halves the longest rail run and doubles the stacks, and those buffers now stand on
a VDD strap. Over the macros the M5 straps are 0.216 um wide, since a macro's 2 mW comes
up through two straps a net. A probe of this grid on the placement of ``engine-eco-7``,
with sign-off's powers, read 0.28% on VDD and 0.23% on VSS against 0.87% and 0.90% for
the old grid (run record ``engine-ir-9``).

Top grid
--------

We treat the M8 and M9 straps of one rail as a sheet. A layer of straps of width
*w* at a pitch *p* per rail has a sheet resistance of Rs x *p* / *w* along the
straps, with Rs = 0.4 ohm a square on M7 to M9 (the kit's extraction rules give
0.40 on M7 and 0.34 to 0.36 on M8 and M9, and sign-off takes 0.4 on M9). For a bump
of a square lattice of pitch *L*, replaced by a disc of the same area (radius
*b* = *L* / sqrt(pi) = 28.2 um) and fed over a pad of equivalent radius *a*, the
drop from the pad's edge to the farthest point is

  dV = (J R / 2) (b\ :sup:`2` ln(b / a) - (b\ :sup:`2` - a\ :sup:`2`) / 2)

A 16 um pad that covers several straps of its rail has *a* = 9.0 um, which gives
dV = J R x 275 um2. Fed at one point of one strap (*a* near the strap width), the
same grid drops four times as much (J R x 1,170 um2), which is why every point of
the rail's M9 straps under a pad is a feed point.

===== ========= ============== =============== =====================================
layer width um  pitch per rail sheet, ohm/sq   role
===== ========= ============== =============== =====================================
M9    1.6       6.25           1.56            under every pad, three straps of its rail
M8    1.6       12.5           3.13            east-west spreading
M7    0.544     10.8           0.40 (strap)    down to the engines' M6 pins and the hub
===== ========= ============== =============== =====================================

M9 sets the pad coverage. Half the bump pitch must be a whole number of M9
pitches, so that every pad sees its straps in the same place, and 6.25 um is the
widest pitch at which a 16 um pad covers three straps of its own rail (two would
leave *a* nearer 4 um). A VDD pad is centred a quarter pitch west of a VDD strap,
so a VSS pad, half a bump pitch away, sits a quarter pitch east of its own. M8 can
be twice as sparse, since it only spreads current between the M9 straps. Both stay
at 1.6 um, the width that has passed the kit's rules with the cut pitches of the
M6 to M7 and M8 to M9 connections.

The drop budget of the top is 2.0% of 0.7 V, 14 mV. The parts add up as follows:

=================================================== ====== =====
part                                                drop   share
=================================================== ====== =====
M8 and M9 mesh, R = sqrt(3.13 x 1.56) = 2.21        3.3 mV 0.48%
M7 between M8 straps, J p7 Rs p8\ :sup:`2` / (8 w7) 0.9 mV 0.12%
engine M6 pins between M7 straps                    0.6 mV 0.08%
sum                                                 4.8 mV 0.68%
=================================================== ====== =====

That leaves about 9 mV of the 14 for the hub's own grid, the vias, the top's clock
tree and the growth of the power from placement to the routed design. The plan's
grid (1.6 um straps at 25 um on M8 and M9) gives 20 mV (2.9%) by the same formula,
because a pad then covers a single strap.

The first analysis of this grid in OpenROAD's solver, with the bump points as
sources and each engine drawing 56.6 mW, read more than the formula (VDD 3.15%,
VSS 3.63%), and 1.96% and 2.45% with every M9 node as a source. So most of the
measured drop lies below M9, at the node where the solver joins each engine's
power to the grid, and the split between the levels is to be set again from the
sign-off figures of both levels, keeping the sum at 2.4%.

Size and floorplan
==================

The first synthesis (run record ``engine-place-1``) corrected the plan's size
estimate. Lanes stay at 64, since at 32 lanes a pass takes 43 cycles and 17
passes miss the 512-cycle bound.

================================ ============ ============== ========
unit                             plan, cells  synthesis      flops
================================ ============ ============== ========
engine lanes (64)                17,600       27,071         5,696
engine rotators (three)          2,700        6,310          0
engine syndrome test             1,350        853            257
engine ports, sequencer, control 2,200        5,614          862
engine wrappers and collars      (in above)   2,055          50
engine total, ABC buffers aside  24,650       about 35,800   6,856
top's own logic                  16,500       23,006         6,076
================================ ============ ============== ========

Unit counts come from a synthesis that keeps the hierarchy, and the engine
total from the flat netlist of ``engine-place-2``. A lane is 423 cells for 89 flops. The plan counted 190 gates a lane, but the
saturating add and subtract, the limit, the index compare and the running
minimum map to about 330 small ASAP7 cells. Eight engines and the top come to
about 310,000 cells, against the requirements' estimate of 190,000; both levels
stay within their locked size limits.

Engine outline
  The cells take 6,255 um2 after placement and repair. At 54% utilization
  outside the macros, with the ten macros in two rows of five and their pin
  channels, the engine needs 120.96 x 120.96 um (224 row pairs of 0.54 um, so the
  mirrored copies keep the rail pattern). Utilization outside the macros is 53.6%
  at the floorplan and 58.0% after placement.

Die
  The hub is 50.76 um wide, the four engine columns are 120.96 um with 8.208 um
  channels between them, and the spine is 26.46 um, so the die is 561.384 x
  270.54 um (0.152 mm2), a ratio of 2.08. Every engine starts on a multiple of
  0.432 um, a whole number of sites and of M5 tracks, so its M5 pins land on the
  top's tracks. With the planned 24 um hub the ranking unit and half the result
  buffer spread into the first 120 um of the spine, a strip 26 um tall, and their
  nets overflowed it by about 15,000 edges, spilling over the column 0 engines
  (run ``top-route-2``). The wider hub holds them, and the same global route had
  2 overflowed edges.

Budgets
  The flop budget (7,000 an engine, 6,000 in the top, 62,000 in all against 64
  chains of at most 1,000) holds for the engines; the top is 76 over.
