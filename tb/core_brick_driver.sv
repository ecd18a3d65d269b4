`timescale 1ns/1ps

module core_brick_driver (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bk_ready,
  input  logic         st_tile_done,
  input  logic         st_sample,
  output logic         bk_valid,
  output logic [1:0]   bk_kind,
  output logic [3:0]   bk_mask,
  output logic [14:0]  bk_brick,
  output logic [7:0]   bk_row,
  output logic [4:0]   bk_shift,
  output logic         bk_part,
  output logic         bk_first,
  output logic         bk_last,
  output logic [255:0] bk_data,
  output logic         finished,
  output logic         inside_brick,
  output int           bricks_started,
  output int           beats_sent,
  output int           empty_release_cycles,
  output int           withheld_tile,
  output int           errors
);

  localparam int MaxBricks = 4096;
  localparam int MaxItems = 8192;
  localparam int MaxTiles = 256;
  localparam int DrainCycles = 64;
  localparam int ReleaseLimit = 1024;

  localparam int ItemHeader = 0;
  localparam int ItemOwn = 1;
  localparam int ItemForeign = 2;
  localparam int ItemEmpty = 3;
  localparam int ItemTileEnd = 4;

  localparam int EmptyNone = 0;
  localparam int EmptySending = 2;
  localparam int EmptyHeld = 3;

  string case_dir;
  string case_name;
  string test_name;
  int core;
  int seed;
  int gap_percent;
  int foreign_enable;
  int withheld_index;
  int pause_cycles;

  logic [31:0]  meta [0:16];
  logic [255:0] frame_words [0:MaxTiles+1];
  logic [31:0]  list_words [0:3][0:MaxBricks-1];
  logic [31:0]  load_words [0:MaxBricks-1];
  int           list_count [0:3];
  int           tiles;

  int           item_kind [0:MaxItems-1];
  logic [14:0]  item_brick [0:MaxItems-1];
  logic [3:0]   item_mask [0:MaxItems-1];
  int           item_index [0:MaxItems-1];
  int           item_count;
  int           major_axis;
  logic [2:0]   step_negative;

  logic [31:0]  random_state;

  function automatic logic [31:0] draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic logic [7:0] echo_voxel(input int x, input int y, input int z);
    int d1;
    int d2;
    d1 = (x - 100) * (x - 100) + (y - 128) * (y - 128) + (z - 128) * (z - 128);
    d2 = (x - 180) * (x - 180) + (y - 150) * (y - 150) + (z - 100) * (z - 100);
    if (d1 < 3600)
      return 8'(180 + ((x + 2 * y + 3 * z) & 31));
    else if (d2 < 1600)
      return 8'(120 + ((x ^ z) & 15));
    else
      return 8'((7 * x + 11 * y + 13 * z) & 15);
  endfunction

  function automatic logic [7:0] shadow_texel(input int x, input int y, input int z);
    return 8'(255 - (((5 * x) ^ (3 * y) ^ z) & 127));
  endfunction

  function automatic int row_origin(input int n, input bit shadow);
    return shadow ? 7 * n : 14 * n;
  endfunction

  function automatic int row_span(input int n, input bit shadow);
    int span;
    span = shadow ? 128 - 7 * n : 256 - 14 * n;
    if (shadow && span > 8)
      span = 8;
    if (!shadow && span > 16)
      span = 16;
    return span;
  endfunction

  function automatic int row_parts(input int n, input bit shadow);
    return ((row_origin(n, shadow) & 31) + row_span(n, shadow) > 32) ? 2 : 1;
  endfunction

  function automatic logic [255:0] memory_block(input bit shadow, input int xb, input int y, input int z);
    logic [255:0] block;
    for (int k = 0; k < 32; k++)
      block[8*k +: 8] = shadow ? shadow_texel(xb + k, y, z) : echo_voxel(xb + k, y, z);
    return block;
  endfunction

  function automatic int brick_axis(input logic [14:0] brick, input int axis);
    return int'(brick[5*axis +: 5]);
  endfunction

  // walk position of a brick, so that added bricks go where the dispatcher would send them
  function automatic int walk_key(input logic [14:0] brick);
    int key;
    int axis;
    int n;
    key = 0;
    for (int i = 0; i < 3; i++) begin
      axis = (major_axis + i) % 3;
      n = brick_axis(brick, axis);
      if (step_negative[axis])
        n = 18 - n;
      key = key * 20 + n;
    end
    return key;
  endfunction

  function automatic int word_tile(input logic [31:0] word);
    return int'(word[31:24]);
  endfunction

  function automatic logic [3:0] word_mask(input logic [31:0] word);
    return word[22:19];
  endfunction

  function automatic logic [14:0] word_brick(input logic [31:0] word);
    return word[14:0];
  endfunction

  function automatic int lowest_core(input logic [3:0] mask);
    for (int q = 0; q < 4; q++)
      if (mask[q])
        return q;
    return 4;
  endfunction

  function automatic void add_item(input int kind, input logic [14:0] brick, input logic [3:0] mask, input int index);
    if (item_count >= MaxItems)
      $fatal(1, "brick schedule overflow");
    item_kind[item_count] = kind;
    item_brick[item_count] = brick;
    item_mask[item_count] = mask;
    item_index[item_count] = index;
    item_count++;
  endfunction

  function automatic bit in_own_tile(input logic [14:0] brick, input int first, input int last);
    for (int j = first; j < last; j++)
      if (word_brick(list_words[core][j]) == brick)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int apart(input int a, input int b);
    return a > b ? a - b : b - a;
  endfunction

  function automatic bit beside_own_tile(input logic [14:0] brick, input int first, input int last);
    logic [14:0] own;
    int distance;
    if (first == last)
      return 1'b1;
    for (int j = first; j < last; j++) begin
      own = word_brick(list_words[core][j]);
      distance = 0;
      for (int axis = 0; axis < 3; axis++)
        if (apart(brick_axis(brick, axis), brick_axis(own, axis)) > distance)
          distance = apart(brick_axis(brick, axis), brick_axis(own, axis));
      if (distance == 1)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // schedule construction
  int           extra_count;
  logic [14:0]  extra_brick [0:MaxBricks-1];
  logic [3:0]   extra_mask [0:MaxBricks-1];
  int           extra_kind [0:MaxBricks-1];

  task automatic build_schedule();
    int own;
    int own_first;
    int own_last;
    int empty_tile;
    int empty_choice;
    int candidates;
    int insert_key;
    logic [14:0] brick;
    logic [31:0] word;

    major_axis = 0;
    for (int axis = 0; axis < 3; axis++) begin
      logic signed [17:0] step_this;
      logic signed [17:0] step_best;
      step_this = frame_words[1][18*axis +: 18];
      step_best = frame_words[1][18*major_axis +: 18];
      step_negative[axis] = step_this[17];
      if ((step_this < 0 ? -step_this : step_this) > (step_best < 0 ? -step_best : step_best))
        major_axis = axis;
    end

    // the withheld brick is a list index, by default the middle brick of the first super-tile
    withheld_tile = -1;
    if (test_name == "strand") begin
      if (withheld_index < 0) begin
        own = 0;
        while (own < list_count[core] && word_tile(list_words[core][own]) == 0)
          own++;
        withheld_index = own / 2;
      end
      if (withheld_index >= list_count[core])
        $fatal(1, "no brick %0d in the list of core %0d", withheld_index, core);
      withheld_tile = word_tile(list_words[core][withheld_index]);
      $display("brick %05h of super-tile %0d withheld", word_brick(list_words[core][withheld_index]), withheld_tile);
    end

    empty_tile = -1;
    if (test_name == "empty")
      empty_tile = list_count[core] > 0 ? word_tile(list_words[core][draw() % list_count[core]]) : 0;

    item_count = 0;
    add_item(ItemHeader, '0, 4'hf, 0);
    add_item(ItemHeader, '0, 4'hf, 1);

    own = 0;
    for (int tile = 0; tile < tiles; tile++) begin
      own_first = own;
      while (own < list_count[core] && word_tile(list_words[core][own]) == tile)
        own++;
      own_last = own;

      // bricks of other cores only, each once
      extra_count = 0;
      for (int q = 0; q < 4; q++) begin
        if (q == core)
          continue;
        for (int j = 0; j < list_count[q]; j++) begin
          word = list_words[q][j];
          if (word_tile(word) == tile && !word[19 + core] && lowest_core(word_mask(word)) == q) begin
            extra_brick[extra_count] = word_brick(word);
            extra_mask[extra_count] = word_mask(word);
            extra_kind[extra_count] = foreign_enable != 0 ? ItemForeign : -1;
            extra_count++;
          end
        end
      end

      // an added brick without samples of this core
      if (tile == empty_tile) begin
        if (extra_count > 0) begin
          empty_choice = int'(draw() % extra_count);
          extra_kind[empty_choice] = ItemEmpty;
          extra_mask[empty_choice] = extra_mask[empty_choice] | (4'b1 << core);
        end else begin
          candidates = 0;
          for (int pass = 0; pass < 2; pass++) begin
            for (int b = 0; b < 19 * 19 * 19; b++) begin
              brick = {5'(b / 361), 5'((b / 19) % 19), 5'(b % 19)};
              if (!in_own_tile(brick, own_first, own_last) && beside_own_tile(brick, own_first, own_last)) begin
                if (pass == 1 && empty_choice == 0) begin
                  extra_brick[0] = brick;
                  extra_mask[0] = 4'b1 << core;
                  extra_kind[0] = ItemEmpty;
                  extra_count = 1;
                end
                if (pass == 0)
                  candidates++;
                else
                  empty_choice--;
              end
            end
            if (pass == 0)
              empty_choice = candidates > 0 ? int'(draw() % candidates) : 0;
          end
          if (extra_count == 0)
            $fatal(1, "no brick next to the bricks of super-tile %0d", tile);
        end
      end

      // merge by walk position, keeping the own list order
      for (int j = own_first; j <= own_last; j++) begin
        insert_key = j < own_last ? walk_key(word_brick(list_words[core][j])) : 32'h7fffffff;
        for (int e = 0; e < extra_count; e++)
          if (extra_kind[e] >= 0 && walk_key(extra_brick[e]) < insert_key) begin
            add_item(extra_kind[e], extra_brick[e], extra_mask[e], 0);
            extra_kind[e] = -1;
          end
        if (j < own_last && j != withheld_index)
          add_item(ItemOwn, word_brick(list_words[core][j]), word_mask(list_words[core][j]), j);
      end

      add_item(ItemTileEnd, '0, 4'hf, 2 + tile);
    end
  endtask

  initial begin
    case_dir = "tests/cases";
    case_name = "small";
    test_name = "normal";
    core = 0;
    seed = 1;
    gap_percent = 20;
    foreign_enable = 0;
    withheld_index = -1;
    pause_cycles = 0;
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("core=%d", core));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gap=%d", gap_percent));
    void'($value$plusargs("foreign=%d", foreign_enable));
    void'($value$plusargs("withhold=%d", withheld_index));
    void'($value$plusargs("pause=%d", pause_cycles));
    if (test_name == "workload")
      gap_percent = 0;
    random_state = 32'h9e3779b9 ^ (32'(seed) * 32'h0001_0003);
    if (random_state == 0)
      random_state = 1;

    $readmemh($sformatf("%s/core_%s.meta.hex", case_dir, case_name), meta);
    tiles = int'(meta[0]);
    $readmemh($sformatf("%s/core_%s.frame.hex", case_dir, case_name), frame_words, 0, tiles + 1);
    for (int q = 0; q < 4; q++) begin
      list_count[q] = int'(meta[1 + 2 * q]);
      if (list_count[q] > MaxBricks)
        $fatal(1, "brick list of core %0d too long", q);
      if (list_count[q] > 0)
        $readmemh($sformatf("%s/core_%s.q%0d.bricks.hex", case_dir, case_name, q), load_words, 0, list_count[q] - 1);
      for (int j = 0; j < list_count[q]; j++)
        list_words[q][j] = load_words[j];
    end

    build_schedule();
  end

  // beat sequencer
  int          item;
  bit          shadow_rows;
  int          layer;
  int          line;
  int          part;
  int          credit;
  int          tile_credit;
  int          start_wait;
  localparam int QuietAfterReset = 2;
  int          gap_left;
  int          pause_left;
  int          resets_seen;
  bit          in_reset;
  int          quiet_cycles;
  int          empty_state;
  int          empty_samples;
  int          empty_wait_cycles;
  logic        beat_valid;
  bit          stale_header;
  bit          all_sent;
  bit          inside_own;
  int          started_count;
  int          sent_count;

  assign bk_valid = rst_n & beat_valid;

  function automatic bit brick_item(input int kind);
    return kind == ItemOwn || kind == ItemForeign || kind == ItemEmpty;
  endfunction

  function automatic bit holds_credit(input int kind);
    return kind == ItemOwn || kind == ItemEmpty;
  endfunction

  // the frame before a mid-frame reset gets other settings, so pixels after it need both header beats again
  function automatic logic [255:0] stale_header_word(input int beat);
    logic [255:0] word;
    int axis;
    word = frame_words[beat];
    axis = (major_axis + 1) % 3;
    if (beat == 0)
      word[24*axis +: 24] = word[24*axis +: 24] + 24'h001000;
    else begin
      word[141:102] = word[141:102] ^ 40'h5a_3c96_a55a;
      word[221:198] = word[221:198] ^ 24'h5a5a5a;
    end
    return word;
  endfunction

  task automatic present_idle();
    beat_valid <= 1'b0;
    bk_kind <= 2'(draw());
    bk_mask <= 4'(draw());
    bk_brick <= 15'(draw());
    bk_row <= 8'(draw());
    bk_shift <= 5'(draw());
    bk_part <= 1'(draw());
    bk_first <= 1'(draw());
    bk_last <= 1'(draw());
    for (int k = 0; k < 8; k++)
      bk_data[32*k +: 32] <= draw();
  endtask

  task automatic present_item_beat();
    int kind;
    logic [14:0] brick;
    int nx;
    int ny;
    int nz;
    int lines;
    int layers;
    int parts;
    bit first;
    bit last;

    kind = item_kind[item];
    brick = item_brick[item];
    beat_valid <= 1'b1;
    bk_mask <= item_mask[item];
    sent_count++;

    if (!brick_item(kind)) begin
      bk_kind <= kind == ItemHeader ? 2'd2 : 2'd3;
      bk_brick <= '0;
      bk_row <= 8'(item_index[item]);
      bk_shift <= '0;
      bk_part <= 1'b0;
      bk_first <= 1'b0;
      bk_last <= 1'b0;
      bk_data <= kind == ItemHeader && stale_header ? stale_header_word(item_index[item]) : frame_words[item_index[item]];
      item++;
      return;
    end

    nx = brick_axis(brick, 0);
    ny = brick_axis(brick, 1);
    nz = brick_axis(brick, 2);
    lines = row_span(ny, shadow_rows);
    layers = row_span(nz, shadow_rows);
    parts = row_parts(nx, shadow_rows);
    first = !shadow_rows && layer == 0 && line == 0 && part == 0;
    last = shadow_rows && layer == layers - 1 && line == lines - 1 && part == parts - 1;

    bk_kind <= shadow_rows ? 2'd1 : 2'd0;
    bk_brick <= brick;
    bk_row <= shadow_rows ? 8'(8 * layer + line) : 8'(16 * layer + line);
    bk_shift <= 5'(row_origin(nx, shadow_rows) & 31);
    bk_part <= 1'(part);
    bk_first <= first;
    bk_last <= last;
    bk_data <= memory_block(shadow_rows, (row_origin(nx, shadow_rows) & ~31) + 32 * part,
                            row_origin(ny, shadow_rows) + line, row_origin(nz, shadow_rows) + layer);

    if (first && kind == ItemOwn)
      started_count++;
    if (kind == ItemOwn)
      inside_own = !last;

    part++;
    if (part == parts) begin
      part = 0;
      line++;
      if (line == lines) begin
        line = 0;
        layer++;
        if (layer == layers) begin
          layer = 0;
          if (shadow_rows) begin
            shadow_rows = 1'b0;
            item++;
          end else begin
            shadow_rows = 1'b1;
          end
        end
      end
    end
  endtask

  task automatic restart();
    item = 0;
    shadow_rows = 1'b0;
    layer = 0;
    line = 0;
    part = 0;
    credit = 2;
    tile_credit = 1;
    gap_left = 0;
    pause_left = 0;
    quiet_cycles = 0;
    empty_state = EmptyNone;
    empty_samples = 0;
    empty_wait_cycles = 0;
    all_sent = 1'b0;
    inside_own = 1'b0;
    started_count = 0;
    sent_count = 0;
  endtask

  initial begin
    resets_seen = 0;
    in_reset = 1'b0;
    stale_header = 1'b0;
    errors = 0;
    empty_release_cycles = -1;
    beat_valid = 1'b0;
    finished = 1'b0;
    inside_brick = 1'b0;
    bricks_started = 0;
    beats_sent = 0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      restart();

      // a restart after the mid-frame reset presents its first beat in the first cycle that the bus may carry one
      if (!in_reset) begin
        stale_header = test_name == "reset" && resets_seen == 0 && !$test$plusargs("reset_at=pixel");
        start_wait = resets_seen > 0 ? QuietAfterReset : QuietAfterReset + int'(draw() % 3);
        $display("frame header presented %0d cycles after rst_n rises", start_wait);
      end
      if (start_wait == 0)
        present_item_beat();
      else
        present_idle();
      if (!in_reset)
        resets_seen++;
      in_reset = 1'b1;
    end else begin
      in_reset = 1'b0;
      if (bk_ready)
        credit++;
      if (st_tile_done)
        tile_credit++;
      // A slot is freed at the last bank read of its last sample, which is composited some
      // cycles later, so the drain before the added brick also counts from the last bk_ready.
      quiet_cycles = st_sample || bk_ready ? 0 : quiet_cycles + 1;

      // added brick bookkeeping
      if (empty_state == EmptySending || empty_state == EmptyHeld) begin
        if (st_sample)
          empty_samples++;
        if (empty_state == EmptyHeld) begin
          empty_wait_cycles++;
          if (empty_wait_cycles == ReleaseLimit) begin
            $display("ERROR: the added brick is still held %0d cycles after its last beat", ReleaseLimit);
            errors++;
          end
        end
        if (bk_ready) begin
          if (empty_samples != 0) begin
            $display("ERROR: %0d samples between the added brick's first beat and its release", empty_samples);
            errors++;
          end
          if (empty_state == EmptyHeld)
            empty_release_cycles <= empty_wait_cycles;
          empty_state = EmptyNone;
        end
      end

      if (start_wait > 0) begin
        start_wait--;
        present_idle();
      end else if (item >= item_count) begin
        all_sent = 1'b1;
        present_idle();
      end else if (empty_state == EmptyHeld) begin
        present_idle();
      end else if (pause_left > 0) begin
        pause_left--;
        present_idle();
      end else if (gap_left > 0) begin
        gap_left--;
        present_idle();
      end else if (int'(draw() % 100) < gap_percent) begin
        gap_left = draw() % 16 == 0 ? int'(draw() % 48) : 0;
        present_idle();
      end else if (item_kind[item] == ItemTileEnd && tile_credit == 0) begin
        present_idle();
      end else if (brick_item(item_kind[item]) && !shadow_rows && layer == 0 && line == 0 && part == 0) begin
        if (holds_credit(item_kind[item]) && credit == 0) begin
          present_idle();
        end else if (item_kind[item] == ItemEmpty && (credit != 2 || quiet_cycles < DrainCycles)) begin
          present_idle();
        end else begin
          if (holds_credit(item_kind[item]))
            credit--;
          if (item_kind[item] == ItemEmpty) begin
            empty_state = EmptySending;
            empty_samples = 0;
            empty_wait_cycles = 0;
          end
          pause_left = pause_cycles;
          present_item_beat();
        end
      end else begin
        if (item_kind[item] == ItemTileEnd)
          tile_credit--;
        if (empty_state == EmptySending && item_kind[item] == ItemEmpty && shadow_rows
            && layer == row_span(brick_axis(item_brick[item], 2), 1'b1) - 1
            && line == row_span(brick_axis(item_brick[item], 1), 1'b1) - 1
            && part == row_parts(brick_axis(item_brick[item], 0), 1'b1) - 1)
          empty_state = EmptyHeld;
        present_item_beat();
      end
    end

    finished <= all_sent;
    inside_brick <= inside_own;
    bricks_started <= started_count;
    beats_sent <= sent_count;
  end

endmodule
