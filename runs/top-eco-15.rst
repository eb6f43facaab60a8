top-eco-15: threshold-voltage swaps and a narrowed trunk on top-eco-14's routed top
====================================================================================

Why
---

``top-eco-14`` met hold in sign-off at every mode and corner (+2.95 ps), but its
``signoff run`` was open on setup, -2.3 ps at the slow corner on 4 result registers behind
``res_ready``'s enable mux, and on 16 M4 spacing markers between the clock trunk's wide
wires and wires 0.024 um beside them (13 on ``top-route-13``, 8 on ``top-eco-11``).
``make flat-timing`` missed setup by 2 ps on 3 of the same registers.

Diagnosis
---------

**Setup.** Read in sessions of our own on ``top-eco-14``'s ECO database, timed as sign-off
times it (parasitics before the SDC, one mode at one corner, the slow and fast corners of
func and shift). The four registers' worst setup path and worst hold path are both
``res_ready`` paths through the enable mux, and in these sessions their hold in shift mode
reads 3.8 ps lower than in func, which leaves no room: at ``res_data[25]`` setup read
-2.34 ps and shift hold +4.92 ps, a window of 2.6 ps, narrower than the spread between any
ladder cell's early and late delay. (Sign-off's shift mode does not share that offset; see
below.) Walking back from each input, the two worst paths part at the
cell before the hold cell: at ``res_data[25]`` the setup path enters the AOI21 ``_22504_``
at B (through an OA211x2 of 74.6 ps, falling) and the hold path at A1 (setup slack 15.4 ps
there), so A1's branch can be slowed without touching the setup path.

A trial session of our own replaced each of the four registers and its hold cell by every
flavour and size of the scan flop (SDFHx1 to SDFHx4, LVT and SLVT) and 14 buffers, one pair
at a time, and read the setup and hold slack at the input and at the register's outputs. An SLVT
register gains 3 to 4 ps of setup for 1 to 3 ps of hold; larger flops gained more at two of
the registers but change the cell's size, so the wires would have to be routed again. The
stage below keeps to flavour swaps, which keep each cell's size and pins.

**Routing markers.** Sign-off's routing check holds nets with a non-default rule to the
LEF's spacing, and the LEF's M4 spacing table wants 0.072 um beside metal wider than
0.025 um. The trunk's rule draws its M4 segments 0.12 um wide (``flow/crd_top/clock.tcl``),
and the router laid other wires on the second track beside them, 0.024 um from their edge.
The router's own checker does not count these (the same check run on the database as it
stands, in the windows around the trunk, read no spacing marker beside the trunk on
``top-eco-14`` either). The extraction that sign-off and this flow use gives a wire the
same resistance at either width: the four trunk nets, extracted with their M4 segments
drawn at M4's own width (0.024 um) instead, read 0.4% to 1.0% less total resistance (the
shorter line ends) and within 0.2% of the capacitance:

================== ====================== ====================== ====================
net                resistance, 0.12 um    resistance, 0.024 um   capacitance
================== ====================== ====================== ====================
clock_trunk_root   4,429.0 ohm            4,385.7 ohm            18.89 / 18.86 fF
clock_trunk_0      5,180.1 ohm            5,137.0 ohm            19.72 / 19.74 fF
clock_trunk_1      4,759.2 ohm            4,740.8 ohm            18.79 / 18.80 fF
clock_trunk_2      4,545.6 ohm            4,499.5 ohm            20.21 / 20.22 fF
================== ====================== ====================== ====================

(sums of the resistors of each net's SPEF section, ``extract_parasitics`` with the
platform's ``rcx_patterns.rules``). The wide rule on M4 therefore bought no resistance in
the timing, and drawing those segments at M4's width moves no wire and changes the trunk's
extracted resistance and capacitance by under 1%.
``signoff run`` with ``--only routing`` on a final database made from ``top-eco-14``'s with
the trunk so narrowed (a copy of ``signoff/crd_top.toml`` pointing at it, run outside the
tree) passed 6 of 6 items, with no marker.

What changed
------------

- ``flow/crd_top/eco_finish.tcl``, run by the ECO stage after the hold cell rounds, in a
  session of its own from ``eco_held.odb`` (``flow/crd_top/eco.tcl``, ``finish_cells``):
  round 1 times every mode at every corner (``flow/crd_top/hold_ends.tcl``), and the func
  session at the slow corner writes each register input under 3 ps of setup with its
  hold-only branch (at most three cells, each driving that path alone). Each such input,
  lockup latches aside, gets the trials of its register, its hold cell in front and its
  branch, each in its other flavour (SLVT for the register and hold cell where they are LVT
  and the reverse, LVT for SLVT branch cells) or left, and round 2 times every trial in
  every session: the worst setup and hold slack over the input and the changed cells'
  outputs, before and after. The trial whose smaller slack over all sessions is largest is
  taken where it gains 0.5 ps, by ``swapMaster`` after a size check. The trunk's M4 is then
  narrowed, and round 3 times the result.
- ``flow/crd_top/trunk_narrow.tcl``: sets the trunk rule's M4 width to M4's own and writes
  each trunk net's wire again from its decoded paths: the same points, vias and patches,
  except that M4 segments end half a width beyond their points (or far enough for M4's
  minimum area, 5 segments) and M4's patch rectangles, with the paths that held only one,
  are left out.
- ``flow/crd_top/hold_ends.tcl``: the branches and trials above, and ``HOLD_PROBES=0`` to
  leave out the ladder probes. ``flow/crd_top/hold_sessions.tcl``: ``time_corners``, shared
  by ``eco_hold.tcl`` and ``eco_finish.tcl``.
- ``Makefile``: the top's ECO stage depends on the three new files.

The run
-------

The ECO database of ``top-eco-14`` is this run's ``eco_held.odb``; ``eco_finish.tcl`` ran
once (12 threads in three timing sessions of four, 7 min 45 s), then ``final.tcl`` and
``gds.sh`` as the Makefile runs them.

Seven inputs were under 3 ps of setup at the start (``res_data[25]``, ``[31]``, ``[35]``,
``[39]``, ``[65]``, ``[73]``, ``[110]``), with 29 trials in all:

================== ============================================== ================ ================
input              swaps taken                                    smaller slack    smaller slack
                                                                  before           after
================== ============================================== ================ ================
``res_data[25]``   register and hold cell to SLVT; ``_22498_``    -2.34 ps         +4.16 ps
                   (OA211x2) and ``_22497_`` (OA21x2) to LVT
``res_data[31]``   register to SLVT; ``_22435_`` and ``_22434_``  +1.73 ps         +5.24 ps
                   to LVT
``res_data[35]``   register to SLVT                               -0.90 ps         +2.75 ps
``res_data[39]``   none gained 0.5 ps                             +1.25 ps         (as before)
``res_data[65]``   register to SLVT                               +1.87 ps         +4.56 ps
``res_data[73]``   register to SLVT                               -0.69 ps         +3.08 ps
``res_data[110]``  register and hold cell to SLVT                 -0.02 ps         +6.54 ps
================== ============================================== ================ ================

Twelve cells changed flavour, and 89 M4 segments of the four trunk nets were narrowed, 5 of
them with longer ends, and their 5 M4 patches left out. The stage's last round read, over
every mode, setup +1.25 ps at the slow corner (``res_data[39]``; lockup latches that borrow
read 0 and are left out), +73.1 ps typical and +108.5 ps fast, and hold +1.15 ps slow,
+5.13 ps typical and +4.64 ps fast, with no register input under 0.

``hold_ends.tcl`` was given a shared ``sole_driver`` procedure after this run; its nine
sessions, run again on the stage's last database, wrote the same lines as the stage's.

Sign-off
--------

``signoff run signoff/crd_top.toml -j 14 --record --out build/signoff-top`` (47 minutes):
**SIGNOFF FAIL crd_top**, 25 checks passed; ``slack`` and ``routing`` failed only because
their pending rows (``crd_top:slack``, ``crd_top:routing``) were no longer needed, and were
removed; ``ir`` and ``drc`` open on their 'tool:' rows. Run again with those rows removed
(``-j 8 --record --out build/signoff-top-2``, beside the project's own checks):
**SIGNOFF OPEN crd_top**, 27 checks passed, open ``ir`` and ``drc`` on their 'tool:' rows
(50 minutes; figures as in the first run, which ``--record`` wrote to ``runs/signoff.csv``).

=============================== ============================== ==============================
check                           ``top-eco-14``                 ``top-eco-15``
=============================== ============================== ==============================
hold, worst mode and corner     +2.95 ps                       +3.53 ps (shift, fast:
                                                               ``core_rst_n`` into
                                                               ``u_result.res_valid``); func
                                                               and bist +4.91 ps slow,
                                                               +5.84 ps typical, +5.06 ps fast
setup                           -2.3 ps (4 result registers)   met; 0 at the lockup latches
                                                               that borrow, the figure sign-off
                                                               gives
``routing``                     16 M4 spacing markers          passes, no marker
``electrical``                  passes                         passes
port skew, core_clk             37.0 / 12.8 / 33.7 ps          38.2 / 12.7 / 32.7 ps
(slow / typical / fast)
``drc`` ('tool:')               1,583 M4.W.3                   1,583 M4.W.3
``ir`` ('tool:')                3.30% VDD, 2.64% VSS           3.30% VDD, 2.64% VSS
power                           399.5 mW                       399.5 mW
cell area                       4,749.2 um2                    4,749.2 um2
=============================== ============================== ==============================

Sign-off's reports list the worst paths of each group, and no result register among them;
the worst register input is the stage's own figure above (+1.25 ps, ``res_data[39]``), from
its func session at the slow corner, which reads the same as sign-off where both report a
pin (hold +4.914 ps at ``res_data[30]``). The stage's shift sessions do not: sign-off's
shift mode reads hold +4.91 ps at ``res_data[30]`` at the slow corner, as in func, where the
stage's read +1.15 ps. Its ``at_mean_arrival`` takes
``u_spine.col_ld_data[999]`` as ``core_clk``'s reference register in shift mode, where
sign-off's effective SDC names ``u_rank.syndrome_q[86]``, the func reference, in both modes;
the cause was not traced. The stage's shift hold is therefore 3.8 ps on the safe side at
these registers, and its windows for the result registers were that much narrower than
sign-off's.
The 'tool:' rows were tried again in both runs, with the same readings as on
``top-route-13`` and ``top-eco-14``.

Own checks
----------

With this top's sign-off netlist and parasitics (the first run's folder) and the engine's
sign-off folder of ``engine-route-12``:

- ``make flat-timing`` (PASS): setup and hold met in every mode at both corners; hold +3 ps
  slow and +4 ps fast in func and bist, +4 ps slow and +8 ps fast in shift; setup 0 at the
  borrowing latches in func and bist, +731 ps and +792 ps in shift.
- ``make xcheck`` (PASS).
- ``make scan-view`` (PASS): 64 chains of 950 to 951 flops, balance 0.11%, 67 lockup latches.
- ``make scan-flush`` (PASS): 64 chains, 79,993 bits in 2,200 shift cycles on the netlists.
- ``make handoff-tap`` (PASS): the TAP sequences, and the memory BIST from the TAP (done
  after 7,162 core cycles), on the RTL and the netlists.
- ``make scan-branches`` (FAIL): engine 4,102 leaf-net changes without a latch; top 3,563,
  of which 67 latched (3,496 without), as on ``top-eco-14``.
- ``scripts/check_targets.tcl`` on the final databases (FAIL): engine start utilization
  52.3% and the drop sum 3.59% (0.28% + 3.30%); SLVT 3.9% of the top's cells, 3.2% overall.
- ``scripts/port_clock.tcl``, run as ``make port-clock-top`` runs it, on the final database
  with the slow corner's sign-off parasitics (FAIL): link port register skew 27.9 ps
  against 20 ps, the link registers within 19.7 ps of the mean (passes), the spines of
  columns 0 to 3 at +36.2, -0.7, -63.6 and -52.5 ps from their engines against 30 ps.
- ``make engine-in-top`` (PASS): the engine in the top's GDS is the engine's own, 145
  cells, 35 layers and 703,537 shapes, placed eight times.
- ``make ir-top`` was not run: its workload activity (``make power-estimate``) is not in
  this build folder.

The checks ran as ``make own-checks`` until ``port-clock-top``, whose prerequisite is the
top's final database: make found the build folder's content stamps older than the committed
flow files and began the flow again, and was stopped during the engine's global placement.
It had rewritten the top's synthesis netlist and the engine's floorplan, pin, grid and scan
databases in the build folder; no later database of either level, no view and no layout
file was touched. Sign-off's ``size``, ``equiv`` and ``rtl`` checks, run again on the
rewritten netlist (``--only size,equiv,rtl``), passed with 22,966 cells, as in the runs
above. The port clock check then ran directly, as above.

The routed top (fillers and the eight engine abstracts), drawn by
``scripts/layout_picture.py`` from this run's DEF; at this scale it is the same picture as
``top-eco-14``'s:

.. image:: ../doc/images/crd_top_eco15.png
