module vre_core_raymap (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_en,

  input  logic [7:0] scan_ray,
  input  logic       scan_step,
  output logic       scan_busy,
  output logic       scan_fresh,
  input  logic [1:0][7:0] visit_ray,
  output logic [1:0] visit_fresh,
  input  logic [7:0] readout_ray,
  output logic       readout_fresh,
  output logic       readout_pending,
  output logic       readout_busy,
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

  // Scan lookups are registered for this ray and the next one, with the busy mark and the renewal
  // of the last cycle applied on top. A retirement is seen a cycle late, which only delays the scan,
  // because the retiring ray is still busy in the stale lookup.
  logic scan_stepped;
  logic busy_stay;
  logic busy_step;
  logic fresh_stay;
  logic fresh_step;
  logic marked;
  logic [7:0] marked_ray;
  logic renewed;
  logic [7:0] renewed_ray;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_stepped <= 1'b0;
      busy_stay    <= 1'b0;
      busy_step    <= 1'b0;
      fresh_stay   <= 1'b1;
      fresh_step   <= 1'b1;
      marked       <= 1'b0;
      renewed      <= 1'b0;
    end else begin
      scan_stepped <= scan_step;
      busy_stay    <= busy[scan_ray];
      busy_step    <= busy[scan_ray + 8'd1];
      fresh_stay   <= fresh[scan_ray];
      fresh_step   <= fresh[scan_ray + 8'd1];
      marked       <= mark_busy;
      renewed      <= renew;
    end
    marked_ray  <= busy_ray;
    renewed_ray <= renew_ray;
  end

  assign scan_busy  = (scan_stepped ? busy_step : busy_stay) || (marked && marked_ray == scan_ray);
  assign scan_fresh = (scan_stepped ? fresh_step : fresh_stay) || (renewed && renewed_ray == scan_ray);

  assign visit_fresh[0] = fresh[visit_ray[0]];
  assign visit_fresh[1] = fresh[visit_ray[1]];
  assign readout_fresh   = fresh[readout_ray];
  assign readout_pending = pending[readout_ray];
  // a ray is read out only once its last visit has written its state back
  assign readout_busy    = busy[readout_ray];

  // map updates, one clock gate for each map
  logic busy_clock;
  logic fresh_clock;
  logic pending_clock;

  vre_clock_gate u_busy_gate (
    .clk         (clk),
    .enable      (!reset_n || mark_busy || retire),
    .test_enable (scan_en),
    .gated_clock (busy_clock)
  );

  vre_clock_gate u_fresh_gate (
    .clk         (clk),
    .enable      (!reset_n || retire || renew),
    .test_enable (scan_en),
    .gated_clock (fresh_clock)
  );

  vre_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (!reset_n || mark_pending || retire || renew),
    .test_enable (scan_en),
    .gated_clock (pending_clock)
  );

  always_ff @(posedge busy_clock) begin
    if (!reset_n) begin
      busy <= '0;
    end else begin
      if (mark_busy)
        busy[busy_ray] <= 1'b1;
      if (retire)
        busy[retire_ray] <= 1'b0;
    end
  end

  always_ff @(posedge fresh_clock) begin
    if (!reset_n) begin
      fresh <= '1;
    end else begin
      if (retire)
        fresh[retire_ray] <= 1'b0;
      if (renew)
        fresh[renew_ray] <= 1'b1;
    end
  end

  always_ff @(posedge pending_clock) begin
    if (!reset_n) begin
      pending <= '0;
    end else begin
      if (mark_pending)
        pending[pending_ray] <= 1'b1;
      if (retire)
        pending[retire_ray] <= 1'b0;
      if (renew)
        pending[renew_ray] <= 1'b0;
    end
  end

endmodule
