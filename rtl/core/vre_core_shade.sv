module vre_core_shade
  import vre_core_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,
  input  logic [7:0]      opacity_lo,
  input  logic [7:0]      opacity_slope,
  input  logic [2:0][7:0] colour_lo,
  input  logic [2:0][7:0] colour_hi,
  input  logic [7:0]      ambient,
  input  logic [7:0]      diffuse,
  input  logic [7:0]      echo,
  input  logic [7:0]      shadow,
  input  sample_tag_t     tag_in,
  output logic [7:0]      alpha,
  output logic [2:0][7:0] lit,
  output sample_tag_t     tag_out,
  output logic            last_ahead
);

  // frame constants
  logic [15:0]             ramp_offset;
  logic [2:0][8:0]         colour_span;

  always_ff @(posedge clk) begin
    ramp_offset <= opacity_lo * opacity_slope;
    for (int c = 0; c < 3; c++)
      colour_span[c] <= {1'b0, colour_hi[c]} - {1'b0, colour_lo[c]};
  end

  // products
  logic signed [12:0]      ramp;
  logic [2:0][16:0]        colour_step;
  logic [7:0]              diffuse_light;
  sample_tag_t             tag_product;

  always_ff @(posedge clk) begin
    ramp <= 13'((signed'(17'(echo * opacity_slope)) - signed'(17'(ramp_offset))) >>> 4);
    for (int c = 0; c < 3; c++)
      colour_step[c] <= 17'(signed'(colour_span[c]) * signed'(9'(echo)));
    diffuse_light <= 8'((16'(diffuse) * 16'(shadow)) >> 8);
    tag_product   <= tag_in;
    if (!reset_n)
      tag_product.valid <= 1'b0;
  end

  // opacity, colour and light
  logic [7:0]      ramp_alpha;
  logic [2:0][7:0] sample_colour;
  logic [7:0]      light;
  logic [8:0]      light_sum;
  sample_tag_t     tag_ramp;

  assign light_sum = {1'b0, ambient} + {1'b0, diffuse_light};

  always_ff @(posedge clk) begin
    if (ramp < 0)
      ramp_alpha <= 8'd0;
    else if (ramp > 13'sd255)
      ramp_alpha <= 8'd255;
    else
      ramp_alpha <= ramp[7:0];
    for (int c = 0; c < 3; c++)
      sample_colour[c] <= colour_lo[c] + colour_step[c][15:8];
    light    <= light_sum[8] ? 8'd255 : light_sum[7:0];
    tag_ramp <= tag_product;
    if (!reset_n)
      tag_ramp.valid <= 1'b0;
  end

  assign last_ahead = tag_ramp.valid && tag_ramp.last;

  // lit colour
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++)
      lit[c] <= 8'((16'(sample_colour[c]) * 16'(light)) >> 8);
    alpha   <= ramp_alpha;
    tag_out <= tag_ramp;
    if (!reset_n)
      tag_out.valid <= 1'b0;
  end

endmodule
