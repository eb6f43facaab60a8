// Stopping test: all 256 checks of the P' signs of a pass.
// The P' register gives the signs in the alignment of the layer being finished
// and the rotator output in that of the layer being started; two sign rotators
// give the other two layers. Each accumulator folds one check row per lane over
// the 20 columns, and the flag is formed in the cycle after the last column.
module crd_engine_syndrome (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        accumulate,
  input  logic        first,
  input  logic        evaluate,
  input  logic [63:0] finished_signs,
  input  logic [63:0] started_signs,
  input  logic [5:0]  next_amount,
  input  logic [5:0]  after_amount,
  output logic        zero
);

  logic [63:0] next_signs;
  logic [63:0] after_signs;
  logic [63:0] finished_q;
  logic [63:0] started_q;
  logic [63:0] next_q;
  logic [63:0] after_q;
  logic        zero_q;

  crd_rotator #(
    .WIDTH (1)
  ) u_next_rotator (
    .data_in  (started_signs),
    .amount   (next_amount),
    .data_out (next_signs)
  );

  crd_rotator #(
    .WIDTH (1)
  ) u_after_rotator (
    .data_in  (started_signs),
    .amount   (after_amount),
    .data_out (after_signs)
  );

  logic accumulate_clock;

  crd_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (accumulate),
    .test_enable (scan_enable),
    .gated_clk   (accumulate_clock)
  );

  always_ff @(posedge accumulate_clock) begin
    finished_q <= finished_signs ^ (finished_q & {64{!first}});
    started_q <= started_signs ^ (started_q & {64{!first}});
    next_q <= next_signs ^ (next_q & {64{!first}});
    after_q <= after_signs ^ (after_q & {64{!first}});
  end

  always_ff @(posedge clk) begin
    if (evaluate)
      zero_q <= !(|{finished_q, started_q, next_q, after_q});
  end

  assign zero = zero_q;

endmodule
