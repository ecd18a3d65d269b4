module vre_pixel_merge (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          port_open,
  input  logic          start_frame,
  input  logic [8:0]    frame_tiles,

  input  logic [3:0]    px_valid,
  input  logic [127:0]  px_data,
  output logic [3:0]    px_ready,

  output logic [127:0]  m_axis_tdata,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          m_axis_tlast,
  output logic [0:0]    m_axis_tuser,
  output logic          frame_done
);

  logic [1:0]  core;
  logic [7:0]  pixel;
  logic [1:0]  lane;
  logic        out_valid;
  logic        out_take;
  logic        take;
  logic [31:0] take_data;
  logic        beat_full;
  logic [1:0]  core_next;
  logic [1:0]  lane_next;
  logic        first_pending;
  logic        frame_active;
  logic [8:0]  tiles_sent;
  logic        tile_taken;

  assign take      = |(px_valid & px_ready);
  assign take_data = px_data[32*core +: 32];
  assign beat_full = take & (lane == 2'd3);
  assign out_take  = m_axis_tvalid & m_axis_tready;
  assign core_next = (take && pixel == 8'd255) ? core + 1'b1 : core;

  // pixels are packed straight into the output register, which is free whenever a beat is open
  assign lane_next = take ? lane + 1'b1 : lane;

  // core order and pixel packing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core      <= 2'd0;
      pixel     <= 8'd0;
      lane      <= 2'd0;
      px_ready  <= 4'h0;
      out_valid <= 1'b0;
    end else begin
      core  <= core_next;
      lane  <= lane_next;
      if (take) begin
        pixel <= pixel + 1'b1;
      end
      for (int q = 0; q < 4; q++) begin
        px_ready[q] <= (core_next == 2'(q)) & ~(out_valid & ~out_take) & ~beat_full;
      end
      if (beat_full) begin
        out_valid <= 1'b1;
      end else if (out_take) begin
        out_valid <= 1'b0;
      end
    end
  end

  // one gate for each pixel lane of the beat
  logic [3:0] lane_enable;
  logic [3:0] lane_clock;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign lane_enable[l] = take && lane == 2'(l);

    vre_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable[l]),
      .test_enable (scan_en),
      .gated_clock (lane_clock[l])
    );

    always_ff @(posedge lane_clock[l]) begin
      m_axis_tdata[32*l +: 32] <= take_data;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_full) begin
      m_axis_tlast    <= (core == 2'd3) & (pixel == 8'd255);
      m_axis_tuser[0] <= first_pending;
    end
  end

  assign m_axis_tvalid = out_valid & port_open;

  // frame accounting
  // the tile end is counted a cycle after its beat is taken, so m_axis_tready reaches only one register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_pending <= 1'b0;
      frame_active  <= 1'b0;
      tiles_sent    <= 9'd0;
      tile_taken    <= 1'b0;
      frame_done    <= 1'b0;
    end else begin
      frame_done <= 1'b0;
      tile_taken <= out_take & m_axis_tlast & frame_active & ~start_frame;
      if (start_frame) begin
        first_pending <= 1'b1;
        frame_active  <= 1'b1;
        tiles_sent    <= 9'd0;
      end else begin
        if (beat_full) begin
          first_pending <= 1'b0;
        end
        if (tile_taken) begin
          tiles_sent <= tiles_sent + 1'b1;
          if (tiles_sent + 1'b1 == frame_tiles) begin
            frame_done   <= 1'b1;
            frame_active <= 1'b0;
          end
        end
      end
    end
  end

endmodule
