`timescale 1ns/1ps

module latency_slice_probe (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  int macro;

  initial
    macro = latency_tb.register_slice_macro($sformatf("%m"));

  always @(posedge clk)
    if (ce_in)
      latency_tb.note_slice_access(macro, we_in, addr_in);

endmodule
