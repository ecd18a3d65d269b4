module vre_core_entry
  import vre_core_pkg::*;
(
  input  logic        clk,
  input  logic [23:0] position,
  input  logic [1:0]  axis,
  input  logic [2:0]  negative,
  input  logic [2:0][11:0] recip_m,
  input  logic [2:0][3:0]  recip_e,
  output logic [9:0]  k_in,
  output logic [9:0]  k_out,
  output logic        miss
);

  localparam logic signed [24:0] HI         = 25'sd1044479;
  localparam logic signed [24:0] LIMIT      = 25'sd2097152;
  localparam logic signed [24:0] HI_MINUS   = HI - LIMIT;
  localparam logic signed [24:0] HI_PLUS    = HI + LIMIT;

  // distances to the entry and exit faces
  logic signed [24:0] p;
  logic signed [21:0] d1;
  logic               parallel1;
  logic               inside1;
  logic               in_zero1;
  logic               in_far1;
  logic               out_neg1;
  logic               out_far1;
  logic [3:0]         shift1;
  logic [11:0]        m1;

  assign p = 25'(signed'(position));

  always_ff @(posedge clk) begin
    d1        <= 22'(negative[axis] ? p - HI : -p);
    parallel1 <= recip_m[axis] == 12'd0;
    inside1   <= p >= 0 && p <= HI;
    in_zero1  <= negative[axis] ? p <= HI : p >= 0;
    in_far1   <= negative[axis] ? p >= HI_PLUS : p <= -LIMIT;
    out_neg1  <= negative[axis] ? p < 0 : p > HI;
    out_far1  <= negative[axis] ? p >= LIMIT : p <= HI_MINUS;
    shift1    <= 4'd11 - recip_e[axis];
    m1        <= recip_m[axis];
  end

  // partial products of d times m
  logic signed [28:0] low2;
  logic signed [28:0] high2;
  logic               parallel2;
  logic               inside2;
  logic               in_zero2;
  logic               in_far2;
  logic               out_neg2;
  logic               out_far2;
  logic [3:0]         shift2;
  logic [32:0]        hi_m2;

  always_ff @(posedge clk) begin
    low2      <= d1 * signed'({1'b0, m1[5:0]});
    high2     <= d1 * signed'({1'b0, m1[11:6]});
    hi_m2     <= {(21'({m1, 8'h00}) - 21'(m1)), 12'h000} - 33'(m1);
    parallel2 <= parallel1;
    inside2   <= inside1;
    in_zero2  <= in_zero1;
    in_far2   <= in_far1;
    out_neg2  <= out_neg1;
    out_far2  <= out_far1;
    shift2    <= shift1;
  end

  // products for both faces
  logic [32:0]        x3;
  logic [32:0]        y3;
  logic               parallel3;
  logic               inside3;
  logic               in_zero3;
  logic               in_far3;
  logic               out_neg3;
  logic               out_far3;
  logic [3:0]         shift3;

  always_ff @(posedge clk) begin
    x3        <= 33'(34'(low2) + (34'(high2) <<< 6));
    y3        <= 33'(34'(low2) + (34'(high2) <<< 6) + signed'({1'b0, hi_m2}));
    parallel3 <= parallel2;
    inside3   <= inside2;
    in_zero3  <= in_zero2;
    in_far3   <= in_far2;
    out_neg3  <= out_neg2;
    out_far3  <= out_far2;
    shift3    <= shift2;
  end

  // steps in Q.12
  logic [32:0] t_in4;
  logic [20:0] k_out4;
  logic        parallel4;
  logic        inside4;
  logic        in_zero4;
  logic        in_far4;
  logic        out_neg4;
  logic        out_far4;

  always_ff @(posedge clk) begin
    t_in4     <= x3 >> shift3;
    k_out4    <= 21'((y3 >> shift3) >> 12);
    parallel4 <= parallel3;
    inside4   <= inside3;
    in_zero4  <= in_zero3;
    in_far4   <= in_far3;
    out_neg4  <= out_neg3;
    out_far4  <= out_far3;
  end

  // whole steps, limited to 1023
  logic [21:0] k_in_full;

  assign k_in_full = 22'((34'(t_in4) + 34'd4095) >> 12);

  always_ff @(posedge clk) begin
    if (parallel4 || in_zero4)
      k_in <= 10'd0;
    else if (in_far4 || k_in_full > 22'd1023)
      k_in <= 10'd1023;
    else
      k_in <= k_in_full[9:0];

    if (parallel4 || out_far4 || k_out4 > 21'd1023)
      k_out <= 10'd1023;
    else
      k_out <= k_out4[9:0];

    miss <= parallel4 ? !inside4 : out_neg4;
  end

endmodule
