module vre_lite_regs #(
  parameter int LANES = 2
) (
  input  logic         clk_lite,
  input  logic         rst_lite_n,
  input  logic         scan_en,
  input  logic         lite_open,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,

  output logic [2:0]   command,
  input  logic         frame_busy,
  input  logic         refresh_busy,
  input  logic         idle,
  input  logic         core_reset,
  input  logic [6:0]   event_hold,
  input  logic [31:0]  perf_samples,
  input  logic [31:0]  perf_cycles,

  output logic [27:0]  echo_base,
  output logic [27:0]  shadow_rd_base,
  output logic [27:0]  shadow_wr_base,
  output logic [4:0]   tiles_across,
  output logic [4:0]   tiles_down,
  output logic [1:0]   view_axis,
  output logic [9:0]   view_steps,
  output logic [71:0]  origin,
  output logic [71:0]  pixel_u,
  output logic [71:0]  pixel_v,
  output logic [53:0]  step,
  output logic [47:0]  recip,
  output logic [17:0]  ratio_b,
  output logic [17:0]  ratio_c,
  output logic [15:0]  margin,
  output logic [15:0]  opacity,
  output logic [23:0]  colour_lo,
  output logic [23:0]  colour_hi,
  output logic [15:0]  light,
  output logic [15:0]  terminate,
  output logic [23:0]  background,
  output logic         refresh_axis,
  output logic [6:0]   refresh_first,
  output logic [6:0]   refresh_last,
  output logic [15:0]  refresh_opacity,
  output logic [23:0]  blur
);

  logic        write_take;
  logic        read_take;
  logic        write_fire;
  logic        read_fire;
  logic [5:0]  write_index;
  logic [5:0]  read_index;
  logic [31:0] write_mask;
  logic [31:0] read_value;
  logic [6:0]  sticky;
  logic [6:0]  irq_enable;
  logic [6:0]  sticky_clear;
  logic        lite_dropped;
  logic        irq_level;
  logic        bvalid;
  logic        rvalid;

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data,
                                        input logic [31:0] mask);
    return (old & ~mask) | (data & mask);
  endfunction

  // handshake
  assign write_fire  = write_take & s_axil_awvalid & s_axil_wvalid;
  assign read_fire   = read_take & s_axil_arvalid;
  assign write_index = s_axil_awaddr[7:2];
  assign read_index  = s_axil_araddr[7:2];
  assign write_mask  = {{8{s_axil_wstrb[3]}}, {8{s_axil_wstrb[2]}},
                        {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};

  always_ff @(posedge clk_lite) begin
    if (!rst_lite_n) begin
      write_take <= 1'b0;
      read_take  <= 1'b0;
      bvalid     <= 1'b0;
      rvalid     <= 1'b0;
    end else begin
      write_take <= s_axil_awvalid & s_axil_wvalid & ~bvalid & ~write_take;
      read_take  <= s_axil_arvalid & ~rvalid & ~read_take;
      if (write_fire) begin
        bvalid <= 1'b1;
      end else if (s_axil_bready) begin
        bvalid <= 1'b0;
      end
      if (read_fire) begin
        rvalid <= 1'b1;
      end else if (s_axil_rready) begin
        rvalid <= 1'b0;
      end
    end
  end

  assign s_axil_awready = write_take & lite_open;
  assign s_axil_wready  = write_take & lite_open;
  assign s_axil_bvalid  = bvalid & lite_open;
  assign s_axil_rvalid  = rvalid & lite_open;
  assign s_axil_arready = read_take & lite_open;
  assign s_axil_bresp   = 2'b00;
  assign s_axil_rresp   = 2'b00;

  // commands
  always_ff @(posedge clk_lite) begin
    if (!rst_lite_n) begin
      command      <= 3'b000;
      lite_dropped <= 1'b0;
    end else begin
      command      <= 3'b000;
      lite_dropped <= 1'b0;
      if (write_fire && write_index == 6'h00) begin
        if (core_reset) begin
          lite_dropped <= |(s_axil_wdata[2:0] & write_mask[2:0]);
        end else begin
          command <= s_axil_wdata[2:0] & write_mask[2:0];
        end
      end
    end
  end

  // sticky status and interrupt
  assign sticky_clear = (write_fire && write_index == 6'h01) ?
                        s_axil_wdata[14:8] & write_mask[14:8] : 7'h00;

  always_ff @(posedge clk_lite) begin
    if (!rst_lite_n) begin
      sticky    <= 7'h00;
      irq_level <= 1'b0;
    end else begin
      sticky    <= (sticky & ~sticky_clear) | event_hold | {2'b00, lite_dropped, 4'h0};
      irq_level <= |(sticky & irq_enable);
    end
  end

  assign irq = irq_level & lite_open;

  // control registers, clocked only by a write or the reset
  logic control_clock;

  vre_clock_gate u_control_gate (
    .clk         (clk_lite),
    .enable      (!rst_lite_n || write_fire),
    .test_enable (scan_en),
    .gated_clock (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (!rst_lite_n) begin
      irq_enable      <= '0;
      echo_base       <= '0;
      shadow_rd_base  <= '0;
      shadow_wr_base  <= '0;
      tiles_across    <= 5'd16;
      tiles_down      <= 5'd16;
      view_axis       <= '0;
      view_steps      <= '0;
      origin          <= '0;
      pixel_u         <= '0;
      pixel_v         <= '0;
      step            <= '0;
      recip           <= '0;
      ratio_b         <= '0;
      ratio_c         <= '0;
      margin          <= 16'h1000;
      opacity         <= '0;
      colour_lo       <= '0;
      colour_hi       <= '0;
      light           <= '0;
      terminate       <= '0;
      background      <= '0;
      refresh_axis    <= 1'b0;
      refresh_first   <= 7'd0;
      refresh_last    <= 7'd127;
      refresh_opacity <= '0;
      blur            <= '0;
    end else if (write_fire) begin
      case (write_index)
        6'h02: irq_enable <= merge({17'h0, irq_enable, 8'h0}, s_axil_wdata, write_mask)[14:8];
        6'h04: echo_base[19:0] <= merge({echo_base[19:0], 12'h0}, s_axil_wdata, write_mask)[31:12];
        6'h05: echo_base[27:20] <= merge({24'h0, echo_base[27:20]}, s_axil_wdata, write_mask)[7:0];
        6'h06: shadow_rd_base[19:0] <= merge({shadow_rd_base[19:0], 12'h0}, s_axil_wdata, write_mask)[31:12];
        6'h07: shadow_rd_base[27:20] <= merge({24'h0, shadow_rd_base[27:20]}, s_axil_wdata, write_mask)[7:0];
        6'h08: shadow_wr_base[19:0] <= merge({shadow_wr_base[19:0], 12'h0}, s_axil_wdata, write_mask)[31:12];
        6'h09: shadow_wr_base[27:20] <= merge({24'h0, shadow_wr_base[27:20]}, s_axil_wdata, write_mask)[7:0];
        6'h0A: begin
          tiles_across <= merge({27'h0, tiles_across}, s_axil_wdata, write_mask)[4:0];
          tiles_down   <= merge({19'h0, tiles_down, 8'h0}, s_axil_wdata, write_mask)[12:8];
        end
        6'h0B: begin
          view_axis  <= merge({30'h0, view_axis}, s_axil_wdata, write_mask)[1:0];
          view_steps <= merge({6'h0, view_steps, 16'h0}, s_axil_wdata, write_mask)[25:16];
        end
        6'h0C: origin[23:0]   <= merge({8'h0, origin[23:0]}, s_axil_wdata, write_mask)[23:0];
        6'h0D: origin[47:24]  <= merge({8'h0, origin[47:24]}, s_axil_wdata, write_mask)[23:0];
        6'h0E: origin[71:48]  <= merge({8'h0, origin[71:48]}, s_axil_wdata, write_mask)[23:0];
        6'h0F: pixel_u[23:0]  <= merge({8'h0, pixel_u[23:0]}, s_axil_wdata, write_mask)[23:0];
        6'h10: pixel_u[47:24] <= merge({8'h0, pixel_u[47:24]}, s_axil_wdata, write_mask)[23:0];
        6'h11: pixel_u[71:48] <= merge({8'h0, pixel_u[71:48]}, s_axil_wdata, write_mask)[23:0];
        6'h12: pixel_v[23:0]  <= merge({8'h0, pixel_v[23:0]}, s_axil_wdata, write_mask)[23:0];
        6'h13: pixel_v[47:24] <= merge({8'h0, pixel_v[47:24]}, s_axil_wdata, write_mask)[23:0];
        6'h14: pixel_v[71:48] <= merge({8'h0, pixel_v[71:48]}, s_axil_wdata, write_mask)[23:0];
        6'h15: step[17:0]     <= merge({14'h0, step[17:0]}, s_axil_wdata, write_mask)[17:0];
        6'h16: step[35:18]    <= merge({14'h0, step[35:18]}, s_axil_wdata, write_mask)[17:0];
        6'h17: step[53:36]    <= merge({14'h0, step[53:36]}, s_axil_wdata, write_mask)[17:0];
        6'h18: recip[15:0]    <= merge({16'h0, recip[15:0]}, s_axil_wdata, write_mask)[15:0];
        6'h19: recip[31:16]   <= merge({16'h0, recip[31:16]}, s_axil_wdata, write_mask)[15:0];
        6'h1A: recip[47:32]   <= merge({16'h0, recip[47:32]}, s_axil_wdata, write_mask)[15:0];
        6'h1B: ratio_b        <= merge({14'h0, ratio_b}, s_axil_wdata, write_mask)[17:0];
        6'h1C: ratio_c        <= merge({14'h0, ratio_c}, s_axil_wdata, write_mask)[17:0];
        6'h1D: margin         <= merge({16'h0, margin}, s_axil_wdata, write_mask)[15:0];
        6'h1E: opacity        <= merge({16'h0, opacity}, s_axil_wdata, write_mask)[15:0];
        6'h1F: colour_lo      <= merge({8'h0, colour_lo}, s_axil_wdata, write_mask)[23:0];
        6'h20: colour_hi      <= merge({8'h0, colour_hi}, s_axil_wdata, write_mask)[23:0];
        6'h21: light          <= merge({16'h0, light}, s_axil_wdata, write_mask)[15:0];
        6'h22: terminate      <= merge({16'h0, terminate}, s_axil_wdata, write_mask)[15:0];
        6'h23: background     <= merge({8'h0, background}, s_axil_wdata, write_mask)[23:0];
        6'h24: begin
          refresh_axis  <= merge({31'h0, refresh_axis}, s_axil_wdata, write_mask)[0];
          refresh_first <= merge({17'h0, refresh_first, 8'h0}, s_axil_wdata, write_mask)[14:8];
          refresh_last  <= merge({9'h0, refresh_last, 16'h0}, s_axil_wdata, write_mask)[22:16];
        end
        6'h25: refresh_opacity <= merge({16'h0, refresh_opacity}, s_axil_wdata, write_mask)[15:0];
        6'h26: blur            <= merge({8'h0, blur}, s_axil_wdata, write_mask)[23:0];
        default: ;
      endcase
    end
  end

  // read data
  always_comb begin
    case (read_index)
      6'h01: read_value = {17'h0, sticky, 4'h0, core_reset, idle, refresh_busy, frame_busy};
      6'h02: read_value = {17'h0, irq_enable, 8'h0};
      6'h03: read_value = 32'(LANES);
      6'h04: read_value = {echo_base[19:0], 12'h0};
      6'h05: read_value = {24'h0, echo_base[27:20]};
      6'h06: read_value = {shadow_rd_base[19:0], 12'h0};
      6'h07: read_value = {24'h0, shadow_rd_base[27:20]};
      6'h08: read_value = {shadow_wr_base[19:0], 12'h0};
      6'h09: read_value = {24'h0, shadow_wr_base[27:20]};
      6'h0A: read_value = {19'h0, tiles_down, 3'h0, tiles_across};
      6'h0B: read_value = {6'h0, view_steps, 14'h0, view_axis};
      6'h0C: read_value = {8'h0, origin[23:0]};
      6'h0D: read_value = {8'h0, origin[47:24]};
      6'h0E: read_value = {8'h0, origin[71:48]};
      6'h0F: read_value = {8'h0, pixel_u[23:0]};
      6'h10: read_value = {8'h0, pixel_u[47:24]};
      6'h11: read_value = {8'h0, pixel_u[71:48]};
      6'h12: read_value = {8'h0, pixel_v[23:0]};
      6'h13: read_value = {8'h0, pixel_v[47:24]};
      6'h14: read_value = {8'h0, pixel_v[71:48]};
      6'h15: read_value = {14'h0, step[17:0]};
      6'h16: read_value = {14'h0, step[35:18]};
      6'h17: read_value = {14'h0, step[53:36]};
      6'h18: read_value = {16'h0, recip[15:0]};
      6'h19: read_value = {16'h0, recip[31:16]};
      6'h1A: read_value = {16'h0, recip[47:32]};
      6'h1B: read_value = {14'h0, ratio_b};
      6'h1C: read_value = {14'h0, ratio_c};
      6'h1D: read_value = {16'h0, margin};
      6'h1E: read_value = {16'h0, opacity};
      6'h1F: read_value = {8'h0, colour_lo};
      6'h20: read_value = {8'h0, colour_hi};
      6'h21: read_value = {16'h0, light};
      6'h22: read_value = {16'h0, terminate};
      6'h23: read_value = {8'h0, background};
      6'h24: read_value = {9'h0, refresh_last, 1'b0, refresh_first, 7'h0, refresh_axis};
      6'h25: read_value = {16'h0, refresh_opacity};
      6'h26: read_value = {8'h0, blur};
      6'h28: read_value = perf_samples;
      6'h29: read_value = perf_cycles;
      default: read_value = 32'h0;
    endcase
  end

  logic read_clock;

  vre_clock_gate u_read_gate (
    .clk         (clk_lite),
    .enable      (read_fire),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  always_ff @(posedge read_clock) begin
    s_axil_rdata <= read_value;
  end

endmodule
