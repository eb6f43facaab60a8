engine-eco-10: register-file clock buffers onto a strap pair, and the engine's sign-off
===================================================================================

Why
---

``engine-route-9``'s drop check read 0.535% on VSS against the engine's 0.4% share, at
``register_file_clock_buffer_5`` (3.74 mV) and ``register_file_clock_buffer_1``. An
OpenROAD session on its routed database listed the supply straps there: beside the
register files' keep-outs the core grid has no M5 VSS strap west of the first VDD strap
(the VDD strap at x = 58.212 um, the next VSS strap at 60.72 um), and the clock stage
stands each register-file clock buffer on that first VDD strap. The buffer's ground
current then ran 2.35 um along the M1 rail; in the check's VSS voltages the rail of
``_5`` fell from 3.74 mV at the buffer to 2.69 mV at x = 59.10 um.

What changed
------------

The engine's ECO stage (``flow/crd_engine/eco.tcl``, with
``flow/crd_engine/buffer_straps.tcl``) moves each register-file clock buffer that does not
stand over an adjacent VSS and VDD strap east, in its row, to the first such pair, and
holds it there while the cells it overlaps are legalized around it (``eco_free`` in
``flow/lib/eco_repair.tcl``); the stage fails if a buffer is still off a pair after
placement. On ``engine-route-9``'s routed database it moved four of the ten buffers:
``_1`` and ``_5`` from 58.104 to 60.588 um, ``_2`` from 82.836 to 84.888 um and ``_8``
from 12.474 to 14.688 um; seven neighbouring cells moved aside (largest move 6.4 um for
any cell of the ECO). The clock stage itself is unchanged, so a build from the floorplan
comes to the same routed database and the ECO stage makes the same moves.

The run
-------

The ECO stage from ``engine-route-9``'s routed database (``build/engine11``, eight threads,
beside the top's ECO). Extracted before the repair: setup -10.9 ps, hold +4.1 ps, 15
slew violations (as in ``engine-route-9``). The repair added 24 cells and resized 19, and
read setup +10.2 ps and hold +6.4 ps on the changed nets' estimates. 356 nets were routed
again (the changed ones and the 232 scan-enable nets); the detailed route went 8,885,
1,334, 835, 66, 10, 10 and 0 violations in about 84 minutes (peak 21.2 GB). Extracted
again: setup +0.1 ps, hold +5.8 ps, no slew or capacitance violation, clock pin slew up
to 9.8 ps. Final, GDS and the three timing views (one corner a session) followed; the LEF
is identical to ``engine-eco-7``'s and ``engine-route-9``'s (same checksum).

``signoff run signoff/crd_engine.toml --only power,ir`` (six jobs, 16 min): power 48.0 mW
at the workload; static drop 0.226% on VSS (1.58 mV at ``g_llr_memory[6].u_sram.u_macro``)
and 0.282% on VDD (1.98 mV at ``clkbuf_5_13__f_core_clk_regs``), both within the 0.4%
share. The pending row for the engine's drop was then removed.

Clock pin slew at the typical corner
------------------------------------

The first full ``signoff run signoff/crd_engine.toml`` on this layout (six jobs, 34 min)
passed 27 checks, among them slack (setup +0.1 ps at the slow corner, hold +5.8 ps at the
fast corner), DRC, LVS, equivalence, gate-level runs, mutants, coverage, power and ir, and
failed ``clocks``: three clock pins at the typical corner over the 60 ps bar, worst
``g_lane[6].u_lane.g_plane[17].old_bit_q`` at 60.649 ps (with ``g_lane[7]`` and
``g_lane[14]``'s at 60.50 and 60.26 ps), 17 to 20 um from the BUFx12f that drives their
gated leaf net ``clknet_3_2__leaf_g_lane[0].u_lane.old_clock[17]``. The ECO session loads
the slow and fast corners only.

The ECO stage now ends with a round at the typical corner (``flow/crd_engine/eco_clock.tcl``
and ``flow/crd_engine/clock_pins_typical.tcl``): a typical-corner session on the
extracted result lists the flop clock pins over 57 ps (register files aside, which the
bar does not count), and each listed net gets one BUFx4f at the centre of its listed pins,
driving the net's pins within 8 um of it; the changed nets are routed and the typical
session runs again, which fails the stage if a pin is still over 60 ps. Run on this
ECO's result (eight threads): one buffer at (18.34, 89.82) um for the three pins; its
first attempt stopped on scan-enable pins without access point (DRT-1231, ``net1200`` and
``net1208``), the second, with both listed, routed 257, 96, 81, then 4, 4 and 0 violations.
Extracted: setup +0.1 ps, hold +3.9 ps, no slew or capacitance violation; worst flop clock
pin slew 50.73 ps at the typical corner. Final, GDS and the three views followed (LEF
again identical).

.. image:: ../doc/images/crd_engine_eco10.png

The routed engine drawn by ``scripts/layout_picture.py`` from its ``final.def``.

Sign-off
--------

``signoff run signoff/crd_engine.toml -j 14 --record`` on the final layout (23 min):
**SIGNOFF PASS crd_engine**, 28 checks passed (frozen, antenna, rebuilt, levels, faults
and record not applicable). Its figures: setup slack +0.127 ps at the slow corner (func
and bist), hold slack +3.9 ps at the fast corner, 43,902 timed endpoints, worst flop clock
pin slew within the 60 ps bar at the typical corner, power 48.0 mW, static drop within the
0.4% share on both nets, 41,131 cells from synthesis, wire length 501,620 um. The setup
margin is a fraction of a picosecond; the ECO's own extraction read the same +0.1 ps.

This is the engine of record from here on. The top of record (``top-route-9``) was built,
balanced and signed off with ``engine-eco-7``'s layout and views, so its GDS holds the
older engine; no top has yet been signed off on this engine.

Own checks with this engine
---------------------------

Run on the final netlists of this engine and of the top of record (``top-route-9``'s
sign-off netlist, which holds ``engine-eco-7``'s ports; the engine's ports and chains are
unchanged):

- ``make scan-view scan-flush handoff-tap``: 64 chains of 950 to 951 flops, 68 lockup
  latches, none broken; the flush checked 79,993 bits over 2,200 shift cycles; both TAP
  sequences passed on the RTL and the netlists, and BIST from the hand-off sequence ended
  after 7,162 core cycles.
- ``make flat-timing`` (``scripts/flat_timing.tcl``, both levels' sign-off netlists and
  parasitics, with today's SDC): func and bist alike, setup -78 ps (506 endpoints, link
  inputs such as ``snap_data[11]``, against the flat mean that the engines' flops pull
  later) and -17 ps between registers at the slow corner; hold -379 ps at the slow and
  -197 ps at the fast corner, worst on ``scratch_q[27]`` into ``scan_lockup_out_20`` and
  ``register_request_q`` into ``scan_lockup_out_61``: the core_clk latches at the scan
  ports that ``top-route-9`` still has, whose SDC bound was removed with them from the
  flow (so today's SDC does not bound them), with 59 hold misses in all at the fast
  corner. Shift: setup met, hold +8 ps at the slow corner and -22 ps at the fast one
  (44 endpoints; between registers +7 ps). About 5,660 drivers had no parasitics in each
  session, as in the earlier flat runs.
- ``make check-targets`` on this engine and the top of record: SLVT share 3.1% in the
  engine, 1.3% in the top, 3.0% over both (at most 32%); channel width 8.21 um (at most
  12); no pin off its edge at either level; engine utilization at the start of placement
  52.3% against 54 +- 1% (a listed miss); drop of both levels added 6.14% (0.28% engine +
  5.85% top) against 2.4%, the top's figure being sign-off's, which joins each engine's
  current at one node (the 'tool:' row for the top's drop).
