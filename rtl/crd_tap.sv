// Test access port: the IEEE 1149.1 controller with a 4-bit instruction
// register, IDCODE, BYPASS and the private BIST and scan set-up instructions.
// The instruction and TEST_MODE are updated on the falling edge of TCK in the
// Update states, and TDO leaves from falling-edge flops. tap_trst_n resets the
// controller, the instruction, TEST_MODE, the TDO flops and the BIST start
// request at once, so they are right with TCK parked.
module crd_tap #(
  parameter logic [10:0] MANUFACTURER_ID = 11'h000
) (
  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        tap_tdo_en,
  output logic        test_mode,

  // BIST, core side
  output logic        bist_start,
  input  logic        bist_done,
  input  logic [79:0] bist_fail
);

  localparam logic [3:0] IDCODE       = 4'b0001;
  localparam logic [3:0] MBIST_START  = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] SCAN_SETUP   = 4'b1010;

  localparam logic [31:0] IDCODE_VALUE = {4'h1, 16'hC4D0, MANUFACTURER_ID, 1'b1};

  localparam int STATUS_BITS = 82;

  logic                   test_logic_reset;
  logic                   entering_idle;
  logic                   capture_dr;
  logic                   shift_dr;
  logic                   update_dr;
  logic                   capture_ir;
  logic                   shift_ir;
  logic                   update_ir;

  logic [3:0]             ir_shift_q;
  logic [3:0]             ir_q;
  logic                   select_idcode;
  logic                   select_status;
  logic                   select_scan_setup;
  logic                   bist_done_sync;
  logic [79:0]            fail_seen;
  logic                   pass;
  logic [STATUS_BITS-1:0] capture_value;
  logic [STATUS_BITS-1:0] shift_value;
  logic [STATUS_BITS-1:0] dr_q;
  logic                   test_mode_q;
  logic                   tdo_q;
  logic                   tdo_en_q;
  logic                   start_q;

  crd_tap_controller u_controller (
    .tap_tck          (tap_tck),
    .tap_trst_n       (tap_trst_n),
    .tap_tms          (tap_tms),
    .test_logic_reset (test_logic_reset),
    .entering_idle    (entering_idle),
    .capture_dr       (capture_dr),
    .shift_dr         (shift_dr),
    .update_dr        (update_dr),
    .capture_ir       (capture_ir),
    .shift_ir         (shift_ir),
    .update_ir        (update_ir)
  );

  // instruction register, capture 0001
  always_ff @(posedge tap_tck) begin
    if (capture_ir)
      ir_shift_q <= 4'b0001;
    else if (shift_ir)
      ir_shift_q <= {tap_tdi, ir_shift_q[3:1]};
  end

  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n)
      ir_q <= IDCODE;
    else if (test_logic_reset)
      ir_q <= IDCODE;
    else if (update_ir)
      ir_q <= ir_shift_q;
  end

  assign select_idcode = ir_q == IDCODE;
  assign select_status = ir_q == MBIST_STATUS;
  assign select_scan_setup = ir_q == SCAN_SETUP;

  // BIST status, fail bits taken only once done is seen
  crd_sync u_bist_done_sync (
    .clk (tap_tck),
    .d   (bist_done),
    .q   (bist_done_sync)
  );

  assign fail_seen = bist_fail & {80{bist_done_sync}};
  assign pass = bist_done_sync && (fail_seen == 80'd0);

  // data registers share one shift register, entered at their own length
  always_comb begin
    capture_value = '0;
    if (select_idcode)
      capture_value[31:0] = IDCODE_VALUE;
    else if (select_status)
      capture_value = {fail_seen, pass, bist_done_sync};
    else if (select_scan_setup)
      capture_value[0] = test_mode_q;
  end

  always_comb begin
    shift_value = {tap_tdi, dr_q[STATUS_BITS-1:1]};
    if (select_idcode)
      shift_value[31] = tap_tdi;
    else if (!select_status)
      shift_value[0] = tap_tdi;
  end

  always_ff @(posedge tap_tck) begin
    if (capture_dr)
      dr_q <= capture_value;
    else if (shift_dr)
      dr_q <= shift_value;
  end

  // TEST_MODE
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n)
      test_mode_q <= 1'b0;
    else if (test_logic_reset)
      test_mode_q <= 1'b0;
    else if (update_dr && select_scan_setup)
      test_mode_q <= dr_q[0];
  end

  assign test_mode = test_mode_q;

  // TDO on the falling edge
  always_ff @(negedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      tdo_q <= 1'b0;
      tdo_en_q <= 1'b0;
    end else begin
      tdo_q <= shift_ir ? ir_shift_q[0] : dr_q[0];
      tdo_en_q <= shift_ir || shift_dr;
    end
  end

  assign tap_tdo = tdo_q;
  assign tap_tdo_en = tdo_en_q;

  // The start request is a level that is high while the controller is in
  // Run-Test/Idle under MBIST_START, and the core starts on its rising edge. A
  // toggle would change on tap_trst_n alone and start a run.
  always_ff @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n)
      start_q <= 1'b0;
    else
      start_q <= entering_idle && (ir_q == MBIST_START);
  end

  assign bist_start = start_q;

endmodule
