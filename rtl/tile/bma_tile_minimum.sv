// Pipelined minimum over the lane sums, the lower lane winning a tie. LEVELS
// levels of nodes reduce the LANES sums to one; every level but the last is
// registered on its own gated clock, and the last one feeds the tile's result
// register directly. Where binary levels alone cannot cover LANES, the first
// level takes four sums a node.
module bma_tile_minimum #(
  parameter int LANES = 32,
  parameter int LEVELS = 5
) (
  input  logic                     clk,
  input  logic                     test_mode,
  input  logic [LEVELS-2:0]        load,
  input  logic [14*LANES-1:0]      sums,
  output logic [13:0]              best,
  output logic [$clog2(LANES)-1:0] lane
);

  function automatic int radix(int level);
    if (level == 0 && LANES > (1 << LEVELS)) begin
      return 4;
    end
    return 2;
  endfunction

  // Candidates that enter a level
  function automatic int count(int level);
    int candidates;
    candidates = LANES;
    for (int i = 0; i < level; i++) begin
      candidates = (candidates + radix(i) - 1) / radix(i);
    end
    return candidates;
  endfunction

  // Lane bits that the candidates of a level carry
  function automatic int depth(int level);
    int bits;
    bits = 0;
    for (int i = 0; i < level; i++) begin
      bits = bits + $clog2(radix(i));
    end
    return bits;
  endfunction

  if (count(LEVELS) != 1 || depth(LEVELS) != $clog2(LANES)) begin : g_size_check
    $error("bma_tile_minimum: LANES = %0d does not fit %0d levels", LANES, LEVELS);
  end

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int INPUTS = count(level);
    localparam int NODES = count(level + 1);
    localparam int RADIX = radix(level);
    localparam int STEP = $clog2(RADIX);
    localparam int INNER = depth(level);
    localparam int OUTER = depth(level + 1);

    logic [14*INPUTS-1:0]   sad_in;
    logic [14*NODES-1:0]    sad_out;
    logic [OUTER*NODES-1:0] lane_out;
    logic [14*NODES-1:0]    sad_kept;
    logic [OUTER*NODES-1:0] lane_kept;

    if (level == 0) begin : g_source
      assign sad_in = sums;
    end else begin : g_source
      logic [INNER*INPUTS-1:0] lane_in;

      assign sad_in = g_level[level-1].sad_kept;
      assign lane_in = g_level[level-1].lane_kept;
    end

    for (genvar n = 0; n < NODES; n++) begin : g_node
      localparam int WAYS = (INPUTS - RADIX * n < RADIX) ? INPUTS - RADIX * n : RADIX;

      logic [13:0]     node_best;
      logic [WAYS-1:0] winner;
      logic [STEP-1:0] index;

      bma_tile_min_node #(
        .WAYS(WAYS)
      ) u_node (
        .sad(sad_in[14*RADIX*n +: 14*WAYS]),
        .best(node_best),
        .winner(winner)
      );

      always_comb begin
        index = '0;
        for (int i = 0; i < WAYS; i++) begin
          index = index | ({STEP{winner[i]}} & STEP'(i));
        end
      end

      assign sad_out[14*n +: 14] = node_best;

      if (INNER == 0) begin : g_lane
        assign lane_out[OUTER*n +: OUTER] = index;
      end else begin : g_lane
        logic [INNER-1:0] below;

        always_comb begin
          below = '0;
          for (int i = 0; i < WAYS; i++) begin
            below = below | ({INNER{winner[i]}} & g_source.lane_in[INNER*(RADIX*n+i) +: INNER]);
          end
        end

        assign lane_out[OUTER*n +: OUTER] = {index, below};
      end
    end

    if (level < LEVELS - 1) begin : g_stage
      logic gated_clk;

      bma_clock_gate u_gate (
        .clk(clk),
        .enable(load[level]),
        .test_mode(test_mode),
        .gated_clk(gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        sad_kept <= sad_out;
        lane_kept <= lane_out;
      end
    end else begin : g_stage
      assign sad_kept = sad_out;
      assign lane_kept = lane_out;
    end
  end

  assign best = g_level[LEVELS-1].sad_kept;
  assign lane = g_level[LEVELS-1].lane_kept;

endmodule
