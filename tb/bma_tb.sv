`timescale 1ns/1ps

// Top-level testbench of bma, checked against the reference model's cases
module bma_tb;

  // Registers
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] SCALE_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] ERROR_ADDRESS = 12'h010;
  localparam logic [11:0] PAIRS_ADDRESS = 12'h014;
  localparam logic [11:0] DROPPED_ADDRESS = 12'h018;
  // ID holds the release's version and the lane count that the design is built with
  localparam logic [31:0] ID_VALUE = {16'h424D, 8'h02, 8'(bma_pkg::LANES)};

  // Stream sizes and case limits
  localparam int PAIR_BEATS = 512;
  localparam int LINE_BEATS = 256;
  localparam int PAIR_WORDS = 16;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_WORDS = 2048;
  localparam int ERROR_LIMIT = 10;
  localparam int PAIR_CYCLES = 854;
  localparam int FIRST_WORD_CYCLES = 606;
  // Beats before the end of a pair at which a stopped receiver is let go, so
  // that the next stored pair starts in the cycle in which this one is
  // stored (the design's timing, seven cycles of storing and 66 of draining)
  localparam int READY_LEAD = 59;
  localparam real PCLK_PERIOD_NS = 5.0;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real period_ns = 0.941;
  int unsigned seed = 1;
  string test = "";

  // Ports of the design
  logic        s_axis_tvalid;
  logic        s_axis_tready;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tuser;
  logic        s_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  logic core_in_reset;
  logic core_reset_acted;

  bma dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bma_tb_reset_window u_window (
    .clk(clk),
    .rst_n(rst_n),
    .window(core_in_reset),
    .acted(core_reset_acted)
  );

  bma_tb_source u_source (
    .clk(clk),
    .rst_n(rst_n),
    .core_in_reset(core_in_reset),
    .core_reset_acted(core_reset_acted),
    .tready(s_axis_tready),
    .tvalid(s_axis_tvalid),
    .tdata(s_axis_tdata),
    .tuser(s_axis_tuser),
    .tlast(s_axis_tlast)
  );

  bma_tb_sink u_sink (
    .clk(clk),
    .core_in_reset(core_in_reset),
    .core_reset_acted(core_reset_acted),
    .tvalid(m_axis_tvalid),
    .tdata(m_axis_tdata),
    .tlast(m_axis_tlast),
    .tready(m_axis_tready)
  );

  bma_tb_apb u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // Case data
  logic [67:0] case_beats [0:MAX_BEATS-1];
  logic [31:0] case_words [0:MAX_WORDS-1];
  logic [31:0] case_info [0:7];
  int beat_count = 0;
  int word_count = 0;
  int output_pairs = 0;
  logic [15:0] case_scale = '0;
  logic [31:0] case_dropped = '0;
  logic [31:0] case_error = '0;

  int errors = 0;
  int accesses_after_apb_reset = 0;
  int unsigned random_state = 32'h2545_f491;

  // Clocks
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // The pclk phase changes with the seed and is kept off the clk grid
  initial begin
    int unsigned phase_seed;
    real clk_ns;
    int phase_ps;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", clk_ns)) begin
      clk_ns = 0.941;
    end
    phase_ps = 1300 + int'((phase_seed * 733) % 2300);
    if (phase_ps % int'(clk_ns * 1000.0) == 0) begin
      phase_ps += 7;
    end
    #(phase_ps / 1000.0);
    forever begin
      pclk = 1'b1;
      #(PCLK_PERIOD_NS / 2.0);
      pclk = 1'b0;
      #(PCLK_PERIOD_NS / 2.0);
    end
  end

  // Failures

  function automatic int total_errors();
    return errors + u_source.errors + u_sink.errors + u_apb.errors;
  endfunction

  function automatic void fail(input string text);
    errors++;
    $display("BENCH ERROR at %0t ps, cycle %0d: %s", $realtime, u_source.cycle, text);
  endfunction

  task automatic finish_run();
    int count;
    count = total_errors();
    if (count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", count, test);
      $fatal(1, "test %s failed", test);
    end
  endtask

  always @(negedge clk) begin
    if (total_errors() >= ERROR_LIMIT) begin
      $display("BENCH FAIL: test %s stopped after %0d errors", test, total_errors());
      $fatal(1, "test %s failed", test);
    end
  end

  task automatic watchdog(input real limit_us);
    #(limit_us * 1000.0);
    $display("BENCH ERROR at %0t ps: watchdog, test %s did not finish within %0.1f us", $realtime, test, limit_us);
    $display("BENCH FAIL: watchdog time-out in test %s", test);
    $fatal(1, "watchdog");
  endtask

  // Random numbers of the bench itself, the same in every simulator

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real random_fraction_ns(input real low, input real high);
    return low + (high - low) * real'(random_next() % 1000) / 1000.0;
  endfunction

  // Cases

  task automatic load_case(input string name);
    string stem;
    int handle;
    stem = {"tests/cases/", name};
    foreach (case_info[i]) begin
      case_info[i] = 'x;
    end
    handle = $fopen({stem, ".info.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s.info.hex is missing", stem));
      finish_run();
    end
    $fclose(handle);
    handle = $fopen({stem, ".beats.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s.beats.hex is missing", stem));
      finish_run();
    end
    $fclose(handle);
    handle = $fopen({stem, ".words.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s.words.hex is missing", stem));
      finish_run();
    end
    $fclose(handle);

    $readmemh({stem, ".info.hex"}, case_info);
    beat_count = int'(case_info[0]);
    word_count = int'(case_info[1]);
    case_scale = case_info[2][15:0];
    case_dropped = case_info[3];
    output_pairs = int'(case_info[4]);
    case_error = case_info[5];
    if ($isunknown(case_info[5]) || beat_count <= 0 || beat_count > MAX_BEATS || word_count > MAX_WORDS
        || word_count != PAIR_WORDS * output_pairs) begin
      fail($sformatf("case %s has a bad info file: beats %0d, words %0d, pairs %0d", name, beat_count,
                     word_count, output_pairs));
      finish_run();
    end
    $readmemh({stem, ".beats.hex"}, case_beats);
    if (word_count > 0) begin
      $readmemh({stem, ".words.hex"}, case_words);
    end
    if ($isunknown(case_beats[beat_count - 1]) || (word_count > 0 && $isunknown(case_words[word_count - 1]))) begin
      fail($sformatf("case %s holds fewer beats or words than its info file gives", name));
      finish_run();
    end
    $display("case %s: %0d beats, %0d words, SCALE %04h, DROPPED %0d, ERROR %0h", name, beat_count, word_count,
             case_scale, case_dropped, case_error);
  endtask

  function automatic logic [65:0] beat_of(input int pair, input int beat);
    return case_beats[pair * PAIR_BEATS + beat][65:0];
  endfunction

  function automatic void send_pairs(input int first, input int count);
    for (int pair = first; pair < first + count; pair++) begin
      for (int beat = 0; beat < PAIR_BEATS; beat++) begin
        u_source.push(beat_of(pair, beat));
      end
    end
  endfunction

  function automatic void expect_pairs(input int first, input int count);
    for (int pair = first; pair < first + count; pair++) begin
      for (int index = 0; index < PAIR_WORDS; index++) begin
        u_sink.expect_word(pair, index, case_words[pair * PAIR_WORDS + index]);
      end
    end
  endfunction

  function automatic void send_whole_case();
    for (int beat = 0; beat < beat_count; beat++) begin
      u_source.push(case_beats[beat][65:0]);
    end
    for (int word = 0; word < word_count; word++) begin
      u_sink.expect_word(word / PAIR_WORDS, word % PAIR_WORDS, case_words[word]);
    end
  endfunction

  function automatic void require_fault_free();
    if (beat_count != PAIR_BEATS * output_pairs) begin
      fail($sformatf("this test needs a fault-free case, but it has %0d beats for %0d pairs", beat_count,
                     output_pairs));
    end
  endfunction

  // Waiting

  task automatic clk_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_taken(input longint count);
    while (u_source.taken < count) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_received(input longint count);
    while (u_sink.received < count) begin
      @(negedge clk);
    end
  endtask

  // Every queued beat taken and every expected word seen, then a quiet spell
  // in which any further word is an error
  task automatic wait_drained(input int quiet_cycles);
    while (u_sink.outstanding() > 0 || u_source.pending() > 0) begin
      @(negedge clk);
    end
    clk_cycles(quiet_cycles);
  endtask

  // Registers

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ID_ADDRESS: return "ID";
      CTRL_ADDRESS: return "CTRL";
      SCALE_ADDRESS: return "SCALE";
      STATUS_ADDRESS: return "STATUS";
      ERROR_ADDRESS: return "ERROR";
      PAIRS_ADDRESS: return "PAIRS";
      DROPPED_ADDRESS: return "DROPPED";
      default: return $sformatf("address %03h", address);
    endcase
  endfunction

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit done;
    int waited;
    u_apb.access(1'b0, address, '0, value, error, done, waited);
    if (!done) begin
      fail($sformatf("read of %s was cut", register_name(address)));
    end else if (error) begin
      fail($sformatf("read of %s ends with PSLVERR", register_name(address)));
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string when);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %08h %s, expected %08h", register_name(address), value, when, expected));
    end
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit done;
    int waited;
    u_apb.access(1'b1, address, data, unused, error, done, waited);
    if (!done) begin
      fail($sformatf("write of %08h to %s was cut", data, register_name(address)));
    end else if (error) begin
      fail($sformatf("write of %08h to %s ends with PSLVERR", data, register_name(address)));
    end
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit done;
    int waited;
    u_apb.access(1'b1, address, data, unused, error, done, waited);
    if (!done || !error) begin
      fail($sformatf("write of %08h to %s ends without PSLVERR", data, register_name(address)));
    end
  endtask

  task automatic read_refused(input logic [11:0] address);
    logic [31:0] value;
    bit error;
    bit done;
    int waited;
    u_apb.access(1'b0, address, '0, value, error, done, waited);
    if (!done || !error) begin
      fail($sformatf("read of %s ends without PSLVERR", register_name(address)));
    end else if (value !== '0) begin
      fail($sformatf("refused read of %s returns %08h, not 0", register_name(address), value));
    end
  endtask

  task automatic check_reset_values(input string when);
    expect_register(ID_ADDRESS, ID_VALUE, when);
    expect_register(CTRL_ADDRESS, 32'h0, when);
    expect_register(SCALE_ADDRESS, 32'h0, when);
    expect_register(STATUS_ADDRESS, 32'h0, when);
    expect_register(ERROR_ADDRESS, 32'h0, when);
    expect_register(PAIRS_ADDRESS, 32'h0, when);
    expect_register(DROPPED_ADDRESS, 32'h0, when);
  endtask

  task automatic check_counters(input int pairs, input logic [31:0] dropped, input logic [31:0] error,
                                input string when);
    expect_register(PAIRS_ADDRESS, pairs, when);
    expect_register(DROPPED_ADDRESS, dropped, when);
    expect_register(ERROR_ADDRESS, error, when);
  endtask

  task automatic configure(input logic [15:0] scale);
    write_register(SCALE_ADDRESS, {16'h0, scale});
    expect_register(SCALE_ADDRESS, {16'h0, scale}, "after it was written");
    write_register(CTRL_ADDRESS, 32'h1);
    expect_register(CTRL_ADDRESS, 32'h1, "after it was written");
  endtask

  // Resets

  // Both resets are low from time 0. The APB reset is let go first, then the
  // core reset, and the bridge gets time to see the core out of reset.
  task automatic power_on(input int core_cycles, input real apb_ns);
    real offset;
    offset = random_fraction_ns(0.05, 0.35);
    fork
      begin
        #(apb_ns);
        presetn = 1'b1;
      end
      begin
        repeat (core_cycles) @(negedge clk);
        #(offset);
        rst_n = 1'b1;
      end
    join
  endtask

  task automatic settle_after_core_reset();
    repeat (8) @(posedge pclk);
    @(negedge clk);
  endtask

  // rst_n low for cycles clk periods, both edges away from clk edges
  task automatic core_reset_pulse(input int cycles);
    real offset;
    offset = random_fraction_ns(0.03, 0.33);
    @(negedge clk);
    #(offset);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    #(offset + 0.003);
    rst_n = 1'b1;
  endtask

  // After a core reset the bench sends again from a pair boundary. The first
  // beat is offered in the first cycle after rst_n rises and must wait until
  // ENABLE is set.
  // A partial pair of dropped_beats can be sent ahead of the pairs.
  task automatic core_reset_and_resend(input int cycles, input int first, input int count, input string where,
                                       output longint base, input int dropped_beats = 0);
    $display("core reset of %0d cycles %s, cycle %0d", cycles, where, u_source.cycle);
    u_source.stop_at = -1;
    core_reset_pulse(cycles);
    base = u_source.taken + dropped_beats;
    for (int beat = 0; beat < dropped_beats; beat++) begin
      u_source.push(beat_of(first, beat));
    end
    send_pairs(first, count);
    expect_pairs(first, count);
    settle_after_core_reset();
    if (s_axis_tvalid !== 1'b1) begin
      fail("the bench offers no beat after the core reset");
    end
    check_reset_values($sformatf("after a core reset %s", where));
    if (u_source.taken != base - dropped_beats) begin
      fail($sformatf("%0d beats were taken after a core reset %s before ENABLE was set",
                     u_source.taken - base + dropped_beats, where));
    end
    configure(case_scale);
  endtask

  // Tests

  task automatic test_stream(input string name, input int idle_percent, input int long_idle_permille,
                             input int ready_percent, input int long_low_permille);
    load_case(name);
    require_fault_free();
    power_on(80, 31.0);
    settle_after_core_reset();
    configure(case_scale);
    u_source.idle_percent = idle_percent;
    u_source.long_idle_permille = long_idle_permille;
    u_sink.ready_percent = ready_percent;
    u_sink.long_low_permille = long_low_permille;
    send_whole_case();
    wait_drained(300);
    check_counters(output_pairs, case_dropped, case_error, "after the stream");
  endtask

  // Pair timing at full input rate with m_axis_tready high. Each pair starts
  // once the previous one has left the output buffer, so from the second
  // pair on the first words are exactly one processing time apart, and the
  // first pair's first word follows its last input beat after a fixed time.
  // Both figures come from the design's schedule. The level gaps, the chain
  // and the correlation are fixed by the specification, and the rest by the
  // pipeline depths of the top, so a change of either is a change of the
  // schedule.
  task automatic check_pair_timing(input string what);
    longint latency;
    longint period;
    int pairs;
    pairs = u_sink.first_word_cycle.size();
    if (pairs != output_pairs || u_source.last_cycle.size() < 2 * pairs) begin
      fail($sformatf("%s: %0d first words and %0d TLAST beats for %0d pairs", what, pairs,
                     u_source.last_cycle.size(), output_pairs));
      return;
    end
    latency = u_sink.first_word_cycle[0] - u_source.last_cycle[1];
    $display("%s: first word %0d cycles after the last beat of the first pair", what, latency);
    if (latency != FIRST_WORD_CYCLES) begin
      fail($sformatf("%s: the first word came %0d cycles after the pair's last beat, expected %0d", what,
                     latency, FIRST_WORD_CYCLES));
    end
    for (int pair = 1; pair < pairs; pair++) begin
      period = u_sink.first_word_cycle[pair] - u_sink.first_word_cycle[pair - 1];
      if (period != PAIR_CYCLES) begin
        fail($sformatf("%s: pairs %0d and %0d have first words %0d cycles apart, expected %0d", what, pair - 1,
                       pair, period, PAIR_CYCLES));
      end
    end
  endtask

  task automatic test_workload();
    longint span;
    int pairs_measured;
    int cycles_per_pair;
    load_case("workload");
    require_fault_free();
    power_on(80, 31.0);
    settle_after_core_reset();
    configure(case_scale);
    send_whole_case();
    wait_drained(300);
    check_counters(output_pairs, case_dropped, case_error, "after the workload");
    expect_register(STATUS_ADDRESS, 32'h0, "after the workload");
    check_pair_timing("workload");

    // Steady state: the first words of pairs 1 and 9 lie eight pair periods
    // apart. Pair 0 is left out because it starts from an empty block, and
    // with the input at full rate and ready always high every later pair is
    // stored before the one ahead of it ends. The same two words bound the
    // window for the power figure.
    if (u_sink.first_word_cycle.size() < 10) begin
      fail($sformatf("the workload needs 10 pairs to measure, %0d came out", u_sink.first_word_cycle.size()));
    end else begin
      pairs_measured = 8;
      span = u_sink.first_word_cycle[9] - u_sink.first_word_cycle[1];
      cycles_per_pair = int'((span + pairs_measured / 2) / pairs_measured);
      $display("first words of pairs 1 and 9 at cycles %0d and %0d", u_sink.first_word_cycle[1],
               u_sink.first_word_cycle[9]);
      $display("FIGURE cycles_per_pair %0d", cycles_per_pair);
      $display("FIGURE steady_from_ns %0.1f", u_sink.first_word_time[1]);
      $display("FIGURE steady_to_ns %0.1f", u_sink.first_word_time[9]);
      if (cycles_per_pair > 900) begin
        fail($sformatf("a line pair takes %0d cycles, over the limit of 900", cycles_per_pair));
      end
    end
  endtask

  task automatic test_framing();
    logic [31:0] left;
    load_case("framing");
    power_on(80, 31.0);
    settle_after_core_reset();
    configure(case_scale);
    u_source.idle_percent = 5;
    u_sink.ready_percent = 70;
    send_whole_case();
    wait_drained(1500);
    check_counters(output_pairs, case_dropped, case_error, "after the framing case");

    // ERROR clears only where a 1 is written
    write_register(ERROR_ADDRESS, 32'h0);
    expect_register(ERROR_ADDRESS, case_error, "after writing 0 to it");
    write_register(ERROR_ADDRESS, ~case_error & 32'h3);
    expect_register(ERROR_ADDRESS, case_error, "after writing 1 to its clear bits");
    left = case_error;
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      if (case_error[bit_index]) begin
        write_register(ERROR_ADDRESS, 32'h1 << bit_index);
        left[bit_index] = 1'b0;
        expect_register(ERROR_ADDRESS, left, $sformatf("after writing 1 to bit %0d", bit_index));
      end
    end
    expect_register(DROPPED_ADDRESS, case_dropped, "after ERROR was cleared");
    expect_register(PAIRS_ADDRESS, output_pairs, "after ERROR was cleared");
  endtask

  task automatic test_backpressure();
    longint taken;
    longint base;
    load_case("workload");
    require_fault_free();
    power_on(80, 31.0);
    settle_after_core_reset();
    configure(case_scale);

    // A receiver that stops at once: one pair fills the output buffer, two
    // banks fill behind it, and then the input must stall
    u_sink.hold_low = 1'b1;
    send_whole_case();
    u_source.clear_stall();
    clk_cycles(5000);
    taken = u_source.taken;
    if (taken < 2 * PAIR_BEATS || taken > 3 * PAIR_BEATS) begin
      fail($sformatf("%0d beats were taken with m_axis_tready low, expected 1024 to 1536", taken));
    end
    if (u_source.longest_stall < 2000) begin
      fail($sformatf("s_axis_tready fell for only %0d cycles while the banks were full", u_source.longest_stall));
    end
    if (m_axis_tvalid !== 1'b1) begin
      fail("no output word is waiting after 5000 cycles of m_axis_tready low");
    end
    if (u_sink.received != 0) begin
      fail("a word moved while m_axis_tready was low");
    end
    $display("with m_axis_tready low: %0d beats taken, input stalled for %0d cycles", taken,
             u_source.longest_stall);

    // Random ready with long low stretches, then another long stop
    u_sink.hold_low = 1'b0;
    u_sink.ready_percent = 40;
    u_sink.long_low_permille = 3;
    clk_cycles(3000);
    u_sink.hold_low = 1'b1;
    clk_cycles(2500);
    u_sink.hold_low = 1'b0;
    u_sink.ready_percent = 60;
    u_sink.long_low_permille = 1;
    wait_drained(300);
    check_counters(output_pairs, case_dropped, case_error, "after the backpressure run");

    // Three pairs behind a stopped receiver, with m_axis_tready let go
    // shortly before the third pair's last beat, so that the second pair
    // starts in the cycle in which the third one is stored
    base = u_source.taken;
    u_sink.ready_percent = 100;
    u_sink.long_low_permille = 0;
    u_sink.hold_low = 1'b1;
    send_pairs(0, 3);
    expect_pairs(0, 3);
    wait_taken(base + 3 * PAIR_BEATS - READY_LEAD);
    u_sink.hold_low = 1'b0;
    wait_drained(300);
    check_counters(output_pairs + 3, case_dropped, case_error, "after three pairs behind a stopped receiver");
  endtask

  task automatic test_core_reset();
    longint base;
    longint words;
    load_case("reset");
    require_fault_free();
    if (output_pairs < 6) begin
      fail("the reset case needs six pairs");
      finish_run();
    end
    power_on(80, 31.0);
    settle_after_core_reset();
    configure(case_scale);

    // Pre line of pair 1, pair 0 early in its levels
    base = u_source.taken;
    send_pairs(0, 2);
    expect_pairs(0, 2);
    wait_taken(base + PAIR_BEATS + 100);
    core_reset_and_resend(64, 1, 2, "in the pre line of pair 1", base);

    // Between the lines of pair 2, pair 1 in its levels
    u_source.stop_at = base + PAIR_BEATS + LINE_BEATS;
    wait_taken(base + PAIR_BEATS + LINE_BEATS);
    clk_cycles(40);
    core_reset_and_resend(100, 2, 2, "between the lines of pair 2", base);

    // Post line of pair 3, pair 2 in its level 0
    wait_taken(base + PAIR_BEATS + LINE_BEATS + 150);
    core_reset_and_resend(93, 3, 2, "in the post line of pair 3", base);

    // Processing of pair 3 near its fine results, pair 4 coming in slowly
    u_source.idle_percent = 40;
    wait_taken(base + PAIR_BEATS);
    clk_cycles(520);
    u_source.idle_percent = 0;
    core_reset_and_resend(200, 4, 2, "while pair 3 is processed", base, 60);

    // Output of pair 5 held up with words in the buffer, after pair 4 and a
    // dropped pair have set PAIRS, DROPPED and ERROR
    words = u_sink.received;
    wait_received(words + PAIR_WORDS + 3);
    u_sink.hold_low = 1'b1;
    clk_cycles(60);
    check_counters(1, 32'h1, 32'h1, "before the last core reset");
    if (m_axis_tvalid !== 1'b1) begin
      fail("no output word is waiting before the last core reset");
    end
    core_reset_and_resend(64, 0, 3, "during the output of pair 5", base);
    u_sink.hold_low = 1'b0;

    wait_drained(300);
    check_counters(3, 32'h0, 32'h0, "after the last core reset");
  endtask

  // One access with presetn pulled low delay_ns after its setup edge for the
  // minimum four pclk cycles, then an access in the first pclk cycle after
  // presetn rises. next_done tells whether the second access went through.
  task automatic apb_reset_during(input bit write, input logic [11:0] address, input logic [31:0] data,
                                  input real delay_ns, input bit next_write, input logic [11:0] next_address,
                                  input logic [31:0] next_data, output bit done, output bit next_done,
                                  output logic [31:0] next_value);
    logic [31:0] value;
    bit error;
    bit next_error;
    int waited;
    fork
      u_apb.access(write, address, data, value, error, done, waited);
      begin
        @(posedge pclk);
        #(delay_ns);
        presetn = 1'b0;
        #(4 * PCLK_PERIOD_NS + 0.1);
        presetn = 1'b1;
      end
    join
    if (done && error) begin
      fail($sformatf("%s of %s ends with PSLVERR before presetn fell", write ? "write" : "read",
                     register_name(address)));
    end
    if (done && !write && address == ID_ADDRESS && value !== ID_VALUE) begin
      fail($sformatf("read of ID before presetn fell returns %08h", value));
    end

    // The bridge may still be in reset for this one, which then must end
    // with PSLVERR and no effect
    u_apb.access(next_write, next_address, next_data, next_value, next_error, next_done, waited);
    accesses_after_apb_reset++;
    if (!next_done) begin
      fail("the access after presetn rose was cut");
    end else if (next_error) begin
      next_done = 1'b0;
      if (next_value !== '0) begin
        fail($sformatf("refused access to %s after presetn returns %08h", register_name(next_address),
                       next_value));
      end
    end
  endtask

  task automatic test_apb_reset();
    logic [31:0] value;
    logic [15:0] old_scale;
    logic [15:0] new_scale;
    bit done;
    bit next_done;
    int refused;
    load_case("reset");
    require_fault_free();
    power_on(80, 31.0);
    settle_after_core_reset();
    configure(case_scale);
    refused = 0;

    // Writes and reads cut during traffic
    u_sink.ready_percent = 60;
    fork
      begin
        send_pairs(0, 3);
        expect_pairs(0, 3);
        wait_drained(100);
      end
      for (int step = 0; step < 26; step++) begin
        real delay;
        delay = 0.3 + 2.1 * step;
        if (step % 2 == 0) begin
          apb_reset_during(1'b1, CTRL_ADDRESS, 32'h1, delay, 1'b0, CTRL_ADDRESS, '0, done, next_done, value);
          if (next_done && value !== 32'h1) begin
            fail($sformatf("CTRL reads %08h after presetn cut a write of 1, %0.1f ns in", value, delay));
          end
        end else begin
          apb_reset_during(1'b0, (step % 4 == 1) ? PAIRS_ADDRESS : ID_ADDRESS, '0, delay, 1'b0, SCALE_ADDRESS,
                           '0, done, next_done, value);
          if (next_done && value !== {16'h0, case_scale}) begin
            fail($sformatf("SCALE reads %08h after presetn cut a read, %0.1f ns in", value, delay));
          end
        end
        refused += !next_done;
        expect_register(CTRL_ADDRESS, 32'h1, "after an APB reset");
        expect_register(SCALE_ADDRESS, {16'h0, case_scale}, "after an APB reset");
      end
    join
    check_counters(3, 32'h0, 32'h0, "after APB resets during traffic");

    // Writes of SCALE cut in each cycle, every bit changing, then a read or
    // a write of a third value in the first cycle after presetn
    old_scale = case_scale;
    for (int step = 0; step < 52; step++) begin
      real delay;
      bit next_write;
      logic [15:0] third_scale;
      delay = 0.3 + 2.1 * (step / 2);
      new_scale = ~old_scale;
      next_write = (step % 2 == 1);
      third_scale = 16'h3C00 ^ 16'(step);
      apb_reset_during(1'b1, SCALE_ADDRESS, {16'h0, new_scale}, delay, next_write, SCALE_ADDRESS,
                       {16'h0, third_scale}, done, next_done, value);
      refused += !next_done;
      if (!next_write && next_done && value !== {16'h0, old_scale} && value !== {16'h0, new_scale}) begin
        fail($sformatf("SCALE reads %08h after presetn cut a write of %04h over %04h, %0.1f ns in", value,
                       new_scale, old_scale, delay));
      end
      if (!next_write && next_done && done && value !== {16'h0, new_scale}) begin
        fail($sformatf("SCALE reads %08h after a write of %04h that had ended", value, new_scale));
      end
      read_register(SCALE_ADDRESS, value);
      if (next_write && next_done) begin
        if (value !== {16'h0, third_scale}) begin
          fail($sformatf("SCALE reads %08h after a write of %04h in the first cycle after presetn", value,
                         third_scale));
        end
      end else begin
        if (value !== {16'h0, old_scale} && value !== {16'h0, new_scale}) begin
          fail($sformatf("SCALE reads %08h after presetn cut a write of %04h over %04h, %0.1f ns in", value,
                         new_scale, old_scale, delay));
        end
        if (done && value !== {16'h0, new_scale}) begin
          fail($sformatf("SCALE reads %08h after a write of %04h that had ended", value, new_scale));
        end
      end
      old_scale = value[15:0];
    end

    // Traffic again, with the registers as they were
    configure(case_scale);
    fork
      begin
        send_pairs(3, 3);
        expect_pairs(3, 3);
        wait_drained(100);
      end
      for (int step = 0; step < 8; step++) begin
        apb_reset_during(1'b0, ID_ADDRESS, '0, 1.1 + 4.3 * step, 1'b0, CTRL_ADDRESS, '0, done, next_done, value);
        refused += !next_done;
        if (next_done && value !== 32'h1) begin
          fail($sformatf("CTRL reads %08h after an APB reset", value));
        end
        clk_cycles(100);
      end
    join
    $display("APB resets: %0d of %0d accesses in the first pclk cycle after presetn ended with PSLVERR", refused,
             accesses_after_apb_reset);
    check_counters(6, 32'h0, 32'h0, "after the APB reset test");
    expect_register(CTRL_ADDRESS, 32'h1, "at the end");
    expect_register(SCALE_ADDRESS, {16'h0, case_scale}, "at the end");
  endtask

  // Both resets at their minimum lengths, ending together. An access in the
  // first pclk cycle after rst_n rises must end with PSLVERR and no effect.
  task automatic both_reset_release_check(input string when);
    logic [31:0] unused;
    bit error;
    bit done;
    int waited;
    u_apb.access(1'b1, SCALE_ADDRESS, 32'h0000_1234, unused, error, done, waited);
    if (!done || !error) begin
      fail($sformatf("a write in the first pclk cycle after rst_n rose %s ends without PSLVERR", when));
    end
    repeat (6) @(posedge pclk);
    check_reset_values($sformatf("after both resets %s", when));
  endtask

  task automatic test_both_reset();
    real offset;
    longint base;
    load_case("reset");
    require_fault_free();

    // From the random start state
    offset = random_fraction_ns(0.05, 0.35);
    fork
      begin
        #(4 * PCLK_PERIOD_NS + 0.1);
        presetn = 1'b1;
      end
      begin
        repeat (64) @(negedge clk);
        #(offset);
        rst_n = 1'b1;
      end
    join
    both_reset_release_check("from the start");
    configure(case_scale);
    base = u_source.taken;
    send_pairs(0, 2);
    expect_pairs(0, 2);
    wait_taken(base + PAIR_BEATS + 300);

    // Again in mid-traffic, presetn ending just before rst_n
    $display("both resets at cycle %0d", u_source.cycle);
    fork
      core_reset_pulse(64);
      begin
        #(64 * period_ns - 4 * PCLK_PERIOD_NS - 1.7);
        presetn = 1'b0;
        #(4 * PCLK_PERIOD_NS + 0.1);
        presetn = 1'b1;
      end
    join
    send_pairs(1, 2);
    expect_pairs(1, 2);
    both_reset_release_check("in mid-traffic");
    configure(case_scale);
    wait_drained(300);
    check_counters(2, 32'h0, 32'h0, "after both resets");
  endtask

  task automatic test_registers();
    logic [11:0] unmapped [12] = '{12'h01C, 12'h020, 12'h024, 12'h040, 12'h0FC, 12'h104, 12'h108, 12'h110, 12'h204,
                                 12'h400, 12'h808, 12'hFFC};
    logic [11:0] unaligned [12] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h009, 12'h00A, 12'h00B,
                                  12'h011, 12'h015, 12'h019};
    logic [31:0] value;
    longint base;
    int refused;
    load_case("reset");
    require_fault_free();
    power_on(80, 31.0);
    settle_after_core_reset();
    check_reset_values("after power-on");

    // CTRL and SCALE, reserved bits at 0
    write_register(CTRL_ADDRESS, 32'hFFFF_FFFF);
    expect_register(CTRL_ADDRESS, 32'h1, "after writing ffffffff");
    write_register(CTRL_ADDRESS, 32'hFFFF_FFFE);
    expect_register(CTRL_ADDRESS, 32'h0, "after writing fffffffe");
    write_register(SCALE_ADDRESS, 32'hFFFF_FFFF);
    expect_register(SCALE_ADDRESS, 32'h0000_FFFF, "after writing ffffffff");
    write_register(SCALE_ADDRESS, 32'h1234_5A5A);
    expect_register(SCALE_ADDRESS, 32'h0000_5A5A, "after writing 12345a5a");
    write_register(SCALE_ADDRESS, 32'h0000_A5A5);
    expect_register(SCALE_ADDRESS, 32'h0000_A5A5, "after writing a5a5");
    write_register(SCALE_ADDRESS, 32'h0000_1357);
    write_register(CTRL_ADDRESS, 32'h1);

    // Unmapped, unaligned and read-only accesses are refused and change nothing
    foreach (unmapped[i]) begin
      write_refused(unmapped[i], 32'h0000_0000);
      write_refused(unmapped[i], 32'hFFFF_FFFF);
      read_refused(unmapped[i]);
    end
    foreach (unaligned[i]) begin
      write_refused(unaligned[i], (i % 2 == 0) ? 32'h0000_0000 : 32'hFFFF_FFFF);
      read_refused(unaligned[i]);
    end
    write_refused(ID_ADDRESS, 32'h0000_0000);
    write_refused(STATUS_ADDRESS, 32'hFFFF_FFFF);
    write_refused(PAIRS_ADDRESS, 32'hFFFF_FFFF);
    write_refused(DROPPED_ADDRESS, 32'hFFFF_FFFF);
    expect_register(ID_ADDRESS, ID_VALUE, "after refused writes");
    expect_register(CTRL_ADDRESS, 32'h1, "after refused writes");
    expect_register(SCALE_ADDRESS, 32'h0000_1357, "after refused writes");
    expect_register(STATUS_ADDRESS, 32'h0, "after refused writes");
    expect_register(PAIRS_ADDRESS, 32'h0, "after refused writes");
    expect_register(DROPPED_ADDRESS, 32'h0, "after refused writes");

    // A TLAST on beat 11 drops the pair, and the hunt discards the beats after it
    configure(case_scale);
    for (int beat = 0; beat < 11; beat++) begin
      u_source.push({beat_of(0, beat)[65], beat == 10, beat_of(0, beat)[63:0]});
    end
    for (int beat = 11; beat < 40; beat++) begin
      u_source.push({2'b00, beat_of(0, beat)[63:0]});
    end
    wait_drained(100);
    check_counters(0, 32'h1, 32'h1, "after a pair with TLAST on beat 11");

    // A pair mark inside a pair drops it and starts a new one
    for (int beat = 0; beat < 100; beat++) begin
      u_source.push(beat_of(0, beat));
    end
    send_pairs(0, 1);
    expect_pairs(0, 1);
    wait_drained(100);
    check_counters(1, 32'h2, 32'h1, "after a pair mark inside a pair");

    // A pair mark on every beat drops a pair in every cycle
    for (int beat = 0; beat < 300; beat++) begin
      u_source.push({2'b10, beat_of(0, beat)[63:0]});
    end
    send_pairs(0, 1);
    expect_pairs(0, 1);
    wait_drained(100);
    check_counters(2, 32'd302, 32'h1, "after 300 pair marks in a row");

    // ERROR clears where a 1 is written
    write_register(ERROR_ADDRESS, 32'h0);
    expect_register(ERROR_ADDRESS, 32'h1, "after writing 0 to it");
    write_register(ERROR_ADDRESS, 32'hFFFF_FFFE);
    expect_register(ERROR_ADDRESS, 32'h1, "after writing fffffffe to it");
    write_register(ERROR_ADDRESS, 32'h1);
    expect_register(ERROR_ADDRESS, 32'h0, "after writing 1 to it");
    expect_register(DROPPED_ADDRESS, 32'd302, "after ERROR was cleared");

    // STATUS with the output buffer full and a stored pair waiting
    u_sink.hold_low = 1'b1;
    base = u_source.taken;
    send_pairs(1, 3);
    expect_pairs(1, 3);
    wait_taken(base + 2 * PAIR_BEATS);
    clk_cycles(1500);
    read_register(STATUS_ADDRESS, value);
    if (value[0] !== 1'b0 || value[2] !== 1'b1 || value[4:3] === 2'b00 || $isunknown(value)) begin
      fail($sformatf("STATUS reads %08h with the output buffer full and a pair stored", value));
    end
    expect_register(PAIRS_ADDRESS, 32'd3, "with the 16 words of a pair in the output buffer");
    u_sink.hold_low = 1'b0;
    wait_drained(100);
    expect_register(PAIRS_ADDRESS, 32'd5, "after five pairs");

    // ENABLE cleared inside pair 5 while pair 4 is processed: pair 5 still
    // comes in, pair 0 waits at the boundary, and both stored pairs come out
    base = u_source.taken;
    send_pairs(4, 2);
    send_pairs(0, 1);
    expect_pairs(4, 2);
    u_source.stop_at = base + PAIR_BEATS + 100;
    wait_taken(base + PAIR_BEATS + 100);
    clk_cycles(20);
    read_register(STATUS_ADDRESS, value);
    if (value[1:0] !== 2'b11) begin
      fail($sformatf("STATUS reads %08h inside a pair with the previous pair in processing", value));
    end
    write_register(CTRL_ADDRESS, 32'h0);
    u_source.stop_at = -1;
    while (u_sink.outstanding() > 0) begin
      @(negedge clk);
    end
    clk_cycles(1000);
    if (u_source.taken != base + 2 * PAIR_BEATS) begin
      fail($sformatf("with ENABLE cleared inside a pair, %0d beats were taken instead of 1024",
                     u_source.taken - base));
    end
    expect_register(STATUS_ADDRESS, 32'h0, "with ENABLE cleared and the stored pairs out");
    expect_register(PAIRS_ADDRESS, 32'd7, "after seven pairs");
    expect_pairs(0, 1);
    write_register(CTRL_ADDRESS, 32'h1);
    wait_drained(100);
    expect_register(PAIRS_ADDRESS, 32'd8, "after ENABLE was set again");

    // Core reset in each cycle of an APB access
    refused = 0;
    for (int step = 0; step < 36; step++) begin
      bit write;
      bit error;
      bit done;
      int waited;
      real delay;
      write = (step % 2 == 0);
      delay = 0.2 + 2.9 * (step / 2);
      fork
        u_apb.access(write, write ? SCALE_ADDRESS : ID_ADDRESS, 32'h0000_2468, value, error, done, waited);
        begin
          @(posedge pclk);
          #(delay);
          core_reset_pulse(64 + step % 3);
        end
      join
      if (!done) begin
        fail("an APB access was cut with presetn high");
      end else if (error) begin
        refused++;
        if (value !== '0) begin
          fail($sformatf("refused read of ID during a core reset returns %08h", value));
        end
      end else if (!write && value !== ID_VALUE) begin
        fail($sformatf("read of ID during a core reset returns %08h", value));
      end
      settle_after_core_reset();
      if (step == 0) begin
        check_reset_values("after a core reset during an APB write");
      end else begin
        expect_register(SCALE_ADDRESS, 32'h0, $sformatf("after a core reset %0.1f ns into a %s", delay,
                                                        write ? "write" : "read"));
        expect_register(CTRL_ADDRESS, 32'h0, "after a core reset during an access");
      end
      write_register(SCALE_ADDRESS, 32'h0000_5555);
    end
    $display("core resets during APB accesses: %0d of 36 accesses ended with PSLVERR", refused);
    write_register(SCALE_ADDRESS, 32'h0000_0F0F);
    expect_register(SCALE_ADDRESS, 32'h0000_0F0F, "after the core resets");
  endtask

  // Run

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state ^= seed * 32'h9E37_79B9;
    if (random_state == 0) begin
      random_state = 1;
    end
    u_source.seed(seed * 32'h85EB_CA6B + 1);
    u_sink.seed(seed * 32'hC2B2_AE35 + 3);
    $display("test %s, seed %0d, clk period %0.3f ns, ID %08h", test, seed, period_ns, ID_VALUE);

    case (test)
      "workload": begin
        fork watchdog(60.0); join_none
        test_workload();
      end
      "random": begin
        fork watchdog(80.0); join_none
        test_stream("random", 5 + int'(seed % 30), 4, 40 + int'(seed * 7 % 55), 2);
      end
      "extreme": begin
        fork watchdog(60.0); join_none
        u_sink.require_no_error = 1'b1;
        test_stream("extreme", 0, 0, 100, 0);
      end
      "lanes": begin
        fork watchdog(80.0); join_none
        test_stream("lanes", 0, 0, 100, 0);
        check_pair_timing("lanes");
      end
      "negscale": begin
        fork watchdog(60.0); join_none
        test_stream("negscale", 10, 0, 70, 0);
        if (!case_scale[15]) begin
          fail($sformatf("the negscale case has a positive SCALE %04h", case_scale));
        end
      end
      "special": begin
        fork watchdog(60.0); join_none
        test_stream("special", 0, 0, 85, 0);
      end
      "framing": begin
        fork watchdog(80.0); join_none
        test_framing();
      end
      "backpressure": begin
        fork watchdog(100.0); join_none
        test_backpressure();
      end
      "core_reset": begin
        fork watchdog(60.0); join_none
        test_core_reset();
      end
      "apb_reset": begin
        fork watchdog(80.0); join_none
        test_apb_reset();
      end
      "both_reset": begin
        fork watchdog(30.0); join_none
        test_both_reset();
      end
      "registers": begin
        fork watchdog(60.0); join_none
        test_registers();
      end
      default: begin
        fail($sformatf("unknown test %s", test));
      end
    endcase
    finish_run();
  end

endmodule
