==================================
Chase re-decoder: design review
==================================

The architecture plan was reviewed against the requirements before any design
work, by working concrete cases through it. Findings R1 to R12 come from that
review, S1 to S5 from a second reading of the plan, and D1 to D13 from our own
work on the specification, the model, the RTL and the layout. Each row gives the failing
case, its severity, what the design does about it, and the run or check that
covers it. Bench runs are named after their ``+test=`` argument in
``tb/crd_tb.sv``.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With P stored between passes, a lane needed five record sets or a turnaround of
       five cycles, which gave a frame of 461 cycles (over 448) or broke the flop budget.
     - high
     - Q is stored between passes, so phase 2 needs only the new record of the layer
       being finished and the sign of the Q just read; the next old record is
       prefetched over the whole pass. A pass is 23 cycles.
     - bench ``workload`` (frame interval, bit-exact results at the cap)
   * - R2
     - With P stored, an old record had to live through the next pass, so pass 1
       needed a sixth slot for the decoding frame (420 words against 384).
     - medium
     - With Q stored, an old record is dead once its pass's stopping test has resolved;
       five slots serve the decoding frame and four the loading one.
     - bench ``workload`` (next snapshot loading in every pass); slot-use assertion in
       the reference model
   * - R3
     - A check beat is seven 64-bit words and the check macros take at most three a
       cycle, so at one beat a cycle the engines' load registers are overrun.
     - medium
     - The top paces ``snap_ready`` by beat type from the engines' exact schedule; check
       beats are at least six cycles apart.
     - bench ``link`` and ``workload`` (``snap_valid`` held high), check-beat spacing
       assertion in the bench
   * - R4
     - The stopping test needs the other two layers' syndromes and resolves two to three
       cycles after the pass, when the next pass might already overwrite column 0.
     - low
     - Two more sign rotators and 256 syndrome flops; the first write-back of the next
       pass comes after the flag.
     - bench ``cases`` (set ``converge``, one frame for each pass 0 to 16)
   * - R5
     - A release synchronizer on ``ahb_hresetn`` drops the first transfer after reset;
       TMS at the first TCK edges after TRST is ignored; a TAP reset with TCK parked
       never happens; ``snap_ready`` stays high as the core enters reset.
     - high
     - ``ahb_hresetn`` is used directly as a synchronous reset, TRST resets the TAP
       asynchronously, and the link ports are forced low during the core reset.
     - bench ``reset_core``, ``reset_fabric``, ``reset_tap`` and ``tap``
   * - R6
     - After a core reset alone the configuration returns to defaults while the fabric
       register keeps the written value; a counter read during a core reset hangs the
       bus; a short core reset during a counter handshake lets the fabric sample a
       changing holding register.
     - high
     - Configuration is sent continuously, core-side accesses answer ERROR while the core
       is in reset, the fabric checks the core-in-reset flag one cycle after the
       acknowledge, and each reset has a stated minimum length.
     - bench ``reset_core`` (access during the reset and a reset in each cycle of a
       counter transfer), ``reset_min``
   * - R7
     - TDO launches on the falling edge, so a 10 ns output delay against the next rising
       edge leaves a required time before the launch.
     - medium
     - The output delay of ``tap_tdo`` and ``tap_tdo_en`` counts from the falling edge.
     - sign-off timing of the TAP ports in every mode; bench ``tap`` checks that TDO
       moves only on the falling edge
   * - R8
     - Stopping the winner's readout when ``res_ready`` falls takes longer than the
       readout, so beats are lost.
     - medium
     - A result buffer of a whole result in the top; a full buffer holds the next
       decision, and so the engines.
     - bench ``link`` (random stalls, mid-result included, hold and order assertions)
   * - R9
     - MBIST_START during traffic overwrites both buffers while beats are still accepted,
       and done and pass cross separately.
     - medium
     - A BIST start stops the link, lets a started result finish, abandons other frames,
       and empties both buffers; pass is formed on the TCK side after done is seen.
     - bench ``bist`` (start mid-traffic, then a clean frame)
   * - R10
     - The macros alone make about 1.25 W/mm2; a grid fed at one point per bump drops
       more than the top's whole share.
     - high
     - Bumps fed over their pad footprint, wide M8 and M9 straps, a power estimate at the
       first placement, and the split set again from the first measured drops.
     - power estimate at placement (``power-estimate-1``: 463 mW at TT, 3.2 W/mm2 over
       the die); the top grid was derived from it, and OpenROAD's analysis at placement
       still read 3.15% on VDD and 3.63% on VSS with the engines as point loads; sign-off
       ``ir`` at both levels after routing
   * - R11
     - Ten macros in one row left 4 um pin channels, the halos were not counted, and
       104 um is not a multiple of the row pair.
     - medium
     - Engines of 224 row pairs, macros in two rows of five, each column with its own
       15.4 um pin channel (see D6), and a clock branch of their own for the macros.
     - engine placements (``engine-place-1``, ``engine-place-2``); global route without
       overflow and hold buffers after the tree (``engine-route-1``)
   * - R12
     - A 14 um spine holds about 380 tracks for about 600 east-west nets.
     - medium
     - A 26 um spine.
     - top global route (``top-route-2``): no overflow with the 26.46 um spine once the
       hub holds the ranking unit and the result buffer (see D9)
   * - S1
     - A snapshot record at magnitude 63 and a posterior of -63 store Q as -63, and readout
       computes -63 + 63 = 0, which decides 0 in a frame flagged as converged.
     - high
     - Messages are limited where used; the limit is 31 (see D1), which meets the bound of
       62 that the readout needs.
     - bench ``cases`` (set ``saturate``, four frames that flip without the limit);
       model test ``test_readout_needs_the_message_limit``
   * - S2
     - In shift, chains pass between ``core_clk`` and ``ahb_hclk``; with the clocks
       declared asynchronous those paths are not timed, and a tester skew near half a
       period loses or repeats bits.
     - high
     - In shift the two clocks are synchronous with aligned edges and a stated tester
       skew of 1 ns, entered as inter-clock uncertainty; only TCK stays asynchronous.
     - ``signoff run --early`` in mode shift (constraints); shift timing after routing not
       yet run
   * - S3
     - An asynchronous core reset either changes ``snap_ready`` inside the decoder's
       budget or lets a beat transfer on the edge that resets the logic behind it.
     - high
     - Both edges of ``core_rst_n`` are synchronized; the link port flops clear one cycle
       before the logic behind them.
     - bench ``reset_core`` (ports low within three edges);
       ``tb/unit/crd_reset_control_tb.sv`` (port reset leads by exactly one cycle)
   * - S4
     - After a fabric reset alone the core's configuration depends on whether an odd or
       even number of writes came before.
     - high
     - Configuration transfers never stop, and the fabric waits four cycles after its
       reset before the first one.
     - bench ``reset_fabric`` (odd and even numbers of writes, then a frame that shows
       the cap)
   * - S5
     - MBIST_START while a result is stalled mid-way can drop ``res_valid`` without
       ``res_last`` and corrupt the merger's next frame.
     - medium
     - A result whose first beat has been offered always completes; BIST takes the
       macros only after a readout feeding the result buffer has finished.
     - bench ``bist`` (start during a stalled result)
   * - D1
     - With messages up to 62, a noise-free frame whose posteriors saturate collapses to
       Q = 1 and flips every bit within two iterations (every constant channel value
       from 5 to 63 in the reference model).
     - high
     - Messages are limited to 31, half the posterior range.
     - model test ``test_message_limit``; all case sets are generated with the limit
   * - D2
     - The stopping test of pass 0 sees the flipped snapshot in natural order, which is
       no layer's alignment, so it would need a third sign rotator.
     - low
     - Layer 3 of the shift table has every shift at zero, so natural order is the
       layer-3 alignment.
     - bench ``cases`` (frames converging in pass 0)
   * - D3
     - The core-register request toggles when the fabric is reset, and the holding
       register still carries the last STATUS clear, so the clear is applied twice.
     - medium
     - The request carries a tag equal to its new level, and the core acts only when the
       tag matches.
     - bench ``reset_fabric``; a mutation without the tag fails the hub's unit bench
   * - D4
     - A BIST start sent as a TCK toggle flips on ``tap_trst_n`` alone and starts a run.
     - medium
     - The start crosses as a level that is high in Run-Test/Idle under MBIST_START.
     - bench ``tap`` and ``bist`` (TRST during traffic starts no run)
   * - D5
     - The engine's sign-word write-backs use one check macro in every column cycle, so
       during a decode a check beat cannot take three words a cycle.
     - medium
     - Load words have priority over the engine's own plane writes and drain within five
       cycles; the top spaces check beats by six.
     - drain assertion in the engine; bench ``workload``
   * - D6
     - Facing pairs of macros sharing a 10 um pin channel, with 23.5 um gaps behind the
       pairs, filled with lane and rotator logic whose nets crossed the macros on M6
       alone: 5,230 overflowed edges at global route, over the middle columns.
     - high
     - Every column MY with its own 15.4 um channel, a density cap over the channels
       during global placement, and a layer adjustment of 0.15.
     - ``engine-route-1`` (overflow 3,165 to 77 at placement), ``engine-route-3`` (no
       overflow after the tree at a 70% cap)
   * - D7
     - Scan chains stitched at placement hop between branches of the clock tree, so shift
       paths fail hold at the fast corner: 7,968 hold buffers in the engine.
     - medium
     - Chains reordered after the tree by clock arrival, latest first, and a hold margin
       of 5 ps instead of 12.
     - ``engine-route-1``, ``engine-route-3`` (3,904 hold buffers after the tree)
   * - D8
     - The engine's clock stage chose each register file's clock branch by arrival alone,
       and four of ten landed below a clock gate, so those register files were clocked
       only while the gate was open. The workload failed on the final netlist.
     - high
     - Only branches that reach ``core_clk`` through buffers alone are taken; an ECO stage
       moves any register file clock buffer found on a gated branch.
     - sign-off ``equiv`` and ``gatesim`` on the routed engine (``engine-route-4``)
   * - D9
     - With a 24 um hub the ranking unit and half the result buffer spread into the first
       120 um of the spine, and the scan nets from ports under the south engines crossed
       them: 31,592 overflowed edges at the top's global route.
     - high
     - A 50.76 um hub (die 561.384 x 270.54 um) and the scan ports of each column under
       the plain space west of it.
     - ``top-route-1``, ``top-route-2`` (2 and then no overflowed edges)
   * - D10
     - The top's clock stage padded each branch from placement estimates, and after
       routing the hub's registers were clocked 225 ps ahead of the spine's at the slow
       corner, so hold missed on 1,751 endpoints at the fast corner.
     - high
     - A balance stage measures every branch and engine column with the global routes'
       parasitics at both corners and trims the padding, and hold is repaired after it.
     - ``top-route-3`` (spread 52 ps slow and 31 ps fast, hold -43.6 ps on 61
       endpoints)
   * - D11
     - Two scan chains end on fabric flops, and in shift ``ahb_hclk`` may lead
       ``core_clk`` by 1 ns, so ``scan_out`` changed before the tester's core edge
       (output hold -1.113 ns).
     - medium
     - Such a chain leaves through a latch on ``core_clk``, open while the clock is
       high, placed at the port.
     - sign-off ``slack`` in shift on ``top-route-3``; scan flush on the final netlists
   * - D12
     - The bump file was generated before the hub was widened, and its ground bumps
       stopped at x = 495.8 um on the 561.4 um die.
     - medium
     - The file is written again from the floorplan settings (55 ground bumps).
     - own IR check ``make ir-top`` (``top-ir-own``)
   * - D13
     - ``res_ready`` stood at the south end of 131 result ports spread over 124 um of
       the west edge, and it steers all 128 data flops within the 329 ps that its
       budget leaves, so setup missed by 110.7 ps on the routed top.
     - medium
     - The result ports stand in 72 um south of the spine, with ``res_ready`` in
       their middle.
     - placement of ``top-route-4`` (+7.5 ps with ideal clocks). At its global route
       ``res_ready`` still misses by 103.6 ps, now behind hold buffers and a late
       leaf of the port branch, so the finding stays open
