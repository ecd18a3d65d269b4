module vre_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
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

  always_ff @(posedge clk) begin
    if (!out_valid || out_take) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (out_valid && !out_take && in_valid) begin
      spare_data <= in_data;
    end
  end

endmodule
