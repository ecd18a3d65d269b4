`timescale 1ns/1ps

module vre_cycle_account (
  input logic       clk,
  input logic       rst_n,
  input logic       start_frame,
  input logic       frame_done,

  input logic [3:0] sample,
  input logic [3:0] queued,
  input logic [3:0] marching,
  input logic [7:0] loaded,
  input logic [7:0] hit_any,
  input logic [7:0] swept,
  input logic [3:0] port_blocked,
  input logic [3:0] readout,

  input logic [2:0] dispatch_state,
  input logic [3:0] dispatch_mask,
  input logic [3:0] credit_ready,
  input logic [4:0] slab,
  input logic       generating,
  input logic       brick_ar_valid,
  input logic       broadcast_valid,

  input logic [3:0] arid,
  input logic       arvalid,
  input logic       arready,
  input logic [3:0] rid,
  input logic       rvalid,
  input logic       rready,
  input logic       rlast
);

  localparam int CAUSES = 12;
  localparam string NAME [CAUSES] = '{"sampling", "visit change", "ray-state port", "pixel read-out",
                                      "brick beats", "memory latency", "address issue",
                                      "credit from another core", "own slots held", "slab footprint",
                                      "super-tile change", "empty walk steps"};

  // dispatcher state codes
  localparam logic [2:0] SLAB_START = 3'd3;
  localparam logic [2:0] SLAB_WAIT = 3'd4;
  localparam logic [2:0] WALK = 3'd5;
  localparam logic [2:0] ISSUE = 3'd6;

  longint running [4][CAUSES];
  longint account [4][CAUSES];
  int brick_reads_open = 0;
  bit counting = 1'b0;
  bit done_seen = 1'b0;
  int frames = 0;
  string test = "";

  initial
    void'($value$plusargs("test=%s", test));

  function automatic bit has_work(int q);
    return queued[q] || marching[q] || ((loaded[2*q +: 2] & (hit_any[2*q +: 2] | ~swept[2*q +: 2])) != 2'b00);
  endfunction

  // a core without a visit waits on the first cause that holds, in this order
  function automatic int cause(int q);
    if (sample[q])
      return 0;
    if (has_work(q))
      return port_blocked[q] ? 2 : 1;
    if (readout[q])
      return 3;
    if ((rvalid && rready && rid == 4'd0) || broadcast_valid)
      return 4;
    if (brick_reads_open > 0)
      return 5;
    if (generating || brick_ar_valid)
      return 6;
    if (dispatch_state == WALK && dispatch_mask != 4'h0 && !(&credit_ready))
      return credit_ready[q] ? 7 : 8;
    if ((dispatch_state == SLAB_START || dispatch_state == SLAB_WAIT) && slab != 5'd0)
      return 9;
    if (dispatch_state == WALK || dispatch_state == ISSUE)
      return 11;
    return 10;
  endfunction

  // brick bursts between their AR and their last R beat
  always @(posedge clk) begin
    if (!rst_n)
      brick_reads_open <= 0;
    else
      brick_reads_open <= brick_reads_open + int'(arvalid && arready && arid == 4'd0)
                          - int'(rvalid && rready && rlast && rid == 4'd0);
  end

  // the window runs from the first sample of any core to the last, as PERF_CYCLES does
  always @(posedge clk) begin
    if (!rst_n || start_frame) begin
      counting = 1'b0;
      foreach (running[q, c]) begin
        running[q][c] = 0;
        account[q][c] = 0;
      end
    end else if (counting || sample != 4'h0) begin
      counting = 1'b1;
      for (int q = 0; q < 4; q++)
        running[q][cause(q)]++;
      if (sample != 4'h0)
        account = running;
    end
    if (frame_done && !done_seen)
      report();
    done_seen = frame_done;
  end

  function automatic void report();
    longint total;
    longint sum;
    total = 0;
    foreach (account[q, c])
      total += account[q][c];
    frames++;
    if (total == 0)
      return;
    $display("ACCOUNT %s frame %0d: core cycles by cause, cores 0 to 3 and share of all", test, frames);
    for (int c = 0; c < CAUSES; c++) begin
      sum = account[0][c] + account[1][c] + account[2][c] + account[3][c];
      $display("ACCOUNT %-26s %8d %8d %8d %8d %6.2f%%", NAME[c], account[0][c], account[1][c], account[2][c],
               account[3][c], 100.0 * real'(sum) / real'(total));
    end
  endfunction

endmodule

bind vre_top vre_cycle_account u_cycle_account (
  .clk             (clk),
  .rst_n           (core_rst_n),
  .start_frame     (start_frame),
  .frame_done      (frame_done),
  .sample          ({u_core3.step_tag.valid, u_core2.step_tag.valid, u_core1.step_tag.valid, u_core0.step_tag.valid}),
  .queued          ({u_core3.visit_valid, u_core2.visit_valid, u_core1.visit_valid, u_core0.visit_valid}),
  .marching        ({u_core3.u_stepper.active, u_core2.u_stepper.active, u_core1.u_stepper.active,
                     u_core0.u_stepper.active}),
  .loaded          ({u_core3.loaded, u_core2.loaded, u_core1.loaded, u_core0.loaded}),
  .hit_any         ({u_core3.hit_any, u_core2.hit_any, u_core1.hit_any, u_core0.hit_any}),
  .swept           ({u_core3.swept, u_core2.swept, u_core1.swept, u_core0.swept}),
  .port_blocked    ({u_core3.u_sweep.ready && !u_core3.u_sweep.sweep_fresh && u_core3.retire_ahead,
                     u_core2.u_sweep.ready && !u_core2.u_sweep.sweep_fresh && u_core2.retire_ahead,
                     u_core1.u_sweep.ready && !u_core1.u_sweep.sweep_fresh && u_core1.retire_ahead,
                     u_core0.u_sweep.ready && !u_core0.u_sweep.sweep_fresh && u_core0.retire_ahead}),
  .readout         ({u_core3.tile_pending, u_core2.tile_pending, u_core1.tile_pending, u_core0.tile_pending}),
  .dispatch_state  (u_dispatch.state),
  .dispatch_mask   (u_dispatch.mask),
  .credit_ready    (u_dispatch.credit_ready),
  .slab            (u_dispatch.slab),
  .generating      (u_dispatch.generating),
  .brick_ar_valid  (u_dispatch.ar_valid),
  .broadcast_valid (bk_valid),
  .arid            (m_axi_arid),
  .arvalid         (m_axi_arvalid),
  .arready         (m_axi_arready),
  .rid             (m_axi_rid),
  .rvalid          (m_axi_rvalid),
  .rready          (m_axi_rready),
  .rlast           (m_axi_rlast)
);
