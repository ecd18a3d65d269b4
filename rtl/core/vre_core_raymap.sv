module vre_core_raymap (
  input  logic       clk,
  input  logic       reset_n,

  input  logic [7:0] scan_ray,
  output logic       scan_busy,
  input  logic [7:0] sweep_ray,
  output logic       sweep_fresh,
  input  logic [7:0] readout_ray,
  output logic       readout_fresh,
  output logic       readout_pending,
  input  logic       mark_pending,
  input  logic [7:0] pending_ray,

  input  logic       mark_busy,
  input  logic [7:0] busy_ray,
  input  logic       retire,
  input  logic [7:0] retire_ray,
  input  logic       renew,
  input  logic [7:0] renew_ray
);

  logic [255:0] busy;
  logic [255:0] fresh;
  logic [255:0] pending;

  assign scan_busy     = busy[scan_ray];
  assign sweep_fresh   = fresh[sweep_ray];
  assign readout_fresh   = fresh[readout_ray];
  assign readout_pending = pending[readout_ray];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy    <= '0;
      fresh   <= '1;
      pending <= '0;
    end else begin
      if (mark_pending)
        pending[pending_ray] <= 1'b1;
      if (mark_busy)
        busy[busy_ray] <= 1'b1;
      if (retire) begin
        busy[retire_ray]  <= 1'b0;
        fresh[retire_ray]   <= 1'b0;
        pending[retire_ray] <= 1'b0;
      end
      if (renew) begin
        fresh[renew_ray]   <= 1'b1;
        pending[renew_ray] <= 1'b0;
      end
    end
  end

endmodule
