// Envelope of one I/Q sample: the larger magnitude plus 3/8 of the smaller
module bma_envelope (
  input  logic signed [7:0] i_sample,
  input  logic signed [7:0] q_sample,
  output logic        [7:0] envelope
);

  logic        i_sign;
  logic        q_sign;
  logic [6:0]  i_ones;
  logic [6:0]  q_ones;
  logic [7:0]  i_magnitude;
  logic [7:0]  q_magnitude;
  logic [10:0] i_larger_sum;
  logic [10:0] q_larger_sum;
  logic [7:0]  i_larger_envelope;
  logic [7:0]  q_larger_envelope;

  // One's complement magnitudes, with -128 giving 127 and its sign bit
  assign i_sign = i_sample[7];
  assign q_sign = q_sample[7];
  assign i_ones = i_sample[6:0] ^ {7{i_sign}};
  assign q_ones = q_sample[6:0] ^ {7{q_sign}};

  // The compare runs beside the sums instead of ahead of them
  assign i_magnitude = {1'b0, i_ones} + {7'd0, i_sign};
  assign q_magnitude = {1'b0, q_ones} + {7'd0, q_sign};

  // Both candidates as (8 larger + 3 smaller) / 8. The sign bits stand for the
  // +1 of each two's complement negation, weighted 8 and 3 with their sample.
  assign i_larger_sum = {1'b0, i_ones, 3'b000} + {4'd0, q_ones} + {3'd0, q_ones, 1'b0} + {7'd0, i_sign, 1'b0, q_sign, q_sign};
  assign q_larger_sum = {1'b0, q_ones, 3'b000} + {4'd0, i_ones} + {3'd0, i_ones, 1'b0} + {7'd0, q_sign, 1'b0, i_sign, i_sign};
  assign i_larger_envelope = 8'(i_larger_sum >> 3);
  assign q_larger_envelope = 8'(q_larger_sum >> 3);

  // Equal magnitudes give equal candidates
  assign envelope = (i_magnitude >= q_magnitude) ? i_larger_envelope : q_larger_envelope;

endmodule
