// March C- controller for all 80 macros at core speed. A start from the TAP
// raises bist_request, and once the datapath reports bist_quiet we clear the
// collars' fail bits and run the six elements over 128 addresses for each of
// four backgrounds, one operation a cycle. After the last read we wait for the
// fail bits to come back through the spine, hold them, and set done.
module crd_mbist (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        scan_en,

  // TAP side
  input  logic        bist_start,
  output logic        bist_done,
  output logic [79:0] bist_fail_held,

  // datapath
  output logic        bist_starting,
  output logic        bist_request,
  input  logic        bist_quiet,
  output logic        bist_mode,
  output logic        bist_clear,
  output logic        bist_write,
  output logic        bist_read,
  output logic [6:0]  bist_addr,
  output logic [1:0]  bist_background,
  output logic        bist_invert,
  input  logic [79:0] bist_fail,
  output logic        core_bist_running
);

  // The fail bits are stable 16 cycles after the last read leaves this block.
  localparam logic [6:0] FAIL_RETURN_CYCLES = 7'd16;

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    MARCH,
    DRAIN
  } state_t;

  logic        start_sync;
  logic        start_seen_q;
  logic        start_pulse;
  logic        start_run;

  state_t      state_q;
  logic [1:0]  background_q;
  logic [2:0]  element_q;
  logic [6:0]  count_q;
  logic        phase_q;
  logic        two_operations;
  logic        last_operation;
  logic        last_address;
  logic        descending;
  logic        operation_read;
  logic        operation_invert;
  logic        capture;
  logic        capture_clock;

  logic        request_q;
  logic        mode_q;
  logic        clear_q;
  logic        write_q;
  logic        read_q;
  logic [6:0]  address_q;
  logic [1:0]  background_out_q;
  logic        invert_q;
  logic        done_q;
  logic [79:0] fail_held_q;

  // start on the rising edge of the TAP's request
  crd_sync u_bist_start_sync (
    .clk (core_clk),
    .d   (bist_start),
    .q   (start_sync)
  );

  always_ff @(posedge core_clk) begin
    start_seen_q <= start_sync;
  end

  assign start_pulse = start_sync && !start_seen_q;
  assign start_run = state_q == IDLE && start_pulse;

  // March C- elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0)
  assign two_operations = (element_q != 3'd0) && (element_q != 3'd5);
  assign last_operation = !two_operations || phase_q;
  assign last_address = count_q == 7'd127;
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign operation_read = (element_q == 3'd5) || (two_operations && !phase_q);

  always_comb begin
    case (element_q)
      3'd1, 3'd3: operation_invert = phase_q;
      3'd2, 3'd4: operation_invert = !phase_q;
      default:    operation_invert = 1'b0;
    endcase
  end

  // sequence
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state_q <= IDLE;
      background_q <= '0;
      element_q <= '0;
      count_q <= '0;
      phase_q <= 1'b0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start_pulse)
            state_q <= REQUEST;
        end
        REQUEST: begin
          background_q <= '0;
          element_q <= '0;
          count_q <= '0;
          phase_q <= 1'b0;
          if (bist_quiet)
            state_q <= MARCH;
        end
        MARCH: begin
          if (!last_operation) begin
            phase_q <= 1'b1;
          end else begin
            phase_q <= 1'b0;
            count_q <= count_q + 7'd1;
            if (last_address && element_q == 3'd5) begin
              element_q <= '0;
              background_q <= background_q + 2'd1;
              if (background_q == 2'd3)
                state_q <= DRAIN;
            end else if (last_address) begin
              element_q <= element_q + 3'd1;
            end
          end
        end
        DRAIN: begin
          count_q <= count_q + 7'd1;
          if (capture)
            state_q <= IDLE;
        end
        default:
          state_q <= IDLE;
      endcase
    end
  end

  assign capture = (state_q == DRAIN) && (count_q == FAIL_RETURN_CYCLES);

  // registered bundle
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      request_q <= 1'b0;
      mode_q <= 1'b0;
      clear_q <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
      address_q <= '0;
      background_out_q <= '0;
      invert_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      clear_q <= (state_q == REQUEST) && bist_quiet;
      write_q <= (state_q == MARCH) && !operation_read;
      read_q <= (state_q == MARCH) && operation_read;
      address_q <= descending ? ~count_q : count_q;
      background_out_q <= background_q;
      invert_q <= operation_invert;
      if (start_run) begin
        request_q <= 1'b1;
        done_q <= 1'b0;
      end
      if (state_q == REQUEST && bist_quiet)
        mode_q <= 1'b1;
      if (capture) begin
        request_q <= 1'b0;
        mode_q <= 1'b0;
        done_q <= 1'b1;
      end
    end
  end

  // The link decides snap_ready a cycle ahead, so it stops on this
  // cycle-early copy and never offers a beat while the request is high.
  assign bist_starting = start_run && !core_reset;
  assign bist_request = request_q;
  assign core_bist_running = request_q;
  assign bist_mode = mode_q;
  assign bist_clear = clear_q;
  assign bist_write = write_q;
  assign bist_read = read_q;
  assign bist_addr = address_q;
  assign bist_background = background_out_q;
  assign bist_invert = invert_q;

  // Fail bits are held here without reset and change only as done rises, so
  // the TCK side can take them whenever it sees done.
  crd_clock_gate u_fail_gate (
    .clk         (core_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    fail_held_q <= bist_fail;
  end

  assign bist_done = done_q;
  assign bist_fail_held = fail_held_q;

endmodule
