// Level check words. The 16 results of each level are folded into a parity
// word P and a word W that weights the result of tile k by x^(15-k) in
// GF(2^21) modulo x^21 + x^2 + 1. One running pair of words serves every
// level, the words of levels 2 and 1 wait in two holding stages, and with the
// pair's last level 0 result all six go to the registers that software reads.
module bma_level_check
  import bma_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 test_mode,

  // Results as the collector takes them
  input  logic                 taking,
  input  logic [1:0]           level,
  input  logic [3:0]           tile,
  input  logic [SAD_BITS-1:0]  sad,
  input  logic [LANE_BITS-1:0] lane,
  input  logic                 err,

  // Readable words, by level
  output logic [2:0][20:0]     level_parity,
  output logic [2:0][20:0]     level_weighted
);

  logic        first;
  logic        last;
  logic [20:0] result;
  logic [20:0] parity;
  logic [20:0] weighted;
  logic [20:0] weighted_times_x;
  logic [20:0] parity_next;
  logic [20:0] weighted_next;

  assign first = tile == 4'd0;
  assign last = tile == 4'(TILES - 1);
  assign result = {err, lane, sad};

  // Running words
  // Bit 20 shifted out of W comes back as x^2 + 1.
  assign weighted_times_x = {weighted[19:2], weighted[1] ^ weighted[20], weighted[0], weighted[20]};
  assign parity_next = (first ? 21'd0 : parity) ^ result;
  assign weighted_next = (first ? 21'd0 : weighted_times_x) ^ result;

  logic running_clk;

  bma_clock_gate u_running_gate (
    .clk(clk),
    .enable(taking),
    .test_mode(test_mode),
    .gated_clk(running_clk)
  );

  always_ff @(posedge running_clk) begin
    parity <= parity_next;
    weighted <= weighted_next;
  end

  // Levels 2 and 1 of this pair
  // The words shift at the end of levels 2 and 1, so that level 2 ends up in
  // entry 0 and level 1 in entry 1.
  logic        hold_clk;
  logic [20:0] held_parity [2];
  logic [20:0] held_weighted [2];

  bma_clock_gate u_hold_gate (
    .clk(clk),
    .enable(taking & last & (level != 2'd0)),
    .test_mode(test_mode),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_parity[0] <= held_parity[1];
    held_weighted[0] <= held_weighted[1];
    held_parity[1] <= parity_next;
    held_weighted[1] <= weighted_next;
  end

  // Readable words
  logic copy_clk;

  bma_clock_gate u_copy_gate (
    .clk(clk),
    .enable(rst | (taking & last & (level == 2'd0))),
    .test_mode(test_mode),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (rst) begin
      level_parity <= '0;
      level_weighted <= '0;
    end else begin
      level_parity <= {held_parity[0], held_parity[1], parity_next};
      level_weighted <= {held_weighted[0], held_weighted[1], weighted_next};
    end
  end

endmodule
