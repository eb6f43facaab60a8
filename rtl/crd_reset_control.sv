// Core reset control: the raw core_rst_n is synchronized on both edges and
// stretched after release. The port reset comes straight from the synchronizer
// and the stretch, and the logic reset is the same one cycle later, so the link
// port flops enter reset one cycle ahead of the rest of the core. In test mode
// the raw port drives both resets directly so that the tester controls them.
module crd_reset_control (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  output logic core_port_reset,
  output logic core_reset,
  output logic core_in_reset
);

  localparam int STRETCH_CYCLES = 16;

  logic       released;
  logic [4:0] stretch_q;
  logic       stretch_active_q;
  logic       port_reset;
  logic       logic_reset_q;

  // assertion and release both pass the synchronizer
  crd_sync u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (released)
  );

  // stretch after release
  always_ff @(posedge core_clk) begin
    if (!released)
      stretch_q <= '0;
    else if (stretch_q != 5'(STRETCH_CYCLES))
      stretch_q <= stretch_q + 5'd1;
  end

  always_ff @(posedge core_clk) begin
    stretch_active_q <= !released || (stretch_q != 5'(STRETCH_CYCLES));
  end

  // port reset, then logic reset
  assign port_reset = !released || stretch_active_q;

  always_ff @(posedge core_clk) begin
    logic_reset_q <= port_reset;
  end

  // test mode bypass
  assign core_port_reset = test_mode ? !core_rst_n : port_reset;
  assign core_reset = test_mode ? !core_rst_n : logic_reset_q;

  // flag for the fabric side, always from the flop
  assign core_in_reset = logic_reset_q;

endmodule
