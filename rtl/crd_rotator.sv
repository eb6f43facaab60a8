// Rotation of 64 elements: element c of the output is element (c + amount) mod 64 of the input
module crd_rotator #(
  parameter int WIDTH = 7
) (
  input  logic [64*WIDTH-1:0] data_in,
  input  logic [5:0]          amount,
  output logic [64*WIDTH-1:0] data_out
);

  logic [64*WIDTH-1:0] level [4];
  logic [3:0]          select [3];

  assign level[0] = data_in;

  // three levels of one-hot 4:1 selection, two amount bits each
  for (genvar k = 0; k < 3; k++) begin : g_level
    for (genvar v = 0; v < 4; v++) begin : g_select
      assign select[k][v] = (amount[2*k +: 2] == 2'(v));
    end

    for (genvar c = 0; c < 64; c++) begin : g_element
      assign level[k+1][WIDTH*c +: WIDTH] =
          ({WIDTH{select[k][0]}} & level[k][WIDTH*c +: WIDTH])
        | ({WIDTH{select[k][1]}} & level[k][WIDTH*((c + (1 << (2*k))) % 64) +: WIDTH])
        | ({WIDTH{select[k][2]}} & level[k][WIDTH*((c + (2 << (2*k))) % 64) +: WIDTH])
        | ({WIDTH{select[k][3]}} & level[k][WIDTH*((c + (3 << (2*k))) % 64) +: WIDTH]);
    end
  end

  assign data_out = level[3];

endmodule
