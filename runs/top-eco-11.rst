top-eco-11: the ECO of top-route-10 with short ahb_hclk leaves and a second repair round
=========================================================================================

Why
---

``top-eco-10`` (the first ECO of ``top-route-10``'s routed top) read 81 clock pins over the
320 ps slew limit, all on ``ahb_hclk`` leaf nets that spanned up to 409 um, and its further
repair round, run in a session of its own on the written result, stopped at once with
RSZ-0074 on a net that the first round had made (``runs/top-eco-10.rst``).

Read on ``top-route-10``'s routed database (``routed.odb`` and its extraction, before any
ECO), in an OpenROAD session of its own: ``ahb_hclk`` has 106 sinks; the tree builder's
H-tree ended in eight leaf buffers at x = 53 to 129 um, y = 135 to 147 um, near the middle
of a sink region that the two ``ahb_hclk`` lockup latches at the ends of chains 23 and 61
(``scan_lockup_clock_23_1`` at x = 302 um and ``scan_lockup_clock_61_1`` at x = 442 um,
each placed beside the core flop that it feeds) had stretched east, while the AHB slave's
registers sit at x = 18 to 45 um, y = 256 to 269 um. So each leaf net ran about 120 um
north, and one 350 um east.

What changed
------------

- ``flow/crd_top/clock_leaves.tcl``, called from the ECO's balance session
  (``flow/crd_top/eco_balance.tcl``): a lockup latch on the ``ahb_hclk`` tree moves beside
  the register that drives its D input (traced through buffers), and every net of the tree
  that clocks registers hands them to BUFx4 cluster buffers, each at its cluster's centre,
  with at most 12 registers a cluster within a span (width plus height) of 20 um, found by
  halving the sinks along the longer side at the median. Every register of the tree thus
  gets one more level alike.
- The further repair round runs in the ECO session itself, after the first reroute's
  extraction (``flow/crd_top/eco.tcl``); ``flow/crd_top/eco_round.tcl`` is gone.
- ``unroute_changed`` (``flow/lib/eco_repair.tcl``) also routes again the scan-input nets of
  the scan flops that abut a new, resized or moved cell in its row, or overlap one in the
  rows above and below, where the level sets ``eco_neighbour_scan_inputs`` (the top does).

The run
-------

Inputs: ``top-route-10``'s routed database (``build/top10/routed.odb``, copied), the engine
of record ``engine-eco-10`` (its LEF is byte for byte the one ``top-route-10`` was built
with; its slow and fast views' clock insertion differs from the views that the top was
built with by under 0.5 ps). Twelve threads.

**Balance session.** The register balance gave the same counts as in ``top-eco-10``
(hub +4, link ports +2, spines +3, -1, -2 and -4; predicted within -23.7 to +23.7 ps of the
targets, 628.7 ps slow and 340.6 ps fast). The two lockup latches moved 398.8 um
(``scan_lockup_clock_23_1``, beside ``u_ahb_slave.scratch_q[28]``) and 544.2 um
(``scan_lockup_clock_61_1``, beside ``scratch_q[22]``), and the eight leaf nets of
``ahb_hclk`` went onto 18 cluster buffers.

**Repair, first round** (extracted, slow and fast corners loaded together): before repair
setup -43.7 ps, hold -21.1 ps, 13 slew violations (``top-eco-10``: 95); after slew repair
1; 464 hold cells stepped down (816 steps); setup and hold repair then -6.6 ps and -11.6 ps
on the changed nets' estimates. 344 cells added, 470 resized; 814 changed cells, whose
neighbours gave 494 scan-input nets to route again; 1,956 nets in all.

**Detailed route, attempts.** The first launch stopped at once on a fault of the new
neighbour step (``$box dy``, not a method of a database box), which was mended. The stage's
first attempt stopped in the third pass of its route with DRT-1231 on
``u_spine.col_ld_data[898]`` SI (``net12529``), as ``top-eco-10``'s first had. Its second
attempt was stopped by hand in its route, and the stage was run on with both nets that had
stopped ``top-eco-10`` listed (``net12529``, ``col_ld_data[1287]``); that attempt stopped on
a third, ``u_spine.col_ld_data[82]`` SI (``_06228_``), and the next, with three listed,
routed clean. The neighbour step did not prevent these stops. The stage's script allowed
three attempts; it now allows five (``flow/lib/eco.sh``).

**After the first reroute** (extracted): setup -265.9 ps on one path, the 540 um output net
of the moved ``scan_lockup_clock_61_1`` into ``u_spine.hd_data_q[247]`` SI, which the first
repair had left unbuffered (94.8 fF, 895 ps slew); ``core_clk`` worst -31.0 ps
(``res_ready`` into ``u_result.res_data[106]``); hold -3.6 ps; 7 slew and 2 capacitance
violations.

**Second round**, in the same session: -3.8 ps setup and -13.1 ps hold on the estimates,
111 cells added and 46 resized, 523 nets routed again, 0 violations. Extracted: setup
-23.1 ps (TNS -406.8 ps, 56 endpoints, all ``res_ready`` into ``u_result.res_data`` and
``res_last``), hold +3.0 ps, 3 slew and 0 capacitance violations.

The worst path: the input delay counts from the mean register arrival (612 ps after
``scan_lockup_engine_3``'s clock pin at 647.9 ps, late), and the result registers take
the clock on the link branch, at the early derate, at 560.0 ps, 88 ps before that; after
the uncertainty and the setup time 186.2 ps remain for ``res_ready``'s fan-out to the result
registers, and the routed path takes 209.3 ps, 39.0 ps of it in a BUFx12f that the
hold repair put on the shared fan-out (``hold13862``).

**Clock pin slew at the typical corner**, read on the ECO's extraction in an OpenROAD
session of its own (sign-off's bar is 60 ps): seven pins over 57 ps, the worst 79.9 ps on
``u_tap.dr_q[13]`` to ``[15]`` and 71.1 ps on three ``u_tap.ir_shift_q`` bits (all on
``tap_leaf_9_net``, a TAP leaf that the clock stage's split groups along x alone), and
63.6 ps on ``u_spine.col_ld_data[913]``, a register on an inner net of spine 1's tree. The
same pins read the same slews on ``top-route-10``'s routed top before any ECO, where the
``ahb_hclk`` pins read up to 632 ps; after this ECO no ``ahb_hclk`` pin is over 57 ps.

Final and GDS: ``flow/lib/final.tcl`` and ``flow/lib/gds.sh`` with the engine's GDS
(``BLOCKS=crd_engine``); the result became ``build/crd_top`` for sign-off, with
``top-route-9``'s kept aside.

Sign-off
--------

``signoff run signoff/crd_top.toml -j 14 --record --out build/signoff-top`` (54 minutes):
**SIGNOFF FAIL crd_top**, 23 checks passed; failed ``routing``, ``drc`` and
``electrical``; open (on the pending list) ``ir``, ``slack`` and ``clocks``.

- Passed, among others: ``levels`` (the engine inside is ``engine-eco-10``, whose own run is
  SIGNOFF PASS), ``crossings`` (the chains now end on core flops), ``lvs``, ``equiv``,
  ``gatesim``, ``mutants``, ``coverage``, ``power`` (399.1 mW), ``macros``, ``grid``,
  ``placement``, ``corners``, ``parasitics``, ``sdc``, ``constrained``, ``exceptions``.
- ``clocks``: port register skew passes at every corner (core_clk 30.1 ps at the slow corner
  and 35.3 ps at the fast one, against 47.05 ps, 0 of 650 over; ``top-route-9`` read
  91.3 ps and 98.3 ps). Clock pin slew at the typical corner fails on the seven pins above,
  up to 79.9 ps.
- ``slack``: setup -20.1 ps at the slow corner in func and bist (``res_ready`` to
  ``u_result.res_data[105]``, 40 of 10,387 endpoints, 269.5 ps in all); hold met at every
  mode and corner (+2.5 ps).
- ``electrical``: slew at the D inputs of the two moved lockup latches, up to 734.6 ps
  (``scan_lockup_clock_23_1``) and 544.1 ps (``scan_lockup_clock_61_1``) at the slow corner
  against 320 ps. Their data nets still run through repeaters placed for the latches' old
  places, 400 to 540 um east, and back: the move traced the source through those buffers
  but left them where they were.
- ``routing``: 8 M4 spacing markers at y = 135.3 to 135.4 um beside the trunk, between the
  trunk nets and the balance's padding nets (``clock_spine_1_delay_net_4``,
  ``clock_spine_buffer_0_balance_net_2``) or signal nets (``_16775_``, ``net8926``).
- ``drc``: 1,583 M4.W.3 markers (an M4 vertical width that is an even multiple of the
  minimum), in clusters of 4 to 112 at x = 53 to 542 um over the engine rows. The three
  looked at in KLayout lie on the engine's own M4-M5 via arrays
  (``VIA_via4_5_216_96_2_1_250_58``, whose M4 enclosure is 216 x 96 nm, four minimum
  widths high; the engine cell holds 1,046 of them), which ``engine-eco-10``'s own ``drc``
  run does not flag (0 M4.W.3 markers). The cause was not traced; ``top-route-9`` passed
  ``drc`` with ``engine-eco-7`` inside.
- ``ir`` ('tool:' row, tried again): 3.31% on VDD (23.1 mV at ``u_engine_1``'s centre) and
  2.64% on VSS, the whole engine current again joined at one node.

Also with this top's final netlist and ``engine-eco-10``'s (``make scan-view scan-flush
handoff-tap``): scan view 64 chains of 950 to 951 flops, 67 lockup latches; flush of 79,993
bits passed; the TAP sequences and the memory BIST from the TAP (done after 7,162 core
cycles) passed on the RTL and the netlists.

Flat timing (``make flat-reports`` into ``build/flat13``, three sessions at a time, each
level's sign-off netlist and parasitics, the engine linked eight times): func and bist at
the slow corner setup -34.0 ps (TNS -1.079 ns, 102 endpoints, worst ``res_ready`` into
``u_result.res_data[105]``, as at sign-off but against the flat mean register arrival,
which includes the engines' flops), 0.000 ns between registers; hold met in every mode and
corner (worst +3 ps at the fast corner, +11 ps at the slow one); shift setup +785 ps and
hold +4 ps. ``check-targets`` and the project's drop check were not run on this top.

The routed top, with its fillers, drawn by ``scripts/layout_picture.py`` from ``final.def``:

.. image:: ../doc/images/crd_top_eco11.png

What is left
------------

- Setup on ``res_ready``'s fan-out: the window between the input delay and the link branch
  leaves 186 ps. The link branch could sit later than the other top branches (the
  outputs keep about 190 ps of setup slack), within the port-skew bar; or the hold repair
  kept off the shared fan-out.
- The TAP leaf ``tap_leaf_9_net`` and the spine register on an inner tree net: split them
  as the ``ahb_hclk`` leaves now are (by cluster in both directions, and registers off
  nets that also drive buffers).
- The moved lockup latches: move or remove the repeaters on their data nets with them.
- The trunk spacing markers and the M4.W.3 markers: trace them on the layout.
- DRT-1231 on scan inputs still stops the route; three attempts were needed again.
