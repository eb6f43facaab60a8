// Core side of the register block: the iteration cap received from CONFIG, the
// event counters and STATUS, and the core ends of both crossings. Each crossing
// request is a toggle; we copy the fabric's holding register when the
// synchronized toggle changes and return the acknowledge as a toggle.
module crd_core_regs (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // configuration crossing
  input  logic        config_request,
  input  logic [2:0]  config_hold,
  output logic        config_acknowledge,
  output logic [2:0]  core_iter_cap,

  // register crossing
  input  logic        register_request,
  input  logic [2:0]  register_address,
  input  logic        register_clear,
  input  logic        register_tag,
  output logic        register_acknowledge,
  output logic [31:0] register_data,

  // events and levels
  input  logic        event_frame_in,
  input  logic        event_result,
  input  logic        event_converged,
  input  logic        event_malformed,
  input  logic        core_busy,
  input  logic        core_bist_running
);

  localparam logic [2:0] ADDRESS_STATUS    = 3'd2;
  localparam logic [2:0] ADDRESS_FRAMES_IN = 3'd4;
  localparam logic [2:0] ADDRESS_RESULTS   = 3'd5;
  localparam logic [2:0] ADDRESS_CONVERGED = 3'd6;
  localparam logic [2:0] ADDRESS_MALFORMED = 3'd7;

  logic        config_request_sync;
  logic        config_seen_q;
  logic [2:0]  iter_cap_q;

  logic        register_request_sync;
  logic        register_seen_q;
  logic        register_acknowledge_q;
  logic        pending_q;
  logic [2:0]  request_address_q;
  logic        request_clear_q;
  logic        request_tag_q;
  logic        serve;
  logic        serve_clock;
  logic [31:0] read_value;
  logic [31:0] register_data_q;

  logic        frame_in_q;
  logic        result_q;
  logic        converged_q;
  logic        malformed_event_q;
  logic [31:0] frames_in_count_q;
  logic [31:0] results_count_q;
  logic [31:0] converged_count_q;
  logic [31:0] malformed_count_q;
  logic        malformed_status_q;
  logic        status_clear;

  // configuration: capture on each request toggle
  crd_sync u_config_request_sync (
    .clk (core_clk),
    .d   (config_request),
    .q   (config_request_sync)
  );

  always_ff @(posedge core_clk) begin
    config_seen_q <= config_request_sync;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      iter_cap_q <= 3'd4;
    else if (config_request_sync != config_seen_q)
      iter_cap_q <= config_hold;
  end

  assign config_acknowledge = config_seen_q;
  assign core_iter_cap = iter_cap_q;

  // register request: copy the request, serve it one cycle later
  crd_sync u_register_request_sync (
    .clk (core_clk),
    .d   (register_request),
    .q   (register_request_sync)
  );

  always_ff @(posedge core_clk) begin
    register_seen_q <= register_request_sync;
    register_acknowledge_q <= register_seen_q;
  end

  always_ff @(posedge core_clk) begin
    if (register_request_sync != register_seen_q) begin
      request_address_q <= register_address;
      request_clear_q <= register_clear;
      request_tag_q <= register_tag;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      pending_q <= 1'b0;
    else
      pending_q <= register_request_sync != register_seen_q;
  end

  // A fabric reset can toggle the request with a stale holding register. Its
  // tag then differs from the new request level, and we only acknowledge it.
  assign serve = pending_q && !core_reset && (request_tag_q == register_seen_q);

  assign register_acknowledge = register_acknowledge_q;

  // read data, held without reset
  always_comb begin
    case (request_address_q)
      ADDRESS_STATUS:    read_value = {29'd0, core_busy, core_bist_running, malformed_status_q};
      ADDRESS_FRAMES_IN: read_value = frames_in_count_q;
      ADDRESS_RESULTS:   read_value = results_count_q;
      ADDRESS_CONVERGED: read_value = converged_count_q;
      ADDRESS_MALFORMED: read_value = malformed_count_q;
      default:           read_value = 32'd0;
    endcase
  end

  crd_clock_gate u_register_data_gate (
    .clk         (core_clk),
    .enable      (serve),
    .test_enable (scan_en),
    .gated_clk   (serve_clock)
  );

  always_ff @(posedge serve_clock) begin
    register_data_q <= read_value;
  end

  assign register_data = register_data_q;

  // event inputs
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      frame_in_q <= 1'b0;
      result_q <= 1'b0;
      converged_q <= 1'b0;
      malformed_event_q <= 1'b0;
    end else begin
      frame_in_q <= event_frame_in;
      result_q <= event_result;
      converged_q <= event_converged;
      malformed_event_q <= event_malformed;
    end
  end

  // counters
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      frames_in_count_q <= '0;
      results_count_q <= '0;
      converged_count_q <= '0;
      malformed_count_q <= '0;
    end else begin
      if (frame_in_q)
        frames_in_count_q <= frames_in_count_q + 32'd1;
      if (result_q)
        results_count_q <= results_count_q + 32'd1;
      if (converged_q)
        converged_count_q <= converged_count_q + 32'd1;
      if (malformed_event_q)
        malformed_count_q <= malformed_count_q + 32'd1;
    end
  end

  // sticky MALFORMED, set wins over clear
  assign status_clear = serve && request_clear_q && (request_address_q == ADDRESS_STATUS);

  always_ff @(posedge core_clk) begin
    if (core_reset)
      malformed_status_q <= 1'b0;
    else if (malformed_event_q)
      malformed_status_q <= 1'b1;
    else if (status_clear)
      malformed_status_q <= 1'b0;
  end

endmodule
