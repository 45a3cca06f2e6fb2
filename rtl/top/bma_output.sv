// Output formatter and m_axis buffer. The phase is scaled by the pair's SCALE
// in three stages (four 8x8 partial products, their rounded sum, then the
// displacement with saturation), and the word goes into a 16-word buffer that
// drives m_axis. The first word of a pair waits in the last stage until the
// pair's error flag is final. Only one word is in the stages at a time, which
// is ample at one kernel every 17 cycles and keeps the stall off the enables
// of the stage registers.
module bma_output (
  input  logic               clk,
  input  logic               rst,

  input  logic               pair_start,
  input  logic [15:0]        pair_scale,
  input  logic               pair_error,
  input  logic               pair_error_final,
  input  logic               fine_valid,

  input  logic               phase_valid,
  output logic               phase_ready,
  input  logic signed [15:0] phase,
  input  logic signed [8:0]  phase_disp,
  input  logic [13:0]        phase_sad,
  input  logic               phase_zero,

  output logic               m_axis_tvalid,
  input  logic               m_axis_tready,
  output logic [31:0]        m_axis_tdata,
  output logic               m_axis_tlast,

  output logic               out_empty,
  output logic               pair_done,
  output logic               zero_word
);

  // Pair state
  logic signed [15:0] scale;
  logic [3:0]         write_pointer;
  logic               pending;
  logic               write;
  logic               first_word;
  logic               last_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      scale <= '0;
    end else if (pair_start) begin
      scale <= pair_scale;
    end
  end

  // Every pair writes exactly 16 words into an empty buffer and a core reset
  // clears the pointers, so word k of a pair always sits in entry k and the
  // first and last marks follow from the pointers.
  assign first_word = (write_pointer == 4'd0);
  assign last_word = (write_pointer == 4'd15);

  // A pair counts as pending from its first fine result until its last word
  // is in the buffer, so that out_empty never lets a new pair start while
  // words of this one are still in the correlator or the CORDIC.
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      pair_done <= 1'b0;
    end else begin
      pair_done <= write & last_word;
      if (fine_valid) begin
        pending <= 1'b1;
      end else if (write & last_word) begin
        pending <= 1'b0;
      end
    end
  end

  // Stage valids
  logic product_valid;
  logic term_valid;
  logic disp_valid;

  assign phase_ready = ~product_valid & ~term_valid & ~disp_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      term_valid <= 1'b0;
      disp_valid <= 1'b0;
    end else begin
      product_valid <= phase_valid & phase_ready;
      term_valid <= product_valid;
      if (term_valid) begin
        disp_valid <= 1'b1;
      end else if (write) begin
        disp_valid <= 1'b0;
      end
    end
  end

  // Partial products of phase and SCALE
  // A zero correlation has no phase, so phi is taken as 0 and the phase term
  // rounds to 0.
  logic signed [15:0] phi;
  logic signed [15:0] product_high;
  logic signed [16:0] product_cross_a;
  logic signed [16:0] product_cross_b;
  logic [15:0]        product_low;
  logic signed [8:0]  product_disp;
  logic [13:0]        product_sad;
  logic               product_zero;

  assign phi = phase_zero ? 16'sd0 : phase;

  always_ff @(posedge clk) begin
    product_high <= $signed(phi[15:8]) * $signed(scale[15:8]);
    product_cross_a <= $signed(phi[15:8]) * $signed({1'b0, scale[7:0]});
    product_cross_b <= $signed({1'b0, phi[7:0]}) * $signed(scale[15:8]);
    product_low <= phi[7:0] * scale[7:0];
    product_disp <= phase_disp;
    product_sad <= phase_sad;
    product_zero <= phase_zero;
  end

  // Rounded phase term, (phase * SCALE + 16384) >>> 15
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] product_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [16:0] term;
  logic signed [8:0]  term_disp;
  logic [13:0]        term_sad;
  logic               term_zero;

  assign product_sum = {product_high, 16'd0} + (32'(product_cross_a) <<< 8) + (32'(product_cross_b) <<< 8) + $signed({16'd0, product_low}) + 32'sd16384;

  always_ff @(posedge clk) begin
    term <= product_sum[31:15];
    term_disp <= product_disp;
    term_sad <= product_sad;
    term_zero <= product_zero;
  end

  // Displacement, sat16(256 d + term)
  logic signed [18:0] disp_sum;
  logic signed [15:0] disp_saturated;
  logic signed [15:0] disp;
  logic [13:0]        disp_sad;
  logic               disp_zero;

  assign disp_sum = 19'($signed({term_disp, 8'd0})) + 19'(term);

  always_comb begin
    if (disp_sum > 19'sd32767) begin
      disp_saturated = 16'sd32767;
    end else if (disp_sum < -19'sd32768) begin
      disp_saturated = -16'sd32768;
    end else begin
      disp_saturated = disp_sum[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (term_valid) begin
      disp <= disp_saturated;
      disp_sad <= term_sad;
      disp_zero <= term_zero;
    end
  end

  // Buffer entry. The buffer cannot overflow: the output register takes the
  // first word, so at most the other 15 of a pair wait in the entries.
  logic [3:0] count;

  assign write = disp_valid & (~first_word | pair_error_final);
  assign zero_word = write & disp_zero;

  // Buffer. The words in it always belong to one pair, because a pair starts
  // only on an empty buffer, so the error flag is held once for all of them.
  // It is final when the first word enters and stays so up to the next
  // pair_start.
  logic [29:0] buffer_data [16];
  logic [3:0]  read_pointer;
  logic        error_held;
  logic        stored;

  always_ff @(posedge clk) begin
    if (write) begin
      buffer_data[write_pointer] <= {disp_sad, disp};
    end
  end

  always_ff @(posedge clk) begin
    if (write & first_word) begin
      error_held <= pair_error;
    end
  end

  // Output register. The word on m_axis is taken from the buffer into its own
  // register, so that the port is driven by a flip-flop and not by the read
  // multiplexer.
  logic        presented;
  logic        pop;
  logic        present;
  logic [29:0] out_data;
  logic        out_first;
  logic        out_last;

  assign pop = presented & m_axis_tready;
  assign present = stored & (~presented | pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      stored <= 1'b0;
      presented <= 1'b0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (present) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (write & ~present) begin
        count <= count + 4'd1;
        stored <= 1'b1;
      end else if (present & ~write) begin
        count <= count - 4'd1;
        stored <= (count != 4'd1);
      end
      if (present) begin
        presented <= 1'b1;
      end else if (pop) begin
        presented <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (present) begin
      out_data <= buffer_data[read_pointer];
      out_first <= (read_pointer == 4'd0);
      out_last <= (read_pointer == 4'd15);
    end
  end

  // The last flag is masked so that it is never unknown before the first word
  assign m_axis_tvalid = presented & ~rst;
  assign m_axis_tdata = {out_first, error_held, out_data};
  assign m_axis_tlast = presented & out_last;

  assign out_empty = ~stored & ~presented & ~pending;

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

  always_ff @(posedge clk) begin
    if (checking && !rst && write && !present && count == 4'd15) begin
      $error("bma_output: buffer overflow");
    end
  end

  // First word only with the error flag final
  always_ff @(posedge clk) begin
    if (checking && !rst && disp_valid && first_word && !pair_error_final) begin
      $error("bma_output: first word before the error flag is final");
    end
  end
`endif

endmodule
