// Dispatch and pacing. The engines' two snapshot buffers are tracked here, and a
// frame is started once it is loaded and ranked and the engines are idle.
// snap_ready is decided a cycle ahead from a copy of the engines' write schedule,
// so every accepted beat finds its write port free. A BIST request stops the
// link, lets a granted readout finish, aborts the rest and then raises bist_quiet.
module crd_dispatch
  import crd_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_reset,

  // link
  input  logic                      snap_ready,
  input  logic [5:0]                next_beat,
  input  logic                      beat_taken,
  input  logic                      syndrome_load,
  input  logic                      check_beat,
  input  logic                      frame_loaded,
  input  logic                      frame_dropped,
  input  logic                      in_frame,
  output logic                      ready_next,
  output logic                      poison,
  output logic                      load_buffer,

  // ranking
  input  logic                      ranked,
  input  logic [2:0][POS_BITS-1:0]  ranked_pos,

  // configuration and BIST
  input  logic [2:0]                iter_cap,
  input  logic                      bist_starting,
  input  logic                      bist_request,
  input  logic                      bist_mode,
  output logic                      bist_quiet,

  // arbiter and result buffer
  input  logic                      decide,
  input  logic                      collecting,

  // commands to the spine
  output logic                      cmd_start,
  output logic                      cmd_buf,
  output logic [4:0]                cmd_passes,
  output logic [2:0][POS_BITS-1:0]  cmd_pos,
  output logic                      cmd_abort,

  output logic                      busy
);

  typedef enum logic [1:0] {
    EMPTY    = 2'd0,
    LOADING  = 2'd1,
    LOADED   = 2'd2,
    DECODING = 2'd3
  } buffer_state_t;

  localparam logic [5:0] LAST_BEAT = 6'(SNAP_BEATS - 1);
  localparam logic [5:0] FIRST_CHECK = 6'(1 + COLUMNS);
  localparam logic [5:0] OVERFLOW = 6'(SNAP_BEATS);

  // Beats are accepted for issue two cycles after the decision, and a start
  // issues one cycle after it, hence the spacing figures below.
  localparam logic [2:0] READY_SPACING = 3'(CHECK_SPACING - 2);
  localparam logic [2:0] START_SPACING = 3'(CHECK_SPACING - 1);
  localparam logic [4:0] WRITE_LEAD = 5'(PASS_CYCLES - (WRITE_OFFSET - LLR_LOAD_DELAY - 2));
  localparam logic [4:0] RELEASE_AGE = 5'(READOUT_IDLE - 2);
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  buffer_state_t [1:0] state_q;
  logic                load_buffer_q;
  logic                decode_buffer_q;
  logic                rank_busy_q;
  logic [2:0]          check_age_q;
  logic                active_q;
  logic                decided_q;
  logic [4:0]          decide_age_q;
  logic [4:0]          phase_q;
  logic [4:0]          write_pass_q;
  logic                before_first_q;
  logic                stop;

  assign stop = bist_request || bist_mode;

  // engines' LLR write-back in the cycle an accepted beat would be written
  logic write_busy;

  assign write_busy = active_q && !decided_q && !before_first_q
                      && phase_q < 5'(COLUMNS) && write_pass_q < cmd_passes;

  // beat acceptance rules
  logic spacing_ok;
  logic buffer_free;
  logic syndrome_ok;
  logic beat_ok;

  assign spacing_ok = !check_beat && check_age_q >= READY_SPACING;
  assign buffer_free = state_q[0] == EMPTY || state_q[1] == EMPTY;
  assign syndrome_ok = spacing_ok && buffer_free && !rank_busy_q;

  always_comb begin
    if (next_beat == '0)
      beat_ok = syndrome_ok;
    else if (next_beat < FIRST_CHECK)
      beat_ok = spacing_ok && !write_busy;
    else if (next_beat < LAST_BEAT)
      beat_ok = spacing_ok;
    else if (next_beat == LAST_BEAT)
      beat_ok = spacing_ok && (!active_q || decided_q);
    else
      beat_ok = spacing_ok;
  end

  // A beat offered now may or may not be taken, which is only seen next cycle.
  // So after a possible syndrome, LLR or check beat we hold one cycle, and after
  // a possible overflow beat the next one may start a new frame.
  always_comb begin
    if (stop || bist_starting)
      ready_next = 1'b0;
    else if (snap_ready)
      ready_next = next_beat == OVERFLOW && syndrome_ok;
    else
      ready_next = beat_ok;
  end

  assign poison = bist_request;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      check_age_q <= '1;
    else if (check_beat)
      check_age_q <= 3'd1;
    else if (check_age_q != '1)
      check_age_q <= check_age_q + 3'd1;
  end

  // start
  logic loaded_buffer;
  logic have_loaded;
  logic start_ok;

  assign have_loaded = state_q[0] == LOADED || state_q[1] == LOADED;
  assign loaded_buffer = state_q[1] == LOADED;
  assign start_ok = have_loaded && ranked && !active_q && !stop
                    && !check_beat && check_age_q >= START_SPACING;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      cmd_start <= 1'b0;
      cmd_buf <= 1'b0;
      cmd_passes <= '0;
      cmd_pos <= '0;
    end else begin
      cmd_start <= start_ok;
      if (start_ok) begin
        cmd_buf <= loaded_buffer;
        cmd_passes <= {iter_cap[2:0], 2'b01};
        cmd_pos <= ranked_pos;
      end
    end
  end

  // abort on a BIST request, unless the readout is already granted
  logic abort_now;

  assign abort_now = bist_request && active_q && !decided_q && !decide;

  always_ff @(posedge core_clk) begin
    if (core_reset)
      cmd_abort <= 1'b0;
    else
      cmd_abort <= abort_now;
  end

  // frame in the engines
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      active_q <= 1'b0;
      decided_q <= 1'b0;
      decide_age_q <= '0;
    end else if (start_ok) begin
      active_q <= 1'b1;
      decided_q <= 1'b0;
      decide_age_q <= '0;
    end else if (abort_now) begin
      active_q <= 1'b0;
    end else if (decide) begin
      decided_q <= 1'b1;
      decide_age_q <= 5'd1;
    end else if (decided_q && active_q) begin
      decide_age_q <= decide_age_q + 5'd1;
      if (decide_age_q == RELEASE_AGE)
        active_q <= 1'b0;
    end
  end

  // The phase counter runs WRITE_LEAD cycles behind pass timing, so that it
  // shows the pass cycle in which a beat accepted now reaches the LLR macros.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      phase_q <= '0;
      write_pass_q <= '0;
      before_first_q <= 1'b0;
    end else if (start_ok) begin
      phase_q <= WRITE_LEAD;
      write_pass_q <= '0;
      before_first_q <= 1'b1;
    end else if (active_q) begin
      if (phase_q == 5'(PASS_CYCLES - 1)) begin
        phase_q <= '0;
        before_first_q <= 1'b0;
        if (!before_first_q && write_pass_q != '1)
          write_pass_q <= write_pass_q + 5'd1;
      end else begin
        phase_q <= phase_q + 5'd1;
      end
    end
  end

  // buffers
  logic claim_buffer;
  logic frame_buffer;
  logic release_decoded;

  // A new frame goes back into the buffer of the frame last loaded whenever that
  // one is empty (it was dropped), so the engines never hold a preloaded record
  // of a dead frame while loading the other buffer.
  assign claim_buffer = state_q[load_buffer_q] == EMPTY ? load_buffer_q : !load_buffer_q;
  assign frame_buffer = syndrome_load ? claim_buffer : load_buffer_q;
  assign release_decoded = active_q && decided_q && decide_age_q == RELEASE_AGE;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      state_q <= {EMPTY, EMPTY};
      load_buffer_q <= 1'b0;
      decode_buffer_q <= 1'b0;
      rank_busy_q <= 1'b0;
    end else begin
      if (syndrome_load) begin
        load_buffer_q <= claim_buffer;
        state_q[claim_buffer] <= LOADING;
        rank_busy_q <= 1'b1;
      end

      if (frame_loaded)
        state_q[frame_buffer] <= LOADED;

      if (frame_dropped) begin
        state_q[frame_buffer] <= EMPTY;
        rank_busy_q <= 1'b0;
      end

      if (start_ok) begin
        state_q[loaded_buffer] <= DECODING;
        decode_buffer_q <= loaded_buffer;
        rank_busy_q <= 1'b0;
      end

      if (release_decoded || abort_now)
        state_q[decode_buffer_q] <= EMPTY;

      // a BIST request abandons every frame that is not being read out
      if (bist_request) begin
        rank_busy_q <= 1'b0;
        for (int b = 0; b < 2; b++) begin
          if (state_q[b] == LOADING || state_q[b] == LOADED || (syndrome_load && claim_buffer == 1'(b)))
            state_q[b] <= EMPTY;
        end
      end
    end
  end

  assign load_buffer = load_buffer_q;

  // BIST quiet once the link, the engines and the readout have drained
  logic       stopped;
  logic [3:0] drain_q;

  assign stopped = bist_request && !snap_ready && !beat_taken && !active_q
                   && !collecting && !cmd_abort;

  always_ff @(posedge core_clk) begin
    if (core_reset || !stopped)
      drain_q <= '0;
    else if (drain_q != DRAIN_CYCLES)
      drain_q <= drain_q + 4'd1;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      bist_quiet <= 1'b0;
    else
      bist_quiet <= stopped && drain_q == DRAIN_CYCLES;
  end

  assign busy = in_frame || active_q || state_q[0] != EMPTY || state_q[1] != EMPTY;

endmodule
