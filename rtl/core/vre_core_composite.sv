module vre_core_composite
  import vre_core_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic [15:0]     terminate,

  input  logic            info_push,
  input  visit_info_t     info,
  output logic            info_full,

  input  logic [7:0]      alpha,
  input  logic [2:0][7:0] lit,
  input  sample_tag_t     tag_in,

  output logic            sample,
  output logic            writeback_valid,
  output logic [7:0]      writeback_ray,
  output ray_state_t      writeback_state,
  output logic            busy
);

  localparam int DEPTH = 8;

  // visits between the stepper and the write-back
  visit_info_t [DEPTH-1:0] store;
  logic [2:0]              write_pointer;
  logic [2:0]              trans_pointer;
  logic [2:0]              context_pointer;
  logic [3:0]              count;
  logic                    retire;

  assign info_full = count == 4'(DEPTH);
  assign busy      = count != 4'd0;

  // The free entry at the write pointer is written whenever there is room, so the write enable
  // does not wait for the stepper's take. Only the pointer moves on a push.
  logic [DEPTH-1:0] store_enable;
  logic [DEPTH-1:0] store_clock;

  for (genvar i = 0; i < DEPTH; i++) begin : g_store
    assign store_enable[i] = !info_full && write_pointer == 3'(i);

    vre_clock_gate u_gate (
      .clk         (clk),
      .enable      (store_enable[i]),
      .test_enable (scan_en),
      .gated_clock (store_clock[i])
    );

    always_ff @(posedge store_clock[i]) begin
      store[i] <= info;
    end
  end

  // transmittance of a new visit
  logic [7:0]      alpha_in;
  logic [8:0]      keep_in;
  logic [2:0][7:0] lit_in;
  logic [15:0]     trans_start;
  sample_tag_t     tag_start;

  always_ff @(posedge clk) begin
    alpha_in <= alpha;
    keep_in  <= 9'd256 - 9'(alpha);
    lit_in   <= lit;
    if (tag_in.valid && tag_in.first)
      trans_start <= store[trans_pointer].trans;
    if (!reset_n)
      tag_start <= '0;
    else
      tag_start <= tag_in;
  end

  // transmittance loop, one sample a cycle
  logic [15:0]     trans_now;
  logic            take;
  logic [15:0]     share;
  logic [15:0]     remain;
  logic [15:0]     trans;
  logic [15:0]     absorbed;
  logic [2:0][7:0] lit_loop;
  sample_tag_t     tag_loop;

  assign trans_now = tag_start.first ? trans_start : trans;
  assign take      = tag_start.valid && trans_now >= terminate;
  assign share     = 16'((24'(trans_now) * 24'(alpha_in)) >> 8);

  // T - floor(T alpha / 256) equals ceil(T (256 - alpha) / 256), which keeps the subtraction out of the loop
  assign remain    = 16'((25'(trans_now) * 25'(keep_in) + 25'd255) >> 8);

  always_ff @(posedge clk) begin
    if (tag_start.valid)
      trans <= take ? remain : trans_now;
    absorbed <= take ? share : 16'd0;
    lit_loop <= lit_in;
    if (!reset_n) begin
      tag_loop <= '0;
      sample   <= 1'b0;
    end else begin
      tag_loop <= tag_start;
      sample   <= take;
    end
  end

  // colour contribution and visit context
  logic [2:0][15:0] contribution;
  logic [15:0]      trans_end;
  logic [7:0]       context_ray;
  logic [9:0]       context_k_out;
  logic [2:0][15:0] context_colour;
  sample_tag_t      tag_colour;

  logic context_clock;

  vre_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (tag_loop.valid && tag_loop.first),
    .test_enable (scan_en),
    .gated_clock (context_clock)
  );

  always_ff @(posedge context_clock) begin
    context_ray    <= store[context_pointer].ray;
    context_k_out  <= store[context_pointer].k_out;
    context_colour <= store[context_pointer].colour;
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++)
      contribution[c] <= 16'((24'(absorbed) * 24'(lit_loop[c])) >> 8);
    trans_end <= trans;
    if (!reset_n)
      tag_colour <= '0;
    else
      tag_colour <= tag_loop;
  end

  // colour accumulation and write-back
  logic [2:0][15:0] colour;
  logic [2:0][15:0] colour_next;

  always_comb begin
    for (int c = 0; c < 3; c++)
      colour_next[c] = (tag_colour.first ? context_colour[c] : colour[c]) + contribution[c];
  end

  assign retire = tag_colour.valid && tag_colour.last;

  logic colour_clock;
  logic writeback_clock;

  vre_clock_gate u_colour_gate (
    .clk         (clk),
    .enable      (tag_colour.valid),
    .test_enable (scan_en),
    .gated_clock (colour_clock)
  );

  always_ff @(posedge colour_clock) begin
    colour <= colour_next;
  end

  // the write-back registers are read only beside writeback_valid, so they load on a retirement alone
  vre_clock_gate u_writeback_gate (
    .clk         (clk),
    .enable      (retire),
    .test_enable (scan_en),
    .gated_clock (writeback_clock)
  );

  always_ff @(posedge writeback_clock) begin
    writeback_ray          <= context_ray;
    writeback_state.k_next <= tag_colour.k_end;
    writeback_state.k_out  <= context_k_out;
    writeback_state.trans  <= trans_end;
    writeback_state.colour <= colour_next;
    writeback_state.done   <= tag_colour.done || trans_end < terminate;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      writeback_valid <= 1'b0;
      write_pointer   <= '0;
      trans_pointer   <= '0;
      context_pointer <= '0;
      count           <= '0;
    end else begin
      writeback_valid <= retire;
      if (info_push)
        write_pointer <= write_pointer + 3'd1;
      if (tag_in.valid && tag_in.first)
        trans_pointer <= trans_pointer + 3'd1;
      if (tag_loop.valid && tag_loop.first)
        context_pointer <= context_pointer + 3'd1;
      count <= count + 4'(info_push) - 4'(retire);
    end
  end

endmodule
