// Stream beat builder and the top's stream output register. Each memory read
// carries a tag (valid, sol, eol, kind) that is delayed along with its data,
// so every beat reaches the stream output register SRAM_LATENCY + 3 cycles
// after its read request. A coarse pre word and the post word after it give
// two beats, and a fine word pair gives one through eight envelope units.
module bma_seq_stream
  import bma_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Tag of the read request in this cycle
  input  logic        read_valid,
  input  logic [1:0]  read_kind,
  input  logic        read_sol,
  input  logic        read_eol,

  // Read data, SRAM_LATENCY cycles after the request
  input  logic [63:0] coarse_data,
  input  logic [63:0] fine_pre_data,
  input  logic [63:0] fine_post_data,

  // Stream output register
  output logic        strm_valid,
  output logic        strm_sol,
  output logic        strm_eol,
  output logic [31:0] strm_pre,
  output logic [31:0] strm_post
);

  localparam logic [1:0] KIND_COARSE_PRE = 2'd0;
  localparam logic [1:0] KIND_COARSE_POST = 2'd1;
  localparam logic [1:0] KIND_FINE = 2'd2;

  // Tags delayed along with the data. Stage DATA_STAGE lines up with the
  // read data, the two stages after it with the beat registers below.
  localparam int DATA_STAGE = SRAM_LATENCY - 1;
  localparam int LAST_STAGE = SRAM_LATENCY + 1;

  logic       tag_valid [LAST_STAGE+1];
  logic       tag_sol [LAST_STAGE+1];
  logic       tag_eol [LAST_STAGE+1];
  logic [1:0] tag_kind [LAST_STAGE+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage <= LAST_STAGE; stage++) begin
        tag_valid[stage] <= 1'b0;
      end
    end else begin
      tag_valid[0] <= read_valid;
      for (int stage = 1; stage <= LAST_STAGE; stage++) begin
        tag_valid[stage] <= tag_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_sol[0] <= read_sol;
    tag_eol[0] <= read_eol;
    tag_kind[0] <= read_kind;
    for (int stage = 1; stage <= LAST_STAGE; stage++) begin
      tag_sol[stage] <= tag_sol[stage-1];
      tag_eol[stage] <= tag_eol[stage-1];
      tag_kind[stage] <= tag_kind[stage-1];
    end
  end

  logic data_valid;
  logic [1:0] data_kind;
  logic beat_valid;
  logic [1:0] beat_kind;

  assign data_valid = tag_valid[DATA_STAGE];
  assign data_kind = tag_kind[DATA_STAGE];
  assign beat_valid = tag_valid[DATA_STAGE+1];
  assign beat_kind = tag_kind[DATA_STAGE+1];

  // Coarse words: hold the pre word until its post word arrives, then split
  // the pair into the two beats of the 8-sample group
  logic [63:0] coarse_pre_hold;
  logic [31:0] first_pre;
  logic [31:0] first_post;
  logic [31:0] second_pre;
  logic [31:0] second_post;

  always_ff @(posedge clk) begin
    if (data_valid && data_kind == KIND_COARSE_PRE) begin
      coarse_pre_hold <= coarse_data;
    end
  end

  always_ff @(posedge clk) begin
    if (data_valid && data_kind == KIND_COARSE_POST) begin
      first_pre <= coarse_pre_hold[31:0];
      first_post <= coarse_data[31:0];
      second_pre <= coarse_pre_hold[63:32];
      second_post <= coarse_data[63:32];
    end
  end

  // Fine words: register the I/Q, then the envelopes
  logic [63:0] fine_pre_hold;
  logic [63:0] fine_post_hold;
  logic [31:0] envelope_pre;
  logic [31:0] envelope_post;
  logic [31:0] fine_pre;
  logic [31:0] fine_post;

  always_ff @(posedge clk) begin
    if (data_valid && data_kind == KIND_FINE) begin
      fine_pre_hold <= fine_pre_data;
      fine_post_hold <= fine_post_data;
    end
  end

  for (genvar sample = 0; sample < BEAT_SAMPLES; sample++) begin : g_envelope
    bma_envelope u_pre (
      .i_sample(fine_pre_hold[16*sample+7 -: 8]),
      .q_sample(fine_pre_hold[16*sample+15 -: 8]),
      .envelope(envelope_pre[8*sample+7 -: 8])
    );

    bma_envelope u_post (
      .i_sample(fine_post_hold[16*sample+7 -: 8]),
      .q_sample(fine_post_hold[16*sample+15 -: 8]),
      .envelope(envelope_post[8*sample+7 -: 8])
    );
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_kind == KIND_FINE) begin
      fine_pre <= envelope_pre;
      fine_post <= envelope_post;
    end
  end

  // Stream output register, no logic between it and tile 1
  logic out_valid;
  logic out_sol;
  logic out_eol;
  logic [1:0] out_kind;

  assign out_valid = tag_valid[LAST_STAGE];
  assign out_sol = tag_sol[LAST_STAGE];
  assign out_eol = tag_eol[LAST_STAGE];
  assign out_kind = tag_kind[LAST_STAGE];

  always_ff @(posedge clk) begin
    if (rst) begin
      strm_valid <= 1'b0;
      strm_sol <= 1'b0;
      strm_eol <= 1'b0;
    end else begin
      strm_valid <= out_valid;
      strm_sol <= out_valid & out_sol;
      strm_eol <= out_valid & out_eol;
    end
  end

  always_ff @(posedge clk) begin
    if (out_valid) begin
      case (out_kind)
        KIND_COARSE_PRE: begin
          strm_pre <= first_pre;
          strm_post <= first_post;
        end
        KIND_COARSE_POST: begin
          strm_pre <= second_pre;
          strm_post <= second_post;
        end
        default: begin
          strm_pre <= fine_pre;
          strm_post <= fine_post;
        end
      endcase
    end
  end

endmodule
