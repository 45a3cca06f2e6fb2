// Simulation models of the kit's spare cells in both flavours, for the
// project's own simulations; sign-off supplies its own model of kit cells.

module INVx1_ASAP7_75t_R (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule

module INVx4_ASAP7_75t_R (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule

module BUFx2_ASAP7_75t_R (
  output Y,
  input  A
);

  assign Y = A;

endmodule

module BUFx4_ASAP7_75t_R (
  output Y,
  input  A
);

  assign Y = A;

endmodule

module NAND2x1_ASAP7_75t_R (
  output Y,
  input  A,
  input  B
);

  assign Y = ~(A & B);

endmodule

module NOR2x1_ASAP7_75t_R (
  output Y,
  input  A,
  input  B
);

  assign Y = ~(A | B);

endmodule

module AOI21x1_ASAP7_75t_R (
  output Y,
  input  A1,
  input  A2,
  input  B
);

  assign Y = ~((A1 & A2) | B);

endmodule

module OAI21x1_ASAP7_75t_R (
  output Y,
  input  A1,
  input  A2,
  input  B
);

  assign Y = ~((A1 | A2) & B);

endmodule

module XOR2x2_ASAP7_75t_R (
  output Y,
  input  A,
  input  B
);

  assign Y = A ^ B;

endmodule

module DFFHQNx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      CLK
);

  always @(posedge CLK) begin
    QN <= ~D;
  end

endmodule

module INVx1_ASAP7_75t_L (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule

module INVx4_ASAP7_75t_L (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule

module BUFx2_ASAP7_75t_L (
  output Y,
  input  A
);

  assign Y = A;

endmodule

module BUFx4_ASAP7_75t_L (
  output Y,
  input  A
);

  assign Y = A;

endmodule

module NAND2x1_ASAP7_75t_L (
  output Y,
  input  A,
  input  B
);

  assign Y = ~(A & B);

endmodule

module NOR2x1_ASAP7_75t_L (
  output Y,
  input  A,
  input  B
);

  assign Y = ~(A | B);

endmodule

module AOI21x1_ASAP7_75t_L (
  output Y,
  input  A1,
  input  A2,
  input  B
);

  assign Y = ~((A1 & A2) | B);

endmodule

module OAI21x1_ASAP7_75t_L (
  output Y,
  input  A1,
  input  A2,
  input  B
);

  assign Y = ~((A1 | A2) & B);

endmodule

module XOR2x2_ASAP7_75t_L (
  output Y,
  input  A,
  input  B
);

  assign Y = A ^ B;

endmodule

module DFFHQNx1_ASAP7_75t_L (
  output reg QN,
  input      D,
  input      CLK
);

  always @(posedge CLK) begin
    QN <= ~D;
  end

endmodule
