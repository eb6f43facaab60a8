engine-place-2: add-stage controls from flops
==============================================

``make timing-engine NUM_THREADS=6`` on the RTL of the commit that registers the
engine's lane controls, after ``engine-place-1`` had missed by 101 ps.

Cause and fix
-------------

In ``engine-place-1`` the 955 failing endpoints were all lane registers. The
sequencer decoded the add-stage controls (column, readout mode, first pass,
memory sign select) from its counters in the same cycle, and the decoded values
then fanned out through buffers to 64 lanes before each lane compared the column
with its record's index, selected and limited a magnitude, negated it and added
it to the macro's read data. We moved the decode one cycle earlier, from the
counters' next values, and registered the controls; the subtract and update
controls got the same treatment (24 flops in all). In the lane, min1 and min2 are
each limited before the column select, which takes one gate off that path. A first
placement with these changes left 2.6 ps on paths from ``core_rst_n``, whose input
delay is 60% of the period, so the reset is now registered beside the pin like
every other engine input.

============================ ============== ==============
figure                       engine-place-1 engine-place-2
============================ ============== ==============
WNS, setup (ps)              -101.18        0.00
TNS, setup (ns)              -45.24         0.00
worst setup slack (ps)       -101.18        +19.85
worst hold slack (ps)        +19.02         +18.69
failing setup endpoints      955            0
flops                        6,831          6,856
============================ ============== ==============

::

    tns max 0.00
    wns max 0.00
    worst slack max 19.85
    worst slack min 18.69

The tightest paths are now the check macro's read data through the sign select
and the subtract into ``q_value_q`` (+19.8 ps), the readout add into
``posterior_q`` (+36.7 ps) and the rotator (+45.5 ps). ``scripts/engine_bench.sh``
and the top bench pass on this RTL with the same frame interval (428) and
latency (464).

Still with ideal clocks: no clock tree, routing or parasitics yet.
