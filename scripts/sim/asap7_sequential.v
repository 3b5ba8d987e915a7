// ASAP7 sequential cells for Verilator

`timescale 1ns/10ps

// The kit's models build the sequential cells from UDP tables, and in a
// compiled simulation those let one flop see the new output of another on
// the same edge. These models give the same functions with plain edge and
// latch processes. DFFHQN comes from the platform's dff.v.

// Model the scan flop, QN only
`define SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

// Model the flop with asynchronous reset and set, set winning
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
  end
endmodule

// Model the latches, transparent while CLK is low or high
`define LOW_LATCH(name) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(CLK or D) if (!CLK) Q = D; \
endmodule

`define HIGH_LATCH(name) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(CLK or D) if (CLK) Q = D; \
endmodule

`LOW_LATCH(DLLx1_ASAP7_75t_R)
`LOW_LATCH(DLLx2_ASAP7_75t_R)
`LOW_LATCH(DLLx3_ASAP7_75t_R)
`HIGH_LATCH(DHLx1_ASAP7_75t_R)
`HIGH_LATCH(DHLx2_ASAP7_75t_R)
`HIGH_LATCH(DHLx3_ASAP7_75t_R)

// Model the clock gate, enable latched while CLK is low
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
