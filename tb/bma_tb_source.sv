// AXI4-Stream source for s_axis, fed from a queue of {tuser, tlast, tdata} beats
module bma_tb_source (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_in_reset,
  input  logic        core_reset_acted,
  input  logic        tready,
  output logic        tvalid,
  output logic [63:0] tdata,
  output logic        tuser,
  output logic        tlast
);

  logic [65:0] beats [$];

  // Pacing, set by the test between clk edges
  int unsigned idle_percent = 0;
  int unsigned long_idle_permille = 0;
  longint stop_at = -1;

  // Counts, read by the test between clk edges. last_cycle holds the cycle of
  // every beat taken with TLAST.
  longint taken = 0;
  longint cycle = 0;
  longint last_cycle [$];
  int stall_cycles = 0;
  int longest_stall = 0;
  int errors = 0;

  int unsigned random_state = 32'h1234_5678;
  int idle_run = 0;
  logic in_reset_q = 1'b0;

  initial begin
    tvalid = 1'b0;
    tdata = '0;
    tuser = 1'b0;
    tlast = 1'b0;
  end

  function automatic void seed(input int unsigned value);
    random_state = (value == 0) ? 32'h9e37_79b9 : value;
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic void push(input logic [65:0] beat);
    beats.push_back(beat);
  endfunction

  function automatic int pending();
    return beats.size();
  endfunction

  function automatic void clear_stall();
    stall_cycles = 0;
    longest_stall = 0;
  endfunction

  function automatic bit idle_now();
    if (idle_run > 0) begin
      idle_run--;
      return 1'b1;
    end
    if (long_idle_permille != 0 && random_next() % 1000 < long_idle_permille) begin
      idle_run = 10 + random_next() % 70;
      return 1'b1;
    end
    return idle_percent != 0 && random_next() % 100 < idle_percent;
  endfunction

  task automatic report(input string text);
    errors++;
    $display("BENCH ERROR at %0t ps, cycle %0d: %s", $realtime, cycle, text);
  endtask

  always @(posedge clk) begin
    bit moved;
    bit cut;
    bit may_change;

    cycle <= cycle + 1;
    moved = tvalid && (tready === 1'b1);
    cut = 1'b0;

    // Ready in and out of reset
    if (core_reset_acted) begin
      if (core_in_reset && tready !== 1'b0) begin
        report($sformatf("s_axis_tready is %b while the core is in reset", tready));
      end
      if (!core_in_reset && $isunknown(tready)) begin
        report("s_axis_tready is unknown");
      end
    end

    // Beat taken
    if (moved) begin
      if (tlast) begin
        last_cycle.push_back(cycle);
      end
      void'(beats.pop_front());
      taken = taken + 1;
    end

    // A core reset that has acted ends the packet in flight. Valid drops
    // here, which AXI4-Stream allows only because the sink is in reset.
    if (core_in_reset && !in_reset_q) begin
      beats.delete();
      cut = 1'b1;
    end
    in_reset_q <= core_in_reset;

    // Backpressure seen
    if (tvalid && tready === 1'b0 && !core_in_reset) begin
      stall_cycles++;
      if (stall_cycles > longest_stall) begin
        longest_stall = stall_cycles;
      end
    end else begin
      stall_cycles = 0;
    end

    // Next beat, held until taken
    may_change = moved || !tvalid || cut;
    if (may_change) begin
      if (rst_n && beats.size() > 0 && (stop_at < 0 || taken < stop_at) && !idle_now()) begin
        tvalid <= 1'b1;
        tuser <= beats[0][65];
        tlast <= beats[0][64];
        tdata <= beats[0][63:0];
      end else begin
        tvalid <= 1'b0;
      end
    end
  end

endmodule
