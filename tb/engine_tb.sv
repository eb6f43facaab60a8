`timescale 1ns/1ps

// Unit testbench of crd_engine: loads frames while the engine decodes, checks the
// engine schedule cycle by cycle and the reports and readout words against the
// reference model's per-engine results (+runs=FILE, written by a model script).
module engine_tb;
  import crd_pkg::*;

  localparam int RUN_LINES = 1 + SNAP_BEATS + COLUMNS;
  localparam int MAX_RUNS = 256;
  localparam int ERROR_LIMIT = 20;
  localparam int MAX_CYCLES = 400000;

  // stimulus
  logic [447:0] runs [1 + RUN_LINES * MAX_RUNS];
  int           run_count;
  int           abort_percent;
  int           lose_percent;
  int           seed;
  int           with_bist;
  int           errors;

  // DUT ports
  logic         clk;
  logic         rst_n;
  logic         ld_valid;
  logic         ld_llr;
  logic         ld_buf;
  logic [4:0]   ld_index;
  logic [447:0] ld_data;
  logic         cmd_start;
  logic         cmd_buf;
  logic [4:0]   cmd_passes;
  logic [10:0]  cmd_pos0;
  logic [10:0]  cmd_pos1;
  logic [10:0]  cmd_pos2;
  logic         cmd_decide;
  logic [2:0]   cmd_winner;
  logic         cmd_abort;
  logic [2:0]   cmd_pattern;
  logic         st_valid;
  logic [4:0]   st_pass;
  logic         st_conv;
  logic         st_idle;
  logic         hd_valid;
  logic [4:0]   hd_index;
  logic [63:0]  hd_data;
  logic         bist_mode;
  logic         bist_clear;
  logic         bist_write;
  logic         bist_read;
  logic [6:0]   bist_addr;
  logic [1:0]   bist_background;
  logic         bist_invert;
  logic [9:0]   bist_fail;
  logic [7:0]   scan_out;

  crd_engine dut (
    .core_clk        (clk),
    .core_rst_n      (rst_n),
    .ld_valid        (ld_valid),
    .ld_llr          (ld_llr),
    .ld_buf          (ld_buf),
    .ld_index        (ld_index),
    .ld_data         (ld_data),
    .cmd_start       (cmd_start),
    .cmd_buf         (cmd_buf),
    .cmd_passes      (cmd_passes),
    .cmd_pos0        (cmd_pos0),
    .cmd_pos1        (cmd_pos1),
    .cmd_pos2        (cmd_pos2),
    .cmd_decide      (cmd_decide),
    .cmd_winner      (cmd_winner),
    .cmd_abort       (cmd_abort),
    .cmd_pattern     (cmd_pattern),
    .st_valid        (st_valid),
    .st_pass         (st_pass),
    .st_conv         (st_conv),
    .st_idle         (st_idle),
    .hd_valid        (hd_valid),
    .hd_index        (hd_index),
    .hd_data         (hd_data),
    .bist_mode       (bist_mode),
    .bist_clear      (bist_clear),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_background (bist_background),
    .bist_invert     (bist_invert),
    .bist_fail       (bist_fail),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  initial clk = 1'b0;
  always #0.5 clk = !clk;

  // cycle X is the interval after the X-th rising edge; an input driven in X is
  // in the engine's input register in X + 1
  int cycle;
  always @(posedge clk) cycle = cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("FAIL: %0d errors", errors);
      $finish;
    end
  endtask

  function automatic logic [447:0] run_line(input int run, input int line);
    return runs[1 + RUN_LINES * run + line];
  endfunction

  function automatic int run_pattern(input int run);
    return int'(run_line(run, 0)[2:0]);
  endfunction

  function automatic int run_passes(input int run);
    return int'(run_line(run, 0)[8:4]);
  endfunction

  function automatic int run_stop(input int run);
    return int'(run_line(run, 0)[68:64]);
  endfunction

  function automatic bit run_converged(input int run);
    return run_line(run, 0)[72];
  endfunction

  // column j of pass n happens at start + offset + 23n + j; -1 when no column does
  function automatic int column_at(input int x, input int start_cycle, input int offset, input int last_pass);
    int t;
    t = x - start_cycle - offset;
    if (t < 0 || t / PASS_CYCLES > last_pass || t % PASS_CYCLES >= COLUMNS)
      return -1;
    return t % PASS_CYCLES;
  endfunction

  // queue of frames: each is loaded into the free buffer, then decoded
  int queue [$];
  int load_queue [$];

  // loader
  int  load_run;
  int  load_buffer;
  int  load_beat;
  int  last_check;
  int  last_beat;
  int  loaded_run [2];
  int  loaded_last [2];
  bit  buffer_free [2];
  int  free_cycle [2];
  int  next_buffer;
  int  llr_beat_address [int];
  int  check_beat_at;

  // decode under test
  typedef enum {WAIT_FRAME, DECODE, HALTED, READOUT, ABORTED} phase_t;
  phase_t state;
  int  run;
  int  run_buffer;
  int  start_cycle;
  int  next_report;
  int  last_pass;
  int  decide_cycle;
  int  abort_cycle;
  int  idle_cycle;
  int  idle_check;
  int  readout_cycle;
  int  readout_run;
  int  readout_buffer;
  bit  losing;
  int  earliest_start;
  int  runs_done;
  int  runs_aborted;
  int  words_checked;
  int  reports_checked;
  int  writes_checked;
  int  earliest_starts;
  int  abort_starts;
  int  abort_idle_check;

  // LLR write-back cycles of the decode are not available to loads
  function automatic bit decoding_at(input int x);
    if (state != DECODE && state != HALTED && state != ABORTED)
      return 1'b0;
    return abort_cycle < 0 || x <= abort_cycle;
  endfunction

  function automatic bit write_back_at(input int x);
    return decoding_at(x) && column_at(x, start_cycle, WRITE_OFFSET, last_pass) >= 0;
  endfunction

  // the first read of the pass after the halt is issued before the halt is known
  function automatic int read_column_at(input int x);
    if (!decoding_at(x))
      return -1;
    if (x == start_cycle + READ_OFFSET + PASS_CYCLES * (last_pass + 1))
      return 0;
    return column_at(x, start_cycle, READ_OFFSET, last_pass);
  endfunction

  // one step of the loader in cycle x: drive a beat for the input register in x + 1
  task automatic loader_step(input int x);
    int a;
    ld_valid = 1'b0;
    if (load_run < 0) begin
      if (load_queue.size() == 0)
        return;
      if (!(buffer_free[0] && x + 1 >= free_cycle[0]) && !(buffer_free[1] && x + 1 >= free_cycle[1]))
        return;
      load_run = load_queue.pop_front();
      load_buffer = (buffer_free[next_buffer] && x + 1 >= free_cycle[next_buffer]) ? next_buffer : 1 - next_buffer;
      next_buffer = 1 - load_buffer;
      buffer_free[load_buffer] = 1'b0;
      load_beat = 1;
    end
    a = x + 1;
    if (a < last_check + CHECK_SPACING)
      return;
    if (load_beat <= COLUMNS) begin
      if (write_back_at(a + LLR_LOAD_DELAY))
        return;
      if (($urandom(seed + a) % 8) == 0)
        return;
      ld_valid = 1'b1;
      ld_llr = 1'b1;
      ld_buf = 1'(load_buffer);
      ld_index = 5'(load_beat - 1);
      ld_data = run_line(load_run, 1 + load_beat);
      llr_beat_address[a] = 32 * load_buffer + load_beat - 1;
    end else begin
      ld_valid = 1'b1;
      ld_llr = 1'b0;
      ld_buf = 1'(load_buffer);
      ld_index = 5'(load_beat - COLUMNS - 1);
      ld_data = run_line(load_run, 1 + load_beat);
      last_check = a;
      check_beat_at = a;
    end
    last_beat = a;
    load_beat++;
    if (load_beat == SNAP_BEATS) begin
      loaded_run[load_buffer] = load_run;
      loaded_last[load_buffer] = a;
      queue.push_back(load_buffer);
      load_run = -1;
    end
  endtask

  // checks of the engine's outputs and memory ports in cycle x
  int trace;

  task automatic check_step(input int x);
    int j;
    int expected_write;
    logic [5:0] expected_address;
    // P' words, for comparison with the reference model's posteriors
    if (trace != 0 && dut.u_sequencer.rotate_valid_q)
      $display("TRACE P %0d %0d %0112h", dut.u_sequencer.pass_q, dut.u_sequencer.phase_q - 3, dut.posterior);

    // reports at 28 + 23n
    if (state == DECODE || state == HALTED || (state == ABORTED && x <= abort_cycle)) begin
      if (st_valid) begin
        if (x != start_cycle + REPORT_OFFSET + PASS_CYCLES * next_report)
          fail($sformatf("run %0d: report at cycle %0d of the decode", run, x - start_cycle));
        else if (st_pass != 5'(next_report) || st_conv != (run_converged(run) && next_report == run_stop(run)))
          fail($sformatf("run %0d: report pass %0d conv %0d, expected pass %0d", run, st_pass, st_conv, next_report));
        else
          reports_checked++;
        if (next_report == run_stop(run) && state == DECODE) begin
          state = HALTED;
          decide_cycle = x + 2 + int'($urandom(seed + x + 3) % 11);
        end
        next_report++;
      end else if (state == DECODE && x == start_cycle + REPORT_OFFSET + PASS_CYCLES * next_report) begin
        fail($sformatf("run %0d: no report for pass %0d", run, next_report));
      end
    end else if (st_valid) begin
      fail("report outside a decode");
    end

    // LLR writes: load beats one cycle after the input register, write-back at 6 + 23n + j
    expected_write = -1;
    if (llr_beat_address.exists(x - LLR_LOAD_DELAY)) begin
      expected_write = 1;
      expected_address = 6'(llr_beat_address[x - LLR_LOAD_DELAY]);
      llr_beat_address.delete(x - LLR_LOAD_DELAY);
    end else if (write_back_at(x)) begin
      j = column_at(x, start_cycle, WRITE_OFFSET, last_pass);
      expected_write = 1;
      expected_address = {1'(run_buffer), 5'(j)};
    end
    if (dut.llr_write_enable !== (expected_write == 1))
      fail($sformatf("LLR write enable %0b, expected %0b", dut.llr_write_enable, expected_write == 1));
    else if (expected_write == 1 && dut.llr_write_address !== expected_address)
      fail($sformatf("LLR write address %0h, expected %0h", dut.llr_write_address, expected_address));
    else if (expected_write == 1)
      writes_checked++;

    // LLR reads at 1 + 23n + j, and readout reads at g + 1 + j
    j = read_column_at(x);
    expected_address = {1'(run_buffer), 5'(j)};
    if (readout_cycle >= 0 && x >= readout_cycle + 1 && x <= readout_cycle + COLUMNS) begin
      j = x - readout_cycle - 1;
      expected_address = {1'(readout_buffer), 5'(j)};
    end
    if (dut.llr_read_enable !== (j >= 0))
      fail($sformatf("LLR read enable %0b, expected %0b", dut.llr_read_enable, j >= 0));
    else if (j >= 0 && dut.llr_read_address !== expected_address)
      fail($sformatf("LLR read address %0h, expected column %0d", dut.llr_read_address, j));

    // check beats are written within five cycles
    if (check_beat_at == x - 5) begin
      for (int m = 0; m < 3; m++)
        if (dut.u_check_control.load_pending_q[m] != 3'd0)
          fail($sformatf("check beat words pending on macro %0d after five cycles", m));
    end

    // readout words at g + 4 + j
    if (readout_cycle >= 0 && x >= readout_cycle + READOUT_OFFSET && x < readout_cycle + READOUT_OFFSET + COLUMNS) begin
      j = x - readout_cycle - READOUT_OFFSET;
      if (!hd_valid || hd_index != 5'(j))
        fail($sformatf("run %0d: readout word %0d missing (valid %0b index %0d)", readout_run, j, hd_valid, hd_index));
      else if (hd_data !== run_line(readout_run, 1 + SNAP_BEATS + j)[63:0])
        fail($sformatf("run %0d: readout word %0d is %016h, expected %016h", readout_run, j, hd_data,
                       run_line(readout_run, 1 + SNAP_BEATS + j)[63:0]));
      else
        words_checked++;
    end else if (hd_valid || hd_index != 5'd0 || hd_data != 64'd0) begin
      fail("hd_ outputs not zero outside a readout");
    end

    // st_idle
    if (x == idle_check && !st_idle)
      fail($sformatf("not idle at cycle %0d", idle_check));
    if (state == READOUT || state == ABORTED) begin
      if (x < idle_cycle && st_idle)
        fail($sformatf("run %0d: idle %0d cycles early", run, idle_cycle - x));
    end else if ((state == DECODE || state == HALTED) && x > start_cycle && st_idle) begin
      fail($sformatf("run %0d: idle while decoding", run));
    end
  endtask

  // one step of the decode control in cycle x: drive commands for x + 1
  task automatic control_step(input int x);
    int s;
    cmd_start = 1'b0;
    cmd_decide = 1'b0;
    cmd_abort = 1'b0;

    case (state)
      WAIT_FRAME: begin
        s = x + 1;
        if (queue.size() != 0 && s >= earliest_start && s >= loaded_last[queue[0]] + CHECK_SPACING
            && ($urandom(seed + s) % 4) != 0) begin
          if (s == idle_check)
            earliest_starts++;
          if (s == abort_idle_check + 1)
            abort_starts++;
          run_buffer = queue.pop_front();
          run = loaded_run[run_buffer];
          start_cycle = s;
          next_report = 0;
          last_pass = run_stop(run);
          abort_cycle = -1;
          losing = 1'b0;
          cmd_pattern = 3'(run_pattern(run));
          cmd_start = 1'b1;
          cmd_buf = 1'(run_buffer);
          cmd_passes = 5'(run_passes(run));
          cmd_pos0 = run_line(run, 0)[26:16];
          cmd_pos1 = run_line(run, 0)[42:32];
          cmd_pos2 = run_line(run, 0)[58:48];
          if (($urandom(seed + s + 7) % 100) < abort_percent) begin
            abort_cycle = s + 2 + int'($urandom(seed + s + 11) % (PASS_CYCLES * (run_stop(run) + 1) + 8));
          end else if (($urandom(seed + s + 13) % 100) < lose_percent) begin
            losing = 1'b1;
          end
          state = DECODE;
        end
      end
      DECODE, HALTED: begin
        if (abort_cycle == x + 1) begin
          cmd_abort = 1'b1;
          idle_cycle = abort_cycle + ABORT_IDLE;
          state = ABORTED;
        end else if (state == HALTED && abort_cycle < 0 && x + 1 >= decide_cycle) begin
          cmd_decide = 1'b1;
          cmd_winner = losing ? 3'(run_pattern(run) + 1) : 3'(run_pattern(run));
          if (losing) begin
            abort_cycle = x + 1;
            idle_cycle = abort_cycle + ABORT_IDLE;
            state = ABORTED;
          end else begin
            idle_cycle = decide_cycle + READOUT_IDLE;
            readout_cycle = decide_cycle;
            readout_run = run;
            readout_buffer = run_buffer;
            state = READOUT;
          end
        end
      end
      READOUT: begin
        if (x + 2 == idle_cycle) begin
          runs_done++;
          buffer_free[run_buffer] = 1'b1;
          free_cycle[run_buffer] = idle_cycle;
          idle_check = idle_cycle;
          earliest_start = idle_cycle + int'($urandom(seed + x) % 3);
          state = WAIT_FRAME;
        end
      end
      ABORTED: begin
        if (x + 1 == idle_cycle) begin
          idle_check = idle_cycle;
          abort_idle_check = idle_cycle;
          runs_aborted++;
          buffer_free[run_buffer] = 1'b1;
          free_cycle[run_buffer] = idle_cycle;
          load_queue.push_back(run);
          earliest_start = idle_cycle + 1;
          state = WAIT_FRAME;
        end
      end
      default: ;
    endcase
  endtask

  task automatic bist_run();
    int failures;
    logic [9:0] expected_fail;
    bist_mode = 1'b1;
    repeat (2) @(negedge clk);
    for (int background = 0; background < 4; background++) begin
      // up (w0), up (r0, w1), down (r1, w0), up (r0)
      for (int a = 0; a < 128; a++) begin
        bist_write = 1'b1; bist_read = 1'b0; bist_addr = 7'(a);
        bist_background = 2'(background); bist_invert = 1'b0;
        @(negedge clk);
      end
      for (int a = 0; a < 128; a++) begin
        bist_write = 1'b0; bist_read = 1'b1; bist_addr = 7'(a); bist_invert = 1'b0;
        @(negedge clk);
        bist_write = 1'b1; bist_read = 1'b0; bist_invert = 1'b1;
        @(negedge clk);
      end
      for (int a = 127; a >= 0; a--) begin
        bist_write = 1'b0; bist_read = 1'b1; bist_addr = 7'(a); bist_invert = 1'b1;
        @(negedge clk);
        bist_write = 1'b1; bist_read = 1'b0; bist_invert = 1'b0;
        @(negedge clk);
      end
      for (int a = 0; a < 128; a++) begin
        bist_write = 1'b0; bist_read = 1'b1; bist_addr = 7'(a); bist_invert = 1'b0;
        @(negedge clk);
      end
    end
    bist_write = 1'b0; bist_read = 1'b0;
    repeat (4) @(negedge clk);
    if (bist_fail !== 10'd0)
      fail($sformatf("March test reports fails %03h", bist_fail));

    // a read against the wrong background must fail in every collar, and only in range
    bist_read = 1'b1; bist_addr = 7'd70; bist_background = 2'd1; bist_invert = 1'b0;
    @(negedge clk);
    bist_read = 1'b0;
    repeat (4) @(negedge clk);
    expected_fail = 10'b11_1000_0000;
    if (bist_fail !== expected_fail)
      fail($sformatf("out-of-range read sets fails %03h, expected %03h", bist_fail, expected_fail));
    bist_read = 1'b1; bist_addr = 7'd5;
    @(negedge clk);
    bist_read = 1'b0;
    repeat (4) @(negedge clk);
    if (bist_fail !== 10'h3FF)
      fail($sformatf("mismatching read sets fails %03h", bist_fail));
    bist_clear = 1'b1;
    @(negedge clk);
    bist_clear = 1'b0;
    repeat (4) @(negedge clk);
    if (bist_fail !== 10'd0)
      fail($sformatf("bist_clear leaves fails %03h", bist_fail));
    bist_mode = 1'b0;
    repeat (2) @(negedge clk);
    $display("BIST: March run and collar compare checked");
  endtask

  // BIST in mid-traffic: the engine forgets both buffers, so every frame not yet
  // read out is loaded and decoded again afterwards
  int bist_cycle;

  task automatic bist_in_traffic();
    int pending [$];
    ld_valid = 1'b0;
    cmd_start = 1'b0;
    cmd_decide = 1'b0;
    cmd_abort = 1'b0;
    if (state == DECODE || state == HALTED || state == ABORTED || state == READOUT) begin
      pending.push_back(run);
    end else if (readout_cycle >= 0 && cycle < readout_cycle + READOUT_OFFSET + COLUMNS) begin
      pending.push_back(readout_run);
      runs_done--;
    end
    if (readout_cycle >= 0 && cycle < readout_cycle + READOUT_OFFSET + COLUMNS)
      words_checked -= cycle - readout_cycle - READOUT_OFFSET > 0 ? cycle - readout_cycle - READOUT_OFFSET : 0;
    readout_cycle = -1;
    idle_check = -1;
    while (queue.size() != 0)
      pending.push_back(loaded_run[queue.pop_front()]);
    if (load_run >= 0)
      pending.push_back(load_run);
    while (load_queue.size() != 0)
      pending.push_back(load_queue.pop_front());
    $display("BIST in traffic at cycle %0d, %0d frames to load again", cycle, pending.size());
    bist_run();
    if (!st_idle)
      fail("engine not idle after BIST");
    load_queue = pending;
    load_run = -1;
    buffer_free[0] = 1'b1;
    buffer_free[1] = 1'b1;
    free_cycle[0] = 0;
    free_cycle[1] = 0;
    last_check = -100;
    llr_beat_address.delete();
    state = WAIT_FRAME;
    abort_cycle = -1;
  endtask

  // runs of the winning pattern of each frame of a case set: the snapshot, the
  // ranked bits and the pass from the result's status beat, and the words from
  // its hard decisions, rotated to the alignment of the last pass
  logic [447:0] case_beats [SNAP_BEATS * MAX_RUNS];
  logic [127:0] case_results [RESULT_BEATS * MAX_RUNS];
  logic [31:0]  case_meta [2 + MAX_RUNS];

  task automatic load_cases(input string name);
    int frames;
    int cap;
    logic [127:0] status;
    logic [1279:0] bits;
    int stop;
    int layer;
    for (int i = 0; i < $size(case_meta); i++)
      case_meta[i] = 'x;
    $readmemh({"tests/cases/", name, ".snap.hex"}, case_beats);
    $readmemh({"tests/cases/", name, ".res.hex"}, case_results);
    $readmemh({"tests/cases/", name, ".meta.hex"}, case_meta);
    if ($isunknown(case_meta[0]) || $isunknown(case_meta[1])) begin
      $display("FAIL: cannot read case set %s", name);
      $finish;
    end
    frames = int'(case_meta[0]);
    cap = int'(case_meta[1]);
    if (frames < 1 || frames > MAX_RUNS) begin
      $display("FAIL: case set %s has %0d frames", name, frames);
      $finish;
    end
    runs[0] = 448'(frames);
    for (int f = 0; f < frames; f++) begin
      status = case_results[RESULT_BEATS * f];
      stop = int'(status[8:4]);
      layer = stop % LAYERS;
      for (int k = 1; k < RESULT_BEATS; k++)
        bits[128*(k-1) +: 128] = case_results[RESULT_BEATS * f + k];
      runs[1 + RUN_LINES * f] = '0;
      runs[1 + RUN_LINES * f][2:0] = status[3:1];
      runs[1 + RUN_LINES * f][8:4] = 5'(4 * cap + 1);
      runs[1 + RUN_LINES * f][26:16] = status[42:32];
      runs[1 + RUN_LINES * f][42:32] = status[58:48];
      runs[1 + RUN_LINES * f][58:48] = status[74:64];
      runs[1 + RUN_LINES * f][68:64] = 5'(stop);
      runs[1 + RUN_LINES * f][72] = status[0];
      for (int b = 0; b < SNAP_BEATS; b++)
        runs[1 + RUN_LINES * f + 1 + b] = case_beats[SNAP_BEATS * f + b];
      for (int j = 0; j < COLUMNS; j++) begin
        runs[1 + RUN_LINES * f + 1 + SNAP_BEATS + j] = '0;
        for (int c = 0; c < LANES; c++)
          runs[1 + RUN_LINES * f + 1 + SNAP_BEATS + j][c] = bits[64 * j + (c + int'(SHIFT[layer][j])) % 64];
      end
    end
  endtask

  initial begin
    string runs_file;
    string case_name;
    errors = 0;
    cycle = 0;
    if (!$value$plusargs("runs=%s", runs_file))
      runs_file = "build/engine/runs.hex";
    if (!$value$plusargs("abort=%d", abort_percent))
      abort_percent = 0;
    if (!$value$plusargs("lose=%d", lose_percent))
      lose_percent = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("trace=%d", trace))
      trace = 0;
    if (!$value$plusargs("bist_at=%d", bist_cycle))
      bist_cycle = -1;
    if (!$value$plusargs("bist=%d", with_bist))
      with_bist = 0;
    for (int i = 0; i < $size(runs); i++)
      runs[i] = 'x;
    if ($value$plusargs("cases=%s", case_name)) begin
      runs_file = {"tests/cases/", case_name};
      load_cases(case_name);
    end else begin
      $readmemh(runs_file, runs);
    end
    if ($isunknown(runs[0])) begin
      $display("FAIL: cannot read %s", runs_file);
      $finish;
    end
    run_count = int'(runs[0]);
    if (run_count < 1 || run_count > MAX_RUNS || $isunknown(runs[RUN_LINES * run_count])) begin
      $display("FAIL: %s holds no complete runs", runs_file);
      $finish;
    end

    rst_n = 1'b0;
    ld_valid = 1'b0; ld_llr = 1'b0; ld_buf = 1'b0; ld_index = '0; ld_data = '0;
    cmd_start = 1'b0; cmd_buf = 1'b0; cmd_passes = '0; cmd_pos0 = '0; cmd_pos1 = '0; cmd_pos2 = '0;
    cmd_decide = 1'b0; cmd_winner = '0; cmd_abort = 1'b0; cmd_pattern = '0;
    bist_mode = 1'b0; bist_clear = 1'b0; bist_write = 1'b0; bist_read = 1'b0;
    bist_addr = '0; bist_background = '0; bist_invert = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (bist_fail !== 10'd0 || !st_idle)
      fail("engine not idle after reset");
    if (with_bist != 0)
      bist_run();

    for (int r = 0; r < run_count; r++)
      load_queue.push_back(r);
    load_run = -1;
    last_check = -100;
    last_beat = -100;
    check_beat_at = -100;
    loaded_last[0] = -100;
    loaded_last[1] = -100;
    next_buffer = 0;
    idle_check = -1;
    abort_idle_check = -10;
    readout_cycle = -1;
    buffer_free[0] = 1'b1;
    free_cycle[0] = 0;
    free_cycle[1] = 0;
    buffer_free[1] = 1'b1;
    state = WAIT_FRAME;
    earliest_start = 0;

    while ((runs_done < run_count || cycle <= idle_cycle + READOUT_OFFSET) && cycle < MAX_CYCLES) begin
      @(negedge clk);
      if (cycle == bist_cycle)
        bist_in_traffic();
      check_step(cycle);
      control_step(cycle);
      loader_step(cycle);
    end

    if (runs_done != run_count)
      fail($sformatf("%0d of %0d runs finished", runs_done, run_count));
    if (words_checked != COLUMNS * run_count)
      fail($sformatf("%0d readout words checked, expected %0d", words_checked, COLUMNS * run_count));
    $display("runs %0d, aborted and rerun %0d, reports %0d, readout words %0d, LLR writes %0d, starts at the first idle cycle %0d and after an abort %0d, cycles %0d",
             runs_done, runs_aborted, reports_checked, words_checked, writes_checked, earliest_starts, abort_starts, cycle);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
