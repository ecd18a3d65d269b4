`timescale 1ns/1ps

module raycore_reset_tb;

  logic         clk;
  logic         rst_n;
  logic         bk_ready;
  logic         px_valid;
  logic [31:0]  px_data;
  logic         st_tile_done;
  logic         st_sample;
  logic         st_stranded;
  logic         st_idle;
  logic [1:0]   scan_out;

  real          period_ns;
  int           core_cycles;
  int           check_cycles;
  int           cycle;
  int           errors;
  bit           checked;
  bit           expect_unknown;

  vre_raycore dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_id      (2'd3),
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
    .px_ready     (1'b1),
    .st_tile_done (st_tile_done),
    .st_sample    (st_sample),
    .st_stranded  (st_stranded),
    .st_idle      (st_idle),
    .scan_en      (1'b0),
    .scan_in      (2'd0),
    .scan_out     (scan_out)
  );

  wire [5:0] controls = {bk_ready, px_valid, st_tile_done, st_sample, st_stranded, st_idle};

  string names [6] = '{"bk_ready", "px_valid", "st_tile_done", "st_sample", "st_stranded", "st_idle"};

  initial begin
    period_ns = 0.937;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(negedge clk)
    if (checked)
      for (int i = 0; i < 6; i++)
        if (controls[5 - i] !== 1'b0 && controls[5 - i] !== 1'b1) begin
          if (errors < 20)
            $display("%s: cycle %0d: %s is %b after reset", expect_unknown ? "unknown" : "ERROR", cycle, names[i],
                     controls[5 - i]);
          errors++;
        end

  initial begin
    core_cycles = 3;
    check_cycles = 200;
    expect_unknown = $test$plusargs("expect_unknown");
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    cycle = 0;
    errors = 0;
    checked = 1'b0;
    rst_n = 1'b0;
    $display("rst_n low for %0d clk cycles, from all X", core_cycles);

    repeat (core_cycles) @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    @(posedge clk);
    #(period_ns / 4.0);
    checked = 1'b1;
    if (bk_ready !== 1'b0 || px_valid !== 1'b0) begin
      $display("%s: bk_ready or px_valid is not low in the first cycle after reset",
               expect_unknown ? "unknown" : "ERROR");
      errors++;
    end

    repeat (check_cycles) @(posedge clk);
    #(period_ns / 4.0);
    $display("control outputs checked for %0d clk cycles after reset", check_cycles);
    // with +expect_unknown a reset too short to reach the core's logic must leave an output unknown
    if ((errors == 0) != expect_unknown)
      $display("PASS");
    else
      $display("FAIL: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
