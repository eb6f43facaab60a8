// Clock gate, mapped to ICGx1_ASAP7_75t_L by the flow
module crd_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latch;

  always_latch begin
    if (!clk)
      enable_latch = enable | test_enable;
  end

  assign gated_clk = clk & enable_latch;

endmodule
