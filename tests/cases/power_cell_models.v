// Sequential kit cells for zero-delay netlist simulation in Verilator
`timescale 1ns/1ps

// The kit's sequential models are built on primitive tables, which Verilator evaluates as
// blocking updates, so a flop takes its neighbour's new value on the same edge. These models
// update with nonblocking assignments instead. Only the flow's sequential cells are here.

// Scan flops
module SDFHx1_ASAP7_75t_R (
  output logic QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  always @(posedge CLK) QN <= ~(SE ? SI : D);

endmodule

module SDFHx2_ASAP7_75t_R (
  output logic QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  always @(posedge CLK) QN <= ~(SE ? SI : D);

endmodule

module SDFHx3_ASAP7_75t_R (
  output logic QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  always @(posedge CLK) QN <= ~(SE ? SI : D);

endmodule

module SDFHx4_ASAP7_75t_R (
  output logic QN,
  input  D,
  input  SE,
  input  SI,
  input  CLK
);

  always @(posedge CLK) QN <= ~(SE ? SI : D);

endmodule

// Plain flops
module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  D,
  input  CLK
);

  always @(posedge CLK) QN <= ~D;

endmodule

module DFFHQNx2_ASAP7_75t_R (
  output logic QN,
  input  D,
  input  CLK
);

  always @(posedge CLK) QN <= ~D;

endmodule

module DFFHQNx3_ASAP7_75t_R (
  output logic QN,
  input  D,
  input  CLK
);

  always @(posedge CLK) QN <= ~D;

endmodule

// Reset with set, reset winning as in the kit's table
module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  D,
  input  RESETN,
  input  SETN,
  input  CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;

endmodule

// Clock gates
// The latch loads with a nonblocking assignment, so flops on the gated clock see its old value.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  logic enable;

  always @(CLK or ENA or SE)
    if (!CLK) enable <= ENA | SE;

  assign GCLK = CLK & enable;

endmodule

module ICGx4_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  logic enable;

  always @(CLK or ENA or SE)
    if (!CLK) enable <= ENA | SE;

  assign GCLK = CLK & enable;

endmodule

module ICGx8DC_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  logic enable;

  always @(CLK or ENA or SE)
    if (!CLK) enable <= ENA | SE;

  assign GCLK = CLK & enable;

endmodule
