engine-ir-9: the register files at 2 mW, and a denser engine grid from the drop map
====================================================================================

Until this run the sign-off's power and drop read each register file from the kit's
fake Liberty, which charges 1.345 pJ on every rise and fall of both clocks. At
1.0625 GHz that is about 6 mW a macro, 59.7 mW of the engine's 85.1 mW in
``engine-eco-7``, where the specification sets 2 mW a macro for the drop analysis.
The configuration now reads a run-time copy of the view without its internal power
groups (``make macro-views``) and adds 2 mW to each macro (``power.macro_mw``).

Sign-off at 2 mW a macro
------------------------

``signoff run signoff/crd_engine.toml --only power,ir -j 4`` on the final database of
``engine-eco-7``:

::

    PASS  power        3 of 3 items passed, 787 s
    OPEN  ir           0 of 2 items passed, 962 s
          fail drop/VSS: 0.90129 % (at most 0.4), 6.31 mV at register_file_clock_buffer_0 (34.614, 115.56)
          fail drop/VDD: 0.87286 % (at most 0.4), 6.11 mV at register_file_clock_buffer_7 (105.894, 79.65)
    figures: power_mw=47.832

The engine's power fell from 85.1 to 47.8 mW, and the drop hardly moved (0.959% to
0.873% on VDD), so the macros were not what set it.

The drop map
------------

Of 192,634 supply terminals, 174 on VDD and 201 on VSS drop more than the engine's
2.8 mV, and they lie in a dozen clusters. The lanes stay under 2.7 mV. The worst are
the ten register-file clock buffers (BUFx6f, 29.5 uW each), legalized at the west end
of a pin channel's row, just outside the macro keep-out, and a few clock tree buffers
(BUFx8 and BUFx12f, 14 to 20 uW) at other row ends. ``register_file_clock_buffer_7``
drops 6.1 mV for 42 uA, about 150 ohm to the M6 straps. A cell reaches the grid over
its M1 and M2 rails (0.018 um each, about 28 ohm/um together) to the nearest M5 strap
and then a stack of single V2, V3 and V4 cuts (about 46 ohm). With M5 every 5.4 um, a
row end beside a keep-out is up to 5.4 um from a strap on one side only. The same
buffer at a row end near a strap (``register_file_clock_buffer_2``) dropped 1.6 mV.

Probe of candidate grids
------------------------

A scratch OpenROAD session (not kept) took the placement of ``engine-eco-7``, removed
the signal wires and the grid, unplaced the standard cells while ``pdngen`` built a
candidate grid, placed them again, set each instance's power from the run above (plus
2 mW a macro), set sign-off's layer resistances, and solved each net with the M6
straps as sources. The first row reproduces the sign-off figure.

=========================================================== ========= =========
grid                                                        VDD       VSS
=========================================================== ========= =========
as built: M5 0.12 um every 5.4 um, over the macros too      0.87%     0.90%
M5 every 2.7 um                                             0.48%     0.53%
and the register-file buffers on the first VDD strap east   0.36%     0.36%
and the macros' M5 straps 0.216 um wide                     0.28%     0.23%
or the macros' M5 straps every 2.7 um                       0.28%     0.24%
=========================================================== ========= =========

With the last two, the worst nodes are the macros themselves (about 2.5 mV before the
wider straps) and the cells stay under 2 mV. The wider macro straps cost fewer M5
tracks over the macros than twice as many, so the flow takes them:

* ``flow/crd_engine/pdn.tcl``: M5 every 2.7 um in the core, 0.216 um over the macros.
* ``flow/crd_engine/clock.tcl``: each register-file buffer is placed on the first VDD
  strap east of its macro's clock pin, beyond the keep-out.

M5 straps now take about 17% of the M5 tracks in the core, against 8% before.

The top at 2 mW a macro
-----------------------

``make ir-top ENGINE_MW=47.832`` on the top of ``top-eco-8`` (the project's own check,
each engine's power spread over its supply pins):

::

    ir_top VDD cells   drop   5.24 mV  0.75% limit 2.00% PASS (FILLER_539_10295 at 557.0640 146.6100)
    ir_top VDD engines drop   8.51 mV  1.22% limit 2.00% PASS (u_engine_3_sink_VDD_326 at 555.4440 253.0770)
    ir_top VSS cells   drop   3.51 mV  0.50% limit 2.00% PASS (clkbuf_leaf_23_clock_spine_0_regs at 63.6120 146.8800)
    ir_top VSS engines drop   4.62 mV  0.66% limit 2.00% PASS (u_engine_4_sink_VSS_109 at 171.1800 7.0470)

Against 2.16% and 1.17% at 85.1 mW an engine. With the probe's 0.28% inside the
engine, the sum on VDD is about 1.5% of the 2.4%.

Not run
-------

The engine with the new grid (``engine9``) was started from its floorplan; its routed
result and sign-off are not in this record. Sign-off's own top check still joins each
engine's current at one node (the ``crd_top:ir`` row).
