module vre_core_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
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

  // entries, one clock gate each
  logic [DEPTH-1:0] entry_enable;
  logic [DEPTH-1:0] entry_clock;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_enable[i] = push && write_pointer == PW'(i);

    vre_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gated_clock (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      entries[i] <= push_data;
    end
  end

endmodule
