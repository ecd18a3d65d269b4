module vre_reset_pipe #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n,
  output logic port_open
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_in_n};
  end

  assign rst_out_n = stage[STAGES-1];

  // closes the ports at the first edge with the reset input low, before the pipeline has passed it on
  (* keep *)
  always_ff @(posedge clk) begin
    port_open <= rst_in_n & stage[STAGES-1];
  end

endmodule
