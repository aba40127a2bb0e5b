// The kit's models are written with primitives that the two-state simulator
// does not take, so the three cells that the RTL instantiates are modelled here.
module sg13g2_dfrbp_1 (output logic Q, output logic Q_N, input logic CLK, input logic D, input logic RESET_B);
  always_ff @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
  assign Q_N = ~Q;
endmodule

module sg13g2_slgcp_1 (output logic GCLK, input logic CLK, input logic GATE, input logic SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_mux2_2 (output logic X, input logic A0, input logic A1, input logic S);
  assign X = S ? A1 : A0;
endmodule
