module vre_core_raymap (
  input  logic       clk,
  input  logic       reset_n,

  input  logic [7:0] sweep_ray,
  output logic       sweep_busy,
  output logic       sweep_fresh,
  input  logic [7:0] readout_ray,
  output logic       readout_fresh,

  input  logic       mark_busy,
  input  logic [7:0] busy_ray,
  input  logic       retire,
  input  logic [7:0] retire_ray,
  input  logic       renew,
  input  logic [7:0] renew_ray
);

  logic [255:0] busy;
  logic [255:0] fresh;

  assign sweep_busy    = busy[sweep_ray];
  assign sweep_fresh   = fresh[sweep_ray];
  assign readout_fresh = fresh[readout_ray];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy  <= '0;
      fresh <= '1;
    end else begin
      if (mark_busy)
        busy[busy_ray] <= 1'b1;
      if (retire) begin
        busy[retire_ray]  <= 1'b0;
        fresh[retire_ray] <= 1'b0;
      end
      if (renew)
        fresh[renew_ray] <= 1'b1;
    end
  end

endmodule
