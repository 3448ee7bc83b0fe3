// Eight single-port data banks, banks 0 to 3 in the west leg and 4 to 7 in the south leg.
module hsb_data_bank (
  input  logic           clk,
  input  logic           scan_en,
  input  logic [7:0]     clock_enable,  // a superset of enable, from registers only
  input  logic [7:0]     enable,
  input  logic [7:0]     write,
  input  logic [63:0]    addr,          // {set, way} of each bank
  input  logic [1023:0]  wdata,
  output logic [1023:0]  rdata
);

  // CLOCK GATES
  // Each bank has a gate of its own at its clock pin, which the tree builder
  // puts in the place of the bank's leaf buffer.
  logic [7:0] bank_clk;

  for (genvar b = 0; b < 8; b++) begin : g_gate
    hsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (clock_enable[b]),
      .test_enable (scan_en),
      .gclk        (bank_clk[b])
    );
  end

  // WEST LEG
  fakeram_256x128 u_bank0 (
    .clk     (bank_clk[0]),
    .ce_in   (enable[0]),
    .we_in   (write[0]),
    .addr_in (addr[7:0]),
    .wd_in   (wdata[127:0]),
    .rd_out  (rdata[127:0])
  );

  fakeram_256x128 u_bank1 (
    .clk     (bank_clk[1]),
    .ce_in   (enable[1]),
    .we_in   (write[1]),
    .addr_in (addr[15:8]),
    .wd_in   (wdata[255:128]),
    .rd_out  (rdata[255:128])
  );

  fakeram_256x128 u_bank2 (
    .clk     (bank_clk[2]),
    .ce_in   (enable[2]),
    .we_in   (write[2]),
    .addr_in (addr[23:16]),
    .wd_in   (wdata[383:256]),
    .rd_out  (rdata[383:256])
  );

  fakeram_256x128 u_bank3 (
    .clk     (bank_clk[3]),
    .ce_in   (enable[3]),
    .we_in   (write[3]),
    .addr_in (addr[31:24]),
    .wd_in   (wdata[511:384]),
    .rd_out  (rdata[511:384])
  );

  // SOUTH LEG
  fakeram_256x128 u_bank4 (
    .clk     (bank_clk[4]),
    .ce_in   (enable[4]),
    .we_in   (write[4]),
    .addr_in (addr[39:32]),
    .wd_in   (wdata[639:512]),
    .rd_out  (rdata[639:512])
  );

  fakeram_256x128 u_bank5 (
    .clk     (bank_clk[5]),
    .ce_in   (enable[5]),
    .we_in   (write[5]),
    .addr_in (addr[47:40]),
    .wd_in   (wdata[767:640]),
    .rd_out  (rdata[767:640])
  );

  fakeram_256x128 u_bank6 (
    .clk     (bank_clk[6]),
    .ce_in   (enable[6]),
    .we_in   (write[6]),
    .addr_in (addr[55:48]),
    .wd_in   (wdata[895:768]),
    .rd_out  (rdata[895:768])
  );

  fakeram_256x128 u_bank7 (
    .clk     (bank_clk[7]),
    .ce_in   (enable[7]),
    .we_in   (write[7]),
    .addr_in (addr[63:56]),
    .wd_in   (wdata[1023:896]),
    .rd_out  (rdata[1023:896])
  );

endmodule
