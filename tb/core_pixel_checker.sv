`timescale 1ns/1ps

module core_pixel_checker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        px_valid,
  input  logic [31:0] px_data,
  input  logic        st_tile_done,
  input  int          tile_ends,
  input  int          expected_pixels,
  input  int          withheld_tile,
  output logic        px_ready,
  output int          pixels_taken,
  output int          tiles_done,
  output int          errors
);

  localparam int MaxPixels = 65536;
  localparam int TileDoneLag = 16;

  string case_dir;
  string case_name;
  string test_name;
  int core;
  int seed;
  int stall_percent;

  logic [31:0] expected [0:MaxPixels-1];
  logic [31:0] random_state;
  logic        offered;
  logic [31:0] offered_data;
  int          stall_left;
  int          taken;
  int          closed;
  int          close_wait;

  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  task automatic report(input string message);
    if (errors < 20)
      $display("ERROR: pixel %0d: %s", taken, message);
    errors++;
  endtask

  initial begin
    case_dir = "tests/cases";
    case_name = "small";
    test_name = "normal";
    core = 0;
    seed = 1;
    stall_percent = 30;
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("core=%d", core));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("stall=%d", stall_percent));
    if (test_name == "workload")
      stall_percent = 0;
    random_state = 32'h6a09e667 ^ (32'(seed) * 32'h0002_0005);
    if (random_state == 0)
      random_state = 1;
    $readmemh($sformatf("%s/core_%s.q%0d.pixels.hex", case_dir, case_name, core), expected);

    errors = 0;
    offered = 1'b0;
    offered_data = '0;
    stall_left = 0;
    taken = 0;
    closed = 0;
    close_wait = 0;
    px_ready = 1'b0;
    pixels_taken = 0;
    tiles_done = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      offered = 1'b0;
      taken = 0;
      closed = 0;
      close_wait = 0;
    end else begin
      // valid and data hold until taken
      if (offered && !px_valid)
        report("px_valid dropped before the pixel was taken");
      else if (offered && px_data !== offered_data)
        report($sformatf("px_data changed from %08h to %08h before the pixel was taken", offered_data, px_data));

      if (px_valid && px_ready) begin
        if (taken >= expected_pixels)
          report($sformatf("pixel %08h beyond the %0d expected", px_data, expected_pixels));
        else if (px_data !== expected[taken] && taken / 256 != withheld_tile)
          report($sformatf("tile %0d ray %0d: got %08h, expected %08h", taken / 256, taken % 256, px_data, expected[taken]));
        if (taken >= 256 * tile_ends)
          report("pixel sent before the tile end that closes its super-tile");
        taken++;
      end
      offered = px_valid && !px_ready;
      offered_data = px_data;

      if (st_tile_done) begin
        if (taken != 256 * (closed + 1))
          report($sformatf("st_tile_done after %0d pixels, expected after %0d", taken, 256 * (closed + 1)));
        closed++;
      end

      close_wait = taken == 256 * (closed + 1) ? close_wait + 1 : 0;
      if (close_wait == TileDoneLag)
        report($sformatf("no st_tile_done %0d cycles after the last pixel of super-tile %0d", TileDoneLag, closed));
    end

    // back-pressure, with an occasional long stall
    if (stall_left > 0) begin
      stall_left--;
      px_ready <= 1'b0;
    end else if (stall_percent > 0 && draw() % 256 == 0) begin
      stall_left = int'(draw() % 200);
      px_ready <= 1'b0;
    end else begin
      px_ready <= int'(draw() % 100) >= stall_percent;
    end

    pixels_taken <= taken;
    tiles_done <= closed;
  end

endmodule
