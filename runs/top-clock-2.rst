top-clock-2: leaf size, balance rounds and hold repair at the top's global route
===============================================================================

Trial runs in a scratch build folder from the placed top of ``top-route-4``
(synthesis md5 ``b8fc704a``), with the engine views of ``engine-route-5``'s
repaired database, two or three threads each beside the engine's detailed route.
Nothing here was routed in detail or signed off.

Cause
-----

``top-route-4`` left three clock problems at the top: the port branch's leaves
(``res_data[55]`` clocked 56 ps ahead of the registers' mean at the slow corner),
balance rounds that did not settle, and a hold repair at global route that inserted
659 buffers in 2 h 40 min and stopped.

Balance rounds
--------------

The balance stage aimed each engine column at the latest column's arrival at the
slow corner and, separately, at the latest column's arrival at the fast corner.
No column was latest at both, so every column was short at one corner and took
one more padding buffer in every round. Run for four rounds, the engines and
every branch rose by about 20 ps a round and never settled:

::

    balance round 3: tap padding changes 1 1 1 1
    balance round 4: tap padding changes 1 1 1 1

``flow/crd_top/balance.tcl`` now aims every column at the arrivals of the column
that is latest at the slow corner, at both corners, and runs up to four rounds,
stopping at the first round that changes nothing. With the small leaves below it
settled in round 3:

=================== ============================ ============================
group               ``top-route-4`` (SS / FF)    this trial (SS / FF)
=================== ============================ ============================
engine columns      611.0-698.7 / 371.6-389.9    588.0-608.4 / 327.4-362.0
top branches        628.4-709.2 / 351.4-367.3    605.5-631.1 / 313.8-348.6
spread, all         98 ps / 39 ps                43 ps / 48 ps
=================== ============================ ============================

The top's branches still sit about 25 to 32 ps after the engines at the slow
corner and 32 ps ahead of them at the fast corner. Their padding buffers (BUFx2,
20.3 ps slow and 9.9 ps fast in the chains) slow down more from the fast to the slow
corner than the engines' trees do, so whole buffers cannot bring both corners
level. The same trial with the stock leaves ran four rounds without settling
(column 3 took three more buffers in round 4).

Leaf size
---------

The clock stage gave every tree leaves of at most 12 registers within 15 um
(``-sink_clustering_size 12 -sink_clustering_max_diameter 15``) instead of the
builder's own choice under a 40 um cap, which had made leaves of 30. The port
branch then had 50 leaves (20 before), the hub 108 (42) and the spines 86, 53 and
66 (35, 22 and 27). Arrivals at the 580 link port registers with the global
routes' parasitics after the balance stage, against the mean of all 5,863 core
registers:

======================== ============================ ============================
                         ``top-route-4`` (SS / FF)    this trial (SS / FF)
======================== ============================ ============================
port registers           688.2-739.9 / 340.6-378.2    584.4-655.3 / 293.3-336.0
mean of all registers    715.7 / 362.2                636.8 / 324.5
furthest from the mean   -27.5 ps / -21.6 ps          -52.4 ps / -31.2 ps
======================== ============================ ============================

Small leaves did not narrow the port registers' spread: the snap_ registers
along the west edge lie within 614 to 633 ps, but the res_data output registers,
which placement spreads up to 43 um east of their pins, arrive at 638 to 655 ps,
and one register sits far outside both. That is ``u_link_input.ready_q`` (for
``snap_ready``), placed at the spine 62 um from the west edge, which the builder
hung alone on an upper buffer of the port branch at 584.4 ps. The clock stage now
puts every register east of the hub, link registers included, on its column's
spine branch, so this one no longer joins the port branch. The small leaves were
kept for the tree's slew (the TAP data register's leaf was 85.8 ps at the typical
corner against 60 in ``top-route-3``). Clock pin slew with the global routes'
parasitics at the slow corner, after the balance stage:

=========== ============================= =============================
clock       stock leaves                  small leaves
=========== ============================= =============================
core_clk    366 pins over 60 ps, worst    84 pins over 60 ps, worst
            129.5 ps                      135.5 ps
tap_tck     105 pins over 60 ps, worst    105 pins over 60 ps, worst
            139.7 ps                      143.9 ps
=========== ============================= =============================

The worst core_clk pins are the BIST fail flags on a gated branch (below). The
TAP's registers were not helped: the builder put no leaf buffers on ``tap_tck``.

Global route
------------

=============================== ================== ==================
step                            ``top-route-4``    this trial
=============================== ================== ==================
clock stage, placement          -118.3 ps setup    -104.6 ps setup,
                                                   -169.6 ps hold
global route, before repair     -138.2 ps (TNS     -118.8 ps (TNS
                                -4.45 ns),         -3.43 ns),
                                -148.1 ps hold     -133.1 ps hold
after setup repair              -115.3 ps          -80.1 ps, 41
                                                   endpoints
=============================== ================== ==================

Hold repair found 2,782 endpoints, the worst
``u_rank.syndrome_q[150]`` SI at -133.1 ps. It added about 2,460 cells in the
first ten minutes and then none in the next hour, and it was stopped. A stack
sample showed where the time went:

::

    #0 grt::FastRouteCore::findNetsNearPosition
    #1 grt::FastRouteCore::getCongestionNets
    #2 grt::GlobalRouter::updateDirtyRoutes
    #3 est::EstimateParasitics::updateParasitics
    #4 rsz::RepairHold::makeHoldDelay

Each inserted buffer routes its nets again, and once the buffers made some global
routing cells overflow, every update searched for the nets near them.

The worst hold paths
--------------------

The two worst hold paths, read with the global routes' parasitics, end on
registers behind clock gates:

::

    u_spine...g_engine[6].g_held.fail_bits_q[6]/QN -> u_hub_control.u_mbist.fail_held_q[65]/SI
        launch clock 529.7 ps (spine 2 leaf), capture clock 707.2 ps
        (spine 0, u_fail_gate, three levels below it, 132.7 ps slew)   slack -139.7 ps (SS)
    u_link_input.data_q[129]/QN -> u_rank.syndrome_q[150]/SI
        launch clock 536.2 ps (port leaf), capture clock 722.7 ps
        (hub leaf, u_syndrome_gate, three levels below it)

The tree builder balances the ungated registers of a branch and hangs each clock
gate on a leaf like a register, so the registers behind it arrive one gate and a
whole subtree later, here 150 to 190 ps after the registers that feed their scan
inputs. Of the 400 worst hold endpoints, 178 are of this kind (108
``u_rank.syndrome_q``, 70 ``fail_held_q``), and the other 222 are the D inputs of the link
input registers ``u_link_input.data_q`` (worst -69.8 ps at the slow corner's
hold check): the input delay's minimum is 0 from the registers' mean arrival, so
every input register clocked after the mean needs the difference as hold delay
on its input. The engine avoids it
because its gates' registers are the lanes' own record fields. The next step is
to drive each of the top's clock gates from the tree net whose arrival brings its
registers to the mean, as the engine's register files are given their branch
(next section).

Clock gates moved up the tree
-----------------------------

The balance stage now ends by moving each clock gate on ``core_clk`` to the
ungated tree net whose arrival brings the gate's registers nearest the engines'
mean at both corners (``flow/crd_top/balance.tcl``), measured with the global
routes. A first version moved 23 gates, including all 20 result word gates, onto
two hub leaf nets; hold before repair improved from -139.7 to -71.4 ps, but the
word gates' registers came out about 25 ps later than before, since the shared
leaf nets got heavier. The kept version moves a gate only for a gain of 20 ps and
gives each net one gate a round. It moved three:

::

    u_core_regs.u_register_data_gate  +71.3 / -8.6 ps from the mean  ->  +46.8 / -23.9 ps
    u_mbist.u_fail_gate               +94.2 / +14.3 ps               ->  +21.4 / -17.0 ps
    u_rank.u_syndrome_gate            +116.4 / +14.7 ps              ->  +34.9 / -32.8 ps

(slow / fast corner). The result word gates stay at about +40 to +54 ps slow and
-23 to -29 ps fast: their subtrees slow down more from the fast to the slow corner
than the engines' trees, so no tree net serves both corners better than 20 ps.
With the global routes, before repair:

=========================== ===================== =====================
check                       before the gate move  after (three gates)
=========================== ===================== =====================
setup                       -115.9 ps             -130.0 ps
hold                        -139.7 ps             -73.6 ps
=========================== ===================== =====================

Hold repair on placement parasitics with routed clock nets
----------------------------------------------------------

A second trial read the global routes' parasitics of the 794 clock nets from a
SPEF written by ``estimate_parasitics -global_routing -spef_file`` into a session
with placement parasitics for every other net, so that the clock arrivals were
those of the global routes. Hold read -141.0 ps there (-139.7 ps with global
routes for every net), while setup read +25.1 ps, against -115.9 ps, so the SPEF
read left the data nets of each corner with less than their estimate. Hold repair
in that session took 7.4 min and 749 buffers to reach its 10 ps margin. With a
fresh global route afterwards, hold was -39.1 ps and setup -170.1 ps (TNS
-17.2 ns). The buffers went onto paths whose setup the session could not see, and
the method was not kept.

What is open
------------

* The top's branches against the engines: 25 to 32 ps apart at each corner, the
  other way round at the other, from padding whose delay scales with the corner
  more than the engines' trees do.
* Hold repair at the top's global route, which stalls in the router's congestion
  search once its buffers overflow a region.
* The res_data output registers' spread east of their pins.
