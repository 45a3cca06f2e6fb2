// Kernel starts and level gaps shared by the sequencer and the collector
package bma_seq_pkg;

  import bma_pkg::*;

  // Kernel start of a tile at a level, clamped into the line
  function automatic logic signed [KS_BITS-1:0] kernel_start(
    input logic [3:0] tile,
    input logic [1:0] level
  );
    logic [10:0] centre;
    logic signed [11:0] unclamped;
    logic signed [11:0] last;
    centre = {1'b0, tile, 6'd32} >> level;
    unclamped = $signed({1'b0, centre}) - 12'sd32;
    last = $signed(12'd1024 >> level) - 12'sd64;
    if (unclamped < 12'sd0) begin
      return '0;
    end
    if (unclamped > last) begin
      return last[KS_BITS-1:0];
    end
    return unclamped[KS_BITS-1:0];
  endfunction

  // Cycles from a level's eol to the next level's sol at the stream output
  // register. Tile k gets its next seed at T + 3k + 25 and must hold it before
  // its first needed beat, which passes it at S + bf + k. The earliest window
  // comes with the lowest seed of the level, -LANES at level 1 and -3 LANES at
  // level 0.
  function automatic int gap_before(input int level);
    int lowest_seed;
    int start;
    int window;
    int first_beat;
    int gap;
    int worst;
    lowest_seed = (level == 1) ? -LANES : -3 * LANES;
    worst = 0;
    for (int k = 1; k <= TILES; k++) begin
      start = int'(kernel_start(4'(k - 1), 2'(level)));
      window = start + lowest_seed - LANES / 2;
      first_beat = (window < start) ? window : start;
      if (first_beat < 0) begin
        first_beat = 0;
      end
      first_beat = first_beat / BEAT_SAMPLES;
      gap = 2 * k + TILE_LATENCY + 2 - first_beat;
      if (gap > worst) begin
        worst = gap;
      end
    end
    return worst;
  endfunction

endpackage
