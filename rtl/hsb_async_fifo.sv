// Two-clock 128 x 64 FIFO on the register file macro, with Gray pointers and a first-word fall-through output.
module hsb_async_fifo (
  input  logic        scan_en,

  // Write side
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        wr_clear,
  input  logic        wr_valid,
  output logic        wr_ready,
  input  logic [63:0] wr_data,

  // Read side
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  input  logic        rd_clear,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [63:0] rd_data
);

  // The pointers have no reset. A domain reset only stops its own side until the next clear, so
  // the other side never sees the pointers move. Each side is cleared by the flush handshake while
  // the other side is stopped.

  // WRITE SIDE
  logic [7:0] rd_gray_q;
  logic [7:0] wr_binary_q;
  logic [7:0] wr_gray_q;
  logic [7:0] rd_gray_on_wr;
  logic [7:0] wr_binary_next;
  logic wr_active_q;
  logic full;
  logic push;

  hsb_sync #(
    .WIDTH  (8),
    .STAGES (2)
  ) u_sync_rd_pointer (
    .clk (wr_clk),
    .d   (rd_gray_q),
    .q   (rd_gray_on_wr)
  );

  assign full = wr_gray_q == {~rd_gray_on_wr[7:6], rd_gray_on_wr[5:0]};
  assign wr_ready = wr_active_q & ~wr_clear & ~full;
  assign push = wr_valid & wr_ready;
  assign wr_binary_next = wr_binary_q + 8'd1;

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_active_q <= 1'b0;
    end else if (wr_clear) begin
      wr_active_q <= 1'b1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_binary_q <= 8'd0;
      wr_gray_q <= 8'd0;
    end else if (push) begin
      wr_binary_q <= wr_binary_next;
      wr_gray_q <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // STORAGE
  // The macro keeps rdata_out while ren_in is low, so its output serves as the first read stage.
  logic ram_read;
  logic [63:0] ram_data;
  logic [7:0] rd_binary_q;

  // Each side's clock runs only for its request, and throughout its reset.
  hsb_fifo_ram u_ram (
    .scan_en     (scan_en),
    .wclk        (wr_clk),
    .wclk_enable (wr_valid | !wr_rst_n),
    .wen         (push),
    .waddr       (wr_binary_q[6:0]),
    .wdata       (wr_data),
    .rclk        (rd_clk),
    .rclk_enable (ram_read | !rd_rst_n),
    .ren         (ram_read),
    .raddr       (rd_binary_q[6:0]),
    .rdata       (ram_data)
  );

  // READ SIDE
  // Two output registers follow the macro. It is read from registered state only, so rd_ready
  // reaches no macro pin.
  logic [7:0] wr_gray_on_rd;
  logic [7:0] rd_binary_next;
  logic rd_active_q;
  logic stored;
  logic ram_valid_q;
  logic head_valid_q;
  logic second_valid_q;
  logic [63:0] head_q;
  logic [63:0] second_q;
  logic pop;
  logic move;

  hsb_sync #(
    .WIDTH  (8),
    .STAGES (2)
  ) u_sync_wr_pointer (
    .clk (rd_clk),
    .d   (wr_gray_q),
    .q   (wr_gray_on_rd)
  );

  assign stored = rd_active_q & ~rd_clear & (rd_gray_q != wr_gray_on_rd);
  assign ram_read = stored & ~(ram_valid_q & head_valid_q & second_valid_q);
  assign move = ram_valid_q & ~(head_valid_q & second_valid_q);
  assign pop = head_valid_q & rd_ready;
  assign rd_binary_next = rd_binary_q + 8'd1;

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_active_q <= 1'b0;
    end else if (rd_clear) begin
      rd_active_q <= 1'b1;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_binary_q <= 8'd0;
      rd_gray_q <= 8'd0;
    end else if (ram_read) begin
      rd_binary_q <= rd_binary_next;
      rd_gray_q <= rd_binary_next ^ (rd_binary_next >> 1);
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n || rd_clear) begin
      ram_valid_q <= 1'b0;
      head_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
    end else begin
      ram_valid_q <= ram_read | (ram_valid_q & ~move);
      if (pop) begin
        head_valid_q <= second_valid_q | move;
        second_valid_q <= second_valid_q & move;
      end else if (move) begin
        head_valid_q <= 1'b1;
        second_valid_q <= head_valid_q;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (pop) begin
      head_q <= second_valid_q ? second_q : ram_data;
    end else if (move & ~head_valid_q) begin
      head_q <= ram_data;
    end
    if (move & (pop ? second_valid_q : head_valid_q)) begin
      second_q <= ram_data;
    end
  end

  assign rd_valid = head_valid_q;
  assign rd_data = head_q;

endmodule
