// Four tag arrays, one per way, sharing one address.
module hsb_tag_ram (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           read,          // all four ways
  input  logic [3:0]     write,         // per way
  input  logic [5:0]     addr,
  input  logic [27:0]    wdata,
  output logic [111:0]   rdata          // way w at [28w+27:28w]
);

  // CLOCK GATES
  logic [3:0] way_clk;

  for (genvar w = 0; w < 4; w++) begin : g_gate
    hsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (read | write[w] | !rst_n),
      .test_enable (scan_en),
      .gclk        (way_clk[w])
    );
  end

  fakeram7_64x28 u_way0 (
    .clk     (way_clk[0]),
    .ce_in   (read | write[0]),
    .we_in   (write[0]),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata[27:0])
  );

  fakeram7_64x28 u_way1 (
    .clk     (way_clk[1]),
    .ce_in   (read | write[1]),
    .we_in   (write[1]),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata[55:28])
  );

  fakeram7_64x28 u_way2 (
    .clk     (way_clk[2]),
    .ce_in   (read | write[2]),
    .we_in   (write[2]),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata[83:56])
  );

  fakeram7_64x28 u_way3 (
    .clk     (way_clk[3]),
    .ce_in   (read | write[3]),
    .we_in   (write[3]),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata[111:84])
  );

endmodule
