module vre_core_stepper
  import vre_core_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  input  logic [2:0][17:0] step,
  input  slot_geom_t [1:0] geom,

  input  logic             visit_valid,
  input  visit_t           visit,
  output logic             visit_take,
  input  logic             info_full,
  output logic             info_push,
  output visit_info_t      info,

  output sample_tag_t      tag,
  output logic             slot,
  output logic [2:0][28:0] position
);

  // current visit
  logic             active;
  logic             first;
  logic             visit_slot;
  logic [9:0]       k;
  logic [9:0]       k_out;
  logic             final_step;
  logic [2:0][28:0] current;
  logic [2:0][28:0] ahead;

  // exit test on the sample after the current one, made as that sample's position is formed
  logic [2:0] in_brick;
  logic       last;

  function automatic logic [2:0] in_box(input logic [2:0][28:0] point, input logic box);
    logic [2:0] result;

    for (int a = 0; a < 3; a++) begin
      logic signed [12:0] voxel;
      voxel = signed'(point[a][28:16]);
      result[a] = (geom[box].first_layer[a] || voxel >= signed'({5'b00000, geom[box].low[a]}))
                  && (geom[box].last_layer[a] || voxel < signed'({4'b0000, geom[box].high[a]}));
    end

    return result;
  endfunction

  assign last       = final_step || in_brick != 3'b111;
  assign visit_take = (!active || last) && visit_valid && !info_full;
  assign info_push  = visit_take;

  assign info.ray    = visit.ray;
  assign info.k_out  = visit.state.k_out;
  assign info.trans  = visit.state.trans;
  assign info.colour = visit.state.colour;

  // position update, both candidates in parallel
  logic [2:0][28:0] advance;
  logic [2:0][28:0] restart;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      advance[a] = ahead[a] + 29'(signed'(step[a]));
      restart[a] = visit.pos[a] + 29'(signed'(step[a]));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      active <= 1'b0;
    else if (visit_take)
      active <= 1'b1;
    else if (last)
      active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (visit_take) begin
      current    <= visit.pos;
      ahead      <= restart;
      k          <= visit.state.k_next;
      k_out      <= visit.state.k_out;
      final_step <= visit.state.k_next == visit.state.k_out;
      in_brick   <= in_box(restart, visit.slot);
      visit_slot <= visit.slot;
      first      <= 1'b1;
    end else begin
      current    <= ahead;
      ahead      <= advance;
      k          <= k + 10'd1;
      final_step <= k + 10'd1 == k_out;
      in_brick   <= in_box(advance, visit_slot);
      first      <= 1'b0;
    end
  end

  // sample issue
  always_ff @(posedge clk) begin
    if (!reset_n)
      tag.valid <= 1'b0;
    else
      tag.valid <= active;
  end

  always_ff @(posedge clk) begin
    tag.first <= first;
    tag.last  <= last;
    tag.done  <= final_step;
    tag.k_end <= k + 10'd1;
    slot      <= visit_slot;
    position  <= current;
  end

endmodule
