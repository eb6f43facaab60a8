// Pass-0 pattern flips: the lanes of the column being added that hold a ranked bit
module crd_engine_flip (
  input  logic        enable,
  input  logic [4:0]  column,
  input  logic [10:0] position0,
  input  logic [10:0] position1,
  input  logic [10:0] position2,
  input  logic [2:0]  pattern,
  output logic [63:0] forced,
  output logic [63:0] forced_pattern
);

  logic [63:0] hit0;
  logic [63:0] hit1;
  logic [63:0] hit2;

  always_comb begin
    hit0 = '0;
    hit1 = '0;
    hit2 = '0;
    hit0[position0[5:0]] = enable && (position0[10:6] == column);
    hit1[position1[5:0]] = enable && (position1[10:6] == column);
    hit2[position2[5:0]] = enable && (position2[10:6] == column);
  end

  // the three ranked bits are distinct, so the order of the selection does not matter
  assign forced = hit0 | hit1 | hit2;

  for (genvar i = 0; i < 64; i++) begin : g_lane
    assign forced_pattern[i] = hit0[i] ? pattern[0] : (hit1[i] ? pattern[1] : pattern[2]);
  end

endmodule
