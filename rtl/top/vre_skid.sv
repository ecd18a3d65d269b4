module vre_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_space,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             out_take;

  assign out_take = out_valid & out_ready;
  assign in_space = ~spare_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!out_valid || out_take) begin
        out_valid   <= spare_valid | in_valid;
        spare_valid <= 1'b0;
      end else if (in_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  logic out_clock;
  logic spare_clock;

  vre_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (!out_valid || out_take),
    .test_enable (scan_en),
    .gated_clock (out_clock)
  );

  vre_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (out_valid && !out_take && in_valid),
    .test_enable (scan_en),
    .gated_clock (spare_clock)
  );

  always_ff @(posedge out_clock) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  always_ff @(posedge spare_clock) begin
    spare_data <= in_data;
  end

endmodule
