module vre_core_trilinear (
  input  logic            clk,
  input  logic [7:0][7:0] corner,
  input  logic [2:0][5:0] fraction,
  output logic [7:0]      value
);

  // fractions wait for their level of the tree
  logic [1:0][5:0] fraction_y;
  logic [3:0][5:0] fraction_z;

  always_ff @(posedge clk) begin
    fraction_y <= {fraction_y[0], fraction[1]};
    fraction_z <= {fraction_z[2:0], fraction[2]};
  end

  // along x, then y, then z
  logic [3:0][7:0] along_x;
  logic [1:0][7:0] along_y;

  for (genvar i = 0; i < 4; i++) begin : g_x
    vre_core_lerp u_lerp (
      .clk (clk),
      .a   (corner[2*i]),
      .b   (corner[2*i + 1]),
      .f   (fraction[0]),
      .y   (along_x[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : g_y
    vre_core_lerp u_lerp (
      .clk (clk),
      .a   (along_x[2*i]),
      .b   (along_x[2*i + 1]),
      .f   (fraction_y[1]),
      .y   (along_y[i])
    );
  end

  vre_core_lerp u_lerp_z (
    .clk (clk),
    .a   (along_y[0]),
    .b   (along_y[1]),
    .f   (fraction_z[3]),
    .y   (value)
  );

endmodule
