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
  logic [15:0] centre_product;
  logic [17:0] edge_product;
  logic [17:0] corner_product;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] ramp_product;
  logic [19:0] blur_sum;
  logic [16:0] attenuation;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  blur;
  logic [7:0]  opacity;

  // neighbourhood sums and ramp offset
  always_ff @(posedge clk) begin
    centre     <= middle[15:8];
    edge_sum   <= {2'b00, middle[7:0]} + {2'b00, middle[23:16]} +
                  {2'b00, above[15:8]} + {2'b00, below[15:8]};
    corner_sum <= {2'b00, above[7:0]} + {2'b00, above[23:16]} +
                  {2'b00, below[7:0]} + {2'b00, below[23:16]};
    excess     <= (mean > ramp_low) ? mean - ramp_low : 8'd0;
  end

  // products
  always_ff @(posedge clk) begin
    centre_product <= centre * weight_centre;
    edge_product   <= edge_sum * weight_edge;
    corner_product <= corner_sum * weight_corner;
    ramp_product   <= excess * ramp_slope;
  end

  // rounding and clamps
  assign blur_sum = {4'h0, centre_product} + {2'b00, edge_product} + {2'b00, corner_product} + 20'd128;

  always_ff @(posedge clk) begin
    blur    <= (blur_sum[19:8] > 12'd255) ? 8'd255 : blur_sum[15:8];
    opacity <= (ramp_product[15:4] > 12'd255) ? 8'd255 : ramp_product[11:4];
  end

  // attenuation
  assign attenuation = {9'h000, blur} * (17'd256 - {9'h000, opacity});

  always_ff @(posedge clk) begin
    texel <= attenuation[15:8];
  end

endmodule
