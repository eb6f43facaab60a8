// LLR bit-plane memory: one 64x64 register file behind its BIST collar
module crd_sram_64x64 (
  input  logic        clk,
  input  logic        rst_n,

  // functional ports
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,

  // collar
  input  logic        bist_mode,
  input  logic        bist_clear,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [6:0]  bist_address,
  input  logic [1:0]  bist_background,
  input  logic        bist_invert,
  output logic        bist_fail
);

  logic        bist_in_range;
  logic [63:0] bist_pattern;
  logic        macro_read_enable;
  logic [5:0]  macro_read_address;
  logic        macro_write_enable;
  logic [5:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic        compare_q;
  logic [1:0]  expected_background_q;
  logic        expected_invert_q;
  logic [63:0] expected;
  logic        fail_q;

  // background words
  function automatic logic [63:0] background_word(input logic [1:0] background, input logic invert);
    logic [63:0] word;
    case (background)
      2'd0:    word = 64'h0000_0000_0000_0000;
      2'd1:    word = 64'h5555_5555_5555_5555;
      2'd2:    word = 64'h3333_3333_3333_3333;
      default: word = 64'h0F0F_0F0F_0F0F_0F0F;
    endcase
    return word ^ {64{invert}};
  endfunction

  // port mux
  assign bist_in_range = !bist_address[6];
  assign bist_pattern = background_word(bist_background, bist_invert);

  always_comb begin
    if (bist_mode) begin
      macro_read_enable = bist_read && bist_in_range;
      macro_read_address = bist_address[5:0];
      macro_write_enable = bist_write && bist_in_range;
      macro_write_address = bist_address[5:0];
      macro_write_data = bist_pattern;
    end else begin
      macro_read_enable = read_enable;
      macro_read_address = read_address;
      macro_write_enable = write_enable;
      macro_write_address = write_address;
      macro_write_data = write_data;
    end
  end

  fakeregfile_64x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (macro_read_address),
    .ren_in    (macro_read_enable),
    .rclk      (clk),
    .waddr_in  (macro_write_address),
    .wen_in    (macro_write_enable),
    .wclk      (clk),
    .wdata_in  (macro_write_data),
    .wmask_in  ({64{1'b1}})
  );

  // compare when the read data returns
  always_ff @(posedge clk) begin
    if (!rst_n)
      compare_q <= 1'b0;
    else
      compare_q <= macro_read_enable && bist_mode;
  end

  always_ff @(posedge clk) begin
    expected_background_q <= bist_background;
    expected_invert_q <= bist_invert;
  end

  assign expected = background_word(expected_background_q, expected_invert_q);

  always_ff @(posedge clk) begin
    if (!rst_n || bist_clear)
      fail_q <= 1'b0;
    else if (compare_q && (read_data != expected))
      fail_q <= 1'b1;
  end

  assign bist_fail = fail_q;

endmodule
