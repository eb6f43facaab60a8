engine-route-9: the engine rebuilt with the denser grid
=========================================================

The engine built again from its floorplan (``build/engine9``, six threads a stage) with
the grid of ``engine-ir-9``: M5 straps every 2.7 um in the core, 0.216 um wide over the
register files, and the ten register-file clock buffers placed on the first VDD strap
east of their macro's clock pin. The RTL, the synthesized netlist and every other flow
setting are those of ``engine-route-6``.

After the clock stage the buffers lay 0.006 to 0.534 um from a strap's centre line, where
``engine-eco-7`` had them at the row ends beside the keep-outs.

Global route
------------

The straps take 17.7% of the M5 resource at global route (``GRT`` reports 358,228 of
435,323 tracks left on M5). No edge overflowed, and M5 was the busiest layer at 44.3%.
Before repair the slow corner read setup -141.0 ps (TNS -12.2 ns over 991 endpoints); repair
resized 1,379 cells and inserted 166 buffers for setup and 2,910 hold buffers, and the stage
ended at setup +23.7 ps (TNS 0) and hold -0.8 ps with the global routes' parasitics.

Detailed route
--------------

Detailed routing started at 04:36 on six threads beside the top's. Its passes went
37,757, 11,739, 10,686, 1,089, 186, 50, 43, 17, 16, 16, 8 and 8 violations
(``engine-route-6``: 31,559, 7,896, 7,304, 539, 29, 9, 6, 6, 0). In its thirteenth pass,
four hours in, the kernel's out-of-memory killer ended it (anon RSS 19.9 GB) while the
top's ECO (19.6 GB) and a sign-off run of ``macros`` and ``clocks`` on the top (three
timing sessions of 2.8 GB and more) ran beside it. No routed database was written, so
the next build starts again from ``global_route.odb``. The ECO stage, the views and the
engine's sign-off were not run.

Second and third starts
-----------------------

The detailed route started again from ``global_route.odb`` on twelve threads. Its first
passes repeated the first start's counts exactly (37,757, 11,739 and 10,686 violations),
the first ending 39 minutes after the start, where six threads had taken 1 h 55 min. After its fifth
pass (186 violations) the out-of-memory killer ended it once more (18.1 GB): a clone of
the repository was running the CI command beside it and the top's detailed route, and a
Yosys session of the top's mutation run (``make mutants-top``, part of CI) had reached
32.8 GB. The third start, from the same
database on twelve threads, ran with only the top's detailed route (at the lowest
priority) beside it.
Its passes went 37,757, 11,739, 10,686, 1,089, 186, 50, 43, 17, 16, 16, 8, 8 and 0
violations, the same counts as the first start's up to its end, in 2 h 2 min (peak
26.9 GB). The eight violations of passes 11 and 12 were M3 spacing and shorts against
VDD and VSS, beside the via stacks of the denser M5 straps.

ECO
---

The ECO stage (``flow/crd_engine/eco.tcl``, twelve threads) on the routed engine.
Extracted: setup -10.9 ps (TNS -86.5 ps), hold +4.1 ps, 15 slew violations; after the
repair, on the changed nets' estimates, setup +10.2 ps, hold +6.4 ps and no slew
violation, with 24 cells added and 19 resized. Its incremental route stopped three times
on a scan-enable pin without access point (DRT-1231: ``net1200``, then ``net1216``, then
``net1058`` and ``net1088``), about 25 minutes an attempt, and ``flow/lib/eco.sh``
gave up after its three attempts. A fourth attempt ran outside the wrapper, with the access
list holding all 232 nets that reach a scan flop's SE pin (the four named among them), so
that every scan-enable net is routed again with the 93 changed ones (324 nets in all).
Its detailed route went 8,705, 1,317 and 830 violations in its first passes.
It then went 58, 11, 11 and 0 violations (59 min for the route, peak 24.5 GB). Extracted
again: setup +2.0 ps, hold +6.1 ps, no slew or capacitance violation, clock pin slew up
to 9.8 ps. The final stage, the GDS (``flow/lib/gds.sh``) and the swap into
``build/crd_engine`` followed.

Power and static drop
---------------------

``signoff run signoff/crd_engine.toml --only power,ir`` on the final layout (four jobs,
20 min): power 48.0 mW at the workload (register files at 2 mW each, 22.5 mW of it);
static drop 0.282% on VDD (1.98 mV at ``clkbuf_5_13__f_core_clk_regs``), which meets the
engine's 0.4% share, and 0.535% on VSS (3.74 mV at ``register_file_clock_buffer_5``),
which does not. Of 192,276 VSS terminals 22 are over 2.8 mV, all in two row segments
that start at x = 58.05 um beside a macro keep-out, around ``register_file_clock_buffer_5``
(58.37, 79.92) and ``register_file_clock_buffer_1`` (58.37, 116.64). The clock stage
puts each such buffer on the first VDD strap east of its macro's clock pin, so its VSS
current reaches a VSS strap only along the row's M1 rail; the grid probe of
``engine-ir-9``, which read 0.23% on VSS, had the buffers elsewhere. The buffers want a
place between a VDD and a VSS strap, or a VSS strap of their own.

The three timing views were written from the final database, one corner a session; the
LEF is identical to ``engine-eco-7``'s (same checksum), so the top's floorplan and
routing stand. The engine's full sign-off was not run on this layout.

The ECO stage now routes every scan-enable net again with the changed nets
(``unroute_changed`` in ``flow/lib/eco_repair.tcl``), as this fourth attempt did through
its access list; on this run's routed database it names the same 232 nets. The top's ECO
balance session leaves them to the repair session.
