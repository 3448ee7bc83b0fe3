// Two-clock 128 x 64 register file for the fill and writeback FIFOs.
module hsb_fifo_ram (
  input  logic        scan_en,
  input  logic        wclk,
  input  logic        wclk_enable,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        rclk,
  input  logic        rclk_enable,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata
);

  // CLOCK GATES
  logic wclk_gated;
  logic rclk_gated;

  hsb_clock_gate u_write_gate (
    .clk         (wclk),
    .enable      (wclk_enable),
    .test_enable (scan_en),
    .gclk        (wclk_gated)
  );

  hsb_clock_gate u_read_gate (
    .clk         (rclk),
    .enable      (rclk_enable),
    .test_enable (scan_en),
    .gclk        (rclk_gated)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (wclk_gated),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk_gated),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
