`timescale 1ns/1ps
// Unit bench of crd_reset_control
module crd_reset_control_tb;

  logic clk = 0;
  logic rst_n = 0;
  logic test_mode = 0;
  logic port_reset, logic_reset, in_reset;
  logic port_flop;

  int errors = 0;
  int cycle = 0;

  always #0.4705 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  crd_reset_control dut (
    .core_clk(clk), .core_rst_n(rst_n), .test_mode(test_mode),
    .core_port_reset(port_reset), .core_reset(logic_reset), .core_in_reset(in_reset)
  );

  // a link port flop such as snap_ready
  always_ff @(posedge clk) port_flop <= port_reset ? 1'b0 : 1'b1;

  // port reset leads the logic reset by exactly one cycle on both edges
  logic port_previous;
  always @(posedge clk) begin
    if (!test_mode && logic_reset !== port_previous) begin
      $display("ERROR cycle %0d: core_reset %b, port reset one cycle earlier %b", cycle, logic_reset, port_previous);
      errors++;
    end
    if (!test_mode && in_reset !== logic_reset) begin
      $display("ERROR: core_in_reset differs from core_reset");
      errors++;
    end
    port_previous = port_reset;
  end

  int min_hold = 1000;
  int max_hold = 0;
  int max_assert_edges = 0;

  task automatic pulse(input real low_ns);
    int edges;
    int hold;
    real phase;
    phase = $urandom_range(0, 940) / 1000.0;
    #(phase);
    rst_n = 0;
    edges = 0;
    while (port_flop !== 1'b0) begin
      @(posedge clk);
      #0.01;
      edges++;
    end
    if (edges > max_assert_edges)
      max_assert_edges = edges;
    #(low_ns - edges * 0.941);
    rst_n = 1;
    hold = 0;
    while (logic_reset) begin
      @(posedge clk);
      #0.01;
      hold++;
    end
    if (hold < min_hold) min_hold = hold;
    if (hold > max_hold) max_hold = hold;
    repeat ($urandom_range(2, 30)) @(posedge clk);
  endtask

  initial begin
    repeat (4) @(posedge clk);
    #0.2;
    rst_n = 1;
    repeat (40) @(posedge clk);
    if (logic_reset || port_reset || !port_flop) begin
      $display("ERROR: reset not released");
      errors++;
    end

    // minimum-length and longer pulses at random phases
    for (int i = 0; i < 200; i++)
      pulse(4 * 0.941 + (i % 3) * 5.0);
    $display("port flop low after at most %0d edges; core_reset held %0d to %0d edges after the input rose",
             max_assert_edges, min_hold, max_hold);
    if (max_assert_edges > 3) begin
      $display("ERROR: port flop cleared after more than three edges");
      errors++;
    end
    if (min_hold < 16) begin
      $display("ERROR: reset held less than 16 cycles after release");
      errors++;
    end

    // test mode: the raw port drives both resets at once
    test_mode = 1;
    #1.3;
    rst_n = 0;
    #0.1;
    if (!port_reset || !logic_reset) begin
      $display("ERROR: test mode did not pass the raw reset");
      errors++;
    end
    #2.1;
    rst_n = 1;
    #0.1;
    if (port_reset || logic_reset) begin
      $display("ERROR: test mode held the reset after the port rose");
      errors++;
    end
    repeat (30) @(posedge clk);
    #0.2;
    test_mode = 0;
    repeat (3) @(posedge clk);

    if (errors == 0)
      $display("BENCH PASS crd_reset_control_tb");
    else
      $display("BENCH FAIL crd_reset_control_tb: %0d errors", errors);
    $finish;
  end

endmodule
