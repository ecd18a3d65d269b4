`timescale 1ns/1ps

module vre_raycore_tb;

  localparam int ResetCycles = 16;
  localparam int ResetMinimum = 3;
  localparam int IdleLimit = 4096;
  localparam int QuietCheck = 64;
  localparam int StallLimit = 20000;

  logic         clk;
  logic         rst_n;
  logic [1:0]   core_id;

  logic         bk_valid;
  logic [1:0]   bk_kind;
  logic [3:0]   bk_mask;
  logic [14:0]  bk_brick;
  logic [7:0]   bk_row;
  logic [4:0]   bk_shift;
  logic         bk_part;
  logic         bk_first;
  logic         bk_last;
  logic [255:0] bk_data;
  logic         bk_ready;

  logic         px_valid;
  logic [31:0]  px_data;
  logic         px_ready;

  logic         st_tile_done;
  logic         st_sample;
  logic         st_stranded;
  logic         st_idle;

  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

  real          period_ns;
  string        case_dir;
  string        case_name;
  string        test_name;
  int           core;
  int           seed;
  int           watchdog_cycles;
  int           error_limit;
  logic [31:0]  meta [0:16];
  int           tiles;
  int           expected_samples;
  int           expected_pixels;
  int           own_bricks;

  logic         run_complete;
  logic         finished;
  logic         inside_brick;
  int           bricks_started;
  int           beats_sent;
  int           empty_release_cycles;
  int           withheld_tile;
  int           stranded_pulses;
  int           held_bricks;
  int           tile_ends;
  int           samples;
  int           first_sample_cycle;
  int           last_sample_cycle;
  int           monitor_cycle;
  int           pixels_taken;
  int           tiles_done;
  int           driver_errors;
  int           monitor_errors;
  int           pixel_errors;
  int           bench_errors;
  int           cycles;

  vre_raycore dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .core_id      (core_id),
    .bk_valid     (bk_valid),
    .bk_kind      (bk_kind),
    .bk_mask      (bk_mask),
    .bk_brick     (bk_brick),
    .bk_row       (bk_row),
    .bk_shift     (bk_shift),
    .bk_part      (bk_part),
    .bk_first     (bk_first),
    .bk_last      (bk_last),
    .bk_data      (bk_data),
    .bk_ready     (bk_ready),
    .px_valid     (px_valid),
    .px_data      (px_data),
    .px_ready     (px_ready),
    .st_tile_done (st_tile_done),
    .st_sample    (st_sample),
    .st_stranded  (st_stranded),
    .st_idle      (st_idle),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  core_brick_driver u_driver (
    .clk                  (clk),
    .rst_n                (rst_n),
    .bk_ready             (bk_ready),
    .st_tile_done         (st_tile_done),
    .st_sample            (st_sample),
    .bk_valid             (bk_valid),
    .bk_kind              (bk_kind),
    .bk_mask              (bk_mask),
    .bk_brick             (bk_brick),
    .bk_row               (bk_row),
    .bk_shift             (bk_shift),
    .bk_part              (bk_part),
    .bk_first             (bk_first),
    .bk_last              (bk_last),
    .bk_data              (bk_data),
    .finished             (finished),
    .inside_brick         (inside_brick),
    .bricks_started       (bricks_started),
    .beats_sent           (beats_sent),
    .empty_release_cycles (empty_release_cycles),
    .withheld_tile        (withheld_tile),
    .errors               (driver_errors)
  );

  core_status_monitor u_monitor (
    .clk                (clk),
    .rst_n              (rst_n),
    .core_id            (core_id),
    .bk_valid           (bk_valid),
    .bk_kind            (bk_kind),
    .bk_mask            (bk_mask),
    .bk_first           (bk_first),
    .bk_last            (bk_last),
    .bk_ready           (bk_ready),
    .px_valid           (px_valid),
    .st_tile_done       (st_tile_done),
    .st_sample          (st_sample),
    .st_stranded        (st_stranded),
    .st_idle            (st_idle),
    .run_complete       (run_complete),
    .withheld_tile      (withheld_tile),
    .held_bricks        (held_bricks),
    .tile_ends          (tile_ends),
    .samples            (samples),
    .first_sample_cycle (first_sample_cycle),
    .last_sample_cycle  (last_sample_cycle),
    .cycle              (monitor_cycle),
    .stranded_pulses    (stranded_pulses),
    .errors             (monitor_errors)
  );

  core_pixel_checker u_pixels (
    .clk             (clk),
    .rst_n           (rst_n),
    .px_valid        (px_valid),
    .px_data         (px_data),
    .st_tile_done    (st_tile_done),
    .tile_ends       (tile_ends),
    .expected_pixels (expected_pixels),
    .withheld_tile   (withheld_tile),
    .px_ready        (px_ready),
    .pixels_taken    (pixels_taken),
    .tiles_done      (tiles_done),
    .errors          (pixel_errors)
  );

  function automatic int total_errors();
    return driver_errors + monitor_errors + pixel_errors + bench_errors;
  endfunction

  task automatic conclude();
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total_errors());
    $finish;
  endtask

  task automatic fail(input string message);
    $display("ERROR: %s", message);
    bench_errors++;
    conclude();
  endtask

  // clock
  initial begin
    period_ns = 0.937;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // case set-up
  initial begin
    case_dir = "tests/cases";
    case_name = "small";
    test_name = "normal";
    core = 0;
    seed = 1;
    watchdog_cycles = 2000000;
    error_limit = 20;
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("core=%d", core));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("error_limit=%d", error_limit));
    core_id = 2'(core);
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    run_complete = 1'b0;
    bench_errors = 0;
    cycles = 0;

    $readmemh($sformatf("%s/core_%s.meta.hex", case_dir, case_name), meta);
    tiles = int'(meta[0]);
    own_bricks = int'(meta[1 + 2 * core]);
    expected_samples = int'(meta[2 + 2 * core]);
    expected_pixels = 256 * tiles;
    $display("case %s, core %0d, test %s, seed %0d: %0d super-tiles, %0d bricks, %0d samples expected",
             case_name, core, test_name, seed, tiles, own_bricks, expected_samples);
  end

  // watchdogs
  int last_progress;
  int progress_marker;
  int marker;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    marker = beats_sent + pixels_taken + samples + tiles_done;
    if (marker != progress_marker || !rst_n) begin
      progress_marker = marker;
      last_progress = cycles;
    end
    if (cycles >= watchdog_cycles)
      fail($sformatf("watchdog: %0d cycles", cycles));
    if (cycles - last_progress > StallLimit)
      fail($sformatf("no progress for %0d cycles: %0d beats sent, %0d bricks held, %0d pixels, %0d tiles done, %0d samples",
                     StallLimit, beats_sent, held_bricks, pixels_taken, tiles_done, samples));
    if (total_errors() >= error_limit)
      conclude();
  end

  // sequence
  int reset_brick;
  int reset_cycles;
  string reset_at;
  int idle_wait;
  int last_pixel_cycle;

  initial begin
    last_progress = 0;
    progress_marker = 0;
    // drive from the falling edge, since an initial block has no non-blocking update in verilator
    repeat (ResetCycles) @(negedge clk);
    rst_n = 1'b1;

    // core reset at its minimum length in mid-brick, or with +reset_at=pixel while a pixel waits for px_ready,
    // then the frame again. +reset_cycles=2 shows a stale st_sample counted after the release.
    if (test_name == "reset") begin
      reset_cycles = ResetMinimum;
      reset_at = "brick";
      void'($value$plusargs("reset_cycles=%d", reset_cycles));
      void'($value$plusargs("reset_at=%s", reset_at));
      reset_brick = own_bricks > 1 ? 1 + (seed % (own_bricks - 1)) : 1;
      @(posedge clk);
      if (reset_at == "pixel") begin
        while (!(px_valid && !px_ready) && pixels_taken < expected_pixels)
          @(posedge clk);
        if (pixels_taken >= expected_pixels)
          fail("the frame ended before the reset point");
      end else begin
        while (!(bricks_started >= reset_brick && inside_brick) && !finished)
          @(posedge clk);
        if (finished)
          fail("the frame ended before the reset point");
      end
      $display("rst_n low for %0d cycles at cycle %0d, at a %s, brick %0d, %0d samples and %0d pixels so far",
               reset_cycles, cycles, reset_at == "pixel" ? "held pixel" : "brick beat", bricks_started, samples,
               pixels_taken);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (reset_cycles) @(negedge clk);
      rst_n = 1'b1;
    end

    while (!(finished && pixels_taken == expected_pixels && tiles_done == tiles))
      @(posedge clk);
    last_pixel_cycle = monitor_cycle;

    idle_wait = 0;
    while (!st_idle && idle_wait < IdleLimit) begin
      @(posedge clk);
      idle_wait++;
    end
    if (!st_idle)
      fail($sformatf("st_idle still low %0d cycles after the last pixel", IdleLimit));

    @(negedge clk);
    run_complete = 1'b1;
    repeat (QuietCheck) @(posedge clk);

    // a withheld brick takes its samples and those after it on the same rays
    if (test_name == "strand") begin
      if (samples >= expected_samples) begin
        $display("ERROR: %0d st_sample cycles with a brick withheld, expected fewer than %0d", samples, expected_samples);
        bench_errors++;
      end
      if (stranded_pulses != 1) begin
        $display("ERROR: %0d st_stranded pulses, expected 1", stranded_pulses);
        bench_errors++;
      end
    end else if (samples != expected_samples) begin
      $display("ERROR: %0d st_sample cycles, expected %0d", samples, expected_samples);
      bench_errors++;
    end
    if (held_bricks != 0) begin
      $display("ERROR: %0d bricks never released", held_bricks);
      bench_errors++;
    end
    if (test_name == "empty") begin
      if (empty_release_cycles < 0) begin
        $display("ERROR: the added brick was not released");
        bench_errors++;
      end else begin
        $display("added brick released %0d cycles after its last beat", empty_release_cycles);
      end
    end

    $display("%0d beats, %0d samples from cycle %0d to %0d, %0d pixels by cycle %0d",
             beats_sent, samples, first_sample_cycle, last_sample_cycle, pixels_taken, last_pixel_cycle);
    if (test_name == "workload" && last_sample_cycle >= first_sample_cycle && first_sample_cycle >= 0)
      $display("FIGURE samples_per_cycle %0.4f",
               real'(samples) / real'(last_sample_cycle - first_sample_cycle + 1));
    conclude();
  end

endmodule
