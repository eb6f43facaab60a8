// Chase re-decoder top: west hub, spine and eight engines
module crd_top
  import crd_pkg::*;
#(
  parameter logic [10:0] MANUFACTURER_ID = 11'h000
) (
  input  logic          core_clk,
  input  logic          core_rst_n,

  // snapshot link
  input  logic          snap_valid,
  output logic          snap_ready,
  input  logic          snap_last,
  input  logic [447:0]  snap_data,

  // result link
  output logic          res_valid,
  input  logic          res_ready,
  output logic          res_last,
  output logic [127:0]  res_data,

  // AHB-Lite slave
  input  logic          ahb_hclk,
  input  logic          ahb_hresetn,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic [31:0]   ahb_hrdata,

  // test access port
  input  logic          tap_tck,
  input  logic          tap_trst_n,
  input  logic          tap_tms,
  input  logic          tap_tdi,
  output logic          tap_tdo,
  output logic          tap_tdo_en,

  // scan
  input  logic          scan_en,
  input  logic [63:0]   scan_in,
  output logic [63:0]   scan_out
);

  localparam int ENGINES = 8;
  localparam int COLS = 4;

  // hub control
  logic        test_mode;
  logic        core_port_reset;
  logic        core_reset;
  logic [2:0]  core_iter_cap;
  logic        event_frame_in;
  logic        event_result;
  logic        event_converged;
  logic        event_malformed;
  logic        core_busy;
  logic        bist_starting;
  logic        bist_request;
  logic        bist_quiet;
  logic        bist_mode;
  logic        bist_clear;
  logic        bist_write;
  logic        bist_read;
  logic [6:0]  bist_addr;
  logic [1:0]  bist_background;
  logic        bist_invert;
  logic [79:0] bist_fail;

  crd_hub_control #(
    .MANUFACTURER_ID (MANUFACTURER_ID)
  ) u_hub_control (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .ahb_hclk          (ahb_hclk),
    .ahb_hresetn       (ahb_hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .tap_tck           (tap_tck),
    .tap_trst_n        (tap_trst_n),
    .tap_tms           (tap_tms),
    .tap_tdi           (tap_tdi),
    .tap_tdo           (tap_tdo),
    .tap_tdo_en        (tap_tdo_en),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .core_port_reset   (core_port_reset),
    .core_reset        (core_reset),
    .core_iter_cap     (core_iter_cap),
    .event_frame_in    (event_frame_in),
    .event_result      (event_result),
    .event_converged   (event_converged),
    .event_malformed   (event_malformed),
    .core_busy         (core_busy),
    .bist_starting     (bist_starting),
    .bist_request      (bist_request),
    .bist_quiet        (bist_quiet),
    .bist_mode         (bist_mode),
    .bist_clear        (bist_clear),
    .bist_write        (bist_write),
    .bist_read         (bist_read),
    .bist_addr         (bist_addr),
    .bist_background   (bist_background),
    .bist_invert       (bist_invert),
    .bist_fail         (bist_fail),
    .core_bist_running ()
  );

  // link input
  logic                 ready_next;
  logic                 poison;
  logic                 load_buffer;
  logic [5:0]           next_beat;
  logic                 beat_taken;
  logic                 syndrome_load;
  logic                 llr_load;
  logic                 check_beat;
  logic                 frame_loaded;
  logic                 frame_dropped;
  logic                 in_frame;
  logic                 ld_valid;
  logic                 ld_llr;
  logic                 ld_buf;
  logic [4:0]           ld_index;
  logic [BEAT_BITS-1:0] ld_data;

  crd_link_input u_link_input (
    .core_clk        (core_clk),
    .core_port_reset (core_port_reset),
    .core_reset      (core_reset),
    .snap_valid      (snap_valid),
    .snap_ready      (snap_ready),
    .snap_last       (snap_last),
    .snap_data       (snap_data),
    .ready_next      (ready_next),
    .poison          (poison),
    .load_buffer     (load_buffer),
    .next_beat       (next_beat),
    .beat_taken      (beat_taken),
    .syndrome_load   (syndrome_load),
    .llr_load        (llr_load),
    .check_beat      (check_beat),
    .frame_loaded    (frame_loaded),
    .frame_dropped   (frame_dropped),
    .frame_malformed (event_malformed),
    .in_frame        (in_frame),
    .ld_valid        (ld_valid),
    .ld_llr          (ld_llr),
    .ld_buf          (ld_buf),
    .ld_index        (ld_index),
    .ld_data         (ld_data)
  );

  assign event_frame_in = frame_loaded;

  // ranking
  logic                      ranked;
  logic [2:0][POS_BITS-1:0]  ranked_pos;
  logic [3:0][BEAT_BITS-1:0] col_ld_data;

  crd_rank u_rank (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .scan_en       (scan_en),
    .syndrome_load (syndrome_load),
    .llr_load      (llr_load),
    .beat_data     (ld_data[4*LANES-1:0]),
    .high_half     (col_ld_data[0][BEAT_BITS-1 -: BEAT_BITS/2]),
    .ranked        (ranked),
    .ranked_pos    (ranked_pos)
  );

  // dispatch and pacing
  logic                      cmd_start;
  logic                      cmd_buf;
  logic [4:0]                cmd_passes;
  logic [2:0][POS_BITS-1:0]  cmd_pos;
  logic                      cmd_abort;
  logic                      cmd_decide;
  logic [2:0]                cmd_winner;
  logic                      collecting;
  logic                      dispatch_busy;

  crd_dispatch u_dispatch (
    .core_clk      (core_clk),
    .core_reset    (core_reset),
    .snap_ready    (snap_ready),
    .next_beat     (next_beat),
    .beat_taken    (beat_taken),
    .syndrome_load (syndrome_load),
    .check_beat    (check_beat),
    .frame_loaded  (frame_loaded),
    .frame_dropped (frame_dropped),
    .in_frame      (in_frame),
    .ready_next    (ready_next),
    .poison        (poison),
    .load_buffer   (load_buffer),
    .ranked        (ranked),
    .ranked_pos    (ranked_pos),
    .iter_cap      (core_iter_cap),
    .bist_starting (bist_starting),
    .bist_request  (bist_request),
    .bist_mode     (bist_mode),
    .bist_quiet    (bist_quiet),
    .decide        (cmd_decide),
    .collecting    (collecting),
    .cmd_start     (cmd_start),
    .cmd_buf       (cmd_buf),
    .cmd_passes    (cmd_passes),
    .cmd_pos       (cmd_pos),
    .cmd_abort     (cmd_abort),
    .busy          (dispatch_busy)
  );

  // arbiter
  logic [7:0]                report_valid;
  logic [7:0]                report_conv;
  logic                      result_free;
  logic                      result_converged;
  logic [4:0]                result_pass;
  logic [7:0]                result_mask;

  crd_arbiter u_arbiter (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .cmd_start        (cmd_start),
    .cmd_passes       (cmd_passes),
    .cmd_abort        (cmd_abort),
    .report_valid     (report_valid),
    .report_conv      (report_conv),
    .result_free      (result_free),
    .bist_request     (bist_request),
    .cmd_decide       (cmd_decide),
    .cmd_winner       (cmd_winner),
    .result_converged (result_converged),
    .result_pass      (result_pass),
    .result_mask      (result_mask)
  );

  // result buffer and output
  logic             hd_valid;
  logic [4:0]       hd_index;
  logic [LANES-1:0] hd_data;
  logic             result_busy;

  crd_result u_result (
    .core_clk        (core_clk),
    .core_port_reset (core_port_reset),
    .core_reset      (core_reset),
    .scan_en         (scan_en),
    .decide          (cmd_decide),
    .winner          (cmd_winner),
    .converged       (result_converged),
    .pass            (result_pass),
    .cap             (cmd_passes[4:2]),
    .pos             (cmd_pos),
    .mask            (result_mask),
    .hd_valid        (hd_valid),
    .hd_index        (hd_index),
    .hd_data         (hd_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_last        (res_last),
    .res_data        (res_data),
    .free            (result_free),
    .collecting      (collecting),
    .event_result    (event_result),
    .event_converged (event_converged),
    .busy            (result_busy)
  );

  assign core_busy = dispatch_busy || result_busy;

  // spine
  logic [3:0]                     col_rst_n;
  logic [3:0]                     col_ld_valid;
  logic [3:0]                     col_ld_llr;
  logic [3:0]                     col_ld_buf;
  logic [3:0][4:0]                col_ld_index;
  logic [3:0]                     col_cmd_start;
  logic [3:0]                     col_cmd_buf;
  logic [3:0][4:0]                col_cmd_passes;
  logic [3:0][2:0][POS_BITS-1:0]  col_cmd_pos;
  logic [3:0]                     col_cmd_decide;
  logic [3:0][2:0]                col_cmd_winner;
  logic [3:0]                     col_cmd_abort;
  logic [3:0]                     col_bist_mode;
  logic [3:0]                     col_bist_clear;
  logic [3:0]                     col_bist_write;
  logic [3:0]                     col_bist_read;
  logic [3:0][6:0]                col_bist_addr;
  logic [3:0][1:0]                col_bist_background;
  logic [3:0]                     col_bist_invert;
  logic [7:0]                     eng_st_valid;
  logic [7:0]                     eng_st_conv;
  logic [7:0]                     eng_hd_valid;
  logic [7:0][4:0]                eng_hd_index;
  logic [7:0][LANES-1:0]          eng_hd_data;
  logic [7:0][9:0]                eng_bist_fail;

  crd_spine u_spine (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .ld_valid            (ld_valid),
    .ld_llr              (ld_llr),
    .ld_buf              (ld_buf),
    .ld_index            (ld_index),
    .ld_data             (ld_data),
    .cmd_start           (cmd_start),
    .cmd_buf             (cmd_buf),
    .cmd_passes          (cmd_passes),
    .cmd_pos             (cmd_pos),
    .cmd_decide          (cmd_decide),
    .cmd_winner          (cmd_winner),
    .cmd_abort           (cmd_abort),
    .bist_mode           (bist_mode),
    .bist_clear          (bist_clear),
    .bist_write          (bist_write),
    .bist_read           (bist_read),
    .bist_addr           (bist_addr),
    .bist_background     (bist_background),
    .bist_invert         (bist_invert),
    .col_rst_n           (col_rst_n),
    .col_ld_valid        (col_ld_valid),
    .col_ld_llr          (col_ld_llr),
    .col_ld_buf          (col_ld_buf),
    .col_ld_index        (col_ld_index),
    .col_ld_data         (col_ld_data),
    .col_cmd_start       (col_cmd_start),
    .col_cmd_buf         (col_cmd_buf),
    .col_cmd_passes      (col_cmd_passes),
    .col_cmd_pos         (col_cmd_pos),
    .col_cmd_decide      (col_cmd_decide),
    .col_cmd_winner      (col_cmd_winner),
    .col_cmd_abort       (col_cmd_abort),
    .col_bist_mode       (col_bist_mode),
    .col_bist_clear      (col_bist_clear),
    .col_bist_write      (col_bist_write),
    .col_bist_read       (col_bist_read),
    .col_bist_addr       (col_bist_addr),
    .col_bist_background (col_bist_background),
    .col_bist_invert     (col_bist_invert),
    .eng_st_valid        (eng_st_valid),
    .eng_st_conv         (eng_st_conv),
    .eng_hd_valid        (eng_hd_valid),
    .eng_hd_index        (eng_hd_index),
    .eng_hd_data         (eng_hd_data),
    .eng_bist_fail       (eng_bist_fail),
    .report_valid        (report_valid),
    .report_conv         (report_conv),
    .hd_valid            (hd_valid),
    .hd_index            (hd_index),
    .hd_data             (hd_data),
    .bist_fail           (bist_fail)
  );

  // engines: 0 to 3 in the north row, 4 to 7 in the south row, column e mod 4
  crd_engine u_engine_0 (
    .core_clk        (core_clk),
    .core_rst_n      (col_rst_n[0]),
    .ld_valid        (col_ld_valid[0]),
    .ld_llr          (col_ld_llr[0]),
    .ld_buf          (col_ld_buf[0]),
    .ld_index        (col_ld_index[0]),
    .ld_data         (col_ld_data[0]),
    .cmd_start       (col_cmd_start[0]),
    .cmd_buf         (col_cmd_buf[0]),
    .cmd_passes      (col_cmd_passes[0]),
    .cmd_pos0        (col_cmd_pos[0][0]),
    .cmd_pos1        (col_cmd_pos[0][1]),
    .cmd_pos2        (col_cmd_pos[0][2]),
    .cmd_decide      (col_cmd_decide[0]),
    .cmd_winner      (col_cmd_winner[0]),
    .cmd_abort       (col_cmd_abort[0]),
    .cmd_pattern     (3'd0),
    .st_valid        (eng_st_valid[0]),
    .st_pass         (),
    .st_conv         (eng_st_conv[0]),
    .st_idle         (),
    .hd_valid        (eng_hd_valid[0]),
    .hd_index        (eng_hd_index[0]),
    .hd_data         (eng_hd_data[0]),
    .bist_mode       (col_bist_mode[0]),
    .bist_clear      (col_bist_clear[0]),
    .bist_write      (col_bist_write[0]),
    .bist_read       (col_bist_read[0]),
    .bist_addr       (col_bist_addr[0]),
    .bist_background (col_bist_background[0]),
    .bist_invert     (col_bist_invert[0]),
    .bist_fail       (eng_bist_fail[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[7:0]),
    .scan_out        ()
  );

  crd_engine u_engine_1 (
    .core_clk        (core_clk),
    .core_rst_n      (col_rst_n[1]),
    .ld_valid        (col_ld_valid[1]),
    .ld_llr          (col_ld_llr[1]),
    .ld_buf          (col_ld_buf[1]),
    .ld_index        (col_ld_index[1]),
    .ld_data         (col_ld_data[1]),
    .cmd_start       (col_cmd_start[1]),
    .cmd_buf         (col_cmd_buf[1]),
    .cmd_passes      (col_cmd_passes[1]),
    .cmd_pos0        (col_cmd_pos[1][0]),
    .cmd_pos1        (col_cmd_pos[1][1]),
    .cmd_pos2        (col_cmd_pos[1][2]),
    .cmd_decide      (col_cmd_decide[1]),
    .cmd_winner      (col_cmd_winner[1]),
    .cmd_abort       (col_cmd_abort[1]),
    .cmd_pattern     (3'd1),
    .st_valid        (eng_st_valid[1]),
    .st_pass         (),
    .st_conv         (eng_st_conv[1]),
    .st_idle         (),
    .hd_valid        (eng_hd_valid[1]),
    .hd_index        (eng_hd_index[1]),
    .hd_data         (eng_hd_data[1]),
    .bist_mode       (col_bist_mode[1]),
    .bist_clear      (col_bist_clear[1]),
    .bist_write      (col_bist_write[1]),
    .bist_read       (col_bist_read[1]),
    .bist_addr       (col_bist_addr[1]),
    .bist_background (col_bist_background[1]),
    .bist_invert     (col_bist_invert[1]),
    .bist_fail       (eng_bist_fail[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[15:8]),
    .scan_out        ()
  );

  crd_engine u_engine_2 (
    .core_clk        (core_clk),
    .core_rst_n      (col_rst_n[2]),
    .ld_valid        (col_ld_valid[2]),
    .ld_llr          (col_ld_llr[2]),
    .ld_buf          (col_ld_buf[2]),
    .ld_index        (col_ld_index[2]),
    .ld_data         (col_ld_data[2]),
    .cmd_start       (col_cmd_start[2]),
    .cmd_buf         (col_cmd_buf[2]),
    .cmd_passes      (col_cmd_passes[2]),
    .cmd_pos0        (col_cmd_pos[2][0]),
    .cmd_pos1        (col_cmd_pos[2][1]),
    .cmd_pos2        (col_cmd_pos[2][2]),
    .cmd_decide      (col_cmd_decide[2]),
    .cmd_winner      (col_cmd_winner[2]),
    .cmd_abort       (col_cmd_abort[2]),
    .cmd_pattern     (3'd2),
    .st_valid        (eng_st_valid[2]),
    .st_pass         (),
    .st_conv         (eng_st_conv[2]),
    .st_idle         (),
    .hd_valid        (eng_hd_valid[2]),
    .hd_index        (eng_hd_index[2]),
    .hd_data         (eng_hd_data[2]),
    .bist_mode       (col_bist_mode[2]),
    .bist_clear      (col_bist_clear[2]),
    .bist_write      (col_bist_write[2]),
    .bist_read       (col_bist_read[2]),
    .bist_addr       (col_bist_addr[2]),
    .bist_background (col_bist_background[2]),
    .bist_invert     (col_bist_invert[2]),
    .bist_fail       (eng_bist_fail[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[23:16]),
    .scan_out        ()
  );

  crd_engine u_engine_3 (
    .core_clk        (core_clk),
    .core_rst_n      (col_rst_n[3]),
    .ld_valid        (col_ld_valid[3]),
    .ld_llr          (col_ld_llr[3]),
    .ld_buf          (col_ld_buf[3]),
    .ld_index        (col_ld_index[3]),
    .ld_data         (col_ld_data[3]),
    .cmd_start       (col_cmd_start[3]),
    .cmd_buf         (col_cmd_buf[3]),
    .cmd_passes      (col_cmd_passes[3]),
    .cmd_pos0        (col_cmd_pos[3][0]),
    .cmd_pos1        (col_cmd_pos[3][1]),
    .cmd_pos2        (col_cmd_pos[3][2]),
    .cmd_decide      (col_cmd_decide[3]),
    .cmd_winner      (col_cmd_winner[3]),
    .cmd_abort       (col_cmd_abort[3]),
    .cmd_pattern     (3'd3),
    .st_valid        (eng_st_valid[3]),
    .st_pass         (),
    .st_conv         (eng_st_conv[3]),
    .st_idle         (),
    .hd_valid        (eng_hd_valid[3]),
    .hd_index        (eng_hd_index[3]),
    .hd_data         (eng_hd_data[3]),
    .bist_mode       (col_bist_mode[3]),
    .bist_clear      (col_bist_clear[3]),
    .bist_write      (col_bist_write[3]),
    .bist_read       (col_bist_read[3]),
    .bist_addr       (col_bist_addr[3]),
    .bist_background (col_bist_background[3]),
    .bist_invert     (col_bist_invert[3]),
    .bist_fail       (eng_bist_fail[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[31:24]),
    .scan_out        ()
  );

  crd_engine u_engine_4 (
    .core_clk        (core_clk),
    .core_rst_n      (col_rst_n[0]),
    .ld_valid        (col_ld_valid[0]),
    .ld_llr          (col_ld_llr[0]),
    .ld_buf          (col_ld_buf[0]),
    .ld_index        (col_ld_index[0]),
    .ld_data         (col_ld_data[0]),
    .cmd_start       (col_cmd_start[0]),
    .cmd_buf         (col_cmd_buf[0]),
    .cmd_passes      (col_cmd_passes[0]),
    .cmd_pos0        (col_cmd_pos[0][0]),
    .cmd_pos1        (col_cmd_pos[0][1]),
    .cmd_pos2        (col_cmd_pos[0][2]),
    .cmd_decide      (col_cmd_decide[0]),
    .cmd_winner      (col_cmd_winner[0]),
    .cmd_abort       (col_cmd_abort[0]),
    .cmd_pattern     (3'd4),
    .st_valid        (eng_st_valid[4]),
    .st_pass         (),
    .st_conv         (eng_st_conv[4]),
    .st_idle         (),
    .hd_valid        (eng_hd_valid[4]),
    .hd_index        (eng_hd_index[4]),
    .hd_data         (eng_hd_data[4]),
    .bist_mode       (col_bist_mode[0]),
    .bist_clear      (col_bist_clear[0]),
    .bist_write      (col_bist_write[0]),
    .bist_read       (col_bist_read[0]),
    .bist_addr       (col_bist_addr[0]),
    .bist_background (col_bist_background[0]),
    .bist_invert     (col_bist_invert[0]),
    .bist_fail       (eng_bist_fail[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[39:32]),
    .scan_out        ()
  );

  crd_engine u_engine_5 (
    .core_clk        (core_clk),
    .core_rst_n      (col_rst_n[1]),
    .ld_valid        (col_ld_valid[1]),
    .ld_llr          (col_ld_llr[1]),
    .ld_buf          (col_ld_buf[1]),
    .ld_index        (col_ld_index[1]),
    .ld_data         (col_ld_data[1]),
    .cmd_start       (col_cmd_start[1]),
    .cmd_buf         (col_cmd_buf[1]),
    .cmd_passes      (col_cmd_passes[1]),
    .cmd_pos0        (col_cmd_pos[1][0]),
    .cmd_pos1        (col_cmd_pos[1][1]),
    .cmd_pos2        (col_cmd_pos[1][2]),
    .cmd_decide      (col_cmd_decide[1]),
    .cmd_winner      (col_cmd_winner[1]),
    .cmd_abort       (col_cmd_abort[1]),
    .cmd_pattern     (3'd5),
    .st_valid        (eng_st_valid[5]),
    .st_pass         (),
    .st_conv         (eng_st_conv[5]),
    .st_idle         (),
    .hd_valid        (eng_hd_valid[5]),
    .hd_index        (eng_hd_index[5]),
    .hd_data         (eng_hd_data[5]),
    .bist_mode       (col_bist_mode[1]),
    .bist_clear      (col_bist_clear[1]),
    .bist_write      (col_bist_write[1]),
    .bist_read       (col_bist_read[1]),
    .bist_addr       (col_bist_addr[1]),
    .bist_background (col_bist_background[1]),
    .bist_invert     (col_bist_invert[1]),
    .bist_fail       (eng_bist_fail[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[47:40]),
    .scan_out        ()
  );

  crd_engine u_engine_6 (
    .core_clk        (core_clk),
    .core_rst_n      (col_rst_n[2]),
    .ld_valid        (col_ld_valid[2]),
    .ld_llr          (col_ld_llr[2]),
    .ld_buf          (col_ld_buf[2]),
    .ld_index        (col_ld_index[2]),
    .ld_data         (col_ld_data[2]),
    .cmd_start       (col_cmd_start[2]),
    .cmd_buf         (col_cmd_buf[2]),
    .cmd_passes      (col_cmd_passes[2]),
    .cmd_pos0        (col_cmd_pos[2][0]),
    .cmd_pos1        (col_cmd_pos[2][1]),
    .cmd_pos2        (col_cmd_pos[2][2]),
    .cmd_decide      (col_cmd_decide[2]),
    .cmd_winner      (col_cmd_winner[2]),
    .cmd_abort       (col_cmd_abort[2]),
    .cmd_pattern     (3'd6),
    .st_valid        (eng_st_valid[6]),
    .st_pass         (),
    .st_conv         (eng_st_conv[6]),
    .st_idle         (),
    .hd_valid        (eng_hd_valid[6]),
    .hd_index        (eng_hd_index[6]),
    .hd_data         (eng_hd_data[6]),
    .bist_mode       (col_bist_mode[2]),
    .bist_clear      (col_bist_clear[2]),
    .bist_write      (col_bist_write[2]),
    .bist_read       (col_bist_read[2]),
    .bist_addr       (col_bist_addr[2]),
    .bist_background (col_bist_background[2]),
    .bist_invert     (col_bist_invert[2]),
    .bist_fail       (eng_bist_fail[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[55:48]),
    .scan_out        ()
  );

  crd_engine u_engine_7 (
    .core_clk        (core_clk),
    .core_rst_n      (col_rst_n[3]),
    .ld_valid        (col_ld_valid[3]),
    .ld_llr          (col_ld_llr[3]),
    .ld_buf          (col_ld_buf[3]),
    .ld_index        (col_ld_index[3]),
    .ld_data         (col_ld_data[3]),
    .cmd_start       (col_cmd_start[3]),
    .cmd_buf         (col_cmd_buf[3]),
    .cmd_passes      (col_cmd_passes[3]),
    .cmd_pos0        (col_cmd_pos[3][0]),
    .cmd_pos1        (col_cmd_pos[3][1]),
    .cmd_pos2        (col_cmd_pos[3][2]),
    .cmd_decide      (col_cmd_decide[3]),
    .cmd_winner      (col_cmd_winner[3]),
    .cmd_abort       (col_cmd_abort[3]),
    .cmd_pattern     (3'd7),
    .st_valid        (eng_st_valid[7]),
    .st_pass         (),
    .st_conv         (eng_st_conv[7]),
    .st_idle         (),
    .hd_valid        (eng_hd_valid[7]),
    .hd_index        (eng_hd_index[7]),
    .hd_data         (eng_hd_data[7]),
    .bist_mode       (col_bist_mode[3]),
    .bist_clear      (col_bist_clear[3]),
    .bist_write      (col_bist_write[3]),
    .bist_read       (col_bist_read[3]),
    .bist_addr       (col_bist_addr[3]),
    .bist_background (col_bist_background[3]),
    .bist_invert     (col_bist_invert[3]),
    .bist_fail       (eng_bist_fail[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in[63:56]),
    .scan_out        ()
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
