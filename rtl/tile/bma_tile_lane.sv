// One SAD lane: four absolute differences a cycle, two pair sums and the
// 14-bit accumulator, one register stage each. The first sum of a search
// replaces the accumulator instead of adding to it.
module bma_tile_lane (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        first,
  input  logic [31:0] kernel,
  input  logic [31:0] window,
  output logic [13:0] sad
);

  logic       gated_clk;
  logic [8:0] forward [4];
  logic [7:0] backward [4];
  logic [7:0] distance [4];
  logic [8:0] pair [2];
  logic [13:0] carried;

  bma_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  // Absolute differences; both subtractions run side by side
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      forward[q] = {1'b0, kernel[8*q +: 8]} - {1'b0, window[8*q +: 8]};
      backward[q] = window[8*q +: 8] - kernel[8*q +: 8];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int q = 0; q < 4; q++) begin
      distance[q] <= forward[q][8] ? backward[q] : forward[q][7:0];
    end
  end

  // Pair sums
  always_ff @(posedge gated_clk) begin
    pair[0] <= {1'b0, distance[0]} + {1'b0, distance[1]};
    pair[1] <= {1'b0, distance[2]} + {1'b0, distance[3]};
  end

  // Accumulator
  assign carried = first ? 14'd0 : sad;

  always_ff @(posedge gated_clk) begin
    sad <= carried + {5'd0, pair[0]} + {5'd0, pair[1]};
  end

endmodule
