module vre_core_sweep
  import vre_core_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic [9:0]       steps,
  input  logic [2:0][23:0] pixel_u,
  input  logic [2:0][23:0] pixel_v,
  input  logic [2:0][17:0] step,
  input  logic [2:0][11:0] recip_m,
  input  logic [2:0][3:0]  recip_e,
  input  logic [1:0][2:0][23:0] tile_base,
  input  slot_geom_t [1:0] geom,
  input  logic [1:0]       occupied,
  input  logic [1:0]       loaded,
  input  logic [1:0]       swept,
  input  logic             head_slot,
  input  logic             tile_pending,
  input  logic             fill_epoch,
  input  logic [8:0]       readout_pointer,

  output logic [7:0]       scan_ray,
  output logic             scan_step,
  input  logic             scan_busy,
  output logic [7:0]       sweep_ray,
  input  logic             scan_fresh,
  input  logic [1:0]       visit_fresh,
  output logic [1:0][7:0]  visit_ray,
  input  logic             retire_ahead,
  output logic             read_request,
  output logic [7:0]       read_ray,
  input  ray_state_t       ram_state,

  output logic             visit_issue,
  output logic             issue_slot,
  output logic [1:0]       hit_any,
  output logic             entered,
  output logic [7:0]       entered_ray,
  output logic             sweep_finish,
  output logic             finish_slot,

  output logic             visit_valid,
  output visit_t           visit,
  input  logic             visit_take
);

  localparam int DEPTH = 4;

  // frame constants
  logic [9:0]       steps_last;
  logic [2:0][23:0] across;
  logic [2:0][23:0] down;

  always_ff @(posedge clk) begin
    steps_last <= steps - 10'd1;
  end

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      across[a] = {pixel_u[a][22:0], 1'b0};
      down[a]   = {pixel_v[a][22:0], 1'b0};
    end
  end

  // first ray with samples in a slot, searched in groups of 16
  function automatic logic [8:0] first_hit(input logic [255:0] bits);
    logic [15:0]      group_any;
    logic [15:0][3:0] member;
    logic [3:0]       group;

    for (int g = 0; g < 16; g++) begin
      group_any[g] = bits[16*g +: 16] != 16'h0000;
      member[g] = 4'd0;
      for (int i = 15; i >= 0; i--)
        if (bits[16*g + i])
          member[g] = 4'(i);
    end

    group = 4'd0;
    for (int g = 15; g >= 0; g--)
      if (group_any[g])
        group = 4'(g);

    return {group_any != 16'h0000, group, member[group]};
  endfunction

  // rays with samples in each slot
  logic [1:0][255:0] hit;
  logic [1:0][7:0]   hit_first;

  // scan pointer
  logic scan_slot;
  logic scan_stepped;
  logic hit_other_stay;
  logic hit_other_step;
  logic hit_other;
  logic scan_blocked;
  logic scan_ready;

  // The other slot's hit bit is looked up a cycle early for this ray and the next one.
  // A visit issue that clears it is seen a cycle late, which only delays the scan.
  assign hit_other    = scan_stepped ? hit_other_step : hit_other_stay;
  assign scan_blocked = hit_other || scan_busy
                        || (tile_pending && geom[scan_slot].epoch == fill_epoch
                            && {1'b0, scan_ray} >= readout_pointer);
  assign scan_ready   = occupied[scan_slot] && !swept[scan_slot] && !scan_blocked;

  // issue choice, visits of the oldest slot first
  logic [1:0] visit_recent;
  logic [1:0] visit_open;
  logic       visit_slot;
  logic       visit_ready;
  logic [3:0] credit;
  logic [1:0] phase;
  logic       held_pass;
  logic       held_slot;
  logic [7:0] held_ray;
  logic       issue_pass;
  logic       ready;
  logic       feed;
  logic       issue;
  logic       sweep_fresh;

  always_comb begin
    for (int s = 0; s < 2; s++)
      visit_open[s] = loaded[s] && hit_any[s] && !visit_recent[s];
  end

  assign visit_slot  = visit_open[head_slot] ? head_slot : ~head_slot;
  assign visit_ready = visit_open[visit_slot] && credit != 4'd0;

  // Every candidate is looked up in the fresh map ahead of the choice. A held fresh ray stays fresh,
  // because it has no visit in flight that could retire it.
  assign visit_ray   = hit_first;
  assign sweep_fresh = phase != 2'd0 || (visit_ready ? visit_fresh[visit_slot] : scan_fresh);

  // a fresh ray holds the issue stage for three cycles, one for each axis of the shared entry unit
  assign issue_pass    = phase != 2'd0 ? held_pass : visit_ready;
  assign issue_slot    = phase != 2'd0 ? held_slot : visit_ready ? visit_slot : scan_slot;
  assign sweep_ray     = phase != 2'd0 ? held_ray : visit_ready ? hit_first[visit_slot] : scan_ray;
  assign ready         = phase != 2'd0 || visit_ready || scan_ready;
  assign feed          = ready && sweep_fresh && phase != 2'd2;
  assign issue         = ready && (sweep_fresh ? phase == 2'd2 : !retire_ahead);
  assign visit_issue   = issue && issue_pass;
  assign scan_step     = issue && !issue_pass;

  always_ff @(posedge clk) begin
    if (!reset_n)
      phase <= 2'd0;
    else if (feed)
      phase <= phase + 2'd1;
    else if (issue)
      phase <= 2'd0;
    held_pass <= issue_pass;
    held_slot <= issue_slot;
    held_ray  <= sweep_ray;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_slot <= 1'b0;
      scan_ray  <= 8'd0;
    end else if (scan_step) begin
      scan_ray <= scan_ray + 8'd1;
      if (scan_ray == 8'd255)
        scan_slot <= ~scan_slot;
    end
  end

  // ray pipeline
  logic [11:1] valid;
  logic [11:1] pass;
  logic [11:1] fresh_line;
  logic [11:1] slot_line;
  logic [11:1][7:0] ray_line;

  always_ff @(posedge clk) begin
    if (!reset_n)
      valid <= '0;
    else
      valid <= {valid[10:1], issue};
    pass       <= {pass[10:1], issue_pass};
    fresh_line <= {fresh_line[10:1], sweep_fresh};
    slot_line  <= {slot_line[10:1], issue_slot};
    ray_line   <= {ray_line[10:1], sweep_ray};
  end

  // axis of the shared entry unit
  logic [2:1][1:0] axis_line;

  always_ff @(posedge clk) begin
    axis_line <= {axis_line[1], phase};
  end

  // ray origin from its index
  logic [2:0][23:0] base1;
  logic [2:0][23:0] across1;
  logic [2:0][23:0] down1;
  logic [2:0][23:0] origin2;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 3; a++) begin
      base1[a]   <= tile_base[geom[issue_slot].epoch][a];
      across1[a] <= 24'(across[a] * sweep_ray[3:0]);
      down1[a]   <= 24'(down[a] * sweep_ray[7:4]);
      origin2[a] <= base1[a] + across1[a] + down1[a];
    end
  end

  // entry and exit, axes 0 and 1 held until axis 2 is out
  logic [23:0]     entry_position;
  logic [2:0]      step_negative;
  logic [9:0]      entry_k_in;
  logic [9:0]      entry_k_out;
  logic            entry_miss;
  logic [2:0][9:0] k_in7;
  logic [2:0][9:0] k_out7;
  logic [2:0]      miss7;
  logic [1:0][9:0] k_in_held;
  logic [1:0][9:0] k_out_held;
  logic [1:0]      miss_held;

  assign entry_position = origin2[axis_line[2]];

  always_comb begin
    for (int a = 0; a < 3; a++)
      step_negative[a] = step[a][17];
  end

  vre_core_entry u_entry (
    .clk      (clk),
    .position (entry_position),
    .axis     (axis_line[2]),
    .negative (step_negative),
    .recip_m  (recip_m),
    .recip_e  (recip_e),
    .k_in     (entry_k_in),
    .k_out    (entry_k_out),
    .miss     (entry_miss)
  );

  always_ff @(posedge clk) begin
    k_in_held  <= {k_in_held[0], entry_k_in};
    k_out_held <= {k_out_held[0], entry_k_out};
    miss_held  <= {miss_held[0], entry_miss};
  end

  assign k_in7  = {entry_k_in, k_in_held[0], k_in_held[1]};
  assign k_out7 = {entry_k_out, k_out_held[0], k_out_held[1]};
  assign miss7  = {entry_miss, miss_held[0], miss_held[1]};

  // origin alongside the entry arithmetic, loaded only in stages that hold an issued ray
  logic [9:3][2:0][23:0] origin_line;
  logic [9:3]            origin_clock;

  for (genvar k = 3; k <= 9; k++) begin : g_origin
    vre_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[k-1]),
      .test_enable (scan_en),
      .gated_clock (origin_clock[k])
    );

    if (k == 3) begin : g_first
      always_ff @(posedge origin_clock[k]) begin
        origin_line[k] <= origin2;
      end
    end else begin : g_next
      always_ff @(posedge origin_clock[k]) begin
        origin_line[k] <= origin_line[k-1];
      end
    end
  end

  // the stored state is read in stage 5, so that it arrives as the start state is formed
  // instead of riding through the entry stages. The port is free then, because a ray that
  // needs the read is not issued while the shading stage holds a visit's last sample.
  assign read_request = valid[5] && !fresh_line[5];
  assign read_ray     = ray_line[5];

  // first and last sample of the ray
  logic [9:0] k_in_max;
  logic [9:0] k_out_min;
  logic [9:0] k_in8;
  logic [9:0] k_out8;
  logic       miss8;
  ray_state_t state8;

  always_comb begin
    k_in_max  = k_in7[0];
    k_out_min = steps_last;
    for (int a = 0; a < 3; a++) begin
      if (k_in7[a] > k_in_max)
        k_in_max = k_in7[a];
      if (k_out7[a] < k_out_min)
        k_out_min = k_out7[a];
    end
  end

  // ray state stages 8 to 11, each gated by the valid bit of the stage before
  logic [11:8] stage_clock;

  for (genvar k = 8; k <= 11; k++) begin : g_stage
    vre_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid[k-1]),
      .test_enable (scan_en),
      .gated_clock (stage_clock[k])
    );
  end

  always_ff @(posedge stage_clock[8]) begin
    k_in8  <= k_in_max;
    k_out8 <= k_out_min;
    miss8  <= miss7 != 3'b000;
    state8 <= ram_state;
  end

  // state of the ray and the step offset of its next sample
  ray_state_t       start8;
  ray_state_t       state9;
  logic [2:0][22:0] step_low9;
  logic [2:0][22:0] step_high9;

  always_comb begin
    start8.k_next = k_in8;
    start8.k_out  = k_out8;
    start8.trans  = 16'hffff;
    start8.colour = '0;
    start8.done   = miss8 || k_in8 > k_out8;
    if (!fresh_line[8])
      start8 = state8;
  end

  always_ff @(posedge stage_clock[9]) begin
    state9 <= start8;
    for (int a = 0; a < 3; a++) begin
      step_low9[a]  <= 23'(signed'(step[a]) * signed'({1'b0, start8.k_next[4:0]}));
      step_high9[a] <= 23'(signed'(step[a]) * signed'({1'b0, start8.k_next[9:5]}));
    end
  end

  // position of the next sample in Q.16
  logic [2:0][28:0] position10;
  ray_state_t       state10;

  always_ff @(posedge stage_clock[10]) begin
    for (int a = 0; a < 3; a++)
      position10[a] <= {origin_line[9][a][23], origin_line[9][a], 4'h0}
                       + 29'(signed'(step_low9[a]))
                       + 29'(signed'({step_high9[a], 5'b00000}));
    state10 <= state9;
  end

  // brick membership of the next sample
  logic [2:0]       inside10;
  logic             hit11;
  logic [2:0][28:0] position11;
  ray_state_t       state11;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      logic signed [12:0] voxel;
      voxel = signed'(position10[a][28:16]);
      inside10[a] = (geom[slot_line[10]].first_layer[a] || voxel >= signed'({5'b00000, geom[slot_line[10]].low[a]}))
                    && (geom[slot_line[10]].last_layer[a] || voxel < signed'({4'b0000, geom[slot_line[10]].high[a]}));
    end
  end

  always_ff @(posedge stage_clock[11]) begin
    hit11      <= inside10 == 3'b111 && !state10.done;
    position11 <= position10;
    state11    <= state10;
  end

  // hit bits, set by the scan and cleared at visit issue
  logic scan_hit;

  assign scan_hit     = valid[11] && !pass[11] && hit11;
  assign entered      = valid[11] && !pass[11] && fresh_line[11] && !state11.done;
  assign entered_ray  = ray_line[11];
  assign sweep_finish = valid[11] && !pass[11] && ray_line[11] == 8'd255;
  assign finish_slot  = slot_line[11];

  // The search runs on the hit bits as stored, so a visit's own clear reaches the first hit a cycle
  // late. The slot therefore sits out the cycle after it issues a visit.
  logic [1:0][255:0] hit_set;
  logic [1:0]        clear_now;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      hit_set[s] = hit[s];
      if (scan_hit && slot_line[11] == 1'(s))
        hit_set[s][ray_line[11]] = 1'b1;
      clear_now[s] = visit_issue && issue_slot == 1'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scan_stepped   <= 1'b0;
      hit_other_stay <= 1'b0;
      hit_other_step <= 1'b0;
    end else begin
      scan_stepped   <= scan_step;
      hit_other_stay <= hit_set[~scan_slot][scan_ray];
      if (scan_ray == 8'd255)
        hit_other_step <= hit_set[scan_slot][8'd0];
      else
        hit_other_step <= hit_set[~scan_slot][scan_ray + 8'd1];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_any      <= '0;
      hit_first    <= '0;
      visit_recent <= '0;
    end else begin
      visit_recent <= clear_now;
      for (int s = 0; s < 2; s++)
        {hit_any[s], hit_first[s]} <= first_hit(hit_set[s]);
    end
  end

  // A slot's hit map changes only when the scan sets a bit in it or a visit clears one.
  // The first-hit search above still runs every cycle, because it picks up a clear a cycle late.
  logic [1:0] hit_enable;
  logic [1:0] hit_clock;

  for (genvar s = 0; s < 2; s++) begin : g_hit
    assign hit_enable[s] = !reset_n || (scan_hit && slot_line[11] == 1'(s)) || clear_now[s];

    vre_clock_gate u_gate (
      .clk         (clk),
      .enable      (hit_enable[s]),
      .test_enable (scan_en),
      .gated_clock (hit_clock[s])
    );

    always_ff @(posedge hit_clock[s]) begin
      if (!reset_n) begin
        hit[s] <= '0;
      end else begin
        hit[s] <= hit_set[s];
        if (clear_now[s])
          hit[s][sweep_ray] <= 1'b0;
      end
    end
  end

  // queue space held for visits in the pipeline
  logic visit_push;
  logic fifo_empty;
  visit_t push_visit;

  assign visit_push = valid[11] && pass[11];

  always_ff @(posedge clk) begin
    if (!reset_n)
      credit <= 4'(DEPTH);
    else
      credit <= credit - 4'(visit_issue) + 4'(visit_take);
  end

  assign push_visit.ray   = ray_line[11];
  assign push_visit.slot  = slot_line[11];
  assign push_visit.state = state11;
  assign push_visit.pos   = position11;

  /* verilator lint_off PINCONNECTEMPTY */
  vre_core_fifo #(
    .WIDTH ($bits(visit_t)),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (visit_push),
    .push_data (push_visit),
    .pop       (visit_take),
    .head      (visit),
    .empty     (fifo_empty),
    .full      (),
    .count     ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign visit_valid = !fifo_empty;

endmodule
