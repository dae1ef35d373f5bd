// Kit cell models
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;

  reg enable_latched;

  // Open the latch while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

module INVx1_ASAP7_75t_L (Y, A);
  output Y;
  input  A;

  assign Y = ~A;

endmodule

module BUFx4_ASAP7_75t_L (Y, A);
  output Y;
  input  A;

  assign Y = A;

endmodule

module AND2x2_ASAP7_75t_L (Y, A, B);
  output Y;
  input  A;
  input  B;

  assign Y = A & B;

endmodule

module OR2x2_ASAP7_75t_L (Y, A, B);
  output Y;
  input  A;
  input  B;

  assign Y = A | B;

endmodule

module AO22x2_ASAP7_75t_L (Y, A1, A2, B1, B2);
  output Y;
  input  A1;
  input  A2;
  input  B1;
  input  B2;

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

module DFFASRHQNx1_ASAP7_75t_L (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input      D;
  input      RESETN;
  input      SETN;
  input      CLK;

  // Clear (QN high) and preset (QN low) act at once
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
