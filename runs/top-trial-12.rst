top-trial-12: placement and clock tree of the current RTL, for the scan branch count
======================================================================================

A trial of the top through its clock stage, with the RTL that stops the link a cycle
ahead of a BIST request, on the engine's views taken from its placed database
(``make ci-engine-views``, as CI does), so its timing is not the routed engine's and
nothing here is carried into a layout of record. Four threads a stage, the stage scripts
run directly in ``build/crd_top``.

Global placement stopped the first time on a crash in the top's scan stitching::

    Signal 11 received
     2# odb::dbInst::create(odb::dbBlock*, odb::dbMaster*, char const*, ...)

A trace of ``dbInst_create`` showed a NULL master for
``u_hub_control.u_tap.u_bist_done_sync.stage2_q``. Timing-driven placement had sized
this TCK flop to ``SDFHx4``, and the stitching turns TCK flops back into plain flops of
the same drive, but the kit has no ``DFFHQNx4``. The stitching now takes the largest
plain flop that exists (x3). The second start placed the top (final placement area
4,714.68 um2) and stitched 64 chains of 950 to 951 flops with 67 lockup latches and 88
TCK flops left out, as before.

Scan branch crossings
---------------------

``scripts/scan_branches.tcl`` on the clock stage's database traces every chain and
compares the clock pins of neighbouring flops::

    scan_branches build/crd_top/clock.odb: 64 chains, 5959 flops, 67 latches;
      leaf-net changes 3508 (67 with a latch), gated-branch changes 1582 (67 with a latch)
    scan_branches FAIL: 3441 branch crossings without a lockup latch

An engine block in the chain counts as a crossing into the first top flop after it, and
those 64 crossings and the three clock changes are the 67 with a latch. The segments
follow a Hilbert order of placement, so a leaf cluster of a few flops rarely stays
together in a chain (chain 1 changes leaf net 89 times in 93 flops). The figures move
with the tree and will be taken again on the top's next layout.
