module vre_prop_window #(
  parameter int LANES = 2
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     shift,
  input  logic                     load_start,
  input  logic                     load_next,
  input  logic                     load_final,
  input  logic [255:0]             word,
  output logic [8*(LANES+2)-1:0]   view
);

  localparam int SIZE = LANES + 33;

  logic [7:0] texel [SIZE];

  logic window_clock;

  vre_clock_gate u_gate (
    .clk         (clk),
    .enable      (load_start || shift),
    .test_enable (scan_en),
    .gated_clock (window_clock)
  );

  // a row start puts texel 0 left of itself, and the last group of a row repeats texel 127 right of itself
  always_ff @(posedge window_clock) begin
    if (load_start) begin
      texel[0] <= word[7:0];
      for (int j = 1; j <= 32; j++) begin
        texel[j] <= word[8*(j-1) +: 8];
      end
    end else if (shift) begin
      for (int j = 0; j < SIZE; j++) begin
        if (load_next && j > LANES && j <= LANES + 32) begin
          if (load_final && j == LANES + 1) begin
            texel[j] <= texel[2*LANES];
          end else begin
            texel[j] <= word[8*(j-LANES-1) +: 8];
          end
        end else if (j + LANES < SIZE) begin
          texel[j] <= texel[j+LANES];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < LANES + 2; j++) begin
      view[8*j +: 8] = texel[j];
    end
  end

endmodule
