module vre_core_echo_sampler
  import vre_core_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic [7:0][63:0] read_data,
  input  logic [1:0][2:0]  lane,
  input  logic [2:0]       odd,
  input  logic [2:0][5:0]  fraction,
  input  sample_tag_t      tag_in,
  output logic [7:0]       value,
  output sample_tag_t      tag_out
);

  // wait for the bank read
  logic [1:0][2:0] lane_read;
  logic [2:0]      odd_read;
  logic [2:0][5:0] fraction_read;
  sample_tag_t     tag_read;

  always_ff @(posedge clk) begin
    lane_read     <= lane;
    odd_read      <= odd;
    fraction_read <= fraction;
    tag_read      <= tag_in;
    if (!reset_n)
      tag_read.valid <= 1'b0;
  end

  // lane select at the bank outputs
  logic [7:0][7:0] bank_byte;
  logic [2:0]      odd_data;
  logic [2:0][5:0] fraction_data;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++)
      bank_byte[b] <= read_data[b][8*lane_read[b % 2] +: 8];
    odd_data      <= odd_read;
    fraction_data <= fraction_read;
  end

  // corners in (dz, dy, dx) order
  logic [7:0][7:0] corner;

  always_comb begin
    for (int d = 0; d < 8; d++)
      corner[d] = bank_byte[3'(d) ^ {odd_data[2], odd_data[1], odd_data[0]}];
  end

  vre_core_trilinear u_trilinear (
    .clk      (clk),
    .corner   (corner),
    .fraction (fraction_data),
    .value    (value)
  );

  // tag alongside the data and the interpolation tree
  sample_tag_t [6:0] tag_line;

  always_ff @(posedge clk) begin
    tag_line <= {tag_line[5:0], tag_read};
    if (!reset_n)
      for (int i = 0; i < 7; i++)
        tag_line[i].valid <= 1'b0;
  end

  assign tag_out = tag_line[6];

endmodule
