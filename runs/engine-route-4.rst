engine-route-4: first routed engine, tie cells spread and clock nets on M4 and above
===================================================================================

``make build/crd_engine/routed.odb`` from synthesis, eight threads to global route
and eleven for detailed routing.

Cause
-----

Detailed routing in ``engine-route-3`` fell only from 30,783 to 7,465 violations
in three passes of about 30 minutes. Two things in the database explained most of
it. The router warned about one net:

::

    [WARNING DRT-0120] Large net _37691_ has 641 pins which may impact routing performance.

That net was the single TIEHI cell that synthesis leaves for the whole level,
feeding the ``wmask`` pins of all ten register files, so one net ran through
every pin channel. The flow now runs ``repair_tie_fanout`` after global placement,
which put 640 tie cells beside their loads. The clock nets were also allowed on
M2 and M3, where the cells' pin access is; they now route on M4 to M6, as the
kit's own flow sets them.

Results
-------

=============================================== ========== ========== ===========
step                                            setup WNS  setup TNS  hold WNS
=============================================== ========== ========== ===========
after the tree and repair (placement estimate)  +5.9 ps    0          +4.6 ps
after global route, before repair               -86.8 ps   -4.60 ns   -23.1 ps
after repair and incremental global route       +0.15 ps   0          +1.2 ps
=============================================== ========== ========== ===========

The repair after global route added 776 hold buffers (2,037 in
``engine-route-3``). Global route ended with no overflow:

::

    M2              335641        169226           50.42%             0 /  0 /  0
    M3              455817        295811           64.90%             0 /  0 /  0
    M4              358367        140036           39.08%             0 /  0 /  0
    M5              379718        154643           40.73%             0 /  0 /  0
    M6              270870         82815           30.57%             0 /  0 /  0

Detailed routing converged, 2 h 18 min on eleven threads with a peak of 18.6 GB:

====== ============ ===================
pass   violations   ``engine-route-3``
====== ============ ===================
0      29,980       30,783
1      7,944        8,126
2      7,007        7,465
3      451          not run
4      70
5      7
6      7
7      0
====== ============ ===================

Total wire length is 490,881 um. The final stage first stopped on
``[ERROR DPL-0050] No fillers found for SLVTN``; the fillers now include the SLVT
ones.

Register file clocks on a gated branch
--------------------------------------

The first sign-off run on this layout failed equivalence on eight register file
clock pins, and the workload failed on the final netlist:

::

    fail macros: 8 of 1446 macro inputs differ from the synthesised netlist: g_llr_memory[2].u_sram.u_macro/rclk, ...
    error run: the workload test=workload fails on the final netlist: BENCH FAIL: 12 errors

The clock stage picks a tree net for each register file's clock buffer by its
arrival, and four of the ten picks were nets below the clock gate
``u_transfer_gate``, so those register files were clocked only while that gate was
open. The clock stage now takes only branches that reach ``core_clk`` through
buffers alone (``flow/lib/clock_branches.tcl``). This routed database was built
before that change, so a new stage, ``flow/crd_engine/eco.tcl``, mends it: it
moves every register file clock buffer that hangs on a gated branch to the
ungated branch of nearest arrival, destroys the wires of the nets it touched and
routes them again. On a database from the corrected clock stage it finds nothing
to move. Here it moved four:

::

    eco: register_file_clock_buffer_0 from clknet_0_g_lane\[0\].u_lane.old_clock\[0\] to clknet_leaf_7_core_clk
    eco: register_file_clock_buffer_1 from clknet_0_g_lane\[0\].u_lane.old_clock\[0\] to clknet_leaf_7_core_clk
    eco: register_file_clock_buffer_2 from clknet_0_g_lane\[0\].u_lane.old_clock\[0\] to clknet_leaf_8_core_clk
    eco: register_file_clock_buffer_5 from clknet_0_g_lane\[0\].u_lane.old_clock\[0\] to clknet_leaf_7_core_clk

First full sign-off run
-----------------------

``signoff run signoff/crd_engine.toml -j 4`` on this layout before the ECO stage,
every mode at the slow, typical and fast corners. Passed: lock, design, size,
placement, lvs, crossings, grid, routing, parasitics, corners, bench, coverage,
macros, drc, exceptions, constrained, sdc, mutants and goals (19 checks). The DRC
deck ran on 36 of the die's 169 windows, as sign-off samples them. Failed:

::

    FAIL  structure    fail unread_input: ... test_mode
    FAIL  equiv        fail macros: 8 of 1446 macro inputs differ from the synthesised netlist: g_llr_memory[2].u_sram.u_macro/rclk, ...
    ERROR power        error run: the workload test=workload fails on the final netlist
    ERROR ir           error run: the workload test=workload fails on the final netlist
    FAIL  electrical   fail slew/func/SS: 138 pins over; worst place3537/A 0.3995 ns (at most 0.32)
    FAIL  slack        fail setup/func/SS: -0.064705 ns (at least 0), u_sequencer.rotate_amount_q[0]$_DFF_P_/QN to g_lane[8].u_lane.rotated_q[3]$_DFF_P_/D; 94 of 14538 endpoints miss, by 1.04 ns in all
                       fail hold/func/FF: -0.000896 ns (at least 0), ... old_bit_q$_DFF_P_/QN to ... old_bit_q$_DFF_P_/SI; 1 of 14538 endpoints miss
    FAIL  gatesim      fail final/test=workload: fails from seed1, seed2, seed3, ones
    FAIL  rtl          fail registers: 2078 of 6804 registers' next states differ from the RTL
    FAIL  clocks       fail slew/func/TT: 62.009 ps (at most 60), ...prefetch_bit_q$_DFF_P_/CLK; 1 of 6856 pins over
    ERROR record       runs/signoff.csv has no row for crd_engine

Equivalence, the gate-level runs, power, IR and the comparison with the RTL all
trace back to the gated register file clocks above. The engine's ``test_mode`` port
is not read inside the engine (its clock gates open on ``scan_en``, and the reset's
test bypass sits in the top), and is now listed under ``[[allow]]`` with that
reason. The setup misses are on the rotator's control from the sequencer, with
extracted parasitics against the flow's estimate from global routes; the slew
misses are on buffers that placement inserted. Neither has been repaired on the
routed database yet.

After the ECO stage
-------------------

The ECO stage's detailed route took six passes (294, 192, then down to 3 and 0
violations), about 1 h 45 min on six threads, since each pass covers the whole
engine. ``signoff run signoff/crd_engine.toml -j 5 --record`` on the result:
equivalence, the gate-level runs (24 of 25 items, the last being the stale pending
row), the comparison with the RTL, power and DRC now pass, 20 checks in all.
Still failing, each in ``signoff/pending``:

::

    fail setup/func/SS: -0.065585 ns (at least 0), u_sequencer.rotate_amount_q[0]$_DFF_P_/QN to g_lane[8].u_lane.rotated_q[3]$_DFF_P_/D; 143 of 14538 endpoints miss, by 1.626 ns in all
    fail hold/func/FF: -0.012845 ns (at least 0), g_lane[12].u_lane.g_plane[4].old_bit_q$_DFF_P_/QN to g_lane[12].u_lane.g_plane[10].old_bit_q$_DFF_P_/SI; 95 of 14538 endpoints miss
    fail drop/VSS: 0.929 % (at most 0.4), 6.5 mV at g_llr_memory[6].u_sram.u_macro (100.3, 104.64)
    fail drop/VDD: 0.95886 % (at most 0.4), 6.71 mV at g_llr_memory[4].u_sram.u_macro (100.3, 67.92)
    fail slew/func/SS: 136 pins over; worst place3537/A 0.3995 ns (at most 0.32)
    fail slew/func/TT: 61.992 ps (at most 60), g_lane[33].u_lane.g_plane[1].g_prefetched.prefetch_bit_q$_DFF_P_/CLK

Power at the workload is 84.6 mW (the estimate at placement was 56.6 mW at TT).
The engine's static drop is 0.96% on VDD and 0.93% on VSS against its share of
0.4%, worst at the LLR register files, so the split of the 2.4% between the levels
(R10) has to be set again once the top's drop is measured. The hold misses are new
after the ECO stage's full reroute, on short scan paths inside the lanes. The
figures are in ``runs/signoff.csv``.

Not yet done on this layout: a repair of setup, hold and slew on the routed
database with extracted parasitics.
