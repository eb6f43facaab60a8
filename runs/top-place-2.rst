top-place-2: crd_top placed with engine views after the engine's clock tree
============================================================================

``make place-top build/crd_top/placed_timing.rpt ENGINE_VIEW_STAGE=clock`` on the
RTL of ``engine-place-2``. The engine abstracts (LEF, and Liberty written one
corner to a session) now come from the engine after its clock tree, so their
clock arcs carry the built insertion delay instead of the -1.69 ns of
``top-place-1``. The top floorplan script had to find the engines by their
instance names ``u_engine_0`` to ``u_engine_7``.

The flow's own report gave::

    wns max -562.48
    tns max -212143.58

Every failing path started at the TAP's ``TEST_MODE`` flop. The mode's case
analysis holds the driver of the net ``test_mode``, and placement buffering split
that net, so some branches left the constant. With the constant set on the flop's
output pin (``QN`` is 1 when ``TEST_MODE`` is 0) in a separate OpenSTA session on
the same database::

    wns max 0.00
    tns max 0.00
    core_clk   u_result.res_data[31]   slack +6.30 ps
    ahb_hclk   u_ahb_slave.hrdata_q[0] slack +910.9 ps
    tap_tck    u_tap.dr_q[34]          slack +8649 ps

The case analysis of each mode was then moved to the flop's pin in the SDC, and
``signoff run --early`` on the top passed its checks with it (lock, constrained,
exceptions, sdc). The top was placed again with the new constraints, and the
flow's own report now reads::

    tns max 0.00
    wns max 0.00
    worst slack max 1.67
    worst slack min 19.36

This is the top timed with the engines' Liberty views, ideal clocks at the top
and placement parasitics. Flat timing across the hierarchy is still to be
written. The README picture comes from this placement.
