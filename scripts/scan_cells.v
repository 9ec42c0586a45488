// Sequential cells of the kit for zero-delay netlist simulation
//
// The kit's own models switch a flop's output in the same time step as its
// clock. Where one flop's clock passes more buffers or a clock gate than its
// neighbour's, as behind a clock tree, it can then take the neighbour's new
// value, and a chain would look one flop short. These models give every flop
// output a 10 ps delay instead.

`timescale 1ns/1ps

`define SCAN_FLOP(name) \
module name (output reg QN, input D, SE, SI, CLK); \
  always @(posedge CLK) QN <= #0.01 ~(SE ? SI : D); \
endmodule

`define FLOP(name) \
module name (output reg QN, input D, CLK); \
  always @(posedge CLK) QN <= #0.01 ~D; \
endmodule

`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, SE, CLK); \
  reg open; \
  always @(CLK or ENA or SE) if (!CLK) open <= ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

// scan flops
`SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R)

// plain flops
`FLOP(DFFHQNx1_ASAP7_75t_R)
`FLOP(DFFHQNx2_ASAP7_75t_R)
`FLOP(DFFHQNx3_ASAP7_75t_R)

// clock gates
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)

// reset synchronizer flop
// As in the kit's Liberty, RESETN drives QN high and SETN drives it low,
// and SETN wins when both are low.
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      QN <= 1'b0;
    end else if (!RESETN) begin
      QN <= 1'b1;
    end else begin
      QN <= #0.01 ~D;
    end
  end
endmodule
