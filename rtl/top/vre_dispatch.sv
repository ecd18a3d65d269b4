module vre_dispatch (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          start_frame,
  input  logic          stop,

  input  logic [27:0]   echo_base,
  input  logic [27:0]   shadow_base,
  input  logic [4:0]    tiles_across,
  input  logic [4:0]    tiles_down,
  input  logic [1:0]    axis,
  input  logic [9:0]    steps,
  input  logic [53:0]   step,
  input  logic [71:0]   origin,
  input  logic [71:0]   pixel_u,
  input  logic [71:0]   pixel_v,
  input  logic [2:0]    step_negative,
  input  logic [17:0]   ratio_b,
  input  logic [17:0]   ratio_c,
  input  logic [15:0]   margin,

  input  logic [3:0]    credit_return,
  input  logic [3:0]    tile_return,
  input  logic          annotate_idle,
  input  logic          descriptor_pop,
  input  logic [3:0]    descriptor_count,

  output logic          ar_valid,
  output logic [39:0]   ar_addr,
  output logic          ar_two,
  input  logic          ar_take,

  output logic          descriptor_push,
  output logic [14:0]   descriptor_brick,
  output logic [3:0]    descriptor_mask,

  output logic          local_send,
  output logic [1:0]    send_kind,
  output logic          send_row,
  output logic [71:0]   next_origin
);

  typedef enum logic [2:0] {
    IDLE,
    HEADER0,
    HEADER1,
    SLAB_START,
    SLAB_WAIT,
    WALK,
    ISSUE,
    DRAIN
  } state_t;

  state_t      state;

  logic [71:0] tile_origin;
  logic [71:0] row_origin;
  logic [71:0] across_origin;
  logic [71:0] down_origin;
  logic [4:0]  tile_x;
  logic [4:0]  tile_y;
  logic        last_across;
  logic        last_down;

  logic [4:0]  slab;
  logic [4:0]  brick_a;
  logic [4:0]  brick_b;
  logic [4:0]  brick_c;
  logic [4:0]  first_b;
  logic [4:0]  final_b;
  logic [4:0]  first_c;
  logic [4:0]  final_c;
  logic        negative_a;
  logic        negative_b;
  logic        negative_c;
  logic        slab_start;
  logic        slab_ready;
  logic [17:0]        step_a;
  logic [17:0]        step_a_size;
  logic signed [23:0] origin_a;
  logic signed [25:0] near_first;
  logic signed [25:0] slab_near;
  logic signed [25:0] slab_near_step;
  logic [9:0]         reach_count;
  logic [26:0]        reach_addend;
  logic [26:0]        reach_product;
  logic signed [25:0] reach_limit;
  logic               next_beyond;
  logic        footprint_ready;
  logic [19:0] footprint_low_b;
  logic [19:0] footprint_high_b;
  logic [19:0] footprint_low_c;
  logic [19:0] footprint_high_c;
  logic [4:0]  footprint_union_low_b;
  logic [4:0]  footprint_union_high_b;
  logic [4:0]  footprint_union_low_c;
  logic [4:0]  footprint_union_high_c;
  logic [19:0] low_b;
  logic [19:0] high_b;
  logic [19:0] low_c;
  logic [19:0] high_c;
  logic [4:0]  union_low_b;
  logic [4:0]  union_high_b;
  logic [4:0]  union_low_c;
  logic [4:0]  union_high_c;
  logic [3:0]  range_hit;
  logic [3:0]  range_mask;
  logic        range_empty;
  logic [3:0]  mask;
  logic signed [23:0] band_tile_b;
  logic signed [23:0] band_tile_c;
  logic signed [23:0] band_across_b;
  logic signed [23:0] band_across_c;
  logic signed [23:0] band_down_b;
  logic signed [23:0] band_down_c;
  logic signed [47:0] band_centre;
  logic signed [47:0] band_across;
  logic signed [47:0] band_down;
  logic        [36:0] band_radius;
  logic        [4:0]  band_step;
  logic               band_first;
  logic               band_last;
  logic        [17:0] band_scale;
  logic        [18:0] band_drift;
  logic signed [22:0] band_r14_b;
  logic signed [22:0] band_r14_c;
  logic signed [22:0] band_r7;
  logic        [17:0] band_bits_b;
  logic        [17:0] band_bits_c;
  logic        [17:0] band_bits_scale;
  logic signed [47:0] band_low_across;
  logic signed [47:0] band_high_across;
  logic signed [47:0] band_low_down;
  logic signed [47:0] band_high_down;
  logic signed [47:0] band_centre_q;
  logic        [36:0] band_radius_q;
  logic signed [47:0] band_radius_round;
  logic signed [47:0] band_low_near;
  logic signed [47:0] band_low_far;
  logic signed [47:0] band_high_near;
  logic signed [47:0] band_high_far;
  logic signed [35:0] band_low_limit;
  logic signed [35:0] band_high_limit;
  logic signed [24:0] band_term_tile;
  logic signed [24:0] band_term_across;
  logic signed [24:0] band_term_down;
  logic        [18:0] band_term_radius;
  logic               band_first_term;
  logic               band_plus_b;
  logic               band_plus_c;
  logic               band_minus_b;
  logic               band_minus_c;
  logic               band_last_term;
  logic signed [47:0] band_sum_tile;
  logic signed [47:0] band_sum_across;
  logic signed [47:0] band_sum_down;
  logic        [36:0] band_sum_radius;
  logic signed [47:0] band_next_tile;
  logic signed [47:0] band_next_across;
  logic signed [47:0] band_next_down;
  logic        [36:0] band_next_radius;
  logic signed [47:0] band_low;
  logic signed [47:0] band_high;
  logic signed [27:0] band_point;
  logic signed [27:0] band_point_q;
  logic signed [27:0] band_first_b_term;
  logic signed [27:0] band_first_c_term;
  logic signed [27:0] band_final_c_term;
  logic signed [27:0] band_step_c;
  logic signed [27:0] band_step_b;
  logic signed [27:0] band_cross_c;
  logic signed [27:0] band_cross_b;
  logic signed [27:0] band_wrap;
  logic signed [27:0] band_wrap_b;
  logic signed [27:0] band_wrap_cross_b;
  logic signed [27:0] band_delta;
  logic               band_loaded;
  logic               band_moved;
  logic               band_keep;
  logic               band_settle;
  logic               band_fresh;
  logic        [17:0] band_ratio_b;
  logic        [17:0] band_ratio_c;
  logic               position_load;
  logic               position_step;
  logic               position_last_b;
  logic               position_last_c;
  logic               position_edge_b;
  logic               position_edge_c;
  logic               walk_ready;
  logic               issue_done;
  logic [1:0]  credit [4];
  logic [3:0]  descriptor_level;
  logic        annotate_was_idle;
  logic [3:0]  credit_ready;
  logic [3:0]  tile_credit;
  logic        brick_start;
  logic        advance;
  logic        tile_advance;
  logic        tile_end;
  logic [1:0]  index_axis;
  logic [2:0]  index_negative;
  logic [4:0]  brick_x;
  logic [4:0]  brick_y;
  logic [4:0]  brick_z;

  logic        generating;
  logic        shadow_phase;
  logic [3:0]  local_z;
  logic [3:0]  local_y;
  logic [7:0]  row_z;
  logic [7:0]  row_y;
  logic [7:0]  echo_y0;
  logic [7:0]  echo_x0;
  logic [6:0]  shadow_z0;
  logic [6:0]  shadow_y0;
  logic [6:0]  shadow_x0;
  logic [3:0]  echo_last_z;
  logic [3:0]  echo_last_y;
  logic [2:0]  shadow_last_z;
  logic [2:0]  shadow_last_y;
  logic        echo_two;
  logic        shadow_two;
  logic        row_load;
  logic        last_row_y;
  logic        last_row_z;
  logic [27:0] row_base;
  logic [11:0] row_offset;
  logic [11:0] row_low;

  // super-tile origins
  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      across_origin[24*i +: 24] <= tile_origin[24*i +: 24] + (pixel_u[24*i +: 24] << 5);
      down_origin[24*i +: 24]   <= row_origin[24*i +: 24] + (pixel_v[24*i +: 24] << 5);
    end
  end

  assign last_across = (tile_x + 1'b1) == tiles_across;
  assign last_down   = (tile_y + 1'b1) == tiles_down;

  // slab and walk directions
  always_comb begin
    case (axis)
      2'd1: begin
        negative_a = step_negative[1];
        negative_b = step_negative[2];
        negative_c = step_negative[0];
        step_a     = step[35:18];
        origin_a   = origin[47:24];
      end
      2'd2: begin
        negative_a = step_negative[2];
        negative_b = step_negative[0];
        negative_c = step_negative[1];
        step_a     = step[53:36];
        origin_a   = origin[71:48];
      end
      default: begin
        negative_a = step_negative[0];
        negative_b = step_negative[1];
        negative_c = step_negative[2];
        step_a     = step[17:0];
        origin_a   = origin[23:0];
      end
    endcase
  end

  // slab cut, reach of the last sample along a by shift and add
  assign step_a_size = step_a[17] ? 18'(-step_a) : step_a;
  assign near_first  = negative_a ? 26'(origin_a) - 26'sd1089536 : -26'(origin_a);

  always_ff @(posedge clk) begin
    if (state == IDLE && start_frame) begin
      reach_count   <= steps - 1'b1;
      reach_addend  <= 27'(step_a_size);
      reach_product <= '0;
    end else if (reach_count != 10'd0) begin
      reach_count  <= reach_count >> 1;
      reach_addend <= reach_addend << 1;
      if (reach_count[0]) begin
        reach_product <= reach_product + reach_addend;
      end
    end
  end

  always_ff @(posedge clk) begin
    reach_limit    <= 26'(reach_product[26:4]) + 26'(margin);
    next_beyond    <= slab_near + 26'sd57344 > reach_limit;
    slab_near_step <= slab_near + 26'sd57344;
  end

  // The walk reads its own copies of the axis and the directions, because the frame registers
  // sit with the control block. The copies follow the frame a cycle late, and the walk first
  // reads them in SLAB_WAIT.
  always_ff @(posedge clk) begin
    index_axis     <= axis;
    index_negative <= {negative_c, negative_b, negative_a};
  end

  index_copy: assert property (@(posedge clk) disable iff (!rst_n)
    state != IDLE |-> index_axis == axis && index_negative == {negative_c, negative_b, negative_a});

  assign brick_a = index_negative[0] ? 5'd18 - slab : slab;
  assign first_b = index_negative[1] ? union_high_b : union_low_b;
  assign final_b = index_negative[1] ? union_low_b : union_high_b;
  assign first_c = index_negative[2] ? union_high_c : union_low_c;
  assign final_c = index_negative[2] ? union_low_c : union_high_c;

  vre_footprint u_footprint (
    .clk             (clk),
    .rst_n           (rst_n),
    .axis            (axis),
    .pixel_u         (pixel_u),
    .pixel_v         (pixel_v),
    .ratio_b         (ratio_b),
    .ratio_c         (ratio_c),
    .margin          (margin),
    .step_a_negative (negative_a),
    .tile_origin     (tile_origin),
    .slab_start      (slab_start),
    .slab_first      (slab == 5'd0),
    .slab_final      (slab == 5'd18),
    .slab_ready      (footprint_ready),
    .low_b           (footprint_low_b),
    .high_b          (footprint_high_b),
    .low_c           (footprint_low_c),
    .high_c          (footprint_high_c),
    .union_low_b     (footprint_union_low_b),
    .union_high_b    (footprint_union_high_b),
    .union_low_c     (footprint_union_low_c),
    .union_high_c    (footprint_union_high_c)
  );

  assign slab_start = (state == SLAB_START);

  // The footprint engine is placed far from the walk, so its results are registered here and
  // the walk starts one cycle after the engine is ready. The ready copy is cleared at a slab
  // start, because the engine clears its own ready only at the end of that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slab_ready <= 1'b0;
    end else begin
      slab_ready <= footprint_ready & ~slab_start;
    end
    low_b        <= footprint_low_b;
    high_b       <= footprint_high_b;
    low_c        <= footprint_low_c;
    high_c       <= footprint_high_c;
    union_low_b  <= footprint_union_low_b;
    union_high_b <= footprint_union_high_b;
    union_low_c  <= footprint_union_low_c;
    union_high_c <= footprint_union_high_c;
  end

  footprint_delay: assert property (@(posedge clk) disable iff (!rst_n)
    slab_ready == $past(footprint_ready & ~slab_start)
    && (!slab_ready
        || {low_b, high_b, low_c, high_c} == $past({footprint_low_b, footprint_high_b, footprint_low_c, footprint_high_c})
        && {union_low_b, union_high_b, union_low_c, union_high_c}
           == $past({footprint_union_low_b, footprint_union_high_b, footprint_union_low_c, footprint_union_high_c})));

  // The rays of a super-tile cross a slab in a band along their drift (ratio_b, ratio_c),
  // which an oblique view slants against b and c. A brick is kept only when its box, widened
  // by the margin and 1/16 voxel, meets the band's extent across the drift. The extent needs
  // no slab terms, because the drift has no component across itself.
  always_ff @(posedge clk) begin
    case (axis)
      2'd1: begin
        band_tile_b   <= tile_origin[71:48];
        band_tile_c   <= tile_origin[23:0];
        band_across_b <= pixel_u[71:48];
        band_across_c <= pixel_u[23:0];
        band_down_b   <= pixel_v[71:48];
        band_down_c   <= pixel_v[23:0];
      end
      2'd2: begin
        band_tile_b   <= tile_origin[23:0];
        band_tile_c   <= tile_origin[47:24];
        band_across_b <= pixel_u[23:0];
        band_across_c <= pixel_u[47:24];
        band_down_b   <= pixel_v[23:0];
        band_down_c   <= pixel_v[47:24];
      end
      default: begin
        band_tile_b   <= tile_origin[47:24];
        band_tile_c   <= tile_origin[71:48];
        band_across_b <= pixel_u[47:24];
        band_across_c <= pixel_u[71:48];
        band_down_b   <= pixel_v[47:24];
        band_down_c   <= pixel_v[71:48];
      end
    endcase
  end

  // The ratios and the margin are frame registers placed with the control block; the band
  // logic reads local copies and terms formed from them, which keeps those long wires off
  // its adders and compares.
  always_ff @(posedge clk) begin
    band_ratio_b <= ratio_b;
    band_ratio_c <= ratio_c;
    band_scale   <= 18'd28928 + 18'(margin);
    band_drift   <= 19'(drift_size(band_ratio_b)) + 19'(drift_size(band_ratio_c));
    band_r14_b   <= (23'(signed'(band_ratio_b)) <<< 4) - (23'(signed'(band_ratio_b)) <<< 1);
    band_r14_c   <= (23'(signed'(band_ratio_c)) <<< 4) - (23'(signed'(band_ratio_c)) <<< 1);
    band_r7      <= (23'(signed'(band_ratio_b)) <<< 3) - 23'(signed'(band_ratio_b))
                    - (23'(signed'(band_ratio_c)) <<< 3) + 23'(signed'(band_ratio_c));
  end

  // The products run bit-serially from the ratios' top bits, which shift out of local
  // registers loaded at the last step. Each step's term is registered before it is summed,
  // so the sums and their captures run one cycle behind band_first and band_last, and the
  // extent settles within 43 cycles of a super-tile start, before its first footprint.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      band_step       <= 5'd0;
      band_first      <= 1'b1;
      band_last       <= 1'b0;
      band_first_term <= 1'b0;
      band_last_term  <= 1'b0;
    end else begin
      band_step       <= band_last ? 5'd0 : band_step + 5'd1;
      band_first      <= band_last;
      band_last       <= (band_step == 5'd16);
      band_first_term <= band_first;
      band_last_term  <= band_last;
    end
  end

  // The operand selects of each term are registered a step ahead, from the bits that shift
  // into bit 17 and from band_first's next value.
  always_ff @(posedge clk) begin
    band_plus_b  <= (~rst_n | band_last) & (band_last ? band_ratio_c[17] : band_bits_c[16]);
    band_plus_c  <= ~(~rst_n | band_last) & (band_last ? band_ratio_b[17] : band_bits_b[16]);
    band_minus_b <= ~(~rst_n | band_last) & (band_last ? band_ratio_c[17] : band_bits_c[16]);
    band_minus_c <= (~rst_n | band_last) & (band_last ? band_ratio_b[17] : band_bits_b[16]);
  end

  band_select: assert property (@(posedge clk) disable iff (!rst_n)
    {band_plus_b, band_plus_c, band_minus_b, band_minus_c}
    == {band_first & band_bits_c[17], ~band_first & band_bits_b[17],
        ~band_first & band_bits_c[17], band_first & band_bits_b[17]});

  always_ff @(posedge clk) begin
    if (band_last) begin
      band_bits_b     <= band_ratio_b;
      band_bits_c     <= band_ratio_c;
      band_bits_scale <= band_scale;
    end else begin
      band_bits_b     <= band_bits_b << 1;
      band_bits_c     <= band_bits_c << 1;
      band_bits_scale <= band_bits_scale << 1;
    end
  end

  // one adder a cycle, the term and then the sum
  always_ff @(posedge clk) begin
    band_term_tile   <= band_term(band_tile_b, band_tile_c);
    band_term_across <= band_term(band_across_b, band_across_c);
    band_term_down   <= band_term(band_down_b, band_down_c);
    band_term_radius <= band_bits_scale[17] ? band_drift : 19'd0;
  end

  assign band_next_tile   = (band_first_term ? 48'sd0 : band_sum_tile <<< 1) + 48'(band_term_tile);
  assign band_next_across = (band_first_term ? 48'sd0 : band_sum_across <<< 1) + 48'(band_term_across);
  assign band_next_down   = (band_first_term ? 48'sd0 : band_sum_down <<< 1) + 48'(band_term_down);
  assign band_next_radius = (band_first_term ? 37'd0 : band_sum_radius << 1) + 37'(band_term_radius);

  always_ff @(posedge clk) begin
    band_sum_tile   <= band_next_tile;
    band_sum_across <= band_next_across;
    band_sum_down   <= band_next_down;
    band_sum_radius <= band_next_radius;
    if (band_last_term) begin
      band_centre <= band_next_tile;
      band_across <= band_next_across;
      band_down   <= band_next_down;
      band_radius <= band_next_radius;
    end
  end

  // extent in four stages, one 48-bit adder each
  always_ff @(posedge clk) begin
    band_low_across  <= thirty_one(band_across < 0 ? band_across : 48'sd0);
    band_high_across <= thirty_one(band_across > 0 ? band_across : 48'sd0);
    band_low_down    <= thirty_one(band_down < 0 ? band_down : 48'sd0);
    band_high_down   <= thirty_one(band_down > 0 ? band_down : 48'sd0);
    band_centre_q    <= band_centre;
    band_radius_q    <= band_radius;
    band_radius_round <= 48'(band_radius) - 48'sd4095;

    band_low_near    <= band_centre_q + band_low_across;
    band_low_far     <= band_low_down - band_radius_round;
    band_high_near   <= band_centre_q + band_high_across;
    band_high_far    <= band_high_down + 48'(band_radius_q);

    band_low         <= band_low_near + band_low_far;
    band_high        <= band_high_near + band_high_far;

    // The measure is a multiple of 4096 against the extent, so the limits are rounded inward.
    // The low limit's 4095 is taken off the radius in the first stage, so band_low holds it.
    band_low_limit   <= 36'(band_low >>> 12);
    band_high_limit  <= 36'(band_high >>> 12);
  end

  // one step of ratio_b * along_c - ratio_c * along_b, the ratios' bit 17 weighing -2^17
  function automatic logic signed [24:0] band_term(input logic signed [23:0] along_b,
                                                   input logic signed [23:0] along_c);
    logic signed [24:0] plus;
    logic signed [24:0] minus;
    plus  = (band_plus_b ? 25'(along_b) : 25'sd0) | (band_plus_c ? 25'(along_c) : 25'sd0);
    minus = (band_minus_b ? 25'(along_b) : 25'sd0) | (band_minus_c ? 25'(along_c) : 25'sd0);
    return plus - minus;
  endfunction

  function automatic logic [17:0] drift_size(input logic [17:0] ratio);
    return ratio[17] ? 18'(-ratio) : ratio;
  endfunction

  function automatic logic signed [47:0] thirty_one(input logic signed [47:0] value);
    return (value <<< 5) - value;
  endfunction

  // The measure of a walk position is registered one cycle after the position and its keep
  // bit one cycle later, and band_fresh rises when neither of the last two cycles moved the
  // position. The measure is kept by differences, so no product lies between the position and
  // band_point_q. Each move registers its difference, and the measure takes it a cycle later.
  assign band_point = 28'(band_r14_b * signed'({1'b0, brick_c}))
                      - 28'(band_r14_c * signed'({1'b0, brick_b})) + 28'(band_r7);
  assign position_load = slab_ready & (state == SLAB_WAIT);

  // The products of the slab's first and last positions are registered at every edge. The
  // footprint holds its results through the walk, so they are ready at the position load.
  always_ff @(posedge clk) begin
    band_first_b_term <= 28'(band_r14_c * signed'({1'b0, first_b}));
    band_first_c_term <= 28'(band_r14_b * signed'({1'b0, first_c}));
    band_final_c_term <= 28'(band_r14_b * signed'({1'b0, final_c}));
    band_step_c       <= index_negative[2] ? -28'(band_r14_b) : 28'(band_r14_b);
    band_step_b       <= index_negative[1] ? 28'(band_r14_c) : -28'(band_r14_c);
    band_cross_c      <= index_negative[2] ? thirty_one_terms(band_r14_b) : -thirty_one_terms(band_r14_b);
    band_cross_b      <= index_negative[1] ? -thirty_one_terms(band_r14_c) : thirty_one_terms(band_r14_c);
    band_wrap         <= band_first_c_term - band_final_c_term;
    band_wrap_b       <= band_wrap + band_step_b;
    band_wrap_cross_b <= band_wrap + band_cross_b;
  end

  // An empty union runs through the index's wrap between 31 and 0, where a step moves the
  // position by 31 the other way.
  function automatic logic signed [27:0] thirty_one_terms(input logic signed [22:0] term);
    return (28'(term) <<< 5) - 28'(term);
  endfunction

  // difference of each move
  always_ff @(posedge clk) begin
    band_loaded <= position_load;
    band_moved  <= position_step;
    if (!position_last_c) begin
      band_delta <= position_edge_c ? band_cross_c : band_step_c;
    end else if (!position_last_b) begin
      band_delta <= position_edge_b ? band_wrap_cross_b : band_wrap_b;
    end else begin
      band_delta <= band_wrap;
    end
  end

  always_ff @(posedge clk) begin
    if (band_loaded) begin
      band_point_q <= band_first_c_term - band_first_b_term + 28'(band_r7);
    end else if (band_moved) begin
      band_point_q <= band_point_q + band_delta;
    end
    band_keep   <= (band_low_limit <= 36'(band_point_q)) & (36'(band_point_q) <= band_high_limit);
    band_settle <= ~(position_load | position_step);
    band_fresh  <= band_settle & ~(position_load | position_step);
  end

  band_track: assert property (@(posedge clk) disable iff (!rst_n)
    (state == WALK || state == ISSUE) && band_settle && !(position_load || position_step)
    |-> band_point_q == band_point);

  // The range compares are registered like the band measure. A position is read only under
  // band_fresh, two cycles after it last moved, and the footprint results do not change
  // during a walk, so the registered hits are those of the current position.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      range_hit[q] = (brick_b >= low_b[5*q +: 5]) & (brick_b <= high_b[5*q +: 5]) &
                     (brick_c >= low_c[5*q +: 5]) & (brick_c <= high_c[5*q +: 5]);
    end
  end

  always_ff @(posedge clk) begin
    range_mask  <= range_hit;
    range_empty <= range_hit == 4'h0;
  end

  range_delay: assert property (@(posedge clk) disable iff (!rst_n)
    (state == WALK) && band_fresh |-> range_mask == range_hit && range_empty == (range_hit == 4'h0));

  // The end compares of the position are registered too. The position steps only under
  // band_fresh or in ISSUE, which follows a cycle under band_fresh without a move.
  always_ff @(posedge clk) begin
    position_last_b <= brick_b == final_b;
    position_last_c <= brick_c == final_c;
    position_edge_b <= brick_b == (index_negative[1] ? 5'd0 : 5'd31);
    position_edge_c <= brick_c == (index_negative[2] ? 5'd0 : 5'd31);
  end

  position_delay: assert property (@(posedge clk) disable iff (!rst_n)
    advance |-> position_last_b == (brick_b == final_b) && position_last_c == (brick_c == final_c)
                && position_edge_b == (brick_b == (index_negative[1] ? 5'd0 : 5'd31))
                && position_edge_c == (brick_c == (index_negative[2] ? 5'd0 : 5'd31))
                && slab_near_step == slab_near + 26'sd57344);

  // core mask and credits, a credit checked on the range alone since band_keep gates the start
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      mask[q]         = range_mask[q] & band_keep;
      credit_ready[q] = ~range_mask[q] | (credit[q] != 2'd0);
    end
  end

  // The descriptor queue is placed far from the walk, so its occupancy is kept here as a
  // local count that takes the pushes at once and the queue's pops a cycle late. The count
  // is therefore never below the queue's own, and a full queue is never pushed.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_level  <= 4'd0;
      annotate_was_idle <= 1'b0;
    end else begin
      descriptor_level  <= descriptor_level + {3'b000, descriptor_push} - {3'b000, descriptor_pop};
      annotate_was_idle <= annotate_idle;
    end
  end

  descriptor_bound: assert property (@(posedge clk) disable iff (!rst_n)
    descriptor_level == descriptor_count + {3'b000, descriptor_pop}
    && !(descriptor_push && descriptor_count >= 4'd8));

  // The keep bit is read last, so its register drives only the final gates of the decision.
  // A brick start and an advance never meet, so every advance steps the position.
  assign walk_ready    = (state == WALK) & band_fresh;
  assign issue_done    = (state == ISSUE) & ~generating & ~ar_valid;
  assign brick_start   = walk_ready & band_keep & ~range_empty & (&credit_ready) &
                         ~descriptor_level[3] & ~stop;
  assign advance       = (walk_ready & (~band_keep | range_empty)) | issue_done;
  assign position_step = advance;

  // The idle flag is read a cycle late, which is safe in DRAIN. Every cycle in DRAIN follows
  // one without a push, and an annotation block that was idle stays idle until a push.
  assign tile_advance = (state == DRAIN) & annotate_was_idle & (&tile_credit);
  assign tile_end     = tile_advance & ~stop;

  idle_delay: assert property (@(posedge clk) disable iff (!rst_n)
    (state == DRAIN) && annotate_was_idle |-> annotate_idle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        credit[q] <= 2'd2;
      end
      tile_credit <= 4'hf;
    end else begin
      for (int q = 0; q < 4; q++) begin
        credit[q] <= credit[q] + {1'b0, credit_return[q]} - {1'b0, brick_start & range_mask[q]};
      end
      tile_credit <= (tile_credit & ~{4{tile_end}}) | tile_return;
    end
  end

  // brick index by axis
  always_comb begin
    case (index_axis)
      2'd1: begin
        brick_y = brick_a;
        brick_z = brick_b;
        brick_x = brick_c;
      end
      2'd2: begin
        brick_z = brick_a;
        brick_x = brick_b;
        brick_y = brick_c;
      end
      default: begin
        brick_x = brick_a;
        brick_y = brick_b;
        brick_z = brick_c;
      end
    endcase
  end

  assign descriptor_push  = brick_start;
  assign descriptor_brick = {brick_z, brick_y, brick_x};
  assign descriptor_mask  = mask;

  // The kind and row of a local send are registered in the annotation block, beside the beat
  // select that they drive, from the state that sends.
  assign send_kind = (state == DRAIN) ? 2'd3 : 2'd2;
  assign send_row  = (state == HEADER1);

  // walk sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      local_send <= 1'b0;
    end else begin
      local_send <= 1'b0;
      if (stop) begin
        state <= IDLE;
      end else begin
        case (state)
          IDLE: begin
            if (start_frame) begin
              state <= HEADER0;
            end
          end
          HEADER0: begin
            local_send <= 1'b1;
            state      <= HEADER1;
          end
          HEADER1: begin
            local_send <= 1'b1;
            state      <= SLAB_START;
          end
          SLAB_START: begin
            state <= SLAB_WAIT;
          end
          SLAB_WAIT: begin
            if (slab_ready) begin
              state <= WALK;
            end
          end
          WALK, ISSUE: begin
            if (brick_start) begin
              state <= ISSUE;
            end else if (advance) begin
              if (!position_last_c || !position_last_b) begin
                state <= WALK;
              end else if (slab != 5'd18 && !next_beyond) begin
                state <= SLAB_START;
              end else begin
                state <= DRAIN;
              end
            end
          end
          DRAIN: begin
            if (tile_end) begin
              local_send <= 1'b1;
              state      <= (last_across && last_down) ? IDLE : SLAB_START;
            end
          end
          default: state <= IDLE;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && start_frame) begin
      tile_origin <= origin;
      row_origin  <= origin;
      tile_x      <= 5'd0;
      tile_y      <= 5'd0;
      slab        <= 5'd0;
      slab_near   <= near_first;
    end
    // stop is left out of the origin updates to keep it off the path to tile_origin, which
    // sits by the footprint engine. A frame start loads every origin again after a stop.
    if (tile_advance) begin
      next_origin <= last_across ? down_origin : across_origin;
      slab        <= 5'd0;
      slab_near   <= near_first;
      if (last_across) begin
        tile_x      <= 5'd0;
        tile_y      <= tile_y + 1'b1;
        tile_origin <= down_origin;
        row_origin  <= down_origin;
      end else begin
        tile_x      <= tile_x + 1'b1;
        tile_origin <= across_origin;
      end
    end
    if (position_load) begin
      brick_b <= first_b;
      brick_c <= first_c;
    end
    if (position_step) begin
      if (!position_last_c) begin
        brick_c <= index_negative[2] ? brick_c - 1'b1 : brick_c + 1'b1;
      end else begin
        brick_c <= first_c;
        if (!position_last_b) begin
          brick_b <= index_negative[1] ? brick_b - 1'b1 : brick_b + 1'b1;
        end else begin
          slab      <= slab + 1'b1;
          slab_near <= slab_near_step;
        end
      end
    end
  end

  // row generator, echo rows then shadow rows, z outer and y inner
  assign last_row_y = shadow_phase ? (local_y[2:0] == shadow_last_y) : (local_y == echo_last_y);
  assign last_row_z = shadow_phase ? (local_z[2:0] == shadow_last_z) : (local_z == echo_last_z);
  // stop clears generating and ar_valid itself, so the row registers may still move under it
  assign row_load   = generating & (~ar_valid | ar_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generating <= 1'b0;
    end else if (stop) begin
      generating <= 1'b0;
    end else if (brick_start) begin
      generating <= 1'b1;
    end else if (row_load && shadow_phase && last_row_y && last_row_z) begin
      generating <= 1'b0;
    end
  end

  // The row registers follow the walk position while no brick is generated, so that a brick
  // start finds them loaded without its decision on their enables. Only a generating brick
  // reads them.
  always_ff @(posedge clk) begin
    if (!generating) begin
      echo_x0       <= ({3'b000, brick_x} << 4) - ({3'b000, brick_x} << 1);
      echo_y0       <= ({3'b000, brick_y} << 4) - ({3'b000, brick_y} << 1);
      shadow_x0     <= ({2'b00, brick_x} << 3) - {2'b00, brick_x};
      shadow_y0     <= ({2'b00, brick_y} << 3) - {2'b00, brick_y};
      shadow_z0     <= ({2'b00, brick_z} << 3) - {2'b00, brick_z};
      row_y         <= ({3'b000, brick_y} << 4) - ({3'b000, brick_y} << 1);
      row_z         <= ({3'b000, brick_z} << 4) - ({3'b000, brick_z} << 1);
      echo_last_y   <= (brick_y == 5'd18) ? 4'd3 : 4'd15;
      echo_last_z   <= (brick_z == 5'd18) ? 4'd3 : 4'd15;
      shadow_last_y <= (brick_y == 5'd18) ? 3'd1 : 3'd7;
      shadow_last_z <= (brick_z == 5'd18) ? 3'd1 : 3'd7;
      local_y       <= 4'd0;
      local_z       <= 4'd0;
      shadow_phase  <= 1'b0;
    end else if (row_load) begin
      if (!last_row_y) begin
        local_y <= local_y + 1'b1;
        row_y   <= row_y + 1'b1;
      end else begin
        local_y <= 4'd0;
        row_y   <= shadow_phase ? {1'b0, shadow_y0} : echo_y0;
        if (!last_row_z) begin
          local_z <= local_z + 1'b1;
          row_z   <= row_z + 1'b1;
        end else begin
          local_z      <= 4'd0;
          shadow_phase <= 1'b1;
          row_y        <= {1'b0, shadow_y0};
          row_z        <= {1'b0, shadow_z0};
        end
      end
    end
  end

  // a row crosses a 32-byte boundary when its start offset plus its length passes 32
  assign echo_two   = (echo_x0[4:0] > 5'd16) & (echo_x0 != 8'd252);
  assign shadow_two = (shadow_x0[4:0] > 5'd24) & (shadow_x0 != 7'd126);
  assign row_base   = shadow_phase ? shadow_base : echo_base;
  assign row_offset = shadow_phase ? {3'b000, row_z[6:0], row_y[6:5]} : {row_z, row_y[7:4]};
  assign row_low    = shadow_phase ? {row_y[4:0], shadow_x0[6:5], 5'd0} : {row_y[3:0], echo_x0[7:5], 5'd0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else if (stop) begin
      ar_valid <= 1'b0;
    end else if (row_load) begin
      ar_valid <= 1'b1;
    end else if (ar_take) begin
      ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_load) begin
      ar_addr <= {row_base + {16'h0000, row_offset}, row_low};
      ar_two  <= shadow_phase ? shadow_two : echo_two;
    end
  end

endmodule
