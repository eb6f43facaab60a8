`timescale 1ns/1ps
// Unit bench of crd_tap
module crd_tap_tb;

  localparam real TCK_HALF = 10.0;

  // standard state names, bench's own numbering
  typedef enum int {TLR, RTI, SELDR, CAPDR, SHDR, EX1DR, PAUSEDR, EX2DR, UPDDR,
                    SELIR, CAPIR, SHIR, EX1IR, PAUSEIR, EX2IR, UPDIR} tap_state_t;

  logic        tck = 0;
  logic        trst_n = 0;
  logic        tms = 1;
  logic        tdi = 0;
  logic        tdo, tdo_en, test_mode, bist_start;
  logic        bist_done = 0;
  logic [79:0] bist_fail = '0;

  logic        tdo_b, tdo_en_b, test_mode_b, bist_start_b;

  int errors = 0;
  tap_state_t model_state;
  bit visited [16];
  bit arc [16][2];

  crd_tap dut (
    .tap_tck(tck), .tap_trst_n(trst_n), .tap_tms(tms), .tap_tdi(tdi),
    .tap_tdo(tdo), .tap_tdo_en(tdo_en), .test_mode(test_mode),
    .bist_start(bist_start), .bist_done(bist_done), .bist_fail(bist_fail)
  );

  crd_tap #(.MANUFACTURER_ID(11'h5A5)) dut_b (
    .tap_tck(tck), .tap_trst_n(trst_n), .tap_tms(tms), .tap_tdi(tdi),
    .tap_tdo(tdo_b), .tap_tdo_en(tdo_en_b), .test_mode(test_mode_b),
    .bist_start(bist_start_b), .bist_done(bist_done), .bist_fail(bist_fail)
  );

  function automatic tap_state_t next_of(tap_state_t s, logic m);
    case (s)
      TLR:     return m ? TLR : RTI;
      RTI:     return m ? SELDR : RTI;
      SELDR:   return m ? SELIR : CAPDR;
      CAPDR:   return m ? EX1DR : SHDR;
      SHDR:    return m ? EX1DR : SHDR;
      EX1DR:   return m ? UPDDR : PAUSEDR;
      PAUSEDR: return m ? EX2DR : PAUSEDR;
      EX2DR:   return m ? UPDDR : SHDR;
      UPDDR:   return m ? SELDR : RTI;
      SELIR:   return m ? TLR : CAPIR;
      CAPIR:   return m ? EX1IR : SHIR;
      SHIR:    return m ? EX1IR : SHIR;
      EX1IR:   return m ? UPDIR : PAUSEIR;
      PAUSEIR: return m ? EX2IR : PAUSEIR;
      EX2IR:   return m ? UPDIR : SHIR;
      default: return m ? SELDR : RTI;
    endcase
  endfunction

  // The bench numbering follows the RTL's encoding so that the state can be
  // compared directly.
  function automatic void check_state(string where);
    if (int'(dut.u_controller.state_q) != int'(model_state)) begin
      $display("ERROR %s: state %0d, expected %s", where, dut.u_controller.state_q, model_state.name());
      errors++;
    end
    if (tdo_en !== (model_state == SHDR || model_state == SHIR)) begin
      $display("ERROR %s: tdo_en %b in %s", where, tdo_en, model_state.name());
      errors++;
    end
  endfunction

  // One TCK cycle: TMS and TDI set while TCK is low, TDO sampled at the rising
  // edge. TDO must not move at the rising edge.
  task automatic clock(input logic m, input logic d, output logic out);
    logic tdo_before;
    tms = m;
    tdi = d;
    #(TCK_HALF);
    tdo_before = tdo;
    out = tdo;
    tck = 1;
    arc[model_state][m] = 1;
    model_state = next_of(model_state, m);
    visited[model_state] = 1;
    #0.5;
    if (tdo !== tdo_before) begin
      $display("ERROR: tdo changed at the rising edge");
      errors++;
    end
    #(TCK_HALF - 0.5);
    tck = 0;
    #0.1;
    check_state("clock");
  endtask

  task automatic step(input logic m);
    logic unused;
    clock(m, 1'b0, unused);
  endtask

  task automatic reset_by_tms();
    repeat (5) step(1);
    if (model_state != TLR) begin
      $display("ERROR: five TMS highs did not reach Test-Logic-Reset");
      errors++;
    end
  endtask

  // From Run-Test/Idle: shift an instruction and return to Run-Test/Idle.
  task automatic load_ir(input logic [3:0] code, output logic [3:0] captured);
    logic out;
    step(1); step(1); step(0); step(0);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, code[i], out);
      captured[i] = out;
    end
    step(1); step(0);
  endtask

  // From Run-Test/Idle: shift n bits of a data register and return there.
  task automatic scan_dr(input int n, input logic [127:0] data_in, output logic [127:0] data_out);
    logic out;
    data_out = '0;
    step(1); step(0); step(0);
    for (int i = 0; i < n; i++) begin
      clock(i == n - 1, data_in[i], out);
      data_out[i] = out;
    end
    step(1); step(0);
  endtask

  logic [3:0]   ir_out;
  logic [127:0] dr_out;

  initial begin
    model_state = TLR;
    #25;
    trst_n = 1;
    #5;
    check_state("after trst");

    // all 16 states and 32 arcs by a random TMS walk
    for (int i = 0; i < 4000; i++)
      step($urandom_range(0, 1));
    for (int s = 0; s < 16; s++) begin
      if (!visited[s]) begin
        $display("ERROR: state %0d never visited", s);
        errors++;
      end
      for (int m = 0; m < 2; m++)
        if (!arc[s][m]) begin
          $display("ERROR: arc from %0d with TMS %0d never taken", s, m);
          errors++;
        end
    end

    // five TMS highs from every state
    for (int s = 0; s < 16; s++) begin
      int guard = 0;
      reset_by_tms();
      step(0);
      while (int'(model_state) != s && guard < 200) begin
        step($urandom_range(0, 1));
        guard++;
      end
      reset_by_tms();
    end

    // IR capture and IDCODE after reset
    step(0);
    scan_dr(64, {32'hA5A5_F00D, 32'h0}, dr_out);
    if (dr_out[31:0] !== 32'h1C4D_0001 || dr_out[63:32] !== 32'h0) begin
      $display("ERROR: IDCODE read %h", dr_out[63:0]);
      errors++;
    end
    reset_by_tms();
    step(0);
    load_ir(4'b0001, ir_out);
    if (ir_out !== 4'b0001) begin
      $display("ERROR: Capture-IR gave %b", ir_out);
      errors++;
    end
    scan_dr(40, 40'h0, dr_out);
    if (dr_out[31:0] !== 32'h1C4D_0001) begin
      $display("ERROR: IDCODE after IR load %h", dr_out[31:0]);
      errors++;
    end

    // IDCODE with a manufacturer identity, on the second instance
    begin : second_id
      logic [31:0] read_b;
      step(1); step(0); step(0);
      for (int i = 0; i < 32; i++) begin
        tms = (i == 31);
        tdi = 0;
        #(TCK_HALF);
        read_b[i] = tdo_b;
        tck = 1;
        model_state = next_of(model_state, tms);
        #(TCK_HALF);
        tck = 0;
        #0.1;
      end
      step(1); step(0);
      if (read_b !== 32'h1C4D_0B4B) begin
        $display("ERROR: IDCODE with identity 5A5 read %h", read_b);
        errors++;
      end
    end

    // BYPASS: captures 0, one bit of delay
    load_ir(4'b1111, ir_out);
    scan_dr(20, 20'hB3C5A, dr_out);
    if (dr_out[0] !== 1'b0 || dr_out[19:1] !== 19'(20'hB3C5A)) begin
      $display("ERROR: BYPASS read %h", dr_out[19:0]);
      errors++;
    end

    // an unassigned code acts as BYPASS
    load_ir(4'b0101, ir_out);
    scan_dr(12, 12'hF3A, dr_out);
    if (dr_out[0] !== 1'b0 || dr_out[11:1] !== 11'(12'hF3A)) begin
      $display("ERROR: unassigned code read %h", dr_out[11:0]);
      errors++;
    end

    // SCAN_SETUP sets TEST_MODE at Update-DR and reads it back
    load_ir(4'b1010, ir_out);
    scan_dr(1, 1'b1, dr_out);
    if (test_mode !== 1'b1) begin
      $display("ERROR: TEST_MODE not set");
      errors++;
    end
    scan_dr(1, 1'b1, dr_out);
    if (dr_out[0] !== 1'b1) begin
      $display("ERROR: SCAN_SETUP did not capture TEST_MODE");
      errors++;
    end
    reset_by_tms();
    if (test_mode !== 1'b0) begin
      $display("ERROR: Test-Logic-Reset left TEST_MODE set");
      errors++;
    end

    // TRST with TCK parked low, in Shift-DR under BYPASS with TEST_MODE set
    step(0);
    load_ir(4'b1010, ir_out);
    scan_dr(1, 1'b1, dr_out);
    load_ir(4'b1111, ir_out);
    step(1); step(0); step(0);
    if (tdo_en !== 1'b1 || test_mode !== 1'b1) begin
      $display("ERROR: set-up for parked TRST");
      errors++;
    end
    #3;
    trst_n = 0;
    #1;
    model_state = TLR;
    if (dut.u_controller.state_q !== 4'd0 || dut.ir_q !== 4'b0001 || tdo_en !== 1'b0 || test_mode !== 1'b0) begin
      $display("ERROR: TRST with TCK parked low: state %0d ir %b tdo_en %b test_mode %b",
               dut.u_controller.state_q, dut.ir_q, tdo_en, test_mode);
      errors++;
    end
    #9;
    trst_n = 1;
    #5;

    // TRST with TCK parked high
    step(0);
    load_ir(4'b1000, ir_out);
    step(1); step(0);
    #(TCK_HALF);
    tck = 1;
    model_state = next_of(model_state, tms);
    #5;
    trst_n = 0;
    #1;
    if (dut.u_controller.state_q !== 4'd0 || dut.ir_q !== 4'b0001 || tdo_en !== 1'b0 || bist_start !== 1'b0) begin
      $display("ERROR: TRST with TCK parked high");
      errors++;
    end
    #9;
    trst_n = 1;
    #5;
    tck = 0;
    model_state = TLR;
    #(TCK_HALF);

    // MBIST_START: the request rises on entering Run-Test/Idle, not before
    step(0);
    load_ir(4'b1000, ir_out);
    if (bist_start !== 1'b1) begin
      $display("ERROR: MBIST_START did not raise the request in Run-Test/Idle");
      errors++;
    end
    step(0);
    step(0);
    if (bist_start !== 1'b1) begin
      $display("ERROR: request fell while in Run-Test/Idle");
      errors++;
    end
    step(1);
    if (bist_start !== 1'b0) begin
      $display("ERROR: request stayed high after Run-Test/Idle");
      errors++;
    end
    step(0); step(1); step(1); step(0);
    if (bist_start !== 1'b1) begin
      $display("ERROR: Update-DR to Run-Test/Idle did not raise the request");
      errors++;
    end

    // MBIST_STATUS: zero before done, then done, pass and fail bits
    bist_fail = 80'h8_0000_0000_0000_0201;
    load_ir(4'b1001, ir_out);
    if (bist_start !== 1'b0) begin
      $display("ERROR: request high under MBIST_STATUS");
      errors++;
    end
    scan_dr(82, '0, dr_out);
    if (dr_out[81:0] !== 82'd0) begin
      $display("ERROR: status before done %h", dr_out[81:0]);
      errors++;
    end
    bist_done = 1;
    scan_dr(82, '0, dr_out);
    if (dr_out[0] !== 1'b1 || dr_out[1] !== 1'b0 || dr_out[81:2] !== bist_fail) begin
      $display("ERROR: status with fail bits %h", dr_out[81:0]);
      errors++;
    end
    bist_fail = '0;
    scan_dr(82, '0, dr_out);
    if (dr_out[1:0] !== 2'b11 || dr_out[81:2] !== 80'd0) begin
      $display("ERROR: status with pass %h", dr_out[81:0]);
      errors++;
    end

    // a TAP reset leaves the request low and selects IDCODE
    reset_by_tms();
    if (dut.ir_q !== 4'b0001) begin
      $display("ERROR: Test-Logic-Reset did not select IDCODE");
      errors++;
    end

    if (errors == 0)
      $display("BENCH PASS crd_tap_tb");
    else
      $display("BENCH FAIL crd_tap_tb: %0d errors", errors);
    $finish;
  end

endmodule
