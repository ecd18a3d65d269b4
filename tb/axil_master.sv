`timescale 1ns/1ps

module axil_master (
  input  logic        clk_lite,
  input  logic        aresetn,

  output logic [7:0]  awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,

  output logic [7:0]  araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready,

  input  logic        irq
);

  localparam int TIMEOUT = 200;

  int error_count = 0;
  longint cycle = 0;
  int reset_low_edges = 0;
  int edges_since_release = 0;
  bit judging = 1'b0;

  logic write_taken = 1'b0;
  logic read_taken = 1'b0;
  logic bvalid_last = 1'b0;
  logic bready_last = 1'b0;
  logic rvalid_last = 1'b0;
  logic rready_last = 1'b0;
  logic [31:0] rdata_last;
  int writes_taken = 0;
  int reads_taken = 0;

  logic [7:0] awaddr_drive = '0;
  logic awvalid_drive = 1'b0;
  logic [31:0] wdata_drive = '0;
  logic [3:0] wstrb_drive = '0;
  logic wvalid_drive = 1'b0;
  logic bready_drive = 1'b0;
  logic [7:0] araddr_drive = '0;
  logic arvalid_drive = 1'b0;
  logic rready_drive = 1'b0;

  initial begin
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arvalid = 1'b0;
    rready = 1'b0;
    awaddr = '0;
    wdata = '0;
    wstrb = '0;
    araddr = '0;
  end

  // tasks set the drive values and this register puts them on the port, because verilator runs a resumed task ahead
  // of the clocked processes of the same edge and the subordinate would otherwise sample a change one edge early
  always @(posedge clk_lite) begin
    awaddr <= awaddr_drive;
    awvalid <= awvalid_drive;
    wdata <= wdata_drive;
    wstrb <= wstrb_drive;
    wvalid <= wvalid_drive;
    bready <= bready_drive;
    araddr <= araddr_drive;
    arvalid <= arvalid_drive;
    rready <= rready_drive;
  end

  function automatic void report(string message);
    error_count++;
    if (error_count <= 20)
      $display("ERROR axil_master cycle %0d: %s", cycle, message);
  endfunction

  // port behaviour
  always @(posedge clk_lite) begin
    cycle <= cycle + 1;
    if (!aresetn) begin
      reset_low_edges <= reset_low_edges + 1;
      edges_since_release <= 0;
      if (reset_low_edges + 1 >= 8)
        judging <= 1'b1;
      if (judging && reset_low_edges + 1 >= 5 && (awready || wready || arready || bvalid || rvalid || irq))
        report($sformatf("awready %b wready %b arready %b bvalid %b rvalid %b irq %b while s_axil_aresetn is low", awready,
                         wready, arready, bvalid, rvalid, irq));
      write_taken <= 1'b0;
      read_taken <= 1'b0;
      bvalid_last <= 1'b0;
      rvalid_last <= 1'b0;
    end else begin
      reset_low_edges <= 0;
      edges_since_release <= edges_since_release + 1;
      if (judging && edges_since_release < 1 && (awready || wready || arready || bvalid || rvalid))
        report($sformatf("awready %b wready %b arready %b bvalid %b rvalid %b in the first cycle after reset", awready,
                         wready, arready, bvalid, rvalid));
      if (judging) begin
        if (awready != wready)
          report($sformatf("awready %b and wready %b differ", awready, wready));
        if (awready && !(awvalid && wvalid))
          report($sformatf("write taken with awvalid %b wvalid %b", awvalid, wvalid));
        if (awready && bvalid && !bready)
          report("write taken while its response waits");
        if (arready && !arvalid)
          report("arready high without arvalid");
        if (arready && rvalid && !rready)
          report("read taken while its response waits");
        if (write_taken && !bvalid)
          report("no bvalid in the cycle after a write was taken");
        if (bvalid && !write_taken && !(bvalid_last && !bready_last))
          report("bvalid without a write");
        if (bvalid_last && !bready_last && !bvalid)
          report("bvalid withdrawn before bready");
        if (read_taken && !rvalid)
          report("no rvalid in the cycle after a read was taken");
        if (rvalid && !read_taken && !(rvalid_last && !rready_last))
          report("rvalid without a read");
        if (rvalid_last && !rready_last && (!rvalid || rdata != rdata_last))
          report("read response changed or withdrawn before rready");
        if (bvalid && bresp != 2'b00)
          report($sformatf("bresp %0d", bresp));
        if (rvalid && rresp != 2'b00)
          report($sformatf("rresp %0d", rresp));
      end
      write_taken <= awvalid && awready && wvalid && wready;
      read_taken <= arvalid && arready;
      if (awvalid && awready && wvalid && wready)
        writes_taken++;
      if (arvalid && arready)
        reads_taken++;
      bvalid_last <= bvalid;
      bready_last <= bready;
      rvalid_last <= rvalid;
      rready_last <= rready;
      rdata_last <= rdata;
    end
  end

  // transfers
  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hf);
    write_split(address, data, strobe, 0, 0);
  endtask

  task automatic write_split(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int aw_delay, input int w_delay);
    int waited;
    bit aw_done;
    bit w_done;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    awaddr_drive = address;
    wdata_drive = data;
    wstrb_drive = strobe;
    bready_drive = 1'b1;
    if (aw_delay == 0)
      awvalid_drive = 1'b1;
    if (w_delay == 0)
      wvalid_drive = 1'b1;
    while (!aw_done || !w_done) begin
      @(posedge clk_lite);
      if (!aresetn) begin
        awvalid_drive = 1'b0;
        wvalid_drive = 1'b0;
        return;
      end
      if (awvalid && awready)
        aw_done = 1'b1;
      if (wvalid && wready)
        w_done = 1'b1;
      if (aw_done)
        awvalid_drive = 1'b0;
      if (w_done)
        wvalid_drive = 1'b0;
      if (!aw_done && waited + 1 == aw_delay)
        awvalid_drive = 1'b1;
      if (!w_done && waited + 1 == w_delay)
        wvalid_drive = 1'b1;
      waited++;
      if (waited > TIMEOUT + aw_delay + w_delay) begin
        report($sformatf("write to %h not taken", address));
        awvalid_drive = 1'b0;
        wvalid_drive = 1'b0;
        return;
      end
    end
    wait_write_response(address);
  endtask

  task automatic wait_write_response(input logic [7:0] address);
    int waited;
    waited = 0;
    bready_drive = 1'b1;
    do begin
      @(posedge clk_lite);
      waited++;
      if (!aresetn)
        return;
      if (waited > TIMEOUT) begin
        report($sformatf("no response to the write to %h", address));
        return;
      end
    end while (!(bvalid && bready));
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] data);
    int waited;
    waited = 0;
    data = '0;
    araddr_drive = address;
    arvalid_drive = 1'b1;
    rready_drive = 1'b1;
    do begin
      @(posedge clk_lite);
      waited++;
      if (!aresetn) begin
        arvalid_drive = 1'b0;
        return;
      end
      if (waited > TIMEOUT) begin
        report($sformatf("read of %h not taken", address));
        arvalid_drive = 1'b0;
        return;
      end
    end while (!(arvalid && arready));
    arvalid_drive = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_lite);
      waited++;
      if (!aresetn)
        return;
      if (waited > TIMEOUT) begin
        report($sformatf("no response to the read of %h", address));
        return;
      end
    end while (!(rvalid && rready));
    data = rdata;
  endtask

  // second request behind a held response
  task automatic write_behind_response(input logic [7:0] first_address, input logic [31:0] first_data,
                                       input logic [7:0] second_address, input logic [31:0] second_data,
                                       input int hold_cycles);
    int waited;
    awaddr_drive = first_address;
    wdata_drive = first_data;
    wstrb_drive = 4'hf;
    awvalid_drive = 1'b1;
    wvalid_drive = 1'b1;
    bready_drive = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_lite);
      waited++;
      if (waited > TIMEOUT) begin
        report("first write not taken");
        return;
      end
    end while (!(awvalid && awready));
    awaddr_drive = second_address;
    wdata_drive = second_data;
    repeat (hold_cycles) begin
      @(posedge clk_lite);
      if (awready)
        report("second write taken while the first response waits");
    end
    if (!bvalid)
      report("first write response missing");
    bready_drive = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_lite);
      waited++;
      if (waited > TIMEOUT) begin
        report("second write not taken after the response");
        awvalid_drive = 1'b0;
        wvalid_drive = 1'b0;
        return;
      end
    end while (!(awvalid && awready));
    awvalid_drive = 1'b0;
    wvalid_drive = 1'b0;
    wait_write_response(second_address);
  endtask

  task automatic read_behind_response(input logic [7:0] first_address, input logic [7:0] second_address,
                                      input int hold_cycles, output logic [31:0] first_data,
                                      output logic [31:0] second_data);
    int waited;
    first_data = '0;
    second_data = '0;
    araddr_drive = first_address;
    arvalid_drive = 1'b1;
    rready_drive = 1'b0;
    waited = 0;
    do begin
      @(posedge clk_lite);
      waited++;
      if (waited > TIMEOUT) begin
        report("first read not taken");
        return;
      end
    end while (!(arvalid && arready));
    araddr_drive = second_address;
    repeat (hold_cycles) begin
      @(posedge clk_lite);
      if (arready)
        report("second read taken while the first response waits");
    end
    if (!rvalid)
      report("first read response missing");
    first_data = rdata;
    rready_drive = 1'b1;
    waited = 0;
    do begin
      @(posedge clk_lite);
      waited++;
      if (waited > TIMEOUT) begin
        report("second read not taken after the response");
        arvalid_drive = 1'b0;
        return;
      end
    end while (!(arvalid && arready));
    arvalid_drive = 1'b0;
    do
      @(posedge clk_lite);
    while (!(rvalid && rready));
    second_data = rdata;
  endtask

endmodule
