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
  for (genvar leg = 0; leg < 4; leg++) begin : gen_leg
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bk_valid[leg] <= 1'b0;
      end else begin
        bk_valid[leg] <= in_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      bk_kind[leg]  <= in_kind;
      bk_mask[leg]  <= in_mask;
      bk_brick[leg] <= in_brick;
      bk_row[leg]   <= in_row;
      bk_shift[leg] <= in_shift;
      bk_part[leg]  <= in_part;
      bk_first[leg] <= in_first;
      bk_last[leg]  <= in_last;
      bk_data[leg]  <= in_data;
    end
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
