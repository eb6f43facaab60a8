top-route-2: crd_top with a 50.76 um hub, scan ports under the hub and channels
===============================================================================

Cause
-----

The global route of ``top-route-1`` did not converge (31,592 overflowed edges
after one extra round). Its congestion report, binned by 10 um, showed two
separate patterns:

* horizontal overflow over the column 0 engines, between x = 20 and 140 um and
  y = 40 and 200 um, on 7,373 nets from the hub (x about 22 um) to cells in the
  first 120 um of the spine. Counting flops by place showed 614 of the ranking
  unit's flops and many of the result buffer's out in that part of the spine, a
  strip 26 um tall, because the 24 um hub could not hold them. Their nets filled
  the strip and the router spilled them over the engines, where the horizontal
  layers have no capacity;
* vertical overflow over every south engine, on the ``scan_in`` and ``scan_out``
  nets: their ports stood on the south edge under the engines, and their buffers
  went to the spine, so each net crossed an engine.

A probe of the clock tree at the fast corner also showed the hub branch reaching
leaves out along the spine (lockup latches and BIST stages, sorted to the hub by
module name), with 440 ps of wire on one leaf.

Fix
---

* Hub 50.76 um wide, so that the engines still start on the 0.432 um grid. The
  die is 561.384 x 270.54 um (0.152 mm2, ratio 2.08).
* Each engine column's 32 scan ports under the plain space west of it (the hub
  for column 0, a channel for the others), ``scan_en`` in the hub.
* Registers east of the hub go to their column's tap in the clock stage, so the
  hub branch stays in the hub.
* The clock stage rebuilds the timing graph after each padding edit
  (``sta::network_changed_non_sdc``), which stopped the OpenSTA error that ended
  the wider-hub trial of ``top-route-1``:

  ::

      [ERROR STA-2300] vertex scan_lockup_engine_32/D level 40 != bfs level 30

Results
-------

A trial in a scratch build (engine views from placement, adjustment 0.15) gave
2 overflowed edges after one extra round, in 12 seconds. The flow's own global
route from ``make build/crd_top/final.gds``, with the engine views from the routed
engine and the top's adjustment of 0.25, ended with none:

::

    M2              957871        279160           29.14%             0 /  0 /  0
    M3             1200000        202232           16.85%             0 /  0 /  0
    M4              920174        251233           27.30%             0 /  0 /  0
    M5              875385        128019           14.62%             0 /  0 /  0
    M6              569972        132951           23.33%             0 /  0 /  0
    M7              558698          2725            0.49%             0 /  0 /  0

The repair after global route left setup at -66.5 ps (TNS -4.37 ns) in the flow's
estimate, with hold at -176.6 ps at the fast corner, not repaired (see below).

Detailed routing converged, 1 h 42 min on six threads with a peak of 16.8 GB, and
571,982 um of wire:

====== ============
pass   violations
====== ============
0      10,208
1      1,416
2      867
3      13
4      0
====== ============

Scan stitching was unchanged: 64 chains of 950 to 951 flops and 65 lockup
latches.

Hold at the top
---------------

Hold is still not repaired at the top. The tree pads each branch with BUFx2
cells to the engines' internal arrival at the slow corner, and at the fast corner
those cells speed up more than the engines' trees (23.2 ps a buffer at the slow
corner, about 10 ps at the fast; the engine's insertion goes from 286 to 179 ps).
Branches with many padding buffers therefore drift apart at the fast corner: the
port branch, with 24 buffers, reached its registers 114 ps after the hub branch
at the fast corner in the trial. At the fast corner 1,544 endpoints missed hold
there, most of them the link input registers (448) and the result output
registers (128 and 64 on their scan inputs). A trial with hold repair at the
top stopped at the repair's buffer limit:

::

    [INFO RSZ-0046] Found 3010 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 5971 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The tree must be balanced at both corners, for example with padding whose delay
scales like the engines' trees; this has not been done.
