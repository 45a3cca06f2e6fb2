// Result collector. Results come back from the chain in tile order, 16 a
// level. At levels 2 and 1 each one turns the tile's seed into its next seed,
// which the sequencer registers in the following cycle, and at level 0 it
// gives the fine displacement to the phase side.
module bma_collector
  import bma_pkg::*;
  import bma_seq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          pair_start,

  // From tile 1
  input  logic                          up_res_valid,
  input  logic [SAD_BITS-1:0]           up_res_sad,
  input  logic [LANE_BITS-1:0]          up_res_lane,
  input  logic                          up_res_err,

  // Next seed, for the seed output register
  output logic                          next_seed_valid,
  output logic signed [KS_BITS-1:0]     next_seed_ks,
  output logic signed [OFFSET_BITS-1:0] next_seed_offset,

  // Phase side
  output logic                          fine_valid,
  output logic signed [8:0]             fine_disp,
  output logic [SAD_BITS-1:0]           fine_sad,
  output logic                          pair_error,
  output logic                          pair_error_final,

  // Register file and level check
  output logic                          seed_error,
  output logic                          result_taken,
  output logic [1:0]                    result_level,
  output logic [3:0]                    result_tile,
  output logic [SAD_BITS-1:0]           result_sad,
  output logic [LANE_BITS-1:0]          result_lane,
  output logic                          result_err
);

  // Result input register, no logic between it and tile 1
  logic res_valid_q;
  logic [SAD_BITS-1:0] res_sad_q;
  logic [LANE_BITS-1:0] res_lane_q;
  logic res_err_q;

  always_ff @(posedge clk) begin
    res_valid_q <= up_res_valid;
    res_sad_q <= up_res_sad;
    res_lane_q <= up_res_lane;
    res_err_q <= up_res_err;
  end

  // Position in the pair
  logic active_q;
  logic [1:0] level_q;
  logic [3:0] tile_q;
  logic taking;
  logic last_tile;

  assign taking = res_valid_q && active_q;
  assign last_tile = tile_q == 4'(TILES - 1);

  assign result_taken = taking;
  assign result_level = level_q;
  assign result_tile = tile_q;
  assign result_sad = res_sad_q;
  assign result_lane = res_lane_q;
  assign result_err = res_err_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
      level_q <= 2'd2;
      tile_q <= '0;
    end else if (pair_start) begin
      active_q <= 1'b1;
      level_q <= 2'd2;
      tile_q <= '0;
    end else if (taking) begin
      tile_q <= tile_q + 4'd1;
      if (last_tile) begin
        level_q <= level_q - 2'd1;
        if (level_q == 2'd0) begin
          active_q <= 1'b0;
        end
      end
    end
  end

  // Seed arithmetic. Every seed is twice the last level's displacement, so
  // the table keeps the displacement and the seed is the entry shifted left.
  localparam logic signed [9:0] HALF_LANES = 10'(LANES / 2);

  logic signed [7:0] halves_q [TILES];
  logic signed [9:0] seed;
  logic signed [9:0] lag;
  logic signed [9:0] displacement;
  logic signed [9:0] doubled;

  assign seed = 10'(halves_q[0]) <<< 1;
  assign lag = $signed(10'(res_lane_q)) - HALF_LANES;
  assign displacement = seed + lag;
  assign doubled = displacement <<< 1;

  always_ff @(posedge clk) begin
    if (rst || pair_start) begin
      for (int tile = 0; tile < TILES; tile++) begin
        halves_q[tile] <= '0;
      end
    end else if (taking) begin
      for (int tile = 0; tile < TILES - 1; tile++) begin
        halves_q[tile] <= halves_q[tile+1];
      end
      halves_q[TILES-1] <= displacement[7:0];
    end
  end

  // Next level's seed, registered by the sequencer
  assign next_seed_valid = taking && level_q != 2'd0;
  assign next_seed_ks = kernel_start(tile_q, level_q - 2'd1);
  assign next_seed_offset = OFFSET_BITS'(doubled - HALF_LANES);

  // Fine results
  always_ff @(posedge clk) begin
    if (rst) begin
      fine_valid <= 1'b0;
    end else begin
      fine_valid <= taking && level_q == 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (taking && level_q == 2'd0) begin
      fine_disp <= displacement[8:0];
      fine_sad <= res_sad_q;
    end
  end

  // Error flags of the pair
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_error <= 1'b0;
      pair_error_final <= 1'b0;
      seed_error <= 1'b0;
    end else begin
      seed_error <= taking && res_err_q;
      if (pair_start) begin
        pair_error <= 1'b0;
        pair_error_final <= 1'b0;
      end else if (taking) begin
        if (res_err_q) begin
          pair_error <= 1'b1;
        end
        if (level_q == 2'd0 && last_tile) begin
          pair_error_final <= 1'b1;
        end
      end
    end
  end

endmodule
