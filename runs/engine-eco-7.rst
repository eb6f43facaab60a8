engine-eco-7: the engine's ECO routed clean, and a threshold swap for the last slew pins
=======================================================================================

The ECO stage (``flow/crd_engine/eco.tcl``) on ``engine-route-6``'s routed database,
eight threads, slow and fast corners.

Run
---

The stage now lists each net whose pin loses access (DRT-1231) in
``eco_access_nets.txt`` and fails; ``flow/lib/eco.sh`` then runs the stage again
from the routed database, and the new session destroys those nets' wires before
its incremental route. In ``engine-eco-6`` the same failure was answered inside the
session, and the second route stayed at 959 violations. This run was started with
the list already holding ``net1156``, the scan enable net that ``engine-eco-6``'s
first route had named (``ld_data_q[46]`` SE), so it is the second attempt of that
scheme; the first attempt's failure and the wrapper's rerun were not exercised end
to end in this session.

Its repair was the same as ``engine-eco-6``'s: extracted, -22.2 ps setup (TNS
-0.17 ns), +9.0 ps hold and 6 slew violations; after repair, on the changed nets'
estimates, +10.4 ps and +9.0 ps with 2 slew violations; 25 cells added, 11 resized,
and 93 routed nets to route again (92 and ``net1156``). The detailed route found no
pin without access and went 1,144, 226, 204, 16, 4, 4 and 0 violations in 1 h 17 min,
peak 21.2 GB. Extracted again: setup +7.7 ps, hold +4.8 ps, 2 slew violations.

Sign-off
--------

``signoff run signoff/crd_engine.toml -j 6 --record`` on that layout (48 min):

::

    SIGNOFF FAIL crd_engine (not signed off): 25 passed; failed: slack, record;
      open: ir, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

slack and record failed only on their pending rows, which no longer had anything
to hold (setup +7.7 ps, hold +4.8 ps at sign-off too, and the figures recorded);
both rows were removed. DRC, LVS, equivalence, gate-level runs, crossings, routing,
power, mutants, coverage and clocks passed. Open: the static drop (0.959% VDD,
0.929% VSS against the 0.4% share) and two scan enable pins at the fast corner,
``g_lane[21].u_lane.write_data_q[1]`` SE at 320.4 ps and ``g_lane[19]``'s at 320.3 ps,
against 320 ps.

Threshold swap
--------------

Both pins hang on one repair buffer, ``load_slew1203`` (BUFx24, LVT). The ECO
stage now ends with ``flow/crd_engine/slew_swap.tcl``: each driver of a pin over
the slew limit, with the extracted parasitics loaded, is swapped to its SLVT twin,
which has the same footprint and pins, so that no wire changes. That last step
was run alone on this run's ``eco.odb`` and ``eco.spef``, in a session that read
them at both corners and called the stage's own ``finish_slew_swap``: one driver swapped,
0 slew and 0 capacitance violations after it, setup +7.7 ps and hold +4.8 ps
unchanged. The final database, GDS and the three views were made again from it,
each view in a session of its own.

Sign-off after the swap
-----------------------

``signoff run signoff/crd_engine.toml -j 6 --record`` on the final database made
from the swapped ``eco.odb`` (about 48 min, beside the top's detailed route):

::

    SIGNOFF OPEN crd_engine (not signed off): 27 passed; open: ir;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

electrical and slack passed (setup +7.7 ps, hold +4.8 ps, extracted, every mode
and corner). The only open item is the static drop, 0.959% on VDD and 0.929% on
VSS against the engine's 0.4% share, worst at the LLR register files
(``g_llr_memory[4]`` and ``[6]``). The figures are in ``runs/signoff.csv``. The
three views made from this database have the same content (md5) as those made
before the swap.
