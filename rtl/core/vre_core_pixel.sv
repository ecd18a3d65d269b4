module vre_core_pixel
  import vre_core_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [2:0][7:0] background,

  input  logic         readout_allowed,
  output logic [8:0]   readout_pointer,
  output logic         readout_finish,
  output logic         readout_request,
  input  logic         readout_grant,
  input  logic         readout_fresh,
  input  logic         readout_pending,
  input  logic         readout_busy,
  output logic         renew,
  input  logic [15:0]  ram_trans,
  input  logic [2:0][15:0] ram_colour,
  input  logic         ram_done,

  output logic         px_valid,
  output logic [31:0]  px_data,
  input  logic         px_ready,
  output logic         st_tile_done,
  output logic         st_stranded,
  output logic         busy
);

  localparam int DEPTH = 6;

  // read-out issue, limited by the free space of the output queue
  logic       can_read;
  logic       issue;
  logic [3:1] valid;
  logic [2:0] in_flight;
  logic [2:0] queued;
  logic       queue_empty;
  logic       pixel_push;

  assign in_flight       = 3'(valid[1]) + 3'(valid[2]) + 3'(valid[3]) + 3'(pixel_push);
  // a slot frees at its last bank read, before its visits reach the ray-state memory,
  // so each ray also waits until its own last visit has written back
  assign can_read        = readout_allowed && !readout_pointer[8] && !readout_busy
                           && 4'(queued) + 4'(in_flight) < 4'(DEPTH);
  assign readout_request = can_read && !readout_fresh;
  assign issue           = can_read && (readout_fresh || readout_grant);
  assign renew           = issue;
  assign readout_finish  = readout_pointer[8];

  always_ff @(posedge clk) begin
    if (!reset_n)
      readout_pointer <= '0;
    else if (readout_pointer[8])
      readout_pointer <= '0;
    else if (issue)
      readout_pointer <= readout_pointer + 9'd1;
  end

  // ray-state read
  logic [2:1]       fresh;
  logic [2:1]       pending;
  logic             fresh_state;
  logic             pending_state;
  logic [15:0]      state_trans;
  logic [2:0][15:0] state_colour;
  logic             state_done;

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid <= '0;
    else
      valid <= {valid[2:1], issue};
    fresh   <= {fresh[1], readout_fresh};
    pending <= {pending[1], readout_pending};
  end

  logic state_clock;

  vre_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (valid[2]),
    .test_enable (scan_en),
    .gated_clock (state_clock)
  );

  always_ff @(posedge state_clock) begin
    state_trans  <= ram_trans;
    state_colour <= ram_colour;
    state_done   <= ram_done;
    fresh_state  <= fresh[2];
    pending_state <= pending[2];
  end

  // background weighted by the transmittance
  logic [15:0]      trans_source;
  logic [7:0]       opacity;
  logic [2:0][15:0] colour;
  logic [2:0][23:0] behind;
  logic             stranded;

  always_ff @(posedge clk) begin
    if (!reset_n)
      pixel_push <= 1'b0;
    else
      pixel_push <= valid[3];
  end

  logic blend_clock;

  vre_clock_gate u_blend_gate (
    .clk         (clk),
    .enable      (valid[3]),
    .test_enable (scan_en),
    .gated_clock (blend_clock)
  );

  always_ff @(posedge blend_clock) begin
    opacity  <= 8'd255 - trans_source[15:8];
    stranded <= fresh_state ? pending_state : !state_done;
    for (int c = 0; c < 3; c++) begin
      colour[c] <= fresh_state ? 16'd0 : state_colour[c];
      behind[c] <= 24'(trans_source) * 24'(background[c]);
    end
  end

  // pixel value
  logic [31:0] pixel;

  assign trans_source = fresh_state ? 16'hffff : state_trans;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      logic [8:0] level;
      level = 9'((17'(colour[c]) + 17'(behind[c][23:8]) + 17'd128) >> 8);
      pixel[8*c +: 8] = level[8] ? 8'd255 : level[7:0];
    end
    pixel[31:24] = opacity;
  end

  // output queue
  logic pop;

  assign pop      = px_valid && px_ready;
  assign px_valid = !queue_empty;

  /* verilator lint_off PINCONNECTEMPTY */
  vre_core_fifo #(
    .WIDTH (32),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (pixel_push),
    .push_data (pixel),
    .pop       (pop),
    .head      (px_data),
    .empty     (queue_empty),
    .full      (),
    .count     (queued)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // super-tile completion
  logic [7:0] taken;
  logic       stranded_any;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken        <= '0;
      stranded_any <= 1'b0;
      st_tile_done <= 1'b0;
      st_stranded  <= 1'b0;
    end else begin
      st_tile_done <= pop && taken == 8'd255;
      st_stranded  <= pop && taken == 8'd255 && stranded_any;
      if (pop)
        taken <= taken + 8'd1;
      if (pop && taken == 8'd255)
        stranded_any <= 1'b0;
      else if (pixel_push && stranded)
        stranded_any <= 1'b1;
    end
  end

  assign busy = readout_pointer != 9'd0 || valid != 3'b000 || pixel_push || !queue_empty;

endmodule
