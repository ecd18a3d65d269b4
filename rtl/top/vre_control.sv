module vre_control (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [2:0]    command,
  input  logic          frame_done,
  input  logic          refresh_done,
  input  logic          rd_error,
  input  logic          wr_error,
  input  logic          stranded,
  input  logic          drained,

  output logic          start_frame,
  output logic          start_refresh,
  output logic          stop,
  output logic          walk_stop,
  output logic          frame_busy,
  output logic          refresh_busy,
  output logic          idle,
  output logic [6:0]    event_hold,

  input  logic [27:0]   echo_base,
  input  logic [27:0]   shadow_rd_base,
  input  logic [27:0]   shadow_wr_base,
  input  logic [4:0]    tiles_across,
  input  logic [4:0]    tiles_down,
  input  logic [1:0]    view_axis,
  input  logic [9:0]    view_steps,
  input  logic [71:0]   origin,
  input  logic [71:0]   pixel_u,
  input  logic [71:0]   pixel_v,
  input  logic [53:0]   step,
  input  logic [47:0]   recip,
  input  logic [17:0]   ratio_b,
  input  logic [17:0]   ratio_c,
  input  logic [15:0]   margin,
  input  logic [15:0]   opacity,
  input  logic [23:0]   colour_lo,
  input  logic [23:0]   colour_hi,
  input  logic [15:0]   light,
  input  logic [15:0]   terminate,
  input  logic [23:0]   background,
  input  logic          refresh_axis,
  input  logic [6:0]    refresh_first,
  input  logic [6:0]    refresh_last,
  input  logic [15:0]   refresh_opacity,
  input  logic [23:0]   blur,

  output logic [27:0]   frame_echo_base,
  output logic [27:0]   frame_shadow_base,
  output logic [4:0]    frame_tiles_across,
  output logic [4:0]    frame_tiles_down,
  output logic [8:0]    frame_tiles,
  output logic [1:0]    frame_axis,
  output logic [9:0]    frame_steps,
  output logic [71:0]   frame_origin,
  output logic [71:0]   frame_pixel_u,
  output logic [71:0]   frame_pixel_v,
  output logic [2:0]    frame_step_negative,
  output logic [17:0]   frame_ratio_b,
  output logic [17:0]   frame_ratio_c,
  output logic [15:0]   frame_margin,
  output logic [221:0]  frame_header1,

  output logic [27:0]   refresh_echo_base,
  output logic [27:0]   refresh_shadow_base,
  output logic          refresh_axis_y,
  output logic [6:0]    refresh_first_slice,
  output logic [6:0]    refresh_last_slice,
  output logic [15:0]   refresh_ramp,
  output logic [23:0]   refresh_blur
);

  logic [2:0] command_seen;
  logic [2:0] command_event;
  logic       stopped;
  logic       stopped_copy;
  logic       stop_settled;
  logic       frame_accept;
  logic       refresh_accept;
  logic       dropped;
  logic       stop_reached;
  logic [6:0] event_now;
  logic [6:0] event_last;

  // command edge detect
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_seen  <= 3'b000;
      command_event <= 3'b000;
    end else begin
      command_seen  <= command;
      command_event <= command & ~command_seen;
    end
  end

  assign frame_accept   = command_event[0] & ~frame_busy & ~stopped;
  assign refresh_accept = command_event[1] & ~refresh_busy & ~stopped;
  assign stop_reached   = stop_settled & drained & ~idle;

  // job state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_frame   <= 1'b0;
      start_refresh <= 1'b0;
      stop_settled  <= 1'b0;
      frame_busy    <= 1'b0;
      refresh_busy  <= 1'b0;
      idle          <= 1'b0;
      dropped       <= 1'b0;
    end else begin
      start_frame   <= frame_accept;
      start_refresh <= refresh_accept;
      dropped       <= (command_event[0] & ~frame_accept) | (command_event[1] & ~refresh_accept);
      stop_settled  <= stopped;
      if (frame_accept) begin
        frame_busy <= 1'b1;
      end else if (frame_done || stop_reached) begin
        frame_busy <= 1'b0;
      end
      if (refresh_accept) begin
        refresh_busy <= 1'b1;
      end else if (refresh_done || stop_reached) begin
        refresh_busy <= 1'b0;
      end
      if (stop_reached) begin
        idle <= 1'b1;
      end
    end
  end

  // The walk takes its stop from a copy of stopped that can be placed beside it, since a stop
  // one cycle late would let one more brick start. Both registers carry keep, because
  // synthesis merges registers with the same next value.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped <= 1'b0;
    end else begin
      stopped <= stopped | command_event[2];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stopped_copy <= 1'b0;
    end else begin
      stopped_copy <= stopped | command_event[2];
    end
  end

  assign stop      = stopped;
  assign walk_stop = stopped_copy;

  stop_copy: assert property (@(posedge clk) disable iff (!rst_n) stopped_copy == stopped);

  // events towards the lite domain, each held for two cycles
  assign event_now = {stop_reached, stranded, dropped, wr_error, rd_error, refresh_done, frame_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_last <= 7'h00;
      event_hold <= 7'h00;
    end else begin
      event_last <= event_now;
      event_hold <= event_now | event_last;
    end
  end

  // frame copies
  logic frame_clock;

  vre_clock_gate u_frame_gate (
    .clk         (clk),
    .enable      (frame_accept),
    .test_enable (scan_en),
    .gated_clock (frame_clock)
  );

  always_ff @(posedge frame_clock) begin
    frame_echo_base     <= echo_base;
    frame_shadow_base   <= shadow_rd_base;
    frame_tiles_across  <= tiles_across;
    frame_tiles_down    <= tiles_down;
    frame_tiles         <= {4'h0, tiles_across} * {4'h0, tiles_down};
    frame_axis          <= view_axis;
    frame_steps         <= view_steps;
    frame_origin        <= origin;
    frame_pixel_u       <= pixel_u;
    frame_pixel_v       <= pixel_v;
    frame_step_negative <= {step[53], step[35], step[17]};
    frame_ratio_b       <= ratio_b;
    frame_ratio_c       <= ratio_c;
    frame_margin        <= margin;
    frame_header1       <= {background, terminate, light[15:8], light[7:0], colour_hi, colour_lo,
                            opacity[15:8], opacity[7:0], recip, step};
  end

  // refresh copies
  logic refresh_clock;

  vre_clock_gate u_refresh_gate (
    .clk         (clk),
    .enable      (refresh_accept),
    .test_enable (scan_en),
    .gated_clock (refresh_clock)
  );

  always_ff @(posedge refresh_clock) begin
    refresh_echo_base   <= echo_base;
    refresh_shadow_base <= shadow_wr_base;
    refresh_axis_y      <= refresh_axis;
    refresh_first_slice <= refresh_first;
    refresh_last_slice  <= refresh_last;
    refresh_ramp        <= refresh_opacity;
    refresh_blur        <= blur;
  end

endmodule
