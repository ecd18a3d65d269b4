module vre_core_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int PW = $clog2(DEPTH);
  localparam int CW = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [PW-1:0]               write_pointer;
  logic [PW-1:0]               read_pointer;

  assign head  = entries[read_pointer];
  assign empty = count == CW'(0);
  assign full  = count == CW'(DEPTH);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer == PW'(DEPTH - 1) ? '0 : write_pointer + PW'(1);
      if (pop)
        read_pointer <= read_pointer == PW'(DEPTH - 1) ? '0 : read_pointer + PW'(1);
      count <= count + CW'(push) - CW'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      entries[write_pointer] <= push_data;
  end

endmodule
