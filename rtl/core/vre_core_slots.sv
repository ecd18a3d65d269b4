module vre_core_slots (
  input  logic       clk,
  input  logic       reset_n,

  input  logic       brick_open,
  input  logic       brick_loaded,
  input  logic       event_slot,
  input  logic       tile_end,
  input  logic       fill_epoch,
  input  logic [1:0] slot_epoch,

  input  logic       visit_issue,
  input  logic       issue_slot,
  input  logic       visit_read,
  input  logic       read_slot,
  input  logic [1:0] hit_any,
  input  logic       sweep_finish,
  input  logic       finish_slot,
  input  logic       readout_finish,

  output logic [1:0] occupied,
  output logic [1:0] loaded,
  output logic [1:0] swept,
  output logic       head_slot,
  output logic       tile_pending,
  output logic       readout_allowed,
  output logic       bk_ready
);

  logic [1:0][3:0] outstanding;
  logic [1:0]      free_ready;
  logic [1:0]      free_now;
  logic [1:0]      old_tile;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      free_ready[s] = loaded[s] && swept[s] && !hit_any[s] && outstanding[s] == 4'd0;
      old_tile[s]   = occupied[s] && slot_epoch[s] != fill_epoch;
    end
  end

  // slots free in fill order, so the fill's alternating choice stays right
  assign free_now[0] = free_ready[0] && !head_slot;
  assign free_now[1] = free_ready[1] && head_slot;

  assign readout_allowed = tile_pending && old_tile == 2'b00;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      occupied     <= '0;
      loaded       <= '0;
      swept        <= '0;
      head_slot    <= 1'b0;
      outstanding  <= '0;
      tile_pending <= 1'b0;
      bk_ready     <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (brick_open && event_slot == 1'(s))
          occupied[s] <= 1'b1;
        if (brick_loaded && event_slot == 1'(s))
          loaded[s] <= 1'b1;
        if (sweep_finish && finish_slot == 1'(s))
          swept[s] <= 1'b1;
        if (free_now[s]) begin
          occupied[s] <= 1'b0;
          loaded[s]   <= 1'b0;
          swept[s]    <= 1'b0;
        end

        case ({visit_issue && issue_slot == 1'(s), visit_read && read_slot == 1'(s)})
          2'b10:   outstanding[s] <= outstanding[s] + 4'd1;
          2'b01:   outstanding[s] <= outstanding[s] - 4'd1;
          default: outstanding[s] <= outstanding[s];
        endcase
      end

      bk_ready <= free_now != 2'b00;
      if (free_now != 2'b00)
        head_slot <= ~head_slot;

      if (tile_end)
        tile_pending <= 1'b1;
      else if (readout_finish)
        tile_pending <= 1'b0;
    end
  end

endmodule
