// One lane of the engine, for check row c of the layer being started. The lane
// finishes the previous layer on the Q just read (P' = Q + R_new), takes the
// rotated P' back, starts the current layer (Q = P' - R_old) and keeps the running
// minimum of its row. Its four record sets run on per-plane gated clocks.
module crd_lane
  import crd_pkg::*;
(
  input  logic        clk,

  // phase 2, cycle t+1
  input  logic [6:0]  llr_read,
  input  logic [4:0]  add_column,
  input  logic        add_first_pass,
  input  logic        add_readout,
  input  logic        add_memory_sign,
  input  logic        flip_force,
  input  logic        flip_pattern,
  output logic [6:0]  posterior,

  // rotation, cycle t+2
  input  logic [6:0]  rotated,

  // phase 1, cycle t+3
  input  logic [4:0]  sub_column,
  input  logic        sub_old_sign,
  output logic        q_sign,

  // running minimum and write-back, cycle t+4
  input  logic        update_first,
  input  logic [4:0]  update_column,
  input  logic        write_load,
  input  logic [6:0]  load_llr,
  output logic [6:0]  write_data,

  // record planes from the check memory, plane w from macro w mod 3
  input  logic [2:0]  check_read,
  input  logic [17:0] finished_select,
  input  logic [17:0] finished_clock,
  input  logic [17:0] old_clock,
  input  logic [17:0] prefetch_clock,
  input  logic        minimum_clock,
  output logic [17:0] finished_record
);

  logic [17:0] finished_q;
  logic [17:0] old_q;
  logic [17:0] minimum_q;
  logic [6:0]  posterior_q;
  logic [6:0]  rotated_q;
  logic [6:0]  q_value_q;
  logic [6:0]  write_data_q;

  function automatic logic [5:0] limit_message(input logic [5:0] magnitude);
    return (magnitude > 6'(MAX_MESSAGE)) ? 6'(MAX_MESSAGE) : magnitude;
  endfunction

  function automatic logic [6:0] clamp(input logic signed [7:0] value);
    if (value > 8'sd63)
      return 7'd63;
    else if (value < -8'sd63)
      return 7'h41;
    else
      return value[6:0];
  endfunction

  // phase 2
  logic [5:0]         finished_min1;
  logic [5:0]         finished_min2;
  logic [5:0]         new_magnitude;
  logic               new_negative;
  logic signed [7:0]  add_message;
  logic signed [7:0]  add_sum;
  logic [6:0]         add_result;

  // limit both minima before the column match
  assign finished_min1 = limit_message(finished_q[5:0]);
  assign finished_min2 = limit_message(finished_q[11:6]);
  assign new_magnitude = add_first_pass ? 6'd0
    : ((add_column == finished_q[16:12]) ? finished_min2 : finished_min1);
  assign new_negative = finished_q[17] ^ (add_readout ? add_memory_sign : llr_read[6]);
  assign add_message = $signed({2'b00, new_magnitude} ^ {8{new_negative}});
  assign add_sum = $signed({llr_read[6], llr_read}) + add_message + $signed({7'd0, new_negative});

  // pattern flips of pass 0 replace the value at magnitude 63
  always_comb begin
    if (flip_force)
      add_result = (llr_read[6] ^ flip_pattern) ? 7'h41 : 7'd63;
    else
      add_result = clamp(add_sum);
  end

  always_ff @(posedge clk) begin
    posterior_q <= add_result;
    rotated_q <= rotated;
  end

  assign posterior = posterior_q;

  // phase 1
  logic [5:0]         old_min1;
  logic [5:0]         old_min2;
  logic [5:0]         old_magnitude;
  logic               old_negative;
  logic signed [7:0]  sub_message;
  logic signed [7:0]  sub_difference;

  assign old_min1 = limit_message(old_q[5:0]);
  assign old_min2 = limit_message(old_q[11:6]);
  assign old_magnitude = (sub_column == old_q[16:12]) ? old_min2 : old_min1;
  assign old_negative = old_q[17] ^ sub_old_sign;
  assign sub_message = $signed({2'b00, old_magnitude} ^ {8{!old_negative}});
  assign sub_difference = $signed({rotated_q[6], rotated_q}) + sub_message + $signed({7'd0, !old_negative});

  always_ff @(posedge clk) begin
    q_value_q <= clamp(sub_difference);
  end

  assign q_sign = q_value_q[6];

  // running minimum; the first column starts from min1 = min2 = 63, index 0, parity 0
  logic [5:0]  q_magnitude;
  logic [17:0] minimum_next;
  logic        below_min1;
  logic        below_min2;

  assign q_magnitude = q_value_q[6] ? 6'(-q_value_q) : q_value_q[5:0];
  assign below_min1 = update_first || (q_magnitude < minimum_q[5:0]);
  assign below_min2 = q_magnitude < minimum_q[11:6];

  always_comb begin
    minimum_next[17] = (minimum_q[17] && !update_first) ^ q_value_q[6];
    if (below_min1) begin
      minimum_next[5:0] = q_magnitude;
      minimum_next[11:6] = minimum_q[5:0] | {6{update_first}};
      minimum_next[16:12] = update_column;
    end else begin
      minimum_next[5:0] = minimum_q[5:0];
      minimum_next[11:6] = below_min2 ? q_magnitude : minimum_q[11:6];
      minimum_next[16:12] = minimum_q[16:12];
    end
  end

  always_ff @(posedge minimum_clock) begin
    minimum_q <= minimum_next;
  end

  // write-back data, or an LLR load beat
  always_ff @(posedge clk) begin
    write_data_q <= write_load ? load_llr : q_value_q;
  end

  assign write_data = write_data_q;

  // record sets
  for (genvar w = 0; w < 18; w++) begin : g_plane
    logic finished_bit_q;
    logic old_bit_q;

    always_ff @(posedge finished_clock[w]) begin
      finished_bit_q <= finished_select[w] ? check_read[w % 3] : minimum_next[w];
    end

    if (PREFETCH_PLANES[w]) begin : g_prefetched
      logic prefetch_bit_q;

      always_ff @(posedge prefetch_clock[w]) begin
        prefetch_bit_q <= check_read[w % 3];
      end

      always_ff @(posedge old_clock[w]) begin
        old_bit_q <= prefetch_bit_q;
      end
    end else begin : g_direct
      always_ff @(posedge old_clock[w]) begin
        old_bit_q <= check_read[w % 3];
      end
    end

    assign finished_q[w] = finished_bit_q;
    assign old_q[w] = old_bit_q;
  end

  assign finished_record = finished_q;

endmodule
