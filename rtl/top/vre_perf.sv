module vre_perf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         start_frame,
  input  logic [3:0]   sample,
  output logic [31:0]  samples,
  output logic [31:0]  cycles
);

  logic        counting;
  logic [31:0] elapsed;
  logic [31:0] elapsed_next;
  logic [3:0]  sample_held;
  logic [2:0]  sample_count;
  logic        any_sample;

  // The hub's sample flags are registered here, away from the hub, before they are counted.
  // Both counters then run a cycle late, which leaves PERF_CYCLES unchanged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_held <= 4'h0;
    end else begin
      sample_held <= sample;
    end
  end

  assign any_sample   = |sample_held;
  assign sample_count = {2'b00, sample_held[0]} + {2'b00, sample_held[1]} + {2'b00, sample_held[2]}
                        + {2'b00, sample_held[3]};
  assign elapsed_next = elapsed + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n || start_frame) begin
      counting <= 1'b0;
      elapsed  <= '0;
    end else if (counting || any_sample) begin
      counting <= 1'b1;
      elapsed  <= elapsed_next;
    end
  end

  // the counters the registers read, clocked by a sample or a clear
  logic count_clock;

  vre_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (!rst_n || start_frame || any_sample),
    .test_enable (scan_en),
    .gated_clock (count_clock)
  );

  always_ff @(posedge count_clock) begin
    if (!rst_n || start_frame) begin
      samples <= '0;
      cycles  <= '0;
    end else begin
      samples <= samples + {29'h0, sample_count};
      cycles  <= elapsed_next;
    end
  end

endmodule
