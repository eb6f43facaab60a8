// Arbiter. The engines' pass reports are collected pass by pass; once all eight
// have reported a pass, the lowest converged pattern wins, or pattern 0 at the
// last pass when none converged. cmd_decide then goes out with the winner, but
// only while the result buffer is free, so a stalled output holds the engines.
module crd_arbiter
  import crd_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_reset,

  // frame start and abort as sent to the spine
  input  logic                      cmd_start,
  input  logic [4:0]                cmd_passes,
  input  logic                      cmd_abort,

  // reports from the return spine
  input  logic [7:0]                report_valid,
  input  logic [7:0]                report_conv,

  input  logic                      result_free,
  input  logic                      bist_request,

  // decision
  output logic                      cmd_decide,
  output logic [2:0]                cmd_winner,
  output logic                      result_converged,
  output logic [4:0]                result_pass,
  output logic [7:0]                result_mask
);

  logic       running_q;
  logic       waiting_q;
  logic [4:0] pass_q;
  logic [4:0] passes_q;
  logic [7:0] reported_q;
  logic [7:0] converged_q;

  // decision of the pass once every engine has reported it
  logic       pass_done;
  logic       decided;
  logic [2:0] lowest;

  assign pass_done = running_q && reported_q == '1;
  assign decided = pass_done && (converged_q != '0 || pass_q == passes_q - 5'd1);

  always_comb begin
    lowest = '0;
    for (int p = 7; p >= 0; p--) begin
      if (converged_q[p])
        lowest = 3'(p);
    end
  end

  // issue as soon as the result buffer is free
  logic issue;

  assign issue = (decided || waiting_q) && result_free && !bist_request;

  always_ff @(posedge core_clk) begin
    if (core_reset || cmd_abort) begin
      running_q <= 1'b0;
      waiting_q <= 1'b0;
      pass_q <= '0;
      reported_q <= '0;
      converged_q <= '0;
    end else if (cmd_start) begin
      running_q <= 1'b1;
      waiting_q <= 1'b0;
      pass_q <= '0;
      reported_q <= '0;
      converged_q <= '0;
    end else begin
      if (pass_done) begin
        running_q <= !decided;
        reported_q <= '0;
        converged_q <= '0;
        pass_q <= pass_q + 5'd1;
      end else if (running_q) begin
        reported_q <= reported_q | report_valid;
        converged_q <= converged_q | (report_valid & report_conv);
      end

      if (issue)
        waiting_q <= 1'b0;
      else if (decided)
        waiting_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (cmd_start)
      passes_q <= cmd_passes;
  end

  always_ff @(posedge core_clk) begin
    if (decided) begin
      result_converged <= converged_q != '0;
      result_pass <= pass_q;
      result_mask <= converged_q;
      cmd_winner <= lowest;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      cmd_decide <= 1'b0;
    else
      cmd_decide <= issue;
  end

endmodule
