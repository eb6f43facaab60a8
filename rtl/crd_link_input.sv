// Snapshot link input. The west-edge port flops capture every beat, a counter
// tracks the beat number within the frame, and LLR and check beats are passed to
// the spine as load beats straight from the port flops. A frame whose snap_last
// is not on beat 44, or one cut by a BIST start, is dropped: its remaining beats
// are taken and discarded up to snap_last, and it is counted as malformed.
module crd_link_input
  import crd_pkg::*;
(
  input  logic                  core_clk,
  input  logic                  core_port_reset,
  input  logic                  core_reset,

  // link ports
  input  logic                  snap_valid,
  output logic                  snap_ready,
  input  logic                  snap_last,
  input  logic [BEAT_BITS-1:0]  snap_data,

  // pacing
  input  logic                  ready_next,
  input  logic                  poison,
  input  logic                  load_buffer,
  output logic [5:0]            next_beat,

  // beat in the port flops
  output logic                  beat_taken,
  output logic                  syndrome_load,
  output logic                  llr_load,
  output logic                  check_beat,
  output logic                  frame_loaded,
  output logic                  frame_dropped,
  output logic                  frame_malformed,
  output logic                  in_frame,

  // load beat to the spine
  output logic                  ld_valid,
  output logic                  ld_llr,
  output logic                  ld_buf,
  output logic [4:0]            ld_index,
  output logic [BEAT_BITS-1:0]  ld_data
);

  localparam logic [5:0] LAST_BEAT = 6'(SNAP_BEATS - 1);
  localparam logic [5:0] FIRST_CHECK = 6'(1 + COLUMNS);
  localparam logic [5:0] OVERFLOW = 6'(SNAP_BEATS);

  // west-edge port flops
  logic                 ready_q;
  logic                 taken_q;
  logic                 last_q;
  logic [BEAT_BITS-1:0] data_q;

  always_ff @(posedge core_clk) begin
    if (core_port_reset)
      ready_q <= 1'b0;
    else
      ready_q <= ready_next;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset)
      taken_q <= 1'b0;
    else
      taken_q <= snap_valid & ready_q;
  end

  always_ff @(posedge core_clk) begin
    last_q <= snap_last;
    data_q <= snap_data;
  end

  assign snap_ready = ready_q;

  // beat counter and frame state
  logic [5:0] count_q;
  logic       poisoned_q;
  logic       overflow;

  assign overflow = count_q == OVERFLOW;

  always_comb begin
    next_beat = count_q;
    if (taken_q) begin
      if (last_q)
        next_beat = '0;
      else if (!overflow)
        next_beat = count_q + 6'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      count_q <= '0;
      poisoned_q <= 1'b0;
    end else begin
      count_q <= next_beat;
      poisoned_q <= (poisoned_q || poison) && next_beat != '0;
    end
  end

  // beat classes
  logic good;
  logic check_load;

  assign good = taken_q && !poisoned_q;
  assign beat_taken = taken_q;
  assign syndrome_load = good && count_q == '0;
  assign llr_load = good && count_q != '0 && count_q < FIRST_CHECK;
  assign check_load = good && count_q >= FIRST_CHECK && count_q <= LAST_BEAT;
  assign check_beat = taken_q && count_q >= FIRST_CHECK && count_q <= LAST_BEAT;
  assign in_frame = count_q != '0;

  // frame ends
  assign frame_loaded = good && last_q && count_q == LAST_BEAT;
  assign frame_dropped = good && (last_q ? count_q < LAST_BEAT : count_q == LAST_BEAT);
  assign frame_malformed = taken_q && last_q && (count_q != LAST_BEAT || poisoned_q);

  // load beat
  assign ld_valid = llr_load || check_load;
  assign ld_llr = count_q < FIRST_CHECK;
  assign ld_buf = load_buffer;
  assign ld_index = ld_llr ? 5'(count_q - 6'd1) : 5'(count_q - FIRST_CHECK);
  assign ld_data = data_q;

endmodule
