module vre_brick_hub (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic [1:0]         in_kind,
  input  logic [3:0]         in_mask,
  input  logic [14:0]        in_brick,
  input  logic [7:0]         in_row,
  input  logic [4:0]         in_shift,
  input  logic               in_part,
  input  logic               in_first,
  input  logic               in_last,
  input  logic [255:0]       in_data,

  output logic [3:0]         bk_valid,
  output logic [3:0][1:0]    bk_kind,
  output logic [3:0][3:0]    bk_mask,
  output logic [3:0][14:0]   bk_brick,
  output logic [3:0][7:0]    bk_row,
  output logic [3:0][4:0]    bk_shift,
  output logic [3:0]         bk_part,
  output logic [3:0]         bk_first,
  output logic [3:0]         bk_last,
  output logic [3:0][255:0]  bk_data,

  input  logic [3:0]         core_bk_ready,
  input  logic [3:0]         core_tile_done,
  input  logic [3:0]         core_sample,
  input  logic [3:0]         core_stranded,
  output logic [3:0]         credit_return,
  output logic [3:0]         tile_return,
  output logic [3:0]         sample,
  output logic               stranded
);

  // one broadcast register a partition leg, each placed at its partition's pins. Each leg has processes of its
  // own that carry keep, because synthesis otherwise merges the copies or narrows them back to one flop.
  // A leg register holds the inverse of its bit: the kit's scan flip-flops have only an inverted output, which
  // then drives the partition pin with no inverter of its own, and the inversion stands once, ahead of the legs.
  logic [3:0]         leg_valid_n;
  logic [3:0][1:0]    leg_kind_n;
  logic [3:0][3:0]    leg_mask_n;
  logic [3:0][14:0]   leg_brick_n;
  logic [3:0][7:0]    leg_row_n;
  logic [3:0][4:0]    leg_shift_n;
  logic [3:0]         leg_part_n;
  logic [3:0]         leg_first_n;
  logic [3:0]         leg_last_n;
  logic [3:0][255:0]  leg_data_n;

  for (genvar leg = 0; leg < 4; leg++) begin : gen_leg
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        leg_valid_n[leg] <= 1'b1;
      end else begin
        leg_valid_n[leg] <= ~in_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      leg_kind_n[leg]  <= ~in_kind;
      leg_mask_n[leg]  <= ~in_mask;
      leg_brick_n[leg] <= ~in_brick;
      leg_row_n[leg]   <= ~in_row;
      leg_shift_n[leg] <= ~in_shift;
      leg_part_n[leg]  <= ~in_part;
      leg_first_n[leg] <= ~in_first;
      leg_last_n[leg]  <= ~in_last;
      leg_data_n[leg]  <= ~in_data;
    end

    assign bk_valid[leg] = ~leg_valid_n[leg];
    assign bk_kind[leg]  = ~leg_kind_n[leg];
    assign bk_mask[leg]  = ~leg_mask_n[leg];
    assign bk_brick[leg] = ~leg_brick_n[leg];
    assign bk_row[leg]   = ~leg_row_n[leg];
    assign bk_shift[leg] = ~leg_shift_n[leg];
    assign bk_part[leg]  = ~leg_part_n[leg];
    assign bk_first[leg] = ~leg_first_n[leg];
    assign bk_last[leg]  = ~leg_last_n[leg];
    assign bk_data[leg]  = ~leg_data_n[leg];
  end

  // returns from the cores
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 4'h0;
      tile_return   <= 4'h0;
      sample        <= 4'h0;
      stranded      <= 1'b0;
    end else begin
      credit_return <= core_bk_ready;
      tile_return   <= core_tile_done;
      sample        <= core_sample;
      stranded      <= |core_stranded;
    end
  end

endmodule
