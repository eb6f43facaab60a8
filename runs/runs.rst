====
Runs
====

One row for each run that decided something. WNS and TNS are setup at the slow
corner (5% OCV, 3% uncertainty, ideal clocks before the tree); hold is the worst
hold slack at the same corner. Overflow is the global placer's final density
overflow up to placement, and the global router's total overflow (after one extra
round) from the global route on. Area is OpenROAD's design area, macros included. DRC counts apply to
routed layouts only. For ``engine-route-4`` the timing is sign-off's, with extracted
parasitics (hold at the fast corner), and the DRC count is the router's; sign-off's
``drc`` passed on the same layout. For ``top-route-2`` the timing is sign-off's
in func at the slow corner, and the setup figure is a shift path that func times.
For ``top-route-3`` setup is sign-off's in func at the slow corner and hold its
worst, at the fast corner. For ``engine-eco-5`` the timing is the stage's own
after repair (extracted, estimated on the changed nets), and 18 is the router's
count when the run was stopped. For ``engine-route-5`` the timing is the flow's estimate
after repair at global route, and 15 is the router's count after its ninth pass, when
the runs ended. For ``top-route-4`` the timing is the flow's estimate after repair at
global route. For ``engine-route-6`` the timing is sign-off's (extracted, without the
ECO; hold at the fast corner) and the DRC count is the router's. For ``top-clock-2``
the timing is the flow's estimate at global route after setup repair, with hold
before repair, in a trial whose hold repair was stopped. For ``engine-eco-7`` the
timing is sign-off's (extracted, every mode and corner) and the DRC count the
router's; sign-off's ``drc`` passed. For ``top-route-7`` the timing is the flow's
estimate at the end of the global route stage, and the DRC count the router's. For
``top-route-8`` the timing is the flow's estimate at global route before any repair, when
the run was stopped. For ``top-eco-8`` the timing is sign-off's (extracted, every mode
and corner; the setup figure is a lockup latch that borrows) and the DRC count the
router's; sign-off's ``drc`` passed.

================ ============ ========== ========= ========= ======== ===== ========= ==========================
run              stage        WNS (ps)   TNS (ns)  hold (ps) overflow DRC   area um2  record
================ ============ ========== ========= ========= ======== ===== ========= ==========================
bench-top-1      RTL bench    n/a        n/a       n/a       n/a      n/a   n/a       ``bench-top-1.rst``
mutants-top-1    RTL mutants  n/a        n/a       n/a       n/a      n/a   n/a       ``mutants-top-1.rst``
mutants-top-2    RTL mutants  n/a        n/a       n/a       n/a      n/a   n/a       ``mutants-top-2.rst``
mutants-engine-1 RTL mutants  n/a        n/a       n/a       n/a      n/a   n/a       ``mutants-engine-1.rst``
engine-place-1   placed       -101       -45.2     +19.0     0.10     n/a   8,737     ``engine-place-1.rst``
engine-place-2   placed       0          0.0       +18.7     n/r      n/a   8,468     ``engine-place-2.rst``
top-place-1      placed       not valid  not valid n/a       n/r      n/a   121,462   ``top-place-1.rst``
top-place-2      placed       0          0.0       +19.4     n/r      n/a   n/r       ``top-place-2.rst``
mutants-top-3    RTL mutants  n/a        n/a       n/a       n/a      n/a   n/a       ``mutants-top-3.rst``
mutants-engine-2 RTL mutants  n/a        n/a       n/a       n/a      n/a   n/a       ``mutants-engine-2.rst``
xcheck-1         RTL 4-state  n/a        n/a       n/a       n/a      n/a   n/a       ``xcheck-1.rst``
top-clock-1      top tree     -6.0       -0.05     +9.8      n/r      n/a   n/r       ``top-clock-1.rst``
power-estimate-1 placed power n/a        n/a       n/a       n/a      n/a   n/a       ``power-estimate-1.rst``
scan-1           top scan     n/a        n/a       n/a       n/a      n/a   n/a       ``scan-1.rst``
engine-route-1   global route 0          0.0       +11.4     5,230    n/a   n/r       ``engine-route-1.rst``
engine-route-2   global route +4.4       0.0       +4.6      0        n/r   n/r       ``engine-route-2.rst``
top-route-1      top repair   -190       -24.4     -261      n/a      n/a   n/r       ``top-route-1.rst``
engine-route-3   global route +5.2       0.0       +4.0      0        n/r   n/r       ``engine-route-3.rst``
engine-route-4   routed       -65.6      -1.63     -12.8     0        0     n/r       ``engine-route-4.rst``
top-route-2      routed       -1370      -11.08    -150.8    0        0     n/r       ``top-route-2.rst``
rtl-guard        RTL asserts  n/a        n/a       n/a       n/a      n/a   n/a       ``rtl-guard.rst``
engine-eco-5     routed ECO   +10.1      0.0       +5.0      n/a      18    n/r       ``engine-eco-5.rst``
top-route-3      routed       -110.7     -8.25     -43.6     0        0     n/r       ``top-route-3.rst``
top-ir-own       own IR       n/a        n/a       n/a       n/a      n/a   n/a       ``top-ir-own.rst``
engine-route-5   global route +34.7      0.0       +13.8     0        15    n/r       ``engine-route-5.rst``
top-route-4      global route -115.3     -8.70     -73.9     0        n/a   n/r       ``top-route-4.rst``
engine-route-6   routed       -22.2      -0.17     +9.0      0        0     n/r       ``engine-route-6.rst``
top-clock-2      global route -45.3      -0.24     -77.7     0        n/a   n/r       ``top-clock-2.rst``
engine-eco-7     routed ECO   +7.7       0.0       +4.8      n/a      0     n/r       ``engine-eco-7.rst``
top-route-7      routed       -24.6      -1.68     +6.6      0        0     n/r       ``top-route-7.rst``
top-route-8      global route -23.3      -0.92     -100.0    0        n/a   n/r       ``top-route-8.rst``
top-eco-8        routed ECO   0          0.0       +5.4      n/a      0     n/r       ``top-eco-8.rst``
engine-ir-9      engine IR    n/a        n/a       n/a       n/a      n/a   n/a       ``engine-ir-9.rst``
engine-views-9   engine views n/a        n/a       n/a       n/a      n/a   n/a       ``engine-views-9.rst``
engine-route-9   global route +23.7      0.0       -0.8      0        n/a   n/r       ``engine-route-9.rst``
top-route-9      routed ECO   -7.4       -0.02     +1.5      0        0     n/r       ``top-route-9.rst``
engine-route-9   routed ECO   +2.0       0.0       +6.1      0        0     n/r       ``engine-route-9.rst``
top-route-10     global route -16.8      -0.15     -16.5     0        n/a   n/r       ``top-route-10.rst``
engine-eco-10    routed ECO   +0.1       0.0       +3.9      n/a      0     n/r       ``engine-eco-10.rst``
top-eco-10       routed ECO   -31.7      -1.06     -4.1      n/a      0     n/r       ``top-eco-10.rst``
top-eco-11       routed ECO   -23.1      -0.41     +3.0      n/a      0     n/r       ``top-eco-11.rst``
bench-top-2      RTL bench    n/a        n/a       n/a       n/a      n/a   n/a       ``bench-top-2.rst``
top-trial-12     clock tree   n/r        n/r       n/r       n/r      n/a   n/r       ``top-trial-12.rst``
engine-route-12  routed ECO   +0.1       0.0       +5.8      n/a      0     n/r       ``engine-route-12.rst``
top-route-12     global route 0          n/r       -120.3    n/r      n/a   n/r       ``top-route-12.rst``
top-route-13     routed ECO   -4.0       -0.01     -17.2     0        0     n/r       ``top-route-13.rst``
top-eco-14       routed ECO   -2.3       -0.004    +3.0      n/r      0     4,749     ``top-eco-14.rst``
top-eco-15       routed ECO   0          0.0       +3.5      n/r      0     4,749     ``top-eco-15.rst``
================ ============ ========== ========= ========= ======== ===== ========= ==========================

n/r: not recorded for that run. n/a: does not apply.
For the ECO row of ``engine-route-9`` the timing is the ECO stage's own extraction after
its reroute (slow and fast corners loaded together). For ``top-route-10`` the row is the
routing stage's estimate after repair at global route. For ``engine-eco-10``, ``top-eco-10`` and ``top-eco-11`` the
timing is the ECO stage's own extraction after its last reroute (slow and fast corners
loaded together); ``engine-eco-10``'s sign-off figures are in its record. For
``engine-route-12`` the timing is the ECO stage's own extraction before its typical-corner
round, and its sign-off figures are in its record. For ``top-route-12`` setup is the
flow's estimate after setup repair at global route and hold the worst before the hold pass
on placement parasitics, after which the stage stopped on GRT-0116. For ``top-route-13`` the
timing is its sign-off run's (extracted, slow corner), the overflow that of the stage's last
global route, and the DRC count the router's after the ECO; sign-off's ``drc`` is open on a
'tool:' row. For ``top-eco-14`` the timing is its sign-off run's (extracted, worst
mode and corner), the DRC count the router's after the last hold cell round, and the area
sign-off's cell area. For ``top-eco-15`` the timing is its sign-off run's (worst mode and
corner; the setup figure is a lockup latch that borrows, and the worst register input reads
+1.25 ps in the stage's own timing), the DRC count sign-off's router check, and the area
sign-off's cell area.
