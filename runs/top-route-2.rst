top-route-2: crd_top with a 50.76 um hub, scan ports under the hub and channels
===============================================================================

Cause
-----

The global route of ``top-route-1`` did not converge (31,592 overflowed edges
after one extra round). Its congestion report, binned by 10 um, showed two
separate patterns:

* horizontal overflow over the column 0 engines, between x = 20 and 140 um and
  y = 40 and 200 um, on 7,373 nets from the hub (x about 22 um) to cells in the
  first 120 um of the spine. Counting flops by place showed 614 of the ranking
  unit's flops and many of the result buffer's out in that part of the spine, a
  strip 26 um tall, because the 24 um hub could not hold them. Their nets filled
  the strip and the router spilled them over the engines, where the horizontal
  layers have no capacity;
* vertical overflow over every south engine, on the ``scan_in`` and ``scan_out``
  nets: their ports stood on the south edge under the engines, and their buffers
  went to the spine, so each net crossed an engine.

A probe of the clock tree at the fast corner also showed the hub branch reaching
leaves out along the spine (lockup latches and BIST stages, sorted to the hub by
module name), with 440 ps of wire on one leaf.

Fix
---

* Hub 50.76 um wide, so that the engines still start on the 0.432 um grid. The
  die is 561.384 x 270.54 um (0.152 mm2, ratio 2.08).
* Each engine column's 32 scan ports under the plain space west of it (the hub
  for column 0, a channel for the others), ``scan_en`` in the hub.
* Registers east of the hub go to their column's tap in the clock stage, so the
  hub branch stays in the hub.
* The clock stage rebuilds the timing graph after each padding edit
  (``sta::network_changed_non_sdc``), which stopped the OpenSTA error that ended
  the wider-hub trial of ``top-route-1``:

  ::

      [ERROR STA-2300] vertex scan_lockup_engine_32/D level 40 != bfs level 30

Results
-------

A trial in a scratch build (engine views from placement, adjustment 0.15) gave
2 overflowed edges after one extra round, in 12 seconds. The flow's own global
route from ``make build/crd_top/final.gds``, with the engine views from the routed
engine and the top's adjustment of 0.25, ended with none:

::

    M2              957871        279160           29.14%             0 /  0 /  0
    M3             1200000        202232           16.85%             0 /  0 /  0
    M4              920174        251233           27.30%             0 /  0 /  0
    M5              875385        128019           14.62%             0 /  0 /  0
    M6              569972        132951           23.33%             0 /  0 /  0
    M7              558698          2725            0.49%             0 /  0 /  0

The repair after global route left setup at -66.5 ps (TNS -4.37 ns) in the flow's
estimate, with hold at -176.6 ps at the fast corner, not repaired (see below).

Detailed routing converged, 1 h 42 min on six threads with a peak of 16.8 GB, and
571,982 um of wire:

====== ============
pass   violations
====== ============
0      10,208
1      1,416
2      867
3      13
4      0
====== ============

Scan stitching was unchanged: 64 chains of 950 to 951 flops and 65 lockup
latches.

Hold at the top
---------------

Hold is still not repaired at the top. The tree pads each branch with BUFx2
cells to the engines' internal arrival at the slow corner, and at the fast corner
those cells speed up more than the engines' trees (23.2 ps a buffer at the slow
corner, about 10 ps at the fast; the engine's insertion goes from 286 to 179 ps).
Branches with many padding buffers therefore drift apart at the fast corner: the
port branch, with 24 buffers, reached its registers 114 ps after the hub branch
at the fast corner in the trial. At the fast corner 1,544 endpoints missed hold
there, most of them the link input registers (448) and the result output
registers (128 and 64 on their scan inputs). A trial with hold repair at the
top stopped at the repair's buffer limit:

::

    [INFO RSZ-0046] Found 3010 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5971 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The tree must be balanced at both corners, for example with padding whose delay
scales like the engines' trees; this has not been done.

Final, GDS and the first full sign-off run
------------------------------------------

The top's ECO stage is a copy of the routed database (the top has no ECO script),
the final stage adds fillers, and ``flow/lib/gds.sh`` merged the engine's GDS
(after its ECO stage) into the top's. ``signoff run signoff/crd_top.toml -j 6
--record`` then ran in full; the checks below had reported when this record was
written, and the rest of the run (gatesim on the final netlist, drc, mutants,
levels) had not.

Passed: lock, design, size, structure, placement, equiv, bench (17 items),
power, grid, coverage, parasitics, corners, macros, lvs, routing, rtl, constrained,
exceptions and sdc.

Failed:

::

    FAIL  gatesim      fail synth/test=workload: ... %Error: crd_engine_check_control.sv:442: Assertion failed in crd_tb.dut.u_u_engine_6.u_check_control
    FAIL  crossings    fail unlisted/func: 1 crossings with no [[crossing]] entry: u_hub_control.u_ahb_slave.register_clear_q (ahb_hclk) to scan_out[62] (core_clk)
    FAIL  electrical   fail slew/func/SS: 36 pins over; worst _33081_/A2 0.6009 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -1.3698 ns, scan_lockup_engine_62/Q to u_hub_control.u_ahb_slave.scratch_q[19]$_SDFF_PN0_/SI; 137 of 16238 endpoints miss
                       fail output_setup/func/SS: -0.16817 ns, u_result.res_data[45]$_DFF_P_/QN to scan_out[57]; 15 of 231 endpoints miss
                       fail hold/func/SS: -0.15075 ns, u_engine_3/scan_out[4] to scan_lockup_engine_28/D; 1408 of 16294 endpoints miss
                       fail hold/func/FF: -0.09743 ns, u_rank.running_q[29]$_SDFFE_PP0P_/QN to u_dispatch.cmd_pos[20]$_SDFFE_PP0P_/D; 1751 of 16294 endpoints miss
                       fail hold/shift/SS: -1.3763 ns, u_hub_control.u_ahb_slave.register_clear_q$_DFFE_PP_/QN to u_hub_control.u_core_regs.request_clear_q$_DFFE_PP_/D; 1453 of 16300 endpoints miss
                       fail output_hold/shift/SS: -1.113 ns, u_hub_control.u_ahb_slave.scratch_q[18]$_SDFF_PN0_/QN to scan_out[21]
    FAIL  ir           fail drop/VSS: 4.6484 % (at most 2), 32.5 mV at u_engine_4
                       fail drop/VDD: 5.8254 % (at most 2), 40.8 mV at u_engine_1
    FAIL  clocks       fail port_skew/func/SS/core_clk: 0.12435 ns (at most 0.04705), u_spine.g_return[0].g_engine[2].g_held.fail_bits_q[7]$_DFF_P_/CLK at 0.6691, mean 0.5448; 56 of 636 port registers over
                       fail slew/func/TT: 92.832 ps (at most 60), u_hub_control.u_mbist.fail_held_q[74]$_DFF_P_/CLK; 157 of 6136 pins over

Diagnosis so far:

* gatesim: every gate-level run of the top's synthesised netlist stopped at time 0
  on an immediate assertion inside the engine's RTL. Those runs start from a
  random state, so the engine's synchronised reset and its beat strobe can both
  read 1 before any reset has been applied; the assertions need a guard that
  holds them off until a reset has been seen. The RTL has not been changed yet.
* crossings: the new port placement changed the scan order, so a different fabric
  flop now ends a chain at ``scan_out``. It is listed beside the old one in
  ``signoff/crd_top.toml``; ``signoff run --only crossings`` then passed 12 of 12.
* slack: the setup misses at the top are shift paths that func and bist still time
  (the lockup latch into a fabric flop's scan input across core_clk and ahb_hclk,
  and result registers that end chains at ``scan_out``), and the shift-mode hold
  misses are crossings between the two scan clocks that the shift constraints do not
  bound. The func and bist hold misses are the tree's imbalance at the fast corner
  described above, with no hold repair at the top.
* clocks: sign-off counts the spine registers that face the engines as port
  registers too, and they spread 124 ps from the mean at the slow corner, since
  each column's branch is padded to its engines' internal arrival; the BIST fail
  flags' clock slew (92.8 ps) comes from a leaf net that the tree left long.
* ir: 5.83% on VDD and 4.65% on VSS at the workload against the top's share of
  2.0%, worst over the engines. With the engine's own 0.96% the block is at about
  6.8% against 2.4%, so the top grid (M7 to M9 straps and their feed) must be
  designed again from these figures (R10).

Own checks on the final netlists
--------------------------------

``scripts/scan_view.tcl`` and ``scripts/scan_flush.sh`` on ``build/crd_top/final.v``
and ``build/crd_engine/final.v``:

::

    scan_view: 64 chains, 950 to 951 flops, balance 0.11%, 65 lockup latches, 0 broken
    FLUSH PASS: 64 chains, 2200 shift cycles, 79993 bits checked, longest chain 951

The same script with the hand-off sequences (``+bist=handoff/mbist.tap +measure``)
ran memory BIST from the TAP on the two final netlists:

::

    TAP PASS handoff/mbist.tap: 1116 TCK cycles, 90 TDO bits checked
    BIST PASS: done after 7162 core cycles

``scripts/check_targets.tcl`` on the final databases: SLVT 0.7% of the engine's
cells and 2.7% of the top's (limit 32%), widest plain channel 8.21 um (limit 12),
no port off its edge at either level; the engine's utilization at placement start
is 52.3% against 54 +- 1%, and the sum of the levels' drops could not be read since
the top's sign-off run had not finished.
