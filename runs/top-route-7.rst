top-route-7: the top rebuilt on the routed engine's views, with hold repaired first on placement parasitics
==========================================================================================================

The top built again from its floorplan in ``build/crd_top`` with the engine views of
``engine-route-6``'s final database (floorplan to balance), four threads a stage, beside
the engine's ECO. Before global route the engine views of ``engine-eco-7`` were put in
place (their only differences: the core_clk maximum clock tree path, 204.6 to 215.8 ps at
the slow corner and 119.0 to 125.5 ps at the fast one, from the ECO's clock buffer for one
prefetch flop, and the area); the balance stage had read the earlier ones. Three trials
came first; their figures are the flow's own, with the global routes' parasitics unless
said otherwise. Cell counts are counted in the databases: the repair's own table printed
far fewer hold buffers than it inserted.

Trial A: hold repair on the global routes with delay cells
----------------------------------------------------------

Run from the floorplan with the clock and scan stages of the last release. Before
repair, setup read -85.1 ps (TNS -1.32 ns) and hold -51.6 ps; setup repair left
-78.3 ps on 20 endpoints, ``scan_out[60]`` the worst. With ``HB1xp67`` to ``HB4xp67``
freed for hold repair alone (``hold_buffer_cells`` in ``flow/crd_top/setup.tcl``), hold
repair on the global routes took its 2,404 endpoints to +9.0 ps in about 25 minutes,
where plain buffers had stalled in ``top-clock-2``. Setup then read -234.5 ps (TNS
-14.3 ns): the repair may break setup there, and trial B found where.

The ``scan_out[60]`` path ran from ``u_core_regs.frames_in_count_q[28]`` in the hub,
the chain's last flop, over three BUFx16f wire repeaters to the port under the channel
before column 3: 455 ps of wire and repeaters against the half period that scan_out
keeps outside in mission mode. 17 scan outputs failed so, all on chains whose ports lie
east of the hub.

Trial B: hold repair on placement parasitics first
--------------------------------------------------

In a scratch folder from the placed top, with the TAP leaves below. The route stage
repaired setup on the global routes (-104.0 ps before, -85.8 ps after), then hold on
placement parasitics with a 15 ps margin, allowed to break setup: 3,716 endpoints,
-54.5 ps before. With the global routes again, hold read -4.7 ps and setup -237.5 ps
(TNS -14.6 ns). The worst setup paths were the 128 result registers from ``res_ready``,
whose input the repair had given a 94.5 ps ``HB4xp67`` at the slow corner:
``res_ready``'s budget (612 ps of the 941 ps period outside, minimum 0) leaves its
registers less hold padding than the repair asks for. Run again with the repair kept
from costing setup in both passes, hold read -4.7 ps after the placement pass and
+10.05 ps after a second pass on the global routes (40 endpoints), with setup
unchanged by hold repair at -104.5 ps; 4,132 hold cells in all. Both passes took a few
minutes.

Changes kept
------------

* ``flow/lib/route.tcl``: a level may repair hold first on placement parasitics
  (``route_placement_hold_margin``, 15 ps at the top), inside an incremental global
  route, and then on the global routes; a level may keep setup in the second pass too
  (``route_hold_keep_setup``, the top). Hold misses that remain stay reported.
* ``flow/crd_top/setup.tcl``: the delay cells ``HB1xp67`` to ``HB4xp67`` are free for
  hold repair only.
* ``flow/crd_top/scan_chains.tcl``: each chain ends on the core flop nearest its
  scan_out port, chosen for all 64 chains before the top's flops are cut into pieces,
  cheapest pairs first. A chain whose piece ends on fabric flops takes its end flop
  first instead, so that it changes clock once (a first version that appended it gave
  chain 62 a second lockup latch, on ahb_hclk into a core flop, which read -267.6 ps in
  func as a synchronous crossing).
* ``flow/crd_top/clock.tcl``: each tap_tck net that drives more than six registers
  directly is split along x into groups of at most six behind a BUFx4 at the group's
  centre (21 buffers). The builder had ended tap_tck's tree at sub-regions of up to 15
  sinks, each leaf BUFx8 driving 11 to 20 of the TAP data register's 82 bits along
  185 um of the spine.

This run
--------

=================================== =============================================
step                                figure
=================================== =============================================
scan chains                         64 of 950 to 951 flops, 68 lockup latches,
                                    chains 21 and 62 with one clock change
balance, engines                    480.9-487.6 ps slow, 259.4-286.1 ps fast
balance, top branches               481.1-508.3 ps slow, 251.1-276.5 ps fast
clock stage, placement              -100.7 ps setup, -138.4 ps hold
global route, before repair         -41.0 ps (TNS -0.90 ns), hold -48.7 ps
after setup repair                  latches' D pins at 0 ps only (16)
hold on placement parasitics        3,554 endpoints, -51.3 ps to +2.8 ps
then with the global routes         -24.6 ps (TNS -1.38 ns), hold -17.8 ps
hold on the global routes           277 endpoints, hold +6.6 ps
end of stage                        -24.6 ps (TNS -1.68 ns), hold +6.6 ps,
                                    4,261 hold cells (4,259 HB), 26 min
=================================== =============================================

The worst setup endpoints after the stage are the link input registers
``u_link_input.data_q`` (-11.6 ps on placement parasitics), whose inputs now carry hold
delay cells: with 612 ps of the period outside at most and 0 at least, each input's
window is as narrow as ``res_ready``'s, and the delay cells, about three times slower at
the slow corner than at the fast one, take from setup what they give hold.

Detailed route
--------------

Nine threads, from the global route above: 11,367, 1,508, 947, 18 and 0 violations in
1 h 21 min of routing (1 h 24 min for the stage), peak 17.5 GB, 573,124 um of wire.
The ECO stage has nothing of the top's own and copies the routed database; the final
database and the GDS, with the eight engines merged from the engine's final GDS
(``engine-eco-7``, after its threshold swap), followed in two minutes.

.. image:: ../doc/images/crd_top_routed.png

The routed top drawn by ``scripts/layout_picture.py`` from ``final.def`` with the
engine's abstract: the hub on the west, the spine between the two rows of four
engines, and the channels between the columns.

Own static drop
---------------

``make ir-top IR_ODB=build/crd_top/final.odb`` on this layout, with the workload's
activity made again (``build/power/top.activity``), each engine's 85.058 mW spread
over its 2,420 supply pin nodes a net, the top's cells at 15.128 mW, and the bumps
of ``signoff/crd_top.power.toml``:

::

    ir_top VDD cells   drop   9.22 mV  1.32% limit 2.00% PASS
    ir_top VDD engines drop  15.12 mV  2.16% limit 2.00% FAIL (u_engine_3_sink_VDD_326 at 555.4440 253.0770)
    ir_top VSS cells   drop   4.45 mV  0.64% limit 2.00% PASS
    ir_top VSS engines drop   8.22 mV  1.17% limit 2.00% PASS

The worst node is again at the east end of engine 3, as in ``top-ir-own``
(1.31% and 2.15% on VDD there).

Port registers' clock
---------------------

``scripts/port_clock.tcl`` (``make port-clock-top CLOCK_STAGE=final``) with the
sign-off run's extracted slow-corner parasitics. The script followed only BUF cells
from an input to its register, so with the hold repair's HB cells on the link
inputs it first found 131 port registers; it now follows HB cells too, and finds
the 580:

::

    group (ps)                         count      min     max    mean    skew
    core_clk registers                  5855    394.0   482.4   444.6    88.4
    link port registers                  580    394.0   456.7   428.5    62.7
    port_clock FAIL: link port register skew 62.7 ps, limit 20.0
    port_clock FAIL: link port registers at most 50.6 ps off the mean register arrival, limit 30.0
    port_clock PASS: column 0 spine registers -12.4 ps from its engines' flops, limit 30.0
    port_clock PASS: column 1 spine registers -13.2 ps from its engines' flops, limit 30.0
    port_clock PASS: column 2 spine registers -26.7 ps from its engines' flops, limit 30.0
    port_clock PASS: column 3 spine registers -23.9 ps from its engines' flops, limit 30.0

Sign-off
--------

``signoff run signoff/crd_top.toml -j 6`` on this layout, every mode at the slow,
typical and fast corners, with the engine's views, LEF and GDS of ``engine-eco-7``.
Passed: lock, design, size, structure, crossings, equiv, bench, coverage, placement,
power, lvs, rtl, grid, parasitics, corners, gatesim, routing, exceptions,
constrained, sdc and mutants. Not judged: antenna (the kit has none), rebuilt and
frozen (nothing listed). Open, each with its pending row:

* slack: setup -36.3 ps at the slow corner in func and bist, ``snap_data[28]`` to
  ``u_link_input.data_q[28]``, 304 of 10,386 endpoints (2.60 ns in all); hold
  -14.7 ps at the fast corner and -4.3 ps at typical, ``scan_in[27]`` to
  ``u_engine_3/scan_in[3]`` (12 and 1 endpoints), in func, shift and bist.
* electrical: 8 pins over the 320 ps slew limit at the slow corner, 4 at typical and
  fast; the worst, 780.9 ps, on the ``test_mode`` net, which one INVx1 drives to all
  eight engines and which the flow keeps unbuffered by name.
* clocks: port register skew 51.0 ps at the slow corner on one of 650 registers
  (``u_result.res_valid``, early) and 49.1 ps at the fast corner on 8 (against
  47.05 ps); clock pin slew up to 84.3 ps at typical on 51 of 6,139 pins, the BIST
  fail flags behind their clock gate. ``top-route-3`` had 82 registers over at the
  slow corner and 155 pins over the slew bar.
* ir: 5.85% on VDD and 4.67% on VSS, with each engine's current at one node (the
  'tool:' row; the own check above spreads it).

Failed: macros, since the top was made with ``engine-route-6``'s LEF and the
ECO'd engine's LEF starts its ten obstruction rectangles at x 0.025 um instead of
0.067 um. DRC passed (320 of the die's 1,596 windows, 2 h 16 min into the run). The
run ended

::

    SIGNOFF FAIL crd_top (not signed off): 23 passed; failed: macros, record;
      open: ir, slack, clocks, electrical, levels; not applicable: frozen, antenna, rebuilt, faults

levels is open because the engine's own run is OPEN (its static drop); record
failed because ``runs/signoff.csv`` has no row for crd_top yet, since the run was
not made with ``--record``.

Flat timing
-----------

``make flat-timing`` (``scripts/flat_timing.tcl``, both levels' sign-off netlists
and parasitics) was started beside the sign-off run; two of its sessions were
stopped when memory ran short, and only func at the fast corner finished in this
session:

::

    flat func fast setup_wns=0.000 setup_tns=0.000 setup_violations=0 hold_wns=-0.041 hold_tns=-2.276 hold_violations=130 (ns)

Its worst hold paths end on the ``res_data`` output ports (-41.3 ps), whose
capture clock the flat session reads at 324.4 ps against the sign-off run's mean
of about 268 ps at that corner; why the two references differ was not looked at.
The other five sessions were not run.
