// Builds levels 1 and 2 of both lines from the stored beats and writes them to
// the coarse memory, eight samples a word. At level 1 the even filter works on
// the current beat, and the odd filter finishes the previous beat's odd sample,
// which needs the current beat's first sample. On a line's first beat the odd
// filter is free, so it finishes the previous line's last sample there. Level 2
// repeats the scheme one cycle later, so the two levels never write together.
module bma_pyramid (
  input  logic        clk,
  input  logic        rst,
  input  logic        flush,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_line,
  input  logic [7:0]  beat_index,
  input  logic        beat_sol,
  input  logic        beat_eol,
  output logic        wr_coarse,
  output logic [7:0]  wr_coarse_addr,
  output logic [63:0] wr_coarse_data,
  output logic        stored
);

  logic [7:0]  sample_envelope [4];

  logic        current_valid;
  logic [7:0]  current [4];
  logic        current_line;
  logic [7:0]  current_index;
  logic        current_sol;
  logic        current_eol;

  logic [7:0]  previous [4];
  logic        previous_line;
  logic [7:0]  previous_index;
  logic        tail_pending;

  logic        odd_active;
  logic [7:0]  odd_last_tap;
  logic [7:0]  odd_result;
  logic [7:0]  even_first_tap;
  logic [7:0]  even_second_tap;
  logic [7:0]  even_result;

  logic        odd_valid;
  logic        odd_tail;
  logic [7:0]  odd_value;
  logic [7:0]  odd_index;
  logic        odd_line;
  logic        even_valid;
  logic        even_sol;
  logic [7:0]  even_value;
  logic [1:0]  even_index;

  logic [7:0]  level1_word [7];
  logic        level1_write;
  logic [7:0]  level1_address;
  logic [63:0] level1_data;

  logic [7:0]  history [3];
  logic [7:0]  level2_last_tap;
  logic [7:0]  level2_result;

  logic        level2_valid;
  logic [7:0]  level2_value;
  logic [7:0]  level2_index;
  logic        level2_line;

  logic [7:0]  level2_word [7];
  logic        level2_write;
  logic [7:0]  level2_address;
  logic [63:0] level2_data;

  // Envelopes of the stored beat
  for (genvar q = 0; q < 4; q++) begin : g_envelope
    bma_envelope u_envelope (
      .i_sample(beat_data[16*q +: 8]),
      .q_sample(beat_data[16*q+8 +: 8]),
      .envelope(sample_envelope[q])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else begin
      current_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      current <= sample_envelope;
      current_line <= beat_line;
      current_index <= beat_index;
      current_sol <= beat_sol;
      current_eol <= beat_eol;
    end
  end

  // Previous beat of the line
  always_ff @(posedge clk) begin
    if (current_valid) begin
      previous <= current;
      previous_line <= current_line;
      previous_index <= current_index;
    end
  end

  // The line's last odd sample is due in the cycle after its last beat
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      tail_pending <= 1'b0;
    end else begin
      tail_pending <= current_valid & current_eol;
    end
  end

  // Level 1 odd sample, or the tail with the last sample repeated
  assign odd_active = tail_pending | (current_valid & ~current_sol);
  assign odd_last_tap = tail_pending ? previous[3] : current[0];

  bma_pyramid_filter u_odd (
    .tap0(previous[0]),
    .tap1(previous[1]),
    .tap2(previous[2]),
    .tap3(previous[3]),
    .tap4(odd_last_tap),
    .result(odd_result)
  );

  // Level 1 even sample, with the first sample repeated at the line start
  assign even_first_tap = current_sol ? current[0] : previous[2];
  assign even_second_tap = current_sol ? current[0] : previous[3];

  bma_pyramid_filter u_even (
    .tap0(even_first_tap),
    .tap1(even_second_tap),
    .tap2(current[0]),
    .tap3(current[1]),
    .tap4(current[2]),
    .result(even_result)
  );

  // Level 1 samples
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      odd_valid <= 1'b0;
      even_valid <= 1'b0;
    end else begin
      odd_valid <= odd_active;
      even_valid <= current_valid;
    end
  end

  always_ff @(posedge clk) begin
    odd_value <= odd_result;
    odd_tail <= tail_pending;
    odd_index <= previous_index;
    odd_line <= previous_line;
    even_value <= even_result;
    even_sol <= current_sol;
    even_index <= current_index[1:0];
  end

  // Level 1 word assembly, the odd sample closing each word
  always_ff @(posedge clk) begin
    if (odd_valid & (odd_index[1:0] != 2'd3)) begin
      level1_word[{odd_index[1:0], 1'b1}] <= odd_value;
    end
    if (even_valid) begin
      level1_word[{even_index, 1'b0}] <= even_value;
    end
  end

  assign level1_write = odd_valid & (odd_index[1:0] == 2'd3);
  assign level1_address = (odd_line ? 8'(bma_pkg::COARSE_POST_L1) : 8'(bma_pkg::COARSE_PRE_L1)) + {2'b00, odd_index[7:2]};
  assign level1_data = {odd_value, level1_word[6], level1_word[5], level1_word[4], level1_word[3], level1_word[2], level1_word[1], level1_word[0]};

  // Level 2 from the level 1 samples, the tail again repeating its last sample
  assign level2_last_tap = odd_tail ? odd_value : even_value;

  bma_pyramid_filter u_level2 (
    .tap0(history[0]),
    .tap1(history[1]),
    .tap2(history[2]),
    .tap3(odd_value),
    .tap4(level2_last_tap),
    .result(level2_result)
  );

  always_ff @(posedge clk) begin
    if (even_valid & even_sol) begin
      history[0] <= even_value;
      history[1] <= even_value;
      history[2] <= even_value;
    end else if (odd_valid & even_valid) begin
      history[0] <= history[2];
      history[1] <= odd_value;
      history[2] <= even_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | flush) begin
      level2_valid <= 1'b0;
    end else begin
      level2_valid <= odd_valid;
    end
  end

  always_ff @(posedge clk) begin
    level2_value <= level2_result;
    level2_index <= odd_index;
    level2_line <= odd_line;
  end

  // Level 2 word assembly
  always_ff @(posedge clk) begin
    if (level2_valid & (level2_index[2:0] != 3'd7)) begin
      level2_word[level2_index[2:0]] <= level2_value;
    end
  end

  assign level2_write = level2_valid & (level2_index[2:0] == 3'd7);
  assign level2_address = (level2_line ? 8'(bma_pkg::COARSE_POST_L2) : 8'(bma_pkg::COARSE_PRE_L2)) + {3'b000, level2_index[7:3]};
  assign level2_data = {level2_value, level2_word[6], level2_word[5], level2_word[4], level2_word[3], level2_word[2], level2_word[1], level2_word[0]};

  // Coarse write port
  always_ff @(posedge clk) begin
    if (rst | flush) begin
      wr_coarse <= 1'b0;
      stored <= 1'b0;
    end else begin
      wr_coarse <= level1_write | level2_write;
      stored <= level2_write & level2_line & (level2_index == 8'd255);
    end
  end

  always_ff @(posedge clk) begin
    if (level1_write) begin
      wr_coarse_addr <= level1_address;
      wr_coarse_data <= level1_data;
    end else if (level2_write) begin
      wr_coarse_addr <= level2_address;
      wr_coarse_data <= level2_data;
    end
  end

`ifndef SYNTHESIS
  // Checks start with the first reset, so that a simulation from a random
  // state does not trip them before the reset has acted
  logic checking;

  initial begin
    checking = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // Level 2 runs one cycle behind level 1, so their words never meet
  always_ff @(posedge clk) begin
    if (checking && !rst) begin
      assert (!(level1_write && level2_write))
        else $error("level 1 and level 2 coarse writes in the same cycle");
    end
  end
`endif

endmodule
