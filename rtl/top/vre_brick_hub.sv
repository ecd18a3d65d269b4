module vre_brick_hub (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          in_valid,
  input  logic [1:0]    in_kind,
  input  logic [3:0]    in_mask,
  input  logic [14:0]   in_brick,
  input  logic [7:0]    in_row,
  input  logic [4:0]    in_shift,
  input  logic          in_part,
  input  logic          in_first,
  input  logic          in_last,
  input  logic [255:0]  in_data,

  output logic          bk_valid,
  output logic [1:0]    bk_kind,
  output logic [3:0]    bk_mask,
  output logic [14:0]   bk_brick,
  output logic [7:0]    bk_row,
  output logic [4:0]    bk_shift,
  output logic          bk_part,
  output logic          bk_first,
  output logic          bk_last,
  output logic [255:0]  bk_data,

  input  logic [3:0]    core_bk_ready,
  input  logic [3:0]    core_tile_done,
  input  logic [3:0]    core_sample,
  input  logic [3:0]    core_stranded,
  output logic [3:0]    credit_return,
  output logic [3:0]    tile_return,
  output logic [3:0]    sample,
  output logic          stranded
);

  // broadcast stage at the centre of the core array
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bk_valid <= 1'b0;
    end else begin
      bk_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    bk_kind  <= in_kind;
    bk_mask  <= in_mask;
    bk_brick <= in_brick;
    bk_row   <= in_row;
    bk_shift <= in_shift;
    bk_part  <= in_part;
    bk_first <= in_first;
    bk_last  <= in_last;
    bk_data  <= in_data;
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
