top-route-10: scan chains that end on core flops, and a clock balance on the routed top
======================================================================================

Why: three of top-route-9's sign-off misses traced back
-------------------------------------------------------

Each figure here was read from top-route-9's routed database (``build/crd_top`` of that run,
after its ECO) with the sign-off run's slow-corner parasitics, in OpenROAD sessions of
their own.

**Crossings.** Two chains had last segments of ``ahb_hclk`` flops and left through the
core_clk latch at the port, so in func and bist the last fabric flop fed a core_clk latch:
``scratch_q[27]`` into ``scan_lockup_out_20``, and the synchronizer source
``register_request_q`` into ``scan_lockup_out_61``. Which chains end so depends on the
placement, and the configuration's entry for that crossing named two other latches.

**Port skew.** The registers behind the link, result and scan ports, at the slow corner
(late arrival): the link registers lay at 572 to 591 ps, and 48 of the 64 scan chain end
flops (core flops nearest each ``scan_out`` port, most of them spine registers of columns
1 to 3) at 663 to 695 ps, 75 to 106 ps after the mean of the 695 registers.
By branch: hub 567.8 ps, link ports 582.8 ps, spine of column 0 574.6 ps, of column 1
660.9 ps, of column 2 675.8 ps.

**The trunk.** The global routes had put every trunk segment on M4, but the detailed
router took parts of them onto M2 and M3 at the default width (lengths in um from the
routed DEF):

=================== ===== ===== ====== ===== =====
net                 M2    M3    M4     M5    M6
=================== ===== ===== ====== ===== =====
clock_trunk_root    9.3   5.5   81.3   45.9  1.5
clock_trunk_0       11.0  15.5  119.4  0.1   0.8
clock_trunk_1       50.4  8.7   73.7   0.0   6.9
clock_trunk_2       10.0  2.4   121.1  0     0
=================== ===== ===== ====== ===== =====

``clock_trunk_1`` extracts to 17.5 fF and 4.92 kOhm summed over its 94 resistors. Each
segment then took 88 to 92 ps from buffer output to buffer output against 70 ps with the
placement estimate on M5, and the columns fell behind in turn: the tap buffer of column 3
drove its engines at 423.1 ps against 377.4 ps estimated, and the spine buffer of column 3
at 647.9 against 598.9 ps, while the hub (392.5 against 397.1 ps) and the link ports
(450.6 against 455.2 ps) matched the estimate. The balance stage had levelled every branch
within 588 to 607 ps on its global routes.

What changed
------------

- Scan (``flow/crd_top/scan_chains.tcl``): every chain ends on its core end flop; a
  segment that ends on fabric flops reaches it through a lockup latch on ``ahb_hclk``, so
  such a chain changes clock twice. The core_clk latch at the port is gone, and with it the
  configuration's crossing entry for it. The func and bist SDCs bound the new latch-to-flop
  scan paths like the other lockup crossings.
- Clock leaves (``flow/crd_top/clock.tcl``): registers on a net that also feeds the next
  level of a split tree get a leaf buffer of their own. In top-route-9 five fail flags on
  such a net read 68.2 ps of clock slew at the typical corner against 60 ps.
- Balance (``flow/crd_top/balance_procs.tcl``): the balance stage's measures and padding
  changes are shared with the ECO stage. The padding pattern now also counts the tap delay
  chains of the clock stage (``clock_tap_delay_N_I``), so a column can give padding up.
  The balance stage's incremental routes allow congestion (they serve only its
  parasitics), since this run's second balance round stopped on GRT-0116.
- ECO (``flow/crd_top/eco_balance.tcl``, called by ``flow/crd_top/eco.tcl``): before the
  repair, the routed top is extracted, the engine columns are brought to their mean at the
  slow corner, or as near as the padding that a late column can give up allows, and every
  branch to the columns, by whole BUFx2 padding cells, which are placed and globally routed;
  the repair session's detailed route wires them with its own changes.

A trial of the ECO balance on top-route-9's routed database (not kept) read the engine
columns at 573.8, 625.0, 675.4 and 686.7 ps (slow) and 320.9, 363.9, 407.0 and 425.5 ps
(fast) with the extracted wires, and changed the taps by +5, +1, -2 and -2 buffers, the hub
by +6, the link ports by +5 and the spine of column 2 by +1.

The run
-------

The top built again from its global placement (``build/top10``), with the engine views of
``engine-eco-7`` as in top-route-9, three threads a stage through global route. A first
start broke in the balance stage when its script was replaced during the run; a second
stopped in the balance's second round on GRT-0116; the third is the one below.

Scan stitching: 64 chains of 950 to 951 flops (imbalance 0.11%), 67 lockup latches; the
two chains with fabric segments (23 and 61) change clock twice, all others not at all.

Balance at global route, three rounds (the fourth changed nothing), slow and fast corner:
engines of columns 0 to 3 at 587.0, 589.5, 594.9 and 583.0 ps (323.1 to 340.7 ps), hub
registers 607.7 ps, link port registers 619.4 ps, spines 600.0 to 608.4 ps (302.3 to
325.8 ps at the fast corner). As in every earlier balance, no whole number of padding
buffers meets both corners: the top's branches end 11 to 20 ps after the engines at the
slow corner and 25 to 32 ps before them at the fast corner.

Global route: no overflow (M4 27.4%, M5 16.3%, M6 25.1%); every trunk guide on M4 (132 to
135 um a segment); after repair setup -16.8 ps (TNS -0.15 ns) and hold -16.5 ps.

Detailed route on eight threads at the lowest priority beside the engine's: 12,050, 1,480,
1,115, 37, 4, 4 and 0 violations in 2 h 40 min (peak 18.0 GB).

ECO balance on the extracted route: the engine columns again at 570.1, 619.0, 671.8 and
676.6 ps (slow) and 317.0, 360.1, 403.7 and 421.9 ps (fast): the later columns
came late again, as in top-route-9 (the trunk's routed layers were not read this time); taps changed by +5, +2, -1 and -2 buffers, the hub by +6, the link
ports by +5 and the spine of column 2 by +1 (22 padding buffers added or taken out).

ECO repair (eight threads at low priority beside the engine's ECO): extracted after the
rebalance, setup -33.0 ps (TNS -3.23 ns) and hold -16.8 ps (TNS -0.31 ns), 95 slew
violations. Slew repair inserted 41 buffers and left 83 violations; 461 hold cells were
stepped down (550 steps), which brought setup TNS to -0.37 ns; setup repair then reached
0 ps on the changed nets' estimates, and hold repair inserted nothing ("unable to repair
all hold checks within margin"), leaving hold at -22.2 ps (TNS -0.63 ns, 220 endpoints,
worst ``u_result.res_data[41]``). 187 cells added, 465 resized, 1,141 nets to route again;
the detailed route went 2,218 and 224 violations in its first passes.
Its detailed route then stopped in its third pass on a scan-enable pin without access
point (DRT-1231 at ``u_result.g_word[6].word_q[53]`` SE, ``net8081``), and the stage's
second attempt, from the same balanced database, was stopped in its second pass (2,270
violations after its first) to free the machine for a CI run, so the run has no ECO
result. No sign-off of top-route-10 was run.

What is left
------------

- The ECO's repair could not mend hold on 220 endpoints; the worst,
  ``u_result.res_data[41]``, is on a link-port path (``res_ready`` into the result
  word's output register), and the others were not read. The rebalance moved the link
  port branch by five buffers, and with the port budgets counted from the mean register
  arrival, such a path's hold and setup pull against each other. The rebalance should
  hold the link port branch at its place against the mean and move only the columns and
  the spines, or be judged by the port paths' slack.
- The rebalance gives each column the target of the slow corner; at the fast corner the
  top's branches sit 25 to 32 ps before the engines after every balance so far.
- The detailed router's moves of the trunk onto M2 remain; the rebalance makes up for
  them after the fact.
- DRT-1231 on scan-enable pins stopped the ECO's route in both levels this time; the
  engine's fourth attempt, with every scan-enable net rerouted, went through.

The stage was run again on this run's routed database with the top's register branches
balanced in place of the engine columns: ``top-eco-10``.
