module vre_core_port
  import vre_core_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,

  input  logic         writeback_valid,
  input  logic [7:0]   writeback_ray,
  input  ray_state_t   writeback_state,
  input  logic         readout_request,
  input  logic [7:0]   readout_ray,
  output logic         readout_grant,
  input  logic         sweep_request,
  input  logic [7:0]   sweep_ray,

  output logic         ram_enable,
  output logic         ram_write,
  output logic [7:0]   ram_address,
  output logic [127:0] ram_write_data
);

  // the sweep reserves its read cycle when it issues a ray, so the pixel read waits for it
  assign readout_grant = readout_request && !writeback_valid && !sweep_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ram_enable <= 1'b0;
      ram_write  <= 1'b0;
    end else begin
      ram_enable <= writeback_valid || readout_request || sweep_request;
      ram_write  <= writeback_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (writeback_valid)
      ram_address <= writeback_ray;
    else if (sweep_request)
      ram_address <= sweep_ray;
    else
      ram_address <= readout_ray;
    ram_write_data <= {{(128 - $bits(ray_state_t)){1'b0}}, writeback_state};
  end

endmodule
