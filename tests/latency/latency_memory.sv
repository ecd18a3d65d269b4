`timescale 1ns/1ps

module latency_memory (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [39:0]  echo_base,
  input  logic [39:0]  shadow_rd_base,
  input  logic [39:0]  shadow_wr_base,
  input  int           gap_percent,

  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,

  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready,
  output logic [39:0]  rbeat_address,

  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  output int           errors
);

  localparam int EchoBytes = 1 << 24;
  localparam int ShadowBytes = 1 << 21;

  typedef struct packed {
    logic [39:0] address;
    logic [7:0]  length;
    logic [31:0] due;
  } burst_t;

  burst_t      read_queue [2][$];
  burst_t      write_address [$];
  logic [3:0]  write_queue [$];
  logic [3:0]  response_queue [$];
  logic [255:0] shadow_written [logic [39:0]];

  logic [31:0] random_state;
  int          now;
  int          beat_index [2];
  int          current_id;
  int          write_beats;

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

  function automatic bit in_buffer(input logic [39:0] address, input logic [39:0] base, input int size);
    return address >= base && address < base + 40'(size);
  endfunction

  task automatic report(input string message);
    if (errors < 20)
      $display("ERROR: memory: %s", message);
    errors++;
  endtask

  function automatic logic [255:0] read_block(input logic [39:0] address);
    logic [255:0] block;
    int offset;
    if (in_buffer(address, echo_base, EchoBytes)) begin
      offset = int'(address - echo_base);
      for (int k = 0; k < 32; k++)
        block[8*k +: 8] = echo_voxel((offset & 255) + k, (offset >> 8) & 255, offset >> 16);
    end else if (in_buffer(address, shadow_wr_base, ShadowBytes) && shadow_written.exists(address)) begin
      block = shadow_written[address];
    end else begin
      if (in_buffer(address, shadow_rd_base, ShadowBytes))
        offset = int'(address - shadow_rd_base);
      else
        offset = int'(address - shadow_wr_base);
      for (int k = 0; k < 32; k++)
        block[8*k +: 8] = shadow_texel((offset & 127) + k, (offset >> 7) & 127, offset >> 14);
    end
    return block;
  endfunction

  function automatic bit legal_burst(input logic [39:0] address, input logic [7:0] length, input bit write);
    logic [39:0] last;
    last = address + 40'(32 * (int'(length) + 1)) - 40'd1;
    if (address[11:0] + 13'(32 * (int'(length) + 1)) > 13'h1000)
      return 1'b0;
    if (write)
      return in_buffer(address, shadow_wr_base, ShadowBytes) && in_buffer(last, shadow_wr_base, ShadowBytes);
    return (in_buffer(address, echo_base, EchoBytes) && in_buffer(last, echo_base, EchoBytes))
        || (in_buffer(address, shadow_rd_base, ShadowBytes) && in_buffer(last, shadow_rd_base, ShadowBytes))
        || (in_buffer(address, shadow_wr_base, ShadowBytes) && in_buffer(last, shadow_wr_base, ShadowBytes));
  endfunction

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h3c6ef372 ^ (32'(seed) * 32'h0004_0009);
    errors = 0;
    now = 0;
    arready = 1'b0;
    rvalid = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    rbeat_address = '0;
    bid = '0;
    bresp = '0;
    beat_index[0] = 0;
    beat_index[1] = 0;
    current_id = 0;
    write_beats = 0;
  end

  always @(posedge clk) begin
    burst_t burst;
    bit     candidate [2];
    int     choice;

    now++;
    if (!rst_n) begin
      read_queue[0].delete();
      read_queue[1].delete();
      write_queue.delete();
      response_queue.delete();
      beat_index[0] = 0;
      beat_index[1] = 0;
      write_beats = 0;
      arready <= 1'b0;
      rvalid <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
    end else begin

      // address channels
      if (arvalid && arready) begin
        if (arid > 4'd1 || arsize != 3'd5 || arburst != 2'd1 || !legal_burst(araddr, arlen, 1'b0))
          report($sformatf("illegal read id %0d address %010h length %0d", arid, araddr, arlen));
        burst.address = araddr;
        burst.length = arlen;
        burst.due = 32'(now + 2 + int'(draw() % 12));
        read_queue[arid[0]].push_back(burst);
      end
      if (awvalid && awready) begin
        if (awid != 4'd1 || awsize != 3'd5 || awburst != 2'd1 || !legal_burst(awaddr, awlen, 1'b1))
          report($sformatf("illegal write id %0d address %010h length %0d", awid, awaddr, awlen));
        burst.address = awaddr;
        burst.length = awlen;
        burst.due = '0;
        write_queue.push_back(awid);
        write_address.push_back(burst);
      end

      // write data and responses
      if (wvalid && wready) begin
        if (write_address.size() == 0) begin
          report("write data before its address");
        end else begin
          shadow_written[write_address[0].address + 40'(32 * write_beats)] = wdata;
          if (wstrb != '1)
            report("write strobes not all ones");
          if (wlast != (write_beats == int'(write_address[0].length)))
            report("wlast on the wrong beat");
          write_beats++;
          if (wlast) begin
            write_beats = 0;
            void'(write_address.pop_front());
            response_queue.push_back(write_queue.pop_front());
          end
        end
      end
      if (bvalid && bready)
        bvalid <= 1'b0;
      if ((!bvalid || bready) && response_queue.size() > 0) begin
        bvalid <= 1'b1;
        bid <= response_queue.pop_front();
        bresp <= 2'd0;
      end
      arready <= int'(draw() % 100) >= 30;
      awready <= int'(draw() % 100) >= 30;
      wready <= int'(draw() % 100) >= 20 && write_address.size() > 0;

      // read data, two ids interleaved beat by beat
      if (rvalid && rready) begin
        beat_index[current_id]++;
        if (rlast) begin
          beat_index[current_id] = 0;
          void'(read_queue[current_id].pop_front());
        end
        rvalid <= 1'b0;
      end
      if (!(rvalid && !rready)) begin
        for (int id = 0; id < 2; id++)
          candidate[id] = read_queue[id].size() > 0 && int'(read_queue[id][0].due) <= now;
        if ((candidate[0] || candidate[1]) && int'(draw() % 100) >= gap_percent) begin
          choice = candidate[0] && candidate[1] ? int'(draw() % 2) : (candidate[1] ? 1 : 0);
          burst = read_queue[choice][0];
          current_id = choice;
          rvalid <= 1'b1;
          rid <= 4'(choice);
          rresp <= 2'd0;
          rlast <= beat_index[choice] == int'(burst.length);
          rbeat_address <= burst.address + 40'(32 * beat_index[choice]);
          rdata <= read_block(burst.address + 40'(32 * beat_index[choice]));
        end
      end
    end
  end

endmodule
