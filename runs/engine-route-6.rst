engine-route-6: record field gates spread, detailed route converged
==================================================================

``make build/crd_engine/routed.odb`` from the placed database of
``engine-route-5`` (same synthesis, md5 ``e05654f7``), twelve threads for every
stage.

Cause
-----

The detailed route of ``engine-route-5`` took nine passes and about 4 h 25 min on
eight threads and still had 15 violations. From the fourth pass on, each pass
spent 20 to 40 minutes on one worker. Every violation left after pass 8 lay in one
2 um square near (66, 33) um:

::

    violation type: Short
        srcs: net:clknet_0_finished_clock\[14\] net:finished_clock\[14\]
    violation type: Metal Spacing
        srcs: net:delaynet_10_core_clk net:finished_clock\[14\]

The eight by eight micrometre box around it held the 18 clock gates of the
finished record fields (``g_record_gate[*].u_finished_gate``), their 18 BUFx12f
root buffers, three BUFx16f and eight BUFx8 tree buffers. At placement these gates
were spread over 23 x 7 um, but the tree builder moves each gate, with its root
buffer, to the centroid of its sinks, and all 18 clock the same 64 lanes. The
other group of 18 gates (prefetch and old record planes) was stacked the same
way near (61, 96) um.

Fix
---

``flow/crd_engine/clock.tcl`` moves each group, after the trees are built, onto a
grid of six by three places, 3 um apart and eight rows (2.16 um) high, about the
group's centroid, with each gate's root buffer 1.2 um east of it, and legalizes.

::

    spread 18 gates about 65.265 34.28
    spread 18 gates about 60.976 96.188

Results
-------

After the tree and its repair, with placement parasitics, setup was +5.4 ps and
hold +4.6 ps, with 3,970 hold buffers. At global route (40 ps setup, 15 ps hold
and 20% slew margin):

=============================== ========== ========== ========== =================
step                            setup WNS  setup TNS  hold WNS   buffers
=============================== ========== ========== ========== =================
before repair                   -113.5 ps  -9.07 ns   -20.6 ps
after repair                    +26.7 ps   0          +7.9 ps    99 slew, 113 setup,
                                                                 207 hold
=============================== ========== ========== ========== =================

Both margins were short of their aim (RSZ-0062 and RSZ-0064). Global route had no
overflow, with M2 at 50.8% and M3 at 65.5% of capacity.

Detailed routing converged in nine passes, 2 h 06 min on twelve threads with a
peak of 20.6 GB, against more than 4 h 25 min without convergence before:

====== ===================== =====================
pass   ``engine-route-6``    ``engine-route-5``
====== ===================== =====================
0      31,559 (25.6 min)     30,714
1      7,896 (30.5 min)      8,096
2      7,304 (23.6 min)      7,774
3      539 (15.9 min)        731
4      29 (6.2 min)          151
5      9 (5.8 min)           60
6      6 (4.4 min)           50
7      6 (4.3 min)           29
8      0 (9.9 min)           15
====== ===================== =====================

The last violations were scattered over the die, two of them on the root nets of
the spread gates (``clknet_0_finished_clock[9]`` and ``[15]``) against VDD. Total
wire length is 498,118 um with 647,463 vias.

The flow's make run then started the clock stage again on eight threads (the
reason was not found), and it was stopped during the global-route stage. The
clock and repaired databases in the build folder therefore come from that
partial run, while ``global_route.odb`` and ``routed.odb`` are the twelve-thread
results above. The stages after detailed routing were run by the stage scripts.

ECO stage (engine-eco-6)
------------------------

The ECO stage read the routed engine, extracted, at both corners:

::

    eco: routed, extracted
    worst slack max -22.2
    tns max -172.0
    worst slack min 9.0
    eco: 6 slew and 0 capacitance violations
    eco: clock pin slew 41.840481 ps

so it repaired: 19 slew buffers, 5 setup buffers and 11 cells resized (10 of them
Vt swaps), no hold buffers. With the changed nets still on their old parasitics it
read +10.4 ps setup and +9.0 ps hold, with 2 slew violations, and 92 routed nets
were routed again.

The first detailed route of the ECO stopped in pass 0 with

::

    [ERROR DRT-1231] Pin ld_data_q\[46\]$_DFF_P_/SE does not have access point

and the stage destroyed that net's wires (``net1156``) and routed again, as it
is written to. The second route went 2,103, 1,185, 1,163, 975 and then stayed at
959 violations for the remaining 60 of its 64 passes (354 shorts, 288 end-of-line
keep-outs, 212 metal spacing, most of them on M2 and M3 around nets such as
``old_load[8]`` and ``old_load[16]``). Extracted, that layout read +7.7 ps setup
and +4.8 ps hold with 2 slew violations, but the stage wrote it as ``eco.odb``
regardless, and the later stages took it up to a sign-off run, which was
stopped. The stage now fails when its route leaves any violation
(``check_route`` in ``flow/crd_engine/eco.tcl``). Run on this route's report, the
check fails with ``eco: detailed route left 959 violations``, and it passes on an
empty report.

Where the 959 violations come from was not found in this session. For the sign-off
below, ``eco.odb`` was made a copy of ``routed.odb`` by hand, so the engine is signed
off without the ECO's repair, at its extracted -22.2 ps.

Layout
------

.. image:: ../doc/images/crd_engine_routed.png

The routed engine with its fillers, drawn by ``scripts/layout_picture.py`` from
``final.def``: the ten register files in two rows of five along the edge away from
the spine, the lanes and rotator in the band toward the spine edge.

Sign-off
--------

``signoff run signoff/crd_engine.toml -j 10``, every mode at the slow, typical and
fast corners, on the routed database without the ECO (34 min):

::

    SIGNOFF FAIL crd_engine (not signed off): 24 passed; failed: clocks, record;
      open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults
    fail setup/func/SS: -0.02219 ns (at least 0), g_check_memory[2].u_sram.u_macro/rdata_out[16]
      to g_lane[16].u_lane.q_value_q[1]$_SDFF_PN1_/D; 18 of 14538 endpoints miss, by 0.172 ns in all
    fail slew/func/SS: 4 pins over; worst g_record_gate[8].g_direct.u_old_gate.u_icg/ENA 0.3349 ns
    fail drop/VDD: 0.95886 % (at most 0.4), 6.71 mV at g_llr_memory
    fail pending/*: nothing fails under the pending row crd_engine:clocks: remove the row

Equivalence, the gate-level runs, DRC, LVS, routing, power, crossings, mutants,
coverage, bench and the constraint checks passed. Against ``engine-route-4``:

=================== ===================== =====================
figure              ``engine-route-4``    ``engine-route-6``
=================== ===================== =====================
setup (SS)          -65.6 ps, 143 ends    -22.2 ps, 18 ends
hold (FF)           -12.8 ps, 95 ends     +9.0 ps
slew over 320 ps    136 pins (SS)         4 (SS), 2 (FF)
clock pin slew      62.0 ps (TT)          meets 60 ps
equivalence         failed                passed
gate-level runs     failed                passed
cell area           6,604.8 um2           6,785.2 um2
power (workload)    84.6 mW               85.1 mW
=================== ===================== =====================

The clocks check failed only on its pending row, which has been removed. The
record check failed because ``runs/signoff.csv`` still holds the figures of
``engine-route-4``: this run was not made with ``--record``. The static drop
(0.96% VDD, 0.93% VSS) is unchanged against the 0.4% share.
