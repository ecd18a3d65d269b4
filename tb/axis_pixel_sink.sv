`timescale 1ns/1ps

module axis_pixel_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  output logic         tready,
  input  logic         tlast,
  input  logic [0:0]   tuser
);

  localparam int MAX_BEATS = 8192;

  logic [127:0] expected [0:MAX_BEATS-1];
  int expected_beats = 0;
  bit check_values = 1'b0;
  int ready_percent = 100;

  int beats = 0;
  int frame_beats = 0;
  int mismatches = 0;
  int error_count = 0;
  longint cycle = 0;

  logic tready_q = 1'b1;
  int reset_low_edges = 0;
  int edges_since_release = 0;
  bit judging = 1'b0;
  logic waiting = 1'b0;
  logic [127:0] tdata_held;
  logic tlast_held;
  logic tuser_held;

  // ready is gated by rst_n so that the first cycle after reset can already carry a beat
  assign tready = tready_q & rst_n;

  function automatic void report(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR axis_pixel_sink cycle %0d: %s", cycle, message);
  endfunction

  task automatic load(string path, int count, bit compare);
    expected_beats = count;
    check_values = compare;
    if (compare && count > 0)
      $readmemh(path, expected);
    beats = 0;
    frame_beats = 0;
    mismatches = 0;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reset_low_edges <= reset_low_edges + 1;
      edges_since_release <= 0;
      if (reset_low_edges + 1 >= 16)
        judging <= 1'b1;
      if (judging && reset_low_edges + 1 >= 5 && tvalid)
        report("tvalid high while rst_n is low");
      frame_beats <= 0;
      waiting <= 1'b0;
      tready_q <= 1'b1;
    end else begin
      reset_low_edges <= 0;
      edges_since_release <= edges_since_release + 1;
      if (judging && edges_since_release < 3 && tvalid)
        report($sformatf("tvalid high in cycle %0d after rst_n rose", edges_since_release + 1));

      if (judging && waiting && (!tvalid || tdata != tdata_held || tlast != tlast_held || tuser[0] != tuser_held))
        report("beat changed or withdrawn before tready");
      waiting <= tvalid && !tready;
      tdata_held <= tdata;
      tlast_held <= tlast;
      tuser_held <= tuser[0];

      if (judging && tvalid && tready) begin
        if (tlast != (frame_beats % 256 == 255))
          report($sformatf("tlast %b on beat %0d of the frame", tlast, frame_beats));
        if (tuser[0] != (frame_beats == 0))
          report($sformatf("tuser %b on beat %0d of the frame", tuser[0], frame_beats));
        if (check_values && beats >= expected_beats) begin
          report($sformatf("beat %0d beyond the %0d of the frame: %h", beats, expected_beats, tdata));
        end else if (check_values && tdata != expected[beats]) begin
          mismatches++;
          report($sformatf("beat %0d (super-tile %0d, core %0d) is %h, expected %h", beats, beats / 256,
                           (beats % 256) / 64, tdata, expected[beats]));
        end
        beats <= beats + 1;
        frame_beats <= frame_beats + 1;
      end
      tready_q <= $urandom_range(0, 99) < ready_percent;
    end
  end

endmodule
