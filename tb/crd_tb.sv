`timescale 1ns/1ps

// Top-level self-checking testbench of crd_top, one run per +test=NAME
//
// Design review findings and where the bench covers them
//   R1  frame interval and bit-exact results at the cap      workload (FIGURE frame_interval_cycles), cases
//   R2  next snapshot loading during every pass              workload (next frame loaded before the previous result ends)
//   R3  snap_valid held high, acceptance by beat type        workload (FIGURE idle_load_cycles), check-beat spacing assertion in every run
//   R4  convergence in each pass 0 to 16                     cases (set converge, which must hold every pass)
//   R5  first access after each reset, TRST with TCK parked  reset_core, reset_fabric, reset_tap, tap
//   R6  core reset alone with AHB access, reset in each cycle of a counter transfer   reset_core
//   R7  TDO timing                                           sign-off timing; the bench checks that TDO moves only on the falling edge
//   R8  res_ready stalls, mid-result included                link (hold and order assertions in every run)
//   R9  memory BIST in mid-traffic, then a clean frame       bist (from idle in reset_tap)
//   fabric reset after odd and even CONFIG writes            reset_fabric
//   MBIST_START during a stalled result                      bist
//   saturated and -64 LLRs (set saturate)                    cases
//   a win by every pattern, early and late (set patterns)    cases
//   ranking by halves, boundaries and ties (set ranking)     ahb, at an iteration cap of 1
//   limited second minimum in every row (set strong)         cases
//   stopping test over all four layers (set layers)          cases
//   BIST status held through later traffic                   bist
//   stuck and coupling faults in two macros, March order     bist
//   core-side reads right behind ERROR responses             ahb
//   resets at minimum length, alone and together             reset_min
//   BIST start swept around the offer of beat 44             bist
module crd_tb;

  // Sizes and codes
  localparam int SNAP_BEATS = 45;
  localparam int RESULT_BEATS = 11;
  localparam int STORE_FRAMES = 192;
  localparam int SET_FRAMES = 64;
  localparam int TAGS = 4096;
  localparam longint CHECK_SPACING = 6;
  localparam longint IDLE_LOAD_LIMIT = 2 * 21 + 23 * CHECK_SPACING;
  localparam longint FRAME_INTERVAL_LIMIT = 448;
  localparam longint LATENCY_LIMIT = 512;
  localparam longint BIST_LIMIT = 50000;
  localparam int AHB_WAIT_LIMIT = 64;
  localparam realtime DRIVE_DELAY = 0.2;
  localparam realtime TCK_PERIOD_NS = 20.0;
  localparam logic [31:0] IDCODE_VALUE = 32'h1C4D_0001;
  localparam logic [31:0] ID_VALUE = 32'h4352_4431;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SCRATCH = 12'h00C;
  localparam logic [11:0] ADDR_FRAMES_IN = 12'h010;
  localparam logic [11:0] ADDR_RESULTS = 12'h014;
  localparam logic [11:0] ADDR_CONVERGED = 12'h018;
  localparam logic [11:0] ADDR_MALFORMED = 12'h01C;

  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_SCAN_SETUP = 4'b1010;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  localparam int FRAME_GOOD = 0;
  localparam int FRAME_EARLY = 1;
  localparam int FRAME_LONG = 2;
  localparam int FRAME_ONE = 3;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ANY = 2;
  localparam int RESP_AUTO = 3;

  localparam int CLASS_NONE = 0;
  localparam int CLASS_FABRIC = 1;
  localparam int CLASS_BAD = 2;
  localparam int CLASS_CORE = 3;

  // Ports
  logic         core_clk;
  logic         core_rst_n;
  logic         snap_valid;
  logic         snap_ready;
  logic         snap_last;
  logic [447:0] snap_data;
  logic         res_valid;
  logic         res_ready;
  logic         res_last;
  logic [127:0] res_data;
  logic         ahb_hclk;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [2:0]   ahb_hburst;
  logic [3:0]   ahb_hprot;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         tap_tck;
  logic         tap_trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         tap_tdo_en;
  logic         scan_en;
  logic [63:0]  scan_in;
  logic [63:0]  scan_out;

  crd_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .snap_valid    (snap_valid),
    .snap_ready    (snap_ready),
    .snap_last     (snap_last),
    .snap_data     (snap_data),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_last      (res_last),
    .res_data      (res_data),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .tap_tck       (tap_tck),
    .tap_trst_n    (tap_trst_n),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_tdo       (tap_tdo),
    .tap_tdo_en    (tap_tdo_en),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Run selection
  string test_name;
  int unsigned seed;
  real period_ns;
  real core_high_ns;
  real core_low_ns;
  realtime watchdog_ns;
  bit trace_link = 1'b0;
  bit trace_ahb = 1'b0;
  int error_limit = 12;

  initial begin
    test_name = "workload";
    seed = 1;
    period_ns = 0.941;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace_link = $test$plusargs("trace_link");
    trace_ahb = $test$plusargs("trace_ahb");
    void'($value$plusargs("error_limit=%d", error_limit));
    core_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns = $floor(period_ns * 1000.0 + 0.5) / 1000.0 - core_high_ns;
  end

  // Clocks
  // The three clocks start at unrelated offsets so that their edges drift against each other.
  longint core_cycle = 0;
  bit tck_hold = 1'b0;
  realtime last_tck_fall = -1.0;
  realtime last_tck_rise = -1.0;
  realtime tck_stretch = 0.0;

  initial begin
    core_clk = 1'b0;
    #0.137;
    forever begin
      core_cycle = core_cycle + 1;
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin
    ahb_hclk = 1'b0;
    #0.713;
    forever begin
      ahb_hclk = 1'b1;
      #1.25;
      ahb_hclk = 1'b0;
      #1.25;
    end
  end

  initial begin
    tap_tck = 1'b0;
    #3.331;
    forever begin
      #(TCK_PERIOD_NS / 2.0);
      if (!tap_tck && tck_stretch > 0.0) begin
        #(tck_stretch);
        tck_stretch = 0.0;
      end
      if (!tck_hold) begin
        if (tap_tck) last_tck_fall = $realtime;
        else last_tck_rise = $realtime;
        tap_tck = ~tap_tck;
      end
    end
  end

  // Errors and verdict
  int error_count = 0;

  function automatic void report_error(string text);
    error_count++;
    $display("ERROR at %0.3f ns (%s): %s", $realtime, test_name, text);
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %0d errors, stopped", error_count);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (error_count == 0) begin
      $display("run %s finished at %0.1f ns after %0d core cycles", test_name, $realtime, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  initial begin
    watchdog_ns = 200000.0;
    forever begin
      #500;
      if ($realtime > watchdog_ns) begin
        $display("BENCH FAIL: watchdog time-out at %0.1f ns in run %s", $realtime, test_name);
        $finish;
      end
    end
  end

  // Random numbers
  // A private xorshift generator keeps every seeded run reproducible.
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit random_bit();
    return random_word() >= 32'h8000_0000;
  endfunction

  function automatic bit random_percent(int percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic logic [447:0] random_beat();
    logic [447:0] value;
    for (int i = 0; i < 14; i++) value[32*i +: 32] = random_word();
    return value;
  endfunction

  // Time helpers
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(posedge ahb_hclk);
  endtask

  function automatic longint ns_to_cycles(realtime span);
    return longint'(span / period_ns);
  endfunction

  // Test data
  // Each set comes from the reference model as three files in tests/cases. The status beats in the
  // result file carry a zero frame number, which the scoreboard fills in.
  logic [447:0] snap_store [STORE_FRAMES * SNAP_BEATS];
  logic [127:0] result_store [STORE_FRAMES * RESULT_BEATS];
  int frame_pass [STORE_FRAMES];
  bit frame_converged [STORE_FRAMES];
  int frame_cap [STORE_FRAMES];
  string frame_set [STORE_FRAMES];
  int frame_number_in_set [STORE_FRAMES];
  int stored_frames = 0;

  int set_first [string];
  int set_count [string];
  int set_cap [string];

  logic [447:0] snap_file [SET_FRAMES * SNAP_BEATS];
  logic [127:0] result_file [SET_FRAMES * RESULT_BEATS];
  logic [31:0] meta_file [SET_FRAMES + 2];

  localparam logic [447:0] SNAP_FILL = {14{32'hDEAD_BEEF}};
  localparam logic [127:0] RESULT_FILL = {4{32'hDEAD_BEEF}};

  task automatic load_set(string name);
    int count;
    int cap;
    int first;
    logic [127:0] status;

    /*verilator unroll_disable*/
    if (set_count.exists(name)) return;
    for (int i = 0; i < SET_FRAMES * SNAP_BEATS; i++) snap_file[i] = SNAP_FILL;
    for (int i = 0; i < SET_FRAMES * RESULT_BEATS; i++) result_file[i] = RESULT_FILL;
    for (int i = 0; i < SET_FRAMES + 2; i++) meta_file[i] = 32'hFFFF_FFFF;
    $readmemh({"tests/cases/", name, ".meta.hex"}, meta_file);
    $readmemh({"tests/cases/", name, ".snap.hex"}, snap_file);
    $readmemh({"tests/cases/", name, ".res.hex"}, result_file);

    count = int'(meta_file[0]);
    cap = int'(meta_file[1]);
    if (meta_file[0] == 32'hFFFF_FFFF || count < 1 || count > SET_FRAMES) begin
      report_error($sformatf("set %s: frame count %h in the meta file is missing or out of range", name, meta_file[0]));
      return;
    end
    if (cap < 1 || cap > 4) begin
      report_error($sformatf("set %s: iteration cap %0d out of range", name, cap));
      return;
    end
    if (stored_frames + count > STORE_FRAMES) begin
      report_error($sformatf("set %s: frame store full", name));
      return;
    end
    if (snap_file[count * SNAP_BEATS - 1] == SNAP_FILL || (count < SET_FRAMES && snap_file[count * SNAP_BEATS] != SNAP_FILL)) begin
      report_error($sformatf("set %s: snapshot file does not hold exactly %0d frames", name, count));
      return;
    end
    if (result_file[count * RESULT_BEATS - 1] == RESULT_FILL || (count < SET_FRAMES && result_file[count * RESULT_BEATS] != RESULT_FILL)) begin
      report_error($sformatf("set %s: result file does not hold exactly %0d frames", name, count));
      return;
    end

    first = stored_frames;
    for (int f = 0; f < count; f++) begin
      for (int b = 0; b < SNAP_BEATS; b++) snap_store[(first + f) * SNAP_BEATS + b] = snap_file[f * SNAP_BEATS + b];
      for (int b = 0; b < RESULT_BEATS; b++) result_store[(first + f) * RESULT_BEATS + b] = result_file[f * RESULT_BEATS + b];
      frame_pass[first + f] = int'(meta_file[2 + f][8:4]);
      frame_converged[first + f] = meta_file[2 + f][12];
      frame_cap[first + f] = cap;
      frame_set[first + f] = name;
      frame_number_in_set[first + f] = f;

      // Cross-check of the model's files
      status = result_file[f * RESULT_BEATS];
      if (status[0] != meta_file[2 + f][12] || status[3:1] != meta_file[2 + f][2:0] || status[8:4] != meta_file[2 + f][8:4]
          || int'(status[11:9]) != cap || status[31:16] != 16'h0) begin
        report_error($sformatf("set %s frame %0d: status beat %h disagrees with meta %h", name, f, status[63:0], meta_file[2 + f]));
      end
    end
    stored_frames = stored_frames + count;
    set_first[name] = first;
    set_count[name] = count;
    set_cap[name] = cap;
    $display("set %s: %0d frames at cap %0d", name, count, cap);
  endtask

  function automatic int set_frame(string name, int index);
    if (!set_count.exists(name)) begin
      report_error($sformatf("set %s was not loaded", name));
      return 0;
    end
    return set_first[name] + (index % set_count[name]);
  endfunction

  function automatic string frame_name(int f);
    return $sformatf("%s frame %0d", frame_set[f], frame_number_in_set[f]);
  endfunction

  function automatic int find_frame(string name, int min_pass, int max_pass, bit converged);
    for (int i = 0; i < set_count[name]; i++) begin
      int f;
      f = set_first[name] + i;
      if (frame_converged[f] == converged && frame_pass[f] >= min_pass && frame_pass[f] <= max_pass) return f;
    end
    report_error($sformatf("set %s has no frame with converged=%0d in passes %0d to %0d", name, converged, min_pass, max_pass));
    return set_first[name];
  endfunction

  // Snapshot sender
  typedef struct {
    logic [447:0] data;
    bit last;
    int tag;
    int beat;
  } send_beat_t;

  send_beat_t send_queue [$];
  int expected_tags [$];
  int snap_gap_percent = 0;
  bit link_checks_on = 1'b0;

  int tag_frame [TAGS];
  int tag_kind [TAGS];
  bit tag_expect [TAGS];
  bit tag_interrupted [TAGS];
  int tag_beats_sent [TAGS];
  longint tag_first_cycle [TAGS];
  longint tag_beat43_cycle [TAGS];
  longint tag_last_cycle [TAGS];
  int next_tag = 0;

  int bench_frames_in = 0;
  int bench_results = 0;
  int bench_converged = 0;
  int bench_malformed = 0;
  int lost_beats = 0;

  longint last_snap_cycle = 0;
  int last_snap_beat = -1;
  int refused_cycles = 0;
  int core_reset_edges = 0;

  function automatic int queue_frame(int f, int kind, int length, bit expect_result);
    int tag;
    int beats;
    send_beat_t item;

    tag = next_tag;
    next_tag = (next_tag + 1) % TAGS;
    tag_frame[tag] = f;
    tag_kind[tag] = kind;
    tag_expect[tag] = expect_result && (kind == FRAME_GOOD);
    tag_interrupted[tag] = 1'b0;
    tag_beats_sent[tag] = 0;
    tag_first_cycle[tag] = -1;
    tag_beat43_cycle[tag] = -1;
    tag_last_cycle[tag] = -1;

    beats = (kind == FRAME_GOOD) ? SNAP_BEATS : ((kind == FRAME_ONE) ? 1 : length);
    for (int b = 0; b < beats; b++) begin
      item.data = (b < SNAP_BEATS) ? snap_store[f * SNAP_BEATS + b] : {14{random_word()}};
      item.last = (b == beats - 1);
      item.tag = tag;
      item.beat = b;
      send_queue.push_back(item);
    end
    return tag;
  endfunction

  function automatic void frame_ended(int tag, longint cycle);
    tag_last_cycle[tag] = cycle;
    if (tag_kind[tag] == FRAME_GOOD && !tag_interrupted[tag]) begin
      bench_frames_in++;
      if (tag_expect[tag]) expected_tags.push_back(tag);
    end else begin
      bench_malformed++;
    end
  endfunction

  always @(posedge core_clk) begin
    send_beat_t item;

    if (snap_valid && snap_ready) begin
      if (send_queue.size() == 0) begin
        lost_beats++;
      end else begin
        item = send_queue.pop_front();
        tag_beats_sent[item.tag]++;
        if (item.beat == 0) tag_first_cycle[item.tag] = core_cycle;
        if (item.beat == 43) tag_beat43_cycle[item.tag] = core_cycle;

        // Pacing of check beats and of the tail of an over-length frame
        if (link_checks_on && item.beat >= 22 && item.beat <= 44 && last_snap_beat == item.beat - 1
            && core_cycle - last_snap_cycle < CHECK_SPACING) begin
          report_error($sformatf("snapshot beat %0d accepted %0d cycles after check beat %0d (at least %0d)",
                                 item.beat, core_cycle - last_snap_cycle, item.beat - 1, CHECK_SPACING));
        end
        if (link_checks_on && item.beat >= 46 && refused_cycles > 0) begin
          report_error($sformatf("beat %0d after beat 44 of a malformed frame was refused for %0d cycles", item.beat, refused_cycles));
        end

        if (trace_link) $display("link: cycle %0d tag %0d beat %0d last %0d", core_cycle, item.tag, item.beat, item.last);
        if (item.last) frame_ended(item.tag, core_cycle);
        last_snap_cycle = core_cycle;
        last_snap_beat = item.beat;
      end
      refused_cycles = 0;
    end else if (snap_valid) begin
      refused_cycles++;
    end

    if (send_queue.size() > 0 && !random_percent(snap_gap_percent)) begin
      snap_valid <= 1'b1;
      snap_data <= send_queue[0].data;
      snap_last <= send_queue[0].last;
    end else begin
      snap_valid <= 1'b0;
      snap_data <= random_beat();
      snap_last <= random_bit();
    end
  end

  // Result scoreboard
  int result_beat = 0;
  int result_number = 0;
  longint result_end_cycles [$];

  bit res_valid_sampled = 1'b0;
  bit res_ready_sampled = 1'b0;
  bit res_last_sampled = 1'b0;
  logic [127:0] res_data_sampled = '0;

  int ready_stall_percent = 0;
  int ready_long_permille = 0;
  int ready_long_count = 0;
  bit ready_hold = 1'b0;
  int ready_stall_after = -1;

  function automatic void result_beat_taken();
    int tag;
    int f;
    logic [127:0] expected;

    if (expected_tags.size() == 0) begin
      report_error($sformatf("result beat with no result expected: beat %0d, data %h, last %0d", result_beat, res_data, res_last));
      return;
    end
    tag = expected_tags[0];
    f = tag_frame[tag];
    expected = result_store[f * RESULT_BEATS + result_beat];
    if (result_beat == 0) expected[31:16] = result_number[15:0];
    if (res_data !== expected) begin
      report_error($sformatf("%s (result %0d), beat %0d: expected %h got %h", frame_name(f), result_number, result_beat, expected, res_data));
    end
    if (res_last !== (result_beat == RESULT_BEATS - 1)) begin
      report_error($sformatf("%s, beat %0d: res_last is %0d", frame_name(f), result_beat, res_last));
    end
    if (ready_stall_after == result_beat) begin
      ready_hold = 1'b1;
      ready_stall_after = -1;
    end

    if (res_last || result_beat == RESULT_BEATS - 1) begin
      expected_tags.pop_front();
      bench_results++;
      if (result_store[f * RESULT_BEATS][0]) bench_converged++;
      result_number++;
      if (trace_link) $display("link: cycle %0d result %0d ends", core_cycle, result_number - 1);
      result_end_cycles.push_back(core_cycle);
      result_beat = 0;
    end else begin
      result_beat++;
    end
  endfunction

  always @(posedge core_clk) begin
    if (link_checks_on && core_rst_n) begin
      // Hold while stalled, and no gap inside a result
      if (res_valid_sampled && !res_ready_sampled) begin
        if (!res_valid) report_error($sformatf("res_valid fell while result beat %0d was stalled", result_beat));
        else if (res_data !== res_data_sampled || res_last !== res_last_sampled) begin
          report_error($sformatf("result beat %0d changed while stalled: %h to %h", result_beat, res_data_sampled, res_data));
        end
      end
      if (result_beat > 0 && !res_valid) begin
        report_error($sformatf("res_valid low between result beats %0d and %0d", result_beat - 1, result_beat));
      end
      if (res_valid && res_ready) result_beat_taken();
    end
    res_valid_sampled = res_valid;
    res_ready_sampled = res_ready;
    res_last_sampled = res_last;
    res_data_sampled = res_data;

    if (ready_hold) begin
      res_ready <= 1'b0;
    end else if (ready_long_count > 0) begin
      ready_long_count--;
      res_ready <= 1'b0;
    end else if (ready_long_permille > 0 && (random_word() % 1000) < ready_long_permille) begin
      ready_long_count = random_range(20, 200);
      res_ready <= 1'b0;
    end else begin
      res_ready <= !random_percent(ready_stall_percent);
    end
  end

  // Link ports during a core reset
  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_edges++;
      if (core_reset_edges > 3 && (snap_ready !== 1'b0 || res_valid !== 1'b0)) begin
        report_error($sformatf("%0d core edges into the core reset: snap_ready %0d, res_valid %0d", core_reset_edges, snap_ready, res_valid));
      end
    end else begin
      core_reset_edges = 0;
    end
  end

  function automatic void clear_link_state();
    expected_tags.delete();
    result_beat = 0;
    result_number = 0;
    bench_frames_in = 0;
    bench_results = 0;
    bench_converged = 0;
    bench_malformed = 0;
  endfunction

  task automatic wait_link_idle(longint limit_cycles);
    longint start;
    start = core_cycle;
    while (send_queue.size() > 0 || expected_tags.size() > 0 || result_beat != 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) begin
        report_error($sformatf("link not idle after %0d cycles: %0d beats to send, %0d results expected, beat %0d",
                               limit_cycles, send_queue.size(), expected_tags.size(), result_beat));
        send_queue.delete();
        expected_tags.delete();
        result_beat = 0;
        return;
      end
    end
  endtask

  task automatic wait_tag_beat(int tag, int beat, longint limit_cycles);
    longint start;
    start = core_cycle;
    while (tag_beats_sent[tag] <= beat) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) begin
        report_error($sformatf("%s: beat %0d not accepted within %0d cycles", frame_name(tag_frame[tag]), beat, limit_cycles));
        return;
      end
    end
  endtask

  // AHB-Lite master
  // A single-slave bus: the bench is the master and the multiplexer. HREADY follows the slave in the
  // data phase of the slave and a second, imaginary slave otherwise.
  typedef struct {
    bit sel;
    logic [1:0] trans;
    bit write;
    logic [2:0] size;
    logic [11:0] addr;
    logic [31:0] wdata;
    int other_waits;
    int expect_resp;
    bit check_rdata;
    logic [31:0] expect_rdata;
    bit done;
    bit resp;
    logic [31:0] rdata;
    int waits;
    int core_state;
  } ahb_transfer_t;

  ahb_transfer_t ahb_list [64];
  int ahb_count = 0;
  bit ahb_data_dut = 1'b0;
  int ahb_data_class = CLASS_NONE;
  logic [11:0] ahb_data_addr = '0;
  bit ahb_other_ready = 1'b1;
  bit ahb_checks_on = 1'b0;
  int ahb_core_waits_min = 1000;
  int ahb_core_waits_max = 0;

  logic [31:0] scratch_model = 32'h0;
  logic [2:0] config_model = 3'd4;

  assign ahb_hready = ahb_data_dut ? ahb_hreadyout : ahb_other_ready;

  // Core-side response expected now, from the bench's own core reset timing
  realtime core_reset_fall = -1.0e9;
  realtime core_reset_rise = -1.0e9;

  function automatic int core_side_expect();
    if (!core_rst_n) begin
      return ($realtime >= core_reset_fall + 3.0 * period_ns + 10.0) ? RESP_ERROR : RESP_ANY;
    end
    if ($realtime < core_reset_rise + 16.0 * period_ns + 25.0) return RESP_ANY;
    return RESP_OKAY;
  endfunction

  function automatic int ahb_class(ahb_transfer_t x);
    if (!x.sel || x.trans == HTRANS_IDLE || x.trans == HTRANS_BUSY) return CLASS_NONE;
    if (x.size != HSIZE_WORD || x.addr[1:0] != 2'b00) return CLASS_BAD;
    if (x.addr == ADDR_STATUS || (x.addr >= ADDR_FRAMES_IN && x.addr <= ADDR_MALFORMED)) return CLASS_CORE;
    return CLASS_FABRIC;
  endfunction

  function automatic logic [31:0] fabric_read_value(logic [11:0] addr);
    case (addr)
      ADDR_ID: return ID_VALUE;
      ADDR_CONFIG: return {29'h0, config_model};
      ADDR_SCRATCH: return scratch_model;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void ahb_clear();
    ahb_count = 0;
  endfunction

  function automatic void ahb_add_full(bit sel, logic [1:0] trans, bit write, logic [2:0] size, logic [11:0] addr, logic [31:0] wdata);
    if (ahb_count == $size(ahb_list)) begin
      report_error("AHB transfer list full");
      return;
    end
    ahb_list[ahb_count].sel = sel;
    ahb_list[ahb_count].trans = trans;
    ahb_list[ahb_count].write = write;
    ahb_list[ahb_count].size = size;
    ahb_list[ahb_count].addr = addr;
    ahb_list[ahb_count].wdata = wdata;
    ahb_list[ahb_count].other_waits = 0;
    ahb_list[ahb_count].expect_resp = RESP_AUTO;
    ahb_list[ahb_count].check_rdata = 1'b0;
    ahb_list[ahb_count].expect_rdata = 32'h0;
    ahb_list[ahb_count].done = 1'b0;
    ahb_list[ahb_count].resp = 1'b0;
    ahb_list[ahb_count].rdata = 32'h0;
    ahb_list[ahb_count].waits = 0;
    ahb_list[ahb_count].core_state = RESP_ANY;
    ahb_count++;
  endfunction

  function automatic void ahb_add(bit write, logic [11:0] addr, logic [31:0] wdata);
    ahb_add_full(1'b1, HTRANS_NONSEQ, write, HSIZE_WORD, addr, wdata);
  endfunction

  function automatic void ahb_add_read_check(logic [11:0] addr, logic [31:0] value);
    ahb_add(1'b0, addr, 32'h0);
    ahb_list[ahb_count - 1].check_rdata = 1'b1;
    ahb_list[ahb_count - 1].expect_rdata = value;
  endfunction

  function automatic void ahb_drive_address(int i);
    ahb_hsel = ahb_list[i].sel;
    ahb_haddr = ahb_list[i].addr;
    ahb_htrans = ahb_list[i].trans;
    ahb_hwrite = ahb_list[i].write;
    ahb_hsize = ahb_list[i].size;
    ahb_hburst = (ahb_list[i].trans == HTRANS_SEQ || ahb_list[i].trans == HTRANS_BUSY) ? 3'b001 : 3'b000;
    ahb_hprot = 4'b0011;
  endfunction

  function automatic void ahb_drive_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = 12'(random_word());
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = random_bit();
    ahb_hsize = HSIZE_WORD;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
  endfunction

  function automatic void ahb_complete(int i);
    int class_of;
    int expected;
    logic [31:0] value;

    ahb_list[i].done = 1'b1;
    ahb_list[i].resp = ahb_hresp;
    ahb_list[i].rdata = ahb_hrdata;
    class_of = ahb_class(ahb_list[i]);

    // Response
    expected = ahb_list[i].expect_resp;
    if (expected == RESP_AUTO) begin
      case (class_of)
        CLASS_BAD: expected = RESP_ERROR;
        CLASS_CORE: expected = (ahb_list[i].core_state == core_side_expect()) ? ahb_list[i].core_state : RESP_ANY;
        default: expected = RESP_OKAY;
      endcase
    end
    if (expected != RESP_ANY && int'(ahb_hresp) != expected) begin
      report_error($sformatf("AHB %s 0x%03h size %0d: response %0d, expected %0d", ahb_list[i].write ? "write" : "read",
                             ahb_list[i].addr, ahb_list[i].size, ahb_hresp, expected));
    end

    // Wait states
    if (ahb_list[i].sel) begin
      if ((class_of == CLASS_NONE || class_of == CLASS_FABRIC) && ahb_list[i].waits != 0) begin
        report_error($sformatf("AHB transfer to 0x%03h (class %0d) took %0d wait states, expected none", ahb_list[i].addr, class_of, ahb_list[i].waits));
      end
      if (class_of == CLASS_BAD && ahb_list[i].waits != 1) begin
        report_error($sformatf("AHB bad transfer to 0x%03h size %0d: %0d cycles before the last ERROR cycle, expected 1",
                               ahb_list[i].addr, ahb_list[i].size, ahb_list[i].waits));
      end
      if (class_of == CLASS_CORE && !ahb_hresp) begin
        if (ahb_list[i].waits < ahb_core_waits_min) ahb_core_waits_min = ahb_list[i].waits;
        if (ahb_list[i].waits > ahb_core_waits_max) ahb_core_waits_max = ahb_list[i].waits;
        if (ahb_list[i].waits == 0) report_error($sformatf("AHB core-side access to 0x%03h answered with no wait state", ahb_list[i].addr));
      end
    end

    // Read data and register model
    if (!ahb_hresp && class_of == CLASS_FABRIC) begin
      if (ahb_list[i].write) begin
        if (ahb_list[i].addr == ADDR_CONFIG) config_model = ahb_list[i].wdata[2:0];
        if (ahb_list[i].addr == ADDR_SCRATCH) scratch_model = ahb_list[i].wdata;
      end else if (!ahb_list[i].check_rdata) begin
        value = fabric_read_value(ahb_list[i].addr);
        if (ahb_hrdata !== value) report_error($sformatf("AHB read 0x%03h: expected %h got %h", ahb_list[i].addr, value, ahb_hrdata));
      end
    end
    if (!ahb_hresp && class_of == CLASS_CORE && !ahb_list[i].write && ahb_list[i].addr == ADDR_STATUS && ahb_hrdata[31:3] != 0) begin
      report_error($sformatf("AHB read of STATUS: reserved bits set in %h", ahb_hrdata));
    end
    if (!ahb_hresp && !ahb_list[i].write && ahb_list[i].check_rdata && ahb_hrdata !== ahb_list[i].expect_rdata) begin
      report_error($sformatf("AHB read 0x%03h: expected %h got %h", ahb_list[i].addr, ahb_list[i].expect_rdata, ahb_hrdata));
    end
  endfunction

  // The master runs ahb_list back to back as one process, so that its body is built once. It samples at
  // the rising edge and drives DRIVE_DELAY later: a task's non-blocking write at an edge can reach the
  // design's flops at that same edge in Verilator. ahb_execute_now drives its first address phase at once,
  // for a caller that is already DRIVE_DELAY past an edge.
  int ahb_requests = 0;
  int ahb_served = 0;
  bit ahb_request_now = 1'b0;

  initial begin
    int address_index;
    int data_index;
    int other_count;

    forever begin
      wait (ahb_requests != ahb_served);
      if (!ahb_request_now) begin
        @(posedge ahb_hclk);
        #(DRIVE_DELAY);
      end
      address_index = 0;
      data_index = -1;
      other_count = 0;
      if (ahb_count > 0) ahb_drive_address(0);
      while (ahb_count > 0) begin
        @(posedge ahb_hclk);
        if (!ahb_hresetn) begin
          #(DRIVE_DELAY);
          ahb_drive_idle();
          ahb_data_dut = 1'b0;
          ahb_data_class = CLASS_NONE;
          ahb_other_ready = 1'b1;
          break;
        end
        if (ahb_hready) begin
          if (data_index >= 0) ahb_complete(data_index);
          data_index = (address_index < ahb_count) ? address_index : -1;
          if (data_index >= 0) begin
            address_index++;
            ahb_list[data_index].core_state = core_side_expect();
          end
          #(DRIVE_DELAY);
          if (data_index >= 0) begin
            ahb_hwdata = ahb_list[data_index].wdata;
            ahb_data_dut = ahb_list[data_index].sel;
            ahb_data_class = ahb_class(ahb_list[data_index]);
            ahb_data_addr = ahb_list[data_index].addr;
            if (!ahb_list[data_index].sel && ahb_list[data_index].trans[1] && ahb_list[data_index].other_waits > 0) begin
              other_count = ahb_list[data_index].other_waits;
              ahb_other_ready = 1'b0;
            end
          end else begin
            ahb_data_dut = 1'b0;
            ahb_data_class = CLASS_NONE;
            ahb_hwdata = random_word();
          end
          if (address_index < ahb_count) ahb_drive_address(address_index);
          else ahb_drive_idle();
          if (data_index < 0) break;
        end else begin
          if (data_index >= 0) begin
            ahb_list[data_index].waits++;
            if (ahb_list[data_index].waits > AHB_WAIT_LIMIT) begin
              report_error($sformatf("AHB transfer to 0x%03h has no response after %0d cycles", ahb_list[data_index].addr, AHB_WAIT_LIMIT));
              #(DRIVE_DELAY);
              ahb_drive_idle();
              ahb_data_dut = 1'b0;
              ahb_data_class = CLASS_NONE;
              break;
            end
          end
          if (other_count > 0) begin
            other_count--;
            if (other_count == 0) begin
              #(DRIVE_DELAY);
              ahb_other_ready = 1'b1;
            end
          end
        end
      end
      ahb_served++;
    end
  end

  task automatic ahb_execute();
    ahb_request_now = 1'b0;
    ahb_requests++;
    wait (ahb_served == ahb_requests);
  endtask

  task automatic ahb_execute_now();
    ahb_request_now = 1'b1;
    ahb_requests++;
    wait (ahb_served == ahb_requests);
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data, output bit resp);
    ahb_clear();
    ahb_add(1'b0, addr, 32'h0);
    ahb_execute();
    data = ahb_list[0].rdata;
    resp = ahb_list[0].resp;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    ahb_clear();
    ahb_add(1'b1, addr, data);
    ahb_execute();
  endtask

  task automatic ahb_expect_read(input logic [11:0] addr, input logic [31:0] value, input string what);
    ahb_clear();
    ahb_add_read_check(addr, value);
    ahb_list[0].expect_resp = RESP_OKAY;
    ahb_execute();
    if (!ahb_list[0].done) report_error($sformatf("%s: read of 0x%03h did not complete", what, addr));
  endtask

  task automatic check_counters(input string what);
    $display("%s: counters expected FRAMES_IN %0d RESULTS %0d CONVERGED %0d MALFORMED %0d", what,
             bench_frames_in, bench_results, bench_converged, bench_malformed);
    ahb_clear();
    ahb_add_read_check(ADDR_FRAMES_IN, bench_frames_in);
    ahb_add_read_check(ADDR_RESULTS, bench_results);
    ahb_add_read_check(ADDR_CONVERGED, bench_converged);
    ahb_add_read_check(ADDR_MALFORMED, bench_malformed);
    for (int i = 0; i < 4; i++) ahb_list[i].expect_resp = RESP_OKAY;
    ahb_execute();
  endtask

  task automatic write_config(input logic [31:0] value);
    ahb_write(ADDR_CONFIG, value);
    #60;
  endtask

  // AHB protocol checker
  bit ahb_previous_valid = 1'b0;
  bit ahb_previous_hresp = 1'b0;
  bit ahb_previous_hreadyout = 1'b1;

  always @(posedge ahb_hclk) begin
    if (trace_ahb) begin
      $display("ahb: %0.3f sel %0d addr %03h trans %0d write %0d size %0d wdata %h ready %0d readyout %0d resp %0d rdata %h",
               $realtime, ahb_hsel, ahb_haddr, ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready, ahb_hreadyout, ahb_hresp, ahb_hrdata);
    end
    if (!ahb_hresetn || !ahb_checks_on) begin
      ahb_previous_valid = 1'b0;
    end else begin
      if (ahb_previous_valid && ahb_previous_hresp && !ahb_previous_hreadyout && !(ahb_hresp && ahb_hreadyout)) begin
        report_error($sformatf("AHB ERROR response without its second cycle (hresp %0d, hreadyout %0d)", ahb_hresp, ahb_hreadyout));
      end
      if (ahb_hresp && ahb_hreadyout && !(ahb_previous_valid && ahb_previous_hresp && !ahb_previous_hreadyout)) begin
        report_error("AHB ERROR response without its first cycle");
      end
      if (!ahb_data_dut && (!ahb_hreadyout || ahb_hresp)) begin
        report_error($sformatf("AHB slave not ready or in ERROR outside its data phase (hreadyout %0d, hresp %0d)", ahb_hreadyout, ahb_hresp));
      end
      if (ahb_data_dut && ahb_data_class != CLASS_CORE && ahb_data_class != CLASS_BAD && (!ahb_hreadyout || ahb_hresp)) begin
        report_error($sformatf("AHB wait state or ERROR in the data phase of a transfer to 0x%03h that needs neither (hreadyout %0d, hresp %0d)",
                               ahb_data_addr, ahb_hreadyout, ahb_hresp));
      end
      ahb_previous_valid = 1'b1;
    end
    ahb_previous_hresp = ahb_hresp;
    ahb_previous_hreadyout = ahb_hreadyout;
  end

  // TAP reference model
  // The model follows every TCK edge and checks TDO_EN in each state and every TDO bit it can predict.
  typedef enum logic [3:0] {
    TLR, RTI, SELECT_DR, CAPTURE_DR, SHIFT_DR, EXIT1_DR, PAUSE_DR, EXIT2_DR, UPDATE_DR,
    SELECT_IR, CAPTURE_IR, SHIFT_IR, EXIT1_IR, PAUSE_IR, EXIT2_IR, UPDATE_IR
  } tap_state_t;

  tap_state_t model_state = TLR;
  bit model_valid = 1'b0;
  logic [3:0] model_ir = IR_IDCODE;
  logic [3:0] model_ir_shift = 4'b0001;
  logic [81:0] model_dr = '0;
  logic [81:0] model_dr_known = '0;
  int model_dr_length = 32;
  bit arc_seen [16][2];
  int trst_count = 0;
  realtime last_trst_fall = -1.0;
  realtime tap_capture_time = 0.0;
  bit tdo_monitor_on = 1'b0;

  function automatic tap_state_t tap_next(tap_state_t state, bit tms);
    case (state)
      TLR: return tms ? TLR : RTI;
      RTI: return tms ? SELECT_DR : RTI;
      SELECT_DR: return tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: return tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: return tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: return tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: return tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: return tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: return tms ? SELECT_DR : RTI;
      SELECT_IR: return tms ? TLR : CAPTURE_IR;
      CAPTURE_IR: return tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: return tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: return tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: return tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: return tms ? UPDATE_IR : SHIFT_IR;
      default: return tms ? SELECT_DR : RTI;
    endcase
  endfunction

  always @(posedge tap_tck or negedge tap_trst_n) begin
    if (!tap_trst_n) begin
      model_state = TLR;
      model_ir = IR_IDCODE;
      model_valid = 1'b1;
    end else if (model_valid) begin
      if (tap_tdo_en !== (model_state == SHIFT_DR || model_state == SHIFT_IR)) begin
        report_error($sformatf("TAP in %s: tdo_en is %0d", model_state.name(), tap_tdo_en));
      end
      case (model_state)
        CAPTURE_IR: model_ir_shift = 4'b0001;
        SHIFT_IR: begin
          if (tap_tdo !== model_ir_shift[0]) report_error($sformatf("TAP Shift-IR: tdo %0d, expected %0d", tap_tdo, model_ir_shift[0]));
          model_ir_shift = {tap_tdi, model_ir_shift[3:1]};
        end
        UPDATE_IR: model_ir = model_ir_shift;
        CAPTURE_DR: begin
          tap_capture_time = $realtime;
          model_dr = '0;
          model_dr_known = '0;
          case (model_ir)
            IR_IDCODE: begin
              model_dr_length = 32;
              model_dr[31:0] = IDCODE_VALUE;
              model_dr_known[31:0] = '1;
            end
            IR_MBIST_STATUS: model_dr_length = 82;
            IR_SCAN_SETUP: model_dr_length = 1;
            default: begin
              model_dr_length = 1;
              model_dr_known[0] = 1'b1;
            end
          endcase
        end
        SHIFT_DR: begin
          if (model_dr_known[0] && tap_tdo !== model_dr[0]) begin
            report_error($sformatf("TAP Shift-DR with IR %b: tdo %0d, expected %0d", model_ir, tap_tdo, model_dr[0]));
          end
          model_dr = model_dr >> 1;
          model_dr_known = model_dr_known >> 1;
          model_dr[model_dr_length - 1] = tap_tdi;
          model_dr_known[model_dr_length - 1] = 1'b1;
        end
        default: ;
      endcase
      arc_seen[model_state][tap_tms] = 1'b1;
      model_state = tap_next(model_state, tap_tms);
      if (model_state == TLR) model_ir = IR_IDCODE;
    end
  end

  // TDO and TDO_EN move only on a falling TCK edge, or at once on TRST
  always @(tap_tdo or tap_tdo_en) begin
    if (tdo_monitor_on && $realtime != last_tck_fall && $realtime != last_trst_fall) begin
      report_error($sformatf("tap_tdo or tap_tdo_en changed at %0.3f ns, not on a falling TCK edge (last at %0.3f ns)", $realtime, last_tck_fall));
    end
  end

  // TAP driver
  // One process drives the queued TMS and TDI bits, one TCK cycle each, and keeps the TDO sampled at
  // each rising edge.
  bit tap_tms_queue [$];
  bit tap_tdi_queue [$];
  bit tap_tdo_bits [$];
  int tap_requests = 0;
  int tap_served = 0;

  initial begin
    forever begin
      wait (tap_requests != tap_served);
      tap_tdo_bits.delete();
      while (tap_tms_queue.size() > 0) begin
        @(negedge tap_tck);
        tap_tms = tap_tms_queue.pop_front();
        tap_tdi = tap_tdi_queue.pop_front();
        @(posedge tap_tck);
        tap_tdo_bits.push_back(tap_tdo);
      end

      // Return a little after the last rising edge, once the reference model has taken it
      #1;
      tap_served++;
    end
  end

  function automatic void tap_add(string tms, string tdi);
    for (int i = 0; i < tms.len(); i++) begin
      tap_tms_queue.push_back(tms[i] == "1");
      tap_tdi_queue.push_back((i >= tdi.len() || tdi[i] == "r") ? random_bit() : (tdi[i] == "1"));
    end
  endfunction

  task automatic tap_run();
    tap_requests++;
    wait (tap_served == tap_requests);
  endtask

  task automatic tap_walk(input string path);
    tap_add(path, "");
    tap_run();
  endtask

  task automatic tap_trst_pulse(input realtime width);
    last_trst_fall = $realtime;
    trst_count++;
    tap_trst_n = 1'b0;
    #(width);
    tap_trst_n = 1'b1;
  endtask

  task automatic tap_goto_idle();
    if (model_state != TLR && model_state != RTI) tap_walk("11111");
    if (model_state != RTI) tap_walk("0");
  endtask

  task automatic tap_ir_scan(input logic [3:0] code);
    tap_goto_idle();
    tap_add("1100", "");
    for (int i = 0; i < 4; i++) tap_add((i == 3) ? "1" : "0", code[i] ? "1" : "0");
    tap_add("10", "");
    tap_run();
  endtask

  task automatic tap_dr_scan(input int length, input logic [127:0] data_in, output logic [127:0] data_out);
    data_out = '0;
    tap_goto_idle();
    tap_add("100", "");
    for (int i = 0; i < length; i++) tap_add((i == length - 1) ? "1" : "0", data_in[i] ? "1" : "0");
    tap_add("10", "");
    tap_run();
    for (int i = 0; i < length; i++) data_out[i] = tap_tdo_bits[3 + i];
  endtask

  // Reads the low 16 bits, which tell IDCODE from every other data register
  task automatic tap_read_idcode(input string what);
    logic [127:0] value;
    if (model_ir != IR_IDCODE) tap_ir_scan(IR_IDCODE);
    tap_dr_scan(16, {4{random_word()}}, value);
    if (value[15:0] !== IDCODE_VALUE[15:0]) report_error($sformatf("%s: IDCODE low half %h, expected %h", what, value[15:0], IDCODE_VALUE[15:0]));
  endtask

  // Memory BIST through the TAP
  realtime bist_start_time = 0.0;

  task automatic bist_start();
    tap_ir_scan(IR_MBIST_START);
    bist_start_time = $realtime;
  endtask

  task automatic bist_read_status(output logic [81:0] status);
    logic [127:0] value;
    if (model_ir != IR_MBIST_STATUS) tap_ir_scan(IR_MBIST_STATUS);
    tap_dr_scan(82, {4{random_word()}}, value);
    status = value[81:0];
    if (status[1] && !status[0]) report_error("MBIST_STATUS: pass set without done");
    if (status[0] && status[1] != (status[81:2] == 0)) report_error($sformatf("MBIST_STATUS: pass %0d with fail bits %h", status[1], status[81:2]));
  endtask

  // Loads MBIST_START and parks in Pause-DR, so that the next entry into Run-Test/Idle starts a run
  task automatic bist_arm();
    tap_goto_idle();
    tap_walk("1100");
    tap_walk_data("0001", "0001");
    tap_walk("11010");
    expect_state(PAUSE_DR, "MBIST_START parked");
  endtask

  // Polls done with two-bit scans and then reads the whole register
  task automatic bist_wait_done(input string what, input logic [79:0] expected_fail, output longint cycles);
    logic [127:0] value;
    logic [81:0] status;
    cycles = -1;
    if (model_ir != IR_MBIST_STATUS) tap_ir_scan(IR_MBIST_STATUS);
    forever begin
      tap_dr_scan(2, 0, value);
      if (value[0]) break;
      if (ns_to_cycles($realtime - bist_start_time) > BIST_LIMIT + 2000) begin
        report_error($sformatf("%s: BIST not done after %0d core cycles", what, ns_to_cycles($realtime - bist_start_time)));
        return;
      end
    end
    cycles = ns_to_cycles(tap_capture_time - bist_start_time);
    bist_read_status(status);
    $display("%s: BIST done within %0d core cycles, status %h", what, cycles, status);
    if (cycles > BIST_LIMIT) report_error($sformatf("%s: BIST took %0d core cycles (limit %0d)", what, cycles, BIST_LIMIT));
    if (status[0] !== 1'b1 || status[1] !== (expected_fail == '0) || status[81:2] !== expected_fail) begin
      report_error($sformatf("%s: BIST status %h, expected done, pass %0d and fail bits %h", what, status, expected_fail == '0, expected_fail));
    end
  endtask

  // Resets
  // A core reset is placed between two rising edges and lasts a whole number of periods, so it spans
  // exactly that many edges. The frame being sent is lost with it.
  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_high_ns / 2.0);
    core_reset_fall = $realtime;
    core_rst_n = 1'b0;
    send_queue.delete();
  endtask

  task automatic core_reset_release();
    core_rst_n = 1'b1;
    core_reset_rise = $realtime;
    clear_link_state();
  endtask

  task automatic core_reset_pulse(input int cycles);
    core_reset_assert();
    #(cycles * period_ns);
    core_reset_release();
  endtask

  // The fabric models return to defaults at the first edge in reset, where the slave resets. The
  // optional first access is put on the bus in the cycle right after the release.
  bit ahb_reserved = 1'b0;

  task automatic fabric_reset(input int cycles, input bit first_access);
    ahb_reserved = 1'b1;
    @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    ahb_hresetn = 1'b0;
    @(posedge ahb_hclk);
    scratch_model = 32'h0;
    config_model = 3'd4;
    repeat (cycles - 1) @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    if (first_access) begin
      ahb_clear();
      ahb_add(1'b1, ADDR_SCRATCH, random_word());
      ahb_add(1'b0, ADDR_SCRATCH, 32'h0);
      ahb_add(1'b0, ADDR_CONFIG, 32'h0);
      ahb_add(1'b0, ADDR_ID, 32'h0);
      for (int i = 0; i < ahb_count; i++) ahb_list[i].expect_resp = RESP_OKAY;
    end
    ahb_hresetn = 1'b1;
    if (first_access) begin
      ahb_execute_now();
      for (int i = 0; i < ahb_count; i++) if (!ahb_list[i].done) report_error("first access after the fabric reset did not complete");
    end
    ahb_reserved = 1'b0;
  endtask

  // Workload of worst-noise frames at the cap, back to back
  task automatic test_workload();
    int count;
    int tags [$];
    int base;
    longint start;
    longint idle_load;
    longint interval;
    longint worst_interval;
    longint latency;
    longint worst_latency;
    longint ends [$];
    /*verilator unroll_disable*/
    if (!set_count.exists("workload")) return;
    count = set_count["workload"];
    if (count < 4) report_error($sformatf("workload set has %0d frames, at least 4 are needed for a steady interval", count));
    for (int i = 0; i < count; i++) begin
      int f;
      f = set_frame("workload", i);
      if (frame_cap[f] != 4 || frame_pass[f] != 16) report_error($sformatf("%s stops in pass %0d at cap %0d, not at the cap of 4", frame_name(f), frame_pass[f], frame_cap[f]));
    end

    snap_gap_percent = 0;
    ready_stall_percent = 0;
    base = result_end_cycles.size();
    start = core_cycle;
    for (int i = 0; i < count; i++) tags.push_back(queue_frame(set_frame("workload", i), FRAME_GOOD, SNAP_BEATS, 1'b1));
    wait_link_idle(count * 700 + 1000);
    if (result_end_cycles.size() - base != count) begin
      report_error($sformatf("workload: %0d results, expected %0d", result_end_cycles.size() - base, count));
      return;
    end
    for (int i = 0; i < count; i++) ends.push_back(result_end_cycles[base + i]);

    // Idle load with snap_valid held high
    idle_load = tag_last_cycle[tags[0]] - tag_first_cycle[tags[0]];
    $display("FIGURE idle_load_cycles %0d", idle_load);
    if (idle_load > IDLE_LOAD_LIMIT) report_error($sformatf("idle load took %0d cycles from beat 0 to beat 44, expected %0d", idle_load, IDLE_LOAD_LIMIT));

    // Next snapshot loaded while the previous frame decodes
    for (int i = 1; i < count; i++) begin
      if (tag_beat43_cycle[tags[i]] >= ends[i - 1]) begin
        report_error($sformatf("workload frame %0d: beat 43 accepted at cycle %0d, after the previous result ended at %0d",
                               i, tag_beat43_cycle[tags[i]], ends[i - 1]));
      end
    end

    // Frame interval between res_last transfers, from the second result on, and latency
    worst_interval = 0;
    for (int i = 2; i < count; i++) begin
      interval = ends[i] - ends[i - 1];
      if (interval > worst_interval) worst_interval = interval;
    end
    worst_latency = 0;
    for (int i = 0; i < count; i++) begin
      latency = ends[i] - tag_last_cycle[tags[i]];
      if (latency > worst_latency) worst_latency = latency;
    end
    $display("frame interval taken between consecutive res_last transfers from the second result on");
    $display("FIGURE frame_interval_cycles %0d", worst_interval);
    $display("FIGURE result_latency_cycles %0d", worst_latency);
    $display("FIGURE cycles %0d", ends[count - 1] - start);
    $display("FIGURE steady_start_ns %0.1f", 0.137 + real'(ends[1] - 1) * period_ns);
    $display("FIGURE steady_end_ns %0.1f", 0.137 + real'(ends[count - 1] - 1) * period_ns);
    if (worst_interval > FRAME_INTERVAL_LIMIT) report_error($sformatf("frame interval %0d cycles, limit %0d", worst_interval, FRAME_INTERVAL_LIMIT));
    if (worst_latency > LATENCY_LIMIT) report_error($sformatf("result latency %0d cycles, limit %0d", worst_latency, LATENCY_LIMIT));
    check_counters("workload");
  endtask

  // Model cases with convergence in every pass, ties, no convergence, saturated LLRs and every winner
  task automatic test_cases();
    string names [7];
    int ties;
    bit [7:0] strong_wins;
    logic [3:0] failing_layers;
    int minus64;
    bit [7:0] early_wins;
    bit [7:0] late_wins;
    logic [127:0] status;

    /*verilator unroll_disable*/
    names = '{"converge", "ties", "never", "saturate", "patterns", "strong", "layers"};
    foreach (names[i]) if (!set_count.exists(names[i])) return;

    for (int pass = 0; pass <= 16; pass++) void'(find_frame("converge", pass, pass, 1'b1));
    ties = 0;
    for (int i = 0; i < set_count["ties"]; i++) begin
      status = result_store[set_frame("ties", i) * RESULT_BEATS];
      if ($countones(status[87:80]) > 1) ties++;
    end
    if (ties == 0) report_error("set ties has no frame where two engines converge in the deciding pass");
    for (int i = 0; i < set_count["never"]; i++) begin
      int f;
      f = set_frame("never", i);
      if (frame_converged[f] || frame_pass[f] != 4 * frame_cap[f]) report_error($sformatf("%s is not a case without convergence", frame_name(f)));
    end
    minus64 = 0;
    for (int beat = set_first["saturate"] * SNAP_BEATS; beat < (set_first["saturate"] + set_count["saturate"]) * SNAP_BEATS; beat++) begin
      if (beat % SNAP_BEATS >= 1 && beat % SNAP_BEATS <= 20) begin
        for (int lane = 0; lane < 64; lane++) if (snap_store[beat][7 * lane +: 7] == 7'h40) minus64++;
      end
    end
    if (minus64 == 0) report_error("set saturate has no LLR of -64");
    early_wins = '0;
    late_wins = '0;
    for (int i = 0; i < set_count["patterns"]; i++) begin
      status = result_store[set_frame("patterns", i) * RESULT_BEATS];
      if (status[0] && status[8:4] < 4) early_wins[status[3:1]] = 1'b1;
      if (status[0] && status[8:4] >= 4 && status[8:4] <= 12) late_wins[status[3:1]] = 1'b1;
    end
    if (early_wins != 8'hFF || late_wins != 8'hFF) begin
      report_error($sformatf("set patterns: winners %b in passes 0 to 3 and %b in passes 4 to 12, every pattern expected in both", early_wins, late_wins));
    end

    // Strong rows decide in pass 1 through the limited second minimum, once for every pattern
    strong_wins = '0;
    for (int i = 0; i < set_count["strong"]; i++) begin
      status = result_store[set_frame("strong", i) * RESULT_BEATS];
      if (status[0] && status[8:4] == 1) strong_wins[status[3:1]] = 1'b1;
    end
    if (strong_wins != 8'hFF) report_error($sformatf("set strong: winners %b in pass 1, every pattern expected", strong_wins));

    // Decisions that fail the checks of one layer only must not stop an engine in pass 0
    failing_layers = '0;
    for (int i = 0; i < set_count["layers"]; i++) begin
      int f;
      logic [255:0] checks;
      f = set_frame("layers", i);
      checks = snap_store[f * SNAP_BEATS][255:0];
      for (int layer = 0; layer < 4; layer++) begin
        if (checks[64 * layer +: 64] != 0 && checks == (checks & (256'(64'hFFFF_FFFF_FFFF_FFFF) << (64 * layer)))) failing_layers[layer] = 1'b1;
      end
      if (frame_pass[f] == 0) report_error($sformatf("%s stops in pass 0", frame_name(f)));
    end
    if (failing_layers != 4'hF) report_error($sformatf("set layers: single failing layers %b, each of the four expected", failing_layers));

    snap_gap_percent = 0;
    ready_stall_percent = 0;
    foreach (names[i]) begin
      for (int k = 0; k < set_count[names[i]]; k++) void'(queue_frame(set_frame(names[i], k), FRAME_GOOD, SNAP_BEATS, 1'b1));
    end
    wait_link_idle(stored_frames * 800 + 1000);
    check_counters("cases");
  endtask

  // Link with input gaps, result stalls and malformed frames
  task automatic test_link();
    int count;
    logic [31:0] value;
    bit resp;
    /*verilator unroll_disable*/
    if (!set_count.exists("converge")) return;
    count = set_count["converge"];

    // Gaps and stalls
    snap_gap_percent = 30;
    ready_stall_percent = 30;
    ready_long_permille = 5;
    for (int i = 0; i < 4; i++) void'(queue_frame(set_frame("converge", random_word() % count), FRAME_GOOD, SNAP_BEATS, 1'b1));
    wait_link_idle(12000);

    // snap_valid held high, with a long stall in the middle of a result
    snap_gap_percent = 0;
    ready_stall_percent = 40;
    ready_long_permille = 10;
    ready_stall_after = random_range(1, 9);
    for (int i = 0; i < 3; i++) void'(queue_frame(set_frame("converge", random_word() % count), FRAME_GOOD, SNAP_BEATS, 1'b1));
    wait (ready_hold == 1'b1);
    ahb_read(ADDR_STATUS, value, resp);
    if (resp || value[2] !== 1'b1) report_error($sformatf("STATUS %h with a result stalled in the buffer, BUSY expected", value));
    wait_core(random_range(50, 300));
    ready_hold = 1'b0;
    wait_link_idle(12000);

    // Malformed frames, each followed by a good one
    snap_gap_percent = 20;
    ready_stall_percent = 20;
    ready_long_permille = 0;
    void'(queue_frame(set_frame("converge", random_word() % count), FRAME_EARLY, random_range(2, 44), 1'b0));
    void'(queue_frame(set_frame("converge", random_word() % count), FRAME_GOOD, SNAP_BEATS, 1'b1));
    void'(queue_frame(set_frame("converge", random_word() % count), FRAME_LONG, random_range(46, 50), 1'b0));
    void'(queue_frame(set_frame("converge", random_word() % count), FRAME_GOOD, SNAP_BEATS, 1'b1));
    void'(queue_frame(set_frame("converge", random_word() % count), FRAME_ONE, 1, 1'b0));
    void'(queue_frame(set_frame("converge", random_word() % count), FRAME_GOOD, SNAP_BEATS, 1'b1));
    void'(queue_frame(set_frame("converge", random_word() % count), FRAME_EARLY, random_range(22, 44), 1'b0));
    void'(queue_frame(set_frame("converge", random_word() % count), FRAME_GOOD, SNAP_BEATS, 1'b1));
    wait_link_idle(12000);
    check_counters("link");

    // STATUS.MALFORMED is write-one-to-clear
    ahb_expect_read(ADDR_STATUS, 32'h1, "STATUS after malformed frames");
    ahb_write(ADDR_STATUS, 32'hFFFF_FFFE);
    ahb_expect_read(ADDR_STATUS, 32'h1, "STATUS after writing zero to MALFORMED");
    ahb_write(ADDR_STATUS, 32'h0000_0001);
    ahb_expect_read(ADDR_STATUS, 32'h0, "STATUS after clearing MALFORMED");
    void'(queue_frame(set_frame("converge", random_word() % count), FRAME_GOOD, SNAP_BEATS, 1'b1));
    wait_link_idle(3000);
    check_counters("link after clearing");
  endtask

  // AHB registers, transfer kinds, CONFIG and its effect, counters
  task automatic test_ahb();
    logic [31:0] value;
    bit resp;
    logic [31:0] scratch_before;
    logic [2:0] bad_sizes [4];
    int x;

    /*verilator unroll_disable*/
    // Reset values, back to back
    ahb_clear();
    ahb_add_read_check(ADDR_ID, ID_VALUE);
    ahb_add_read_check(ADDR_CONFIG, 32'h4);
    ahb_add_read_check(ADDR_STATUS, 32'h0);
    ahb_add_read_check(ADDR_SCRATCH, 32'h0);
    ahb_add_read_check(ADDR_FRAMES_IN, 32'h0);
    ahb_add_read_check(ADDR_RESULTS, 32'h0);
    ahb_add_read_check(ADDR_CONVERGED, 32'h0);
    ahb_add_read_check(ADDR_MALFORMED, 32'h0);
    ahb_add_read_check(12'h020, 32'h0);
    ahb_add_read_check(12'h400, 32'h0);
    ahb_add_read_check(12'hFFC, 32'h0);
    for (int i = 0; i < ahb_count; i++) ahb_list[i].expect_resp = RESP_OKAY;
    ahb_execute();

    // SCRATCH patterns, each read right behind its write
    ahb_clear();
    ahb_add(1'b1, ADDR_SCRATCH, 32'hFFFF_FFFF);
    ahb_add(1'b0, ADDR_SCRATCH, 32'h0);
    ahb_add(1'b1, ADDR_SCRATCH, 32'hA5A5_5A5A);
    ahb_add(1'b0, ADDR_SCRATCH, 32'h0);
    ahb_add(1'b1, ADDR_SCRATCH, 32'h5A5A_A5A5);
    ahb_add(1'b0, ADDR_SCRATCH, 32'h0);
    for (int bit_index = 0; bit_index < 32; bit_index += 5) begin
      ahb_add(1'b1, ADDR_SCRATCH, 32'h1 << bit_index);
      ahb_add(1'b0, ADDR_SCRATCH, 32'h0);
    end
    ahb_add(1'b1, ADDR_SCRATCH, random_word());
    ahb_add(1'b0, ADDR_SCRATCH, 32'h0);
    ahb_execute();

    // CONFIG reads back bits 2:0
    ahb_clear();
    for (int v = 0; v < 8; v++) begin
      ahb_add(1'b1, ADDR_CONFIG, (random_word() & 32'hFFFF_FFF8) | v);
      ahb_add(1'b0, ADDR_CONFIG, 32'h0);
    end
    ahb_add(1'b1, ADDR_CONFIG, 32'h4);
    ahb_execute();

    // Writes to read-only and unmapped addresses are ignored
    ahb_clear();
    ahb_add(1'b1, ADDR_ID, 32'h0);
    ahb_add(1'b1, ADDR_FRAMES_IN, 32'hFFFF_FFFF);
    ahb_add(1'b1, ADDR_RESULTS, 32'hFFFF_FFFF);
    ahb_add(1'b1, ADDR_CONVERGED, 32'hFFFF_FFFF);
    ahb_add(1'b1, ADDR_MALFORMED, 32'hFFFF_FFFF);
    ahb_add(1'b1, ADDR_STATUS, 32'hFFFF_FFFE);
    ahb_add(1'b1, 12'h020, 32'hFFFF_FFFF);
    ahb_add(1'b1, 12'hFFC, 32'hFFFF_FFFF);
    ahb_add_read_check(ADDR_ID, ID_VALUE);
    ahb_add_read_check(ADDR_FRAMES_IN, 32'h0);
    ahb_add_read_check(ADDR_RESULTS, 32'h0);
    ahb_add_read_check(ADDR_CONVERGED, 32'h0);
    ahb_add_read_check(ADDR_MALFORMED, 32'h0);
    ahb_add_read_check(ADDR_STATUS, 32'h0);
    ahb_add_read_check(12'h020, 32'h0);
    ahb_add_read_check(12'hFFC, 32'h0);
    ahb_execute();

    // IDLE, BUSY and hsel low have no effect
    scratch_before = 32'h1357_9BDF;
    ahb_write(ADDR_SCRATCH, scratch_before);
    ahb_clear();
    ahb_add_full(1'b1, HTRANS_IDLE, 1'b1, HSIZE_WORD, ADDR_SCRATCH, 32'hDEAD_0001);
    ahb_add_full(1'b1, HTRANS_BUSY, 1'b1, HSIZE_WORD, ADDR_SCRATCH, 32'hDEAD_0002);
    ahb_add_full(1'b0, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_SCRATCH, 32'hDEAD_0003);
    ahb_add_full(1'b0, HTRANS_SEQ, 1'b1, HSIZE_WORD, ADDR_CONFIG, 32'hDEAD_0001);
    ahb_add_full(1'b1, HTRANS_IDLE, 1'b1, HSIZE_WORD, ADDR_STATUS, 32'hFFFF_FFFF);
    ahb_add_full(1'b0, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_CONFIG, 32'h0000_0001);
    ahb_add_full(1'b1, HTRANS_IDLE, 1'b0, HSIZE_WORD, ADDR_FRAMES_IN, 32'h0);
    ahb_add_read_check(ADDR_SCRATCH, scratch_before);
    ahb_add_read_check(ADDR_CONFIG, 32'h4);
    ahb_execute();

    // Wrong size and misaligned addresses give a two-cycle ERROR and no effect
    bad_sizes = '{3'b000, 3'b001, 3'b011, 3'b100};
    ahb_clear();
    foreach (bad_sizes[i]) begin
      ahb_add_full(1'b1, HTRANS_NONSEQ, 1'b1, bad_sizes[i], ADDR_SCRATCH, 32'hBAD0_0000 | i);
      ahb_add_full(1'b1, HTRANS_NONSEQ, 1'b0, bad_sizes[i], ADDR_SCRATCH, 32'h0);
    end
    for (int offset = 1; offset < 4; offset++) begin
      ahb_add_full(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, 12'(ADDR_SCRATCH + offset), 32'hBAD1_0000 | offset);
      ahb_add_full(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, 12'(ADDR_CONFIG + offset), 32'h0);
    end
    ahb_add_full(1'b1, HTRANS_NONSEQ, 1'b1, 3'b000, ADDR_CONFIG, 32'h1);
    ahb_add_full(1'b1, HTRANS_NONSEQ, 1'b0, 3'b001, ADDR_FRAMES_IN, 32'h0);
    ahb_add_full(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_STATUS + 2, 32'h1);
    ahb_add_full(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, 12'h101, 32'h0);
    ahb_add_read_check(ADDR_SCRATCH, scratch_before);
    ahb_add_read_check(ADDR_CONFIG, 32'h4);
    ahb_execute();
    for (int i = 0; i < ahb_count; i++) if (!ahb_list[i].done) report_error("bad-transfer sequence did not complete");

    // Mixed back-to-back transfers
    ahb_clear();
    ahb_add(1'b1, ADDR_SCRATCH, 32'h0BAD_CAFE);
    ahb_add(1'b0, ADDR_SCRATCH, 32'h0);
    ahb_add(1'b1, ADDR_CONFIG, 32'h2);
    ahb_add(1'b0, ADDR_CONFIG, 32'h0);
    ahb_add_read_check(ADDR_FRAMES_IN, 32'h0);
    ahb_add(1'b0, ADDR_ID, 32'h0);
    ahb_add_full(1'b1, HTRANS_NONSEQ, 1'b1, 3'b000, ADDR_SCRATCH, 32'h0);
    ahb_add(1'b0, ADDR_SCRATCH, 32'h0);
    ahb_add(1'b1, ADDR_SCRATCH, 32'h1234_5678);
    ahb_add_read_check(ADDR_STATUS, 32'h0);
    ahb_add_full(1'b1, HTRANS_IDLE, 1'b0, HSIZE_WORD, ADDR_ID, 32'h0);
    ahb_add(1'b0, ADDR_SCRATCH, 32'h0);
    ahb_add_full(1'b0, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_SCRATCH, 32'h0);
    ahb_add(1'b0, 12'h800, 32'h0);
    ahb_add_read_check(ADDR_MALFORMED, 32'h0);
    ahb_add_read_check(ADDR_RESULTS, 32'h0);
    ahb_add(1'b1, ADDR_CONFIG, 32'h4);
    ahb_add(1'b0, ADDR_CONFIG, 32'h0);
    ahb_execute();

    // INCR4 burst of reads, then an INCR burst of writes with a BUSY cycle
    ahb_clear();
    ahb_add_full(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_ID, 32'h0);
    ahb_add_full(1'b1, HTRANS_SEQ, 1'b0, HSIZE_WORD, ADDR_CONFIG, 32'h0);
    ahb_add_full(1'b1, HTRANS_SEQ, 1'b0, HSIZE_WORD, ADDR_STATUS, 32'h0);
    ahb_add_full(1'b1, HTRANS_SEQ, 1'b0, HSIZE_WORD, ADDR_SCRATCH, 32'h0);
    ahb_add_full(1'b1, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, ADDR_CONFIG, 32'h3);
    ahb_add_full(1'b1, HTRANS_BUSY, 1'b1, HSIZE_WORD, ADDR_STATUS, 32'h1);
    ahb_add_full(1'b1, HTRANS_SEQ, 1'b1, HSIZE_WORD, ADDR_STATUS, 32'h0);
    ahb_add_full(1'b1, HTRANS_SEQ, 1'b1, HSIZE_WORD, ADDR_SCRATCH, 32'h0C0F_FEE0);
    ahb_add(1'b0, ADDR_CONFIG, 32'h0);
    ahb_add(1'b0, ADDR_SCRATCH, 32'h0);
    ahb_execute();

    // The slave must not take an address phase while another slave holds HREADY low
    ahb_clear();
    ahb_add_full(1'b0, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, 12'h000, 32'h0);
    ahb_list[0].other_waits = 3;
    ahb_add(1'b1, ADDR_SCRATCH, 32'h7777_1111);
    ahb_add_full(1'b0, HTRANS_NONSEQ, 1'b1, HSIZE_WORD, 12'h000, 32'h0);
    ahb_list[2].other_waits = 2;
    ahb_add(1'b0, ADDR_SCRATCH, 32'h0);
    ahb_add_full(1'b0, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, 12'h000, 32'h0);
    ahb_list[4].other_waits = 4;
    ahb_add_read_check(ADDR_STATUS, 32'h0);
    ahb_execute();

    // CONFIG.ITER_CAP takes effect at the next frame
    for (int cap = 1; cap <= 3; cap++) begin
      string name;
      name = $sformatf("cap%0d", cap);
      if (!set_count.exists(name)) continue;
      if (set_cap[name] != cap) report_error($sformatf("set %s was made at cap %0d", name, set_cap[name]));
      write_config(cap);
      for (int i = 0; i < set_count[name]; i++) void'(queue_frame(set_frame(name, i), FRAME_GOOD, SNAP_BEATS, 1'b1));
      wait_link_idle(set_count[name] * 800 + 1000);

      // Ranking cases are short at a cap of 1, and their status beats carry r0 to r2
      if (cap == 1 && set_count.exists("ranking")) begin
        if (set_cap["ranking"] != 1) report_error($sformatf("set ranking was made at cap %0d", set_cap["ranking"]));
        for (int i = 0; i < set_count["ranking"]; i++) void'(queue_frame(set_frame("ranking", i), FRAME_GOOD, SNAP_BEATS, 1'b1));
        wait_link_idle(set_count["ranking"] * 400 + 1000);
      end
    end
    if (set_count.exists("cap1") && set_count.exists("converge")) begin
      // 0 acts as 1, and 5 to 7 as 4
      write_config(32'h0);
      void'(queue_frame(set_frame("cap1", 0), FRAME_GOOD, SNAP_BEATS, 1'b1));
      wait_link_idle(2000);
      x = find_frame("converge", 13, 16, 1'b1);
      for (int v = 5; v <= 7; v++) begin
        write_config(v);
        void'(queue_frame(x, FRAME_GOOD, SNAP_BEATS, 1'b1));
        wait_link_idle(2000);
      end
    end
    write_config(32'h4);

    // Counters against the frames sent, and STATUS
    void'(queue_frame(set_frame("converge", 0), FRAME_ONE, 1, 1'b0));
    void'(queue_frame(set_frame("converge", 1), FRAME_EARLY, 30, 1'b0));
    wait_link_idle(2000);
    wait_core(10);
    check_counters("ahb");

    // Core-side reads right behind ERROR responses, each from another register than the one before
    ahb_clear();
    ahb_add_read_check(ADDR_CONVERGED, bench_converged);
    ahb_add_full(1'b1, HTRANS_NONSEQ, 1'b0, 3'b000, ADDR_FRAMES_IN, 32'h0);
    ahb_add_read_check(ADDR_MALFORMED, bench_malformed);
    ahb_add_full(1'b1, HTRANS_NONSEQ, 1'b0, HSIZE_WORD, ADDR_RESULTS + 2, 32'h0);
    ahb_add_read_check(ADDR_STATUS, 32'h1);
    ahb_add_full(1'b1, HTRANS_NONSEQ, 1'b1, 3'b001, ADDR_STATUS, 32'h1);
    ahb_add_read_check(ADDR_FRAMES_IN, bench_frames_in);
    for (int i = 0; i < ahb_count; i++) ahb_list[i].expect_resp = (i % 2 == 1) ? RESP_ERROR : RESP_OKAY;
    ahb_execute();
    if (bench_converged == bench_malformed || bench_malformed == 1 || bench_frames_in == 1) begin
      report_error("counters too alike for the reads behind ERROR responses");
    end
    ahb_expect_read(ADDR_STATUS, 32'h1, "STATUS after malformed frames");
    ahb_write(ADDR_STATUS, 32'h1);
    ahb_expect_read(ADDR_STATUS, 32'h0, "STATUS after clearing MALFORMED");

    // BUSY while a result waits in the buffer
    ready_hold = 1'b1;
    void'(queue_frame(set_frame("converge", 2), FRAME_GOOD, SNAP_BEATS, 1'b1));
    wait (res_valid === 1'b1);
    ahb_expect_read(ADDR_STATUS, 32'h4, "STATUS with a result waiting");
    ready_hold = 1'b0;
    wait_link_idle(2000);
    wait_core(10);
    ahb_expect_read(ADDR_STATUS, 32'h0, "STATUS when idle");
    check_counters("ahb at the end");
    $display("core-side accesses: %0d to %0d wait states", ahb_core_waits_min, ahb_core_waits_max);
  endtask

  // TAP state machine with every arc, instructions and data registers, TRST with TCK parked
  task automatic tap_walk_data(input string tms, input string tdi);
    tap_add(tms, tdi);
    tap_run();
  endtask

  task automatic expect_state(input tap_state_t state, input string what);
    if (model_state != state) report_error($sformatf("%s: bench TAP model in %s, expected %s", what, model_state.name(), state.name()));
  endtask

  // Parks TCK low or high, pulses TRST and checks that TMS counts from the first edge after it
  task automatic tap_trst_parked(input bit level, input string what);
    logic [127:0] value;
    /*verilator unroll_disable*/
    tap_ir_scan(IR_BYPASS);
    tap_walk("100");
    expect_state(SHIFT_DR, what);
    if (level) @(posedge tap_tck);
    else @(negedge tap_tck);
    tck_hold = 1'b1;
    #3.0;
    tap_trst_pulse(10.0);
    #0.5;
    if (tap_tdo_en !== 1'b0) report_error($sformatf("%s: tap_tdo_en %0d after TRST with TCK parked", what, tap_tdo_en));
    tap_tms = 1'b0;
    tap_tdi = 1'b0;
    #15.0;
    tck_hold = 1'b0;
    @(posedge tap_tck);
    #1;
    expect_state(RTI, what);
    tap_read_idcode(what);
  endtask

  task automatic test_tap();
    logic [127:0] value;
    logic [3:0] other_codes [4];
    int missing;

    /*verilator unroll_disable*/
    // Test-Logic-Reset and Run-Test/Idle loops, IDCODE after TRST, IDCODE length 32
    expect_state(TLR, "after TRST");
    tap_walk("11000");
    tap_dr_scan(36, {random_word(), random_word(), random_word(), random_word()}, value);
    if (value[31:0] !== IDCODE_VALUE) report_error($sformatf("IDCODE after TRST %h, expected %h", value[31:0], IDCODE_VALUE));

    // BYPASS with pauses in the data register scan
    tap_walk_data("1100", "rrrr");
    tap_walk_data("0001", "1111");
    tap_walk("11");
    expect_state(SELECT_DR, "BYPASS entry");
    tap_walk_data("00000000100", "rrrrrrrrrrr");
    expect_state(PAUSE_DR, "BYPASS pause");
    tap_walk("0010001");
    expect_state(EXIT1_DR, "BYPASS resume");
    tap_walk("11010110");
    expect_state(RTI, "BYPASS end");

    // Paused instruction scan that loads IDCODE
    tap_walk("1100");
    tap_walk_data("001", "100");
    tap_walk("0001");
    expect_state(EXIT2_IR, "IR pause");
    tap_walk_data("01", "r0");
    tap_walk("10");
    tap_read_idcode("IDCODE loaded through Pause-IR");

    // Capture-IR straight to Exit1-IR loads the captured 0001
    tap_ir_scan(IR_BYPASS);
    tap_walk("1101011");
    expect_state(UPDATE_IR, "Capture-IR to Update-IR");
    tap_walk("0");
    tap_read_idcode("IDCODE from the captured instruction");

    // Select-IR-Scan to Test-Logic-Reset
    tap_ir_scan(IR_BYPASS);
    tap_walk("111");
    expect_state(TLR, "Select-IR-Scan exit");
    tap_walk("0");
    tap_read_idcode("IDCODE after Select-IR-Scan to Test-Logic-Reset");

    // Five TMS-high edges from Shift-DR, Pause-IR and Exit2-DR
    tap_ir_scan(IR_BYPASS);
    tap_walk("100");
    tap_walk("11111");
    expect_state(TLR, "five TMS-high edges from Shift-DR");
    tap_walk("0");
    tap_read_idcode("IDCODE after five TMS-high edges");
    tap_ir_scan(IR_BYPASS);
    tap_walk("1100");
    tap_walk_data("010", "111");
    tap_walk("11111");
    expect_state(TLR, "five TMS-high edges from Pause-IR");
    tap_walk("0");
    tap_read_idcode("IDCODE after five TMS-high edges from Pause-IR");
    tap_ir_scan(IR_BYPASS);
    tap_walk("10101");
    expect_state(EXIT2_DR, "Exit2-DR");
    tap_walk("11111");
    expect_state(TLR, "five TMS-high edges from Exit2-DR");
    tap_walk("0");
    tap_read_idcode("IDCODE after five TMS-high edges from Exit2-DR");

    // Unused codes act as BYPASS
    other_codes = '{4'b0000, 4'b0110, 4'b1011, 4'b1110};
    foreach (other_codes[i]) begin
      tap_ir_scan(other_codes[i]);
      tap_dr_scan(3, 128'(random_word()), value);
    end

    // SCAN_SETUP is one bit long, and the last bit shifted in is zero so that TEST_MODE stays clear
    tap_ir_scan(IR_SCAN_SETUP);
    tap_dr_scan(3, 128'b011, value);

    // MBIST_STATUS is 82 bits long and reads zero before any run
    tap_ir_scan(IR_MBIST_STATUS);
    tap_dr_scan(86, {random_word(), random_word(), random_word(), random_word()}, value);
    if (value[81:0] !== '0) report_error($sformatf("MBIST_STATUS before any run %h, expected zero", value[81:0]));

    // TRST with TCK parked low and high
    tap_trst_parked(1'b0, "TRST with TCK parked low");
    tap_trst_parked(1'b1, "TRST with TCK parked high");

    // Every arc of the state machine was taken
    missing = 0;
    for (int state = 0; state < 16; state++) begin
      for (int tms = 0; tms < 2; tms++) begin
        if (!arc_seen[state][tms]) begin
          missing++;
          $display("arc from %s with TMS %0d not taken", tap_state_t'(state), tms);
        end
      end
    end
    if (missing != 0) report_error($sformatf("%0d arcs of the TAP state machine not taken", missing));
  endtask

  // BIST from the TAP in mid-traffic, with a stalled result
  bit bist_trigger = 1'b0;
  bit bist_started = 1'b0;

  task automatic test_bist();
    logic [81:0] status;
    logic [79:0] faulty_macros;
    logic [31:0] value;
    bit resp;
    longint cycles;
    longint start_cycle;
    int tag_a;
    int tag_b;
    int tag_c;
    int tag_d;
    /*verilator unroll_disable*/
    if (!set_count.exists("converge")) return;
    bist_read_status(status);
    if (status !== '0) report_error($sformatf("MBIST_STATUS %h before any run", status));
    snap_gap_percent = 0;
    ready_stall_percent = 0;

    // A's result stalls after beat 3, B waits for its grant and C waits with its beat 44
    bist_arm();
    bist_trigger = 1'b0;
    bist_started = 1'b0;
    fork
      begin
        while (!bist_trigger) tap_walk("0");
        tap_walk("110");
        bist_start_time = $realtime;
        bist_started = 1'b1;
      end
      begin
        ready_stall_after = 3;
        tag_a = queue_frame(find_frame("converge", 0, 2, 1'b1), FRAME_GOOD, SNAP_BEATS, 1'b1);
        tag_b = queue_frame(find_frame("converge", 6, 16, 1'b1), FRAME_GOOD, SNAP_BEATS, 1'b0);
        tag_c = queue_frame(set_frame("converge", 5), FRAME_GOOD, SNAP_BEATS, 1'b1);
        tag_d = queue_frame(set_frame("converge", 7), FRAME_GOOD, SNAP_BEATS, 1'b1);
        wait_tag_beat(tag_c, 43, 3000);
        wait_core(60);
        if (!ready_hold) report_error("the first result did not stall after beat 3");
        if (tag_beats_sent[tag_b] != SNAP_BEATS) report_error("the second frame was not loaded before the BIST start");
        if (tag_beats_sent[tag_c] != 44) begin
          report_error($sformatf("third frame: %0d beats accepted while the frame before it waited for its grant, expected 44", tag_beats_sent[tag_c]));
        end
        tag_interrupted[tag_c] = 1'b1;
        bist_trigger = 1'b1;
        wait (bist_started == 1'b1);
        start_cycle = core_cycle;
        wait_core(300);
        ahb_read(ADDR_STATUS, value, resp);
        if (resp || value[1] !== 1'b1) report_error($sformatf("STATUS %h during BIST, BIST_RUNNING expected", value));
        ready_hold = 1'b0;
      end
    join
    bist_wait_done("BIST in mid-traffic", '0, cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    wait_link_idle(4000);
    if (tag_last_cycle[tag_c] < start_cycle + 4000) begin
      report_error($sformatf("beat 44 of the interrupted snapshot accepted %0d cycles after the BIST start", tag_last_cycle[tag_c] - start_cycle));
    end
    check_counters("after BIST in mid-traffic");
    ahb_expect_read(ADDR_STATUS, 32'h1, "STATUS after the interrupted snapshot");

    // The status holds through the frame decoded after the run
    bist_read_status(status);
    if (status[1:0] !== 2'b11 || status[81:2] !== '0) report_error($sformatf("MBIST_STATUS %h after a clean frame, expected done and pass", status));

    // A run with two faulty macros
    // Engine 2 check macro 2 has a bit stuck at 0 in a word above 63. Engine 5 LLR macro 4 has a
    // coupling fault from word 41 to word 40, which March C- finds only in its descending elements.
    fakeregfile_128x64_fault::fault_kind = fakeregfile_128x64_fault::FAULT_STUCK;
    fakeregfile_128x64_fault::fault_engine = 2;
    fakeregfile_128x64_fault::fault_macro = 2;
    fakeregfile_128x64_fault::fault_word = 100;
    fakeregfile_128x64_fault::fault_bit = 37;
    fakeregfile_128x64_fault::fault_value = 1'b0;
    fakeregfile_64x64_fault::fault_kind = fakeregfile_64x64_fault::FAULT_COUPLING;
    fakeregfile_64x64_fault::fault_engine = 5;
    fakeregfile_64x64_fault::fault_macro = 4;
    fakeregfile_64x64_fault::fault_aggressor = 41;
    fakeregfile_64x64_fault::fault_word = 40;
    fakeregfile_64x64_fault::fault_bit = 17;
    faulty_macros = '0;
    faulty_macros[10 * 2 + 7 + 2] = 1'b1;
    faulty_macros[10 * 5 + 4] = 1'b1;
    bist_start();
    bist_wait_done("BIST with two faulty macros", faulty_macros, cycles);
    fakeregfile_128x64_fault::fault_kind = fakeregfile_128x64_fault::FAULT_NONE;
    fakeregfile_64x64_fault::fault_kind = fakeregfile_64x64_fault::FAULT_NONE;

    // A core reset clears done and the fail bits
    core_reset_pulse(20);
    #100;
    bist_read_status(status);
    if (status !== '0) report_error($sformatf("MBIST_STATUS %h after a core reset, expected zero", status));
  endtask

  // BIST start swept across the offer of beat 44
  // In the idle setting B loads alone. In the decoding setting A decodes at the cap of four and B's beat 44
  // waits for A's decision. The TCK edge that enters Run-Test/Idle with MBIST_START is placed at a given
  // offset from the edge where snap_ready rises for beat 44, which a pass without BIST finds. Offsets sit
  // half a step off the whole cycles, because a TCK edge at the instant of a core edge is ordered
  // arbitrarily in simulation. A whole run takes about 5,300 core cycles, so each step reads the counters
  // while its run is in progress and ends the run with the core reset that starts the next step.
  localparam int SWEEP_FIRST = -16;
  localparam int SWEEP_LAST = -1;
  localparam int SWEEP_DIVISION = 4;
  localparam int SWEEP_RESET_CYCLES = 4;
  localparam int CORE_RESET_STAGE_CYCLES = 20;

  // Cycles from the start edge to the reads. They cover the two-flop start synchronizer, a readout that
  // finishes before the run (21 cycles) and the 4 cycles in which a register follows its port event.
  localparam int SWEEP_STOP_MARGIN = 32;

  string sweep_setting_names [2] = '{"idle", "decoding"};
  int sweep_first = SWEEP_FIRST;
  int sweep_last = SWEEP_LAST;
  int sweep_division = SWEEP_DIVISION;
  int sweep_tag_a = -1;
  int sweep_tag_b = -1;
  bit sweep_link_watch = 1'b0;

  always @(posedge core_clk) begin
    if (sweep_link_watch && snap_ready !== 1'b0) report_error("snap_ready high while a BIST run holds the link");
  end

  // A core reset, which also ends a run in progress
  task automatic sweep_reset(output longint release_cycle, output realtime release_edge);
    sweep_link_watch = 1'b0;
    core_reset_assert();
    release_cycle = core_cycle + SWEEP_RESET_CYCLES;
    while (core_cycle < release_cycle) @(posedge core_clk);
    release_edge = $realtime;
    #(core_high_ns / 2.0);
    core_reset_release();
  endtask

  task automatic sweep_load(input int setting);
    sweep_tag_a = -1;
    if (setting == 1) sweep_tag_a = queue_frame(find_frame("converge", 16, 16, 1'b1), FRAME_GOOD, SNAP_BEATS, 1'b1);
    sweep_tag_b = queue_frame(set_frame("converge", 5), FRAME_GOOD, SNAP_BEATS, 1'b0);
  endtask

  // With MBIST_START held in Run-Test/Idle across the reset, no run may start when the reset ends
  task automatic sweep_check_no_restart(input string what);
    if (model_state != RTI || model_ir != IR_MBIST_START) return;
    while (core_side_expect() != RESP_OKAY) @(posedge ahb_hclk);
    ahb_clear();
    ahb_add(1'b0, ADDR_STATUS, 32'h0);
    ahb_list[0].expect_resp = RESP_OKAY;
    ahb_execute();
    if (ahb_list[0].rdata[1:0] !== 2'b00) begin
      report_error($sformatf("%s: STATUS %h after a core reset with MBIST_START held in Run-Test/Idle, expected BIST_RUNNING and MALFORMED clear",
                             what, ahb_list[0].rdata));
    end
  endtask

  // Cycles from the release edge to the edge where snap_ready rises for B's beat 44
  task automatic sweep_find_offer(input int setting, output longint offer_offset);
    longint release_cycle;
    realtime release_edge;
    sweep_reset(release_cycle, release_edge);
    sweep_load(setting);
    fork
      sweep_check_no_restart($sformatf("BIST sweep, %s, pass without BIST", sweep_setting_names[setting]));
      wait_tag_beat(sweep_tag_b, SNAP_BEATS - 1, 2000);
    join
    offer_offset = tag_last_cycle[sweep_tag_b] - 1 - release_cycle;
  endtask

  // Stretches one low phase of TCK so that a rising edge falls at edge_time, then walks from Pause-DR or
  // Run-Test/Idle so that Run-Test/Idle is entered at that edge. From Run-Test/Idle the walk comes back
  // through Update-DR, which starts a run while MBIST_START stays loaded. A longer TCK cycle is legal,
  // and only the core clock sets the offsets that matter here.
  task automatic bist_start_at(input realtime edge_time);
    realtime next_rise;
    string path;
    path = (model_state == RTI) ? "10110" : "110";
    next_rise = last_tck_rise + TCK_PERIOD_NS;
    tck_stretch = edge_time - next_rise - TCK_PERIOD_NS * $floor((edge_time - next_rise) / TCK_PERIOD_NS);
    tap_walk("0");
    while (last_tck_rise + real'(path.len()) * TCK_PERIOD_NS < edge_time - 1.0) tap_walk("0");
    tap_walk(path);
    bist_start_time = last_tck_rise;
    if (model_state != RTI || bist_start_time < edge_time - 0.002 || bist_start_time > edge_time + 0.002) begin
      report_error($sformatf("Run-Test/Idle entered at %0.3f ns in %s, planned at %0.3f ns", bist_start_time, model_state.name(), edge_time));
    end
  endtask

  task automatic sweep_step(input int setting, input longint offer_offset, input int step, output bit beat44_before);
    longint release_cycle;
    realtime release_edge;
    real offset;
    string what;
    string side;
    string status_expected;
    bit mismatch;
    /*verilator unroll_disable*/
    offset = (real'(step) + 0.5) / real'(sweep_division);
    what = $sformatf("BIST sweep, %s, start at %0.3f cycles", sweep_setting_names[setting], offset);
    sweep_reset(release_cycle, release_edge);
    sweep_load(setting);

    // The TAP leaves Run-Test/Idle only after the reset stage has ended
    fork
      sweep_check_no_restart(what);
      begin
        while (core_cycle < release_cycle + CORE_RESET_STAGE_CYCLES + 4) @(posedge core_clk);
        bist_start_at(release_edge + (real'(offer_offset) + offset) * (core_high_ns + core_low_ns));
      end
    join

    // Link stopped, and counters and STATUS read during the run
    wait_core(SWEEP_STOP_MARGIN);
    sweep_link_watch = 1'b1;
    beat44_before = tag_last_cycle[sweep_tag_b] >= 0;
    if (beat44_before && tag_last_cycle[sweep_tag_b] != release_cycle + offer_offset + 1) begin
      report_error($sformatf("%s: beat 44 taken %0d cycles after the release, %0d without BIST", what,
                             tag_last_cycle[sweep_tag_b] - release_cycle, offer_offset + 1));
    end
    ahb_clear();
    ahb_add(1'b0, ADDR_FRAMES_IN, 32'h0);
    ahb_add(1'b0, ADDR_MALFORMED, 32'h0);
    ahb_add(1'b0, ADDR_STATUS, 32'h0);
    for (int i = 0; i < 3; i++) ahb_list[i].expect_resp = RESP_OKAY;
    ahb_execute();

    // BUSY is checked only where the specification fixes it, for B abandoned with idle engines
    mismatch = ahb_list[0].rdata !== bench_frames_in || ahb_list[1].rdata !== bench_malformed || ahb_list[2].rdata[1:0] !== {1'b1, bench_malformed != 0};
    status_expected = "BIST_RUNNING";
    if (setting == 0 && beat44_before) begin
      if (ahb_list[2].rdata[2] !== 1'b0) mismatch = 1'b1;
      status_expected = "BIST_RUNNING and BUSY clear";
    end
    side = beat44_before ? "before the run" : "cut";
    if (mismatch) begin
      report_error($sformatf("%s, beat 44 %s: FRAMES_IN %0d MALFORMED %0d STATUS %h during the run, port %0d %0d with %s",
                             what, side, ahb_list[0].rdata, ahb_list[1].rdata, ahb_list[2].rdata,
                             bench_frames_in, bench_malformed, status_expected));
    end
  endtask

  task automatic test_bist_sweep();
    longint offer_offset [2];
    longint release_cycle;
    realtime release_edge;
    bit taken_before;
    int steps;
    int before_count [2];
    int cut_count [2];
    /*verilator unroll_disable*/
    if (!set_count.exists("converge")) return;
    void'($value$plusargs("sweep_first=%d", sweep_first));
    void'($value$plusargs("sweep_last=%d", sweep_last));
    void'($value$plusargs("sweep_division=%d", sweep_division));
    steps = sweep_last - sweep_first + 1;
    watchdog_ns = $realtime + real'(2 * steps) * 2000.0 + 10000.0;
    snap_gap_percent = 0;
    ready_stall_percent = 0;
    ready_long_permille = 0;
    bist_arm();
    for (int setting = 0; setting < 2; setting++) begin
      before_count[setting] = 0;
      cut_count[setting] = 0;
      sweep_find_offer(setting, offer_offset[setting]);
      for (int step = sweep_first; step <= sweep_last; step++) begin
        sweep_step(setting, offer_offset[setting], step, taken_before);
        if (taken_before) before_count[setting]++;
        else cut_count[setting]++;
      end
    end

    // The last run ends with a core reset too
    sweep_reset(release_cycle, release_edge);
    sweep_check_no_restart("BIST sweep, end");

    $display("BIST start sweep: %0d steps a setting from %0.3f to %0.3f cycles; idle, offer %0d cycles after the release: %0d before the run, %0d cut; decoding, offer %0d: %0d before, %0d cut",
             steps, (real'(sweep_first) + 0.5) / real'(sweep_division), (real'(sweep_last) + 0.5) / real'(sweep_division), offer_offset[0], before_count[0], cut_count[0],
             offer_offset[1], before_count[1], cut_count[1]);
    for (int setting = 0; setting < 2; setting++) begin
      if (before_count[setting] == 0 || cut_count[setting] == 0) begin
        report_error($sformatf("BIST sweep, %s: the start never landed on both sides of beat 44", sweep_setting_names[setting]));
      end
    end
  endtask

  // Core reset alone in mid-traffic, with AHB accesses during it, and in each cycle of a counter read
  task automatic test_reset_core();
    logic [81:0] status;
    longint start;
    int okay_count;
    int error_responses;
    realtime offsets [2];
    /*verilator unroll_disable*/
    if (!set_count.exists("converge") || !set_count.exists("cap1")) return;

    // In mid-traffic, in the middle of a result
    snap_gap_percent = 0;
    ready_stall_percent = 20;
    for (int i = 0; i < 4; i++) void'(queue_frame(set_frame("converge", 3 * i), FRAME_GOOD, SNAP_BEATS, 1'b1));
    start = core_cycle;
    while (!(bench_results >= 1 && result_beat == 5)) begin
      @(posedge core_clk);
      if (core_cycle - start > 4000) begin
        report_error("no second result reached beat 5");
        break;
      end
    end
    core_reset_assert();
    fork
      begin
        wait_hclk(6);
        ahb_clear();
        ahb_add(1'b0, ADDR_FRAMES_IN, 32'h0);
        ahb_list[0].expect_resp = RESP_ERROR;
        ahb_add(1'b1, ADDR_STATUS, 32'h1);
        ahb_list[1].expect_resp = RESP_ERROR;
        ahb_add_read_check(ADDR_ID, ID_VALUE);
        ahb_add(1'b1, ADDR_CONFIG, 32'h1);
        ahb_add_read_check(ADDR_CONFIG, 32'h1);
        ahb_add(1'b0, ADDR_MALFORMED, 32'h0);
        ahb_list[5].expect_resp = RESP_ERROR;
        ahb_execute();
      end
      begin
        wait_core(4);
        void'(queue_frame(set_frame("cap1", 0), FRAME_GOOD, SNAP_BEATS, 1'b1));
      end
      wait_core(80);
    join
    core_reset_release();

    // The snapshot offered during the reset is taken after it and decoded at the cap written meanwhile
    wait_link_idle(3000);
    check_counters("after a core reset in mid-traffic");
    write_config(32'h4);

    // Core reset of minimum length swept across a read of MALFORMED
    offsets = '{0.4, 1.7};
    okay_count = 0;
    error_responses = 0;
    ready_stall_percent = 0;
    for (int k = 0; k < 12; k++) begin
      void'(queue_frame(set_frame("converge", 0), FRAME_ONE, 1, 1'b0));
      wait_link_idle(500);
      wait_core(10);
      fork
        begin
          ahb_clear();
          ahb_add(1'b0, ADDR_MALFORMED, 32'h0);
          ahb_list[0].expect_resp = RESP_ANY;
          ahb_execute();
        end
        begin
          @(posedge ahb_hclk);
          wait_hclk(k);
          #(offsets[k % 2]);
          core_reset_pulse(4);
        end
      join
      if (!ahb_list[0].done) report_error($sformatf("read of MALFORMED with a core reset %0d cycles in did not complete", k));
      else if (ahb_list[0].resp) error_responses++;
      else begin
        okay_count++;
        if (ahb_list[0].rdata !== 32'h1 && ahb_list[0].rdata !== 32'h0) begin
          report_error($sformatf("read of MALFORMED with a core reset %0d cycles in: OKAY with %h, expected 1 or 0", k, ahb_list[0].rdata));
        end
      end
      #60;
      ahb_expect_read(ADDR_MALFORMED, 32'h0, "MALFORMED after a core reset");
    end
    $display("core reset across a counter read: %0d OKAY, %0d ERROR", okay_count, error_responses);

    // A BIST run is abandoned by a core reset, and the link works afterwards
    bist_start();
    wait_core(1000);
    core_reset_pulse(20);
    #100;
    bist_read_status(status);
    if (status !== '0) report_error($sformatf("MBIST_STATUS %h after a core reset during BIST, expected zero", status));
    ahb_expect_read(ADDR_STATUS, 32'h0, "STATUS after a core reset during BIST");
    void'(queue_frame(set_frame("converge", 4), FRAME_GOOD, SNAP_BEATS, 1'b1));
    wait_link_idle(3000);
    check_counters("after a core reset during BIST");
  endtask

  // Fabric reset alone in mid-traffic, across a core-side access and after odd and even CONFIG writes
  task automatic test_reset_fabric();
    int probe;
    int cap1_frame;
    int writes [4][$];
    /*verilator unroll_disable*/
    if (!set_count.exists("converge") || !set_count.exists("cap1")) return;

    // In mid-traffic, with transfers from the first cycle after it
    ahb_write(ADDR_SCRATCH, 32'h1234_5678);
    write_config(32'h7);
    snap_gap_percent = 10;
    ready_stall_percent = 20;
    for (int i = 0; i < 4; i++) void'(queue_frame(set_frame("converge", 2 * i + 1), FRAME_GOOD, SNAP_BEATS, 1'b1));
    wait (bench_results >= 1);
    fabric_reset(3, 1'b1);
    wait_link_idle(4000);
    check_counters("after a fabric reset in mid-traffic");

    // Across a core-side read
    for (int k = 0; k < 12; k++) begin
      fork
        begin
          ahb_clear();
          ahb_add(1'b0, ADDR_FRAMES_IN, 32'h0);
          ahb_list[0].expect_resp = RESP_ANY;
          ahb_execute();
        end
        begin
          wait_hclk(k);
          fabric_reset(2, 1'b0);
        end
      join
      ahb_expect_read(ADDR_FRAMES_IN, bench_frames_in, "FRAMES_IN after a fabric reset during a read");
      ahb_expect_read(ADDR_STATUS, 32'h0, "STATUS after a fabric reset during a read");
    end

    // After odd and even numbers of CONFIG writes the default cap of 4 is in force
    probe = find_frame("converge", 13, 16, 1'b1);
    cap1_frame = set_frame("cap1", 0);
    writes[0] = '{1};
    writes[1] = '{2, 1};
    writes[2] = '{3, 2, 1};
    writes[3] = '{2, 3, 2, 1};
    ready_stall_percent = 0;
    snap_gap_percent = 0;
    foreach (writes[n]) begin
      ahb_clear();
      foreach (writes[n][i]) ahb_add(1'b1, ADDR_CONFIG, writes[n][i]);
      ahb_execute();
      #60;
      void'(queue_frame(cap1_frame, FRAME_GOOD, SNAP_BEATS, 1'b1));
      wait_link_idle(2000);
      fabric_reset(2, 1'b0);
      ahb_expect_read(ADDR_CONFIG, 32'h4, "CONFIG after a fabric reset");
      #100;
      void'(queue_frame(probe, FRAME_GOOD, SNAP_BEATS, 1'b1));
      wait_link_idle(2000);
    end
    check_counters("after the CONFIG cases");
  endtask

  // TAP reset alone in mid-traffic and during a BIST run started from idle (the tap run has TRST with TCK parked)
  task automatic test_reset_tap();
    logic [127:0] value;
    longint cycles;
    /*verilator unroll_disable*/
    if (!set_count.exists("converge")) return;

    // In mid-traffic and in the middle of a data register scan
    snap_gap_percent = 10;
    ready_stall_percent = 20;
    for (int i = 0; i < 4; i++) void'(queue_frame(set_frame("converge", 4 * i + 2), FRAME_GOOD, SNAP_BEATS, 1'b1));
    wait (bench_results >= 1);
    tap_ir_scan(IR_BYPASS);
    tap_walk("100");
    fork
      tap_walk("0000000000");
      begin
        #63.7;
        tap_trst_pulse(10.0);
      end
    join
    expect_state(RTI, "TRST in mid-scan");
    tap_read_idcode("IDCODE after TRST in mid-scan");
    tap_ir_scan(IR_BYPASS);
    fork
      tap_dr_scan(64, {4{random_word()}}, value);
      begin
        #(217.9 + real'(random_word() % 200));
        tap_trst_pulse(10.0);
      end
    join
    tap_read_idcode("IDCODE after TRST during a scan");
    wait_link_idle(4000);
    check_counters("after TRST in mid-traffic");

    // A BIST run from idle continues through TRST and is followed by a clean frame
    bist_start();
    wait_core(500);
    #3.3;
    tap_trst_pulse(10.0);
    expect_state(TLR, "TRST during BIST");
    bist_wait_done("BIST from idle across a TRST", '0, cycles);
    $display("FIGURE bist_idle_cycles %0d", cycles);
    void'(queue_frame(set_frame("converge", 1), FRAME_GOOD, SNAP_BEATS, 1'b1));
    wait_link_idle(3000);
    check_counters("after BIST");
  endtask

  // Random traffic on all three ports
  bit random_stop = 1'b0;

  task automatic random_ahb_traffic();
    logic [11:0] core_addresses [5];
    /*verilator unroll_disable*/
    core_addresses = '{ADDR_STATUS, ADDR_FRAMES_IN, ADDR_RESULTS, ADDR_CONVERGED, ADDR_MALFORMED};
    while (!random_stop) begin
      if (!ahb_hresetn || ahb_reserved) begin
        @(posedge ahb_hclk);
        continue;
      end
      ahb_clear();
      for (int i = random_range(1, 4); i > 0; i--) begin
        case (random_word() % 9)
          0: ahb_add(1'b1, ADDR_SCRATCH, random_word());
          1: ahb_add(1'b0, ADDR_SCRATCH, 32'h0);
          2: ahb_add(1'b0, ADDR_ID, 32'h0);
          3: ahb_add(1'b1, ADDR_CONFIG, (random_word() & 32'hFFFF_FFF8) | random_range(4, 7));
          4: ahb_add(1'b0, ADDR_CONFIG, 32'h0);
          5: ahb_add(1'b0, core_addresses[random_word() % 5], 32'h0);
          6: ahb_add_full(1'b1, HTRANS_NONSEQ, random_bit(), 3'b000, ADDR_SCRATCH, random_word());
          7: ahb_add(random_bit(), 12'h100 + 12'(4 * random_range(0, 200)), random_word());
          default: ahb_add_full(random_bit(), HTRANS_IDLE, 1'b1, HSIZE_WORD, ADDR_SCRATCH, random_word());
        endcase
      end
      ahb_execute();
      wait_hclk(random_range(0, 5));
    end
  endtask

  // Data register scans only, so that no TMS sequence cut by TRST can load MBIST_START or SCAN_SETUP
  task automatic random_tap_traffic();
    logic [127:0] value;
    /*verilator unroll_disable*/
    while (!random_stop) tap_dr_scan(random_range(1, 40), {4{random_word()}}, value);
  endtask

  // Minimum-length resets, alone and together, at a random time in random traffic
  task automatic test_reset_min();
    logic [3:0] codes [5];
    int count;
    int kind;
    string kinds [4];
    /*verilator unroll_disable*/
    if (!set_count.exists("converge")) return;
    count = set_count["converge"];
    codes = '{IR_IDCODE, IR_BYPASS, IR_MBIST_STATUS, 4'b0011, 4'b1100};
    kinds = '{"core", "fabric", "TAP", "all three"};

    for (int iteration = 0; iteration < 4; iteration++) begin
      kind = (iteration + int'(seed)) % 4;
      snap_gap_percent = random_range(0, 30);
      ready_stall_percent = random_range(0, 30);
      tap_ir_scan(codes[random_word() % 5]);
      random_stop = 1'b0;
      for (int i = 0; i < 3; i++) void'(queue_frame(set_frame("converge", random_word() % count), FRAME_GOOD, SNAP_BEATS, 1'b1));
      fork
        random_ahb_traffic();
        random_tap_traffic();
        begin
          wait_core(random_range(100, 1200));
          $display("iteration %0d: %s reset at %0.3f ns", iteration, kinds[kind], $realtime);
          case (kind)
            0: core_reset_pulse(4);
            1: fabric_reset(2, 1'b1);
            2: begin
              #(real'(random_word() % 20000) / 1000.0);
              tap_trst_pulse(10.0);
            end
            default: fork
              core_reset_pulse(4);
              begin
                #(real'(random_word() % 4000) / 1000.0);
                fabric_reset(2, 1'b1);
              end
              begin
                #(real'(random_word() % 6000) / 1000.0);
                tap_trst_pulse(10.0);
              end
            join
          endcase
          random_stop = 1'b1;
        end
      join

      // Correct operation afterwards
      if (kind == 0 || kind == 3) void'(queue_frame(set_frame("converge", random_word() % count), FRAME_GOOD, SNAP_BEATS, 1'b1));
      wait_link_idle(10000);
      #60;
      check_counters($sformatf("after iteration %0d", iteration));
      ahb_clear();
      ahb_add(1'b0, ADDR_ID, 32'h0);
      ahb_add(1'b0, ADDR_CONFIG, 32'h0);
      ahb_add(1'b0, ADDR_SCRATCH, 32'h0);
      ahb_execute();
      tap_goto_idle();
      tap_read_idcode($sformatf("IDCODE after iteration %0d", iteration));
    end
  endtask

  // Start-up and run selection
  // Each run has its own process, which keeps every compiled coroutine small.
  string set_names [$];
  bit test_started = 1'b0;
  bit test_finished = 1'b0;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      watchdog_ns = 10000.0;
      test_workload();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "cases") begin
      watchdog_ns = 25000.0;
      test_cases();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "link") begin
      watchdog_ns = 40000.0;
      test_link();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ahb") begin
      watchdog_ns = 25000.0;
      test_ahb();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "tap") begin
      watchdog_ns = 25000.0;
      test_tap();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "bist") begin
      watchdog_ns = 25000.0;
      test_bist();
      test_bist_sweep();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core") begin
      watchdog_ns = 15000.0;
      test_reset_core();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_fabric") begin
      watchdog_ns = 15000.0;
      test_reset_fabric();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_tap") begin
      watchdog_ns = 20000.0;
      test_reset_tap();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_min") begin
      watchdog_ns = 25000.0;
      test_reset_min();
      test_finished = 1'b1;
    end
  end

  initial begin
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    tap_trst_n = 1'b1;
    snap_valid = 1'b0;
    snap_last = 1'b0;
    snap_data = '0;
    res_ready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = HTRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = HSIZE_WORD;
    ahb_hburst = 3'b000;
    ahb_hprot = 4'b0011;
    ahb_hwdata = '0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    #0.01;
    random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
    void'(random_word());
    $display("run %s, seed %0d, core period %0.3f ns (%0.3f high, %0.3f low)", test_name, seed, period_ns, core_high_ns, core_low_ns);

    for (int state = 0; state < 16; state++) begin
      arc_seen[state][0] = 1'b0;
      arc_seen[state][1] = 1'b0;
    end

    // All three resets together at power-up
    #0.5;
    tap_trst_pulse(30.0);
    tdo_monitor_on = 1'b1;
    #10;
    @(posedge ahb_hclk);
    #(DRIVE_DELAY);
    ahb_hresetn = 1'b1;
    @(posedge core_clk);
    #(core_high_ns / 2.0);
    core_rst_n = 1'b1;
    core_reset_rise = $realtime;
    link_checks_on = 1'b1;
    ahb_checks_on = 1'b1;
    #60;

    // Test data
    case (test_name)
      "workload": set_names = '{"workload"};
      "cases": set_names = '{"converge", "ties", "never", "saturate", "patterns", "strong", "layers"};
      "ahb": set_names = '{"converge", "cap1", "cap2", "cap3", "ranking"};
      "reset_core", "reset_fabric": set_names = '{"converge", "cap1"};
      "tap": set_names = '{};
      default: set_names = '{"converge"};
    endcase
    foreach (set_names[i]) load_set(set_names[i]);
    if (!(test_name inside {"workload", "cases", "link", "ahb", "tap", "bist", "reset_core", "reset_fabric", "reset_tap", "reset_min"})) begin
      report_error($sformatf("no run named %s", test_name));
      finish_run();
    end

    test_started = 1'b1;
    wait (test_finished);
    wait_core(20);
    if (lost_beats != 0) $display("%0d snapshot beats were taken in the edges before a core reset", lost_beats);
    finish_run();
  end

endmodule
