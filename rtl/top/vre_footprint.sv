module vre_footprint (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   axis,
  input  logic [71:0]  pixel_u,
  input  logic [71:0]  pixel_v,
  input  logic [17:0]  ratio_b,
  input  logic [17:0]  ratio_c,
  input  logic [15:0]  margin,
  input  logic         step_a_negative,
  input  logic [71:0]  tile_origin,

  input  logic         slab_start,
  input  logic         slab_first,
  input  logic         slab_final,
  output logic         slab_ready,

  output logic [19:0]  low_b,
  output logic [19:0]  high_b,
  output logic [19:0]  low_c,
  output logic [19:0]  high_c,
  output logic [4:0]   union_low_b,
  output logic [4:0]   union_high_b,
  output logic [4:0]   union_low_c,
  output logic [4:0]   union_high_c
);

  localparam logic signed [21:0] HIGH_LIMIT = 22'sd4079;

  logic signed [23:0] u_b;
  logic signed [23:0] v_b;
  logic signed [23:0] u_c;
  logic signed [23:0] v_c;
  logic signed [23:0] t_b;
  logic signed [23:0] t_c;
  logic signed [25:0] below_b;
  logic signed [25:0] above_b;
  logic signed [25:0] below_c;
  logic signed [25:0] above_c;
  logic signed [16:0] corner_b;
  logic signed [16:0] corner_c;
  logic signed [21:0] spread_low_b;
  logic signed [21:0] spread_high_b;
  logic signed [21:0] spread_low_c;
  logic signed [21:0] spread_high_c;
  logic signed [21:0] margin_coarse;

  logic signed [26:0] near_b;
  logic signed [26:0] far_b;
  logic signed [26:0] near_c;
  logic signed [26:0] far_c;
  logic signed [26:0] ratio_b_wide;
  logic signed [26:0] ratio_c_wide;
  logic signed [26:0] base_b;
  logic signed [26:0] base_c;
  logic               short_step;
  logic signed [26:0] reach_long_b;
  logic signed [26:0] reach_long_c;
  logic signed [26:0] reach_short_b;
  logic signed [26:0] reach_short_c;
  logic signed [14:0] reach_low_b;
  logic signed [14:0] reach_high_b;
  logic signed [14:0] reach_low_c;
  logic signed [14:0] reach_high_c;

  logic               busy;
  logic [6:0]         count;
  logic [5:0]         position;
  logic [3:0]         index;
  logic [1:0]         phase;
  logic               issue;
  logic signed [21:0] term;
  logic signed [21:0] term_origin;
  logic signed [21:0] term_core;
  logic signed [21:0] term_spread;
  logic signed [21:0] term_reach;

  logic               sum_valid;
  logic [3:0]         sum_index;
  logic signed [21:0] sum;
  logic               cell_valid;
  logic [3:0]         cell_index;
  logic [7:0]         face_cell;
  logic               face_outside;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [20:0]        cell_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               union_step;
  logic [4:0]         result [16];

  // per-frame operands by axis, b = a + 1 and c = a + 2
  always_comb begin
    case (axis)
      2'd1: begin
        u_b = pixel_u[71:48];
        v_b = pixel_v[71:48];
        u_c = pixel_u[23:0];
        v_c = pixel_v[23:0];
        t_b = tile_origin[71:48];
        t_c = tile_origin[23:0];
      end
      2'd2: begin
        u_b = pixel_u[23:0];
        v_b = pixel_v[23:0];
        u_c = pixel_u[47:24];
        v_c = pixel_v[47:24];
        t_b = tile_origin[23:0];
        t_c = tile_origin[47:24];
      end
      default: begin
        u_b = pixel_u[47:24];
        v_b = pixel_v[47:24];
        u_c = pixel_u[71:48];
        v_c = pixel_v[71:48];
        t_b = tile_origin[47:24];
        t_c = tile_origin[71:48];
      end
    endcase
  end

  // the footprint is kept in 1/16 voxel, lower bounds round down and upper bounds round up,
  // and the upper spread adds 4/16 for the four truncated terms, so that no mask loses a core
  assign margin_coarse = 22'(margin[15:8]) + 22'(|margin[7:0]);

  always_ff @(posedge clk) begin
    below_b  <= (u_b < 0 ? 26'(u_b) : 26'sd0) + (v_b < 0 ? 26'(v_b) : 26'sd0);
    above_b  <= (u_b > 0 ? 26'(u_b) : 26'sd0) + (v_b > 0 ? 26'(v_b) : 26'sd0);
    below_c  <= (u_c < 0 ? 26'(u_c) : 26'sd0) + (v_c < 0 ? 26'(v_c) : 26'sd0);
    above_c  <= (u_c > 0 ? 26'(u_c) : 26'sd0) + (v_c > 0 ? 26'(v_c) : 26'sd0);
    corner_b <= 17'(floor_step(u_b)) + 17'(floor_step(v_b));
    corner_c <= 17'(floor_step(u_c)) + 17'(floor_step(v_c));
  end

  // corner spread over 30 pixel steps, settled three cycles after a frame start. The steps
  // are scaled at full precision and rounded once, because rounding each step to 1/16 voxel
  // first widened the footprint by up to two voxels and added bricks at its edges.
  always_ff @(posedge clk) begin
    spread_low_b  <= 22'(spread_floor(below_b)) - margin_coarse - 22'sd1;
    spread_high_b <= 22'(spread_ceil(above_b)) + margin_coarse + 22'sd4;
    spread_low_c  <= 22'(spread_floor(below_c)) - margin_coarse - 22'sd1;
    spread_high_c <= 22'(spread_ceil(above_c)) + margin_coarse + 22'sd4;
  end

  function automatic logic signed [22:0] spread_floor(input logic signed [25:0] value);
    logic signed [30:0] scaled;
    scaled = (31'(value) <<< 5) - (31'(value) <<< 1);
    return 23'(scaled >>> 8);
  endfunction

  function automatic logic signed [22:0] spread_ceil(input logic signed [25:0] value);
    logic signed [30:0] scaled;
    scaled = (31'(value) <<< 5) - (31'(value) <<< 1) + 31'sd255;
    return 23'(scaled >>> 8);
  endfunction

  function automatic logic signed [15:0] floor_step(input logic signed [23:0] value);
    return 16'(value >>> 8);
  endfunction

  // ratio reach at the slab faces, q.16
  assign ratio_b_wide = 27'(signed'(ratio_b));
  assign ratio_c_wide = 27'(signed'(ratio_c));
  assign short_step   = (slab_first & step_a_negative) | (slab_final & ~step_a_negative);
  assign base_b       = slab_first ? 27'sd0 : far_b;
  assign base_c       = slab_first ? 27'sd0 : far_c;

  always_ff @(posedge clk) begin
    reach_long_b  <= (ratio_b_wide <<< 4) - (ratio_b_wide <<< 1);
    reach_long_c  <= (ratio_c_wide <<< 4) - (ratio_c_wide <<< 1);
    reach_short_b <= (ratio_b_wide <<< 1) + ratio_b_wide;
    reach_short_c <= (ratio_c_wide <<< 1) + ratio_c_wide;
  end

  always_ff @(posedge clk) begin
    if (slab_start) begin
      near_b <= base_b;
      near_c <= base_c;
      far_b  <= base_b + (short_step ? reach_short_b : reach_long_b);
      far_c  <= base_c + (short_step ? reach_short_c : reach_long_c);
    end
  end

  always_ff @(posedge clk) begin
    reach_low_b  <= (near_b < far_b) ? near_b[26:12] : far_b[26:12];
    reach_high_b <= (near_b < far_b) ? far_b[26:12] : near_b[26:12];
    reach_low_c  <= (near_c < far_c) ? near_c[26:12] : far_c[26:12];
    reach_high_c <= (near_c < far_c) ? far_c[26:12] : near_c[26:12];
  end

  // step sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy       <= 1'b0;
      count      <= '0;
      slab_ready <= 1'b0;
    end else if (slab_start) begin
      busy       <= 1'b1;
      count      <= '0;
      slab_ready <= 1'b0;
    end else if (busy) begin
      count <= count + 1'b1;
      if (union_step) begin
        busy       <= 1'b0;
        slab_ready <= 1'b1;
      end
    end
  end

  // each face sums four terms through one accumulating adder, so a slab takes 70 cycles
  assign issue    = busy & (count >= 7'd2) & (count <= 7'd65);
  assign position = 6'(count - 7'd2);
  assign index    = position[5:2];
  assign phase    = position[1:0];

  // index is {core, axis, side}
  always_comb begin
    term_origin = index[1] ? 22'(floor_step(t_c)) : 22'(floor_step(t_b));
    case (index[3:2])
      2'd1:    term_core = index[1] ? 22'(floor_step(u_c)) : 22'(floor_step(u_b));
      2'd2:    term_core = index[1] ? 22'(floor_step(v_c)) : 22'(floor_step(v_b));
      2'd3:    term_core = index[1] ? 22'(corner_c) : 22'(corner_b);
      default: term_core = 22'sd0;
    endcase
    case (index[1:0])
      2'd0:    term_spread = spread_low_b;
      2'd1:    term_spread = spread_high_b;
      2'd2:    term_spread = spread_low_c;
      default: term_spread = spread_high_c;
    endcase
    case (index[1:0])
      2'd0:    term_reach = 22'(reach_low_b);
      2'd1:    term_reach = 22'(reach_high_b);
      2'd2:    term_reach = 22'(reach_low_c);
      default: term_reach = 22'(reach_high_c);
    endcase
  end

  always_comb begin
    case (phase)
      2'd0:    term = term_origin;
      2'd1:    term = term_core;
      2'd2:    term = term_spread;
      default: term = term_reach;
    endcase
  end

  // sum, clamp to the volume, divide by 14
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid  <= 1'b0;
      cell_valid <= 1'b0;
    end else begin
      sum_valid  <= issue & (phase == 2'd3);
      cell_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      sum <= ((phase == 2'd0) ? 22'sd0 : sum) + term;
    end
    sum_index  <= index;
    cell_index <= sum_index;
    if (sum < 0) begin
      face_cell <= 8'd0;
    end else if (sum > HIGH_LIMIT) begin
      face_cell <= 8'd254;
    end else begin
      face_cell <= sum[11:4];
    end
    face_outside <= sum_index[0] ? sum < 0 : sum > HIGH_LIMIT;
  end

  assign cell_product = 21'(face_cell) * 21'd293;

  // A footprint that lies wholly outside the volume would clamp onto the edge bricks, so its
  // low bound is set past the last brick instead and the core's mask stays empty.
  always_ff @(posedge clk) begin
    if (cell_valid) begin
      result[cell_index] <= cell_product[16:12];
      if (face_outside) begin
        result[{cell_index[3:1], 1'b0}] <= 5'd31;
      end
    end
  end

  assign union_step = busy & (count == 7'd69);

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      low_b[5*q +: 5]  = result[4*q + 0];
      high_b[5*q +: 5] = result[4*q + 1];
      low_c[5*q +: 5]  = result[4*q + 2];
      high_c[5*q +: 5] = result[4*q + 3];
    end
  end

  always_ff @(posedge clk) begin
    if (union_step) begin
      union_low_b  <= min4(low_b);
      union_high_b <= max4(high_b);
      union_low_c  <= min4(low_c);
      union_high_c <= max4(high_c);
    end
  end

  function automatic logic [4:0] min4(input logic [19:0] value);
    logic [4:0] first_pair;
    logic [4:0] second_pair;
    first_pair  = (value[4:0] < value[9:5]) ? value[4:0] : value[9:5];
    second_pair = (value[14:10] < value[19:15]) ? value[14:10] : value[19:15];
    return (first_pair < second_pair) ? first_pair : second_pair;
  endfunction

  function automatic logic [4:0] max4(input logic [19:0] value);
    logic [4:0] first_pair;
    logic [4:0] second_pair;
    first_pair  = (value[4:0] > value[9:5]) ? value[4:0] : value[9:5];
    second_pair = (value[14:10] > value[19:15]) ? value[14:10] : value[19:15];
    return (first_pair > second_pair) ? first_pair : second_pair;
  endfunction

endmodule
