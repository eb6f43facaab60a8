engine-route-5: engine rebuilt with repair margins at global route
=================================================================

Cause
-----

Every database had to be built again from the committed files. The engine of
``engine-route-4`` had read, with extracted parasitics at sign-off, setup
-65.6 ps on the rotator's control from the sequencer, hold -12.8 ps on short
scan paths in the lanes and 136 pins over the 320 ps slew limit, while the
flow's last estimate at global route read +0.15 ps and +1.2 ps. The ECO stage
that repaired them on the routed database did not converge in its reroute
(``engine-eco-5``). This run puts the margin in before detailed routing
instead.

Fix
---

* The global-route stage takes its repair margins from the level's settings
  (``flow/lib/route.tcl``). The engine asks for 40 ps setup, 15 ps hold and a
  20% slew margin (``flow/crd_engine/setup.tcl``). The clock repair stage uses
  the same slew margin.
* The ECO stage keeps a routed engine as it is when the extracted timing,
  slew, capacitance and the one slow clock pin already meet.
* Engine views written before the final stage model the clock nets on M5, as
  the tree was built. The platform's clock wire model had read about 40 ps more
  insertion than the routed engine has.

Run
---

``make build/crd_engine/routed.odb`` from synthesis, eight threads.
Synthesis gave the same netlist as before (md5 ``e05654f7``), and global
placement took 3 min (8 chains of 857 flops).

========================================== =========== ========== ==========
step                                       setup WNS   setup TNS  hold WNS
========================================== =========== ========== ==========
after the tree and repair (placement)      +5.6 ps     0          +2.1 ps
after global route, before repair          -106.4 ps   -4.52 ns   -25.4 ps
after repair and incremental global route  +34.7 ps    0          +13.8 ps
========================================== =========== ========== ==========

The repair after the tree inserted 3,713 hold buffers, and the repair at global
route 118 slew buffers, 86 setup buffers (575 cells resized, 493 of them to
another Vt) and 3,105 hold buffers (776 in ``engine-route-4`` at a 5 ps margin).
Global route ended with no overflow (M3 at 65.5%, the fullest layer).

The register files' clock pins came out 0 to 42 ps ahead of the mean flop
arrival (292.1 ps at placement), short of the planned 50 ps, because the clock
stage now takes only ungated branches.

Detailed routing on eight threads, violations after each pass:

====== ============ ==============
pass   violations   time
====== ============ ==============
0      30,714       29 min
1      8,096        38 min
2      7,774        35 min
3      731          28 min
4      151          13 min
5      60           12 min
6      50           about 45 min
7      29           26 min
8      15           about 25 min
====== ============ ==============

The later passes are the router's guide-tile passes, which cover the whole
engine each time, so they no longer get shorter as the count falls
(``engine-route-4``: 451, 70, 7, 7, 0 from pass 3). The run was still in its
tenth pass when the session's runs ended, so this layout has no routed database
and nothing of it was signed off. The figures of ``engine-route-4`` stand in
``signoff/pending`` until it is.
