// AXI4-Stream sink for m_axis, with the packet rules and the expected words
module bma_tb_sink (
  input  logic        clk,
  input  logic        core_in_reset,
  input  logic        core_reset_acted,
  input  logic        tvalid,
  input  logic [31:0] tdata,
  input  logic        tlast,
  output logic        tready
);

  // Expected words as {pair, index, word}
  logic [63:0] expected [$];

  // Pacing, set by the test between clk edges
  int unsigned ready_percent = 100;
  int unsigned long_low_permille = 0;
  bit hold_low = 1'b0;
  bit require_no_error = 1'b0;

  // Counts, read by the test between clk edges
  longint cycle = 0;
  longint received = 0;
  int position = 0;
  int packets = 0;
  longint first_word_cycle [$];
  realtime first_word_time [$];
  // Pairs whose 16th word was taken, with its cycle, for the level check
  int finished_pair [$];
  longint finished_cycle [$];
  longint reset_cycle = -1;
  int errors = 0;

  int unsigned random_state = 32'h0bad_cafe;
  int low_run = 0;
  logic in_reset_q = 1'b0;
  logic waiting_q = 1'b0;
  logic [31:0] waiting_data = '0;
  logic waiting_last = 1'b0;

  initial begin
    tready = 1'b0;
  end

  function automatic void seed(input int unsigned value);
    random_state = (value == 0) ? 32'h7f4a_7c15 : value;
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void expect_word(input int pair, input int index, input logic [31:0] word);
    expected.push_back({pair[15:0], index[15:0], word});
  endfunction

  function automatic int outstanding();
    return expected.size();
  endfunction

  function automatic bit ready_now();
    if (hold_low) begin
      return 1'b0;
    end
    if (low_run > 0) begin
      low_run--;
      return 1'b0;
    end
    if (long_low_permille != 0 && random_next() % 1000 < long_low_permille) begin
      low_run = 50 + random_next() % 400;
      return 1'b0;
    end
    return ready_percent >= 100 || random_next() % 100 < ready_percent;
  endfunction

  task automatic report(input string text);
    errors++;
    $display("BENCH ERROR at %0t ps, cycle %0d: %s", $realtime, cycle, text);
  endtask

  task automatic check_word(input logic [31:0] word, input logic last);
    logic [63:0] entry;
    int pair;
    int index;
    logic [31:0] want;

    // Packet marks
    if (word[31] !== (position == 0)) begin
      report($sformatf("m_axis word %0d of its packet has bit 31 = %b (word %08h)%s", position, word[31], word,
                       (packets == 0 && position == 0) ? ", first word after a core reset" : ""));
    end
    if (last !== (position == 15)) begin
      report($sformatf("m_axis word %0d of its packet has TLAST = %b (word %08h)", position, last, word));
    end
    if (require_no_error && word[30] !== 1'b0) begin
      report($sformatf("m_axis word %0d of its packet has the error flag set (word %08h)", position, word));
    end

    // Against the model
    if (expected.size() == 0) begin
      report($sformatf("unexpected m_axis word %08h (TLAST %b), no word is due", word, last));
    end else begin
      entry = expected.pop_front();
      pair = int'(entry[63:48]);
      index = int'(entry[47:32]);
      want = entry[31:0];
      if (word !== want) begin
        // Two formats joined, because the simulator takes a concatenated format
        // for a number
        report({$sformatf("pair %0d word %0d: expected %08h, got %08h ", pair, index, want, word),
                $sformatf("(disp %0d/%0d, SAD %0d/%0d, error %b/%b, first %b/%b)", $signed(want[15:0]),
                          $signed(word[15:0]), want[29:16], word[29:16], want[30], word[30], want[31], word[31])});
      end
      if (index == 15) begin
        finished_pair.push_back(pair);
        finished_cycle.push_back(cycle);
      end
    end
  endtask

  always @(posedge clk) begin
    bit moved;

    cycle <= cycle + 1;
    moved = (tvalid === 1'b1) && tready;

    // A core reset that has acted empties the output buffer
    if (core_in_reset && !in_reset_q) begin
      expected.delete();
      position = 0;
      packets = 0;
      reset_cycle = cycle;
    end
    in_reset_q <= core_in_reset;

    if (core_reset_acted) begin
      // Valid in and out of reset
      if (core_in_reset && tvalid !== 1'b0) begin
        report($sformatf("m_axis_tvalid is %b while the core is in reset", tvalid));
      end
      if (!core_in_reset && $isunknown(tvalid)) begin
        report("m_axis_tvalid is unknown");
      end
      if (tvalid === 1'b1 && ($isunknown(tdata) || $isunknown(tlast))) begin
        report($sformatf("m_axis data %h or TLAST %b unknown while valid", tdata, tlast));
      end

      // Held word
      if (waiting_q && !core_in_reset) begin
        if (tvalid !== 1'b1 || tdata !== waiting_data || tlast !== waiting_last) begin
          report($sformatf("m_axis changed while waiting for ready: valid %b, word %08h to %08h, TLAST %b to %b",
                           tvalid, waiting_data, tdata, waiting_last, tlast));
        end
      end

      // Word taken
      if (moved) begin
        check_word(tdata, tlast);
        if (tdata[31] === 1'b1) begin
          first_word_cycle.push_back(cycle);
          first_word_time.push_back($realtime);
        end
        received++;
        if (position == 15) begin
          position = 0;
          packets++;
        end else begin
          position++;
        end
      end
    end

    waiting_q <= (tvalid === 1'b1) && !tready;
    waiting_data <= tdata;
    waiting_last <= tlast;
    tready <= ready_now();
  end

endmodule
