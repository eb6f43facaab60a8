=================================
Chase re-decoder: interface
=================================

This document gives what is seen at the ports and registers of ``crd_top``. The
behaviour behind them is in the design specification; the formats of snapshot
and result beats are in its section Formats.

Ports
=====

=================== ===== ====== =========== ====== ===================================================
port                dir   width  clock       edge   meaning
=================== ===== ====== =========== ====== ===================================================
core_clk            in    1                  west   core clock, 1.0625 GHz
core_rst_n          in    1      (async)     west   core reset, active low, minimum 4 core cycles
snap_valid          in    1      core_clk    west   snapshot beat present
snap_ready          out   1      core_clk    west   beat accepted at this edge if ``snap_valid``
snap_last           in    1      core_clk    west   last beat of the snapshot (beat 44)
snap_data           in    448    core_clk    west   snapshot beat
res_valid           out   1      core_clk    west   result beat present
res_ready           in    1      core_clk    west   result beat taken at this edge if ``res_valid``
res_last            out   1      core_clk    west   last result beat (beat 10)
res_data            out   128    core_clk    west   result beat
ahb_hclk            in    1                  north  fabric clock, 400 MHz
ahb_hresetn         in    1      ahb_hclk    north  fabric reset, active low, deasserted synchronously
ahb_hsel            in    1      ahb_hclk    north  slave select
ahb_haddr           in    12     ahb_hclk    north  byte address
ahb_htrans          in    2      ahb_hclk    north  transfer type
ahb_hwrite          in    1      ahb_hclk    north  write
ahb_hsize           in    3      ahb_hclk    north  transfer size
ahb_hburst          in    3      ahb_hclk    north  burst type (not used)
ahb_hprot           in    4      ahb_hclk    north  protection (not used)
ahb_hwdata          in    32     ahb_hclk    north  write data
ahb_hready          in    1      ahb_hclk    north  previous transfer complete
ahb_hreadyout       out   1      ahb_hclk    north  this slave's transfer complete
ahb_hresp           out   1      ahb_hclk    north  0 OKAY, 1 ERROR
ahb_hrdata          out   32     ahb_hclk    north  read data
tap_tck             in    1                  north  test clock, 50 MHz
tap_trst_n          in    1      (async)     north  test reset, active low, minimum 10 ns
tap_tms             in    1      tap_tck     north  test mode select, sampled on the rising edge
tap_tdi             in    1      tap_tck     north  test data in, sampled on the rising edge
tap_tdo             out   1      tap_tck     north  test data out, changes on the falling edge
tap_tdo_en          out   1      tap_tck     north  high in Shift-IR and Shift-DR
scan_en             in    1                  south  scan enable (low in func and bist)
scan_in             in    64     (shift)     south  scan chain inputs
scan_out            out   64     (shift)     south  scan chain outputs
=================== ===== ====== =========== ====== ===================================================

Link
====

Both link directions use a valid/ready handshake: a beat is transferred at a
rising edge of ``core_clk`` at which valid and ready are both high.

The block may raise and drop ``snap_ready`` in any cycle, whether or not
``snap_valid`` is high, and its decision does not depend on ``snap_valid`` in the
same cycle. The sender may raise and drop ``snap_valid`` freely and may hold it
high for any time. The pacing rules in the specification (section Pacing) say
when ``snap_ready`` is high.

Once ``res_valid`` is high it stays high, with ``res_data`` and ``res_last``
unchanged, until the beat is taken. The beats of one result are offered in order,
and once the first beat is offered the result completes through ``res_last``
unless the core is reset. ``res_ready`` may be held low for any time.

During ``core_rst_n`` (from at most three core edges after it falls, until the
reset stage has ended) ``snap_ready`` and ``res_valid`` are low.

Registers
=========

The AHB-Lite slave decodes 12 address bits. It serves 32-bit aligned accesses
with no wait states for fabric-side registers, and with wait states for core-side
registers while the value crosses the clock domains. Each counter and ``STATUS``
bit follows its port event within 4 core cycles.

========= ============ ===== ============ ==============================================
address   name         side  access       reset value
========= ============ ===== ============ ==============================================
0x000     ID           fab   RO           0x4352_4431
0x004     CONFIG       fab   RW           0x0000_0004
0x008     STATUS       core  RO, W1C      0x0000_0000
0x00C     SCRATCH      fab   RW           0x0000_0000
0x010     FRAMES_IN    core  RO           0
0x014     RESULTS      core  RO           0
0x018     CONVERGED    core  RO           0
0x01C     MALFORMED    core  RO           0
========= ============ ===== ============ ==============================================

CONFIG
  Bits 2:0 are ``ITER_CAP``, the iteration cap used for frames started from now
  on. Values 1 to 4 are used as written; 0 is used as 1 and 5 to 7 as 4. The
  register reads back what was written. Other bits read as zero and ignore writes.
  A new value reaches the core within 30 ns of the write and takes effect at the
  next frame start.

STATUS
  Bit 0 is ``MALFORMED``, set when a malformed frame is dropped and cleared by
  writing 1 to it. Bit 1 is ``BIST_RUNNING``. Bit 2 is ``BUSY``, high from the
  transfer of a snapshot's beat 0 until its result's ``res_last`` is taken, or
  until the frame is dropped or abandoned. Other bits read as zero. A clear and a
  new malformed frame in the same core cycle leave the bit set.

SCRATCH
  A 32-bit register with no effect, for bus tests.

FRAMES_IN, RESULTS, CONVERGED, MALFORMED
  32-bit counters of the core, cleared by the core reset and wrapping at 2^32.
  FRAMES_IN counts well-formed snapshots (at the transfer of beat 44), RESULTS
  counts results (at the transfer of ``res_last``), CONVERGED counts results with
  the converged flag, and MALFORMED counts dropped frames. Writes are ignored.

Transfers
---------

=========================================== ==================================================
case                                        response
=========================================== ==================================================
``htrans`` IDLE or BUSY, or ``hsel`` low    OKAY, no wait state, no effect
``hsize`` other than word, or address not   ERROR (two cycles), no effect
a multiple of 4
address above 0x01C, aligned word           OKAY, reads zero, writes ignored
fabric-side register                        OKAY, no wait state
core-side register, core running            wait states until the value has crossed (at most 10 fabric cycles with both clocks at their rated frequencies), then OKAY
core-side register, core in reset           ERROR (two cycles), no effect
=========================================== ==================================================

A read of a core-side register returns a value that the core held at one core
edge during the wait states. When a core reset starts during the wait states the
transfer ends either with ERROR, or with OKAY and the value captured before the
reset (the counters' values before the reset, or zero), depending on whether the
core had already answered; it never hangs. A write of 1 to ``STATUS`` bit 0 clears the bit at one
core edge during the wait states. ``hburst`` and ``hprot`` are ignored, so bursts
act as sequences of single transfers. A transfer in the first cycle after
``ahb_hresetn`` rises is served. Writes to read-only registers are ignored with
OKAY.

Test access port
================

The TAP follows IEEE 1149.1 (IEEE Standard Test Access Port and Boundary-Scan
Architecture, clause 6 for the state machine and clause 7 for the instruction
register). The controller state changes on the rising edge of ``tap_tck``, and
``tap_tdo`` changes on the falling edge. ``tap_trst_n`` puts the controller into
Test-Logic-Reset at once, with ``tap_tck`` running or parked; so do five rising
edges with ``tap_tms`` high. This is a block-level TAP with no boundary-scan
register, so the standard's boundary-scan instructions are not provided.

The instruction register is 4 bits. Capture-IR loads ``0001``.

=============== ======= ===================== ========= ========================================
instruction     code    data register         length    use
=============== ======= ===================== ========= ========================================
IDCODE          0001    device identification 32        the default after reset
MBIST_START     1000    bypass                1         entering Run-Test/Idle starts one BIST run
MBIST_STATUS    1001    BIST status           82        captured in Capture-DR
SCAN_SETUP      1010    test mode             1         bit 0 ``TEST_MODE``, updated in Update-DR
BYPASS          1111    bypass                1         captures 0
other codes             bypass                1         as BYPASS
=============== ======= ===================== ========= ========================================

The IDCODE is ``0x1C4D_0xxx`` in JEDEC layout: version 1 (bits 31:28), part number
``0xC4D0`` (bits 27:12), manufacturer identity in bits 11:1 from the parameter
``MANUFACTURER_ID`` of ``crd_top`` (default ``11'h000``, set by the chip), and bit 0
set. With the default the value is ``0x1C4D_0001``.

The BIST status register holds, from bit 0 (the first bit out): bit 0 done, bit 1
pass, and bits 2 to 81 the fail bits, bit ``2 + 10*e + m`` for macro *m* of engine
*e* (macros 0 to 6 are the LLR macros, 7 to 9 the check macros). Done is set when
the run has ended and cleared when a run starts or the core is reset. Pass is done
with no fail bit set.

``TEST_MODE`` is cleared by ``tap_trst_n`` and by Test-Logic-Reset, so a scan
sequence loads SCAN_SETUP again after any pass through Test-Logic-Reset. The
instruction register and ``TEST_MODE`` update on the falling edge of ``tap_tck`` in
Update-IR and Update-DR. Capture-DR of SCAN_SETUP loads the current ``TEST_MODE``.
Data registers shift from ``tap_tdi`` toward ``tap_tdo``, least significant bit
first. The fail bits of MBIST_STATUS read as zero until done is set.

BIST from the TAP
-----------------

Load MBIST_START and pass through Run-Test/Idle to start a run; the run then
proceeds on ``core_clk`` while the TAP may do anything. Every entry into
Run-Test/Idle with MBIST_START still in the instruction register, from Update-DR
too, starts another run unless one is in progress, so load another instruction
after the start. Load MBIST_STATUS and scan its data register to read done, pass
and the fail bits. A run takes about 5,200 core cycles after the link has
stopped. A start while the core is in reset, up to the end of its reset stage, is
ignored.

Scan
====

Scan shift uses ``scan_en`` high with ``TEST_MODE`` set through SCAN_SETUP. The 64
chains run from ``scan_in[k]`` to ``scan_out[k]``, eight through each engine and the
top's flops at their ends. In the RTL the chains are not stitched and
``scan_out`` is tied low; the layout flow stitches them.
