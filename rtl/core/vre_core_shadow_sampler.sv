module vre_core_shadow_sampler (
  input  logic             clk,
  input  logic [3:0][63:0] read_data,
  input  logic [2:0]       column,
  input  logic [1:0]       odd,
  input  logic [2:0][5:0]  fraction,
  output logic [7:0]       value
);

  // wait for the bank read
  logic [2:0]      column_read;
  logic [1:0]      odd_read;
  logic [2:0][5:0] fraction_read;

  always_ff @(posedge clk) begin
    column_read   <= column;
    odd_read      <= odd;
    fraction_read <= fraction;
  end

  // both x neighbours from each bank row
  logic [3:0][1:0][7:0] bank_pair;
  logic [1:0]           odd_data;
  logic [2:0][5:0]      fraction_data;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_pair[b][0] <= read_data[b][8*column_read +: 8];
      bank_pair[b][1] <= read_data[b][8*(column_read + 3'd1) +: 8];
    end
    odd_data      <= odd_read;
    fraction_data <= fraction_read;
  end

  // corners in (dz, dy, dx) order
  logic [7:0][7:0] corner;

  always_comb begin
    for (int d = 0; d < 8; d++)
      corner[d] = bank_pair[2'(d >> 1) ^ odd_data][d % 2];
  end

  vre_core_trilinear u_trilinear (
    .clk      (clk),
    .corner   (corner),
    .fraction (fraction_data),
    .value    (value)
  );

endmodule
