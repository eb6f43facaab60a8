bench-top-2: BIST start swept across the offer of beat 44
==========================================================

Why
---

With ``res_ready`` high and ``snap_valid`` held, a frame whose beat 44 was offered in
the first cycle of the core's BIST request was counted as malformed although all 45
beats crossed the port: FRAMES_IN one low, MALFORMED one high and STATUS.MALFORMED
set. The dispatch decides ``snap_ready`` a cycle ahead and stopped it on the request
itself, so the port could still offer a beat in the request's first cycle, and the
link input marked the beat taken at the next edge as cut by the request.

The bench had no step that put the start there. The ``bist`` run now ends with a sweep:
the TCK edge that enters Run-Test/Idle with MBIST_START is placed in quarter core
cycles from -3.875 to -0.125 cycles around the edge where ``snap_ready`` rises for
frame B's beat 44 (16 steps), with idle engines, and with frame A decoding at the
iteration cap so that B's beat 44 waits for A's decision. One TCK low phase is
stretched to place the edge, and the offsets sit an eighth of a cycle off the core
edges. Each step starts from a core reset of minimum length, reads FRAMES_IN, MALFORMED
and STATUS over AHB while the run is in progress and compares them with the port
monitor, checks that ``snap_ready`` stays low from 32 cycles after the edge until the
reset that ends the run, and that no run starts when that reset ends with the TAP still
in Run-Test/Idle with MBIST_START.

Fix
---

``crd_mbist`` gives the dispatch the cycle before its request rises
(``bist_starting``), and the dispatch stops ``snap_ready`` on it as well, so the port
never offers a beat while the request is high. A beat taken in the request's first
cycle was offered the cycle before; it counts, and the frame is abandoned by the run.

Results
-------

The bench built with sign-off's Verilator settings, every run alone, machine load 11 to
12 (times in seconds):

============================= ======================== ==========================
run                           design before the fix    design after the fix
============================= ======================== ==========================
bist                          11.09, BENCH FAIL         9.42, BENCH PASS
other eleven runs             pass                     pass
all twelve together           39.5                     35.7
============================= ======================== ==========================

Before the fix the steps at -2.875, -2.625, -2.375 and -2.125 cycles failed in both
settings, 8 errors, for example with idle engines::

    FRAMES_IN 0 MALFORMED 1 STATUS 3 during the run, port 1 0

and while decoding FRAMES_IN 1, MALFORMED 1 where the port saw 2 and 0. After the fix
every step agrees with the port: 8 steps with B's beat 44 before the run and 8 cut in
each setting, the switch falling between -2.125 and -1.875 cycles. The sweep adds about
4 to 6 s to the bist run, which was 5.8 s before it.

The CI command's checks on the RTL and bench of the fix, in a fresh clone of the
repository (``make bench-top bench-engine coverage-top ci-mutants`` and the rest of
``make ci``), with the engine's detailed route running beside them:

======================================= ============================================
check                                   result
======================================= ============================================
bench, crd_top                          17 of 17 items passed; sign-off's run time of the twelve runs 41.5 s
bench, crd_engine                       15 of 15 items passed
coverage, crd_top                       lines 99.2%, branches 98.9%
mutants, crd_top                        93.3% of all, 100% of control
mutants, crd_engine                     93.3% of all, 90% of control
======================================= ============================================

The mutation check's proof of the top's survivors stopped (Yosys exited with -9) and
the two survivors stand as survivors, as the check allows. Sign-off's bench time of
41.5 s is over the 40 s the bench aims at; it was taken under load (four make jobs and
the detailed route on twelve threads), where the same runs one at a time took 35.7 s.

Not covered here: a step that lets the run finish and then counts the cut frame as
malformed after it costs about 4 s a setting and was left out; the first part of the
``bist`` run covers that case at one timing, not at the switch.
