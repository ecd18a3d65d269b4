module vre_slice_pair (
  input  logic           clk,
  input  logic [3:0]     ce,
  input  logic [3:0]     we,
  input  logic [31:0]    addr,
  input  logic [255:0]   write_data,
  output logic [1023:0]  read_data
);

  vre_ram_256x256 u_pair0_even (
    .clock      (clk),
    .enable     (ce[0]),
    .write      (we[0]),
    .address    (addr[7:0]),
    .write_data (write_data),
    .read_data  (read_data[255:0])
  );

  vre_ram_256x256 u_pair0_odd (
    .clock      (clk),
    .enable     (ce[1]),
    .write      (we[1]),
    .address    (addr[15:8]),
    .write_data (write_data),
    .read_data  (read_data[511:256])
  );

  vre_ram_256x256 u_pair1_even (
    .clock      (clk),
    .enable     (ce[2]),
    .write      (we[2]),
    .address    (addr[23:16]),
    .write_data (write_data),
    .read_data  (read_data[767:512])
  );

  vre_ram_256x256 u_pair1_odd (
    .clock      (clk),
    .enable     (ce[3]),
    .write      (we[3]),
    .address    (addr[31:24]),
    .write_data (write_data),
    .read_data  (read_data[1023:768])
  );

endmodule
