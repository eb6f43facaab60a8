engine-views-9: the engine's timing views were written without its extracted wires
===================================================================================

Flat timing of ``top-eco-8`` put the engines' flops about 100 ps later at the slow corner
than the engine views' clock tree paths (157 to 216 ps) said, and the engine's own
sign-off read a mean clock latency of 276 ps. The cause is in ``flow/lib/abstract.tcl``:
it extracted the routed engine in the view's session and wrote the model, but the timer
uses extracted parasitics only once they are read back from SPEF, so every arc of the
views was timed with unloaded wires.

Check
-----

One OpenROAD session per case on the final database of ``engine-eco-7``, slow corner,
propagated clocks, no input transition (as the views are written), mean of the clock
arrivals at the 6,866 register clock pins:

=========================================== ======== ======== ======== ==================
parasitics                                  min      mean     max      unannotated drivers
=========================================== ======== ======== ======== ==================
none                                        168.1 ps 196.0 ps 226.6 ps 48,530
the ECO stage's extraction (``eco.spef``)   211.9 ps 270.1 ps 327.6 ps 647
sign-off's ``parasitics/SS.spef``           211.9 ps 270.1 ps 327.6 ps 647
=========================================== ======== ======== ======== ==================

The views' 156.8 and 215.8 ps sit with the first row. Both extractions give the same
arrivals and the same worst slacks (setup +12.4 ps, hold +20.3 ps at this corner), so the
flow's extraction and sign-off's agree, and only the views were wrong.

Fix
---

``flow/lib/abstract.tcl`` writes the extracted parasitics to SPEF, reads them back and
reports their annotation (647 unannotated drivers, the same as sign-off's) before it
writes the model. The views of ``engine-eco-7`` made again, one corner a session:

========= ===================== =====================
corner    before                after
========= ===================== =====================
slow      156.8 to 215.8 ps     196.9 to 312.0 ps
typical   n/r                   145.9 to 238.2 ps
fast      n/r                   116.9 to 195.0 ps
========= ===================== =====================

The LEF is unchanged. Every top result before this record (``top-route-7``,
``top-eco-8`` and its sign-off) was balanced and timed against the old views, so its
engine interface timing and its clock balance rest on engine arrivals about 70 ps too
early at the slow corner. ``top-route-9`` was started again from its clock stage with
the new views.
