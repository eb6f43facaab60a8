engine-place-1: crd_engine synthesis and placement
===================================================

``make timing-engine`` at commit bcf3c53: Yosys synthesis with the LVT and SLVT
slow-corner libraries, scan flop swap, floorplan, pins, power grid, global and
detailed placement, then OpenSTA at the slow corner with ideal clocks, scan
flops, clock gates, 5% OCV and 3% uncertainty.

Size from the first synthesis
-----------------------------

======================= ========= ======
unit                    cells     flops
======================= ========= ======
64 lanes                27,071    5,696
three rotators          6,310     0
engine top and ports    3,360     603
check-memory control    1,511     204
seven 64x64 wrappers    1,449     35
syndrome                853       257
sequencer               743       55
three 128x64 wrappers   606       15
pattern flips           485       0
======================= ========= ======

The flat netlist has 42,183 cells, about 6,350 of them buffers from ABC that the
floorplan stage removes, so the logic is about 35,800 cells against the plan's
24,650 and the requirements' estimate of 22,000. A lane is 423 cells for 89
flops, where the plan counted 190 gates: ASAP7's small cells and the saturating
add, subtract and compare logic of the lane take more cells than that estimate
assumed. The engine was resized from this synthesis to 120.96 x 120.96 um (224
row pairs, from 112.32): utilization outside the macros was 53.6% at the
floorplan and 58.0% after placement and repair.

Timing
------

::

    wns max -101.18
    tns max -45244.39
    worst slack min 19.02

The 955 failing endpoints are the lanes' ``posterior_q``. The worst path starts
at the sequencer's read counter, decodes the add-stage controls, fans out to all
64 lanes through buffers, and then runs the index compare, the magnitude select,
the negation and an 8-bit ripple add in each lane: about 27 stages. The fix is
in the RTL: the add-stage controls come from flops.

Not checked in this run: clock tree, routing, IR, hold after the tree.
