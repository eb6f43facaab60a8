// Three smallest of two sorted lists of three, list a winning ties
module crd_rank_merge #(
  parameter int KEY_BITS = 9,
  parameter int PAYLOAD_BITS = 2
) (
  input  logic [2:0][KEY_BITS+PAYLOAD_BITS-1:0] a,
  input  logic [2:0][KEY_BITS+PAYLOAD_BITS-1:0] b,
  output logic [2:0][KEY_BITS+PAYLOAD_BITS-1:0] smallest
);

  localparam int TOP = KEY_BITS + PAYLOAD_BITS - 1;

  logic a0_b0;
  logic a0_b1;
  logic a0_b2;
  logic a1_b0;
  logic a1_b1;
  logic a2_b0;

  // only the pairs that can decide the first three places
  assign a0_b0 = a[0][TOP -: KEY_BITS] <= b[0][TOP -: KEY_BITS];
  assign a0_b1 = a[0][TOP -: KEY_BITS] <= b[1][TOP -: KEY_BITS];
  assign a0_b2 = a[0][TOP -: KEY_BITS] <= b[2][TOP -: KEY_BITS];
  assign a1_b0 = a[1][TOP -: KEY_BITS] <= b[0][TOP -: KEY_BITS];
  assign a1_b1 = a[1][TOP -: KEY_BITS] <= b[1][TOP -: KEY_BITS];
  assign a2_b0 = a[2][TOP -: KEY_BITS] <= b[0][TOP -: KEY_BITS];

  always_comb begin
    smallest[0] = a0_b0 ? a[0] : b[0];

    if (a0_b0)
      smallest[1] = a1_b0 ? a[1] : b[0];
    else
      smallest[1] = a0_b1 ? a[0] : b[1];

    if (a0_b0 && a1_b0)
      smallest[2] = a2_b0 ? a[2] : b[0];
    else if (a0_b0 || a0_b1)
      smallest[2] = a1_b1 ? a[1] : b[1];
    else
      smallest[2] = a0_b2 ? a[0] : b[2];
  end

endmodule
