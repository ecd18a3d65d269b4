module vre_annotate (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          descriptor_push,
  input  logic [14:0]   descriptor_brick,
  input  logic [3:0]    descriptor_mask,
  output logic [3:0]    descriptor_count,
  output logic          descriptor_pop,
  output logic          idle,

  input  logic          r_valid,
  input  logic [255:0]  r_data,

  input  logic          local_send,
  input  logic [1:0]    send_kind,
  input  logic          send_row,
  input  logic [71:0]   frame_origin,
  input  logic [71:0]   frame_pixel_u,
  input  logic [71:0]   frame_pixel_v,
  input  logic [9:0]    frame_steps,
  input  logic [221:0]  frame_header1,
  input  logic [71:0]   next_origin,

  output logic          bk_valid,
  output logic [1:0]    bk_kind,
  output logic [3:0]    bk_mask,
  output logic [14:0]   bk_brick,
  output logic [7:0]    bk_row,
  output logic [4:0]    bk_shift,
  output logic          bk_part,
  output logic          bk_first,
  output logic          bk_last,
  output logic [255:0]  bk_data
);

  logic [18:0]  head;
  logic         head_pop;
  logic         active;
  logic [14:0]  brick;
  logic [3:0]   mask;
  logic         shadow_phase;
  logic [3:0]   local_z;
  logic [3:0]   local_y;
  logic         part;
  logic [4:0]   echo_shift;
  logic [4:0]   shadow_shift;
  logic         echo_two;
  logic         shadow_two;
  logic [3:0]   echo_last_z;
  logic [3:0]   echo_last_y;
  logic [2:0]   shadow_last_z;
  logic [2:0]   shadow_last_y;
  logic         two_beats;
  logic         row_done;
  logic         last_y;
  logic         last_z;
  logic         brick_done;
  logic [4:0]   head_x;
  logic [4:0]   head_y;
  logic [4:0]   head_z;
  logic [4:0]   head_echo_shift;
  logic [4:0]   head_shadow_shift;
  logic [1:0]   local_kind;
  logic         local_row;
  logic [255:0] local_data;

  vre_fifo #(.WIDTH(19), .DEPTH(8)) u_descriptors (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (descriptor_push),
    .push_data ({descriptor_mask, descriptor_brick}),
    .pop       (head_pop),
    .head      (head),
    .count     (descriptor_count)
  );

  // replay of the issued row sequence
  assign two_beats  = shadow_phase ? shadow_two : echo_two;
  assign row_done   = ~two_beats | part;
  assign last_y     = shadow_phase ? (local_y[2:0] == shadow_last_y) : (local_y == echo_last_y);
  assign last_z     = shadow_phase ? (local_z[2:0] == shadow_last_z) : (local_z == echo_last_z);
  assign brick_done = r_valid & shadow_phase & row_done & last_y & last_z;
  assign head_pop   = (descriptor_count != 4'd0) & (~active | brick_done);
  assign idle       = (descriptor_count == 4'd0) & ~active;

  assign head_x         = head[4:0];
  assign head_y         = head[9:5];
  assign head_z         = head[14:10];
  assign head_echo_shift   = {head_x[0], 4'h0} - {head_x[3:0], 1'b0};
  assign head_shadow_shift = {head_x[1:0], 3'h0} - head_x;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (head_pop) begin
      active <= 1'b1;
    end else if (brick_done) begin
      active <= 1'b0;
    end
  end

  // the dispatcher's count of the queue takes pops from this register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      descriptor_pop <= 1'b0;
    end else begin
      descriptor_pop <= head_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop) begin
      brick         <= head[14:0];
      mask          <= head[18:15];
      echo_shift    <= head_echo_shift;
      shadow_shift  <= head_shadow_shift;
      echo_two      <= (head_echo_shift > 5'd16) & (head_x != 5'd18);
      shadow_two    <= (head_shadow_shift > 5'd24) & (head_x != 5'd18);
      echo_last_y   <= (head_y == 5'd18) ? 4'd3 : 4'd15;
      echo_last_z   <= (head_z == 5'd18) ? 4'd3 : 4'd15;
      shadow_last_y <= (head_y == 5'd18) ? 3'd1 : 3'd7;
      shadow_last_z <= (head_z == 5'd18) ? 3'd1 : 3'd7;
      shadow_phase  <= 1'b0;
      local_z       <= 4'd0;
      local_y       <= 4'd0;
      part          <= 1'b0;
    end else if (r_valid) begin
      if (!row_done) begin
        part <= 1'b1;
      end else begin
        part <= 1'b0;
        if (!last_y) begin
          local_y <= local_y + 1'b1;
        end else begin
          local_y <= 4'd0;
          if (!last_z) begin
            local_z <= local_z + 1'b1;
          end else begin
            local_z      <= 4'd0;
            shadow_phase <= 1'b1;
          end
        end
      end
    end
  end

  // The dispatcher sets local_send at the same edge as these, and they are read only beside it.
  always_ff @(posedge clk) begin
    local_kind <= send_kind;
    local_row  <= send_row;
  end

  // frame header and tile end contents
  always_comb begin
    if (local_kind == 2'd3) begin
      local_data = {184'h0, next_origin};
    end else if (local_row) begin
      local_data = {34'h0, frame_header1};
    end else begin
      local_data = {30'h0, frame_steps, frame_pixel_v, frame_pixel_u, frame_origin};
    end
  end

  // annotation register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bk_valid <= 1'b0;
    end else begin
      bk_valid <= r_valid | local_send;
    end
  end

  // the beat fields load only with a beat, because the cores read them only beside bk_valid
  logic beat_clock;

  vre_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (r_valid || local_send),
    .test_enable (scan_en),
    .gated_clock (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    if (r_valid) begin
      bk_kind  <= {1'b0, shadow_phase};
      bk_mask  <= mask;
      bk_brick <= brick;
      bk_row   <= shadow_phase ? {2'b00, local_z[2:0], local_y[2:0]} : {local_z, local_y};
      bk_shift <= shadow_phase ? shadow_shift : echo_shift;
      bk_part  <= part;
      bk_first <= ~shadow_phase & (local_z == 4'd0) & (local_y == 4'd0) & ~part;
      bk_last  <= shadow_phase & row_done & last_y & last_z;
      bk_data  <= r_data;
    end else begin
      bk_kind  <= local_kind;
      bk_mask  <= 4'hf;
      bk_brick <= 15'h0000;
      bk_row   <= {7'h00, local_row};
      bk_shift <= 5'd0;
      bk_part  <= 1'b0;
      bk_first <= 1'b0;
      bk_last  <= 1'b0;
      bk_data  <= local_data;
    end
  end

endmodule
