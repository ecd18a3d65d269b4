`timescale 1ns/1ps

module top_reset_tb;

  logic          clk;
  logic          clk_lite;
  logic          rst_n;
  logic          s_axil_aresetn;

  logic [3:0]    m_axi_arid;
  logic [39:0]   m_axi_araddr;
  logic [7:0]    m_axi_arlen;
  logic [2:0]    m_axi_arsize;
  logic [1:0]    m_axi_arburst;
  logic          m_axi_arvalid;
  logic          m_axi_rready;
  logic [3:0]    m_axi_awid;
  logic [39:0]   m_axi_awaddr;
  logic [7:0]    m_axi_awlen;
  logic [2:0]    m_axi_awsize;
  logic [1:0]    m_axi_awburst;
  logic          m_axi_awvalid;
  logic [255:0]  m_axi_wdata;
  logic [31:0]   m_axi_wstrb;
  logic          m_axi_wlast;
  logic          m_axi_wvalid;
  logic          m_axi_bready;
  logic [127:0]  m_axis_tdata;
  logic          m_axis_tvalid;
  logic          m_axis_tlast;
  logic [0:0]    m_axis_tuser;
  logic          s_axil_awready;
  logic          s_axil_wready;
  logic [1:0]    s_axil_bresp;
  logic          s_axil_bvalid;
  logic          s_axil_arready;
  logic [31:0]   s_axil_rdata;
  logic [1:0]    s_axil_rresp;
  logic          s_axil_rvalid;
  logic          irq;
  logic [10:0]   scan_out;

  real           period_ns;
  int            core_cycles;
  int            lite_cycles;
  int            check_cycles;
  int            cycle;
  int            errors;
  int            core_unknown;
  int            lite_unknown;
  string         expect_unknown;
  bit            core_short;
  bit            lite_short;
  bit            core_checked;
  bit            lite_checked;

  vre_top dut (
    .clk            (clk),
    .clk_lite       (clk_lite),
    .rst_n          (rst_n),
    .s_axil_aresetn (s_axil_aresetn),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b0),
    .m_axi_rid      (4'd0),
    .m_axi_rdata    (256'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (1'b0),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (1'b0),
    .m_axi_bid      (4'd0),
    .m_axi_bresp    (2'd0),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (m_axi_bready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b1),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (11'd0),
    .scan_out       (scan_out)
  );

  // control outputs by domain
  wire [5:0] core_controls = {m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axis_tvalid};
  wire [9:0] lite_controls = {
    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp, irq
  };

  string core_names [6] = '{"m_axi_arvalid", "m_axi_rready", "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready", "m_axis_tvalid"};
  string lite_names [10] = '{
    "s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_bresp[1]", "s_axil_bresp[0]",
    "s_axil_arready", "s_axil_rvalid", "s_axil_rresp[1]", "s_axil_rresp[0]", "irq"
  };

  // last and user are payload, read only with their valid
  int unqualified_wlast;
  int unqualified_tlast;
  int unqualified_tuser;

  function automatic bit unknown(input logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  // with +expect_unknown=core or lite, the unknowns of that domain are the expected outcome of a short reset
  task automatic check_known(input string name, input logic value, input bit core_domain);
    if (unknown(value)) begin
      if (core_domain)
        core_unknown++;
      else
        lite_unknown++;
      if (errors < 20 && (core_domain ? core_short : lite_short))
        $display("unknown: cycle %0d: %s is %b after reset", cycle, name, value);
      else if (errors < 20)
        $display("ERROR: cycle %0d: %s is %b after reset", cycle, name, value);
      errors++;
    end
  endtask

  // clk_lite toggles at each rising edge of clk, so its rising edges fall on every second one
  initial begin
    period_ns = 0.937;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    clk_lite = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      clk_lite = ~clk_lite;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // every bit of a domain once its reset has ended
  always @(negedge clk) begin
    if (core_checked) begin
      for (int i = 0; i < 6; i++)
        check_known(core_names[i], core_controls[5 - i], 1'b1);
      if (m_axi_wvalid === 1'b1)
        check_known("m_axi_wlast", m_axi_wlast, 1'b1);
      else if (unknown(m_axi_wlast))
        unqualified_wlast++;
      if (m_axis_tvalid === 1'b1) begin
        check_known("m_axis_tlast", m_axis_tlast, 1'b1);
        check_known("m_axis_tuser", m_axis_tuser[0], 1'b1);
      end else begin
        if (unknown(m_axis_tlast))
          unqualified_tlast++;
        if (unknown(m_axis_tuser[0]))
          unqualified_tuser++;
      end
    end
    if (lite_checked)
      for (int i = 0; i < 10; i++)
        check_known(lite_names[i], lite_controls[9 - i], 1'b0);
  end

  initial begin
    core_cycles = 3;
    lite_cycles = 2;
    check_cycles = 200;
    expect_unknown = "";
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("lite_cycles=%d", lite_cycles));
    void'($value$plusargs("check_cycles=%d", check_cycles));
    void'($value$plusargs("expect_unknown=%s", expect_unknown));
    core_short = expect_unknown == "core";
    lite_short = expect_unknown == "lite";
    cycle = 0;
    errors = 0;
    core_unknown = 0;
    lite_unknown = 0;
    unqualified_wlast = 0;
    unqualified_tlast = 0;
    unqualified_tuser = 0;
    core_checked = 1'b0;
    lite_checked = 1'b0;
    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    $display("rst_n low for %0d clk cycles, s_axil_aresetn low for %0d clk_lite cycles, from all X",
             core_cycles, lite_cycles);

    fork
      begin
        repeat (core_cycles) @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b1;
        @(posedge clk);
        #(period_ns / 4.0);
        core_checked = 1'b1;
      end
      begin
        repeat (lite_cycles) @(posedge clk_lite);
        #(period_ns / 4.0);
        s_axil_aresetn = 1'b1;
        @(posedge clk_lite);
        #(period_ns / 4.0);
        lite_checked = 1'b1;
      end
    join

    // valids stay low for the reset pipeline's depth after rst_n rises
    if (m_axi_arvalid !== 1'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      $display("%s: a memory or pixel valid is not low after rst_n rises", core_short ? "unknown" : "ERROR");
      core_unknown++;
      errors++;
    end

    repeat (check_cycles) @(posedge clk);
    #(period_ns / 4.0);
    $display("control outputs checked for %0d clk cycles after both resets", check_cycles);
    $display("unknown while their valid was low: m_axi_wlast %0d cycles, m_axis_tlast %0d, m_axis_tuser %0d",
             unqualified_wlast, unqualified_tlast, unqualified_tuser);
    $display("unknown control outputs: %0d in the clk domain, %0d in the clk_lite domain", core_unknown, lite_unknown);
    if (core_short ? core_unknown > 0 && lite_unknown == 0 :
        lite_short ? lite_unknown > 0 && core_unknown == 0 : errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d unknown control outputs", errors);
    $finish;
  end

endmodule
