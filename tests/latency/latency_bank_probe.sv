`timescale 1ns/1ps

module latency_bank_probe #(
  parameter int  AddressBits = 7,
  parameter bit  Shadow = 1'b0
) (
  input logic                   wclk,
  input logic                   wen_in,
  input logic [AddressBits-1:0] waddr_in,
  input logic [63:0]            wdata_in,
  input logic [63:0]            wmask_in
);

  int core;

  function automatic int core_of(input string path);
    for (int i = 0; i + 6 < path.len(); i++)
      if (path.substr(i, i + 5) == "u_core" && path[i + 6] >= "0" && path[i + 6] <= "3")
        return path[i + 6] - "0";
    return -1;
  endfunction

  initial
    core = core_of($sformatf("%m"));

  always @(posedge wclk)
    if (wen_in && core >= 0)
      latency_tb.note_bank_write(core, Shadow, 7'(waddr_in), wdata_in, wmask_in);

endmodule
