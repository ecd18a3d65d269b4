`timescale 1ns/1ps

module refresh_tb #(
  parameter int LANES = 2
);

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] INFO = 8'h0C;
  localparam logic [7:0] REFRESH = 8'h90;
  localparam logic [31:0] START_REFRESH = 32'h2;
  localparam logic [31:0] REFRESH_BUSY = 32'h2;
  localparam logic [31:0] REFRESH_DONE = 32'h200;
  localparam logic [31:0] RD_ERROR = 32'h400;
  localparam logic [31:0] WR_ERROR = 32'h800;
  localparam logic [31:0] CMD_DROPPED = 32'h1000;
  localparam int CASE_BEATS = 4096;

  logic         clk = 1'b0;
  logic         clk_lite = 1'b0;
  logic         rst_n = 1'b0;
  logic         s_axil_aresetn = 1'b0;
  longint       cycle = 0;

  logic [3:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [3:0]   m_axi_awid;
  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic [31:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;

  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [0:0]   m_axis_tuser;

  logic [7:0]   s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [7:0]   s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic         irq;
  logic [10:0]  scan_out;

  vre_top #(.LANES(LANES)) dut (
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
    .m_axi_arready  (m_axi_arready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .irq            (irq),
    .scan_en        (1'b0),
    .scan_in        (11'd0),
    .scan_out       (scan_out)
  );

  axi_memory_model memory (
    .clk     (clk),
    .rst_n   (rst_n),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .awsize  (m_axi_awsize),
    .awburst (m_axi_awburst),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .wdata   (m_axi_wdata),
    .wstrb   (m_axi_wstrb),
    .wlast   (m_axi_wlast),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready)
  );

  axil_master lite (
    .clk_lite (clk_lite),
    .aresetn  (s_axil_aresetn),
    .awaddr   (s_axil_awaddr),
    .awvalid  (s_axil_awvalid),
    .awready  (s_axil_awready),
    .wdata    (s_axil_wdata),
    .wstrb    (s_axil_wstrb),
    .wvalid   (s_axil_wvalid),
    .wready   (s_axil_wready),
    .bresp    (s_axil_bresp),
    .bvalid   (s_axil_bvalid),
    .bready   (s_axil_bready),
    .araddr   (s_axil_araddr),
    .arvalid  (s_axil_arvalid),
    .arready  (s_axil_arready),
    .rdata    (s_axil_rdata),
    .rresp    (s_axil_rresp),
    .rvalid   (s_axil_rvalid),
    .rready   (s_axil_rready),
    .irq      (irq)
  );

  // clocks with coincident rising edges, as in the top testbench
  initial begin
    forever begin
      #0.468;
      clk_lite = ~clk_lite;
      clk = 1'b1;
      #0.469;
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // the write burst of each slice's last row marks the slice's end
  longint slice_end [$];
  int     bursts = 0;

  always @(posedge clk)
    if (rst_n && m_axi_awvalid && m_axi_awready) begin
      bursts++;
      if (bursts % 128 == 0)
        slice_end.push_back(cycle);
    end

  // the refresh's span, chained slice starts and macro port conflicts, from the propagation unit's own signals
  longint refresh_start = 0;
  longint refresh_end = 0;
  int     chained = 0;
  int     conflicts = 0;
  logic [3:0] macro_read;

  assign macro_read = dut.u_propagate.read_start | dut.u_propagate.read_lead | dut.u_propagate.read_upper |
                      dut.u_propagate.read_middle | dut.u_propagate.read_lower;

  always @(posedge clk)
    if (rst_n) begin
      if (dut.u_propagate.start_refresh)
        refresh_start <= cycle;
      if (dut.u_propagate.refresh_done)
        refresh_end <= cycle;
      if (dut.u_propagate.slice_chain)
        chained++;
      if (|(dut.u_propagate.write_one & macro_read)) begin
        conflicts++;
        if (conflicts <= 5)
          $display("cycle %0d: a slice macro is written and read at once (write %b, read %b)", cycle,
                   dut.u_propagate.write_one, macro_read);
      end
    end

  int          errors = 0;
  logic [31:0] meta [0:7];
  logic [39:0] registers [0:63];
  logic [255:0] expected [0:CASE_BEATS-1];

  function automatic void report(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    @(posedge clk_lite);
    lite.write(address, data);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    @(posedge clk_lite);
    lite.read(address, data);
  endtask

  // one refresh from a clean record, its span from start_refresh to refresh_done
  task automatic run_refresh(input logic [31:0] refresh, input int slices, output longint span);
    logic [31:0] value;
    longint      limit;
    memory.clear_record();
    slice_end.delete();
    bursts = 0;
    chained = 0;
    reg_write(STATUS, REFRESH_DONE | RD_ERROR | WR_ERROR | CMD_DROPPED);
    reg_write(REFRESH, refresh);
    reg_write(CTRL, START_REFRESH);
    limit = cycle + longint'(slices) * 40000;
    do begin
      repeat (64) @(posedge clk);
      reg_read(STATUS, value);
    end while (!value[9] && cycle < limit);
    if ((value & (REFRESH_BUSY | REFRESH_DONE | RD_ERROR | WR_ERROR | CMD_DROPPED)) != REFRESH_DONE)
      report($sformatf("STATUS %h at the end of the refresh", value));
    span = refresh_end - refresh_start;
  endtask

  initial begin
    string       name;
    int          seed;
    int          slices;
    int          case_slices;
    int          case_beats;
    int          axis;
    int          first;
    int          last;
    int          direction;
    int          slice;
    int          latency_min;
    int          latency_max;
    int          gap_percent;
    int          write_latency;
    bit          alone;
    longint      span;
    longint      alone_span;
    longint      refresh_span;
    logic [31:0] value;
    logic [31:0] refresh;
    logic [39:0] address;

    name = "refresh_z";
    seed = 1;
    slices = 0;
    latency_min = 52;
    latency_max = 140;
    gap_percent = 15;
    write_latency = 0;
    void'($value$plusargs("case=%s", name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slices=%d", slices));
    void'($value$plusargs("latency_min=%d", latency_min));
    void'($value$plusargs("latency_max=%d", latency_max));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("write_latency=%d", write_latency));
    alone = $test$plusargs("alone");
    void'($urandom(seed));

    // the case's registers and buffers, run over +slices slices from its first if given
    $readmemh({"tests/cases/", name, ".meta.hex"}, meta);
    $readmemh({"tests/cases/", name, ".regs.hex"}, registers);
    $readmemh({"tests/cases/", name, ".shadow.hex"}, expected);
    case_beats = int'(meta[3]);
    if (case_beats == 0 || case_beats > CASE_BEATS)
      report($sformatf("%s holds %0d shadow beats, the testbench takes 1 to %0d", name, case_beats, CASE_BEATS));
    memory.echo_base = {meta[4][27:0], 12'd0};
    memory.shadow_rd_base = {meta[5][27:0], 12'd0};
    memory.shadow_wr_base = {meta[6][27:0], 12'd0};
    memory.read_latency_min = latency_min;
    memory.read_latency_max = latency_max;
    memory.rvalid_gap_percent = gap_percent;
    memory.write_latency_min = write_latency > 0 ? write_latency : 1;
    memory.write_latency_max = write_latency > 0 ? write_latency : 8;

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    repeat (24) @(negedge clk);

    reg_read(INFO, value);
    if (int'(value[3:0]) != LANES)
      report($sformatf("INFO gives %0d lanes, the testbench built %0d", value[3:0], LANES));
    refresh = 32'h0;
    for (int i = 0; i < int'(meta[0]); i++) begin
      if (registers[i][39:32] == REFRESH)
        refresh = registers[i][31:0];
      else
        reg_write(registers[i][39:32], registers[i][31:0]);
    end
    axis = int'(refresh[0]);
    first = int'(refresh[14:8]);
    last = int'(refresh[22:16]);
    direction = last >= first ? 1 : -1;
    case_slices = (last - first) * direction + 1;
    if (case_slices * 512 != case_beats)
      report($sformatf("%s: REFRESH %h gives %0d slices but the case holds %0d beats", name, refresh, case_slices,
                       case_beats));
    if (slices == 0)
      slices = case_slices;
    last = first + direction * (slices - 1);
    if (slices < 1 || last < 0 || last > 127)
      report($sformatf("%0d slices from slice %0d leave the volume", slices, first));
    refresh[22:16] = 7'(last);
    $display("%s: light axis %s, slices %0d to %0d, %0d chained slice starts possible", name, axis ? "y" : "z", first,
             last, slices - 1);

    // the first slice alone, so that the difference of the spans gives the slices after it
    alone_span = 0;
    if (alone && slices > 1) begin
      value = refresh;
      value[22:16] = 7'(first);
      run_refresh(value, 1, alone_span);
    end
    run_refresh(refresh, slices, refresh_span);

    // write bursts and the slices that the case holds
    if (memory.write_address_log.size() != 128 * slices || memory.write_data_log.size() != 512 * slices)
      report($sformatf("%0d write bursts and %0d W beats for %0d slices", memory.write_address_log.size(),
                       memory.write_data_log.size(), slices));
    for (int i = 0; i < memory.write_address_log.size() && i < 128 * slices; i++) begin
      slice = first + direction * (i / 128);
      address = axis ? memory.shadow_wr_base + 40'(16384 * (i % 128) + 128 * slice)
                     : memory.shadow_wr_base + 40'(16384 * slice + 128 * (i % 128));
      if (memory.write_address_log[i] != address)
        report($sformatf("write burst %0d at %h, expected %h", i, memory.write_address_log[i], address));
    end
    for (int i = 0; i < memory.write_data_log.size() && i < case_beats; i++)
      if (memory.write_data_log[i] != expected[i])
        report($sformatf("W beat %0d (slice %0d, row %0d, beat %0d) differs from %s", i, first + direction * (i / 512),
                         (i / 4) % 128, i % 4, name));
    if (memory.error_count + lite.error_count != 0)
      report($sformatf("%0d memory and %0d control port errors", memory.error_count, lite.error_count));
    if (conflicts != 0)
      report($sformatf("%0d cycles with a slice macro written and read at once", conflicts));
    $display("%0d of %0d slice starts chained, %0d of %0d W beats compared with %s", chained, slices - 1,
             memory.write_data_log.size() < case_beats ? memory.write_data_log.size() : case_beats,
             memory.write_data_log.size(), name);
    if ($test$plusargs("chained") && chained != slices - 1)
      report($sformatf("%0d of %0d slice starts chained", chained, slices - 1));

    // slices after the first, from its last row's write burst to the last slice's, four lanes held to the bound
    // exactly
    if (slices > 1 && slice_end.size() == slices) begin
      span = slice_end[slices - 1] - slice_end[0];
      $display("LANES %0d, read latency %0d to %0d, rvalid gaps %0d%%: %0d slices in %0d cycles", LANES, latency_min,
               latency_max, gap_percent, slices - 1, span);
      $display("cycles a slice: %0.1f, %s %0d", real'(span) / real'(slices - 1), LANES == 4 ? "exactly" : "at most",
               16384 / LANES);
      if (LANES == 4 ? span != longint'(slices - 1) * 4096 : span > longint'(slices - 1) * longint'(16384 / LANES))
        report($sformatf("refresh at %0d lanes %s %0d cycles a slice", LANES, LANES == 4 ? "not at" : "over",
                         16384 / LANES));
    end
    if (alone_span > 0)
      $display("start_refresh to refresh_done: %0d cycles for slice %0d alone, %0d for %0d slices, %0.1f a slice",
               alone_span, first, refresh_span, slices, real'(refresh_span - alone_span) / real'(slices - 1));

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
