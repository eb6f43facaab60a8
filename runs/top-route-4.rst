top-route-4: crd_top rebuilt with the result ports around res_ready
====================================================================

Cause
-----

Every database had to be built again from the committed files, so the top was
rebuilt with the fixes that the sign-off reports of ``top-route-3`` called for:

* ``res_ready`` stood at the south end of the result ports, which were spread
  over the whole south half of the west edge (124 um), and it steers the 128
  data flops within the 329 ps that its budget leaves. Setup missed by
  110.7 ps there.
* In shift, ``core_rst_n`` into the first stage of the reset synchronizer missed
  hold by 35.2 ps. That flop is a scan flop and takes SI in shift.
* 60 pins over the 320 ps slew limit at the slow corner, and the extracted
  timing read 12 ps (setup) and 7 ps (hold) worse than the global routes'
  estimate.

Fix
---

* ``flow/crd_top/pins.tcl`` puts the result ports in the 72 um just south of
  the spine, with ``res_valid``, ``res_ready`` and ``res_last`` in the middle of
  the data ports.
* ``constraints/crd_top/shift.sdc`` drops hold from ``core_rst_n`` to the
  synchronizer's first stage, with that reason.
* The global-route stage takes its margins from the level's settings: for the
  top 15 ps setup, 10 ps hold and 20% slew margin (``flow/crd_top/setup.tcl``).

Run
---

Synthesis gave the same netlist as before (md5 ``b8fc704a``). Floorplan to
detailed placement took 5 min on six threads: 64 chains of 950 to 951 flops,
67 lockup latches, 88 TCK flops left out. At placement with ideal clocks the
``res_ready`` path meets with 7.5 ps to spare (BUFx4 port buffer, two gates and
a BUFx6f into the data flops' mux).

The clock stage took 9 min with engine views from the engine's repaired
database (``engine-route-5``). Its worst setup path, -118.3 ps, was
``res_ready`` into the beat counter ``u_result.next_beat_q``, clocked on the hub
branch 155 ps ahead of the port branch before the balance stage.

Balance, mean clock arrival with the global routes' parasitics (ps):

=================== ================= =================
branch              before (SS / FF)  after (SS / FF)
=================== ================= =================
engines, column 0   553.7 / 303.1     693.4 / 372.0
engines, column 3   634.7 / 399.8     611.0 / 371.6
hub                 566.0 / 284.7     705.9 / 352.3
link ports          683.9 / 342.8     701.8 / 351.4
spine 0             749.0 / 374.1     708.7 / 355.6
spine 3             891.9 / 502.7     628.4 / 358.3
=================== ================= =================

The spread fell from 338 ps to 98 ps at the slow corner and from 218 ps to
39 ps at the fast corner. Column 3 moved the wrong way in the second round
(from 634.5 to 611.0 ps at the slow corner after one more tap buffer), since the
incremental global route changed the trunk's wires between the rounds. This is
worse than ``top-route-3`` (52 and 31 ps).

At global route, before repair, setup was -138.2 ps (TNS -4.45 ns) and hold
-148.1 ps. Setup repair ended with RSZ-0062 (not all violations repaired). Hold
repair found 2,903 endpoints at the 10 ps margin and, since it routes the
changed nets again after every buffer, inserted only 659 buffers in 2 h 40 min
on one thread, beside the engine's detailed route on eight, and then stopped
with RSZ-0064:

::

    final |       0 |     659 |            0 |    +0.5% | -75.047 | -2767.557 | u_hub_control.u_mbist.fail_held_q[73]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    wns max -115.29
    worst slack min -73.93

The stage took 3 h 7 min (``top-route-3``: 51 min). Its paths, read again with
the global routes' parasitics:

============================ ===================================================
check                        endpoints
============================ ===================================================
setup, -115.3 ps, 145        128 ``res_data`` flops, 14 ``scan_out``, 2 beat counter
hold, -75.0 ps, 166          65 ``res_data`` SI, 48 BIST fail flags, 41 ranking
                             syndrome flops, the rest link registers
============================ ===================================================

The worst ``res_ready`` path now carries six hold buffers (about 130 ps at the
slow corner) between the port and ``res_data[55]``. Its budget counts from the
registers' mean arrival (701 ps at the slow corner), while ``res_data[55]`` is
clocked at 645 ps, from a leaf of the port branch whose buffer drives 30 flops
with 80 ps of delay. The same flops sit later than the mean at the fast corner,
so hold repair padded their inputs, which the slow corner then pays for. The
grouping of the ports shortened the ``res_ready`` tree as intended, but the
port branch's own leaves are now the limit.

A trial of hold repair with placement parasitics ahead of the global route,
from the same database, read the hub branch 221 ps later than the port branch
(4 ps with the global routes) and stopped at its buffer limit (RSZ-0060, 5,830
buffers), so hold cannot be repaired before the global route on this top. It was
not kept. There was no time left in the session for a detailed route, so this
layout has no routed database, and nothing of it was signed off.

What is open
------------

* The port branch: leaf clusters small enough that every port register sits
  within a few ps of the mean at both corners, before hold is repaired.
* The balance stage's rounds do not settle when the trunk is rerouted between
  them.
* Hold repair at global route, at this size, must run alone on the machine or
  start from fewer endpoints.
* Everything that ``top-route-3`` left open stays open.
