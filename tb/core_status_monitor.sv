`timescale 1ns/1ps

module core_status_monitor (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [1:0] core_id,
  input  logic       bk_valid,
  input  logic [1:0] bk_kind,
  input  logic [3:0] bk_mask,
  input  logic       bk_first,
  input  logic       bk_last,
  input  logic       bk_ready,
  input  logic       px_valid,
  input  logic       st_tile_done,
  input  logic       st_sample,
  input  logic       st_stranded,
  input  logic       st_idle,
  input  logic       run_complete,
  input  int         withheld_tile,
  output int         held_bricks,
  output int         tile_ends,
  output int         samples,
  output int         first_sample_cycle,
  output int         last_sample_cycle,
  output int         cycle,
  output int         stranded_pulses,
  output int         errors
);

  localparam int ResetSettle = 8;
  localparam int IdleLagPixel = 3;

  int  reset_cycles;
  bit  receiving;
  int  pixel_run;
  int  held;
  int  closed;
  int  ends_seen;

  task automatic report(input string message);
    if (errors < 20)
      $display("ERROR: cycle %0d: %s", cycle, message);
    errors++;
  endtask

  initial begin
    errors = 0;
    reset_cycles = 0;
    receiving = 1'b0;
    held = 0;
    pixel_run = 0;
    held_bricks = 0;
    closed = 0;
    ends_seen = 0;
    stranded_pulses = 0;
    tile_ends = 0;
    samples = 0;
    first_sample_cycle = -1;
    last_sample_cycle = -1;
    cycle = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles++;
      if (reset_cycles > ResetSettle && (px_valid || bk_ready || st_sample || st_tile_done || st_stranded))
        report("output active while rst_n has been low for more than 8 cycles");
      receiving = 1'b0;
      held = 0;
      pixel_run = 0;
      closed = 0;
      ends_seen = 0;
      stranded_pulses <= 0;
      tile_ends <= 0;
      samples <= 0;
      first_sample_cycle <= -1;
      last_sample_cycle <= -1;
      cycle <= 0;
    end else begin
      reset_cycles = 0;
      cycle <= cycle + 1;

      // slot release before fill, so a pulse cannot cover the brick arriving in this cycle
      if (bk_ready) begin
        if (held - (receiving ? 1 : 0) <= 0)
          report($sformatf("bk_ready pulse with %0d bricks held, %0d of them still arriving", held, receiving ? 1 : 0));
        else
          held--;
      end

      // st_idle is registered, so it may stay high in the cycle of a first beat but in no later cycle of a held brick
      if (st_idle && held > 0)
        report($sformatf("st_idle high while the core holds %0d bricks", held));

      if (bk_valid && bk_mask[core_id] && (bk_kind == 2'd0 || bk_kind == 2'd1)) begin
        if (bk_first) begin
          held++;
          receiving = 1'b1;
          if (held > 2)
            report("brick started without a credit");
        end
        if (bk_last)
          receiving = 1'b0;
      end
      if (bk_valid && bk_kind == 2'd3) begin
        tile_ends <= tile_ends + 1;
        ends_seen++;
      end

      if (st_sample) begin
        samples <= samples + 1;
        if (first_sample_cycle < 0)
          first_sample_cycle <= cycle;
        last_sample_cycle <= cycle;
      end

      // a stranded pulse belongs between the tile end and the st_tile_done of the super-tile that lost a brick
      if (st_stranded) begin
        stranded_pulses <= stranded_pulses + 1;
        if (withheld_tile < 0)
          report("st_stranded pulse with every brick sent");
        else if (closed != withheld_tile || ends_seen <= withheld_tile)
          report($sformatf("st_stranded pulse in super-tile %0d after %0d tile ends, expected in super-tile %0d",
                           closed, ends_seen, withheld_tile));
        else
          $display("st_stranded pulse at cycle %0d, st_tile_done %0s", cycle, st_tile_done ? "in the same cycle" : "not yet");
      end
      if (st_tile_done)
        closed++;

      // idle against visible work
      pixel_run = px_valid ? pixel_run + 1 : 0;
      if (st_idle && st_sample)
        report("st_idle high in a cycle with st_sample");
      if (st_idle && pixel_run >= IdleLagPixel)
        report("st_idle high while a pixel waits on px_*");

      if (run_complete) begin
        if (px_valid || bk_ready || st_sample || st_tile_done)
          report("activity after the frame was complete");
        if (!st_idle)
          report("st_idle low after the frame was complete");
      end
    end
    held_bricks <= held;
  end

endmodule
