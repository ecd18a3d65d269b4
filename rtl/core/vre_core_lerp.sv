module vre_core_lerp (
  input  logic       clk,
  input  logic [7:0] a,
  input  logic [7:0] b,
  input  logic [5:0] f,
  output logic [7:0] y
);

  logic [7:0]        base;
  logic signed [8:0] delta;
  logic [5:0]        weight;

  always_ff @(posedge clk) begin
    base   <= a;
    delta  <= signed'({1'b0, b}) - signed'({1'b0, a});
    weight <= f;
  end

  // the result always lies between a and b, so eight bits hold it
  logic signed [15:0] sum;

  assign sum = signed'({2'b00, base, 6'b000000}) + delta * signed'({1'b0, weight});

  always_ff @(posedge clk) begin
    y <= 8'(sum >>> 6);
  end

endmodule
