// Sequential cell models for netlist simulation

// The kit's sequential models are tables whose outputs change in the same region as their clock, so that in a
// zero-delay simulation a flop behind a clock gate takes the new value of a flop before the gate. These models
// give the same functions with nonblocking updates, and the kit's combinational models are used as they are.

module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK);
  always_ff @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, input logic RESETN, input logic SETN, input logic CLK);
  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
  end
endmodule

// Latch the enable while the clock is low
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
