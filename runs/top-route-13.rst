top-route-13: the top of the current RTL laid out, with compact clock leaves and full routes after repair
======================================================================================================

The top of the current RTL (the link that stops a cycle ahead of a BIST request), from
``top-route-12``'s placed database (its synthesis, floorplan, scan stitching and global
placement are those of that run) on the views of ``engine-route-12``, whose engine is
``engine-eco-10``'s count for count. Clock stage three threads, global route ten,
detailed route and ECO twelve. The stages ran as the Makefile's recipes, one after the
other, outside make (see ``engine-route-12`` for why).

Why: what stopped top-route-12
------------------------------

Read on ``top-route-12``'s balanced database with a global route of its own (slow and
fast corners together): hold -182.8 ps, TNS -40.8 ns. The 60 worst endpoints were all
``ahb_hclk`` registers of ``u_ahb_slave`` (``write_scratch_q`` D -182.8 ps, ``scratch_q``,
``config_q``, ``hrdata_q``, their SI pins), then the link input registers at -59.1 ps
(``u_link_input.data_q[434]``). The AHB registers took the clock up to 150 ps after the
mean arrival that their input delays count from, through leaf nets that ran up to 120 um
north and 350 um east of their buffers: the two ``ahb_hclk`` lockup latches at the ends of
chains 23 and 61, placed beside the core flops that they feed, had stretched the tree's
sink region. The ECO stage split those leaves (``flow/crd_top/clock_leaves.tcl``), the
clock stage did not.

The same database, run through the global route stage with its incremental routes
allowed to end congested: the hold pass on placement parasitics found 3,913 endpoints
and inserted 3,853 hold buffers (the stage had stopped there on GRT-0116); the second
hold pass, on the congested global routes, found 492 endpoints and had not ended after
24 minutes, when it was stopped.

What changed
------------

- ``flow/crd_top/clock.tcl``, after the tree:

  - ``ahb_hclk``: its lockup latches move beside the flops that feed them, and its
    registers go onto leaves of at most 12 within a span of 20 um, each behind a BUFx4
    at its cluster's centre (``move_lockup_latches`` and ``split_clock_leaves`` of
    ``flow/crd_top/clock_leaves.tcl``, which the ECO stage ran before; a leaf that the
    clock stage made is left alone there).
  - TAP leaves: clusters of at most six registers within 20 um in both directions
    (``cluster_leaves``), where groups of six along x alone had left ``tap_leaf_9_net``
    over TAP registers 79.9 ps of clock slew at the typical corner in ``top-eco-11``.
  - Registers on inner ``core_clk`` nets, beside a buffer of the tree's next level, get a
    leaf of their own (``u_spine.col_ld_data[913]`` read 63.6 ps there). The builder's
    dummy loads (``clkload*``) and clock gates do not count as a next level.

- ``flow/lib/route.tcl``: where a level sets ``route_full_after_repair`` (the top), each
  incremental route after a repair pass may end congested, and a full global route of
  every net follows, which stops the stage on any overflow that remains.
- ``flow/lib/setup.tcl``, ``move_off_blocks``: cells that repair leaves outside the core
  are brought into it, and a cell over an engine goes to the nearest place 2 um beyond
  the engine's edge that is clear of every engine and hard blockage. A first trial with
  the ``ahb_hclk`` change alone stopped in legalization (DPL-0036) on ``wire9728`` and
  ``wire9736``, BUFx16f wire repeaters that repair had put on the core's north edge
  above ``u_engine_0``, outside the rows: the nearest free rows lie in the hub 100 um
  west or the spine 120 um south, since the channels between the engines are blocked.

Clock stage
-----------

::

    clock: 8 nets split, 34 tap_leaf buffers
    clock: 20 fail_leaf buffers
    clock: 1 nets split, 1 inner_leaf buffers
    clock: 2 ahb_hclk lockup latches moved, 20 ahb_leaf buffers

The balance stage converged in four rounds, the engine columns at 652.2 to 669.8 ps
(slow) and 360.8 to 388.3 ps (fast), the top's six branches at 665.2 to 693.8 ps and
338.4 to 367.7 ps.

Global route
------------

=============================================== =============================================
step                                            figure
=============================================== =============================================
first global route                              no overflow; setup -62.8 ps (TNS -5.22 ns),
                                                hold -71.4 ps (``top-route-12``: -182.8 ps)
after setup repair                              0 ps (11 buffers, 334 cells resized)
hold on placement parasitics                    3,981 endpoints, -84.5 ps
                                                (``u_spine.hd_data_q[97]`` SI); 4,098 hold
                                                buffers
cells moved into the core or off the engines    427
full route after the hold pass                  no overflow; hold -13.9 ps (547 endpoints)
second hold pass (keeps setup)                  55 cells resized, hold unchanged
full route at the end of the stage              no overflow; setup -3.98 ps (one endpoint),
                                                hold -64.4 ps
=============================================== =============================================

The hold misses at the end of the stage are again ``ahb_hclk`` registers of the AHB slave
at the fast corner (``hrdata_q[30]`` D -64.4 ps, ``hrdata_q[23]`` SI -63.3 ps, others),
read with a global route of its own on the stage's database. The clock of
``hrdata_q[30]`` reaches its cluster buffer ``ahb_leaf_11_buffer`` 210.3 ps after the
H-tree buffer ``clkbuf_3_3_0_ahb_hclk``, whose net carries 47.8 fF: the H-tree was built
while the latches still stretched the sink region, so its last buffers stand far from the
registers that the clusters now gather. Moving the latches before the tree is built
would shorten those nets; this run leaves the misses to the ECO's hold repair on the
extracted wires.

Detailed route
--------------

Twelve threads, from the global route above: 12,059, 1,720, 1,246, 54, 2, 1, 1 and 0
violations in 52 min 27 s of routing (54 min for the stage), peak 21.1 GB, 584,230 um of
wire.

ECO
---

``flow/lib/eco.sh`` on the routed top, twelve threads, the engine views of
``engine-route-12``. The balance session, on the extracted routed top, read the engine
columns at 650.6 to 738.3 ps (slow) and 358.6 to 441.9 ps (fast) and the top's six
branches at 649.2 to 747.0 ps and 328.4 to 413.7 ps; with targets of 692.6 ps and 376.0 ps
it added or took out 15 padding buffers (hub, link ports and spine 0 +3 each, spines 1 to 3
-1, -3 and -2), which leave the branches -24.7 to +24.7 ps (slow) and -18.2 to +18.2 ps
(fast) from the targets. It found no ``ahb_hclk`` latch to move and no leaf to split, the
clock stage having done both.

=============================================== =============================================
step                                            figure (extracted, slow and fast corners)
=============================================== =============================================
routed, before repair                           setup -27.9 ps (one endpoint), hold -33.4 ps
                                                (TNS -10.53 ns), 15 slew violations
after slew repair and one hold cell stepped     setup 0.0 ps, hold -33.4 ps, 3 slew
down
setup, then hold repair (keeps setup)           hold -33.5 ps (TNS -3.03 ns) on the changed
                                                nets' estimates; 534 cells added, 1 resized;
                                                scan inputs of 441 neighbouring flops
                                                routed again, 1,102 nets in all
first attempt's route                           stopped in its third pass on DRT-1231,
                                                ``u_spine.col_ld_data[915]`` SI
                                                (``net12514``)
second attempt, that net listed                 5,174, 665, 442, 11 ... 0 violations in
                                                37 min 15 s
rerouted, extracted                             setup -16.4 ps (TNS -1.28 ns, worst
                                                ``u_link_input.data_q[76]``), hold -28.3 ps
                                                (TNS -2.35 ns), 6 slew violations
further round                                   6 buffers for slew, 370 cells swapped to a
                                                faster Vt for setup; hold -35.0 ps on the
                                                estimates (571 endpoints found); 381 changed
                                                cells, 1,250 nets routed again
second route of the further round               3,836, 439, 217, 2 and 0 violations in
                                                33 min 24 s
end of stage (extracted)                        setup 0.0 ps, hold -28.3 ps (TNS -3.15 ns),
                                                3 slew violations
=============================================== =============================================

The stage took 1 h 54 min in all (two attempts). Final and GDS: ``flow/lib/final.tcl`` and
``flow/lib/gds.sh`` with the engine's GDS (``BLOCKS=crd_engine``), under a minute each.

The hold misses that the repair leaves are on the link's input registers
(``u_link_input.data_q``, -33.4 ps before repair) and on
``res_ready``'s fan-out to the result registers (``u_result.res_data[20]`` -21.7 ps at the
slow corner), read in a session of their own on the extracted routed top before repair.
Their inputs' minimum delay is 0 from the reference register's clock
(``scan_lockup_engine_9``, 602.0 ps at the slow corner), and the result register takes
its clock 121.5 ps after it, through a port-branch leaf buffer of 58.4 ps
(``clkbuf_leaf_45_clock_port``); on the shared fan-out of ``res_ready`` the padding that
such a register needs would cost the setup of the result registers whose clocks come
early, so the repair, kept from breaking setup, leaves them.

.. image:: ../doc/images/crd_top_route13.png

The routed top with its fillers and the eight engine abstracts, drawn by
``scripts/layout_picture.py`` from ``final.def``.

Sign-off
--------

``signoff run signoff/crd_top.toml -j 14 --record --out build/signoff-top`` (51 minutes,
the flat timing sessions and the own checks beside it): **SIGNOFF FAIL crd_top**, 23
checks passed; failed ``clocks``; open (on the pending list) ``routing``, ``ir``,
``drc``, ``slack`` and ``electrical``.

- Passed, among others: ``levels``, ``crossings``, ``bench`` (17 of 17), ``equiv``,
  ``gatesim``, ``coverage``, ``mutants``, ``lvs``, ``grid``, ``macros``, ``placement``,
  ``power`` (399.4 mW), ``parasitics``, ``corners``, ``sdc``, ``constrained``,
  ``exceptions``.
- ``clocks``: every item passed, the clock pin slew at the typical corner at most
  39.1 ps (``top-eco-11``: 79.9 ps) and port register skew 37.6 ps (slow), 12.9 ps
  (typical) and 33.0 ps (fast) for ``core_clk`` against 47.05 ps, 0 of 648 over; the check
  fails only on its pending row, which nothing failed under any more, and the row has
  been taken off the list.
- ``slack``: setup -4.0 ps at the slow corner in func and bist (``snap_data[445]`` into
  ``u_link_input.data_q[445]``, 5 of 10,387 endpoints, 14.3 ps in all); hold -17.2 ps at
  the slow corner (``res_ready`` into ``u_result.next_beat_q[2]``, 119 of 16,292
  endpoints, 624.7 ps in all), -10.6 ps at the typical corner (``res_ready`` into
  ``u_result.res_data[0]``) and -10.8 ps at the fast corner (``snap_data[447]`` into
  ``u_link_input.data_q[447]``), in every mode.
- ``electrical``: input slew of ``ahb_leaf_13_buffer`` and ``ahb_leaf_14_buffer`` up to
  331.7 ps at the slow corner and 321.0 ps at the typical corner against 320 ps, in every
  mode; the moved lockup latches' data nets of ``top-eco-11`` no longer appear.
- ``routing``: 13 M4 spacing markers between the trunk nets (``clock_trunk_root``,
  ``clock_trunk_0``, ``clock_trunk_1``) and padding nets (``clock_hub_buffer_balance_net_7``,
  ``clock_port_buffer_balance_net_7``, ``clock_spine_1_delay_net_5``) or signal nets; the
  check notes that it holds nets with a non-default rule to the LEF's spacing.
- ``drc``: 1,583 M4.W.3 markers in the 320 windows drawn, the same count as
  ``top-eco-11``, on the engine's via arrays over its register files; 'tool:' row (below).
- ``ir`` ('tool:' row, tried again): 3.30% on VDD (23.1 mV at ``u_engine_1``'s centre)
  and 2.64% on VSS (18.5 mV at ``u_engine_4``'s centre), as on ``top-eco-11``.

The M4.W.3 markers
------------------

Traced on a merge of the top's clock-stage database with the engine's final GDS, made as
``flow/lib/gds.sh`` does, and a cut-down copy of the kit's deck with only its M4 rules,
in a scratch folder: every one of the 8,368 instances of ``VIA_via4_5_216_96_2_1_250_58``
(1,046 an engine) is a bare 216 x 96 nm M4 rectangle, 96 nm being four minimum widths,
and the engine's GDS alone gives the same markers at the same edges, while the top draws
no M4 over the engines. pdngen makes this via where the engine's 0.216 um M5 straps cross
the register files' supply bars, which exist only in the register files' LEF, since the
kit has no layout for them. The sign-off command draws a macro without layout as its LEF
pins, and so covers each via with the register file's 8.168 um bar, only where the macro is
a master of the level's own database (``_black_boxes`` in its ASAP7 module); at the top
the register files sit inside ``crd_engine``, so they are not drawn. The row stays open
as 'tool:', and ``make engine-in-top`` (``scripts/engine_in_top.py``) stands in: on this
top it passes, the engine in the top's GDS alike the engine's own in 145 cells, 35 layers
and 703,537 shapes, placed eight times, with 4,960 of the top's M5 line ends and
enclosures (3.2 um2) within 0.2 um of an engine's edge, where its wires meet the
engine's pins, and nothing of the top's deeper inside on the engine's layers. Its
self-test fails all eight bad inputs (a moved or deleted shape, a moved instance, a
renamed cell, M4 drawn over an engine, a missing file or cell, a wrong count).

Own checks
----------

With this top's sign-off netlist and parasitics and ``engine-eco-10``'s (the engine's
sign-off folder of ``engine-route-12``):

- ``make flat-timing`` (FAIL): func and bist at the slow corner setup -2 ps on 3 endpoints
  and hold -16 ps on 101 endpoints; shift at the slow corner hold -19 ps on 161 endpoints,
  setup +731 ps; at the fast corner hold -4 ps on one endpoint in each mode, setup met.
- ``make scan-branches`` (FAIL): on the final databases, the engine's chains 4,102
  leaf-net changes without a latch, the top's 3,563 leaf-net changes of which 67 latched
  (3,496 uncovered), 1,576 gated-branch changes. The script now follows a chain through
  hold delay cells; before that it stopped at chain 0's first HB cell on this top.
- ``make port-clock-top`` on the final database with the slow corner's extraction
  (FAIL): link port register skew 28.1 ps against 20 ps; the link registers within
  19.6 ps of the mean register arrival (limit 30 ps, passes); spine registers of columns
  0 to 3 at +36.4, -1.1, -63.4 and -52.5 ps from their engines' flops against 30 ps.
- ``make check-targets`` (FAIL): SLVT 2.9% of the top's cells and 3.1% overall (at most
  32%), channels 8.21 um, no pin off its edge; the engine's start utilization 52.3%
  against 54 +- 1% and the sum of drops 3.59% (0.28% + sign-off's 3.30%) against 2.4%.
- ``make engine-in-top`` (PASS), above.
- ``make scan-view scan-flush handoff-tap`` (PASS): scan view 64 chains of 950 to 951
  flops, balance 0.11%, 67 lockup latches; flush of 79,993 bits in 2,200 shift cycles on
  the netlists; the TAP sequences, and the memory BIST from the TAP (done after 7,162 core
  cycles), passed on the RTL and the netlists.
- ``make xcheck`` (PASS), on the RTL.
- ``make ir-top`` was not run on this top.
