top-route-9: the top rebuilt with a wide rule on its clock trunk and the corrected engine views
===============================================================================================

The top built again from its floorplan (``build/top9``, eight threads a stage, nine for
detailed routing and the ECO) with the engine of ``engine-eco-7``: its LEF with the
obstructions over the whole outline, and its timing views written with the extracted
wires (``engine-views-9``). The clock stage gives the four trunk nets a non-default rule
(0.12 um on M4 and M5, 0.16 um on M6 and M7, 0.072 um spacing, entries of the kit's
width tables), and the balance and routing stages stop if a trunk net runs on M1 to M3
for more than 5 um.

A first start, before the views were corrected, got through global route and was stopped
in detailed routing once the views were found wrong; the figures below are from the
second start, from the clock stage.

Trunk and balance
-----------------

Every global route of the run put the trunk segments on M4, with the same lengths in the
balance stage's first route and in the routing stage's last:

::

    trunk guides: clock_trunk_0 M4 135.7 M3 1.7 M2 1.7 M1 1.7 M5 2.3
    trunk guides: clock_trunk_1 M4 132.8 M3 1.7 M2 1.7 M1 1.7
    trunk guides: clock_trunk_2 M1 1.1 M2 1.1 M3 1.1 M4 132.2

The balance converged in four rounds. With the corrected views the engines' flops sit
about 70 ps later than before, so every branch of the top carries more padding:

==================== =================== ===================
branch (slow corner) before balance      after four rounds
==================== =================== ===================
engines, column 0    562.0 ps            581.8 ps
engines, column 1    543.7 ps            582.7 ps
engines, column 2    529.6 ps            589.3 ps
engines, column 3    509.8 ps            571.7 ps
hub registers        581.0 ps            599.7 ps
link port registers  704.7 ps            605.7 ps
spine, columns 0-3   730.1 to 765.1 ps   588.3 to 607.3 ps
==================== =================== ===================

In ``top-route-8`` the columns had moved by up to 100 ps between global routes, and the
balance did not settle.

Global and detailed route
-------------------------

Global route with no overflow; before repair setup -39.5 ps and hold -69.5 ps, after
repair -17.4 ps (TNS -1.25 ns) and -2.8 ps. Detailed routing went 11,178, 1,446,
1,016, 32, 7, 7 and 0 violations in 1 h 23 min (peak 17.5 GB).

ECO
---

Extracted after routing: setup -23.3 ps, hold -64.7 ps (TNS -4.24 ns, worst at
``u_engine_7/scan_in[4]``), 3 slew violations. The stage stepped down 305 hold cells
(349 steps), which brought setup to 0 ps, and repaired hold to -9.1 ps (TNS -27 ps, at
``u_result.res_data[100]``) without costing setup: 639 cells added and 308 resized. Its
first incremental route stopped on a pin without access point (DRT-1231 at
``u_spine.col_ld_data[379]``), and ``flow/lib/eco.sh`` ran the stage again with that net's
wires destroyed. The second attempt stopped the same way in its third pass, on a net
that the stage had not touched (``u_result.g_word[10].word_q[37]``). The third, with both
nets' wires destroyed, routed 1,239 nets in 2,836, 309, 266, 2 and 0 violations and
ended at 08:47, 2 h 44 min after the stage began. Extracted again:

::

    eco: rerouted, extracted
    worst slack max -7.4
    tns max -21.7
    worst slack min 1.5
    tns min 0.0
    eco: 0 slew and 0 capacitance violations

Each attempt repeated the repair and the first passes over the whole die (about
22 minutes a pass at nine threads), so two pins without access points cost about
1 h 40 min. Setup misses by 7.4 ps after the reroute, where the repair's estimate on
the changed nets had it at 0.

Checks before the ECO
---------------------

The routed database, with fillers and supplies added by the ``final`` stage in a scratch
folder, went through ``signoff run --only macros,clocks`` (a copy of the configuration
with ``[files]`` pointing there):

::

    PASS  macros       7 of 7 items passed, 2811 s

So the LEF that the top was built with is the engine's delivered LEF.

Sign-off
--------

``signoff run signoff/crd_top.toml -j 14 --record`` on the top after its ECO (started
08:49). By 09:41:

::

    FAIL  crossings    8 of 12 items passed, 144 s
          fail unlisted/func: 1 crossings with no [[crossing]] entry: u_hub_control.u_ahb_slave.scratch_q[27] (ahb_hclk) to scan_lockup_out_20 (core_clk)
          fail synchroniser/u_hub_control.u_ahb_slave.config_request_q: u_hub_control.u_ahb_slave.register_request_q reaches scan_lockup_out_61, which is no flip-flop
    FAIL  macros       7 of 8 items passed, 1588 s
          fail pending/*: nothing fails under the pending row crd_top:macros: remove the row
    FAIL  slack        52 of 54 items passed, 2130 s
          fail setup/func/SS: -0.017729 ns (at least 0), snap_data[11] to u_link_input.data_q[11]$_DFF_P_/D; 10 of 10386 endpoints miss, by 0.08659 ns in all
    OPEN  ir           0 of 2 items passed, 2239 s
    FAIL  routing      5 of 6 items passed, 2513 s
          fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: clock_trunk_1 and net3691 at 371.297 135.732 um

Passed: lock, design, size, structure, bench, equiv, coverage, gatesim, rtl, placement,
mutants, grid, lvs, power, electrical, parasitics, corners; hold met at every mode and
corner. The engine LEF that the top was built with is the delivered one, so the macros
row was removed. The crossings come from the scan stitching: on this placement two chains
have their last segment on ahb_hclk flops, and one of them ends on the source flop of a
synchronizer. The configuration's [[crossing]] entry for the latch before scan_out names
the chains of the earlier layout (21 and 62). In the mutation run, the equivalence proofs
of the survivors were not tried (Yosys was killed, exit -9, beside the other checks).

By 09:57 also:

::

    OPEN  clocks       24 of 33 items passed, 3226 s
          fail port_skew/func/SS/core_clk: 0.091251 ns (at most 0.04705), u_spine.hd_data_q[224]$_DFF_P_/CLK at 0.6505, mean 0.5592; 39 of 649 port registers over
          fail port_skew/func/FF/core_clk: 0.098265 ns (at most 0.04705), u_spine.hd_data_q[224]$_DFF_P_/CLK at 0.4308, mean 0.3325; 29 of 649 port registers over
          fail slew/func/TT: 68.157 ps (at most 60), u_hub_control.u_mbist.fail_held_q[54]$_DFF_P_/CLK; 5 of 6139 pins over

exceptions, constrained and sdc passed. The split of the fail flags' clock leaves took
the clock pin slew misses from 51 pins at 84.3 ps (``top-eco-8``) to 5 at 68.2 ps. Port
skew is worse than in ``top-eco-8`` (50.9 ps on 1 register): the balance now holds the
spine's branches about 100 ps later than before, to meet the engines' corrected
arrivals, and the port registers on those branches sit late against the port
registers' mean. The run ended at 09:57:

::

    PASS  drc          3 of 3 items passed, 4030 s
    OPEN  levels       0 of 1 items passed, 0 s
    SIGNOFF FAIL crd_top (not signed off): 22 passed; failed: crossings, macros, routing, slack; open: ir, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

``macros`` failed only on its pending row, which was removed. The figures are in
``runs/signoff.csv``. Flat timing and the project's own checks were not run on this
layout.
