`timescale 1ns/1ps

module axi_memory_model (
  input  logic         clk,
  input  logic         rst_n,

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
  input  logic         bready
);

  localparam logic [39:0] ECHO_BYTES = 40'h100_0000;
  localparam logic [39:0] SHADOW_BYTES = 40'h20_0000;
  localparam int ADDRESS_STARVED_LIMIT = 1000;

  typedef struct {
    logic [39:0] address;
    int          length;
    int          beats_sent;
    longint      ready_cycle;
  } read_burst_t;

  typedef struct {
    longint      ready_cycle;
    logic [1:0]  response;
  } write_response_t;

  // buffers
  logic [39:0] echo_base = 40'h0;
  logic [39:0] shadow_rd_base = 40'h0;
  logic [39:0] shadow_wr_base = 40'h0;

  // traffic shape
  int read_latency_min = 4;
  int read_latency_max = 4;
  int rvalid_gap_percent = 0;
  int arready_percent = 100;
  int awready_percent = 100;
  int wready_percent = 100;
  int write_latency_min = 2;
  int write_latency_max = 2;
  bit hold_arready = 0;
  bit hold_awready = 0;
  bit hold_wready = 0;
  bit awready_after_data = 0;

  // injected responses, keyed by beat or burst number
  logic [1:0] read_error_id0 [int];
  logic [1:0] read_error_id1 [int];
  logic [1:0] write_error [int];
  int read_errors_sent = 0;
  int write_errors_sent = 0;

  // traffic record
  longint cycle = 0;
  int read_bursts [2] = '{0, 0};
  int read_beats [2] = '{0, 0};
  int write_responses = 0;
  logic [39:0] write_address_log [$];
  logic [255:0] write_data_log [$];
  int error_count = 0;

  logic [7:0] written [logic [39:0]];

  read_burst_t read_queue0 [$];
  read_burst_t read_queue1 [$];
  write_response_t response_queue [$];
  int beat_in_burst = 0;
  int committed_beats = 0;
  logic [3:0] current_rid = 4'd0;

  logic arready_q = 1'b1;
  logic awready_q = 1'b1;
  logic wready_q = 1'b1;
  int address_starved = 0;

  int reset_low_edges = 0;
  int edges_since_release = 0;
  bit judging = 0;
  logic ar_waiting = 1'b0;
  logic aw_waiting = 1'b0;
  logic w_waiting = 1'b0;
  logic [3:0] arid_held;
  logic [39:0] araddr_held;
  logic [7:0] arlen_held;
  logic [39:0] awaddr_held;
  logic [255:0] wdata_held;
  logic wlast_held;

  // readies are gated by rst_n so that the first cycle after reset can already carry a transfer
  assign arready = arready_q & rst_n;
  assign awready = awready_q & rst_n;
  assign wready = wready_q & rst_n;

  function automatic void report(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR axi_memory_model cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit inside_buffer(logic [39:0] first, logic [39:0] last, logic [39:0] base, logic [39:0] size);
    return first >= base && last < base + size;
  endfunction

  function automatic logic [7:0] echo_voxel(int x, int y, int z);
    int d1;
    int d2;
    d1 = (x - 100) * (x - 100) + (y - 128) * (y - 128) + (z - 128) * (z - 128);
    d2 = (x - 180) * (x - 180) + (y - 150) * (y - 150) + (z - 100) * (z - 100);
    if (d1 < 3600)
      return 8'(180 + ((x + 2 * y + 3 * z) & 31));
    if (d2 < 1600)
      return 8'(120 + ((x ^ z) & 15));
    return 8'((7 * x + 11 * y + 13 * z) & 15);
  endfunction

  function automatic logic [7:0] unwritten_texel(int x, int y, int z);
    return 8'(255 - (((5 * x) ^ (3 * y) ^ z) & 127));
  endfunction

  function automatic logic [7:0] memory_byte(logic [39:0] address);
    logic [39:0] offset;
    bit in_rd;
    bit in_wr;
    in_rd = inside_buffer(address, address, shadow_rd_base, SHADOW_BYTES);
    in_wr = inside_buffer(address, address, shadow_wr_base, SHADOW_BYTES);
    if ((in_rd || in_wr) && written.exists(address))
      return written[address];
    if (inside_buffer(address, address, echo_base, ECHO_BYTES)) begin
      offset = address - echo_base;
      return echo_voxel(int'(offset[7:0]), int'(offset[15:8]), int'(offset[23:16]));
    end
    if (in_rd || in_wr) begin
      offset = in_rd ? address - shadow_rd_base : address - shadow_wr_base;
      return unwritten_texel(int'(offset[6:0]), int'(offset[13:7]), int'(offset[20:14]));
    end
    return 8'h00;
  endfunction

  function automatic logic [255:0] read_beat(logic [39:0] address, int beat);
    logic [39:0] line;
    logic [255:0] data;
    line = {address[39:5], 5'd0} + 40'(32 * beat);
    for (int i = 0; i < 32; i++)
      data[8 * i +: 8] = memory_byte(line + 40'(i));
    return data;
  endfunction

  function automatic void check_read_request(logic [3:0] id, logic [39:0] address, logic [7:0] length, logic [2:0] size,
                                             logic [1:0] burst);
    logic [39:0] first;
    logic [39:0] last;
    bit echo;
    bit shadow;
    first = {address[39:5], 5'd0};
    last = first + 40'(length) * 40'd32 + 40'd31;
    echo = inside_buffer(first, last, echo_base, ECHO_BYTES);
    shadow = inside_buffer(first, last, shadow_rd_base, SHADOW_BYTES);
    if (id > 4'd1)
      report($sformatf("read with ID %0d at %h", id, address));
    if (size != 3'd5 || burst != 2'd1)
      report($sformatf("read at %h with arsize %0d arburst %0d", address, size, burst));
    if (first[39:12] != last[39:12])
      report($sformatf("read burst at %h, arlen %0d, crosses a 4 KB boundary", address, length));
    if (id == 4'd0 && length > 8'd1)
      report($sformatf("brick read at %h with arlen %0d", address, length));
    if (id == 4'd1 && length != 8'd0)
      report($sformatf("propagation read at %h with arlen %0d", address, length));
    if (id == 4'd0 && !echo && !shadow)
      report($sformatf("brick read at %h, arlen %0d, outside the echo and shadow read buffers", address, length));
    if (id == 4'd1 && !echo)
      report($sformatf("propagation read at %h outside the echo buffer", address));
    if (echo && first[39:8] != last[39:8])
      report($sformatf("echo read at %h, arlen %0d, runs past the end of its row", address, length));
    if (shadow && first[39:7] != last[39:7])
      report($sformatf("shadow read at %h, arlen %0d, runs past the end of its row", address, length));
  endfunction

  function automatic void check_write_request(logic [3:0] id, logic [39:0] address, logic [7:0] length, logic [2:0] size,
                                              logic [1:0] burst);
    logic [39:0] last;
    last = address + 40'(length) * 40'd32 + 40'd31;
    if (id != 4'd1)
      report($sformatf("write with ID %0d at %h", id, address));
    if (size != 3'd5 || burst != 2'd1 || length != 8'd3)
      report($sformatf("write at %h with awsize %0d awburst %0d awlen %0d", address, size, burst, length));
    if (address[6:0] != 7'd0)
      report($sformatf("write at %h is not at the start of a shadow row", address));
    if (address[39:12] != last[39:12])
      report($sformatf("write burst at %h crosses a 4 KB boundary", address));
    if (!inside_buffer(address, last, shadow_wr_base, SHADOW_BYTES))
      report($sformatf("write at %h outside the shadow write buffer", address));
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  function automatic void clear_record();
    read_bursts = '{0, 0};
    read_beats = '{0, 0};
    write_responses = 0;
    write_address_log.delete();
    write_data_log.delete();
    committed_beats = 0;
    beat_in_burst = 0;
    read_error_id0.delete();
    read_error_id1.delete();
    write_error.delete();
    read_errors_sent = 0;
    write_errors_sent = 0;
  endfunction

  function automatic int outstanding_reads();
    return read_queue0.size() + read_queue1.size();
  endfunction

  function automatic bit quiet();
    return outstanding_reads() == 0 && !rvalid && response_queue.size() == 0 && !bvalid
           && write_data_log.size() == 4 * write_address_log.size() && beat_in_burst == 0;
  endfunction

  // reset checks of the manager side
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      reset_low_edges <= reset_low_edges + 1;
      edges_since_release <= 0;
      if (reset_low_edges + 1 >= 16)
        judging <= 1'b1;
      if (judging && reset_low_edges + 1 >= 5 && (arvalid || awvalid || wvalid || rready || bready))
        report($sformatf("arvalid %b awvalid %b wvalid %b rready %b bready %b while rst_n is low", arvalid, awvalid,
                         wvalid, rready, bready));
    end else begin
      reset_low_edges <= 0;
      edges_since_release <= edges_since_release + 1;
      if (judging && edges_since_release < 3 && (arvalid || awvalid || wvalid || rready || bready))
        report($sformatf("arvalid %b awvalid %b wvalid %b rready %b bready %b in cycle %0d after rst_n rose", arvalid,
                         awvalid, wvalid, rready, bready, edges_since_release + 1));
      if (judging && edges_since_release >= 8 && (!rready || !bready))
        report($sformatf("rready %b bready %b outside reset", rready, bready));
    end
  end

  // manager payload held while not accepted
  always @(posedge clk) begin
    if (!rst_n) begin
      ar_waiting <= 1'b0;
      aw_waiting <= 1'b0;
      w_waiting <= 1'b0;
    end else if (judging) begin
      if (ar_waiting && (!arvalid || arid != arid_held || araddr != araddr_held || arlen != arlen_held))
        report("AR request changed or withdrawn before arready");
      if (aw_waiting && (!awvalid || awaddr != awaddr_held))
        report("AW request changed or withdrawn before awready");
      if (w_waiting && (!wvalid || wdata != wdata_held || wlast != wlast_held))
        report("W beat changed or withdrawn before wready");
      ar_waiting <= arvalid && !arready;
      aw_waiting <= awvalid && !awready;
      w_waiting <= wvalid && !wready;
      arid_held <= arid;
      araddr_held <= araddr;
      arlen_held <= arlen;
      awaddr_held <= awaddr;
      wdata_held <= wdata;
      wlast_held <= wlast;
    end
  end

  // read channels
  always @(posedge clk) begin
    read_burst_t burst;
    int choice;
    bit ready0;
    bit ready1;
    logic [1:0] response;
    if (!rst_n) begin
      read_queue0.delete();
      read_queue1.delete();
      rvalid <= 1'b0;
      rlast <= 1'b0;
      arready_q <= 1'b1;
    end else begin
      if (arvalid && arready) begin
        check_read_request(arid, araddr, arlen, arsize, arburst);
        burst.address = araddr;
        burst.length = int'(arlen) + 1;
        burst.beats_sent = 0;
        burst.ready_cycle = cycle + longint'($urandom_range(read_latency_min, read_latency_max));
        if (arid == 4'd0)
          read_queue0.push_back(burst);
        else
          read_queue1.push_back(burst);
        if (arid <= 4'd1)
          read_bursts[arid[0]]++;
      end
      arready_q <= !hold_arready && chance(arready_percent);

      if (rvalid && rready) begin
        read_beats[current_rid[0]]++;
        if (rresp != 2'b00)
          read_errors_sent++;
        if (current_rid == 4'd0) begin
          read_queue0[0].beats_sent++;
          if (read_queue0[0].beats_sent == read_queue0[0].length)
            void'(read_queue0.pop_front());
        end else begin
          read_queue1[0].beats_sent++;
          if (read_queue1[0].beats_sent == read_queue1[0].length)
            void'(read_queue1.pop_front());
        end
      end

      if (!rvalid || rready) begin
        ready0 = read_queue0.size() > 0 && read_queue0[0].ready_cycle <= cycle;
        ready1 = read_queue1.size() > 0 && read_queue1[0].ready_cycle <= cycle;
        if ((!ready0 && !ready1) || chance(rvalid_gap_percent)) begin
          rvalid <= 1'b0;
        end else begin
          choice = ready0 && ready1 ? int'($urandom_range(0, 1)) : (ready1 ? 1 : 0);
          burst = choice == 0 ? read_queue0[0] : read_queue1[0];
          response = 2'b00;
          if (choice == 0 && read_error_id0.exists(read_beats[0]))
            response = read_error_id0[read_beats[0]];
          if (choice == 1 && read_error_id1.exists(read_beats[1]))
            response = read_error_id1[read_beats[1]];
          current_rid <= 4'(choice);
          rid <= 4'(choice);
          rdata <= read_beat(burst.address, burst.beats_sent);
          rresp <= response;
          rlast <= burst.beats_sent + 1 == burst.length;
          rvalid <= 1'b1;
        end
      end
    end
  end

  // write channels
  always @(posedge clk) begin
    write_response_t entry;
    logic [39:0] address;
    bit data_ahead;
    if (!rst_n) begin
      response_queue.delete();
      beat_in_burst <= 0;
      bvalid <= 1'b0;
      awready_q <= 1'b1;
      wready_q <= 1'b1;
      address_starved <= 0;
      while (write_data_log.size() > committed_beats)
        void'(write_data_log.pop_back());
      while (write_address_log.size() > committed_beats / 4)
        void'(write_address_log.pop_back());
    end else begin
      if (judging && wvalid && beat_in_burst == 0
          && (write_data_log.size() / 4 > write_address_log.size()
              || (write_data_log.size() / 4 == write_address_log.size() && !awvalid)))
        report("first wvalid of a burst ahead of its awvalid");

      if (awvalid && awready) begin
        check_write_request(awid, awaddr, awlen, awsize, awburst);
        write_address_log.push_back(awaddr);
      end

      if (wvalid && wready) begin
        if (wstrb != '1)
          report($sformatf("wstrb %h", wstrb));
        if (wlast != (beat_in_burst == 3))
          report($sformatf("wlast %b on beat %0d of a write burst", wlast, beat_in_burst));
        write_data_log.push_back(wdata);
        beat_in_burst <= (beat_in_burst + 1) % 4;
      end
      wready_q <= !hold_wready && chance(wready_percent);

      // with awready_after_data, awready waits for a W beat beyond the bursts whose address was taken
      data_ahead = write_data_log.size() + int'(wvalid && !wready) > 4 * write_address_log.size();
      awready_q <= !hold_awready && chance(awready_percent) && (data_ahead || !awready_after_data);

      // a manager that holds wvalid back for awready stalls a subordinate that waits for data
      if (awvalid && !awready && !data_ahead)
        address_starved <= address_starved + 1;
      else
        address_starved <= 0;
      if (judging && address_starved == ADDRESS_STARVED_LIMIT)
        report($sformatf("awvalid at %h waited %0d cycles without a W beat of its burst", awaddr, address_starved));

      // commit complete bursts whose address is known
      if (committed_beats + 4 <= write_data_log.size() && committed_beats / 4 < write_address_log.size()) begin
        address = write_address_log[committed_beats / 4];
        for (int beat = 0; beat < 4; beat++)
          for (int i = 0; i < 32; i++)
            written[address + 40'(32 * beat + i)] = write_data_log[committed_beats + beat][8 * i +: 8];
        entry.ready_cycle = cycle + longint'($urandom_range(write_latency_min, write_latency_max));
        entry.response = 2'b00;
        if (write_error.exists(committed_beats / 4))
          entry.response = write_error[committed_beats / 4];
        response_queue.push_back(entry);
        committed_beats <= committed_beats + 4;
      end

      if (bvalid && bready) begin
        write_responses++;
        if (bresp != 2'b00)
          write_errors_sent++;
        void'(response_queue.pop_front());
      end
      if (!bvalid || bready) begin
        if (response_queue.size() > 0 && response_queue[0].ready_cycle <= cycle) begin
          bvalid <= 1'b1;
          bid <= 4'd1;
          bresp <= response_queue[0].response;
        end else begin
          bvalid <= 1'b0;
        end
      end
    end
  end

endmodule
