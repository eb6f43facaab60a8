`timescale 1ns/1ps

// Unit bench of the ranking unit against a direct computation of the keys
module crd_rank_tb;
  import crd_pkg::*;

  localparam int FRAMES = 100;

  logic                     core_clk = 1'b0;
  logic                     core_reset = 1'b1;
  logic                     syndrome_load = 1'b0;
  logic                     llr_load = 1'b0;
  logic [BEAT_BITS-1:0]     beat_data = '0;
  logic [BEAT_BITS/2-1:0]   high_half;
  logic                     ranked;
  logic [2:0][POS_BITS-1:0] ranked_pos;

  always #0.5 core_clk = !core_clk;

  // the first spine stage holds the beat one cycle after the port flops
  always_ff @(posedge core_clk) high_half <= beat_data[BEAT_BITS-1 -: BEAT_BITS/2];

  crd_rank dut (
    .core_clk,
    .core_reset,
    .scan_en (1'b0),
    .syndrome_load,
    .llr_load,
    .beat_data (beat_data[4*LANES-1:0]),
    .high_half,
    .ranked,
    .ranked_pos
  );

  logic [BEAT_BITS-1:0] beats [1 + COLUMNS];
  int                   expected [3];
  int                   errors = 0;

  function automatic int magnitude(logic [LLR_BITS-1:0] llr);
    int value;
    value = llr[LLR_BITS-1] ? 128 - int'(llr) : int'(llr);
    return value > 63 ? 63 : value;
  endfunction

  // keys and the three smallest, ties to the lower bit
  function automatic void reference();
    int key [FRAME_BITS];
    for (int j = 0; j < COLUMNS; j++) begin
      for (int i = 0; i < LANES; i++) begin
        int unsatisfied;
        unsatisfied = 0;
        for (int l = 0; l < LAYERS; l++)
          unsatisfied += int'(beats[0][64*l + ((i - int'(SHIFT[l][j]) + 64) % 64)]);
        key[64*j + i] = (4 - unsatisfied) * 64 + magnitude(beats[1 + j][7*i +: 7]);
      end
    end
    for (int n = 0; n < 3; n++) begin
      int best;
      best = -1;
      for (int v = 0; v < FRAME_BITS; v++) begin
        if ((n > 0 && v == expected[0]) || (n > 1 && v == expected[1])) continue;
        if (best < 0 || key[v] < key[best]) best = v;
      end
      expected[n] = best;
    end
  endfunction

  // frame styles: 0 random, 1 many equal keys, 2 mostly -64 and +63, 3 all keys
  // equal, 4 some small keys among large ones, 5 keys falling from column to
  // column, so that ties meet at every place of every merge
  function automatic void make_frame(int style);
    for (int t = 0; t <= COLUMNS; t++) begin
      for (int w = 0; w < BEAT_BITS / 32; w++)
        beats[t][32*w +: 32] = $urandom;
    end
    if (style == 1 || style >= 3)
      beats[0] = '0;
    for (int t = 1; t <= COLUMNS; t++) begin
      for (int i = 0; i < LANES; i++) begin
        case (style)
          1: beats[t][7*i +: 7] = 7'($urandom % 3) ^ ($urandom % 2 == 0 ? 7'h00 : 7'h7f);
          2: beats[t][7*i +: 7] = ($urandom % 2 == 0) ? 7'h40 : 7'h3f;
          3: beats[t][7*i +: 7] = 7'h05;
          4, 5: beats[t][7*i +: 7] = 7'h3f;
          default: ;
        endcase
      end
    end
    if (style == 4) begin
      int count;
      count = 4 + $urandom % 24;
      for (int n = 0; n < count; n++)
        beats[1 + $urandom % COLUMNS][7*($urandom % LANES) +: 7] = 7'(1 + $urandom % 3);
    end
    if (style == 5) begin
      for (int h = 0; h < 2 * COLUMNS; h++) begin
        for (int n = 0; n < 3; n++)
          beats[1 + h / 2][7*(32*(h % 2) + $urandom % 32) +: 7] = 7'(50 - h - $urandom % 3);
      end
    end
  endfunction

  task automatic send(logic [BEAT_BITS-1:0] data, bit syndrome);
    @(negedge core_clk);
    beat_data = data;
    syndrome_load = syndrome;
    llr_load = !syndrome;
    @(negedge core_clk);
    syndrome_load = 1'b0;
    llr_load = 1'b0;
    beat_data = '1;
    repeat ($urandom % 3) @(negedge core_clk);
  endtask

  task automatic run_frame(int frame, int style);
    make_frame(style);
    reference();
    send(beats[0], 1'b1);
    for (int t = 1; t <= COLUMNS; t++) send(beats[t], 1'b0);
    repeat (8) @(negedge core_clk);
    if (!ranked) begin
      $display("ERROR frame %0d: ranking not done", frame);
      errors++;
    end
    for (int n = 0; n < 3; n++) begin
      if (int'(ranked_pos[n]) != expected[n]) begin
        $display("ERROR frame %0d style %0d: r%0d is %0d, expected %0d", frame, style, n, ranked_pos[n], expected[n]);
        errors++;
      end
    end
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    repeat (3) @(negedge core_clk);
    core_reset = 1'b0;

    for (int f = 0; f < FRAMES; f++) begin
      // an abandoned frame first: its beats must not leak into the next one
      if (f % 10 == 5) begin
        make_frame(0);
        send(beats[0], 1'b1);
        for (int t = 1; t <= 7; t++) send(beats[t], 1'b0);
      end
      run_frame(f, f % 6);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
