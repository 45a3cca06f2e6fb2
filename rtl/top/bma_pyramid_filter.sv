// Five-tap [1 4 6 4 1] / 16 filter, rounded half up
module bma_pyramid_filter (
  input  logic [7:0] tap0,
  input  logic [7:0] tap1,
  input  logic [7:0] tap2,
  input  logic [7:0] tap3,
  input  logic [7:0] tap4,
  output logic [7:0] result
);

  logic [11:0] outer;
  logic [11:0] inner;
  logic [11:0] centre;
  logic [11:0] sum;

  // Weighted taps
  assign outer = {4'd0, tap0} + {4'd0, tap4} + 12'd8;
  assign inner = {2'd0, tap1, 2'd0} + {2'd0, tap3, 2'd0};
  assign centre = {2'd0, tap2, 2'd0} + {3'd0, tap2, 1'b0};

  // A sum of at most 16 x 176 + 8 fits in 12 bits
  assign sum = outer + inner + centre;
  assign result = 8'(sum >> 4);

endmodule
