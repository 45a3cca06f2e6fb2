// Level sequencer. A line pair starts when a stored pair waits, the output
// buffer is empty and no pair is in progress. We send the 16 level 2 seeds,
// then read levels 2, 1 and 0 from the memories with the computed gaps between
// them, and release the bank once the correlator has issued its last read.
module bma_sequencer
  import bma_pkg::*;
  import bma_seq_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // Banks
  input  logic                          pr_ready,
  output logic                          pr_start,
  output logic                          pr_done,
  output logic                          rd_coarse,
  output logic [7:0]                    rd_coarse_addr,
  input  logic [63:0]                   rd_coarse_data,
  output logic                          rd_fine,
  output logic [7:0]                    rd_fine_pre_addr,
  output logic [7:0]                    rd_fine_post_addr,
  input  logic [63:0]                   rd_fine_pre_data,
  input  logic [63:0]                   rd_fine_post_data,

  // Register file and phase side
  input  logic                          out_empty,
  input  logic                          corr_done,
  input  logic                          pair_done,
  output logic                          pair_start,
  output logic                          processing,

  // Next seeds from the collector
  input  logic                          next_seed_valid,
  input  logic signed [KS_BITS-1:0]     next_seed_ks,
  input  logic signed [OFFSET_BITS-1:0] next_seed_offset,

  // Stream and seed output registers
  output logic                          strm_valid,
  output logic                          strm_sol,
  output logic                          strm_eol,
  output logic [31:0]                   strm_pre,
  output logic [31:0]                   strm_post,
  output logic                          seed_valid,
  output logic signed [KS_BITS-1:0]     seed_ks,
  output logic signed [OFFSET_BITS-1:0] seed_offset
);

  localparam int GAP_L1 = gap_before(1);
  localparam int GAP_L0 = gap_before(0);

  // Read request register to stream output register. Every beat takes the
  // same time, so the gaps are kept in the read schedule itself.
  localparam int STREAM_DELAY = SRAM_LATENCY + 3;

  // The level 2 sol must reach the stream output register in the cycle after
  // the last level 2 seed, TILES + 1 cycles after pair_start. The first read
  // request is registered one cycle after its slot is chosen.
  localparam int LEAD_CYCLES = TILES - STREAM_DELAY;

  localparam logic [1:0] KIND_COARSE_PRE = 2'd0;
  localparam logic [1:0] KIND_COARSE_POST = 2'd1;
  localparam logic [1:0] KIND_FINE = 2'd2;

  localparam logic signed [OFFSET_BITS-1:0] CENTRE_OFFSET = OFFSET_BITS'(-(LANES / 2));

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    STREAM,
    GAP,
    FINISH
  } state_t;

  state_t state_q;
  logic [1:0] level_q;
  logic [7:0] slot_q;
  logic [5:0] wait_q;
  logic corr_seen_q;
  logic done_seen_q;

  logic start;
  logic [7:0] last_slot;
  logic last_of_level;
  logic pair_finished;

  assign start = state_q == IDLE && pr_ready && out_empty;
  assign last_slot = 8'((256 >> level_q) - 1);
  assign last_of_level = slot_q == last_slot;
  assign pair_finished = (corr_seen_q || corr_done) && (done_seen_q || pair_done);

  // Pair and level schedule
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      level_q <= 2'd2;
      slot_q <= '0;
      wait_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q <= LEAD;
            level_q <= 2'd2;
            slot_q <= '0;
            wait_q <= 6'(LEAD_CYCLES - 1);
          end
        end
        LEAD: begin
          wait_q <= wait_q - 6'd1;
          if (wait_q == '0) begin
            state_q <= STREAM;
          end
        end
        STREAM: begin
          slot_q <= slot_q + 8'd1;
          if (last_of_level) begin
            slot_q <= '0;
            level_q <= level_q - 2'd1;
            if (level_q == 2'd0) begin
              state_q <= FINISH;
            end else begin
              state_q <= GAP;
            end
            if (level_q == 2'd2) begin
              wait_q <= 6'(GAP_L1 - 2);
            end else begin
              wait_q <= 6'(GAP_L0 - 2);
            end
          end
        end
        GAP: begin
          wait_q <= wait_q - 6'd1;
          if (wait_q == '0) begin
            state_q <= STREAM;
          end
        end
        FINISH: begin
          if (pair_finished) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // Pair handshakes
  logic pr_start_q;
  logic pr_done_q;
  logic busy_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pr_start_q <= 1'b0;
      pr_done_q <= 1'b0;
      busy_q <= 1'b0;
      corr_seen_q <= 1'b0;
      done_seen_q <= 1'b0;
    end else begin
      pr_start_q <= start;
      pr_done_q <= busy_q && corr_done && !corr_seen_q;
      if (start) begin
        busy_q <= 1'b1;
        corr_seen_q <= 1'b0;
        done_seen_q <= 1'b0;
      end else begin
        if (busy_q && corr_done) begin
          corr_seen_q <= 1'b1;
        end
        if (busy_q && pair_done) begin
          done_seen_q <= 1'b1;
        end
        if (state_q == FINISH && pair_finished) begin
          busy_q <= 1'b0;
        end
      end
    end
  end

  assign pr_start = pr_start_q;
  assign pair_start = pr_start_q;
  assign pr_done = pr_done_q;
  assign processing = busy_q;

  // Read requests
  logic reading;
  logic coarse_post;
  logic [7:0] coarse_word;
  logic [7:0] coarse_base;

  assign reading = state_q == STREAM;
  assign coarse_post = slot_q[0];
  assign coarse_word = {1'b0, slot_q[7:1]};

  always_comb begin
    if (level_q == 2'd2) begin
      coarse_base = coarse_post ? 8'(COARSE_POST_L2) : 8'(COARSE_PRE_L2);
    end else begin
      coarse_base = coarse_post ? 8'(COARSE_POST_L1) : 8'(COARSE_PRE_L1);
    end
  end

  logic rd_coarse_q;
  logic rd_fine_q;
  logic [7:0] rd_coarse_addr_q;
  logic [7:0] rd_fine_addr_q;
  logic read_valid_q;
  logic [1:0] read_kind_q;
  logic read_sol_q;
  logic read_eol_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_coarse_q <= 1'b0;
      rd_fine_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      rd_coarse_q <= reading && level_q != 2'd0;
      rd_fine_q <= reading && level_q == 2'd0;
      read_valid_q <= reading;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      rd_coarse_addr_q <= coarse_base + coarse_word;
      rd_fine_addr_q <= slot_q;
      read_sol_q <= slot_q == '0;
      read_eol_q <= last_of_level;
      if (level_q == 2'd0) begin
        read_kind_q <= KIND_FINE;
      end else if (coarse_post) begin
        read_kind_q <= KIND_COARSE_POST;
      end else begin
        read_kind_q <= KIND_COARSE_PRE;
      end
    end
  end

  assign rd_coarse = rd_coarse_q;
  assign rd_coarse_addr = rd_coarse_addr_q;
  assign rd_fine = rd_fine_q;
  assign rd_fine_pre_addr = rd_fine_addr_q;
  assign rd_fine_post_addr = rd_fine_addr_q;

  // Beats and the stream output register
  bma_seq_stream u_stream (
    .clk(clk),
    .rst(rst),
    .read_valid(read_valid_q),
    .read_kind(read_kind_q),
    .read_sol(read_sol_q),
    .read_eol(read_eol_q),
    .coarse_data(rd_coarse_data),
    .fine_pre_data(rd_fine_pre_data),
    .fine_post_data(rd_fine_post_data),
    .strm_valid(strm_valid),
    .strm_sol(strm_sol),
    .strm_eol(strm_eol),
    .strm_pre(strm_pre),
    .strm_post(strm_post)
  );

  // Level 2 seeds, one a cycle from pair_start on
  logic seeding_q;
  logic [3:0] seed_tile_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      seeding_q <= 1'b0;
      seed_tile_q <= '0;
    end else if (start) begin
      seeding_q <= 1'b1;
      seed_tile_q <= '0;
    end else if (seeding_q) begin
      seed_tile_q <= seed_tile_q + 4'd1;
      if (seed_tile_q == 4'(TILES - 1)) begin
        seeding_q <= 1'b0;
      end
    end
  end

  // Seed output register, no logic between it and tile 1. The collector's
  // seeds come only after the level 2 results, so the two never meet.
  always_ff @(posedge clk) begin
    if (rst) begin
      seed_valid <= 1'b0;
    end else begin
      seed_valid <= seeding_q || next_seed_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (seeding_q) begin
      seed_ks <= kernel_start(seed_tile_q, 2'd2);
      seed_offset <= CENTRE_OFFSET;
    end else if (next_seed_valid) begin
      seed_ks <= next_seed_ks;
      seed_offset <= next_seed_offset;
    end
  end

endmodule
