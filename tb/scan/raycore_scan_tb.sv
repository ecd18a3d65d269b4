`timescale 1ns/1ps

module raycore_scan_tb;

  logic         clk;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;
  logic         bk_ready;
  logic         px_valid;
  logic [31:0]  px_data;
  logic         st_tile_done;
  logic         st_sample;
  logic         st_stranded;
  logic         st_idle;
  logic         scan_en;
  real          period_ns;

  // shift clock, 100 MHz
  initial begin
    period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  vre_raycore dut (
    .clk          (clk),
    .rst_n        (1'b0),
    .core_id      (2'd0),
    .bk_valid     (1'b0),
    .bk_kind      (2'd0),
    .bk_mask      (4'd0),
    .bk_brick     (15'd0),
    .bk_row       (8'd0),
    .bk_shift     (5'd0),
    .bk_part      (1'b0),
    .bk_first     (1'b0),
    .bk_last      (1'b0),
    .bk_data      (256'd0),
    .bk_ready     (bk_ready),
    .px_valid     (px_valid),
    .px_data      (px_data),
    .px_ready     (1'b0),
    .st_tile_done (st_tile_done),
    .st_sample    (st_sample),
    .st_stranded  (st_stranded),
    .st_idle      (st_idle),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // capture until the first falling edge, then shift
  initial begin
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
  end

  // The partition's functional constraints time scan_en over ten core cycles (937 ps) for setup and at the
  // launching edge for hold. A change of scan_en must therefore fall between two edges at least ten core cycles
  // apart, and never on an edge.
  realtime last_edge;
  realtime last_change;
  bit      edge_seen = 1'b0;

  always @(scan_en) begin
    if (edge_seen)
      assert ($realtime > last_edge) else $error("scan_en changed on the clock edge at %0.3f ns", $realtime);
    last_change = $realtime;
  end

  always @(posedge clk) begin
    if (edge_seen && last_change > last_edge)
      assert (last_change < $realtime && $realtime - last_edge >= 10 * 0.937)
        else $error("scan_en changed at %0.3f ns between edges at %0.3f and %0.3f ns", last_change, last_edge, $realtime);
    edge_seen = 1'b1;
    last_edge = $realtime;
  end

  scan_chain_check #(.Chains(2)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
