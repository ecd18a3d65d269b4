`timescale 1ns/1ps

module vre_top_tb;

  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;
  localparam logic [7:0] IRQ_ENABLE = 8'h08;
  localparam logic [7:0] INFO = 8'h0C;
  localparam logic [7:0] TILES = 8'h28;
  localparam logic [7:0] VIEW = 8'h2C;
  localparam logic [7:0] MARGIN = 8'h74;
  localparam logic [7:0] REFRESH = 8'h90;
  localparam logic [7:0] PERF_SAMPLES = 8'hA0;
  localparam logic [7:0] PERF_CYCLES = 8'hA4;

  localparam logic [31:0] START_FRAME = 32'h1;
  localparam logic [31:0] START_REFRESH = 32'h2;
  localparam logic [31:0] STOP = 32'h4;

  localparam logic [31:0] FRAME_BUSY = 32'h1;
  localparam logic [31:0] REFRESH_BUSY = 32'h2;
  localparam logic [31:0] IDLE = 32'h4;
  localparam logic [31:0] CORE_RESET = 32'h8;
  localparam logic [31:0] FRAME_DONE = 32'h100;
  localparam logic [31:0] REFRESH_DONE = 32'h200;
  localparam logic [31:0] RD_ERROR = 32'h400;
  localparam logic [31:0] WR_ERROR = 32'h800;
  localparam logic [31:0] CMD_DROPPED = 32'h1000;
  localparam logic [31:0] STRANDED = 32'h2000;
  localparam logic [31:0] STOP_DONE = 32'h4000;
  localparam logic [31:0] STICKY = 32'h7F00;

  localparam int MAX_REGISTERS = 256;
  localparam int MAX_SHADOW_BEATS = 8192;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // run settings
  real period_ns = 0.937;
  realtime high_time;
  realtime low_time;
  string test = "workload";
  int unsigned seed = 1;
  longint watchdog_cycles = 400000;

  // clocks and resets
  logic clk = 1'b0;
  logic clk_lite = 1'b0;
  logic rst_n = 1'b0;
  logic s_axil_aresetn = 1'b0;
  logic rst_n_drive = 1'b0;
  logic s_axil_aresetn_drive = 1'b0;
  longint cycle = 0;
  int errors = 0;

  // memory port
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

  // pixel port
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic         m_axis_tlast;
  logic [0:0]   m_axis_tuser;

  // control port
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

  logic         scan_en = 1'b0;
  logic [10:0]  scan_in = '0;
  logic [10:0]  scan_out;

  // case data
  string case_name;
  logic [31:0] meta [0:15];
  logic [39:0] case_registers [0:MAX_REGISTERS-1];
  logic [255:0] shadow_expected [0:MAX_SHADOW_BEATS-1];
  int register_count = 0;
  int pixel_beats = 0;
  int expected_samples = 0;
  int expected_brick_reads = 0;
  int shadow_beats = 0;
  logic [39:0] echo_base = '0;
  logic [39:0] shadow_rd_base = '0;
  logic [39:0] shadow_wr_base = '0;
  int lanes = 4;

  // port observations
  longint stop_cutoff = NEVER;
  logic ar_waiting = 1'b0;
  logic aw_waiting = 1'b0;
  longint lite_write_cycle = 0;
  longint lite_read_cycle = 0;
  longint write_burst_cycles [$];
  longint last_pixel_cycle = 0;
  int ar_after_release [$];

  `include "vre_top_tests.svh"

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
    .m_axis_tready  (m_axis_tready),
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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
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

  axis_pixel_sink sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (m_axis_tdata),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready),
    .tlast  (m_axis_tlast),
    .tuser  (m_axis_tuser)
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

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.937;
    high_time = $floor(period_ns * 500.0) / 1000.0;
    low_time = period_ns - high_time;
    forever begin
      #(low_time);
      clk_lite = ~clk_lite;
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
    end
  end

  // tasks set the drive values and these registers apply them, because verilator runs a resumed task ahead of the
  // clocked processes of the same edge and the design would otherwise see the change one edge early
  always @(posedge clk)
    rst_n <= rst_n_drive;

  always @(posedge clk_lite)
    s_axil_aresetn <= s_axil_aresetn_drive;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      $display("ERROR watchdog: test %s still running after %0d cycles", test, cycle);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // memory port observations
  always @(posedge clk) begin
    if (!rst_n) begin
      ar_waiting <= 1'b0;
      aw_waiting <= 1'b0;
    end else begin
      if (cycle > stop_cutoff && m_axi_arvalid && !ar_waiting)
        fail($sformatf("new read request (ID %0d at %h) after stop", m_axi_arid, m_axi_araddr));
      if (cycle > stop_cutoff && m_axi_awvalid && !aw_waiting)
        fail($sformatf("new write request at %h after stop", m_axi_awaddr));
      ar_waiting <= m_axi_arvalid && !m_axi_arready;
      aw_waiting <= m_axi_awvalid && !m_axi_awready;
      if (m_axi_arvalid && m_axi_arready)
        ar_after_release.push_back(int'(m_axi_arid));
      if (m_axi_awvalid && m_axi_awready)
        write_burst_cycles.push_back(cycle);
      if (m_axis_tvalid && m_axis_tready)
        last_pixel_cycle <= cycle;
    end
  end

  always @(posedge clk_lite) begin
    if (s_axil_awvalid && s_axil_awready)
      lite_write_cycle <= cycle;
    if (s_axil_arvalid && s_axil_arready)
      lite_read_cycle <= cycle;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    int total;
    repeat (8) @(posedge clk);
    total = errors + memory.error_count + sink.error_count + lite.error_count;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: bench %0d, memory %0d, pixels %0d, control %0d", errors, memory.error_count,
               sink.error_count, lite.error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // register access
  task automatic reg_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
    @(posedge clk_lite);
    lite.write(address, data, strobe);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    @(posedge clk_lite);
    lite.read(address, data);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic expect_status(input logic [31:0] mask, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(STATUS, value);
    if ((value & mask) !== expected)
      fail($sformatf("%s: STATUS %h, expected %h under mask %h", what, value, expected, mask));
  endtask

  task automatic wait_status(input logic [31:0] mask, input longint limit, input string what, output logic [31:0] value);
    longint start;
    start = cycle;
    forever begin
      reg_read(STATUS, value);
      if ((value & mask) == mask)
        return;
      if (cycle - start > limit) begin
        fail($sformatf("%s: STATUS %h after %0d cycles, waiting for %h", what, value, limit, mask));
        return;
      end
      repeat (32) @(posedge clk);
    end
  endtask

  task automatic wait_irq(input bit level, input longint limit, input string what);
    longint start;
    start = cycle;
    while (irq !== level) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: irq not %b after %0d cycles", what, level, limit));
        return;
      end
    end
  endtask

  // resets
  task automatic power_up();
    fork
      begin
        repeat (16) @(posedge clk);
        rst_n_drive = 1'b1;
      end
      begin
        repeat (8) @(posedge clk_lite);
        s_axil_aresetn_drive = 1'b1;
      end
    join
    repeat (24) @(posedge clk);
  endtask

  // with release_with_lite set, the first edge that samples rst_n high is also a clk_lite rising edge
  task automatic core_reset(input int length, input bit release_with_lite);
    do
      @(posedge clk);
    while ((((length + 1) % 2 == 0) ? clk_lite : !clk_lite) != release_with_lite);
    rst_n_drive = 1'b0;
    stop_cutoff = NEVER;
    repeat (length) @(posedge clk);
    rst_n_drive = 1'b1;
  endtask

  task automatic lite_reset(input int length);
    @(posedge clk_lite);
    s_axil_aresetn_drive = 1'b0;
    repeat (length) @(posedge clk_lite);
    s_axil_aresetn_drive = 1'b1;
  endtask

  // cases
  function automatic string case_file(string name, string kind);
    return {"tests/cases/", name, ".", kind, ".hex"};
  endfunction

  task automatic load_case(input string name, input bit check_pixels = 1'b1);
    case_name = name;
    foreach (meta[i])
      meta[i] = '0;
    $readmemh(case_file(name, "meta"), meta);
    register_count = int'(meta[0]);
    pixel_beats = int'(meta[1]);
    expected_samples = int'(meta[2]);
    expected_brick_reads = int'(meta[7]);
    shadow_beats = int'(meta[3]);
    echo_base = {meta[4][27:0], 12'd0};
    shadow_rd_base = {meta[5][27:0], 12'd0};
    shadow_wr_base = {meta[6][27:0], 12'd0};
    if (register_count > MAX_REGISTERS || pixel_beats > sink.MAX_BEATS || shadow_beats > MAX_SHADOW_BEATS
        || register_count == 0) begin
      $display("ERROR case %s: %0d registers, %0d pixel beats, %0d shadow beats do not fit the bench", name,
               register_count, pixel_beats, shadow_beats);
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh(case_file(name, "regs"), case_registers);
    if (shadow_beats > 0)
      $readmemh(case_file(name, "shadow"), shadow_expected);
    sink.load(case_file(name, "pixels"), pixel_beats, check_pixels);
    memory.echo_base = echo_base;
    memory.shadow_rd_base = shadow_rd_base;
    memory.shadow_wr_base = shadow_wr_base;
    memory.clear_record();
    write_burst_cycles.delete();
  endtask

  function automatic logic [31:0] case_register(logic [7:0] address, logic [31:0] reset_value);
    logic [31:0] value;
    value = reset_value;
    for (int i = 0; i < register_count; i++)
      if (case_registers[i][39:32] == address)
        value = case_registers[i][31:0];
    return value;
  endfunction

  task automatic write_case_registers();
    for (int i = 0; i < register_count; i++)
      reg_write(case_registers[i][39:32], case_registers[i][31:0]);
  endtask

  // memory traffic shapes
  task automatic memory_shape(input int latency_min, input int latency_max, input int gap_percent,
                              input int ready_percent, input int write_latency_max);
    memory.read_latency_min = latency_min;
    memory.read_latency_max = latency_max;
    memory.rvalid_gap_percent = gap_percent;
    memory.arready_percent = ready_percent;
    memory.awready_percent = ready_percent;
    memory.wready_percent = ready_percent;
    memory.write_latency_min = 1;
    memory.write_latency_max = write_latency_max;
  endtask

  // results
  task automatic check_frame_result(input longint start_cycle, input string figure);
    logic [31:0] samples;
    logic [31:0] cycles;
    if (sink.beats != pixel_beats)
      fail($sformatf("%s: %0d pixel beats, expected %0d", case_name, sink.beats, pixel_beats));
    if (sink.mismatches != 0)
      fail($sformatf("%s: %0d of %0d pixel beats differ from the model", case_name, sink.mismatches, pixel_beats));
    // the dispatcher's brick read beats against the model's walk, printed as a figure and not checked
    if (expected_brick_reads > 0)
      $display("FIGURE brick_reads_%s %0.4f", case_name, real'(memory.read_beats[0]) / real'(expected_brick_reads));
    reg_read(PERF_SAMPLES, samples);
    reg_read(PERF_CYCLES, cycles);
    if (samples != 32'(expected_samples))
      fail($sformatf("%s: PERF_SAMPLES %0d, the model counts %0d", case_name, samples, expected_samples));
    if (expected_samples > 0 && (cycles == 0 || longint'(cycles) > last_pixel_cycle - start_cycle
                                 || longint'(samples) > 4 * longint'(cycles)))
      fail($sformatf("%s: PERF_CYCLES %0d for %0d samples in a frame of %0d cycles", case_name, cycles, samples,
                     last_pixel_cycle - start_cycle));
    if (figure != "" && cycles != 0)
      $display("FIGURE %s %0.4f", figure, real'(samples) / real'(cycles));
    $display("%s: %0d pixel beats, %0d samples in %0d cycles, frame of %0d cycles", case_name, sink.beats, samples,
             cycles, last_pixel_cycle - start_cycle);
  endtask

  task automatic check_refresh_result();
    logic [31:0] refresh;
    int first;
    int last;
    int slices;
    int direction;
    int slice;
    int row;
    int burst;
    logic [39:0] address;
    refresh = case_register(REFRESH, 32'h7F0000);
    first = int'(refresh[14:8]);
    last = int'(refresh[22:16]);
    direction = last >= first ? 1 : -1;
    slices = (last - first) * direction + 1;
    if (slices * 512 != shadow_beats)
      fail($sformatf("%s: REFRESH %h gives %0d slices but the case holds %0d beats", case_name, refresh, slices,
                     shadow_beats));
    if (memory.write_data_log.size() != shadow_beats)
      fail($sformatf("%s: %0d W beats, expected %0d", case_name, memory.write_data_log.size(), shadow_beats));
    if (memory.write_responses != shadow_beats / 4)
      fail($sformatf("%s: %0d write responses, expected %0d", case_name, memory.write_responses, shadow_beats / 4));
    for (int i = 0; i < memory.write_address_log.size() && i < slices * 128; i++) begin
      slice = first + direction * (i / 128);
      row = i % 128;
      address = refresh[0] ? shadow_wr_base + 40'(16384 * row + 128 * slice)
                           : shadow_wr_base + 40'(16384 * slice + 128 * row);
      if (memory.write_address_log[i] != address) begin
        fail($sformatf("%s: write burst %0d at %h, expected row %0d of slice %0d at %h", case_name, i,
                       memory.write_address_log[i], i % 128, slice, address));
        break;
      end
    end
    burst = 0;
    for (int i = 0; i < memory.write_data_log.size() && i < shadow_beats; i++) begin
      if (memory.write_data_log[i] != shadow_expected[i]) begin
        burst++;
        if (burst <= 5)
          fail($sformatf("%s: W beat %0d (slice %0d, row %0d, beat %0d) is %h, expected %h", case_name, i,
                         first + direction * (i / 512), (i / 4) % 128, i % 4, memory.write_data_log[i],
                         shadow_expected[i]));
      end
    end
    if (burst > 0)
      fail($sformatf("%s: %0d of %0d W beats differ from the model", case_name, burst, shadow_beats));
  endtask

  task automatic clear_sticky();
    reg_write(STATUS, STICKY);
  endtask

  // frame and refresh jobs
  task automatic render(input string name, input string figure);
    longint start;
    load_case(name);
    write_case_registers();
    clear_sticky();
    reg_write(IRQ_ENABLE, FRAME_DONE);
    @(posedge clk_lite);
    start = cycle;
    lite.write(CTRL, START_FRAME);
    wait_irq(1'b1, watchdog_cycles, {name, " frame_done irq"});
    if (sink.beats != pixel_beats)
      fail($sformatf("%s: irq with %0d of %0d pixel beats taken", name, sink.beats, pixel_beats));
    expect_status(FRAME_DONE | FRAME_BUSY | STRANDED | RD_ERROR | WR_ERROR | CMD_DROPPED, FRAME_DONE, name);
    check_frame_result(start, figure);
    reg_write(STATUS, FRAME_DONE);
    repeat (8) @(posedge clk_lite);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq still high after frame_done was cleared", name));
    expect_status(STICKY, 32'h0, {name, " after clear"});
    reg_write(IRQ_ENABLE, 32'h0);
  endtask

  task automatic refresh(input string name);
    load_case(name);
    write_case_registers();
    reg_write(IRQ_ENABLE, REFRESH_DONE);
    reg_write(CTRL, START_REFRESH);
    wait_irq(1'b1, watchdog_cycles, {name, " refresh_done irq"});
    if (memory.write_responses != shadow_beats / 4)
      fail($sformatf("%s: irq with %0d of %0d write responses taken", name, memory.write_responses, shadow_beats / 4));
    expect_status(REFRESH_DONE | REFRESH_BUSY | RD_ERROR | WR_ERROR | CMD_DROPPED, REFRESH_DONE, name);
    check_refresh_result();
    reg_write(STATUS, REFRESH_DONE);
    repeat (8) @(posedge clk_lite);
    if (irq !== 1'b0)
      fail($sformatf("%s: irq still high after refresh_done was cleared", name));
    reg_write(IRQ_ENABLE, 32'h0);
  endtask

  // the memory the specification states for throughput
  task automatic throughput_memory();
    memory_shape(52, 140, 15, 100, 8);
  endtask

  // tests
  task automatic test_workload();
    throughput_memory();
    sink.ready_percent = 100;
    render("workload", "samples_per_cycle");
  endtask

  task automatic test_diag111();
    throughput_memory();
    sink.ready_percent = 100;
    render("diag111", "samples_per_cycle_diag111");
  endtask

  // the two early-terminating views share a run, since the bench has room for twelve
  task automatic test_deep();
    throughput_memory();
    sink.ready_percent = 100;
    render("deep", "samples_per_cycle_deep");
    test_diag111();
  endtask

  task automatic test_roll45();
    memory_shape(8, 60, 15, 80, 20);
    sink.ready_percent = 70;
    render("roll45", "");
  endtask

  task automatic test_rowmiss();
    memory_shape(8, 40, 10, 90, 20);
    sink.ready_percent = 12;
    render("rowmiss", "");
  endtask

  task automatic test_edge();
    memory_shape(4, 90, 30, 60, 40);
    sink.ready_percent = 80;
    render("edge", "");
  endtask

  // refresh_z on the throughput memory, timed from the write burst of its first slice's last row to that of its last
  // slice, so that start-up and drain fall outside; refresh_y with a ragged memory
  task automatic test_refresh();
    logic [31:0] info;
    longint cycles;
    int slices;
    reg_read(INFO, info);
    lanes = int'(info[3:0]);
    throughput_memory();
    refresh("refresh_z");
    slices = shadow_beats / 512;
    if (write_burst_cycles.size() == 128 * slices) begin
      cycles = write_burst_cycles[128 * slices - 1] - write_burst_cycles[127];
      $display("FIGURE refresh_cycles_per_slice %0.1f", real'(cycles) / real'(slices - 1));
      if (lanes < 2 || lanes > 4 || cycles > longint'((slices - 1) * 16384 / lanes))
        fail($sformatf("refresh_z: %0d slices in %0d cycles at %0d lanes, over %0d a slice", slices - 1, cycles, lanes,
                       16384 / lanes));
    end else begin
      fail($sformatf("refresh_z: %0d write bursts for %0d slices, no rate measured", write_burst_cycles.size(),
                     slices));
    end
    expect_status(STICKY, 32'h0, "after refresh_z");

    memory_shape(6, 70, 25, 65, 30);
    load_case("refresh_y");
    write_case_registers();
    reg_write(IRQ_ENABLE, REFRESH_DONE);
    reg_write(CTRL, START_REFRESH);

    // a long awready stall fills both stages of the write address skid
    repeat (1000) @(posedge clk);
    memory.hold_awready = 1'b1;
    repeat (300) @(posedge clk);
    memory.hold_awready = 1'b0;
    repeat (700) @(posedge clk);
    reg_write(CTRL, START_REFRESH);
    expect_status(CMD_DROPPED | REFRESH_BUSY | REFRESH_DONE, CMD_DROPPED | REFRESH_BUSY, "second start_refresh");
    wait_irq(1'b1, watchdog_cycles, "refresh_y refresh_done irq");
    if (memory.write_responses != shadow_beats / 4)
      fail($sformatf("refresh_y: irq with %0d of %0d write responses taken", memory.write_responses,
                     shadow_beats / 4));
    expect_status(STICKY | REFRESH_BUSY, REFRESH_DONE | CMD_DROPPED, "refresh_y");
    check_refresh_result();
    reg_write(STATUS, CMD_DROPPED);
    expect_status(STICKY, REFRESH_DONE, "refresh_y, cmd_dropped cleared");
    if (irq !== 1'b1)
      fail("refresh_y: irq fell while refresh_done is set");
    reg_write(STATUS, REFRESH_DONE);
    repeat (8) @(posedge clk_lite);
    if (irq !== 1'b0)
      fail("refresh_y: irq still high after refresh_done was cleared");
  endtask

  // arready is held low after a mid-brick row while a refresh runs, so both clients have a read waiting when it rises.
  // the request already at the port goes first, and the one after it must be the dispatcher's.
  task automatic check_read_priority(input int rounds, input int refresh_reads);
    logic [39:0] offset;
    int checked;
    longint start;
    checked = 0;
    start = cycle;
    while (checked < rounds && cycle - start < 200000) begin
      @(posedge clk);
      offset = m_axi_araddr - echo_base;
      if (m_axi_arvalid && m_axi_arready && m_axi_arid == 4'd0 && m_axi_araddr >= echo_base
          && offset < 40'h100_0000 && int'(offset[15:8]) % 14 == 5 && memory.read_bursts[1] > 0
          && memory.read_bursts[1] < refresh_reads - 300) begin
        memory.hold_arready = 1'b1;
        repeat (64) @(posedge clk);
        ar_after_release.delete();
        memory.hold_arready = 1'b0;
        while (ar_after_release.size() < 2)
          @(posedge clk);
        if (ar_after_release[1] != 0)
          fail($sformatf("after ARREADY was held, ID %0d was issued ahead of a waiting brick read", ar_after_release[1]));
        else
          $display("read priority: ID %0d waited at the port, then ID 0 went first", ar_after_release[0]);
        checked++;
        repeat (500) @(posedge clk);
      end
    end
    if (checked < rounds)
      fail($sformatf("read priority checked %0d times of %0d", checked, rounds));
  endtask

  task automatic test_render_refresh();
    logic [31:0] status;
    longint start;
    int refresh_reads;
    memory_shape(6, 50, 15, 85, 20);
    sink.ready_percent = 80;
    load_case("render_refresh");
    refresh_reads = shadow_beats / 512 * 4096;
    write_case_registers();
    @(posedge clk_lite);
    start = cycle;
    lite.write(CTRL, START_FRAME | START_REFRESH);
    check_read_priority(3, refresh_reads);
    wait_status(FRAME_DONE | REFRESH_DONE, watchdog_cycles, "render_refresh", status);
    expect_status(STICKY | FRAME_BUSY | REFRESH_BUSY, FRAME_DONE | REFRESH_DONE, "render_refresh");
    check_frame_result(start, "");
    check_refresh_result();
    clear_sticky();
  endtask

  task automatic test_errors();
    logic [31:0] status;
    longint start;
    memory_shape(6, 40, 10, 85, 20);
    sink.ready_percent = 85;
    load_case("render_refresh");
    memory.read_error_id0[5] = 2'b10;
    memory.read_error_id0[211] = 2'b11;
    memory.read_error_id1[9] = 2'b11;
    memory.read_error_id1[733] = 2'b10;
    memory.write_error[2] = 2'b10;
    memory.write_error[7] = 2'b11;
    write_case_registers();
    reg_write(IRQ_ENABLE, RD_ERROR);
    @(posedge clk_lite);
    start = cycle;
    lite.write(CTRL, START_FRAME | START_REFRESH);
    wait_irq(1'b1, 200000, "rd_error irq");
    expect_status(RD_ERROR, RD_ERROR, "after the first read error");
    while (memory.read_errors_sent < 4 || memory.write_errors_sent < 2)
      @(posedge clk);
    repeat (16) @(posedge clk);
    expect_status(RD_ERROR | WR_ERROR, RD_ERROR | WR_ERROR, "after all injected errors");
    if (irq !== 1'b1)
      fail("irq low with rd_error set and enabled");
    reg_write(STATUS, 32'h0);
    expect_status(RD_ERROR | WR_ERROR, RD_ERROR | WR_ERROR, "after writing 0 to STATUS");
    reg_write(STATUS, RD_ERROR);
    repeat (4) @(posedge clk_lite);
    expect_status(RD_ERROR | WR_ERROR, WR_ERROR, "after clearing rd_error");
    if (irq !== 1'b0)
      fail("irq high with wr_error set but not enabled");
    reg_write(IRQ_ENABLE, WR_ERROR);
    repeat (4) @(posedge clk_lite);
    if (irq !== 1'b1)
      fail("irq low with wr_error set and enabled");
    reg_write(STATUS, WR_ERROR);
    repeat (4) @(posedge clk_lite);
    if (irq !== 1'b0)
      fail("irq high after wr_error was cleared");
    expect_status(RD_ERROR | WR_ERROR, 32'h0, "after clearing wr_error");
    reg_write(IRQ_ENABLE, 32'h0);
    wait_status(FRAME_DONE | REFRESH_DONE, watchdog_cycles, "render_refresh with errors", status);
    expect_status(STICKY | FRAME_BUSY | REFRESH_BUSY, FRAME_DONE | REFRESH_DONE, "render_refresh with errors");
    if (memory.read_errors_sent != 4 || memory.write_errors_sent != 2)
      fail($sformatf("%0d read and %0d write errors injected, expected 4 and 2", memory.read_errors_sent,
                     memory.write_errors_sent));
    check_frame_result(start, "");
    check_refresh_result();
    clear_sticky();
  endtask

  task automatic start_and_wait(input int least, input int most);
    sink.load(case_file(case_name, "pixels"), pixel_beats, 1'b0);
    reg_write(CTRL, START_FRAME);
    repeat ($urandom_range(least, most)) @(posedge clk);
  endtask

  task automatic clean_small_frame(input string what);
    render("small", "");
    expect_status(STICKY | FRAME_BUSY | REFRESH_BUSY | IDLE | CORE_RESET, 32'h0, what);
  endtask

  task automatic expect_reset_values(input string what);
    logic [31:0] info;
    for (int address = 'h08; address <= 'hFC; address += 4) begin
      if (address == 'h0C) begin
        reg_read(INFO, info);
        if (info[31:4] != 0 || info[3:0] < 2 || info[3:0] > 4)
          fail($sformatf("%s: INFO reads %h", what, info));
      end else if (address != 'hA0 && address != 'hA4) begin
        expect_register(8'(address), reset_value(8'(address)), what);
      end
    end
  endtask

  function automatic logic [31:0] reset_value(logic [7:0] address);
    case (address)
      TILES: return 32'h1010;
      MARGIN: return 32'h1000;
      REFRESH: return 32'h7F0000;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] writable_bits(logic [7:0] address);
    case (address)
      8'h08: return 32'h0000_7F00;
      8'h10, 8'h18, 8'h20: return 32'hFFFF_F000;
      8'h14, 8'h1C, 8'h24: return 32'h0000_00FF;
      8'h28: return 32'h0000_1F1F;
      8'h2C: return 32'h03FF_0003;
      8'h30, 8'h34, 8'h38, 8'h3C, 8'h40, 8'h44, 8'h48, 8'h4C, 8'h50: return 32'h00FF_FFFF;
      8'h54, 8'h58, 8'h5C, 8'h6C, 8'h70: return 32'h0003_FFFF;
      8'h60, 8'h64, 8'h68, 8'h74, 8'h78, 8'h84, 8'h88, 8'h94: return 32'h0000_FFFF;
      8'h7C, 8'h80, 8'h8C, 8'h98: return 32'h00FF_FFFF;
      8'h90: return 32'h007F_7F01;
      default: return 32'h0;
    endcase
  endfunction

  // every writable bit of the control registers set opposite its reset value, and read back
  task automatic write_reset_complement(input string what);
    for (int address = 'h08; address <= 'h98; address += 4)
      if (writable_bits(8'(address)) != 0)
        reg_write(8'(address), reset_value(8'(address)) ^ writable_bits(8'(address)));
    for (int address = 'h08; address <= 'h98; address += 4)
      if (writable_bits(8'(address)) != 0)
        expect_register(8'(address), reset_value(8'(address)) ^ writable_bits(8'(address)), what);
  endtask

  task automatic test_resets();
    logic [31:0] info;
    logic [31:0] value;
    int taken;
    bit command_sent;
    load_case("small");
    write_case_registers();

    // core reset alone, released with clk_lite, with a command written during it
    start_and_wait(200, 1500);
    fork
      core_reset(16, 1'b1);
      begin
        while (rst_n !== 1'b0)
          @(posedge clk);
        reg_write(CTRL, START_FRAME);
      end
    join
    repeat (24) @(posedge clk);
    expect_status(CMD_DROPPED | FRAME_BUSY | CORE_RESET, CMD_DROPPED, "command during core reset");
    expect_register(PERF_SAMPLES, 32'h0, "PERF_SAMPLES after core reset");
    expect_register(PERF_CYCLES, 32'h0, "PERF_CYCLES after core reset");
    expect_register(TILES, case_register(TILES, 32'h1010), "TILES kept through core reset");
    expect_register(VIEW, case_register(VIEW, 32'h0), "VIEW kept through core reset");
    reg_write(STATUS, CMD_DROPPED);
    expect_status(CMD_DROPPED, 32'h0, "cmd_dropped cleared");
    clean_small_frame("after core reset released with clk_lite");

    // core reset alone, released between clk_lite edges
    start_and_wait(200, 1500);
    core_reset(16, 1'b0);
    repeat (24) @(posedge clk);
    clean_small_frame("after core reset released between clk_lite edges");

    // a longer core reset shows core_reset in STATUS
    fork
      core_reset(48, 1'b1);
      begin
        repeat (24) @(posedge clk);
        expect_status(CORE_RESET, CORE_RESET, "during a core reset");
      end
    join
    repeat (32) @(posedge clk);
    expect_status(CORE_RESET | FRAME_BUSY, 32'h0, "after a core reset");

    // lite reset from the complement of the reset values
    write_reset_complement("before a lite reset");
    lite_reset(8);
    expect_reset_values("after a lite reset from the complement");
    write_case_registers();

    // lite reset alone, with a read in flight, and an access in its first cycle
    start_and_wait(300, 1200);
    fork
      reg_read(STATUS, value);
      begin
        @(posedge clk_lite);
        lite_reset(8);
        fork
          lite.write(IRQ_ENABLE, FRAME_DONE);
          lite.read(INFO, info);
        join
      end
    join
    if (info[31:4] != 0 || info[3:0] < 2 || info[3:0] > 4)
      fail($sformatf("INFO read in the first cycle after lite reset: %h", info));
    expect_register(IRQ_ENABLE, FRAME_DONE, "IRQ_ENABLE written in the first cycle after lite reset");
    for (int address = 'h10; address <= 'h98; address += 4)
      expect_register(8'(address), reset_value(8'(address)), "after lite reset");
    sink.load(case_file("small", "pixels"), pixel_beats, 1'b1);
    wait_irq(1'b1, 200000, "frame_done after lite reset");
    if (sink.beats != 0 && sink.beats != pixel_beats)
      fail($sformatf("frame through lite reset: %0d pixel beats, expected %0d", sink.beats, pixel_beats));
    expect_status(FRAME_DONE | FRAME_BUSY | STRANDED, FRAME_DONE, "frame through lite reset");
    reg_read(PERF_SAMPLES, value);
    if (value != 32'(expected_samples))
      fail($sformatf("frame through lite reset: PERF_SAMPLES %0d, expected %0d", value, expected_samples));
    clear_sticky();
    reg_write(IRQ_ENABLE, 32'h0);

    // both resets together
    write_case_registers();
    start_and_wait(200, 1500);
    @(posedge clk_lite);
    fork
      begin
        rst_n_drive = 1'b0;
        repeat (16) @(posedge clk);
        rst_n_drive = 1'b1;
      end
      begin
        lite_reset_now(8);
        fork
          lite.write(IRQ_ENABLE, 32'h0);
          lite.read(TILES, value);
        join
      end
    join
    if (value != 32'h1010)
      fail($sformatf("TILES read in the first cycle after both resets: %h", value));
    repeat (24) @(posedge clk);
    expect_status(32'hFFFF_FFFF, 32'h0, "after both resets");
    expect_reset_values("after both resets");

    // core reset at each cycle of a command transfer
    write_case_registers();
    for (int offset = 0; offset < 5; offset++) begin
      taken = lite.writes_taken;
      @(posedge clk_lite);
      command_sent = 1'b0;
      fork
        begin
          lite.write(CTRL, START_FRAME);
          command_sent = 1'b1;
        end
      join_none
      while (lite.writes_taken == taken)
        @(posedge clk);
      repeat (offset) @(posedge clk);
      rst_n_drive = 1'b0;
      repeat (16) @(posedge clk);
      rst_n_drive = 1'b1;
      while (!command_sent)
        @(posedge clk);
      memory.clear_record();
      repeat (32) @(posedge clk);
      expect_status(FRAME_BUSY | CORE_RESET, 32'h0, $sformatf("core reset %0d cycles after a start", offset));
      if (memory.read_bursts[0] + memory.read_bursts[1] != 0)
        fail($sformatf("reads after a core reset %0d cycles after a start", offset));
    end
    clean_small_frame("after both resets and resets during command transfers");
  endtask

  task automatic lite_reset_now(input int length);
    s_axil_aresetn_drive = 1'b0;
    repeat (length) @(posedge clk_lite);
    s_axil_aresetn_drive = 1'b1;
  endtask

  task automatic test_stop();
    logic [31:0] status;
    memory_shape(40, 100, 10, 80, 40);
    memory.wready_percent = 50;
    sink.ready_percent = 90;
    load_case("render_refresh", 1'b0);
    write_case_registers();
    reg_write(CTRL, START_FRAME | START_REFRESH);
    repeat ($urandom_range(1500, 3000)) @(posedge clk);
    while (memory.write_address_log.size() * 4 <= memory.write_data_log.size() || memory.outstanding_reads() == 0)
      @(posedge clk);
    memory.hold_wready = 1'b1;
    @(posedge clk_lite);
    lite.write(CTRL, STOP);
    stop_cutoff = lite_write_cycle + 8;
    $display("stop: %0d reads and an open write burst outstanding", memory.outstanding_reads());
    repeat (30) @(posedge clk);
    memory.hold_wready = 1'b0;
    wait_status(IDLE | STOP_DONE, 50000, "idle after stop", status);
    if (!memory.quiet())
      fail($sformatf("idle with %0d reads, %0d write responses or an open write burst outstanding",
                     memory.outstanding_reads(), memory.response_queue.size()));
    expect_status(FRAME_BUSY | REFRESH_BUSY | IDLE | STOP_DONE, IDLE | STOP_DONE, "after stop");
    reg_write(CTRL, START_FRAME);
    reg_write(CTRL, START_REFRESH);
    expect_status(CMD_DROPPED | FRAME_BUSY | REFRESH_BUSY, CMD_DROPPED, "start after stop");
    repeat (200) @(posedge clk);
    if (!memory.quiet())
      fail("memory traffic after stop");
    core_reset(16, 1'(seed & 1));
    repeat (24) @(posedge clk);
    expect_status(IDLE | CORE_RESET | FRAME_BUSY | REFRESH_BUSY, 32'h0, "after the core reset that follows stop");
    clear_sticky();
    memory_shape(8, 40, 10, 90, 20);
    clean_small_frame("after stop and core reset");
    stop_window();
    data_first_memory();
  endtask

  task automatic test_lite();
    logic [31:0] value;
    logic [31:0] pattern;
    logic [31:0] written [256];
    logic [31:0] read_value;
    logic [3:0] strobe;
    logic [31:0] byte_mask;

    // reset values
    expect_register(CTRL, 32'h0, "reset value");
    expect_register(STATUS, 32'h0, "reset value");
    expect_reset_values("reset value");
    expect_register(PERF_SAMPLES, 32'h0, "reset value");
    expect_register(PERF_CYCLES, 32'h0, "reset value");

    // every register with random data
    for (int address = 'h08; address <= 'hFC; address += 4) begin
      pattern = $urandom;
      reg_write(8'(address), pattern);
      written[address] = pattern & writable_bits(8'(address));
    end
    for (int address = 'h08; address <= 'hFC; address += 4) begin
      if (address == 'h0C) begin
        reg_read(INFO, value);
        if (value[31:4] != 0 || value[3:0] < 2 || value[3:0] > 4)
          fail($sformatf("INFO reads %h after a write", value));
      end else begin
        expect_register(8'(address), written[address], "after writing every register");
      end
    end

    // byte strobes
    for (int i = 0; i < 12; i++) begin
      int address;
      address = 'h10 + 4 * int'($urandom_range(0, 34));
      pattern = $urandom;
      strobe = 4'($urandom_range(1, 14));
      reg_write(8'(address), pattern, strobe);
      byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}} & writable_bits(8'(address));
      written[address] = (written[address] & ~byte_mask) | (pattern & byte_mask);
      expect_register(8'(address), written[address], $sformatf("after a write with wstrb %b", strobe));
    end

    // write and read in one cycle
    for (int i = 0; i < 4; i++) begin
      int address;
      address = 'h30 + 4 * i;
      pattern = $urandom & writable_bits(8'(address));
      @(posedge clk_lite);
      fork
        lite.write(8'(address), pattern);
        lite.read(8'(address), read_value);
      join
      if (lite_write_cycle != lite_read_cycle)
        fail($sformatf("write and read of %h presented together were taken %0d cycles apart", address,
                       lite_write_cycle - lite_read_cycle));
      if (read_value != written[address])
        fail($sformatf("read together with a write of %h returned %h, expected the old %h", address, read_value,
                       written[address]));
      written[address] = pattern;
      expect_register(8'(address), pattern, "after a write taken together with a read");
    end

    // address and data in different cycles
    @(posedge clk_lite);
    lite.write_split(8'h7C, 32'h00A1B2C3, 4'hf, 0, 3);
    @(posedge clk_lite);
    lite.write_split(8'h80, 32'h00D4E5F6, 4'hf, 4, 0);
    @(posedge clk_lite);
    lite.write_split(8'h8C, 32'h00123456, 4'hf, 2, 1);
    expect_register(8'h7C, 32'h00A1B2C3, "AW ahead of W");
    expect_register(8'h80, 32'h00D4E5F6, "W ahead of AW");
    expect_register(8'h8C, 32'h00123456, "AW and W apart");

    // responses that wait hold back the next request
    @(posedge clk_lite);
    lite.write_behind_response(8'h84, 32'h1234, 8'h88, 32'h5678, 5);
    expect_register(8'h84, 32'h1234, "write whose response waited");
    expect_register(8'h88, 32'h5678, "write behind a waiting response");
    @(posedge clk_lite);
    lite.read_behind_response(8'h84, 8'h88, 5, value, read_value);
    if (value != 32'h1234 || read_value != 32'h5678)
      fail($sformatf("reads behind a waiting response returned %h and %h", value, read_value));

    // unmapped addresses
    for (int address = 'h9C; address <= 'hFC; address += 4)
      if (address != 'hA0 && address != 'hA4)
        expect_register(8'(address), 32'h0, "unmapped address");

    // stop with nothing running, sticky bits and irq
    reg_write(IRQ_ENABLE, 32'h0);
    reg_write(STATUS, STICKY);
    reg_write(CTRL, 32'h0);
    expect_status(32'hFFFF_FFFF, 32'h0, "after writing 0 to CTRL");
    reg_write(CTRL, STOP);
    wait_status(IDLE | STOP_DONE, 2000, "stop with nothing running", value);
    expect_register(CTRL, 32'h0, "CTRL after stop");
    if (irq !== 1'b0)
      fail("irq high with no enable");
    reg_write(IRQ_ENABLE, STOP_DONE);
    repeat (4) @(posedge clk_lite);
    if (irq !== 1'b1)
      fail("irq low with stop_done set and enabled");
    reg_write(STATUS, ~STOP_DONE);
    expect_status(STOP_DONE | IDLE, STOP_DONE | IDLE, "after writing 1 to all other STATUS bits");
    reg_write(STATUS, STOP_DONE, 4'b0001);
    expect_status(STOP_DONE, STOP_DONE, "after a STATUS write without the strobe of stop_done");
    reg_write(STATUS, STOP_DONE, 4'b0010);
    repeat (4) @(posedge clk_lite);
    if (irq !== 1'b0)
      fail("irq high after stop_done was cleared");
    expect_status(STOP_DONE | IDLE, IDLE, "after clearing stop_done");
    reg_write(IRQ_ENABLE, CMD_DROPPED);
    reg_write(CTRL, START_FRAME);
    wait_irq(1'b1, 200, "cmd_dropped irq");
    expect_status(STICKY, CMD_DROPPED, "start after stop");
    reg_write(STATUS, CMD_DROPPED);
    repeat (4) @(posedge clk_lite);
    if (irq !== 1'b0)
      fail("irq high after cmd_dropped was cleared");
    if (memory.read_bursts[0] + memory.read_bursts[1] + memory.write_address_log.size() != 0 || sink.beats != 0)
      fail("memory or pixel traffic in the register test");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    case (test)
      "workload", "deep", "diag111", "resets", "stop": watchdog_cycles = 1500000;
      "lite": watchdog_cycles = 50000;
      default: watchdog_cycles = 600000;
    endcase
    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
    power_up();
    case (test)
      "workload": test_workload();
      "deep": test_deep();
      "diag111": test_diag111();
      "roll45": test_roll45();
      "rowmiss": test_rowmiss();
      "edge": test_edge();
      "refresh": test_refresh();
      "render_refresh": test_render_refresh();
      "errors": test_errors();
      "resets": begin
        test_resets();
        test_reset_minimum();
      end
      "one_ray": test_one_ray();
      "stop": test_stop();
      "lite": test_lite();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
