// Fine correlation of each kernel at its fine displacement. Fine results are
// queued by kernel index; for each one we read the kernel's 16 pre words and
// the 17 post words around it from both fine memories, align the post samples
// by d mod 4 and accumulate four complex products a cycle. A kernel is started
// only while at most one other still waits for the CORDIC, so a stalled output
// side can hold a finished sum in the accumulator without losing data.
module bma_correlator (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,

  input  logic               pair_start,
  input  logic               fine_valid,
  input  logic signed [8:0]  fine_disp,
  input  logic [13:0]        fine_sad,

  output logic               corr_rd,
  output logic [7:0]         corr_rd_pre_addr,
  output logic [7:0]         corr_rd_post_addr,
  input  logic [63:0]        rd_fine_pre_data,
  input  logic [63:0]        rd_fine_post_data,
  output logic               corr_done,

  output logic               corr_valid,
  input  logic               corr_ready,
  output logic signed [22:0] corr_re,
  output logic signed [22:0] corr_im,
  output logic signed [8:0]  corr_disp,
  output logic [13:0]        corr_sad,
  output logic               corr_zero
);

  localparam int LATENCY = bma_pkg::SRAM_LATENCY;
  localparam int LAST_WORD = 16;

  // Result queue, indexed by kernel
  logic              queue_clk;
  logic signed [8:0] queue_disp [16];
  logic [13:0]       queue_sad [16];
  logic [4:0]        received;
  logic [4:0]        started;
  logic [3:0]        finished;

  bma_clock_gate u_queue_gate (
    .clk(clk),
    .enable(fine_valid),
    .test_mode(test_mode),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue_disp[received[3:0]] <= fine_disp;
    queue_sad[received[3:0]] <= fine_sad;
  end

  // Kernel start
  logic              reading;
  logic [4:0]        word;
  logic [3:0]        kernel;
  logic [1:0]        align;
  logic              move;
  logic [7:0]        pre_word;
  logic signed [9:0] post_word;
  logic [1:0]        outstanding;
  logic              last_read;
  logic              start;
  logic              take;
  logic signed [8:0] next_disp;
  logic signed [9:0] next_post_word;

  assign last_read = reading & (word == 5'(LAST_WORD));
  assign start = (received != started) & (outstanding < 2'd2) & (~reading | last_read);
  assign take = corr_valid & corr_ready;
  assign next_disp = queue_disp[started[3:0]];
  assign next_post_word = $signed({2'b00, started[3:0], 4'b0000}) + $signed({{3{next_disp[8]}}, next_disp[8:2]});

  always_ff @(posedge clk) begin
    if (rst | pair_start) begin
      received <= '0;
      started <= '0;
      finished <= '0;
    end else begin
      if (fine_valid) begin
        received <= received + 5'd1;
      end
      if (start) begin
        started <= started + 5'd1;
      end
      if (move) begin
        finished <= finished + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
    end else if (start & ~take) begin
      outstanding <= outstanding + 2'd1;
    end else if (take & ~start) begin
      outstanding <= outstanding - 2'd1;
    end
  end

  // Read sequence. The pre address runs one word behind the post address, so
  // that pre word r arrives together with post word r + 1, the second half of
  // its window.
  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (last_read) begin
      reading <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      word <= '0;
      pre_word <= '0;
      post_word <= '0;
    end else if (start) begin
      word <= '0;
      pre_word <= {started[3:0], 4'b0000} - 8'd1;
      post_word <= next_post_word;
    end else if (reading) begin
      word <= word + 5'd1;
      pre_word <= pre_word + 8'd1;
      post_word <= post_word + 10'sd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      kernel <= started[3:0];
      align <= next_disp[1:0];
    end
  end

  assign corr_rd = reading;
  assign corr_rd_pre_addr = pre_word;
  assign corr_rd_post_addr = post_word[7:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_done <= 1'b0;
    end else begin
      corr_done <= last_read & (kernel == 4'd15);
    end
  end

  // Read control, delayed to meet the data
  logic       issue_valid [LATENCY];
  logic       issue_skip [LATENCY];
  logic       issue_first [LATENCY];
  logic       issue_last [LATENCY];
  logic       issue_inside [LATENCY];
  logic [1:0] issue_align [LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < LATENCY; s++) begin
        issue_valid[s] <= 1'b0;
      end
    end else begin
      issue_valid[0] <= reading;
      for (int s = 1; s < LATENCY; s++) begin
        issue_valid[s] <= issue_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    issue_skip[0] <= (word == 5'd0);
    issue_first[0] <= (word == 5'd1);
    issue_last[0] <= (word == 5'(LAST_WORD));
    issue_inside[0] <= (post_word[9:8] == 2'b00);
    issue_align[0] <= align;
    for (int s = 1; s < LATENCY; s++) begin
      issue_skip[s] <= issue_skip[s-1];
      issue_first[s] <= issue_first[s-1];
      issue_last[s] <= issue_last[s-1];
      issue_inside[s] <= issue_inside[s-1];
      issue_align[s] <= issue_align[s-1];
    end
  end

  // Stage valids and flags
  logic       data_valid;
  logic       aligned_valid;
  logic       aligned_first;
  logic       aligned_last;
  logic       product_valid;
  logic       product_first;
  logic       product_last;
  logic       sum_valid;
  logic       sum_first;
  logic       sum_last;

  assign data_valid = issue_valid[LATENCY-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_valid <= 1'b0;
      product_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      aligned_valid <= data_valid & ~issue_skip[LATENCY-1];
      product_valid <= aligned_valid;
      sum_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    aligned_first <= issue_first[LATENCY-1];
    aligned_last <= issue_last[LATENCY-1];
    product_first <= aligned_first;
    product_last <= aligned_last;
    sum_first <= product_first;
    sum_last <= product_last;
  end

  // Datapath clock, running while any stage holds a word. Words of a kernel
  // come in consecutive cycles, so the previous post word is always the one
  // read just before.
  logic pipe_clk;

  bma_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(data_valid | aligned_valid | product_valid),
    .test_mode(test_mode),
    .gated_clk(pipe_clk)
  );

  // Alignment
  logic [63:0]  post_masked;
  logic [63:0]  post_previous;
  logic [111:0] window;
  logic [63:0]  window_aligned;
  logic [63:0]  aligned_pre;
  logic [63:0]  aligned_post;

  assign post_masked = issue_inside[LATENCY-1] ? rd_fine_post_data : 64'd0;
  assign window = {post_masked[47:0], post_previous};

  always_comb begin
    case (issue_align[LATENCY-1])
      2'd0: window_aligned = window[63:0];
      2'd1: window_aligned = window[79:16];
      2'd2: window_aligned = window[95:32];
      default: window_aligned = window[111:48];
    endcase
  end

  always_ff @(posedge pipe_clk) begin
    post_previous <= post_masked;
    aligned_pre <= rd_fine_pre_data;
    aligned_post <= window_aligned;
  end

  // Products
  logic signed [15:0] product_ii [4];
  logic signed [15:0] product_qq [4];
  logic signed [15:0] product_qi [4];
  logic signed [15:0] product_iq [4];

  always_ff @(posedge pipe_clk) begin
    for (int q = 0; q < 4; q++) begin
      product_ii[q] <= $signed(aligned_pre[16*q +: 8]) * $signed(aligned_post[16*q +: 8]);
      product_qq[q] <= $signed(aligned_pre[16*q+8 +: 8]) * $signed(aligned_post[16*q+8 +: 8]);
      product_qi[q] <= $signed(aligned_pre[16*q+8 +: 8]) * $signed(aligned_post[16*q +: 8]);
      product_iq[q] <= $signed(aligned_pre[16*q +: 8]) * $signed(aligned_post[16*q+8 +: 8]);
    end
  end

  // Sums of one word
  logic signed [18:0] word_re;
  logic signed [18:0] word_im;
  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;

  always_comb begin
    word_re = '0;
    word_im = '0;
    for (int q = 0; q < 4; q++) begin
      word_re = word_re + 19'(product_ii[q]) + 19'(product_qq[q]);
      word_im = word_im + 19'(product_qi[q]) - 19'(product_iq[q]);
    end
  end

  always_ff @(posedge pipe_clk) begin
    sum_re <= word_re;
    sum_im <= word_im;
  end

  // Accumulator
  logic               accumulate_clk;
  logic signed [22:0] acc_re;
  logic signed [22:0] acc_im;
  logic               acc_full;

  bma_clock_gate u_accumulate_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_mode(test_mode),
    .gated_clk(accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    if (sum_first) begin
      acc_re <= 23'(sum_re);
      acc_im <= 23'(sum_im);
    end else begin
      acc_re <= acc_re + 23'(sum_re);
      acc_im <= acc_im + 23'(sum_im);
    end
  end

  assign move = acc_full & (~corr_valid | take);

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_full <= 1'b0;
    end else if (sum_valid & sum_last) begin
      acc_full <= 1'b1;
    end else if (move) begin
      acc_full <= 1'b0;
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

  // The start rule must keep a new kernel's first word off a sum still waiting
  always_ff @(posedge clk) begin
    if (checking && !rst && sum_valid && sum_first && acc_full && !move) begin
      $error("bma_correlator: accumulator overwritten before its sum was taken");
    end
  end

  // The schedule brings a sum only when the CORDIC is free
  always_ff @(posedge clk) begin
    if (checking && !rst && corr_valid && !corr_ready) begin
      $error("bma_correlator: sum offered to a busy CORDIC");
    end
  end
`endif

  // Result for the CORDIC. Kernels finish in order, so the count of finished
  // kernels is the queue entry of this one.
  logic result_clk;

  bma_clock_gate u_result_gate (
    .clk(clk),
    .enable(move),
    .test_mode(test_mode),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    corr_re <= acc_re;
    corr_im <= acc_im;
    corr_disp <= queue_disp[finished];
    corr_sad <= queue_sad[finished];
    corr_zero <= (acc_re == '0) & (acc_im == '0);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      corr_valid <= 1'b0;
    end else if (move) begin
      corr_valid <= 1'b1;
    end else if (take) begin
      corr_valid <= 1'b0;
    end
  end

endmodule
