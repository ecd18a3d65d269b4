`timescale 1ns/1ps

module top_scan_tb;

  logic          clk;
  logic [10:0]   scan_in;
  logic [10:0]   scan_out;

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
  real           period_ns;
  logic          scan_en;

  // both clock ports at 100 MHz with coincident edges, as in the shift mode
  initial begin
    period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  vre_top dut (
    .clk            (clk),
    .clk_lite       (clk),
    .rst_n          (1'b0),
    .s_axil_aresetn (1'b0),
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
    .m_axis_tready  (1'b0),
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
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .irq            (irq),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // capture until the first falling edge, then shift
  initial begin
    scan_en = 1'b0;
    @(negedge clk);
    scan_en = 1'b1;
  end

  // The flow times scan_en over ten core cycles (937 ps) for setup and at the
  // launching edge for hold, so a change must fall between two edges at least
  // ten core cycles apart, and never on an edge.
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

  scan_chain_check #(.Chains(11)) u_check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
