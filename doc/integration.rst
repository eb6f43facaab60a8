==============================
Chase re-decoder: integration
==============================

``crd_top`` is a hard block with its link on the west edge, the AHB-Lite and TAP
ports on the north edge and the scan ports on the south edge. This note lists
what the chip must provide and what it receives.

Clocks and resets
=================

============ ============== ===========================================================
port         provide        notes
============ ============== ===========================================================
core_clk     1.0625 GHz     the main decoder's clock; the link is timed against it
ahb_hclk     400 MHz        asynchronous to core_clk in mission mode
tap_tck      up to 50 MHz   asynchronous to both
core_rst_n   active low     asynchronous assertion allowed; at least 4 core cycles with the clock running
ahb_hresetn  active low     deasserted synchronously to ahb_hclk, at least 2 cycles
tap_trst_n   active low     at least 10 ns; works with tap_tck parked
============ ============== ===========================================================

The three resets are independent. The specification's section Resets says what
each one does alone. At power-up, assert all three together with the clocks
running.

Link to the main decoder
========================

The snapshot and result ports are registered at the west edge and leave 612 ps
(65% of the core period) to the main decoder's output mux and frame merger on
each side. The snapshot ports take the north half of the edge, ``core_clk`` and
``core_rst_n`` stand level with the spine, and the result ports take the 72 um
south of them, with ``res_ready`` in the middle of the result group, since it
steers all 128 data flops within the 329 ps that its budget leaves. ``snap_ready`` is paced by the block; the decoder should keep
``snap_valid`` high while it has beats, since gaps only lengthen the load. The
frame merger must take results of exactly 11 beats and may stall them with
``res_ready`` at any time. A stalled result holds the next one and, after that,
the input; nothing is dropped.

A snapshot that the decoder cuts short or extends (``snap_last`` not on beat 44)
is dropped and counted. After a memory BIST the remainder of an interrupted
snapshot is dropped the same way.

Fabric and test access
======================

The AHB-Lite slave occupies 4 KB; it needs ``ahb_hsel`` decoded by the fabric and
answers with wait states on the core-side registers only. Software should set
``CONFIG`` once after reset; the value is refreshed into the core continuously.

The TAP sits in the chip's JTAG chain. Its IDCODE carries the chip's JEDEC
manufacturer identity through the parameter ``MANUFACTURER_ID`` of ``crd_top``.
Memory BIST runs from the TAP with the sequence in the hand-off file of TAP
sequences; it stops the link while it runs.

Scan
====

The 64 chains start at ``scan_in`` and end at ``scan_out`` on the south edge. In
shift, drive ``core_clk`` and ``ahb_hclk`` at 100 MHz from one source with aligned
rising edges and no more than 1 ns of skew between them at the block's ports, and
set ``TEST_MODE`` through the TAP instruction SCAN_SETUP first. The TAP itself is
not scanned and keeps running on ``tap_tck``. Read every ``scan_out`` against
``core_clk``. Every chain ends on a core_clk flop; a chain whose last segment is on
``ahb_hclk`` reaches that flop through a lockup latch, so no chain output follows
``ahb_hclk``.

Power
=====

The block's grid ends in straps on M8 and M9 that expect bumps at a 50 um pitch
over the whole outline, each rail fed over the bump's pad footprint. The static IR
budget of 3% at 1.25 times the peak load is shared between the top grid and the
engines as the specification's section Power describes.

Hand-off views
==============

The hand-off views come from the routed layouts: the GDS, netlists and DEF of each
level (``make final-engine``, the top's ``final`` stage), the engine abstract
(``make engine-views``), the SPEF of each corner from sign-off's extraction, the scan
definitions (``make scan-view``) and the TAP sequences for BIST and scan setup
(``make handoff-tap``). The constraints by mode are in ``constraints/``.

The engine's LEF obstructs every layer that it uses over the whole outline, so it
changes only with the pins and the outline. Its Liberty views are written one corner
a session, from the routed engine with its extracted wires read back, and without a
driving cell on the clock port, so that the clock tree paths they carry are those of
the routed engine at that corner.
