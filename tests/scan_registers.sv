// Register and clock-gate cells for netlist simulation
//
// Each register updates with a nonblocking assignment, so that every clock buffer settles before any
// register output moves. The kit's own models update from a primitive at once, and a register behind
// a deeper branch of a zero-delay clock tree then takes its neighbour's new value.

module SDFHx1_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output logic QN, input logic D, SE, SI, CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module DFFHQNx1_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx3_ASAP7_75t_R (output logic QN, input logic D, CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

// Clear and set are active low, and clear wins
module DFFASRHQNx1_ASAP7_75t_R (output logic QN, input logic D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= ~D;
    end
  end
endmodule

// Clock gate: the enable, or the test enable, is latched while the clock is low
module ICGx4_ASAP7_75t_R (output logic GCLK, input logic ENA, SE, CLK);
  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  assign GCLK = CLK & enabled;
endmodule
