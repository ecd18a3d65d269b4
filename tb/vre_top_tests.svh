  localparam int CORE_RESET_MINIMUM = 3;
  localparam int LITE_RESET_MINIMUM = 2;
  localparam int HIGH_POSITION = 255 * 4096 - 1;
  localparam logic [7:0] BACKGROUND_ADDRESS = 8'h8C;

  // reset lengths of the reset tests, one cycle short with +reset_short to show what the minimum protects
  int core_reset_length = CORE_RESET_MINIMUM;
  int lite_reset_length = LITE_RESET_MINIMUM;

  initial begin
    if ($test$plusargs("reset_short")) begin
      core_reset_length = CORE_RESET_MINIMUM - 1;
      lite_reset_length = LITE_RESET_MINIMUM - 1;
    end
  end

  // ports closed while a reset is low and until its pipeline has passed the release on
  logic [3:0] core_reset_history = 4'h0;
  logic [2:0] lite_reset_history = 3'h0;

  always @(posedge clk) begin
    if (cycle >= 2 && !(&core_reset_history)) begin
      if (m_axi_arvalid || m_axi_rready || m_axi_awvalid || m_axi_wvalid || m_axi_bready || m_axis_tvalid)
        fail($sformatf("core port open in rst_n or its pipeline: arvalid %b rready %b awvalid %b wvalid %b %s",
                       m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid,
                       $sformatf("bready %b tvalid %b", m_axi_bready, m_axis_tvalid)));
    end
    core_reset_history <= {core_reset_history[2:0], rst_n};
  end

  always @(posedge clk_lite) begin
    if (cycle >= 2 && !(&lite_reset_history)) begin
      if (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid || irq)
        fail($sformatf("lite port open in s_axil_aresetn or its pipeline: awready %b wready %b arready %b %s",
                       s_axil_awready, s_axil_wready, s_axil_arready,
                       $sformatf("bvalid %b rvalid %b irq %b", s_axil_bvalid, s_axil_rvalid, irq)));
    end
    lite_reset_history <= {lite_reset_history[1:0], s_axil_aresetn};
  end

  // one ray for every pixel
  bit ray_watch = 1'b0;
  bit ray_seen = 1'b0;
  logic [31:0] ray_pixel;
  int ray_mismatches [4] = '{0, 0, 0, 0};
  int ray_beats = 0;

  always @(posedge clk) begin
    if (ray_watch && m_axis_tvalid && m_axis_tready) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!ray_seen && lane == 0) begin
          ray_pixel = m_axis_tdata[31:0];
          ray_seen = 1'b1;
        end else if (m_axis_tdata[32*lane +: 32] != ray_pixel) begin
          ray_mismatches[(ray_beats % 256) / 64]++;
        end
      end
      ray_beats++;
    end
  end

  function automatic longint steps_to(longint distance, int mantissa, int exponent);
    return (distance * longint'(mantissa) * (longint'(1) << exponent)) >>> 11;
  endfunction

  // samples k_in to k_out of one ray, from the entry and exit rule of the arithmetic
  task automatic ray_span(input int position [3], input int step [3], input int mantissa [3], input int exponent [3],
                          input int steps, output int k_in, output int k_out, output bit miss);
    longint distance_in;
    longint distance_out;
    longint axis_in;
    longint axis_out;
    k_in = 0;
    k_out = steps - 1;
    miss = 1'b0;
    for (int axis = 0; axis < 3; axis++) begin
      if (mantissa[axis] == 0) begin
        if (position[axis] < 0 || position[axis] > HIGH_POSITION)
          miss = 1'b1;
        continue;
      end
      if (step[axis] >= 0) begin
        distance_in = -longint'(position[axis]);
        distance_out = HIGH_POSITION - longint'(position[axis]);
      end else begin
        distance_in = longint'(position[axis]) - HIGH_POSITION;
        distance_out = longint'(position[axis]);
      end
      axis_in = distance_in <= 0 ? 0 : (steps_to(distance_in, mantissa[axis], exponent[axis]) + 4095) >>> 12;
      if (distance_out < 0) begin
        miss = 1'b1;
        continue;
      end
      axis_out = steps_to(distance_out, mantissa[axis], exponent[axis]) >>> 12;
      if (axis_in > k_in)
        k_in = int'(axis_in > 1023 ? 1023 : axis_in);
      if (axis_out < k_out)
        k_out = int'(axis_out);
    end
    if (k_out > 1023)
      k_out = 1023;
    if (k_in > k_out)
      miss = 1'b1;
  endtask

  function automatic logic [31:0] field24(int value);
    return {8'h00, 24'(value)};
  endfunction

  function automatic logic [31:0] field18(int value);
    return {14'h0000, 18'(value)};
  endfunction

  // every pixel has the same origin, so the cores march identical rays and no model is needed: all pixels must
  // agree and PERF_SAMPLES is 1024 times the ray's span. the ray reaches a face after an exact number of steps on
  // an axis whose step is 1/256 voxel, so RECIP has exponent 8 and the entry product's low bits count.
  task automatic render_one_ray(input string what, input int origin [3], input int step [3], input int mantissa [3],
                                input int exponent [3], input int steps);
    int k_in;
    int k_out;
    bit miss;
    int samples;
    logic [31:0] value;
    longint start;
    ray_span(origin, step, mantissa, exponent, steps, k_in, k_out, miss);
    samples = miss ? 0 : 1024 * (k_out - k_in + 1);
    load_case("small", 1'b0);
    write_case_registers();
    reg_write(TILES, 32'h0101);
    reg_write(VIEW, {6'h00, 10'(steps), 14'h0000, 2'd2});
    for (int axis = 0; axis < 3; axis++) begin
      reg_write(8'(8'h30 + 4 * axis), field24(origin[axis]));
      reg_write(8'(8'h3C + 4 * axis), 32'h0);
      reg_write(8'(8'h48 + 4 * axis), 32'h0);
      reg_write(8'(8'h54 + 4 * axis), field18(step[axis]));
      reg_write(8'(8'h60 + 4 * axis), {16'h0000, 4'(exponent[axis]), 12'(mantissa[axis])});
    end
    reg_write(8'h6C, field18((step[0] <<< 16) / (step[2] < 0 ? -step[2] : step[2])));
    reg_write(8'h70, field18((step[1] <<< 16) / (step[2] < 0 ? -step[2] : step[2])));
    reg_write(8'h88, 32'h0);
    clear_sticky();
    ray_seen = 1'b0;
    ray_beats = 0;
    ray_mismatches = '{0, 0, 0, 0};
    ray_watch = 1'b1;
    @(posedge clk_lite);
    start = cycle;
    lite.write(CTRL, START_FRAME);
    wait_status(FRAME_DONE, 200000, {what, " frame"}, value);
    ray_watch = 1'b0;
    if (ray_beats != 256)
      fail($sformatf("%s: %0d pixel beats, expected 256", what, ray_beats));
    for (int core = 0; core < 4; core++)
      if (ray_mismatches[core] != 0)
        fail($sformatf("%s: %0d pixels of core %0d differ from the first pixel %h", what, ray_mismatches[core], core,
                       ray_pixel));
    reg_read(PERF_SAMPLES, value);
    if (value != 32'(samples))
      fail($sformatf("%s: PERF_SAMPLES %0d, expected %0d (samples %0d to %0d of each ray)", what, value, samples, k_in,
                     k_out));
    $display("%s: pixel %h, samples %0d to %0d, PERF_SAMPLES %0d in %0d cycles", what, ray_pixel, k_in, k_out, value,
             cycle - start);
    expect_status(STICKY | FRAME_BUSY, FRAME_DONE, what);
    clear_sticky();
  endtask

  task automatic test_one_ray();
    int origin [3];
    int step [3];
    int mantissa [3];
    int exponent [3];

    // the walk's last brick holds the last samples of rays that are read out first
    memory_shape(20, 60, 0, 100, 20);
    sink.ready_percent = 100;
    render("readout", "");

    memory_shape(8, 40, 10, 90, 20);
    sink.ready_percent = 90;

    // entry through x = 0 from below
    origin = '{-4096, 128 * 4096, 20 * 4096};
    step = '{256, 0, 32768};
    mantissa = '{2048, 0, 2048};
    exponent = '{8, 0, 1};
    render_one_ray("entry through x = 0", origin, step, mantissa, exponent, 300);

    // entry through y = 255 from above, with a negative step on the major axis
    origin = '{60 * 4096, HIGH_POSITION + 2048, 200 * 4096};
    step = '{0, -256, -32768};
    mantissa = '{0, 2048, 2048};
    exponent = '{0, 8, 1};
    render_one_ray("entry through y = 255", origin, step, mantissa, exponent, 200);
  endtask

  // resets in mid-traffic
  task automatic pulse_core_reset(input int length);
    rst_n_drive = 1'b0;
    stop_cutoff = NEVER;
    repeat (length) @(posedge clk);
    rst_n_drive = 1'b1;
  endtask

  task automatic after_core_reset(input string what, input bit frame);
    repeat (24) @(posedge clk);
    sink.ready_percent = 90;
    expect_status(FRAME_BUSY | REFRESH_BUSY | CORE_RESET | IDLE, 32'h0, what);
    expect_register(PERF_SAMPLES, 32'h0, {what, ", PERF_SAMPLES"});
    clear_sticky();
    if (frame)
      clean_small_frame({"frame after ", what});
  endtask

  task automatic wait_port(input string kind, input longint limit);
    longint start;
    start = cycle;
    forever begin
      @(posedge clk);
      if (kind == "brick" && m_axi_rvalid && m_axi_rready && m_axi_rid == 4'd0 && !m_axi_rlast)
        return;
      if (kind == "write" && m_axi_wvalid && m_axi_wready && !m_axi_wlast)
        return;
      if (kind == "pixel" && m_axis_tvalid && !m_axis_tready)
        return;
      if (cycle - start > limit) begin
        fail($sformatf("no %s transfer within %0d cycles", kind, limit));
        return;
      end
    end
  endtask

  task automatic core_reset_in_traffic();
    logic [31:0] value;

    // brick broadcast
    load_case("small");
    write_case_registers();
    start_and_wait(0, 0);
    wait_port("brick", 20000);
    pulse_core_reset(core_reset_length);
    after_core_reset("core reset during a brick broadcast", 1'b0);

    // refresh write burst
    load_case("refresh_z", 1'b0);
    write_case_registers();
    reg_write(CTRL, START_REFRESH);
    wait_port("write", 100000);
    pulse_core_reset(core_reset_length);
    after_core_reset("core reset during a refresh write burst", 1'b1);

    // pixel beat held by tready, which is raised with the reset so that an early reopening would pass a beat
    load_case("small");
    write_case_registers();
    start_and_wait(0, 0);
    sink.ready_percent = 0;
    wait_port("pixel", 20000);
    repeat ($urandom_range(0, 5)) @(posedge clk);
    sink.ready_percent = 100;
    pulse_core_reset(core_reset_length);
    after_core_reset("core reset during a held pixel beat", 1'b1);

    // lite write while only the core domain is in reset
    fork
      pulse_core_reset(core_reset_length);
      reg_write(BACKGROUND_ADDRESS, 32'h00A5C3E1);
    join
    expect_register(BACKGROUND_ADDRESS, 32'h00A5C3E1, "BACKGROUND written during a core reset");
    reg_read(STATUS, value);
    if (value[3:0] != 4'h0)
      fail($sformatf("STATUS %h after a lite write during a core reset", value));
  endtask

  // starts on a clk_lite edge, since a drive set between them would shorten the reset by one cycle
  task automatic lite_reset_short();
    if (clk_lite !== 1'b1)
      @(posedge clk_lite);
    s_axil_aresetn_drive = 1'b0;
    repeat (lite_reset_length) @(posedge clk_lite);
    s_axil_aresetn_drive = 1'b1;
  endtask

  // a register write and a read offered in the first cycle after the lite reset ends
  task automatic lite_access_at_release(input string what);
    logic [31:0] value;
    fork
      lite.write(IRQ_ENABLE, STOP_DONE);
      lite.read(TILES, value);
    join
    if (value != 32'h1010)
      fail($sformatf("%s: TILES read in the first cycle after the lite reset: %h", what, value));
    expect_register(IRQ_ENABLE, STOP_DONE, {what, ", IRQ_ENABLE written in the first cycle"});
    reg_write(IRQ_ENABLE, 32'h0);
  endtask

  task automatic lite_reset_in_traffic();
    longint start;
    memory_shape(6, 50, 15, 85, 20);
    sink.ready_percent = 80;
    load_case("render_refresh");
    write_case_registers();
    @(posedge clk_lite);
    start = cycle;
    lite.write(CTRL, START_FRAME | START_REFRESH);

    // brick broadcast
    wait_port("brick", 20000);
    @(posedge clk_lite);
    lite_reset_short();
    lite_access_at_release("lite reset during a brick broadcast");

    // pixel beat held by tready
    sink.ready_percent = 0;
    wait_port("pixel", 50000);
    @(posedge clk_lite);
    lite_reset_short();
    sink.ready_percent = 80;
    lite_access_at_release("lite reset during a held pixel beat");

    // refresh write burst
    wait_port("write", 200000);
    @(posedge clk_lite);
    lite_reset_short();
    lite_access_at_release("lite reset during a refresh write burst");

    // lite write in flight, taken or cut by the reset
    @(posedge clk_lite);
    fork
      lite.write(BACKGROUND_ADDRESS, 32'h0012_3456);
      begin
        repeat ($urandom_range(0, 2)) @(posedge clk_lite);
        lite_reset_short();
      end
    join
    lite_access_at_release("lite reset during a lite write");
    expect_register(BACKGROUND_ADDRESS, 32'h0, "BACKGROUND after a lite reset that met its write");

    // the jobs work on their own copies and finish, though a lite reset may have cleared their done bits
    while ((sink.beats < pixel_beats || memory.write_responses < shadow_beats / 4) && cycle - start < 400000)
      @(posedge clk);
    repeat (64) @(posedge clk);
    expect_status(FRAME_BUSY | REFRESH_BUSY | RD_ERROR | WR_ERROR | CMD_DROPPED | STRANDED, 32'h0,
                  "jobs through lite resets");
    check_frame_result(start, "");
    check_refresh_result();
    clear_sticky();
  endtask

  // a start offered in the first cycle after a core reset ends is taken or dropped but never half done. the reset
  // ends on a clk_lite edge, and the write is set up two clk edges earlier so that both valids are high at it.
  task automatic core_access_at_release();
    logic [31:0] status;
    load_case("small");
    write_case_registers();
    clear_sticky();
    fork
      core_reset(core_reset_length, 1'b1);
      begin
        while (rst_n !== 1'b0)
          @(posedge clk);
        repeat (core_reset_length - 2) @(posedge clk);
        lite.write(CTRL, START_FRAME);
      end
    join
    repeat (32) @(posedge clk);
    reg_read(STATUS, status);
    if (status & CMD_DROPPED) begin
      if (status & FRAME_BUSY)
        fail($sformatf("start at the end of a core reset: dropped but running, STATUS %h", status));
      if (sink.beats != 0 || memory.read_bursts[0] != 0)
        fail("start at the end of a core reset: dropped but traffic followed");
      clear_sticky();
    end else begin
      wait_status(FRAME_DONE, 200000, "start at the end of a core reset", status);
      if (sink.beats != pixel_beats || sink.mismatches != 0)
        fail($sformatf("start at the end of a core reset: %0d beats, %0d differ", sink.beats, sink.mismatches));
      clear_sticky();
    end
    $display("start at the end of a core reset: %s", (status & CMD_DROPPED) ? "dropped" : "taken");
  endtask

  // both resets at their minimum lengths together, in mid-frame
  task automatic both_resets_minimum();
    logic [31:0] value;
    write_case_registers();
    start_and_wait(200, 1500);
    @(posedge clk_lite);
    fork
      pulse_core_reset(core_reset_length);
      lite_reset_short();
    join
    lite_access_at_release("both resets");
    repeat (24) @(posedge clk);
    expect_status(32'hFFFF_FFFF, 32'h0, "after both resets at their minimum");
    expect_reset_values("after both resets at their minimum");
    reg_read(PERF_SAMPLES, value);
    if (value != 0)
      fail($sformatf("PERF_SAMPLES %0d after both resets", value));
  endtask

  // each reset at each cycle of a start command crossing to clk and of its cmd_dropped event crossing back. the
  // second start is refused because a frame is running, so its event takes the whole status path.
  task automatic resets_across_transfers();
    logic [31:0] status;
    int taken;
    load_case("small");
    write_case_registers();
    for (int offset = 0; offset < 8; offset++) begin
      clear_sticky();
      reg_write(CTRL, START_FRAME);
      repeat (8) @(posedge clk);
      taken = lite.writes_taken;
      @(posedge clk_lite);
      fork
        lite.write(CTRL, START_FRAME);
      join_none
      while (lite.writes_taken == taken)
        @(posedge clk);
      repeat (offset) @(posedge clk);
      pulse_core_reset(core_reset_length);
      memory.clear_record();
      repeat (32) @(posedge clk);
      reg_read(STATUS, status);
      if ((status & (FRAME_BUSY | CORE_RESET | IDLE | STRANDED | FRAME_DONE)) != 0)
        fail($sformatf("core reset %0d cycles into a refused start: STATUS %h", offset, status));
      if (memory.read_bursts[0] + memory.read_bursts[1] != 0)
        fail($sformatf("reads after a core reset %0d cycles into a refused start", offset));
    end
    for (int offset = 0; offset < 4; offset++) begin
      clear_sticky();
      reg_write(CTRL, START_FRAME);
      repeat (8) @(posedge clk);
      taken = lite.writes_taken;
      @(posedge clk_lite);
      fork
        lite.write(CTRL, START_FRAME);
      join_none
      while (lite.writes_taken == taken)
        @(posedge clk);
      repeat (offset) @(posedge clk_lite);
      lite_reset_short();
      lite_access_at_release($sformatf("lite reset %0d cycles into a refused start", offset));
      reg_read(STATUS, status);
      if ((status & (FRAME_BUSY | CORE_RESET | IDLE | STRANDED | FRAME_DONE)) != FRAME_BUSY)
        fail($sformatf("lite reset %0d cycles into a refused start: STATUS %h", offset, status));
      pulse_core_reset(core_reset_length);
      repeat (24) @(posedge clk);
      write_case_registers();
    end
    clean_small_frame("after resets across the command and status transfers");
  endtask

  task automatic test_reset_minimum();
    $display("reset lengths: rst_n %0d cycles of clk, s_axil_aresetn %0d cycles of clk_lite", core_reset_length,
             lite_reset_length);
    memory_shape(8, 40, 10, 90, 20);
    sink.ready_percent = 90;
    core_reset_in_traffic();
    core_access_at_release();
    lite_reset_in_traffic();
    memory_shape(8, 40, 10, 90, 20);
    sink.ready_percent = 90;
    load_case("small");
    both_resets_minimum();
    resets_across_transfers();
  endtask

  // A stop in each of the first 80 cycles after a refresh's first write address, so that
  // one lands in the cycle where the next address is taken. Every address taken must get
  // its four data beats and the engine must fall idle.
  task automatic stop_window();
    logic [31:0] status;
    for (int trial = 0; trial < 160; trial++) begin
      memory_shape(12 + trial % 2, 12 + trial % 2, 0, 100, 4);
      load_case("refresh_z", 1'b0);
      write_case_registers();
      clear_sticky();
      reg_write(CTRL, START_REFRESH);
      while (!(m_axi_awvalid && m_axi_awready))
        @(posedge clk);
      repeat (trial / 2) @(posedge clk);
      reg_write(CTRL, STOP);
      wait_status(IDLE | STOP_DONE, 20000, $sformatf("stop window trial %0d, idle after stop", trial), status);
      if (memory.write_data_log.size() != 4 * memory.write_address_log.size())
        fail($sformatf("stop window trial %0d: %0d write addresses and %0d data beats", trial,
                       memory.write_address_log.size(), memory.write_data_log.size()));
      core_reset(16, 1'b1);
      repeat (24) @(posedge clk);
      memory.clear_record();
      clear_sticky();
    end
    $display("stop window: 160 trials idle after stop");
  endtask

  // write bursts whose last data beat was taken before their address
  int write_addresses_taken = 0;
  int write_bursts_taken = 0;
  int data_first_bursts = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_addresses_taken <= 0;
      write_bursts_taken <= 0;
      data_first_bursts <= 0;
    end else begin
      if (m_axi_awvalid && m_axi_awready) begin
        if (write_bursts_taken > write_addresses_taken)
          data_first_bursts <= data_first_bursts + 1;
        write_addresses_taken <= write_addresses_taken + 1;
      end
      if (m_axi_wvalid && m_axi_wready && m_axi_wlast)
        write_bursts_taken <= write_bursts_taken + 1;
    end
  end

  // A memory that raises awready only after a W beat of a burst whose address it has not
  // taken, and then seldom, so that the next address often waits in the write-address skid.
  // A refresh of two slices must write every row, and a stop must then reach idle. Stops
  // while a burst's data is ahead of its address must leave four beats for every address.
  task automatic data_first_memory();
    logic [31:0] status;
    longint start;
    int stops;
    memory_shape(8, 40, 10, 90, 20);
    memory.awready_percent = 3;
    memory.awready_after_data = 1'b1;
    load_case("render_refresh", 1'b0);
    write_case_registers();
    clear_sticky();
    start = cycle;
    reg_write(CTRL, START_REFRESH);
    wait_status(REFRESH_DONE, 100000, "refresh with awready after data", status);
    expect_status(STICKY | REFRESH_BUSY, REFRESH_DONE, "refresh with awready after data");
    check_refresh_result();
    if (data_first_bursts == 0)
      fail("refresh with awready after data: no burst's data was taken ahead of its address");
    $display("refresh with awready after data: %0d of %0d bursts with their data ahead of the address, %0d cycles",
             data_first_bursts, memory.write_address_log.size(), cycle - start);
    reg_write(CTRL, STOP);
    wait_status(IDLE | STOP_DONE, 20000, "stop after a refresh with awready after data", status);
    core_reset(16, 1'b1);
    repeat (24) @(posedge clk);
    memory.clear_record();
    clear_sticky();

    // stop 0 to 28 cycles after the data of the ninth burst or a later one passed its address
    memory.awready_percent = 1;
    stops = 0;
    for (int trial = 0; trial < 8; trial++) begin
      reg_write(CTRL, START_REFRESH);
      start = cycle;
      while ((write_bursts_taken < 9 || write_bursts_taken <= write_addresses_taken) && cycle - start < 20000)
        @(posedge clk);
      if (cycle - start >= 20000) begin
        fail($sformatf("awready after data, stop trial %0d: no burst's data ahead of its address", trial));
        break;
      end
      repeat (4 * trial) @(posedge clk);
      reg_write(CTRL, STOP);
      wait_status(IDLE | STOP_DONE, 20000, $sformatf("awready after data, stop trial %0d", trial), status);
      if (memory.write_data_log.size() != 4 * memory.write_address_log.size())
        fail($sformatf("awready after data, stop trial %0d: %0d write addresses and %0d data beats", trial,
                       memory.write_address_log.size(), memory.write_data_log.size()));
      core_reset(16, 1'b1);
      repeat (24) @(posedge clk);
      memory.clear_record();
      clear_sticky();
      stops++;
    end
    memory.awready_after_data = 1'b0;
    $display("awready after data: idle after each of %0d stops during a refresh", stops);
  endtask
