module vre_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic [$clog2(DEPTH):0]   count
);

  localparam int AW = $clog2(DEPTH);

  // packed, since an unpacked array is mapped as a memory, which takes one write clock
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [AW-1:0]               write_ptr;
  logic [AW-1:0]               read_ptr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      count <= count + {{AW{1'b0}}, push} - {{AW{1'b0}}, pop};
    end
  end

  // entries, one clock gate each
  logic [DEPTH-1:0] entry_enable;
  logic [DEPTH-1:0] entry_clock;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_enable[i] = push && write_ptr == AW'(i);

    vre_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_en),
      .gated_clock (entry_clock[i])
    );

    always_ff @(posedge entry_clock[i]) begin
      entry[i] <= push_data;
    end
  end

  assign head = entry[read_ptr];

endmodule
