// AHB-Lite slave with the fabric-side registers and the fabric ends of the
// configuration and core-register crossings. Fabric registers answer with no
// wait state; core-side registers hold the bus while a request crosses to the
// core and back, and answer ERROR when the core is seen in reset. ahb_hresetn
// is deasserted synchronously by the system, so we use it as a plain
// synchronous reset and serve a transfer in the first cycle after it.
module crd_ahb_slave (
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // configuration crossing
  output logic        config_request,
  output logic [2:0]  config_hold,
  input  logic        config_acknowledge,

  // register crossing
  output logic        register_request,
  output logic [2:0]  register_address,
  output logic        register_clear,
  output logic        register_tag,
  input  logic        register_acknowledge,
  input  logic [31:0] register_data,

  // core reset flag
  input  logic        core_in_reset
);

  localparam logic [31:0] ID_VALUE = 32'h4352_4431;

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_LAST,
    CORE_SEND,
    CORE_WAIT,
    CORE_CHECK
  } state_t;

  logic        fabric_reset;
  logic        config_acknowledge_sync;
  logic        register_acknowledge_sync;
  logic        core_in_reset_sync;
  logic [2:0]  quiet_q;
  logic        quiet_done;

  logic [2:0]  config_q;
  logic [31:0] scratch_q;
  logic [2:0]  config_clamped;
  logic        config_send;
  logic        config_request_q;
  logic [2:0]  config_hold_q;

  state_t      state_q;
  state_t      state_next;
  logic        address_valid;
  logic        address_error;
  logic        core_side;
  logic [31:0] read_value;
  logic        write_config_q;
  logic        write_scratch_q;
  logic        core_write_q;
  logic [2:0]  core_address_q;
  logic        error_seen_q;
  logic        register_send;
  logic        register_request_q;
  logic [2:0]  register_address_q;
  logic        register_clear_q;
  logic        register_tag_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;

  assign fabric_reset = !ahb_hresetn;

  // synchronizers from the core
  crd_sync u_config_acknowledge_sync (
    .clk (ahb_hclk),
    .d   (config_acknowledge),
    .q   (config_acknowledge_sync)
  );

  crd_sync u_register_acknowledge_sync (
    .clk (ahb_hclk),
    .d   (register_acknowledge),
    .q   (register_acknowledge_sync)
  );

  crd_sync u_core_in_reset_sync (
    .clk (ahb_hclk),
    .d   (core_in_reset),
    .q   (core_in_reset_sync)
  );

  // The reset may have toggled a request whose holding register the core is
  // still copying. We wait 4 cycles after the reset before loading either
  // holding register again.
  always_ff @(posedge ahb_hclk) begin
    if (fabric_reset)
      quiet_q <= '0;
    else if (!quiet_done)
      quiet_q <= quiet_q + 3'd1;
  end

  assign quiet_done = quiet_q[2];

  // configuration, sent continuously
  always_comb begin
    if (config_q == 3'd0)
      config_clamped = 3'd1;
    else if (config_q > 3'd4)
      config_clamped = 3'd4;
    else
      config_clamped = config_q;
  end

  assign config_send = quiet_done && (config_acknowledge_sync == config_request_q);

  always_ff @(posedge ahb_hclk) begin
    if (fabric_reset)
      config_request_q <= 1'b0;
    else if (config_send)
      config_request_q <= !config_request_q;
  end

  always_ff @(posedge ahb_hclk) begin
    if (config_send)
      config_hold_q <= config_clamped;
  end

  assign config_request = config_request_q;
  assign config_hold = config_hold_q;

  // address phase decode
  assign address_valid = ahb_hsel && ahb_htrans[1] && ahb_hready;
  assign address_error = (ahb_hsize != 3'b010) || (ahb_haddr[1:0] != 2'b00);
  assign core_side = (ahb_haddr[11:5] == 7'd0) && ((ahb_haddr[4:2] == 3'd2) || ahb_haddr[4]);

  // fabric read data, forwarding a write that completes this cycle
  always_comb begin
    read_value = 32'd0;
    if (ahb_haddr[11:5] == 7'd0) begin
      case (ahb_haddr[4:2])
        3'd0:    read_value = ID_VALUE;
        3'd1:    read_value = {29'd0, write_config_q ? ahb_hwdata[2:0] : config_q};
        3'd3:    read_value = write_scratch_q ? ahb_hwdata : scratch_q;
        default: read_value = 32'd0;
      endcase
    end
  end

  // transfer state
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE, ERROR_LAST: begin
        state_next = IDLE;
        if (address_valid) begin
          if (address_error)
            state_next = ERROR_FIRST;
          else if (core_side && core_in_reset_sync)
            state_next = ERROR_FIRST;
          else if (core_side)
            state_next = CORE_SEND;
        end
      end
      ERROR_FIRST:
        state_next = ERROR_LAST;
      CORE_SEND: begin
        if (core_in_reset_sync)
          state_next = ERROR_FIRST;
        else if (register_send)
          state_next = CORE_WAIT;
      end
      CORE_WAIT: begin
        if (register_acknowledge_sync == register_request_q)
          state_next = CORE_CHECK;
      end
      CORE_CHECK: begin
        if (error_seen_q || core_in_reset_sync)
          state_next = ERROR_FIRST;
        else
          state_next = IDLE;
      end
      default:
        state_next = IDLE;
    endcase
  end

  always_ff @(posedge ahb_hclk) begin
    if (fabric_reset)
      state_q <= IDLE;
    else
      state_q <= state_next;
  end

  // response flops
  always_ff @(posedge ahb_hclk) begin
    if (fabric_reset) begin
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      hreadyout_q <= (state_next == IDLE) || (state_next == ERROR_LAST);
      hresp_q <= (state_next == ERROR_FIRST) || (state_next == ERROR_LAST);
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (fabric_reset)
      hrdata_q <= '0;
    else if (state_q == CORE_CHECK)
      hrdata_q <= register_data;
    else if (address_valid)
      hrdata_q <= read_value;
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

  // fabric register writes, in the data phase
  always_ff @(posedge ahb_hclk) begin
    if (fabric_reset) begin
      write_config_q <= 1'b0;
      write_scratch_q <= 1'b0;
    end else begin
      write_config_q <= address_valid && ahb_hwrite && !address_error && (ahb_haddr[11:2] == 10'd1);
      write_scratch_q <= address_valid && ahb_hwrite && !address_error && (ahb_haddr[11:2] == 10'd3);
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (fabric_reset) begin
      config_q <= 3'd4;
      scratch_q <= '0;
    end else begin
      if (write_config_q)
        config_q <= ahb_hwdata[2:0];
      if (write_scratch_q)
        scratch_q <= ahb_hwdata;
    end
  end

  // core-side access
  always_ff @(posedge ahb_hclk) begin
    if (fabric_reset) begin
      core_write_q <= 1'b0;
      core_address_q <= '0;
    end else if (address_valid && (state_q == IDLE || state_q == ERROR_LAST)) begin
      core_write_q <= ahb_hwrite;
      core_address_q <= ahb_haddr[4:2];
    end
  end

  // A reset that starts during the wait states may be seen a cycle apart from
  // the acknowledge, so we keep any sighting of the flag until the response.
  always_ff @(posedge ahb_hclk) begin
    if (fabric_reset || state_q == CORE_SEND)
      error_seen_q <= 1'b0;
    else if (core_in_reset_sync)
      error_seen_q <= 1'b1;
  end

  assign register_send = (state_q == CORE_SEND) && !core_in_reset_sync && quiet_done
                         && (register_acknowledge_sync == register_request_q);

  always_ff @(posedge ahb_hclk) begin
    if (fabric_reset)
      register_request_q <= 1'b0;
    else if (register_send)
      register_request_q <= !register_request_q;
  end

  // request holding register, no reset
  always_ff @(posedge ahb_hclk) begin
    if (register_send) begin
      register_address_q <= core_address_q;
      register_clear_q <= core_write_q && (core_address_q == 3'd2) && ahb_hwdata[0];
      register_tag_q <= !register_request_q;
    end
  end

  assign register_request = register_request_q;
  assign register_address = register_address_q;
  assign register_clear = register_clear_q;
  assign register_tag = register_tag_q;

endmodule
