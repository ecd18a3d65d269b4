`timescale 1ns/1ps

module latency_tb;

  localparam int Window = 24;
  localparam int SliceWords = 512;

  logic         clk;
  logic         clk_lite;
  logic         rst_n;
  logic         s_axil_aresetn;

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
  logic         m_axis_tready;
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

  logic         scan_en;
  logic [10:0]  scan_in;
  logic [10:0]  scan_out;

  logic [39:0]  echo_base;
  logic [39:0]  shadow_rd_base;
  logic [39:0]  shadow_wr_base;
  logic [39:0]  rbeat_address;
  int           gap_percent;
  int           memory_errors;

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

  latency_memory u_memory (
    .clk            (clk),
    .rst_n          (rst_n),
    .echo_base      (echo_base),
    .shadow_rd_base (shadow_rd_base),
    .shadow_wr_base (shadow_wr_base),
    .gap_percent    (gap_percent),
    .arid           (m_axi_arid),
    .araddr         (m_axi_araddr),
    .arlen          (m_axi_arlen),
    .arsize         (m_axi_arsize),
    .arburst        (m_axi_arburst),
    .arvalid        (m_axi_arvalid),
    .arready        (m_axi_arready),
    .rid            (m_axi_rid),
    .rdata          (m_axi_rdata),
    .rresp          (m_axi_rresp),
    .rlast          (m_axi_rlast),
    .rvalid         (m_axi_rvalid),
    .rready         (m_axi_rready),
    .rbeat_address  (rbeat_address),
    .awid           (m_axi_awid),
    .awaddr         (m_axi_awaddr),
    .awlen          (m_axi_awlen),
    .awsize         (m_axi_awsize),
    .awburst        (m_axi_awburst),
    .awvalid        (m_axi_awvalid),
    .awready        (m_axi_awready),
    .wdata          (m_axi_wdata),
    .wstrb          (m_axi_wstrb),
    .wlast          (m_axi_wlast),
    .wvalid         (m_axi_wvalid),
    .wready         (m_axi_wready),
    .bid            (m_axi_bid),
    .bresp          (m_axi_bresp),
    .bvalid         (m_axi_bvalid),
    .bready         (m_axi_bready),
    .errors         (memory_errors)
  );

  // macros found by module name, so that a netlist run needs no change
  bind fakeregfile_128x64 latency_bank_probe #(.AddressBits(7), .Shadow(1'b0)) u_latency_probe (
    .wclk(wclk), .wen_in(wen_in), .waddr_in(waddr_in), .wdata_in(wdata_in), .wmask_in(wmask_in));
  bind fakeregfile_64x64 latency_bank_probe #(.AddressBits(6), .Shadow(1'b1)) u_latency_probe (
    .wclk(wclk), .wen_in(wen_in), .waddr_in(waddr_in), .wdata_in(wdata_in), .wmask_in(wmask_in));
  bind fakeram7_256x256 latency_slice_probe u_latency_probe (
    .clk(clk), .ce_in(ce_in), .we_in(we_in), .addr_in(addr_in));

  int           beat_bound;
  int           slice_bound;
  int           watchdog_cycles;
  int           errors;
  int           cycle;
  real          period_ns;

  function automatic void report(input string message);
    if (errors < 20)
      $display("ERROR: cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // clocks with coincident rising edges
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

  // brick beats into the banks
  typedef struct packed {
    logic [31:0]  cycle;
    logic [39:0]  address;
    logic [255:0] data;
  } beat_t;

  typedef struct packed {
    logic [31:0] cycle;
    logic [1:0]  core;
    logic        shadow;
    logic [6:0]  address;
    logic [63:0] data;
    logic [63:0] mask;
  } bank_write_t;

  beat_t        beats [$];
  bank_write_t  bank_writes [$];
  bank_write_t  nearby [$];
  int           beats_checked;
  int           beats_core3;
  int           worst_core3;
  int           worst_any;
  int           column_beats [0:18];
  int           column_worst [0:18];

  function automatic void note_bank_write(input int core, input bit shadow, input logic [6:0] address,
                                          input logic [63:0] data, input logic [63:0] mask);
    bank_write_t entry;
    entry.cycle = 32'(cycle);
    entry.core = 2'(core);
    entry.shadow = shadow;
    entry.address = address;
    entry.data = data;
    entry.mask = mask;
    bank_writes.push_back(entry);
  endfunction

  function automatic int brick_origin(input int n, input bit shadow);
    return shadow ? 7 * n : 14 * n;
  endfunction

  function automatic int brick_span(input int n, input bit shadow);
    int span;
    span = shadow ? 128 - 7 * n : 256 - 14 * n;
    if (shadow && span > 8)
      span = 8;
    if (!shadow && span > 16)
      span = 16;
    return span;
  endfunction

  // bricks whose span along one axis holds a coordinate
  function automatic int first_brick(input int coordinate, input bit shadow);
    int n;
    n = shadow ? (coordinate - 7 + 6) / 7 : (coordinate - 15 + 13) / 14;
    return n < 0 ? 0 : n;
  endfunction

  function automatic int last_brick(input int coordinate, input bit shadow);
    int n;
    n = shadow ? coordinate / 7 : coordinate / 14;
    return n > 18 ? 18 : n;
  endfunction

  // latency of one beat into one core under one brick reading, or -1 when its bytes are not all there
  function automatic int candidate_latency(input beat_t beat, input bit shadow, input int xb, input int y,
                                           input int z, input int nx, input int ny, input int nz);
    int x0;
    int ly;
    int lz;
    int first;
    int last;
    int lane;
    int found;
    int worst;
    logic [6:0] word;
    logic [6:0] word_mask;
    logic [7:0] value;

    x0 = brick_origin(nx, shadow);
    ly = y - brick_origin(ny, shadow);
    lz = z - brick_origin(nz, shadow);
    first = x0 > xb ? x0 : xb;
    last = x0 + brick_span(nx, shadow) < xb + 32 ? x0 + brick_span(nx, shadow) : xb + 32;
    if (first >= last)
      return -1;
    word = shadow ? 7'({lz[2:1], ly[2:1]}) : 7'({lz[3:1], ly[3:1]});
    word_mask = shadow ? 7'h0f : 7'h3f;

    worst = 0;
    for (int x = first; x < last; x++) begin
      lane = shadow ? x - x0 : (x - x0) >> 1;
      value = beat.data[8*(x - xb) +: 8];
      found = -1;
      foreach (nearby[i])
        if (found < 0 && nearby[i].shadow == shadow && (nearby[i].address & word_mask) == word
            && nearby[i].mask[8*lane +: 8] == 8'hff && nearby[i].data[8*lane +: 8] == value)
          found = int'(nearby[i].cycle) - int'(beat.cycle);
      if (found < 0)
        return -1;
      if (found > worst)
        worst = found;
    end
    return worst;
  endfunction

  // best latency of a beat into one core over every brick that its row can belong to
  function automatic int beat_latency(input beat_t beat, input int core, output int column);
    bit shadow;
    int offset;
    int xb;
    int y;
    int z;
    int best;
    int latency;

    shadow = !(beat.address >= echo_base && beat.address < echo_base + 40'h100_0000);
    if (shadow) begin
      offset = int'(beat.address - shadow_rd_base);
      xb = offset & 127;
      y = (offset >> 7) & 127;
      z = offset >> 14;
    end else begin
      offset = int'(beat.address - echo_base);
      xb = offset & 255;
      y = (offset >> 8) & 255;
      z = offset >> 16;
    end

    nearby.delete();
    foreach (bank_writes[i])
      if (int'(bank_writes[i].core) == core && int'(bank_writes[i].cycle) > int'(beat.cycle)
          && int'(bank_writes[i].cycle) <= int'(beat.cycle) + Window)
        nearby.push_back(bank_writes[i]);

    best = -1;
    column = -1;
    for (int nz = first_brick(z, shadow); nz <= last_brick(z, shadow); nz++)
      for (int ny = first_brick(y, shadow); ny <= last_brick(y, shadow); ny++)
        for (int nx = first_brick(xb, shadow); nx <= last_brick(xb + 31, shadow); nx++) begin
          latency = candidate_latency(beat, shadow, xb, y, z, nx, ny, nz);
          if (latency >= 0 && (best < 0 || latency < best)) begin
            best = latency;
            column = nx;
          end
        end
    return best;
  endfunction

  task automatic resolve_beat(input beat_t beat);
    int latency;
    int column;
    int other;

    beats_checked++;
    latency = beat_latency(beat, 3, column);
    if (latency >= 0) begin
      beats_core3++;
      if (latency > worst_core3)
        worst_core3 = latency;
      column_beats[column]++;
      if (latency > column_worst[column])
        column_worst[column] = latency;
      if (latency > beat_bound)
        report($sformatf("beat at %010h (cycle %0d) reached u_core3 after %0d edges", beat.address, beat.cycle, latency));
    end
    for (int core = 0; core < 3; core++) begin
      other = beat_latency(beat, core, column);
      if (other > beat_bound)
        report($sformatf("beat at %010h (cycle %0d) reached u_core%0d after %0d edges", beat.address, beat.cycle, core, other));
      if (other > latency)
        latency = other;
    end
    if (latency < 0)
      report($sformatf("beat at %010h (cycle %0d) written into no core within %0d edges", beat.address, beat.cycle, Window));
    if (latency > worst_any)
      worst_any = latency;
  endtask

  // read channel statistics
  int           read_beats [0:1];
  int           id_switches;
  int           previous_id;
  int           idle_cycles;

  always @(posedge clk)
    if (rst_n && m_axi_rvalid && m_axi_rready) begin
      read_beats[m_axi_rid[0]]++;
      if (previous_id >= 0 && previous_id != int'(m_axi_rid))
        id_switches++;
      previous_id = int'(m_axi_rid);
    end else if (rst_n && !m_axi_rvalid && previous_id >= 0) begin
      idle_cycles++;
    end

  always @(posedge clk) begin
    beat_t beat;
    if (rst_n && m_axi_rvalid && m_axi_rready && m_axi_rid == 4'd0) begin
      beat.cycle = 32'(cycle);
      beat.address = rbeat_address;
      beat.data = m_axi_rdata;
      beats.push_back(beat);
    end
    while (beats.size() > 0 && int'(beats[0].cycle) + Window < cycle)
      resolve_beat(beats.pop_front());
    while (bank_writes.size() > 0 && int'(bank_writes[0].cycle) + 2 * Window < cycle)
      void'(bank_writes.pop_front());
  end

  // slice pair writes against the reads they depend on
  int           slice_macros = 0;
  int           slice_role [0:3];
  int           pair_even [0:1];
  int           pair_odd [0:1];
  int           last_read [0:3][0:255];
  int           earlier_read [0:3][0:255];
  int           last_write [0:3][0:255];
  int           slice_writes;
  int           worst_slice;
  int           slice_checked;

  function automatic int register_slice_macro(input string path);
    $display("slice pair macro %0d: %s", slice_macros, path);
    slice_macros++;
    return slice_macros - 1;
  endfunction

  function automatic void note_slice_access(input int macro, input logic write, input logic [7:0] address);
    int slice;
    int pair;
    int row;
    int word;
    int needed_row;
    int source;
    int read_cycle;
    int latest;

    // Accesses while rst_n is low come from the flops' start values, which differ between
    // RTL and netlist, so they are not counted.
    if (!rst_n)
      return;

    if (!write) begin
      if (last_read[macro][address] != cycle)
        earlier_read[macro][address] = last_read[macro][address];
      last_read[macro][address] = cycle;
      return;
    end

    slice = slice_writes / SliceWords;
    pair = slice % 2;
    if (slice_role[macro] < 0) begin
      if (pair_even[pair] < 0) begin
        pair_even[pair] = macro;
        slice_role[macro] = 2 * pair;
      end else begin
        pair_odd[pair] = macro;
        slice_role[macro] = 2 * pair + 1;
      end
    end
    if (slice_role[macro] / 2 != pair)
      report($sformatf("slice %0d written into macro %0d of the other pair", slice, macro));
    row = 2 * int'(address[7:2]) + slice_role[macro] % 2;
    word = int'(address[1:0]);

    if (slice > 0 && pair_even[1 - pair] >= 0 && pair_odd[1 - pair] >= 0) begin
      latest = -1;
      for (int dr = -1; dr <= 1; dr++) begin
        needed_row = row + dr;
        if (needed_row < 0)
          needed_row = 0;
        if (needed_row > 127)
          needed_row = 127;
        source = needed_row % 2 == 1 ? pair_odd[1 - pair] : pair_even[1 - pair];
        for (int w = word - 1; w <= word + 1; w++) begin
          if (w < 0 || w > 3)
            continue;
          read_cycle = last_read[source][4 * (needed_row / 2) + w];
          if (read_cycle == cycle)
            read_cycle = earlier_read[source][4 * (needed_row / 2) + w];
          if (read_cycle < last_write[source][4 * (needed_row / 2) + w] || read_cycle < 0)
            report($sformatf("slice %0d row %0d word %0d written before row %0d word %0d of the previous slice was read",
                             slice, row, word, needed_row, w));
          else if (read_cycle > latest)
            latest = read_cycle;
        end
      end
      if (latest >= 0) begin
        slice_checked++;
        if (cycle - latest > worst_slice)
          worst_slice = cycle - latest;
        if (cycle - latest > slice_bound)
          report($sformatf("slice %0d row %0d word %0d written %0d cycles after its last read", slice, row, word, cycle - latest));
      end
    end

    last_write[macro][address] = cycle;
    slice_writes++;
  endfunction

  // control port
  task automatic lite_write(input logic [7:0] address, input logic [31:0] data);
    @(negedge clk_lite);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    @(posedge clk_lite);
    while (!(s_axil_awready && s_axil_wready))
      @(posedge clk_lite);
    @(negedge clk_lite);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b1;
    @(posedge clk_lite);
    while (!s_axil_bvalid)
      @(posedge clk_lite);
    @(negedge clk_lite);
    s_axil_bready = 1'b0;
  endtask

  task automatic lite_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge clk_lite);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    @(posedge clk_lite);
    while (!s_axil_arready)
      @(posedge clk_lite);
    @(negedge clk_lite);
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b1;
    @(posedge clk_lite);
    while (!s_axil_rvalid)
      @(posedge clk_lite);
    data = s_axil_rdata;
    @(negedge clk_lite);
    s_axil_rready = 1'b0;
  endtask

  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      report($sformatf("watchdog after %0d cycles: %0d beats checked, %0d slice words written", cycle, beats_checked, slice_writes));
      conclude();
    end

  task automatic conclude();
    $display("read beats: %0d of id 0, %0d of id 1, %0d changes of id, %0d cycles without rvalid",
             read_beats[0], read_beats[1], id_switches, idle_cycles);
    $display("brick beats checked: %0d, %0d of them in u_core3", beats_checked, beats_core3);
    $display("worst brick beat latency: %0d edges into u_core3, %0d into any core (bound %0d)", worst_core3, worst_any, beat_bound);
    foreach (column_beats[n])
      if (n == 0 || n == 2 || n == 18)
        $display("  brick column %0d: %0d beats into u_core3, worst %0d edges", n, column_beats[n], column_worst[n]);
    $display("slice words checked: %0d of %0d written, worst %0d cycles after the last read (bound %0d)",
             slice_checked, slice_writes, worst_slice, slice_bound);
    if (errors + memory_errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors + memory_errors);
    $finish;
  endtask

  // view along +x through the middle of a brick row in y and z, one super-tile, so that every brick column is sent
  localparam logic [39:0] ViewWrites [0:21] = '{
    {8'h28, 32'h0000_0101},
    {8'h2c, 32'h01FF_0000},
    {8'h30, 32'h0000_0000},
    {8'h34, 32'h0006_6000},
    {8'h38, 32'h0006_6000},
    {8'h3c, 32'h0000_0000},
    {8'h40, 32'h0000_0400},
    {8'h44, 32'h0000_0000},
    {8'h48, 32'h0000_0000},
    {8'h4c, 32'h0000_0000},
    {8'h50, 32'h0000_0400},
    {8'h54, 32'h0000_8000},
    {8'h58, 32'h0000_0000},
    {8'h5c, 32'h0000_0000},
    {8'h60, 32'h0000_1800},
    {8'h64, 32'h0000_0000},
    {8'h68, 32'h0000_0000},
    {8'h6c, 32'h0000_0000},
    {8'h70, 32'h0000_0000},
    {8'h78, 32'h0000_0410},
    {8'h80, 32'h00ff_ffff},
    {8'h84, 32'h0000_ff40}
  };

  logic [39:0] case_writes [0:63];
  logic [31:0] case_meta [0:7];
  logic [31:0] status;
  logic [31:0] info;
  int          seed;

  initial begin
    beat_bound = 6;
    slice_bound = 9;
    gap_percent = 30;
    watchdog_cycles = 400000;
    void'($value$plusargs("beat_bound=%d", beat_bound));
    void'($value$plusargs("slice_bound=%d", slice_bound));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    errors = 0;
    cycle = 0;
    beats_checked = 0;
    read_beats[0] = 0;
    read_beats[1] = 0;
    id_switches = 0;
    previous_id = -1;
    idle_cycles = 0;
    beats_core3 = 0;
    worst_core3 = 0;
    worst_any = 0;
    slice_writes = 0;
    slice_checked = 0;
    worst_slice = 0;
    foreach (column_beats[n]) begin
      column_beats[n] = 0;
      column_worst[n] = 0;
    end
    foreach (slice_role[m])
      slice_role[m] = -1;
    pair_even[0] = -1;
    pair_even[1] = -1;
    pair_odd[0] = -1;
    pair_odd[1] = -1;
    foreach (last_read[m, a]) begin
      last_read[m][a] = -1;
      earlier_read[m][a] = -1;
      last_write[m][a] = -1;
    end

    rst_n = 1'b0;
    s_axil_aresetn = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    m_axis_tready = 1'b1;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;

    // refresh registers and buffer bases from the refresh_z case
    $readmemh("tests/cases/refresh_z.meta.hex", case_meta);
    $readmemh("tests/cases/refresh_z.regs.hex", case_writes);
    echo_base = {case_meta[4][27:0], 12'd0};
    shadow_rd_base = {case_meta[5][27:0], 12'd0};
    shadow_wr_base = {case_meta[6][27:0], 12'd0};

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    s_axil_aresetn = 1'b1;
    repeat (8) @(negedge clk);

    lite_read(8'h0c, info);
    $display("LANES %0d", info[3:0]);
    for (int i = 0; i < int'(case_meta[0]); i++)
      lite_write(case_writes[i][39:32], case_writes[i][31:0]);
    foreach (ViewWrites[i])
      lite_write(ViewWrites[i][39:32], ViewWrites[i][31:0]);
    lite_write(8'h00, 32'h3);

    status = '0;
    while (status[9:8] != 2'b11) begin
      repeat (64) @(posedge clk_lite);
      lite_read(8'h04, status);
    end
    if (status[13])
      report("stranded set by the frame");
    if (status[11:10] != 2'b00)
      report("memory error flagged");
    repeat (2 * Window) @(posedge clk);
    while (beats.size() > 0)
      resolve_beat(beats.pop_front());

    if (beats_core3 == 0)
      report("no brick beat reached u_core3");
    if (column_beats[0] == 0 || column_beats[2] == 0 || column_beats[18] == 0)
      report("brick columns 0, 2 and 18 were not all sent to u_core3");
    if (slice_checked == 0)
      report("no slice word was checked");
    conclude();
  end

endmodule
