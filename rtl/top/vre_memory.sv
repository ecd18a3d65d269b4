module vre_memory (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          port_open,

  input  logic          brick_ar_valid,
  input  logic [39:0]   brick_ar_addr,
  input  logic          brick_ar_two,
  output logic          brick_ar_take,
  input  logic          prop_ar_valid,
  input  logic [39:0]   prop_ar_addr,
  output logic          prop_ar_take,
  input  logic          prop_aw_valid,
  input  logic [39:0]   prop_aw_addr,
  output logic          prop_aw_take,
  input  logic          prop_w_valid,
  input  logic [255:0]  prop_w_data,
  input  logic          prop_w_last,
  output logic          prop_w_ready,
  input  logic          prop_write_open,

  output logic          brick_r_valid,
  output logic          prop_r_valid,
  output logic [255:0]  r_data,
  output logic          writes_pending,
  output logic          rd_error,
  output logic          wr_error,
  output logic          drained,

  output logic [3:0]    m_axi_arid,
  output logic [39:0]   m_axi_araddr,
  output logic [7:0]    m_axi_arlen,
  output logic [2:0]    m_axi_arsize,
  output logic [1:0]    m_axi_arburst,
  output logic          m_axi_arvalid,
  input  logic          m_axi_arready,
  input  logic [3:0]    m_axi_rid,
  input  logic [255:0]  m_axi_rdata,
  input  logic [1:0]    m_axi_rresp,
  input  logic          m_axi_rlast,
  input  logic          m_axi_rvalid,
  output logic          m_axi_rready,
  output logic [3:0]    m_axi_awid,
  output logic [39:0]   m_axi_awaddr,
  output logic [7:0]    m_axi_awlen,
  output logic [2:0]    m_axi_awsize,
  output logic [1:0]    m_axi_awburst,
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [255:0]  m_axi_wdata,
  output logic [31:0]   m_axi_wstrb,
  output logic          m_axi_wlast,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  input  logic [3:0]    m_axi_bid,
  input  logic [1:0]    m_axi_bresp,
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready
);

  logic        ar_space;
  logic        ar_push;
  logic [41:0] ar_in;
  logic [41:0] ar_out;
  logic        ar_out_valid;
  logic        aw_space;
  logic        aw_out_valid;
  logic [39:0] aw_out;
  logic [9:0]  reads_open;
  logic [9:0]  writes_open;
  logic        read_room;
  logic        write_room;
  logic        r_valid;
  logic [3:0]  r_id;
  logic [1:0]  r_resp;
  logic        r_last;
  logic        r_done;
  logic        b_valid;
  logic signed [2:0] address_lead;
  logic        write_allowed;
  logic [1:0]  b_resp;

  // read address arbitration, brick reads first
  assign brick_ar_take = brick_ar_valid & ar_space & read_room;
  assign prop_ar_take  = prop_ar_valid & ~brick_ar_valid & ar_space & read_room;
  assign ar_push       = brick_ar_take | prop_ar_take;
  assign ar_in         = brick_ar_valid ? {1'b0, brick_ar_two, brick_ar_addr} : {1'b1, 1'b0, prop_ar_addr};

  vre_skid #(.WIDTH(42)) u_ar_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (ar_push),
    .in_data   (ar_in),
    .in_space  (ar_space),
    .out_valid (ar_out_valid),
    .out_data  (ar_out),
    .out_ready (m_axi_arready & port_open)
  );

  assign m_axi_arvalid = ar_out_valid & port_open;
  assign m_axi_arid    = {3'b000, ar_out[41]};
  assign m_axi_araddr  = ar_out[39:0];
  assign m_axi_arlen   = {7'h00, ar_out[40]};
  assign m_axi_arsize  = 3'd5;
  assign m_axi_arburst = 2'd1;

  // write address and data
  assign write_room   = ~&writes_open;
  assign prop_aw_take = prop_aw_valid & aw_space & write_room;

  vre_skid #(.WIDTH(40)) u_aw_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (prop_aw_take),
    .in_data   (prop_aw_addr),
    .in_space  (aw_space),
    .out_valid (aw_out_valid),
    .out_data  (aw_out),
    .out_ready (m_axi_awready & port_open)
  );

  assign m_axi_awvalid = aw_out_valid & port_open;
  assign m_axi_awid    = 4'd1;
  assign m_axi_awaddr  = aw_out;
  assign m_axi_awlen   = 8'd3;
  assign m_axi_awsize  = 3'd5;
  assign m_axi_awburst = 2'd1;
  // a burst's data beats may pass from the cycle its address is presented, before awready.
  // the lead of address handshakes over finished data bursts is -1 while the presented
  // address already has its data and the next one waits in the skid's spare stage
  assign write_allowed = (address_lead > 3'sd0) | ((address_lead == 3'sd0) & m_axi_awvalid);
  assign m_axi_wvalid  = prop_w_valid & write_allowed & port_open;
  assign m_axi_wdata   = prop_w_data;
  assign m_axi_wlast   = prop_w_last;
  assign m_axi_wstrb   = '1;
  assign prop_w_ready  = m_axi_wready & write_allowed & port_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_lead <= 3'sd0;
    end else begin
      address_lead <= address_lead + $signed({2'b00, m_axi_awvalid & m_axi_awready}) -
                      $signed({2'b00, m_axi_wvalid & m_axi_wready & m_axi_wlast});
    end
  end

  address_order: assert property (@(posedge clk) disable iff (!rst_n)
    address_lead >= -3'sd1 && address_lead <= 3'sd2);

  // read data input register
  assign m_axi_rready = port_open;
  assign m_axi_bready = port_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid       <= 1'b0;
      brick_r_valid <= 1'b0;
      prop_r_valid  <= 1'b0;
      b_valid       <= 1'b0;
    end else begin
      r_valid       <= m_axi_rvalid & port_open;
      brick_r_valid <= m_axi_rvalid & port_open & (m_axi_rid == 4'd0);
      prop_r_valid  <= m_axi_rvalid & port_open & (m_axi_rid == 4'd1);
      b_valid       <= m_axi_bvalid & port_open & (m_axi_bid == 4'd1);
    end
  end

  // The beat flags are decoded before the register, which keeps the ID compare off the
  // annotation block's beat select.
  beat_split: assert property (@(posedge clk) disable iff (!rst_n)
    brick_r_valid == (r_valid && r_id == 4'd0) && prop_r_valid == (r_valid && r_id == 4'd1));

  // the read beat is held between beats, because it is read only beside r_valid
  logic beat_clock;

  vre_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (m_axi_rvalid && port_open),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    r_id   <= m_axi_rid;
    r_data <= m_axi_rdata;
    r_resp <= m_axi_rresp;
    r_last <= m_axi_rlast;
  end

  always_ff @(posedge clk) begin
    b_resp <= m_axi_bresp;
  end

  assign r_done        = (brick_r_valid | prop_r_valid) & r_last;

  // outstanding bursts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_open  <= '0;
      read_room   <= 1'b1;
      writes_open <= '0;
      rd_error    <= 1'b0;
      wr_error    <= 1'b0;
      drained     <= 1'b0;
    end else begin
      reads_open  <= reads_open + {9'h000, ar_push} - {9'h000, r_done};
      read_room   <= reads_open < 10'd1022;
      writes_open <= writes_open + {9'h000, prop_aw_take} - {9'h000, b_valid};
      rd_error    <= r_valid & (r_resp != 2'b00);
      wr_error    <= b_valid & (b_resp != 2'b00);
      drained     <= (reads_open == '0) & (writes_open == '0) & ~prop_write_open & ~prop_w_valid;
    end
  end

  // The room flag is registered from the count of the cycle before, with the limit lowered
  // by one, since the count rises by at most one a cycle. Below 1,021 open bursts it equals
  // the compare that it replaces.
  read_bound: assert property (@(posedge clk) disable iff (!rst_n)
    !(ar_push && &reads_open) && (reads_open >= 10'd1021 || read_room));

  assign writes_pending = writes_open != '0;

endmodule
