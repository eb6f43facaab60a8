top-eco-14: hold cells on top-route-13's routed top, placed from sign-off's own timing
=======================================================================================

Why
---

``top-route-13`` missed hold in sign-off where ``top-eco-11`` had met it: -17.2 ps at the
slow corner on 119 endpoints (``res_ready`` into ``u_result.next_beat_q[2]`` and the result
registers), -10.6 ps at the typical and -10.8 ps at the fast corner (``snap_data[447]`` into
``u_link_input.data_q[447]``), in every mode, with setup -4.0 ps on five link inputs. The ECO
stage had ended its own reading at hold -28.3 ps, and its last hold pass inserted nothing.

Diagnosis
---------

Read on ``top-route-13``'s ECO database, extracted as the flow extracts (the parasitics are
the same as sign-off's, via resistances included), in sessions of our own:

=============================================================== ===========================
session                                                         hold at
                                                                ``next_beat_q[2]`` D, slow
=============================================================== ===========================
SDC read before the SPEF, slow and fast corners (as the ECO)    -28.27 ps
SDC read before the SPEF, slow corner alone                     -28.27 ps
SPEF read before the SDC, slow corner alone (as sign-off)       -17.15 ps
sign-off, func, slow                                            -17.2 ps
=============================================================== ===========================

The port budgets count from the register nearest the mean clock arrival at the time the SDC
is read (``at_mean_arrival``). The ECO stage reads its SDC before the extracted parasitics,
so it took its reference register from unextracted arrivals and timed the link against
another clock than sign-off did. The corners loaded together made no difference here. Sign-off
picks one register a corner: ``u_core_regs.malformed_count_q[4]`` (slow),
``u_rank.key_q[17]`` (typical) and ``u_result.g_word[5].word_q[62]`` (fast).

The result registers' hold and setup slack at the slow corner lie 9 to 19 ps apart
(``res_data[35]`` hold -13.7 ps and setup +22.5 ps; ``next_beat_q[2]`` -17.2 and +33.2 ps),
and their worst setup path is the same ``res_ready`` path as their worst hold path, through
the enable mux. The ECO's hold repair takes the delay cell with the most delay per area, the
HB4 (50.5 ps early and 76.1 ps late at the slow corner, measured below), and with setup kept it
could insert nothing there. The window is narrow because the top's clock comes after 617 to
712 ps of tree at the slow corner (the reference register's early and late arrival), whose 5%
derates give each end about 95 ps between its early and late arrival with no common path for
the reference, and the path's own early and late delays differ by up to 65 ps. The port
branch itself takes the result registers' clock only 10 ps (``res_data``, mean) to 18 ps
(``next_beat_q``) after the reference register at the slow corner, each taken midway between
early and late; the 121 ps in ``top-route-13.rst`` included that spread.

What changed
------------

- ``flow/crd_top/hold_ends.tcl``: one mode at one corner, timed as sign-off times it (the
  parasitics read before the mode's SDC, the test controls held as the mode holds them). It
  writes every register input's hold and setup slack, the hold cell in front of it where there
  is one (named ``hold*``, up to four single-load buffers back), the clock buffer inputs over
  300 ps of slew, and the delay of each ladder cell at that corner, measured on eight probes in
  front of result register inputs.
- ``flow/crd_top/eco_hold.tcl``, run by the ECO stage after its rounds in sessions of its own
  (``flow/crd_top/eco.tcl``, ``hold_cells``): each round extracts the database, times the
  three modes at the three corners, and gives each register input under its hold target
  (4 ps), or under its setup target (3 ps) with a hold cell in front, the chain of one to three
  ladder cells (at most one HB cell) in front of it, or with that hold cell resized as its
  first cell, that leaves the smaller of its two margins largest over every mode and corner. A clock buffer input over
  300 ps gets a BUFx8 repeater halfway to its driver. Nets with a wire closer than 0.072 um to
  the trunk's wide wires on the same layer get a rule of that spacing and are routed again, in
  the first round. Changed nets are placed and routed as in the rounds before.
- ``Makefile``: the top's ECO stage depends on both files.

The run
-------

The ECO rounds of ``top-route-13`` are unchanged, so this run starts from their result
(``top-route-13``'s ``eco.odb``, copied as ``eco_rounds.odb``), with twelve threads for the
edit session and its router and four for each timing session, three at a time. The engine is
``engine-eco-10``'s, with the views of ``engine-route-12``.

Ladder delays at the slow corner before the first round (early / late, ps): BUFx3 SLVT
13.3 / 18.4, BUFx2 SLVT 14.0 / 19.6, BUFx6f 14.8 / 21.8, BUFx2 16.5 / 23.7, HB1 18.7 / 25.1,
BUFx4 SLVT 19.6 / 25.7, BUFx4 22.9 / 31.1, HB2 28.3 / 40.2, HB3 38.7 / 57.6, HB4
50.5 / 76.1.

Each round's timing is the worst over the three modes, in sessions of our own:

======== ============================== ============================== =========================
round    timing at its start            changes                        detailed route
======== ============================== ============================== =========================
1        hold -18.8 ps slow (148        251 inputs given a chain, 2    962 nets; 3,734, 565,
         inputs under 0), -10.9 ps      left; 397 cells added, 67 hold 353, 3, 0 violations;
         typical (70), -10.8 ps fast    cells in front resized; one    39.9 min
         (72); setup -4.0 ps slow (5);  BUFx8 repeater on
         3 ``ahb_hclk`` inputs over     ``clknet_3_2_0_ahb_hclk``; 10
         300 ps of slew (331.7 ps)      nets beside the trunk given
                                        its spacing
2        hold -2.3 ps slow (1 input),   12 inputs, 3 left; 10 cells    190 nets; 3,077, 432,
         +3.4 ps typical, +4.6 ps fast; added, 6 resized               192, 8, 0; 37.9 min
         setup met; no clock input
         over 300 ps
3        hold +0.9 ps slow, +3.1 ps     20 inputs, 10 left; 22 cells   213 nets; 2,972, 376,
         typical, +4.1 ps fast; setup   added, 6 resized               206, 2, 0; 33.1 min
         -2.3 ps slow (2 inputs)
end      hold +1.2 ps slow, +5.6 ps     (three rounds done)
         typical, +4.5 ps fast; setup
         -2.3 ps slow on 4 inputs
======== ============================== ============================== =========================

The hold cell rounds took 2 h 9 min, and final and GDS a minute each. The top has
429 more cells (``hold_eco_*``) and one clock repeater. The setup misses left at the end are all
result registers, func and bist at the slow corner, each with a cell of the rounds in front
of it. Their hold in shift mode is 3.8 ps lower than in func, since that mode's reference
register differs.

================= ========== ========== ========== ==========================================
input             setup      hold func  hold shift why it stays
================= ========== ========== ========== ==========================================
``res_data[25]``  -2.34 ps   +8.7 ps    +4.9 ps    every ladder cell takes 13 to 15 ps early
                                                   and 18 to 22 ps late, so none fits between
                                                   shift's hold and func's setup
``res_data[35]``  -0.90 ps   +8.3 ps    +4.6 ps    as above
``res_data[73]``  -0.69 ps   +16.7 ps   +13.0 ps   its cell is already the ladder's fastest;
                                                   only taking it out would help, and that
                                                   stopped the incremental global route
                                                   (GRT-0703) in a trial of this stage
``res_data[110]`` -0.02 ps   +25.2 ps   +21.5 ps   got its cell in the third round, and no
                                                   round was left to resize it
================= ========== ========== ========== ==========================================

The ten nets that ran closer to the trunk's wide wires than 0.072 um were routed again with
a rule of that spacing in the first round and came back as close: the router keeps neither
the trunk's rule nor theirs there.

Sign-off
--------

``signoff run signoff/crd_top.toml -j 14 --record --out build/signoff-top`` (about 60
minutes, with the project's own checks beside it): **SIGNOFF FAIL crd_top**, 24 checks
passed; failed ``electrical``; open ``routing``, ``ir``, ``drc`` and ``slack``.

=============================== ============================== ==============================
check                           ``top-route-13``               ``top-eco-14``
=============================== ============================== ==============================
hold, worst mode and corner     -17.2 ps (119 endpoints at     +2.95 ps, every mode and
                                the slow corner), -10.6 ps     corner
                                typical, -10.8 ps fast
setup, slow corner              -4.0 ps (5 link inputs)        -2.3 ps (4 result registers,
                                                               3.9 ps in all)
``electrical``                  open: two ``ahb_hclk`` cluster passes; fails only on its
                                buffers at 331.7 ps of input   pending row, which has been
                                slew                           removed
``routing``                     13 M4 spacing markers          16 M4 spacing markers
``drc`` ('tool:')               1,583 M4.W.3                   1,583 M4.W.3
``ir`` ('tool:')                3.30% VDD, 2.64% VSS           3.30% VDD, 2.64% VSS
power                           399.4 mW                       399.5 mW
cell area                       4,709.9 um2                    4,749.2 um2
=============================== ============================== ==============================

``slack`` reads setup -2.341 ps at ``res_data[25]``, 4 of 10,387 endpoints, 3.9 ps in all,
in func and bist, the same four inputs as the stage's own final timing. The routing markers
lie between ``clock_trunk_root`` or ``clock_trunk_0`` and wires 0.024 um beside them
(``_00382_``, ``_03917_``, ``_05492_``, ``_18478_``, ``net6307``, ``net6438``, ``net6644``,
``net6768``, ``net8104``, ``clock_hub_buffer_balance_net_7``, ``tap_leaf_1_net``), at
x = 27 to 240 um; the router moved the trunk's own wires there as well.

Own checks
----------

With this top's sign-off netlist and parasitics and ``engine-eco-10``'s (the engine's
sign-off folder of ``engine-route-12``):

- ``make flat-timing`` (FAIL): setup -2 ps on 3 endpoints at the slow corner in func and
  bist; hold met everywhere, +5 ps (slow) and +4 ps (fast) in func and bist, +3 ps and
  +7 ps in shift; shift setup +731 ps.
- ``scripts/port_clock.tcl``, run as ``make port-clock-top`` runs it, on the final database
  with the slow corner's sign-off parasitics (FAIL): link port register skew 27.9 ps against 20 ps, the link
  registers within 19.7 ps of the mean (passes), the spines of columns 0 to 3 at +36.1,
  -0.7, -63.6 and -52.5 ps from their engines against 30 ps, as on ``top-route-13``.
- ``make scan-branches`` (FAIL): the same counts as ``top-route-13`` (engine 4,102 leaf-net
  changes without a latch; top 3,563, of which 67 latched).
- ``scripts/check_targets.tcl`` on the final database (FAIL): SLVT 3.9% of the top's cells, 3.2% overall; engine start
  utilization 52.3% and the drop sum 3.59%, as before.
- ``make engine-in-top`` (PASS): the engine in the top's GDS is the engine's own, 145
  cells, 35 layers and 703,537 shapes, placed eight times.
- ``make scan-view`` (PASS): 64 chains of 950 to 951 flops, balance 0.11%, 67 lockup latches.
- ``make scan-flush`` (PASS): 64 chains, 79,993 bits in 2,200 shift cycles on the netlists.
- ``make handoff-tap`` (PASS): the TAP sequences, and the memory BIST from the TAP (done
  after 7,162 core cycles), on the RTL and the netlists.
- ``make xcheck`` was not run again: the RTL is that of ``top-route-13``, where it passed.
- ``make ir-top`` was not run on this top.
