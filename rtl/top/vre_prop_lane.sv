module vre_prop_lane (
  input  logic         clk,
  input  logic [23:0]  above,
  input  logic [23:0]  middle,
  input  logic [23:0]  below,
  input  logic [7:0]   mean,
  input  logic [7:0]   ramp_low,
  input  logic [7:0]   ramp_slope,
  input  logic [7:0]   weight_centre,
  input  logic [7:0]   weight_edge,
  input  logic [7:0]   weight_corner,
  output logic [7:0]   texel
);

  logic [7:0]  centre;
  logic [9:0]  edge_sum;
  logic [9:0]  corner_sum;
  logic [7:0]  excess;
  logic [11:0] centre_low;
  logic [11:0] centre_high;
  logic [13:0] edge_low;
  logic [13:0] edge_high;
  logic [13:0] corner_low;
  logic [13:0] corner_high;
  logic [11:0] ramp_low_part;
  logic [11:0] ramp_high_part;
  logic [15:0] centre_product;
  logic [17:0] edge_product;
  logic [17:0] corner_product;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] ramp_product;
  logic [19:0] blur_sum;
  logic [16:0] attenuation;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  opacity;
  logic [7:0]  opacity_held;
  logic [7:0]  blur;

  // neighbourhood sums and ramp offset
  always_ff @(posedge clk) begin
    centre     <= middle[15:8];
    edge_sum   <= {2'b00, middle[7:0]} + {2'b00, middle[23:16]} +
                  {2'b00, above[15:8]} + {2'b00, below[15:8]};
    corner_sum <= {2'b00, above[7:0]} + {2'b00, above[23:16]} +
                  {2'b00, below[7:0]} + {2'b00, below[23:16]};
    excess     <= (mean > ramp_low) ? mean - ramp_low : 8'd0;
  end

  // products split at weight bit 4, so that each stage holds half a multiplier array
  always_ff @(posedge clk) begin
    centre_low     <= centre * weight_centre[3:0];
    centre_high    <= centre * weight_centre[7:4];
    edge_low       <= edge_sum * weight_edge[3:0];
    edge_high      <= edge_sum * weight_edge[7:4];
    corner_low     <= corner_sum * weight_corner[3:0];
    corner_high    <= corner_sum * weight_corner[7:4];
    ramp_low_part  <= excess * ramp_slope[3:0];
    ramp_high_part <= excess * ramp_slope[7:4];
  end

  assign ramp_product = {4'h0, ramp_low_part} + {ramp_high_part, 4'h0};

  always_ff @(posedge clk) begin
    centre_product <= {4'h0, centre_low} + {centre_high, 4'h0};
    edge_product   <= {4'h0, edge_low} + {edge_high, 4'h0};
    corner_product <= {4'h0, corner_low} + {corner_high, 4'h0};
    opacity        <= (ramp_product[15:4] > 12'd255) ? 8'd255 : ramp_product[11:4];
  end

  // rounding and clamp
  assign blur_sum = {4'h0, centre_product} + {2'b00, edge_product} + {2'b00, corner_product} + 20'd128;

  always_ff @(posedge clk) begin
    blur         <= (blur_sum[19:8] > 12'd255) ? 8'd255 : blur_sum[15:8];
    opacity_held <= opacity;
  end

  // attenuation
  assign attenuation = {9'h000, blur} * (17'd256 - {9'h000, opacity_held});

  always_ff @(posedge clk) begin
    texel <= attenuation[15:8];
  end

endmodule
