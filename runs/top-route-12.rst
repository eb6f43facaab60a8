top-route-12: the top of the current RTL, started on the rebuilt engine's views
================================================================================

The top with the link that stops a cycle ahead of a BIST request, built from synthesis
(22,974 cells of its own) on the views of ``engine-route-12``, eight threads a stage up
to global route and twelve from the detailed route on. The stages ran as the
Makefile's recipes, one after the other, outside make (see ``engine-route-12`` for why).
Global placement ended at a placed area of 4,720.68 um2 (+6.43% for timing), and the
chains were stitched as before: 64 chains of 950 to 951 flops, imbalance 0.11%, 67
lockup latches, 88 TCK flops left out.

Scan branch crossings at the clock stage
----------------------------------------

::

    scan_branches build/crd_top/clock.odb: 64 chains, 5959 flops, 67 latches;
      leaf-net changes 3557 (67 with a latch), gated-branch changes 1576 (67 with a latch)
    scan_branches FAIL: 3490 branch crossings without a lockup latch

The 67 crossings with a latch are the 64 engine exits and the three clock changes.

Global route
------------

The first global route ended without overflow after three extra iterations (M2 29.4%,
M4 27.5%, M6 25.2%), every trunk guide on M4 (106 to 137 um a segment). On its
parasitics setup read -44.5 ps (TNS -1.40 ns) and hold -182.8 ps; setup repair
brought setup to 0 (8 buffers, 136 cells resized). The hold pass on placement
parasitics then found 3,913 endpoints, worst -120.3 ps at
``u_hub_control.u_ahb_slave.write_scratch_q``, and inserted 3,853 hold buffers, after
which its incremental global route stopped the stage::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: route.tcl, 71 GRT-0116

``top-route-7``'s first pass of the same kind had found 3,554 endpoints at worst
-51.3 ps, and ``top-route-10`` was built from an earlier global placement, so this is
the first build of the top from synthesis with the current flow. A first look at the
balanced database on placement parasitics (slow corner) shows where the hold misses
come from: the worst are ``ahb_hclk`` inputs into AHB registers and scan inputs of the
BIST fail flags, whose clocks arrive up to 150 ps after the mean that the input delays
count from::

    516.1  516.1   clock network delay (propagated)         ahb_haddr[3] launch
    666.5  666.5   clock network delay (propagated)         write_scratch_q/CLK capture
                     -138.4   slack (VIOLATED)

The clock stage leaves these registers on long leaves, which only the ECO stage splits
(``flow/crd_top/clock_leaves.tcl``). Where the incremental route congests was not found,
since it writes no congestion report, and the stage was not run again. No routed top of the
current RTL exists, and its sign-off was not run.
