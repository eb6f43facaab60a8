// Chase re-decoder engine partition: 64 lanes, the 448-bit rotator, the stopping
// test and ten register files. Every port is registered next to its pin. A frame
// is loaded into one of two buffers while the other decodes; a decode runs passes
// of 23 cycles on the schedule of crd_pkg and halts on a zero syndrome or after
// its last pass, then streams its 20 sign words once it is granted.
module crd_engine
  import crd_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // load beats
  input  logic         ld_valid,
  input  logic         ld_llr,
  input  logic         ld_buf,
  input  logic [4:0]   ld_index,
  input  logic [447:0] ld_data,

  // commands
  input  logic         cmd_start,
  input  logic         cmd_buf,
  input  logic [4:0]   cmd_passes,
  input  logic [10:0]  cmd_pos0,
  input  logic [10:0]  cmd_pos1,
  input  logic [10:0]  cmd_pos2,
  input  logic         cmd_decide,
  input  logic [2:0]   cmd_winner,
  input  logic         cmd_abort,
  input  logic [2:0]   cmd_pattern,

  // status and readout
  output logic         st_valid,
  output logic [4:0]   st_pass,
  output logic         st_conv,
  output logic         st_idle,
  output logic         hd_valid,
  output logic [4:0]   hd_index,
  output logic [63:0]  hd_data,

  // memory BIST
  input  logic         bist_mode,
  input  logic         bist_clear,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [6:0]   bist_addr,
  input  logic [1:0]   bist_background,
  input  logic         bist_invert,
  output logic [9:0]   bist_fail,

  // scan, stitched in the layout
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // reset register
  // core_rst_n comes through the spine like the other link inputs, so we register it
  // next to its pin as well. The engine enters and leaves reset one cycle after the pin.
  logic reset_n_q;

  always_ff @(posedge core_clk) begin
    reset_n_q <= core_rst_n;
  end

  // input registers
  logic         llr_beat_q;
  logic         check_beat_q;
  logic         ld_buf_q;
  logic [4:0]   ld_index_q;
  logic [447:0] ld_data_q;
  logic         cmd_start_q;
  logic         cmd_buf_q;
  logic [4:0]   cmd_passes_q;
  logic [10:0]  cmd_pos0_q;
  logic [10:0]  cmd_pos1_q;
  logic [10:0]  cmd_pos2_q;
  logic         cmd_decide_q;
  logic [2:0]   cmd_winner_q;
  logic         cmd_abort_q;
  logic         bist_mode_q;
  logic         bist_clear_q;
  logic         bist_write_q;
  logic         bist_read_q;
  logic [6:0]   bist_addr_q;
  logic [1:0]   bist_background_q;
  logic         bist_invert_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      llr_beat_q <= 1'b0;
      check_beat_q <= 1'b0;
      cmd_start_q <= 1'b0;
      cmd_decide_q <= 1'b0;
      cmd_abort_q <= 1'b0;
      bist_mode_q <= 1'b0;
      bist_clear_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
    end else begin
      llr_beat_q <= ld_valid && ld_llr;
      check_beat_q <= ld_valid && !ld_llr;
      cmd_start_q <= cmd_start;
      cmd_decide_q <= cmd_decide;
      cmd_abort_q <= cmd_abort;
      bist_mode_q <= bist_mode;
      bist_clear_q <= bist_clear;
      bist_write_q <= bist_write;
      bist_read_q <= bist_read;
    end
  end

  // beats and start arguments are held until the next one
  logic load_clock;

  crd_clock_gate u_load_gate (
    .clk         (core_clk),
    .enable      (ld_valid),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always_ff @(posedge load_clock) begin
    ld_buf_q <= ld_buf;
    ld_index_q <= ld_index;
    ld_data_q <= ld_data;
  end

  always_ff @(posedge core_clk) begin
    if (cmd_start) begin
      cmd_buf_q <= cmd_buf;
      cmd_passes_q <= cmd_passes;
      cmd_pos0_q <= cmd_pos0;
      cmd_pos1_q <= cmd_pos1;
      cmd_pos2_q <= cmd_pos2;
    end
    cmd_winner_q <= cmd_winner;
    bist_addr_q <= bist_addr;
    bist_background_q <= bist_background;
    bist_invert_q <= bist_invert;
  end

  logic llr_beat;
  logic check_beat;
  logic decide_winner;

  assign llr_beat = llr_beat_q;
  assign check_beat = check_beat_q;

  // cmd_pattern is tied at the instance
  assign decide_winner = (cmd_winner_q == cmd_pattern);

  // sequencer
  logic        syndrome_zero;
  logic        syndrome_accumulate;
  logic        syndrome_first;
  logic        syndrome_evaluate;
  logic        running;
  logic        busy;
  logic [4:0]  phase;
  logic [4:0]  pass;
  logic        start;
  logic        stop;
  logic        halting;
  logic        advancing;
  logic        readout_first;
  logic        readout_read;
  logic [4:0]  readout_column;
  logic        sub_valid;
  logic [4:0]  sub_column;
  logic [4:0]  add_column;
  logic        add_first_pass;
  logic        add_readout;
  logic [1:0]  add_sign_macro;
  logic        flip_enable;
  logic [5:0]  rotate_amount;
  logic [5:0]  next_amount;
  logic [5:0]  after_amount;
  logic [1:0]  sub_sign_macro;
  logic        update_valid;
  logic        update_first;
  logic        update_last;
  logic [4:0]  update_column;
  logic        write_load;
  logic        llr_read_enable;
  logic [5:0]  llr_read_address;
  logic        llr_write_enable;
  logic [5:0]  llr_write_address;
  logic        report_valid;
  logic [4:0]  report_pass;
  logic        report_converged;
  logic        idle_next;
  logic        word_valid;
  logic [4:0]  word_index;

  crd_engine_sequencer u_sequencer (
    .clk                 (core_clk),
    .rst_n               (reset_n_q),
    .start_command       (cmd_start_q),
    .abort_command       (cmd_abort_q),
    .decide_command      (cmd_decide_q),
    .decide_winner       (decide_winner),
    .buffer              (cmd_buf_q),
    .passes              (cmd_passes_q),
    .bist_mode           (bist_mode_q),
    .llr_beat            (llr_beat),
    .beat_buffer         (ld_buf_q),
    .beat_index          (ld_index_q),
    .syndrome_zero       (syndrome_zero),
    .syndrome_accumulate (syndrome_accumulate),
    .syndrome_first      (syndrome_first),
    .syndrome_evaluate   (syndrome_evaluate),
    .running             (running),
    .busy                (busy),
    .phase               (phase),
    .pass                (pass),
    .start               (start),
    .stop                (stop),
    .halting             (halting),
    .advancing           (advancing),
    .readout_first       (readout_first),
    .readout_read        (readout_read),
    .readout_column      (readout_column),
    .sub_valid           (sub_valid),
    .sub_column          (sub_column),
    .add_column          (add_column),
    .add_first_pass      (add_first_pass),
    .add_readout         (add_readout),
    .add_sign_macro      (add_sign_macro),
    .flip_enable         (flip_enable),
    .rotate_amount       (rotate_amount),
    .next_amount         (next_amount),
    .after_amount        (after_amount),
    .sub_sign_macro      (sub_sign_macro),
    .update_valid        (update_valid),
    .update_first        (update_first),
    .update_last         (update_last),
    .update_column       (update_column),
    .write_load          (write_load),
    .llr_read_enable     (llr_read_enable),
    .llr_read_address    (llr_read_address),
    .llr_write_enable    (llr_write_enable),
    .llr_write_address   (llr_write_address),
    .report_valid        (report_valid),
    .report_pass         (report_pass),
    .report_converged    (report_converged),
    .idle_next           (idle_next),
    .word_valid          (word_valid),
    .word_index          (word_index)
  );

  // check memory schedule
  logic [2:0]  check_read_enable;
  logic [6:0]  check_read_address [3];
  logic [2:0]  check_write_enable;
  logic [6:0]  check_write_address [3];
  logic [13:0] check_write_select [3];
  logic [17:0] finished_load;
  logic [17:0] old_load;
  logic [17:0] prefetch_load;
  logic        old_transfer;

  crd_engine_check_control u_check_control (
    .clk            (core_clk),
    .rst_n          (reset_n_q),
    .bist_mode      (bist_mode_q),
    .running        (running),
    .busy           (busy),
    .phase          (phase),
    .pass           (pass),
    .buffer         (cmd_buf_q),
    .start          (start),
    .stop           (stop),
    .halting        (halting),
    .advancing      (advancing),
    .readout_first  (readout_first),
    .readout_read   (readout_read),
    .readout_column (readout_column),
    .sub_valid      (sub_valid),
    .sub_column     (sub_column),
    .check_beat     (check_beat),
    .beat_buffer    (ld_buf_q),
    .beat_index     (ld_index_q),
    .read_enable    (check_read_enable),
    .read_address   (check_read_address),
    .write_enable   (check_write_enable),
    .write_address  (check_write_address),
    .write_select   (check_write_select),
    .finished_load  (finished_load),
    .old_load       (old_load),
    .prefetch_load  (prefetch_load),
    .old_transfer   (old_transfer)
  );

  // pattern flips of pass 0
  logic [63:0] flip_force;
  logic [63:0] flip_pattern;

  crd_engine_flip u_flip (
    .enable         (flip_enable),
    .column         (add_column),
    .position0      (cmd_pos0_q),
    .position1      (cmd_pos1_q),
    .position2      (cmd_pos2_q),
    .pattern        (cmd_pattern),
    .forced         (flip_force),
    .forced_pattern (flip_pattern)
  );

  // lanes and rotator
  logic [63:0]  llr_read_data [7];
  logic [63:0]  check_read_data [3];
  logic [447:0] posterior;
  logic [447:0] rotated;
  logic [63:0]  posterior_signs;
  logic [63:0]  rotated_signs;
  logic [63:0]  q_signs;
  logic [6:0]   write_data [64];
  logic [17:0]  finished_record [64];

  crd_rotator #(
    .WIDTH (LLR_BITS)
  ) u_rotator (
    .data_in  (posterior),
    .amount   (rotate_amount),
    .data_out (rotated)
  );

  // record clocks: one gate per plane and record set, shared by the 64 lanes
  logic [17:0] finished_clock;
  logic [17:0] old_clock;
  logic [17:0] prefetch_clock;
  logic        transfer_clock;
  logic        minimum_clock;

  for (genvar w = 0; w < 18; w++) begin : g_record_gate
    crd_clock_gate u_finished_gate (
      .clk         (core_clk),
      .enable      ((update_valid && update_last) || finished_load[w]),
      .test_enable (scan_en),
      .gated_clk   (finished_clock[w])
    );

    if (PREFETCH_PLANES[w]) begin : g_prefetched
      crd_clock_gate u_prefetch_gate (
        .clk         (core_clk),
        .enable      (prefetch_load[w]),
        .test_enable (scan_en),
        .gated_clk   (prefetch_clock[w])
      );

      assign old_clock[w] = transfer_clock;
    end else begin : g_direct
      crd_clock_gate u_old_gate (
        .clk         (core_clk),
        .enable      (old_load[w]),
        .test_enable (scan_en),
        .gated_clk   (old_clock[w])
      );

      assign prefetch_clock[w] = 1'b0;
    end
  end

  crd_clock_gate u_transfer_gate (
    .clk         (core_clk),
    .enable      (old_transfer),
    .test_enable (scan_en),
    .gated_clk   (transfer_clock)
  );

  crd_clock_gate u_minimum_gate (
    .clk         (core_clk),
    .enable      (update_valid),
    .test_enable (scan_en),
    .gated_clk   (minimum_clock)
  );

  for (genvar c = 0; c < LANES; c++) begin : g_lane
    logic [6:0] llr_read;

    for (genvar b = 0; b < LLR_BITS; b++) begin : g_bit
      assign llr_read[b] = llr_read_data[b][c];
    end

    crd_lane u_lane (
      .clk             (core_clk),
      .llr_read        (llr_read),
      .add_column      (add_column),
      .add_first_pass  (add_first_pass),
      .add_readout     (add_readout),
      .add_memory_sign (check_read_data[add_sign_macro][c]),
      .flip_force      (flip_force[c]),
      .flip_pattern    (flip_pattern[c]),
      .posterior       (posterior[7*c +: 7]),
      .rotated         (rotated[7*c +: 7]),
      .sub_column      (sub_column),
      .sub_old_sign    (check_read_data[sub_sign_macro][c]),
      .q_sign          (q_signs[c]),
      .update_first    (update_first),
      .update_column   (update_column),
      .write_load      (write_load),
      .load_llr        (ld_data_q[7*c +: 7]),
      .write_data      (write_data[c]),
      .check_read      ({check_read_data[2][c], check_read_data[1][c], check_read_data[0][c]}),
      .finished_select (finished_load),
      .finished_clock  (finished_clock),
      .old_clock       (old_clock),
      .prefetch_clock  (prefetch_clock),
      .minimum_clock   (minimum_clock),
      .finished_record (finished_record[c])
    );

    assign posterior_signs[c] = posterior[7*c + 6];
    assign rotated_signs[c] = rotated[7*c + 6];
  end

  // stopping test
  crd_engine_syndrome u_syndrome (
    .clk            (core_clk),
    .scan_enable    (scan_en),
    .accumulate     (syndrome_accumulate),
    .first          (syndrome_first),
    .evaluate       (syndrome_evaluate),
    .finished_signs (posterior_signs),
    .started_signs  (rotated_signs),
    .next_amount    (next_amount),
    .after_amount   (after_amount),
    .zero           (syndrome_zero)
  );

  // LLR memories: macro b holds bit b of every lane
  logic [9:0] collar_fail;

  for (genvar b = 0; b < LLR_BITS; b++) begin : g_llr_memory
    logic [63:0] plane_write_data;

    for (genvar c = 0; c < LANES; c++) begin : g_lane_bit
      assign plane_write_data[c] = write_data[c][b];
    end

    crd_sram_64x64 u_sram (
      .clk             (core_clk),
      .rst_n           (reset_n_q),
      .read_enable     (llr_read_enable),
      .read_address    (llr_read_address),
      .read_data       (llr_read_data[b]),
      .write_enable    (llr_write_enable),
      .write_address   (llr_write_address),
      .write_data      (plane_write_data),
      .bist_mode       (bist_mode_q),
      .bist_clear      (bist_clear_q),
      .bist_write      (bist_write_q),
      .bist_read       (bist_read_q),
      .bist_address    (bist_addr_q),
      .bist_background (bist_background_q),
      .bist_invert     (bist_invert_q),
      .bist_fail       (collar_fail[b])
    );
  end

  // check memories: a new sign word, a word of a load beat, or a plane of the new record
  for (genvar m = 0; m < 3; m++) begin : g_check_memory
    logic [63:0] check_write_data;

    for (genvar c = 0; c < LANES; c++) begin : g_lane_bit
      logic [13:0] source;

      assign source[0] = q_signs[c];
      for (genvar i = 0; i < LLR_BITS; i++) begin : g_word
        assign source[1 + i] = ld_data_q[7*c + i];
      end
      for (genvar k = 0; k < 6; k++) begin : g_plane
        assign source[8 + k] = finished_record[c][m + 3*k];
      end

      assign check_write_data[c] = |(source & check_write_select[m]);
    end

    crd_sram_128x64 u_sram (
      .clk             (core_clk),
      .rst_n           (reset_n_q),
      .read_enable     (check_read_enable[m]),
      .read_address    (check_read_address[m]),
      .read_data       (check_read_data[m]),
      .write_enable    (check_write_enable[m]),
      .write_address   (check_write_address[m]),
      .write_data      (check_write_data),
      .bist_mode       (bist_mode_q),
      .bist_clear      (bist_clear_q),
      .bist_write      (bist_write_q),
      .bist_read       (bist_read_q),
      .bist_address    (bist_addr_q),
      .bist_background (bist_background_q),
      .bist_invert     (bist_invert_q),
      .bist_fail       (collar_fail[LLR_BITS + m])
    );
  end

  // output registers; hd_ is zero between words because the top ORs the engines
  logic        st_valid_q;
  logic [4:0]  st_pass_q;
  logic        st_conv_q;
  logic        st_idle_q;
  logic        hd_valid_q;
  logic [4:0]  hd_index_q;
  logic [63:0] hd_data_q;
  logic [9:0]  bist_fail_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      st_valid_q <= 1'b0;
      st_pass_q <= '0;
      st_conv_q <= 1'b0;
      st_idle_q <= 1'b0;
      hd_valid_q <= 1'b0;
      hd_index_q <= '0;
      hd_data_q <= '0;
      bist_fail_q <= '0;
    end else begin
      st_valid_q <= report_valid;
      st_pass_q <= report_valid ? report_pass : 5'd0;
      st_conv_q <= report_valid && report_converged;
      st_idle_q <= idle_next;
      hd_valid_q <= word_valid;
      hd_index_q <= word_valid ? word_index : 5'd0;
      hd_data_q <= word_valid ? posterior_signs : 64'd0;
      bist_fail_q <= collar_fail;
    end
  end

  assign st_valid = st_valid_q;
  assign st_pass = st_pass_q;
  assign st_conv = st_conv_q;
  assign st_idle = st_idle_q;
  assign hd_valid = hd_valid_q;
  assign hd_index = hd_index_q;
  assign hd_data = hd_data_q;
  assign bist_fail = bist_fail_q;
  assign scan_out = '0;

endmodule
