// Zero-delay models of the ASAP7 sequential cells for Verilator, in place of the kit's UDP tables.

// FLIP-FLOPS
`define POWER_ESTIMATE_FLOP(cell, edge_name, output_name, value) \
module cell (output_name, D, CLK); \
  output reg output_name; \
  input D, CLK; \
  always @(edge_name CLK) output_name <= value; \
endmodule

`define POWER_ESTIMATE_SCAN_FLOP(cell, edge_name) \
module cell (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(edge_name CLK) QN <= ~(SE ? SI : D); \
endmodule

`POWER_ESTIMATE_FLOP(DFFHQNx1_ASAP7_75t_L, posedge, QN, ~D)
`POWER_ESTIMATE_FLOP(DFFHQNx2_ASAP7_75t_L, posedge, QN, ~D)
`POWER_ESTIMATE_FLOP(DFFHQNx3_ASAP7_75t_L, posedge, QN, ~D)
`POWER_ESTIMATE_FLOP(DFFHQx4_ASAP7_75t_L, posedge, Q, D)
`POWER_ESTIMATE_FLOP(DFFLQNx1_ASAP7_75t_L, negedge, QN, ~D)
`POWER_ESTIMATE_FLOP(DFFLQNx2_ASAP7_75t_L, negedge, QN, ~D)
`POWER_ESTIMATE_FLOP(DFFLQNx3_ASAP7_75t_L, negedge, QN, ~D)
`POWER_ESTIMATE_FLOP(DFFLQx4_ASAP7_75t_L, negedge, Q, D)

`POWER_ESTIMATE_SCAN_FLOP(SDFHx1_ASAP7_75t_L, posedge)
`POWER_ESTIMATE_SCAN_FLOP(SDFHx2_ASAP7_75t_L, posedge)
`POWER_ESTIMATE_SCAN_FLOP(SDFHx3_ASAP7_75t_L, posedge)
`POWER_ESTIMATE_SCAN_FLOP(SDFHx4_ASAP7_75t_L, posedge)
`POWER_ESTIMATE_SCAN_FLOP(SDFLx1_ASAP7_75t_L, negedge)
`POWER_ESTIMATE_SCAN_FLOP(SDFLx2_ASAP7_75t_L, negedge)
`POWER_ESTIMATE_SCAN_FLOP(SDFLx3_ASAP7_75t_L, negedge)
`POWER_ESTIMATE_SCAN_FLOP(SDFLx4_ASAP7_75t_L, negedge)

// The kit's table lets SETN win when both are low.
module DFFASRHQNx1_ASAP7_75t_L (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
  end
endmodule

// LATCHES
`define POWER_ESTIMATE_LATCH(cell, open_level) \
module cell (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always_latch if (CLK == open_level) Q = D; \
endmodule

`POWER_ESTIMATE_LATCH(DHLx1_ASAP7_75t_L, 1'b1)
`POWER_ESTIMATE_LATCH(DHLx2_ASAP7_75t_L, 1'b1)
`POWER_ESTIMATE_LATCH(DHLx3_ASAP7_75t_L, 1'b1)
`POWER_ESTIMATE_LATCH(DLLx1_ASAP7_75t_L, 1'b0)
`POWER_ESTIMATE_LATCH(DLLx2_ASAP7_75t_L, 1'b0)
`POWER_ESTIMATE_LATCH(DLLx3_ASAP7_75t_L, 1'b0)

// CLOCK GATES
// The enable latch is open while CLK is low, so a gated flop sees the enable of the cycle before its edge.
`define POWER_ESTIMATE_CLOCK_GATE(cell) \
module cell (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable_latch; \
  always_latch if (!CLK) enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`POWER_ESTIMATE_CLOCK_GATE(ICGx1_ASAP7_75t_L)
`POWER_ESTIMATE_CLOCK_GATE(ICGx2_ASAP7_75t_L)
`POWER_ESTIMATE_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_L)
`POWER_ESTIMATE_CLOCK_GATE(ICGx3_ASAP7_75t_L)
`POWER_ESTIMATE_CLOCK_GATE(ICGx4DC_ASAP7_75t_L)
`POWER_ESTIMATE_CLOCK_GATE(ICGx4_ASAP7_75t_L)
`POWER_ESTIMATE_CLOCK_GATE(ICGx5_ASAP7_75t_L)
`POWER_ESTIMATE_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_L)
`POWER_ESTIMATE_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_L)
`POWER_ESTIMATE_CLOCK_GATE(ICGx8DC_ASAP7_75t_L)
