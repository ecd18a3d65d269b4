module vre_core_sweep
  import vre_core_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  input  logic [9:0]       steps,
  input  logic [2:0][23:0] pixel_u,
  input  logic [2:0][23:0] pixel_v,
  input  logic [2:0][17:0] step,
  input  logic [2:0][11:0] recip_m,
  input  logic [2:0][3:0]  recip_e,
  input  logic [1:0][2:0][23:0] tile_base,
  input  slot_geom_t [1:0] geom,
  input  logic [1:0]       loaded,
  input  logic [1:0]       swept,
  input  logic             tile_pending,
  input  logic             fill_epoch,
  input  logic [8:0]       readout_pointer,

  output logic [7:0]       sweep_ray,
  input  logic             sweep_busy,
  input  logic             sweep_fresh,
  output logic             sweep_request,
  input  logic             sweep_grant,
  input  ray_state_t       ram_state,

  output logic             visit_push,
  output logic             push_slot,
  output logic [7:0]       push_ray,
  output logic             sweep_finish,
  output logic             finish_slot,

  output logic             visit_valid,
  output visit_t           visit,
  input  logic             visit_take
);

  // frame constants
  logic [9:0]       steps_last;
  logic [2:0][23:0] next_across;
  logic [2:0][23:0] next_down;

  always_ff @(posedge clk) begin
    steps_last <= steps - 10'd1;
    for (int a = 0; a < 3; a++) begin
      next_across[a] <= {pixel_u[a][22:0], 1'b0};
      next_down[a]   <= {pixel_v[a][22:0], 1'b0} - {pixel_u[a][18:0], 5'b00000} + {pixel_u[a][22:0], 1'b0};
    end
  end

  // sweep pointer and the origin of its ray
  logic             sweep_slot;
  logic [2:0][23:0] origin_next;
  logic [2:0][23:0] origin_issue;
  logic             hold;
  logic             can_issue;
  logic             issue;
  logic             rewind;
  logic             fifo_full;
  logic             readout_block;

  logic             valid10;
  logic             slot10;
  logic [7:0]       ray10;
  logic [2:0][23:0] origin10;
  logic             hit10;

  assign origin_issue  = sweep_ray == 8'd0 ? tile_base[geom[sweep_slot].epoch] : origin_next;
  assign rewind        = valid10 && hit10 && fifo_full;
  assign readout_block = tile_pending && geom[sweep_slot].epoch == fill_epoch
                         && {1'b0, sweep_ray} >= readout_pointer;
  assign can_issue     = loaded[sweep_slot] && !swept[sweep_slot] && !sweep_busy
                         && !readout_block && !hold && !rewind;
  assign sweep_request = can_issue && !sweep_fresh;
  assign issue         = can_issue && (sweep_fresh || sweep_grant);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_slot <= 1'b0;
      sweep_ray  <= 8'd0;
      hold       <= 1'b0;
    end else if (rewind) begin
      sweep_slot <= slot10;
      sweep_ray  <= ray10;
      hold       <= 1'b1;
    end else begin
      if (hold && !fifo_full)
        hold <= 1'b0;
      if (issue) begin
        sweep_ray <= sweep_ray + 8'd1;
        if (sweep_ray == 8'd255)
          sweep_slot <= ~sweep_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rewind)
      origin_next <= origin10;
    else if (issue)
      for (int a = 0; a < 3; a++)
        origin_next[a] <= origin_issue[a] + (sweep_ray[3:0] == 4'hf ? next_down[a] : next_across[a]);
  end

  // ray valid pipeline, flushed by a rewind
  logic [10:1] valid;

  always_ff @(posedge clk) begin
    if (!reset_n || rewind)
      valid <= '0;
    else
      valid <= {valid[9:1], issue};
  end

  assign valid10 = valid[10];

  // issued ray
  logic [2:0][23:0] origin1;
  logic             slot1;
  logic [7:0]       ray1;
  logic             fresh1;

  always_ff @(posedge clk) begin
    origin1 <= origin_issue;
    slot1   <= sweep_slot;
    ray1    <= sweep_ray;
    fresh1  <= sweep_fresh;
  end

  // entry and exit on each axis
  logic [2:0][9:0] k_in6;
  logic [2:0][9:0] k_out6;
  logic [2:0]      miss6;

  for (genvar a = 0; a < 3; a++) begin : g_entry
    vre_core_entry u_entry (
      .clk      (clk),
      .position (origin1[a]),
      .negative (step[a][17]),
      .recip_m  (recip_m[a]),
      .recip_e  (recip_e[a]),
      .k_in     (k_in6[a]),
      .k_out    (k_out6[a]),
      .miss     (miss6[a])
    );
  end

  // ray, origin and stored state alongside the entry arithmetic
  logic [6:2][2:0][23:0] origin_line;
  logic [6:2]            slot_line;
  logic [6:2][7:0]       ray_line;
  logic [6:2]            fresh_line;
  ray_state_t [6:3]      state_line;

  always_ff @(posedge clk) begin
    origin_line <= {origin_line[5:2], origin1};
    slot_line   <= {slot_line[5:2], slot1};
    ray_line    <= {ray_line[5:2], ray1};
    fresh_line  <= {fresh_line[5:2], fresh1};
    state_line  <= {state_line[5:3], ram_state};
  end

  // first and last sample of the ray
  logic [9:0]       k_in_max;
  logic [9:0]       k_out_min;
  logic [9:0]       k_in7;
  logic [9:0]       k_out7;
  logic             miss7;
  logic [2:0][23:0] origin7;
  ray_state_t       state7;
  logic             slot7;
  logic [7:0]       ray7;
  logic             fresh7;

  always_comb begin
    k_in_max  = k_in6[0];
    k_out_min = steps_last;
    for (int a = 0; a < 3; a++) begin
      if (k_in6[a] > k_in_max)
        k_in_max = k_in6[a];
      if (k_out6[a] < k_out_min)
        k_out_min = k_out6[a];
    end
  end

  always_ff @(posedge clk) begin
    k_in7   <= k_in_max;
    k_out7  <= k_out_min;
    miss7   <= miss6 != 3'b000;
    origin7 <= origin_line[6];
    state7  <= state_line[6];
    slot7   <= slot_line[6];
    ray7    <= ray_line[6];
    fresh7  <= fresh_line[6];
  end

  // state of the ray and the step offset of its next sample
  ray_state_t       start7;
  ray_state_t       state8;
  logic [2:0][22:0] step_low8;
  logic [2:0][22:0] step_high8;
  logic [2:0][23:0] origin8;
  logic             slot8;
  logic [7:0]       ray8;

  always_comb begin
    start7.k_next = k_in7;
    start7.k_out  = k_out7;
    start7.trans  = 16'hffff;
    start7.colour = '0;
    start7.done   = miss7 || k_in7 > k_out7;
    if (!fresh7)
      start7 = state7;
  end

  always_ff @(posedge clk) begin
    state8 <= start7;
    for (int a = 0; a < 3; a++) begin
      step_low8[a]  <= 23'(signed'(step[a]) * signed'({1'b0, start7.k_next[4:0]}));
      step_high8[a] <= 23'(signed'(step[a]) * signed'({1'b0, start7.k_next[9:5]}));
    end
    origin8 <= origin7;
    slot8   <= slot7;
    ray8    <= ray7;
  end

  // position of the next sample in Q.16
  logic [2:0][28:0] position9;
  logic [2:0][23:0] origin9;
  ray_state_t       state9;
  logic             slot9;
  logic [7:0]       ray9;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++)
      position9[a] <= {origin8[a][23], origin8[a], 4'h0}
                      + 29'(signed'(step_low8[a]))
                      + 29'(signed'({step_high8[a], 5'b00000}));
    origin9 <= origin8;
    state9  <= state8;
    slot9   <= slot8;
    ray9    <= ray8;
  end

  // brick membership of the next sample
  logic [2:0]       inside9;
  logic [2:0][28:0] position10;
  ray_state_t       state10;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic signed [12:0] voxel;
      voxel = signed'(position9[a][28:16]);
      inside9[a] = (geom[slot9].first_layer[a] || voxel >= signed'({5'b00000, geom[slot9].low[a]}))
                   && (geom[slot9].last_layer[a] || voxel < signed'({4'b0000, geom[slot9].high[a]}));
    end
  end

  always_ff @(posedge clk) begin
    hit10      <= inside9 == 3'b111 && !state9.done;
    position10 <= position9;
    origin10   <= origin9;
    state10    <= state9;
    slot10     <= slot9;
    ray10      <= ray9;
  end

  // visit queue
  visit_t push_visit;
  logic   fifo_empty;

  assign visit_push   = valid10 && hit10 && !fifo_full;
  assign push_slot    = slot10;
  assign push_ray     = ray10;
  assign sweep_finish = valid10 && !rewind && ray10 == 8'd255;
  assign finish_slot  = slot10;

  assign push_visit.ray   = ray10;
  assign push_visit.slot  = slot10;
  assign push_visit.state = state10;
  assign push_visit.pos   = position10;

  vre_core_fifo #(
    .WIDTH ($bits(visit_t)),
    .DEPTH (4)
  ) u_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .push      (visit_push),
    .push_data (push_visit),
    .pop       (visit_take),
    .head      (visit),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     ()
  );

  assign visit_valid = !fifo_empty;

endmodule
