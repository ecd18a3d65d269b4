module vre_propagate #(
  parameter int LANES = 2
) (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           start_refresh,
  input  logic           stop,

  input  logic [27:0]    echo_base,
  input  logic [27:0]    shadow_base,
  input  logic           axis_y,
  input  logic [6:0]     first_slice,
  input  logic [6:0]     last_slice,
  input  logic [15:0]    ramp,
  input  logic [23:0]    blur,

  output logic           ar_valid,
  output logic [39:0]    ar_addr,
  input  logic           ar_take,
  input  logic           r_valid,
  input  logic [255:0]   r_data,
  output logic           aw_valid,
  output logic [39:0]    aw_addr,
  input  logic           aw_take,
  output logic           w_valid,
  output logic [255:0]   w_data,
  output logic           w_last,
  input  logic           w_ready,
  output logic           write_open,
  input  logic           writes_pending,
  output logic           refresh_done,

  output logic [3:0]     ram_ce,
  output logic [3:0]     ram_we,
  output logic [31:0]    ram_addr,
  output logic [255:0]   ram_write_data,
  input  logic [1023:0]  ram_read_data
);

  localparam int GROUPS_WORD  = 32 / LANES;
  localparam int GROUPS_ENTRY = 16 / LANES;
  localparam int GROUP_BITS   = $clog2(128 / LANES);
  localparam int INWORD_BITS  = $clog2(GROUPS_WORD);
  localparam int ENTRY_BITS   = $clog2(GROUPS_ENTRY);
  // The block means cover an echo read round trip of 180 cycles (140 of read latency, the wait behind rvalid
  // gaps and 7 in the unit) at LANES texels a cycle, and the three entries that a row start needs. The FIFO
  // wraps at a power of two.
  localparam int MEAN_DEPTH   = 1 << $clog2(180 * LANES / 16 + 3);
  localparam int COUNT_BITS   = $clog2(MEAN_DEPTH) + 1;
  localparam int VIEW_BITS    = 8 * (LANES + 2);

  // job
  logic                    active;
  logic                    slice_up;

  // echo reads
  logic                    fetch_active;
  logic [6:0]              fetch_slice;
  logic [7:0]              fetch_left;
  logic [6:0]              fetch_row;
  logic [2:0]              fetch_chunk;
  logic [1:0]              fetch_block;
  logic [COUNT_BITS-1:0]   reserved;
  logic                    fetch_load;
  logic [7:0]              echo_y;
  logic [7:0]              echo_z;

  // block means
  logic                    mean_push;
  logic [127:0]            mean_data;
  logic [127:0]            mean_head;
  logic [COUNT_BITS-1:0]   mean_count;
  logic                    mean_pop;

  // group sequence
  logic                    working;
  logic [6:0]              slice;
  logic [7:0]              slice_left;
  logic                    slice_first;
  logic                    pair;
  logic [6:0]              row;
  logic [GROUP_BITS-1:0]   group;
  logic                    running;
  logic                    prelude;
  logic                    row_pending;
  logic [1:0]              rows_open;
  logic [INWORD_BITS-1:0]  in_word;
  logic [1:0]              word;
  logic [1:0]              word_next;
  logic [ENTRY_BITS-1:0]   in_entry;
  logic [6:0]              row_above;
  logic [6:0]              row_below;
  logic                    read_above;
  logic                    read_rest;
  logic                    group_last;
  logic                    last_word;
  logic                    row_last;
  logic                    row_allowed;
  logic                    chain_row;
  logic                    slice_chain;
  logic                    slice_lead;
  logic                    open_row;
  logic                    resume;
  logic                    start_row;
  logic [6:0]              open_above;
  logic                    prelude_chained;
  logic [6:0]              lead_row;
  logic [6:0]              lead_below;
  logic                    pipe_empty;

  // window loads
  logic                    above_start;
  logic                    above_next;
  logic                    rest_start;
  logic                    rest_next;
  logic                    load_final;
  logic                    above_odd;
  logic                    middle_odd;
  logic                    below_odd;
  logic                    source_pair;
  logic                    reading;
  logic [255:0]            previous_even;
  logic [255:0]            previous_odd;
  logic                    first_held;
  logic [255:0]            above_word;
  logic [255:0]            middle_word;
  logic [255:0]            below_word;
  logic [VIEW_BITS-1:0]    above_view;
  logic [VIEW_BITS-1:0]    middle_view;
  logic [VIEW_BITS-1:0]    below_view;
  logic [VIEW_BITS-1:0]    above_held;
  logic [8*LANES-1:0]      mean_held;

  // lane pipeline tags, index 0 is the window stage
  logic [5:0]              tag_valid;
  logic [INWORD_BITS-1:0]  tag_group [6];
  logic [1:0]              tag_word  [6];
  logic [6:0]              tag_row   [6];
  logic [5:0]              tag_pair;
  logic [8*LANES-1:0]      texels;
  logic [255:0]            assembly;
  logic                    store_valid;
  logic [1:0]              store_word;
  logic [6:0]              store_row;
  logic                    store_pair;
  logic                    store_clash;
  logic                    store_late;
  logic [8*LANES-1:0]      store_held;

  // write-back
  logic [1:0]              drain_state;
  logic [1:0]              rows_ready;
  logic [6:0]              drain_row;
  logic [6:0]              drain_slice;
  logic                    drain_pair;
  logic [1:0]              drain_word;
  logic                    drain_wait;
  logic                    drain_final;
  logic                    drain_read;
  logic [1:0]              drain_macro;
  logic [3:0]              in_previous;
  logic [3:0]              in_current;
  logic [3:0]              read_start;
  logic [3:0]              read_lead;
  logic [3:0]              read_upper;
  logic [3:0]              read_middle;
  logic [3:0]              read_lower;
  logic [3:0]              write_one;
  logic [3:0]              macro_busy;

  localparam logic [1:0] DRAIN_IDLE = 2'd0;
  localparam logic [1:0] DRAIN_ADDR = 2'd1;
  localparam logic [1:0] DRAIN_DATA = 2'd2;

  // job start
  always_ff @(posedge clk) begin
    if (start_refresh) begin
      slice_up <= last_slice >= first_slice;
    end
  end

  // echo row reads, one beat each, with a mean entry reserved before each block of four
  assign echo_y     = axis_y ? {fetch_slice, fetch_block[0]} : {fetch_row, fetch_block[0]};
  assign echo_z     = axis_y ? {fetch_row, fetch_block[1]} : {fetch_slice, fetch_block[1]};
  assign fetch_load = fetch_active & ~stop & (~ar_valid | ar_take) &
                      ((fetch_block != 2'd0) |
                       ({1'b0, reserved} + {1'b0, mean_count} < (COUNT_BITS + 1)'(MEAN_DEPTH)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      reserved     <= '0;
      ar_valid     <= 1'b0;
    end else begin
      reserved <= reserved + COUNT_BITS'(fetch_load & (fetch_block == 2'd0)) - COUNT_BITS'(mean_push);
      if (stop) begin
        ar_valid <= 1'b0;
      end else if (fetch_load) begin
        ar_valid <= 1'b1;
      end else if (ar_take) begin
        ar_valid <= 1'b0;
      end
      if (start_refresh) begin
        fetch_active <= 1'b1;
      end else if (stop || (fetch_load && fetch_block == 2'd3 && fetch_chunk == 3'd7 &&
                            fetch_row == 7'd127 && fetch_left == 8'd1)) begin
        fetch_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_refresh) begin
      fetch_slice <= first_slice;
      fetch_left  <= (last_slice >= first_slice) ? {1'b0, last_slice - first_slice} + 8'd1 :
                                                   {1'b0, first_slice - last_slice} + 8'd1;
      fetch_row   <= 7'd0;
      fetch_chunk <= 3'd0;
      fetch_block <= 2'd0;
    end else if (fetch_load) begin
      fetch_block <= fetch_block + 1'b1;
      if (fetch_block == 2'd3) begin
        fetch_chunk <= fetch_chunk + 1'b1;
        if (fetch_chunk == 3'd7) begin
          fetch_row <= fetch_row + 1'b1;
          if (fetch_row == 7'd127) begin
            fetch_slice <= slice_up ? fetch_slice + 1'b1 : fetch_slice - 1'b1;
            fetch_left  <= fetch_left - 1'b1;
          end
        end
      end
    end
  end

  logic address_clock;

  vre_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (fetch_load),
    .test_enable (scan_en),
    .gated_clock (address_clock)
  );

  always_ff @(posedge address_clock) begin
    ar_addr <= {echo_base + {16'h0000, echo_z, echo_y[7:4]}, echo_y[3:0], fetch_chunk, 5'd0};
  end

  vre_prop_reduce u_reduce (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start_refresh),
    .beat_valid (r_valid),
    .beat_data  (r_data),
    .push       (mean_push),
    .push_data  (mean_data)
  );

  vre_fifo #(.WIDTH(128), .DEPTH(MEAN_DEPTH)) u_means (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (mean_push),
    .push_data (mean_data),
    .pop       (mean_pop),
    .head      (mean_head),
    .count     (mean_count)
  );

  // group sequence: a word runs without a gap once started, so that every slice pair read lands in its window
  assign in_word    = group[INWORD_BITS-1:0];
  assign word       = group[GROUP_BITS-1 -: 2];
  assign word_next  = (word == 2'd3) ? 2'd3 : word + 1'b1;
  assign in_entry   = group[ENTRY_BITS-1:0];
  assign row_above  = (row == 7'd0) ? 7'd0 : row - 1'b1;
  assign row_below  = (row == 7'd127) ? 7'd127 : row + 1'b1;
  assign read_above = running & (in_word == INWORD_BITS'(GROUPS_WORD - 3));
  assign read_rest  = running & (in_word == INWORD_BITS'(GROUPS_WORD - 2));
  assign group_last = running & (in_word == INWORD_BITS'(GROUPS_WORD - 1));
  assign last_word  = word == 2'd3;
  assign row_last   = group_last & last_word;
  assign mean_pop   = running & (in_entry == ENTRY_BITS'(GROUPS_ENTRY - 1));
  assign pipe_empty = ~|tag_valid & ~store_valid;

  assign row_allowed = working & ~stop & (rows_open < 2'd2);
  // the next row starts in the last two groups of a row, so that rows follow without a gap
  assign chain_row   = read_rest & last_word & ((row != 7'd127) | (slice_left != 8'd1)) &
                       row_allowed & (mean_count >= COUNT_BITS'(3));
  assign slice_chain = chain_row & (row == 7'd127);
  assign slice_lead  = prelude_chained & (row == 7'd127);
  assign open_row    = ~running & ~prelude & row_pending & row_allowed & (mean_count >= COUNT_BITS'(2)) &
                       ((row != 7'd0) | pipe_empty);
  assign start_row   = chain_row | open_row;
  assign resume      = ~running & ~prelude & ~row_pending & working & ~stop & (mean_count >= COUNT_BITS'(2));
  assign open_above  = slice_chain ? 7'd0 : chain_row ? row : row_above;
  assign lead_row    = prelude_chained ? row + 1'b1 : row;
  assign lead_below  = (lead_row == 7'd127) ? 7'd127 : lead_row + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      working         <= 1'b0;
      running         <= 1'b0;
      prelude         <= 1'b0;
      prelude_chained <= 1'b0;
      row_pending     <= 1'b0;
    end else if (start_refresh) begin
      working         <= 1'b1;
      running         <= 1'b0;
      prelude         <= 1'b0;
      prelude_chained <= 1'b0;
      row_pending     <= 1'b1;
    end else if (stop) begin
      working         <= 1'b0;
      running         <= 1'b0;
      prelude         <= 1'b0;
      prelude_chained <= 1'b0;
      row_pending     <= 1'b0;
    end else begin
      prelude         <= start_row;
      prelude_chained <= chain_row;
      if (prelude || resume) begin
        running <= 1'b1;
      end else if (group_last) begin
        running <= ~row_last & (mean_count >= COUNT_BITS'(3));
      end
      if (row_last) begin
        row_pending <= ~prelude_chained & ~((row == 7'd127) & (slice_left == 8'd1));
        if (row == 7'd127 && slice_left == 8'd1) begin
          working <= 1'b0;
        end
      end else if (open_row) begin
        row_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_refresh) begin
      slice       <= first_slice;
      slice_left  <= (last_slice >= first_slice) ? {1'b0, last_slice - first_slice} + 8'd1 :
                                                   {1'b0, first_slice - last_slice} + 8'd1;
      slice_first <= 1'b1;
      pair        <= 1'b0;
      row         <= 7'd0;
      group       <= '0;
    end else begin
      if (running) begin
        group <= group + 1'b1;
      end
      if (row_last) begin
        row <= row + 1'b1;
        if (row == 7'd127) begin
          slice       <= slice_up ? slice + 1'b1 : slice - 1'b1;
          slice_left  <= slice_left - 1'b1;
          slice_first <= 1'b0;
          pair        <= ~pair;
        end
      end
    end
  end

  // rows started and not yet written back
  always_ff @(posedge clk) begin
    if (!rst_n || start_refresh) begin
      rows_open <= 2'd0;
    end else begin
      rows_open <= rows_open + {1'b0, start_row} - {1'b0, drain_final};
    end
  end

  // window loads one cycle after each read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_start <= 1'b0;
      above_next  <= 1'b0;
      rest_start  <= 1'b0;
      rest_next   <= 1'b0;
    end else begin
      above_start <= start_row;
      above_next  <= read_above;
      rest_start  <= prelude;
      rest_next   <= read_rest;
    end
  end

  always_ff @(posedge clk) begin
    if (start_row) begin
      above_odd <= open_above[0];
    end else if (read_above) begin
      above_odd <= row_above[0];
    end
    if (prelude) begin
      middle_odd <= lead_row[0];
      below_odd  <= lead_below[0];
      load_final <= 1'b0;
    end else if (read_rest) begin
      middle_odd <= row[0];
      below_odd  <= row_below[0];
      load_final <= last_word;
    end
  end

  // the write-back shares the pair select, because it reads only in cycles without a previous-slice read
  // the first row of a chained slice reads the slice just finished, which is still the current pair
  assign source_pair   = drain_wait ? drain_pair : slice_lead ? pair : ~pair;
  assign previous_even = source_pair ? ram_read_data[767:512] : ram_read_data[255:0];
  assign previous_odd  = source_pair ? ram_read_data[1023:768] : ram_read_data[511:256];
  assign above_word    = above_odd ? previous_odd : previous_even;
  assign middle_word   = middle_odd ? previous_odd : previous_even;
  assign below_word    = below_odd ? previous_odd : previous_even;

  // the row above runs one group ahead, so that its read never meets the two reads of the other rows
  vre_prop_window #(.LANES(LANES)) u_window_above (
    .clk        (clk),
    .scan_en    (scan_en),
    .shift      (running),
    .load_start (above_start),
    .load_next  (above_next),
    .load_final (above_next & (word == 2'd3)),
    .word       (above_word),
    .view       (above_view)
  );

  vre_prop_window #(.LANES(LANES)) u_window_middle (
    .clk        (clk),
    .scan_en    (scan_en),
    .shift      (tag_valid[0]),
    .load_start (rest_start),
    .load_next  (rest_next),
    .load_final (load_final),
    .word       (middle_word),
    .view       (middle_view)
  );

  vre_prop_window #(.LANES(LANES)) u_window_below (
    .clk        (clk),
    .scan_en    (scan_en),
    .shift      (tag_valid[0]),
    .load_start (rest_start),
    .load_next  (rest_next),
    .load_final (load_final),
    .word       (below_word),
    .view       (below_view)
  );

  logic held_clock;

  vre_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clock (held_clock)
  );

  // the previous slice of the first slice is fully lit
  always_ff @(posedge held_clock) begin
    above_held <= above_view | {VIEW_BITS{slice_first}};
    first_held <= slice_first;
    mean_held  <= mean_head[8*LANES*in_entry +: 8*LANES];
  end

  // lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    vre_prop_lane u_lane (
      .clk           (clk),
      .above         (above_held[8*i +: 24]),
      .middle        (middle_view[8*i +: 24] | {24{first_held}}),
      .below         (below_view[8*i +: 24] | {24{first_held}}),
      .mean          (mean_held[8*i +: 8]),
      .ramp_low      (ramp[7:0]),
      .ramp_slope    (ramp[15:8]),
      .weight_centre (blur[7:0]),
      .weight_edge   (blur[15:8]),
      .weight_corner (blur[23:16]),
      .texel         (texels[8*i +: 8])
    );
  end

  // tags follow the lanes, the texels leave the lanes five cycles after the window stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[4:0], running & ~stop};
    end
  end

  always_ff @(posedge clk) begin
    tag_group[0] <= in_word;
    tag_word[0]  <= word;
    tag_row[0]   <= row;
    tag_pair     <= {tag_pair[4:0], pair};
    for (int s = 1; s < 6; s++) begin
      tag_group[s] <= tag_group[s-1];
      tag_word[s]  <= tag_word[s-1];
      tag_row[s]   <= tag_row[s-1];
    end
  end

  // word assembly, one gate for each group of the word
  logic [GROUPS_WORD-1:0] group_enable;
  logic [GROUPS_WORD-1:0] group_clock;

  for (genvar g = 0; g < GROUPS_WORD; g++) begin : g_assembly
    assign group_enable[g] = tag_valid[5] && tag_group[5] == INWORD_BITS'(g);

    vre_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .gated_clock (group_clock[g])
    );

    always_ff @(posedge group_clock[g]) begin
      assembly[8*LANES*g +: 8*LANES] <= texels;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_valid <= 1'b0;
    end else begin
      store_valid <= tag_valid[5] & (tag_group[5] == INWORD_BITS'(GROUPS_WORD - 1));
    end
  end

  always_ff @(posedge clk) begin
    store_word <= store_clash ? store_word : tag_word[5];
    store_row  <= store_clash ? store_row : tag_row[5];
    store_pair <= store_clash ? store_pair : tag_pair[5];
  end

  // macro ports
  // in the last word the row is re-read with the row above, so that the row below is re-read alone and the
  // next row's first read of the row above fits beside it
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      in_previous[m] = (m[1] == ~pair) & ~slice_first;
      in_current[m]  = m[1] == pair;
      read_start[m]  = (slice_chain ? in_current[m] : in_previous[m]) & start_row & (m[0] == open_above[0]);
      read_lead[m]   = (slice_lead ? in_current[m] : in_previous[m]) & prelude &
                       ((m[0] == lead_row[0]) | (m[0] == lead_below[0]));
      read_upper[m]  = in_previous[m] & read_above & (m[0] == row_above[0]);
      read_middle[m] = in_previous[m] & (last_word ? read_above : read_rest) & (m[0] == row[0]);
      read_lower[m]  = in_previous[m] & read_rest & (m[0] == row_below[0]);
      write_one[m]   = ((store_valid & ~store_clash) | store_late) & (m[1] == store_pair) & (m[0] == store_row[0]);
      macro_busy[m]  = read_start[m] | read_lead[m] | read_upper[m] | read_middle[m] | read_lower[m] |
                       write_one[m];
    end
  end

  assign reading = |(read_start | read_lead | read_upper | read_middle | read_lower);

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      ram_ce[m] = macro_busy[m] | (drain_read & (2'(m) == drain_macro));
      ram_we[m] = write_one[m];
      if (write_one[m]) begin
        ram_addr[8*m +: 8] = {store_row[6:1], store_word};
      end else if (read_start[m]) begin
        ram_addr[8*m +: 8] = {open_above[6:1], 2'd0};
      end else if (read_lead[m]) begin
        ram_addr[8*m +: 8] = (m[0] == lead_row[0]) ? {lead_row[6:1], 2'd0} : {lead_below[6:1], 2'd0};
      end else if (read_upper[m]) begin
        ram_addr[8*m +: 8] = {row_above[6:1], word_next};
      end else if (read_middle[m]) begin
        ram_addr[8*m +: 8] = {row[6:1], word_next};
      end else if (read_lower[m]) begin
        ram_addr[8*m +: 8] = {row_below[6:1], word_next};
      end else begin
        ram_addr[8*m +: 8] = {drain_row[6:1], drain_word};
      end
    end
  end

  assign ram_write_data = store_late ? {assembly[255:8*LANES], store_held} : assembly;

  // write-back of finished rows, one four-beat burst each
  assign drain_macro = {drain_pair, drain_row[0]};
  assign drain_read  = (drain_state == DRAIN_DATA) & ~drain_wait & ~w_valid & ~reading & ~write_one[drain_macro];
  assign write_open  = (drain_state == DRAIN_DATA) | aw_valid;
  assign drain_final = drain_wait & (drain_word == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_state <= DRAIN_IDLE;
      rows_ready  <= 2'd0;
      aw_valid    <= 1'b0;
      drain_wait  <= 1'b0;
      w_valid     <= 1'b0;
    end else begin
      rows_ready <= rows_ready + {1'b0, store_valid & (store_word == 2'd3)} - {1'b0, aw_take};
      drain_wait <= drain_read;
      if (drain_wait) begin
        w_valid <= 1'b1;
      end else if (w_ready) begin
        w_valid <= 1'b0;
      end
      case (drain_state)
        DRAIN_IDLE: begin
          if (rows_ready != 2'd0 && !stop && !start_refresh) begin
            aw_valid    <= 1'b1;
            drain_state <= DRAIN_ADDR;
          end
        end
        // an address taken in the cycle of a stop still gets its data beats
        DRAIN_ADDR: begin
          if (aw_take) begin
            aw_valid    <= 1'b0;
            drain_state <= DRAIN_DATA;
          end else if (stop) begin
            aw_valid    <= 1'b0;
            drain_state <= DRAIN_IDLE;
          end
        end
        default: begin
          if (drain_final) begin
            drain_state <= DRAIN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start_refresh) begin
      drain_row   <= 7'd0;
      drain_slice <= first_slice;
      drain_pair  <= 1'b0;
      drain_word  <= 2'd0;
    end else begin
      if (drain_read) begin
        drain_word <= drain_word + 1'b1;
      end
      if (drain_final) begin
        drain_row <= drain_row + 1'b1;
        if (drain_row == 7'd127) begin
          drain_slice <= slice_up ? drain_slice + 1'b1 : drain_slice - 1'b1;
          drain_pair  <= ~drain_pair;
        end
      end
    end
  end

  logic write_clock;

  vre_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (drain_wait),
    .test_enable (scan_en),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    w_data <= drain_row[0] ? previous_odd : previous_even;
    w_last <= drain_word == 2'd0;
  end

  always_comb begin
    if (axis_y) begin
      aw_addr = {shadow_base + {19'h00000, drain_row, drain_slice[6:5]}, drain_slice[4:0], 7'd0};
    end else begin
      aw_addr = {shadow_base + {19'h00000, drain_slice, drain_row[6:5]}, drain_row[4:0], 7'd0};
    end
  end

  // completion after the last write response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active       <= 1'b0;
      refresh_done <= 1'b0;
    end else begin
      refresh_done <= 1'b0;
      if (start_refresh) begin
        active <= 1'b1;
      end else if (stop) begin
        active <= 1'b0;
      end else if (active && !working && !running && !prelude && pipe_empty && rows_open == 2'd0 &&
                   rows_ready == 2'd0 && drain_state == DRAIN_IDLE && !w_valid && !aw_valid &&
                   !writes_pending) begin
        active       <= 1'b0;
        refresh_done <= 1'b1;
      end
    end
  end

  // A store that meets a read of its macro goes a cycle late and keeps its first group aside, since the next row's
  // first group takes that place in the assembly. At four lanes the last word of each chained slice meets the next
  // slice's first read of the row below.
  if (GROUPS_WORD == 8) begin : g_late_store
    logic [3:0] macro_read;

    assign macro_read  = read_start | read_lead | read_upper | read_middle | read_lower;
    assign store_clash = store_valid & macro_read[{store_pair, store_row[0]}];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        store_late <= 1'b0;
      end else begin
        store_late <= store_clash;
      end
    end

    always_ff @(posedge clk) begin
      if (store_clash) begin
        store_held <= assembly[8*LANES-1:0];
      end
    end
  end else begin : g_store
    assign store_clash = 1'b0;
    assign store_late  = 1'b0;
    assign store_held  = '0;
  end

endmodule
