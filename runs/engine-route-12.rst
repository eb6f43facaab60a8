engine-route-12: the engine rebuilt from a clean build folder
==============================================================

The build folder did not survive to this run, so the engine was built again from the
committed flow and an empty ``build/``: ``make build/crd_engine/global_route.odb`` on six
threads a stage, the detailed route on twelve, and the ECO stage on twelve. The RTL,
constraints and flow of the engine are those of ``engine-route-9`` and
``engine-eco-10``.

The rebuild repeats the earlier run step for step. At global route the slow corner read
setup -141.0 ps over 991 endpoints before repair, and the repair resized 1,379 cells and
inserted 166 buffers for setup and 2,910 hold buffers, as in ``engine-route-9``. The
detailed route went 37,757, 11,739, 10,686, 1,089, 186, 50, 43, 17, 16, 16, 8, 8 and 0
violations, the same counts, in 1 h 22 min (peak 26.9 GB)::

    [INFO DRT-0267] cpu time = 13:06:03, elapsed time = 01:21:41, memory = 23215.63 (MB), peak = 26901.57 (MB)

The ECO stage (twelve threads) made the same moves as ``engine-eco-10``: four
register-file clock buffers onto strap pairs (``_1`` and ``_5`` to 60.588 um, ``_2`` to
84.888 um, ``_8`` to 14.688 um), 17 slew buffers, 3 setup buffers and 3 hold buffers,
356 nets routed again (8,885, 1,334, 835, 66, 10, 10 and 0 violations in 50 min), and
extracted: setup +0.1 ps, hold +5.8 ps, no slew or capacitance violation, clock pin slew
up to 9.8 ps. The round at the typical corner read 60.65 ps on the three plane-17 flops,
added one BUFx4f on their leaf net and read 50.73 ps after its reroute, which needed a
second attempt: the first lost pin access on two scan-enable pins (DRT-1231 on
``net1200`` and ``net1208``). Final, GDS and the three views (one corner a session)
followed.

Sign-off
--------

``signoff run signoff/crd_engine.toml -j 8 --record`` on the final layout (26 min, beside
the top's first stages)::

    PASS  slack        54 of 54 items passed, 700 s
    PASS  drc          3 of 3 items passed, 1148 s
    PASS  clocks       15 of 15 items passed, 1517 s
    SIGNOFF PASS crd_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=47.995 period_ns=0.941 setup_slack_ns=0.000127 hold_slack_ns=0.003933 ...

Its 20 recorded figures are those that ``engine-eco-10`` wrote to ``runs/signoff.csv``,
digit for digit (the file did not change), with static drop 0.282% on VDD and port
register skew 37.4 ps.

Scan branch crossings
---------------------

``scripts/scan_branches.tcl`` on the clock stage's database (the tree built and the
chains reordered by clock arrival), and the same counts on the final database::

    scan_branches build/crd_engine/clock.odb: 8 chains, 6856 flops, 0 latches;
      leaf-net changes 4102 (0 with a latch), gated-branch changes 2704 (0 with a latch)
    scan_branches FAIL: 4102 branch crossings without a lockup latch

Of the 6,848 neighbouring flop pairs, 4,102 hang on different leaf nets and 2,704 below
different clock gates (or one gated and one not), from 446 to 549 leaf changes a chain.
The reorder sorts by arrival in 8 ps bins, so each shift path is captured by a clock no
later than its launch clock give or take one bin, but it interleaves the leaves.

make
----

After the detailed route, ``make build/crd_engine/final.gds`` started the clock stage
again although every prerequisite of ``clock.odb`` was older than it (make's own debug
output: "update target 'build/crd_engine/clock.odb' due to: unknown reasons"), while
``make build/crd_engine/eco.odb`` found only the ECO stage to do. The run that make had
started was stopped in the global route stage, after it had written ``clock.odb`` and
``repaired.odb`` again from the same inputs. Their dates were set back to those of the
first run, so that they stay older than the global route and detailed route built from
it, and the ECO, final, GDS and view stages ran as the Makefile's recipes, one after
the other, outside make. The cause
in the Makefile was not found.
