module fakeram7_256x256 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input          clk;
  input          ce_in;
  input          we_in;
  input  [7:0]   addr_in;
  input  [255:0] wd_in;
  output [255:0] rd_out;

  reg [255:0] mem [0:255];
  reg [255:0] rd_out;

  // a write cycle also reads, and returns the word as it was before the edge
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
