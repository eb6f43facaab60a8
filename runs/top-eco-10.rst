top-eco-10: the ECO of top-route-10 with the top's register branches balanced
=============================================================================

Why: what the first ECO balance did
-----------------------------------

``top-route-10``'s first ECO brought the engine columns to their mean and every top branch
to the columns. Each figure below was read in OpenROAD sessions of their own on its routed
database (``build/top10``, before any ECO) with its extracted SPEF, the engine views of
``engine-route-9`` and the flow's SDC (scan enable free, so shift paths are timed too).

- Slow and fast corners together: setup -5.7 ps (TNS -14.3 ps; ``res_ready`` into
  ``u_result.next_beat_q[0]``), hold -66.9 ps (TNS -1.63 ns; worst ``scan_in[63]`` straight
  into ``u_engine_7/scan_in[7]``).
- Engine interfaces, each of the eight engines, scan pins aside: setup slack 237.5 to
  502.5 ps at the slow corner (from and to the engine) and hold slack 31.1 to 74.5 ps at
  the fast corner. The engines' alignment with their spines is therefore not what binds.
- Registers on port paths (651 on ``core_clk``), clock arrival midway between early and
  late against ``mean_clock_arrival``: -21.9 to +79.7 ps at the slow corner and -23.7 to
  +95.6 ps at the fast corner, 23 of them over 47.05 ps at both; the late ones are the
  scan chain end flops on the spines of columns 2 and 3 (``u_spine.hd_data_q[224]`` and
  others, before ``scan_out[57]`` to ``[63]``).
- Branch arrivals (late at the slow corner, early at the fast one): hub 572.1 and
  287.5 ps, link ports 596.8 and 300.3 ps, spines 582.5 to 685.3 ps and 299.0 to
  400.4 ps, engine columns 578.4 to 685.0 ps and 323.3 to 428.2 ps. A padding buffer is
  worth 20.1 ps at the slow corner and 9.8 ps at the fast one, while the trunk's extra
  wire delay is nearly the same at both, so no whole count meets both corners for a
  branch that the columns' wire delay has left behind.

With the columns as target, the first ECO put the hub and link branches 38 ps late at the
slow corner, and its extraction read setup -33.0 ps (TNS -3.23 ns).

What changed
------------

``register_counts`` (``flow/crd_top/balance_procs.tcl``), called by
``flow/crd_top/eco_balance.tcl``, leaves the taps and so the engine columns as routed, and
gives each of the six top branches the whole number of padding buffers (no more taken out
than it has) that brings it nearest a common target at both corners, the targets being the
midranges of the branches' new arrivals, found again until the counts stop changing.
The ECO stage also runs a further repair round on its extracted reroute where that still
misses (``flow/crd_top/eco_round.tcl``).

The run
-------

ECO balance on the extracted route (2 rounds): hub +4 buffers, link ports +2, spines +3,
-1, -2 and -4 (16 padding buffers added or taken out); predicted offsets from the targets
(628.7 ps slow, 340.6 ps fast) within -23.7 to +23.7 ps at the slow corner and -20.7 to
+20.7 ps at the fast one.

Repair (seven threads at low priority beside the engine's ECO): extracted after the
rebalance setup -43.8 ps (TNS -8.0 ns), hold -21.7 ps, 95 slew violations; slew repair
inserted 41 buffers (83 violations left); 464 hold cells stepped down (818 steps), after
which setup read -41.0 ps (TNS -0.58 ns); setup and hold repair then reached -6.7 ps and
-11.6 ps on the changed nets' estimates. 346 cells added, 473 resized, 1,468 nets to route
again (the changed ones and every scan-enable net). The first attempt's detailed route went
5,033 and 637 violations and stopped in its third pass on a scan input pin without access
point (DRT-1231 at ``u_spine.col_ld_data[898]`` SI, ``net12529``); the second attempt, with
that net listed, started from the same balanced database and stopped in its third pass on
another (``col_ld_data[1287]``). The third attempt, with both listed, routed 5,139, 653,
361, 5 and then 3 to 6 violations (M4 and M5 "rect only") up to its nineteenth pass, which
ended at 0. Extracted again: setup -31.7 ps (TNS -1.06 ns, 415 endpoints, worst
``u_result.res_data[106]``), hold -4.1 ps (TNS -28.7 ps), 81 slew violations. The further
round (``flow/crd_top/eco_round.tcl``) stopped at once in its setup repair with RSZ-0074
("failed to build tree from global routes", ``net9097``, a net that the ECO's repair had
made): on the routed database the repair has no global routes to estimate with. So the
stage failed, with its rerouted database written (``eco.odb``); the final stage was run on
it, and nothing of this run was signed off.

The slew misses
---------------

All 81 are clock pins on ``ahb_hclk`` leaf nets, read at the slow corner with the ECO's
extraction: up to 658 ps at ``scan_lockup_clock_61_1`` and 420 to 427 ps at the AHB
slave's ``hrdata_q`` registers, against the Liberty limit of 320 ps, while the leaf
buffers' own outputs switch in 47 to 122 ps. The tree builder gave ``ahb_hclk`` leaves
that span the hub and beyond: ``clknet_3_2_0_ahb_hclk`` (a BUFx8 and 23 loads) reaches
from x = 17.8 to 128.3 um and y = 147.2 to 268.9 um, and ``clknet_3_5_0_ahb_hclk`` (nine
loads) from x = 32.8 to 442.0 um, out to the two ``ahb_hclk`` lockup latches that the new
stitching puts at the ends of chains 23 and 61. The leaf clustering (12 sinks within
15 um) did not hold on this small tree. The same leaf nets, with the same loads, stand in
the clock stage's database and in the routed one, and the repair session read 95 slew
violations before it changed anything but the ``core_clk`` padding; so they come from the
clock stage of ``top-route-10``, not from the ECO.

What is left
------------

- ``ahb_hclk`` leaves: split them as the TAP and fail-flag leaves are split
  (``split_leaves`` in ``flow/crd_top/clock.tcl``), and build the top again from its clock
  stage; or mend them by an ECO on the routed top.
- The further ECO round needs estimates on the routed database (RSZ-0074).
- Setup after the reroute, -31.7 ps on 415 endpoints, was not read path by path; the
  repair had reached -6.7 ps on the changed nets' estimates.
- DRT-1231 now also stops the top's ECO route on scan input pins; three attempts were
  needed.
- ``top-route-9`` stays the top of record.
