module vre_prop_reduce (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start,
  input  logic          beat_valid,
  input  logic [255:0]  beat_data,
  output logic          push,
  output logic [127:0]  push_data
);

  logic [1:0]  beat_index;
  logic [10:0] total [16];
  logic [10:0] sum   [16];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      beat_index <= 2'd0;
    end else if (beat_valid) begin
      beat_index <= beat_index + 1'b1;
    end
  end

  // a beat holds 32 bytes of one echo row, and four rows make the 2x2x2 blocks of 16 texels
  always_comb begin
    for (int t = 0; t < 16; t++) begin
      sum[t] = ((beat_index == 2'd0) ? 11'd0 : total[t]) +
               {3'b000, beat_data[16*t +: 8]} + {3'b000, beat_data[16*t + 8 +: 8]};
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      for (int t = 0; t < 16; t++) begin
        total[t] <= sum[t];
      end
    end
  end

  assign push = beat_valid & (beat_index == 2'd3);

  always_comb begin
    for (int t = 0; t < 16; t++) begin
      push_data[8*t +: 8] = sum[t][10:3];
    end
  end

endmodule
