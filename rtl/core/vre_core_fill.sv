module vre_core_fill
  import vre_core_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic [1:0]       core_id,

  input  logic             bk_valid,
  input  logic [1:0]       bk_kind,
  input  logic [3:0]       bk_mask,
  input  logic [14:0]      bk_brick,
  input  logic [7:0]       bk_row,
  input  logic [4:0]       bk_shift,
  input  logic             bk_part,
  input  logic             bk_first,
  input  logic             bk_last,
  input  logic [255:0]     bk_data,

  output logic [7:0]       echo_write_enable,
  output logic [6:0]       echo_write_address,
  output logic [1:0][63:0] echo_write_data,
  output logic [1:0][63:0] echo_write_mask,
  output logic [3:0]       shadow_write_enable,
  output logic [5:0]       shadow_write_address,
  output logic [63:0]      shadow_write_data,
  output logic [63:0]      shadow_write_mask,

  output frame_cfg_t       cfg,
  output logic [1:0][2:0][23:0] tile_base,
  output slot_geom_t [1:0] geom,
  output logic             row_beat,
  output logic             brick_open,
  output logic             brick_loaded,
  output logic             event_slot,
  output logic             tile_end,
  output logic             fill_epoch
);

  localparam logic [1:0] KIND_ECHO   = 2'd0;
  localparam logic [1:0] KIND_SHADOW = 2'd1;
  localparam logic [1:0] KIND_HEADER = 2'd2;
  localparam logic [1:0] KIND_END    = 2'd3;

  // port registers
  logic         port_valid;
  logic [1:0]   port_kind;
  logic [3:0]   port_mask;
  logic [14:0]  port_brick;
  logic [7:0]   port_row;
  logic [4:0]   port_shift;
  logic         port_part;
  logic         port_first;
  logic         port_last;
  logic [255:0] port_data;

  always_ff @(posedge clk) begin
    if (!reset_n)
      port_valid <= 1'b0;
    else
      port_valid <= bk_valid;
  end

  logic port_clock;

  vre_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (bk_valid),
    .test_enable (scan_en),
    .gated_clock (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_kind  <= bk_kind;
    port_mask  <= bk_mask;
    port_brick <= bk_brick;
    port_row   <= bk_row;
    port_shift <= bk_shift;
    port_part  <= bk_part;
    port_first <= bk_first;
    port_last  <= bk_last;
    port_data  <= bk_data;
  end

  // beat decode
  logic take;
  logic take_echo;
  logic take_shadow;
  logic take_header;
  logic take_end;

  assign take        = port_valid && port_mask[core_id];
  assign take_echo   = take && port_kind == KIND_ECHO;
  assign take_shadow = take && port_kind == KIND_SHADOW;
  assign take_header = take && port_kind == KIND_HEADER;
  assign take_end    = take && port_kind == KIND_END;
  assign row_beat    = take_echo || take_shadow;

  // slot choice
  logic next_slot;
  logic current_slot;
  logic beat_slot;

  assign beat_slot = port_first ? next_slot : current_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      next_slot    <= 1'b0;
      current_slot <= 1'b0;
      fill_epoch   <= 1'b0;
    end else begin
      if ((take_echo || take_shadow) && port_first) begin
        next_slot    <= ~next_slot;
        current_slot <= next_slot;
      end
      if (take_end)
        fill_epoch <= ~fill_epoch;
    end
  end

  // row rotation by bytes
  logic [5:0][31:0][7:0] rotate_stage;

  assign rotate_stage[0] = port_data;

  for (genvar s = 1; s < 6; s++) begin : g_rotate
    for (genvar i = 0; i < 32; i++) begin : g_byte
      assign rotate_stage[s][i] = port_shift[5-s] ? rotate_stage[s-1][(i + (32 >> s)) % 32]
                                                  : rotate_stage[s-1][i];
    end
  end

  // bytes of the row carried by this beat
  logic [15:0] byte_valid;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      byte_valid[i] = ((6'(port_shift) + 6'(i) >= 6'd32) == port_part)
                      && (i < 8 || port_kind == KIND_ECHO);
    end
  end

  // fill register
  logic [15:0][7:0] fill_bytes;
  logic [15:0]      fill_byte_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      echo_write_enable   <= '0;
      shadow_write_enable <= '0;
    end else begin
      echo_write_enable   <= '0;
      shadow_write_enable <= '0;
      if (take_echo) begin
        echo_write_enable[{port_row[4], port_row[0], 1'b0}] <= 1'b1;
        echo_write_enable[{port_row[4], port_row[0], 1'b1}] <= 1'b1;
      end
      if (take_shadow)
        shadow_write_enable[{port_row[3], port_row[0]}] <= 1'b1;
    end
  end

  logic fill_clock;

  vre_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (row_beat),
    .test_enable (scan_en),
    .gated_clock (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    echo_write_address   <= {beat_slot, port_row[7:5], port_row[3:1]};
    shadow_write_address <= {1'b0, beat_slot, port_row[5:4], port_row[2:1]};
    for (int i = 0; i < 16; i++)
      fill_bytes[i] <= rotate_stage[5][i];
    fill_byte_valid <= byte_valid;
  end

  // bank data and masks by x parity
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int parity = 0; parity < 2; parity++) begin
        echo_write_data[parity][8*lane +: 8] = fill_bytes[2*lane + parity];
        echo_write_mask[parity][8*lane +: 8] = {8{fill_byte_valid[2*lane + parity]}};
      end
      shadow_write_data[8*lane +: 8] = fill_bytes[lane];
      shadow_write_mask[8*lane +: 8] = {8{fill_byte_valid[lane]}};
    end
  end

  // brick events and slot geometry
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      brick_open   <= 1'b0;
      brick_loaded <= 1'b0;
      tile_end     <= 1'b0;
    end else begin
      brick_open   <= (take_echo || take_shadow) && port_first;
      brick_loaded <= (take_echo || take_shadow) && port_last;
      tile_end     <= take_end;
    end
  end

  always_ff @(posedge clk) begin
    event_slot <= beat_slot;
  end

  // slot geometry, one gate for each slot
  logic [1:0] geom_enable;
  logic [1:0] geom_clock;

  for (genvar s = 0; s < 2; s++) begin : g_geom
    assign geom_enable[s] = row_beat && port_first && next_slot == 1'(s);

    vre_clock_gate u_gate (
      .clk         (clk),
      .enable      (geom_enable[s]),
      .test_enable (scan_en),
      .gated_clock (geom_clock[s])
    );

    always_ff @(posedge geom_clock[s]) begin
      geom[s].epoch <= fill_epoch;
      for (int a = 0; a < 3; a++) begin
        logic [4:0] layer;
        layer = port_brick[5*a +: 5];
        geom[s].low[a]         <= 8'(layer * 5'd14);
        geom[s].high[a]        <= 9'(layer * 5'd14) + 9'd14;
        geom[s].first_layer[a] <= layer == 5'd0;
        geom[s].last_layer[a]  <= layer == 5'd18;
      end
    end
  end

  // frame header and tile origin
  logic [2:0][23:0] origin_in;
  logic [2:0][23:0] across_in;
  logic [2:0][23:0] down_in;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      origin_in[a] = port_data[24*a +: 24];
      across_in[a] = take_header ? port_data[72 + 24*a +: 24] : cfg.pixel_u[a];
      down_in[a]   = take_header ? port_data[144 + 24*a +: 24] : cfg.pixel_v[a];
    end
  end

  logic       header_first;
  logic       header_second;
  logic [1:0] base_enable;
  logic [1:0] base_clock;
  logic       header_first_clock;
  logic       header_second_clock;

  assign header_first  = take_header && port_row[0] == 1'b0;
  assign header_second = take_header && port_row[0] == 1'b1;

  // tile origin of each epoch
  for (genvar e = 0; e < 2; e++) begin : g_base
    assign base_enable[e] = (header_first || take_end) && (fill_epoch ^ take_end) == 1'(e);

    vre_clock_gate u_gate (
      .clk         (clk),
      .enable      (base_enable[e]),
      .test_enable (scan_en),
      .gated_clock (base_clock[e])
    );

    always_ff @(posedge base_clock[e]) begin
      for (int a = 0; a < 3; a++)
        tile_base[e][a] <= origin_in[a]
                           + (core_id[0] ? across_in[a] : 24'd0)
                           + (core_id[1] ? down_in[a] : 24'd0);
    end
  end

  // frame constants of the two header beats
  vre_clock_gate u_header_first_gate (
    .clk         (clk),
    .enable      (header_first),
    .test_enable (scan_en),
    .gated_clock (header_first_clock)
  );

  vre_clock_gate u_header_second_gate (
    .clk         (clk),
    .enable      (header_second),
    .test_enable (scan_en),
    .gated_clock (header_second_clock)
  );

  always_ff @(posedge header_first_clock) begin
    cfg.pixel_u <= across_in;
    cfg.pixel_v <= down_in;
    cfg.steps   <= port_data[225:216];
  end

  always_ff @(posedge header_second_clock) begin
    for (int a = 0; a < 3; a++) begin
      cfg.step[a]    <= port_data[18*a +: 18];
      cfg.recip_m[a] <= port_data[54 + 16*a +: 12];
      cfg.recip_e[a] <= port_data[66 + 16*a +: 4];
    end
    cfg.opacity_lo    <= port_data[109:102];
    cfg.opacity_slope <= port_data[117:110];
    cfg.colour_lo     <= port_data[141:118];
    cfg.colour_hi     <= port_data[165:142];
    cfg.ambient       <= port_data[173:166];
    cfg.diffuse       <= port_data[181:174];
    cfg.terminate     <= port_data[197:182];
    cfg.background    <= port_data[221:198];
  end

endmodule
