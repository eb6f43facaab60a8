// Hub control: the AHB-Lite slave and registers, the TAP, the March C- BIST
// controller and the core reset control, with the crossings between them.
module crd_hub_control #(
  parameter logic [10:0] MANUFACTURER_ID = 11'h000
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  input  logic        tap_tck,
  input  logic        tap_trst_n,
  input  logic        tap_tms,
  input  logic        tap_tdi,
  output logic        tap_tdo,
  output logic        tap_tdo_en,

  input  logic        scan_en,
  output logic        test_mode,

  output logic        core_port_reset,
  output logic        core_reset,
  output logic [2:0]  core_iter_cap,

  input  logic        event_frame_in,
  input  logic        event_result,
  input  logic        event_converged,
  input  logic        event_malformed,
  input  logic        core_busy,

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

  logic        core_in_reset;
  logic        config_request;
  logic [2:0]  config_hold;
  logic        config_acknowledge;
  logic        register_request;
  logic [2:0]  register_address;
  logic        register_clear;
  logic        register_tag;
  logic        register_acknowledge;
  logic [31:0] register_data;
  logic        bist_start;
  logic        bist_done;
  logic [79:0] bist_fail_held;
  logic        bist_running;

  // fabric side
  crd_ahb_slave u_ahb_slave (
    .ahb_hclk             (ahb_hclk),
    .ahb_hresetn          (ahb_hresetn),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .config_request       (config_request),
    .config_hold          (config_hold),
    .config_acknowledge   (config_acknowledge),
    .register_request     (register_request),
    .register_address     (register_address),
    .register_clear       (register_clear),
    .register_tag         (register_tag),
    .register_acknowledge (register_acknowledge),
    .register_data        (register_data),
    .core_in_reset        (core_in_reset)
  );

  // core side
  crd_reset_control u_reset_control (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .core_port_reset (core_port_reset),
    .core_reset      (core_reset),
    .core_in_reset   (core_in_reset)
  );

  crd_core_regs u_core_regs (
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .config_request       (config_request),
    .config_hold          (config_hold),
    .config_acknowledge   (config_acknowledge),
    .core_iter_cap        (core_iter_cap),
    .register_request     (register_request),
    .register_address     (register_address),
    .register_clear       (register_clear),
    .register_tag         (register_tag),
    .register_acknowledge (register_acknowledge),
    .register_data        (register_data),
    .event_frame_in       (event_frame_in),
    .event_result         (event_result),
    .event_converged      (event_converged),
    .event_malformed      (event_malformed),
    .core_busy            (core_busy),
    .core_bist_running    (bist_running)
  );

  crd_mbist u_mbist (
    .core_clk          (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .bist_fail_held    (bist_fail_held),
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
    .core_bist_running (bist_running)
  );

  assign core_bist_running = bist_running;

  // TCK side
  crd_tap #(
    .MANUFACTURER_ID (MANUFACTURER_ID)
  ) u_tap (
    .tap_tck    (tap_tck),
    .tap_trst_n (tap_trst_n),
    .tap_tms    (tap_tms),
    .tap_tdi    (tap_tdi),
    .tap_tdo    (tap_tdo),
    .tap_tdo_en (tap_tdo_en),
    .test_mode  (test_mode),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail_held)
  );

endmodule
