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
  localparam logic [11:0] ZERO_ADDRESS = 12'h01C;
  localparam logic [11:0] L2P_ADDRESS = 12'h020;
  localparam logic [11:0] L2W_ADDRESS = 12'h024;
  localparam logic [11:0] L1P_ADDRESS = 12'h028;
  localparam logic [11:0] L1W_ADDRESS = 12'h02C;
  localparam logic [11:0] L0P_ADDRESS = 12'h030;
  localparam logic [11:0] L0W_ADDRESS = 12'h034;
  // ID holds the release's version and the lane count that the design is built with
  localparam logic [31:0] ID_VALUE = {16'h424D, 8'h06, 8'(bma_pkg::LANES)};

  // Stream sizes and case limits
  localparam int PAIR_BEATS = 512;
  localparam int LINE_BEATS = 256;
  localparam int PAIR_WORDS = 16;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_WORDS = 2048;
  localparam int MAX_PAIRS = MAX_WORDS / 16;
  localparam int LEVEL_RESULTS = 48;
  localparam int ERROR_LIMIT = 10;
  localparam int PAIR_CYCLES = 854;
  localparam int FIRST_WORD_CYCLES = 606;
  // Beats before the end of a pair at which a stopped receiver is let go, so
  // that the next stored pair starts in the cycle in which this one is
  // stored (the design's timing, seven cycles of storing and 66 of draining)
  localparam int READY_LEAD = 59;
  localparam real PCLK_PERIOD_NS = 5.0;
  // Pairs of the STATUS sweep, each with one more clk cycle of delay. Back to
  // back STATUS reads start about 32 cycles apart, and the sweep must span
  // more than that.
  localparam int STATUS_SWEEP = 40;
  localparam int MARK_WAIT_CYCLES = 3000;
  // enable_window and mark_last
  localparam int STOP_CYCLES = 200;
  localparam int TIMING_WRITES = 8;
  localparam int CUT_BEATS = 100;
  // The check words hold a pair for at least this many clk cycles after its
  // last word has left, and six reads take about 190
  localparam int LEVEL_HOLD_CYCLES = 584;
  localparam logic [21:0] CHECK_POLYNOMIAL = 22'h20_0005;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  real period_ns = 0.941;
  int unsigned seed = 1;
  string test = "";
  string then_test = "";
  string tests [$];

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
  logic [31:0] case_zero = '0;
  // Level results and SCALE of each processed pair. Bits above a field stay
  // set where the file has no line, which a two-state simulator can see.
  logic [23:0] case_levels [0:LEVEL_RESULTS*MAX_PAIRS-1];
  logic [31:0] case_scales [0:MAX_PAIRS-1];

  int errors = 0;
  int accesses_after_apb_reset = 0;
  int unsigned random_state = 32'h2545_f491;

  // Port view of the block's occupancy and the STATUS reads judged by it
  bit watching = 1'b0;
  longint watch_beats = 0;
  longint watch_words = 0;
  longint watched_cycles = 0;
  longint empty_cycles = 0;
  int status_reads = 0;
  int busy_reads = 0;
  event status_read_start;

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
    wait_levels_checked();
    $display("level checks: %0d of %0d pairs whose last word left m_axis, reads ending up to %0d cycles after it",
             levels_checked, levels_finished, levels_latest);
    if (level_check_off) begin
      $display("level checks: not made, plusarg no_level_check");
    end else if (levels_checked != levels_finished) begin
      fail($sformatf("%0d pairs left m_axis without a level check", levels_finished - levels_checked));
    end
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
    wait_levels_checked();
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

    // Level results and SCALE of each pair, and the zero-correlation words
    handle = $fopen({stem, ".levels.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s.levels.hex is missing", stem));
      finish_run();
    end
    $fclose(handle);
    handle = $fopen({stem, ".scales.hex"}, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s.scales.hex is missing", stem));
      finish_run();
    end
    $fclose(handle);
    foreach (case_levels[i]) begin
      case_levels[i] = '1;
    end
    foreach (case_scales[i]) begin
      case_scales[i] = '1;
    end
    if (output_pairs > 0) begin
      $readmemh({stem, ".levels.hex"}, case_levels);
      $readmemh({stem, ".scales.hex"}, case_scales);
    end
    foreach (case_levels[i]) begin
      if ((case_levels[i][23:21] == 3'b000) != (i < LEVEL_RESULTS * output_pairs)) begin
        fail($sformatf("case %s has a bad levels file at pair %0d result %0d: %06h", name, i / LEVEL_RESULTS,
                       i % LEVEL_RESULTS, case_levels[i]));
        finish_run();
      end
    end
    foreach (case_scales[i]) begin
      if ((case_scales[i][31:16] == 16'h0) != (i < output_pairs)) begin
        fail($sformatf("case %s has a bad scales file at pair %0d: %08h", name, i, case_scales[i]));
        finish_run();
      end
    end
    case_zero = case_info[6];
    $display("case %s: %0d zero-correlation words", name, case_zero);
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

  task automatic wait_taken_within(input longint count, input int limit, output bit reached);
    for (int cycle = 0; cycle < limit && u_source.taken < count; cycle++) begin
      @(negedge clk);
    end
    reached = (u_source.taken >= count);
  endtask

  // The input must stay stopped with a beat offered: s_axis_tready low and
  // nothing taken
  task automatic expect_input_stopped(input int cycles, input string when);
    longint held;
    held = u_source.taken;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      if (u_source.taken != held || s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready is %b and %0d beats were taken %s, %0d cycles on", s_axis_tready,
                       u_source.taken - held, when, cycle));
        return;
      end
    end
  endtask

  // Registers

  // A table rather than a case, because the simulator copies this function
  // into each of the 300 places that name a register
  string register_names [14] = '{"ID", "CTRL", "SCALE", "STATUS", "ERROR", "PAIRS", "DROPPED", "ZERO", "L2P", "L2W",
                                 "L1P", "L1W", "L0P", "L0W"};

  function automatic string register_name(input logic [11:0] address);
    if (address[1:0] == 2'b00 && address <= L0W_ADDRESS) begin
      return register_names[address[5:2]];
    end
    return $sformatf("address %03h", address);
  endfunction

  // One lock for every APB access, taken in turn. A test holds it across an
  // access and the reset that cuts it, and the level check across its six
  // reads.
  int apb_tickets = 0;
  int apb_turn = 0;
  event apb_released;

  // An event rather than a wait on the turn, which the simulator evaluated
  // so often that the runs took twice as long
  task automatic apb_acquire();
    int ticket;
    ticket = apb_tickets;
    apb_tickets++;
    while (apb_turn != ticket) begin
      @(apb_released);
    end
  endtask

  function automatic void apb_release();
    apb_turn++;
    -> apb_released;
  endfunction

  // held is set by a caller that has the lock already
  task automatic read_register(input logic [11:0] address, output logic [31:0] value, input bit held = 1'b0);
    bit error;
    bit done;
    int waited;
    if (!held) begin
      apb_acquire();
    end
    u_apb.access(1'b0, address, '0, value, error, done, waited);
    if (!held) begin
      apb_release();
    end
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
    apb_acquire();
    u_apb.access(1'b1, address, data, unused, error, done, waited);
    apb_release();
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
    apb_acquire();
    u_apb.access(1'b1, address, data, unused, error, done, waited);
    apb_release();
    if (!done || !error) begin
      fail($sformatf("write of %08h to %s ends without PSLVERR", data, register_name(address)));
    end
  endtask

  task automatic read_refused(input logic [11:0] address);
    logic [31:0] value;
    bit error;
    bit done;
    int waited;
    apb_acquire();
    u_apb.access(1'b0, address, '0, value, error, done, waited);
    apb_release();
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
    expect_register(ZERO_ADDRESS, 32'h0, when);
    expect_register(L2P_ADDRESS, 32'h0, when);
    expect_register(L2W_ADDRESS, 32'h0, when);
    expect_register(L1P_ADDRESS, 32'h0, when);
    expect_register(L1W_ADDRESS, 32'h0, when);
    expect_register(L0P_ADDRESS, 32'h0, when);
    expect_register(L0W_ADDRESS, 32'h0, when);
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

  // Level check

  // After each pair whose 16th word has left m_axis, its six check words are
  // read and compared with those of the case's level results. A pair that a
  // core reset cuts before its 16th word is not complete and has no check,
  // and a reset between that word and the end of the reads fails the check.
  int levels_finished = 0;
  int levels_checked = 0;
  longint levels_latest = 0;
  bit level_checking = 1'b0;

  // The fault tests run some tests on release 1.4's RTL, which has no check
  // words, with plusarg no_level_check. The sign-off's runs never give it.
  bit level_check_off = 1'b0;

  function automatic logic [20:0] times_x(input logic [20:0] word);
    logic [21:0] shifted;
    shifted = {word, 1'b0};
    if (shifted[21]) begin
      shifted ^= CHECK_POLYNOMIAL;
    end
    return shifted[20:0];
  endfunction

  function automatic logic [20:0] level_result(input int pair, input int level, input int tile);
    return case_levels[pair * LEVEL_RESULTS + (2 - level) * 16 + tile][20:0];
  endfunction

  function automatic void level_words(input int pair, input int level, output logic [20:0] parity,
                                      output logic [20:0] weighted);
    parity = '0;
    weighted = '0;
    for (int tile = 0; tile < 16; tile++) begin
      parity ^= level_result(pair, level, tile);
      weighted = times_x(weighted) ^ level_result(pair, level, tile);
    end
  endfunction

  // A single differing result of tile k changes P by e and W by e x^(15-k).
  // Returns the tile that explains both differences, or -1.
  function automatic int differing_tile(input logic [20:0] parity_difference,
                                        input logic [20:0] weighted_difference);
    logic [20:0] term;
    term = parity_difference;
    for (int tile = 15; tile >= 0 && parity_difference != '0; tile--) begin
      if (term == weighted_difference) begin
        return tile;
      end
      term = times_x(term);
    end
    return -1;
  endfunction

  function automatic string result_text(input logic [20:0] result);
    return $sformatf("lane %0d SAD %0d error %b", result[19:14], result[13:0], result[20]);
  endfunction

  task automatic check_levels(input int pair, input longint last_cycle);
    logic [31:0] values [6];
    longint after;
    apb_acquire();
    foreach (values[i]) begin
      read_register(L2P_ADDRESS + 12'(4 * i), values[i], 1'b1);
    end
    apb_release();
    after = u_sink.cycle - last_cycle;
    if (after > levels_latest) begin
      levels_latest = after;
    end
    if (u_sink.reset_cycle >= last_cycle) begin
      fail($sformatf("level check of pair %0d: a core reset acted %0d cycles after its last word, before the reads",
                     pair, u_sink.reset_cycle - last_cycle));
      return;
    end
    if (after > LEVEL_HOLD_CYCLES) begin
      fail($sformatf("level check of pair %0d: the reads ended %0d cycles after its last word, later than %0d",
                     pair, after, LEVEL_HOLD_CYCLES));
      return;
    end

    for (int level = 2; level >= 0; level--) begin
      logic [20:0] parity;
      logic [20:0] weighted;
      logic [31:0] read_parity;
      logic [31:0] read_weighted;
      int tile;
      string words;
      level_words(pair, level, parity, weighted);
      read_parity = values[2 * (2 - level)];
      read_weighted = values[2 * (2 - level) + 1];
      if (read_parity === {11'h0, parity} && read_weighted === {11'h0, weighted}) begin
        continue;
      end
      words = $sformatf("L%0dP %08h, expected %08h, L%0dW %08h, expected %08h", level, read_parity, {11'h0, parity},
                        level, read_weighted, {11'h0, weighted});
      if ($isunknown({read_parity, read_weighted}) || read_parity[31:21] != '0 || read_weighted[31:21] != '0) begin
        fail($sformatf("level check of pair %0d, level %0d: %s", pair, level, words));
        continue;
      end
      tile = differing_tile(read_parity[20:0] ^ parity, read_weighted[20:0] ^ weighted);
      if (tile < 0) begin
        fail($sformatf("level check of pair %0d, level %0d: more than one tile (%s)", pair, level, words));
      end else begin
        fail($sformatf("level check of pair %0d, level %0d: tile %0d gives %s, expected %s (%s)", pair, level, tile,
                       result_text(level_result(pair, level, tile) ^ read_parity[20:0] ^ parity),
                       result_text(level_result(pair, level, tile)), words));
      end
    end
    levels_checked++;
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (u_sink.finished_pair.size() > 0) begin
        int pair;
        longint last_cycle;
        level_checking = 1'b1;
        levels_finished++;
        pair = u_sink.finished_pair.pop_front();
        last_cycle = u_sink.finished_cycle.pop_front();
        if (!level_check_off) begin
          check_levels(pair, last_cycle);
        end
        level_checking = 1'b0;
      end
    end
  end

  task automatic wait_levels_checked();
    while (level_checking || u_sink.finished_pair.size() > 0) begin
      @(negedge clk);
    end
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
    expect_register(ZERO_ADDRESS, case_zero, "after the stream");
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
    expect_register(ZERO_ADDRESS, case_zero, "after the workload");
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
    expect_register(ZERO_ADDRESS, case_zero, "after the framing case");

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

    // ZERO is read only here, because a read before the three pairs moves
    // their timing off the cycle in which one pair starts as another is
    // stored. The bench counts the zero words of the three pairs itself.
    expect_register(ZERO_ADDRESS, case_zero + zero_words_of(0) + zero_words_of(1) + zero_words_of(2),
                    "after the backpressure run and three more pairs");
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
    apb_acquire();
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
    apb_release();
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
    apb_acquire();
    u_apb.access(1'b1, SCALE_ADDRESS, 32'h0000_1234, unused, error, done, waited);
    apb_release();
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
    logic [11:0] unmapped [12] = '{12'h038, 12'h03C, 12'h040, 12'h044, 12'h0FC, 12'h104, 12'h108, 12'h110, 12'h204,
                                 12'h400, 12'h808, 12'hFFC};
    logic [11:0] unaligned [12] = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h006, 12'h007, 12'h009, 12'h00A, 12'h00B,
                                  12'h011, 12'h015, 12'h019};
    logic [11:0] read_only [7] = '{ZERO_ADDRESS, L2P_ADDRESS, L2W_ADDRESS, L1P_ADDRESS, L1W_ADDRESS, L0P_ADDRESS,
                                   L0W_ADDRESS};
    logic [11:0] unaligned_read_only [4] = '{12'h01D, 12'h022, 12'h02F, 12'h035};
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

    // ZERO and the check words are read-only and read 0 before any pair
    foreach (read_only[i]) begin
      write_refused(read_only[i], 32'h0000_0000);
      write_refused(read_only[i], 32'hFFFF_FFFF);
      expect_register(read_only[i], 32'h0, "after refused writes");
    end
    foreach (unaligned_read_only[i]) begin
      write_refused(unaligned_read_only[i], 32'hFFFF_FFFF);
      read_refused(unaligned_read_only[i]);
    end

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
      apb_acquire();
      fork
        u_apb.access(write, write ? SCALE_ADDRESS : ID_ADDRESS, 32'h0000_2468, value, error, done, waited);
        begin
          @(posedge pclk);
          #(delay);
          core_reset_pulse(64 + step % 3);
        end
      join
      apb_release();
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

  // The sign-off takes twelve runs at most, so the next two tests can also
  // follow another test in the same run (plusarg then). They start from a
  // core reset of their own there.
  task automatic start_from_reset(input bit first);
    if (first) begin
      power_on(80, 31.0);
    end else begin
      $display("test %s from a core reset at cycle %0d", then_test, u_source.cycle);
      u_source.stop_at = -1;
      u_source.idle_percent = 0;
      u_source.long_idle_permille = 0;
      u_sink.ready_percent = 100;
      u_sink.long_low_permille = 0;
      u_sink.hold_low = 1'b0;
      u_sink.require_no_error = 1'b0;
      core_reset_pulse(64);
    end
    settle_after_core_reset();
  endtask

  // Occupancy as seen at the ports, for a stream of whole pairs: a pair is in
  // the block from its first beat taken until its 16th word has left m_axis
  function automatic bit block_empty();
    longint pairs_in;
    pairs_in = (u_source.taken - watch_beats + PAIR_BEATS - 1) / PAIR_BEATS;
    return u_sink.received - watch_words >= PAIR_WORDS * pairs_in;
  endfunction

  always @(negedge clk) begin
    if (watching) begin
      watched_cycles++;
      if (block_empty()) begin
        empty_cycles++;
      end
    end
  end

  // One read of STATUS, judged by what the block held while the read lasted.
  // The read samples STATUS somewhere between its call and its end.
  task automatic read_status_watched();
    longint empty_before;
    longint cycles_before;
    bit empty_at_start;
    logic [31:0] value;
    apb_acquire();
    empty_before = empty_cycles;
    cycles_before = watched_cycles;
    empty_at_start = block_empty();
    -> status_read_start;
    read_register(STATUS_ADDRESS, value, 1'b1);
    apb_release();
    status_reads++;
    if ($isunknown(value)) begin
      fail($sformatf("status_busy: STATUS reads %08h", value));
    end else if (!empty_at_start && !block_empty() && empty_cycles == empty_before) begin
      busy_reads++;
      if (value == '0) begin
        fail($sformatf("status_busy: STATUS reads 00000000 with a pair in the block, %0d beats taken, %0d words out",
                       u_source.taken - watch_beats, u_sink.received - watch_words));
      end
    end else if (empty_at_start && block_empty() && empty_cycles - empty_before == watched_cycles - cycles_before) begin
      if (value != '0) begin
        fail($sformatf("status_busy: STATUS reads %08h with the block empty", value));
      end
    end
  endtask

  // STATUS must not read 0 from a pair's first beat until its last word has
  // left. Nothing else is in the block when each pair ends: its last beat is
  // held until the pair ahead has left m_axis, then let go a number of clk
  // cycles after a STATUS read starts, one more for each pair. Reads follow
  // each other without a gap and the sweep is longer than a read, so over
  // the run they sample every cycle after a last beat.
  task automatic test_status_busy(input bit first);
    longint base;
    longint words;
    bit polling;
    load_case("workload");
    require_fault_free();
    start_from_reset(first);
    configure(case_scale);
    base = u_source.taken;
    words = u_sink.received;
    watch_beats = base;
    watch_words = words;
    watching = 1'b1;
    polling = 1'b1;
    fork
      while (polling) begin
        read_status_watched();
      end
      begin
        for (int pair = 0; pair < STATUS_SWEEP; pair++) begin
          longint last_beat;
          last_beat = base + longint'(pair) * PAIR_BEATS + PAIR_BEATS - 1;
          u_source.stop_at = last_beat;
          send_pairs(pair % output_pairs, 1);
          expect_pairs(pair % output_pairs, 1);
          wait_taken(last_beat);
          wait_received(words + longint'(pair) * PAIR_WORDS);
          wait_levels_checked();
          @(status_read_start);
          clk_cycles(pair);
          u_source.stop_at = -1;
        end
        wait_drained(100);
        polling = 1'b0;
      end
    join
    watching = 1'b0;
    $display("status_busy: %0d STATUS reads, %0d of them with a pair in the block throughout, %0.1f cycles a read",
             status_reads, busy_reads, real'(watched_cycles) / status_reads);
    if (busy_reads < STATUS_SWEEP) begin
      fail($sformatf("status_busy: only %0d reads fell inside pairs", busy_reads));
    end
    expect_register(STATUS_ADDRESS, 32'h0, "with every pair out");
    check_counters(STATUS_SWEEP, 32'h0, 32'h0, "after the STATUS sweep");
    if (STATUS_SWEEP % output_pairs == 0) begin
      expect_register(ZERO_ADDRESS, case_zero * (STATUS_SWEEP / output_pairs), "after the STATUS sweep");
    end
  endtask

  // A pair mark with ENABLE clear ends the pair in progress and starts none.
  // Its own pair is dropped at beat 1, so DROPPED counts two for the mark.
  task automatic test_enable_mark(input bit first);
    longint base;
    longint words;
    load_case("workload");
    require_fault_free();
    start_from_reset(first);
    configure(case_scale);
    base = u_source.taken;
    words = u_sink.received;

    // Pair A held after 100 beats while ENABLE is cleared
    u_source.stop_at = base + 100;
    for (int beat = 0; beat < 100; beat++) begin
      u_source.push(beat_of(0, beat));
    end
    wait_taken(base + 100);
    write_register(CTRL_ADDRESS, 32'h0);

    // Pair B back to back: its mark drops A and its own pair, then nothing
    send_pairs(1, 1);
    u_source.stop_at = -1;
    wait_taken(base + 101);
    for (int cycle = 0; cycle < MARK_WAIT_CYCLES; cycle++) begin
      @(negedge clk);
      if (u_source.taken != base + 101) begin
        fail($sformatf("enable_mark: beat %0d of pair B was taken with ENABLE clear, %0d cycles after its mark",
                       u_source.taken - base - 100, cycle));
        break;
      end
    end
    if (u_sink.received != words) begin
      fail($sformatf("enable_mark: %0d m_axis words came out with ENABLE clear", u_sink.received - words));
    end
    check_counters(0, 32'h2, 32'h1, "after a pair mark with ENABLE clear");
    expect_register(STATUS_ADDRESS, 32'h0, "with ENABLE clear after a pair mark");

    // ENABLE set: the rest of pair B is hunted away, then pair C comes out
    write_register(CTRL_ADDRESS, 32'h1);
    wait_taken(base + PAIR_BEATS + 100);
    send_pairs(2, 1);
    expect_pairs(2, 1);
    wait_drained(300);
    check_counters(1, 32'h2, 32'h1, "after pair C");

    // Again with pair D in processing in the other bank. Pair E is cut by a
    // mark with ENABLE clear, and its bank must be free again at once: the
    // hunted beats and pair G go in while pair D is still processed.
    base = u_source.taken;
    send_pairs(3, 1);
    expect_pairs(3, 1);
    u_source.stop_at = base + PAIR_BEATS + 100;
    for (int beat = 0; beat < 100; beat++) begin
      u_source.push(beat_of(4, beat));
    end
    wait_taken(base + PAIR_BEATS + 100);
    write_register(CTRL_ADDRESS, 32'h0);
    for (int beat = 0; beat < 20; beat++) begin
      u_source.push(beat_of(5, beat));
    end
    u_source.stop_at = -1;
    wait_taken(base + PAIR_BEATS + 101);
    write_register(CTRL_ADDRESS, 32'h1);
    u_source.clear_stall();
    send_pairs(6, 1);
    expect_pairs(6, 1);
    wait_taken(base + PAIR_BEATS + 121);
    if (u_source.longest_stall > 0) begin
      fail($sformatf("enable_mark: s_axis_tready stayed low for %0d cycles with a bank free",
                     u_source.longest_stall));
    end
    if (u_sink.received >= words + 2 * PAIR_WORDS) begin
      fail("enable_mark: pair D was out before pair G started, so no bank was in processing");
    end
    wait_drained(300);
    check_counters(3, 32'h4, 32'h1, "after pairs D to G");
  endtask

  // Pair A cut after 101 beats by pair B's mark right behind it, with ENABLE
  // cleared while A still streams. A's last beat leaves a coarse word in the
  // pyramid, and the cut must drop it before the bank is given up: a write
  // into a bank that the input no longer holds trips the banks' own check.
  task automatic test_enable_cut(input bit first);
    longint base;
    longint words;
    load_case("workload");
    require_fault_free();
    start_from_reset(first);
    configure(case_scale);
    base = u_source.taken;
    words = u_sink.received;

    for (int beat = 0; beat < 101; beat++) begin
      u_source.push(beat_of(0, beat));
    end
    send_pairs(1, 1);
    wait_taken(base + 1);
    write_register(CTRL_ADDRESS, 32'h0);
    if (u_source.taken >= base + 101) begin
      fail($sformatf("enable_cut: ENABLE was cleared only after %0d beats of pair A", u_source.taken - base));
    end

    // B's mark drops A and its own pair, then nothing is taken
    wait_taken(base + 102);
    for (int cycle = 0; cycle < MARK_WAIT_CYCLES; cycle++) begin
      @(negedge clk);
      if (u_source.taken != base + 102) begin
        fail($sformatf("enable_cut: beat %0d of pair B was taken with ENABLE clear, %0d cycles after its mark",
                       u_source.taken - base - 101, cycle));
        break;
      end
    end
    if (u_sink.received != words) begin
      fail($sformatf("enable_cut: %0d m_axis words came out of a cut pair", u_sink.received - words));
    end
    check_counters(0, 32'h2, 32'h1, "after pair A was cut with ENABLE clear");
    expect_register(STATUS_ADDRESS, 32'h0, "with ENABLE clear after a cut pair");

    // The rest of pair B is hunted away, and pair C comes out whole
    write_register(CTRL_ADDRESS, 32'h1);
    wait_taken(base + PAIR_BEATS + 101);
    send_pairs(2, 1);
    expect_pairs(2, 1);
    wait_drained(300);
    check_counters(1, 32'h2, 32'h1, "after pair C");
  endtask

  // CTRL writes timed at the ports. The bridge takes an access at the pclk
  // edge that finds PSEL high in its setup phase, and the clk edge after
  // that one ends the access cycle. A clk edge at the same instant still
  // samples the old request, hence the strict comparison. The register file
  // performs the write a fixed number of cycles after the access cycle.
  // Cycles are numbered as the source counts them.
  realtime access_time = 0.0;
  bit access_waiting = 1'b0;
  longint access_cycle = -1;
  logic access_ready = 1'b0;
  longint ready_change_cycle = -1;
  longint mark_cycle = -1;

  always @(posedge clk) begin
    if (access_waiting && $realtime > access_time) begin
      access_waiting = 1'b0;
      access_cycle = u_source.cycle;
      access_ready = s_axis_tready;
      ready_change_cycle = -1;
    end else if (access_cycle >= 0 && ready_change_cycle < 0 && s_axis_tready !== access_ready) begin
      ready_change_cycle = u_source.cycle;
    end
    if (mark_cycle < 0 && s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && s_axis_tuser === 1'b1) begin
      mark_cycle = u_source.cycle;
    end
  end

  // A write of CTRL that lets the stopped source go, so that its next beat
  // is offered from cycle access_cycle + 1 + release_offset. A negative
  // offset leaves the source alone.
  task automatic write_ctrl_timed(input logic [31:0] data, input int release_offset);
    access_cycle = -1;
    fork
      write_register(CTRL_ADDRESS, data);
      begin
        do begin
          @(posedge pclk);
        end while (!(apb_psel === 1'b1 && apb_penable === 1'b0 && apb_pwrite === 1'b1 && apb_paddr === CTRL_ADDRESS));
        access_time = $realtime;
        access_waiting = 1'b1;
        if (release_offset == 0) begin
          u_source.stop_at = -1;
        end
        while (access_cycle < 0) begin
          @(negedge clk);
        end
        if (release_offset > 0) begin
          clk_cycles(release_offset - 1);
          u_source.stop_at = -1;
        end
      end
    join
  endtask

  // Marks as ENABLE falls. At an idle boundary s_axis_tready follows ENABLE
  // from the cycle after the write, so writes there give the write's lag
  // behind the access cycle. With that lag the test offers a mark in the
  // cycle before, in and after the cycle in which a write of 0 is
  // performed, first at a boundary and then cutting a pair. A mark is
  // judged by ENABLE in its handshake cycle. At a boundary it was taken only
  // while ENABLE was set, so it starts its pair, which comes in whole, and
  // the input then stops. Inside a pair a mark that found ENABLE set starts
  // its pair and drops the cut one. A mark that found it clear drops both,
  // and the input stops at once.
  task automatic test_enable_window(input bit first);
    longint base;
    longint write_cycle;
    longint lag;
    logic [31:0] pairs_before;
    logic [31:0] dropped_before;
    int offset;
    int pair;
    int boundary_hits;
    int cut_hits;
    bit started;
    bit reached;
    load_case("workload");
    require_fault_free();
    start_from_reset(first);
    configure(case_scale);

    // Write lag, from writes of 0 and 1 with no beat offered
    lag = -1;
    for (int write = 0; write < TIMING_WRITES; write++) begin
      clk_cycles(20 + int'(random_next() % 13));
      write_ctrl_timed({31'h0, write % 2 == 1}, -1);
      if (ready_change_cycle < 0) begin
        fail("enable_window: s_axis_tready did not follow a CTRL write at an idle boundary");
        finish_run();
      end
      if (lag < 0) begin
        lag = ready_change_cycle - 1 - access_cycle;
      end else if (ready_change_cycle - 1 - access_cycle != lag) begin
        fail($sformatf("enable_window: a CTRL write was performed %0d cycles after its access cycle, another %0d",
                       ready_change_cycle - 1 - access_cycle, lag));
      end
    end
    $display("enable_window: CTRL writes performed %0d cycles after the access cycle", lag);

    // Boundary marks. Pair p's mark is offered as ENABLE falls and pair
    // p + 1 follows it.
    boundary_hits = 0;
    for (int step = 0; step < 3; step++) begin
      offset = int'(lag) - 2 + step;
      if (offset < 0) begin
        continue;
      end
      pair = 2 * step;
      wait_drained(20);
      wait_levels_checked();
      read_register(PAIRS_ADDRESS, pairs_before);
      read_register(DROPPED_ADDRESS, dropped_before);
      clk_cycles(40);
      base = u_source.taken;
      u_source.stop_at = base;
      send_pairs(pair, 2);
      mark_cycle = -1;
      u_source.clear_stall();
      write_ctrl_timed(32'h0, offset);
      write_cycle = access_cycle + lag;
      started = (mark_cycle >= 0);
      if (started) begin
        boundary_hits += int'(mark_cycle == write_cycle);
        if (mark_cycle != access_cycle + 1 + offset || mark_cycle > write_cycle) begin
          fail($sformatf("enable_window: boundary mark offered from cycle %0d taken in cycle %0d, write in %0d",
                         access_cycle + 1 + offset, mark_cycle, write_cycle));
        end
        wait_taken_within(base + PAIR_BEATS, PAIR_BEATS, reached);
        if (!reached || u_source.longest_stall != 0) begin
          fail($sformatf("enable_window: pair %0d stopped after %0d beats, boundary mark in cycle %0d, write in %0d",
                         pair, u_source.taken - base, mark_cycle, write_cycle));
        end else begin
          expect_pairs(pair, 1);
        end
      end else if (ready_change_cycle != write_cycle + 1) begin
        fail($sformatf("enable_window: s_axis_tready fell in cycle %0d, after a write of 0 performed in cycle %0d",
                       ready_change_cycle, write_cycle));
      end
      expect_input_stopped(STOP_CYCLES, "at a boundary after ENABLE fell");
      write_register(CTRL_ADDRESS, 32'h1);
      if (!started) begin
        expect_pairs(pair, 1);
      end
      expect_pairs(pair + 1, 1);
      wait_drained(100);
      wait_levels_checked();
      expect_register(PAIRS_ADDRESS, pairs_before + 2, "after a mark at a boundary as ENABLE fell and the next pair");
      expect_register(DROPPED_ADDRESS, dropped_before, "after a mark at a boundary as ENABLE fell");
      expect_register(ERROR_ADDRESS, 32'h0, "after a mark at a boundary as ENABLE fell");
    end

    // Cutting marks. Pair p - 1 stops after 100 beats, and pair p's mark
    // cuts it as ENABLE falls, with pair p + 1 behind.
    cut_hits = 0;
    for (int step = 0; step < 3; step++) begin
      offset = int'(lag) - 2 + step;
      if (offset < 0) begin
        continue;
      end
      pair = 3 * step + 1;
      wait_drained(20);
      wait_levels_checked();
      write_register(ERROR_ADDRESS, 32'h1);
      read_register(PAIRS_ADDRESS, pairs_before);
      read_register(DROPPED_ADDRESS, dropped_before);
      base = u_source.taken;
      u_source.stop_at = base + CUT_BEATS;
      for (int beat = 0; beat < CUT_BEATS; beat++) begin
        u_source.push(beat_of(pair - 1, beat));
      end
      send_pairs(pair, 2);
      wait_taken(base + CUT_BEATS);
      clk_cycles(40);
      mark_cycle = -1;
      write_ctrl_timed(32'h0, offset);
      write_cycle = access_cycle + lag;
      if (mark_cycle != access_cycle + 1 + offset) begin
        fail($sformatf("enable_window: a mark offered inside a pair from cycle %0d was taken in cycle %0d",
                       access_cycle + 1 + offset, mark_cycle));
      end
      started = (mark_cycle >= 0 && mark_cycle <= write_cycle);
      cut_hits += int'(mark_cycle == write_cycle);
      wait_taken_within(base + CUT_BEATS + (started ? PAIR_BEATS : 1), PAIR_BEATS, reached);
      if (!reached) begin
        fail($sformatf("enable_window: pair %0d stopped after %0d beats, cutting mark in cycle %0d, write in %0d",
                       pair, u_source.taken - base - CUT_BEATS, mark_cycle, write_cycle));
      end else if (started) begin
        expect_pairs(pair, 1);
      end
      expect_input_stopped(STOP_CYCLES, started ? "at the boundary after a pair that cut another as ENABLE fell"
                                                : "after a mark that cut a pair with ENABLE clear");
      write_register(CTRL_ADDRESS, 32'h1);
      expect_pairs(pair + 1, 1);
      wait_drained(100);
      wait_levels_checked();
      expect_register(PAIRS_ADDRESS, pairs_before + (started ? 2 : 1), "after a pair was cut as ENABLE fell");
      expect_register(DROPPED_ADDRESS, dropped_before + (started ? 1 : 2), "after a pair was cut as ENABLE fell");
      expect_register(ERROR_ADDRESS, 32'h1, "after a pair was cut as ENABLE fell");
    end

    $display("enable_window: %0d marks at a boundary and %0d cutting marks taken in the cycle of the write of 0",
             boundary_hits, cut_hits);
    if (boundary_hits == 0 || cut_hits == 0) begin
      fail("enable_window: no mark at a boundary or no cutting mark was taken in the cycle of the write of 0");
    end
  endtask

  // A pair mark with TLAST cannot be beat 1, so its own pair is dropped
  // there. While hunting, the rest of that pair is taken and discarded.
  // Inside a pair the mark also drops the pair that it cuts. The receiver
  // stays stopped until the end, so that a word of a dropped pair would
  // wait on m_axis where the test looks for it.
  task automatic test_mark_last(input bit first);
    longint base;
    logic [31:0] value;
    bit reached;
    load_case("workload");
    require_fault_free();
    start_from_reset(first);
    configure(case_scale);
    u_sink.hold_low = 1'b1;

    // While hunting: the mark, held, then beats 2 to 512 of pair 0
    base = u_source.taken;
    u_source.stop_at = base + 1;
    u_source.push({2'b11, beat_of(0, 0)[63:0]});
    for (int beat = 1; beat < PAIR_BEATS; beat++) begin
      u_source.push(beat_of(0, beat));
    end
    wait_taken(base + 1);
    check_counters(0, 32'h1, 32'h1, "after a pair mark with TLAST while hunting");
    read_register(STATUS_ADDRESS, value);
    if (value[0] !== 1'b0) begin
      fail($sformatf("mark_last: STATUS reads %08h after a pair mark with TLAST while hunting", value));
    end
    u_source.clear_stall();
    u_source.stop_at = -1;
    wait_taken_within(base + PAIR_BEATS, PAIR_BEATS + 20, reached);
    if (!reached || u_source.longest_stall != 0) begin
      fail($sformatf("mark_last: %0d beats taken after a pair mark with TLAST, s_axis_tready low for %0d cycles",
                     u_source.taken - base, u_source.longest_stall));
    end
    clk_cycles(FIRST_WORD_CYCLES + 100);
    if (m_axis_tvalid !== 1'b0) begin
      fail("mark_last: a word waits on m_axis after a pair whose mark carried TLAST");
    end
    expect_register(DROPPED_ADDRESS, 32'h1, "after the rest of a pair whose mark carried TLAST");

    // A good pair, whose words wait in the output buffer
    base = u_source.taken;
    send_pairs(1, 1);
    expect_pairs(1, 1);
    wait_taken(base + PAIR_BEATS);
    clk_cycles(FIRST_WORD_CYCLES + PAIR_CYCLES);
    expect_register(PAIRS_ADDRESS, 32'h1, "after a good pair");

    // Pair 2 cut after 100 beats by a mark with TLAST, held, then beats 2 to
    // 512 of pair 3 and pair 4
    write_register(ERROR_ADDRESS, 32'h1);
    expect_register(ERROR_ADDRESS, 32'h0, "after it was cleared");
    base = u_source.taken;
    u_source.stop_at = base + CUT_BEATS + 1;
    for (int beat = 0; beat < CUT_BEATS; beat++) begin
      u_source.push(beat_of(2, beat));
    end
    u_source.push({2'b11, beat_of(3, 0)[63:0]});
    for (int beat = 1; beat < PAIR_BEATS; beat++) begin
      u_source.push(beat_of(3, beat));
    end
    send_pairs(4, 1);
    expect_pairs(4, 1);
    wait_taken(base + CUT_BEATS + 1);
    expect_register(DROPPED_ADDRESS, 32'd3, "after a pair mark with TLAST cut a pair");
    expect_register(ERROR_ADDRESS, 32'h1, "after a pair mark with TLAST cut a pair");
    read_register(STATUS_ADDRESS, value);
    if (value[0] !== 1'b0) begin
      fail($sformatf("mark_last: STATUS reads %08h after a pair mark with TLAST cut a pair", value));
    end
    u_source.clear_stall();
    u_source.stop_at = -1;
    wait_taken_within(base + CUT_BEATS + 2 * PAIR_BEATS, 2 * PAIR_BEATS + 20, reached);
    if (!reached || u_source.longest_stall != 0) begin
      fail($sformatf("mark_last: %0d beats taken after a cutting mark with TLAST, s_axis_tready low for %0d cycles",
                     u_source.taken - base - CUT_BEATS, u_source.longest_stall));
      finish_run();
    end

    u_sink.hold_low = 1'b0;
    wait_drained(300);
    check_counters(2, 32'd3, 32'h1, "after pairs 1 and 4");
  endtask

  // SCALE written while pairs wait. Pair 0 fills the output buffer behind a
  // stopped receiver, and pairs 1 and 2 are stored behind it. SCALE changes
  // after pair 1's first beat and before pair 2's is offered, then twice more
  // while both wait, the last time to pair 3's value. Each pair must keep
  // the SCALE that it found at its first beat. This test and the next can
  // follow another test (plusarg then), as the two above can.
  task automatic test_scale_queue(input bit first);
    longint base;
    longint words;
    load_case("scale_queue");
    require_fault_free();
    if (output_pairs != 4 || case_scales[1] != case_scales[0] || case_scales[2] == case_scales[1]
        || case_scales[3] == case_scales[2]) begin
      fail($sformatf("scale_queue: the case's pairs take SCALE %04h, %04h, %04h, %04h, not a, a, b, a",
                     case_scales[0], case_scales[1], case_scales[2], case_scales[3]));
      finish_run();
    end
    start_from_reset(first);
    configure(case_scales[0][15:0]);
    base = u_source.taken;
    words = u_sink.received;

    // Pair 0 and pair 1, with the next SCALE written inside pair 1
    u_sink.hold_low = 1'b1;
    u_source.stop_at = base + 2 * PAIR_BEATS;
    send_pairs(0, 4);
    expect_pairs(0, 4);
    wait_taken(base + PAIR_BEATS + 1);
    write_register(SCALE_ADDRESS, {16'h0, case_scales[2][15:0]});
    expect_register(SCALE_ADDRESS, {16'h0, case_scales[2][15:0]}, "inside pair 1");

    // Pair 2, then both stored pairs wait with pair 3 offered. SCALE takes a
    // value that no pair may show, then pair 3's.
    wait_taken(base + 2 * PAIR_BEATS);
    u_source.stop_at = -1;
    wait_taken(base + 3 * PAIR_BEATS);
    clk_cycles(200);
    write_register(SCALE_ADDRESS, 32'd1000);
    expect_register(SCALE_ADDRESS, 32'd1000, "while pairs 1 and 2 wait");
    write_register(SCALE_ADDRESS, {16'h0, case_scales[3][15:0]});
    expect_register(SCALE_ADDRESS, {16'h0, case_scales[3][15:0]}, "while pairs 1 and 2 wait");
    if (u_source.taken != base + 3 * PAIR_BEATS || u_sink.received != words || m_axis_tvalid !== 1'b1) begin
      fail($sformatf("scale_queue: %0d beats taken and %0d words out, so pairs 1 and 2 were not both waiting",
                     u_source.taken - base, u_sink.received - words));
    end

    u_sink.hold_low = 1'b0;
    wait_drained(300);
    check_counters(output_pairs, case_dropped, case_error, "after the scale_queue case");
    expect_register(ZERO_ADDRESS, case_zero, "after the scale_queue case");
  endtask

  // Sample index of a line of a pair, I and Q as signed values
  function automatic void line_sample(input int pair, input int line, input int index, output int in_phase,
                                      output int quadrature);
    logic [63:0] data;
    data = beat_of(pair, line * LINE_BEATS + index / 4)[63:0];
    in_phase = int'($signed(data[16 * (index % 4) +: 8]));
    quadrature = int'($signed(data[16 * (index % 4) + 8 +: 8]));
  endfunction

  // Words of a pair whose fine correlation is zero, from the pair's samples
  // and its tiles' lanes at each level. One loop runs over all samples of
  // the pre line, so that the simulator does not unroll it.
  function automatic int zero_words_of(input int pair);
    int d [16];
    longint real_part [16];
    longint imaginary_part [16];
    int count;
    for (int tile = 0; tile < 16; tile++) begin
      int seed;
      seed = 0;
      for (int level = 2; level > 0; level--) begin
        seed = 2 * (seed + int'(level_result(pair, level, tile)[19:14]) - bma_pkg::LANES / 2);
      end
      d[tile] = seed + int'(level_result(pair, 0, tile)[19:14]) - bma_pkg::LANES / 2;
      real_part[tile] = 0;
      imaginary_part[tile] = 0;
    end
    for (int index = 0; index < 4 * LINE_BEATS; index++) begin
      int tile;
      int pre_i;
      int pre_q;
      int post_i;
      int post_q;
      tile = index / 64;
      line_sample(pair, 0, index, pre_i, pre_q);
      post_i = 0;
      post_q = 0;
      if (index + d[tile] >= 0 && index + d[tile] < 4 * LINE_BEATS) begin
        line_sample(pair, 1, index + d[tile], post_i, post_q);
      end
      real_part[tile] += longint'(pre_i * post_i + pre_q * post_q);
      imaginary_part[tile] += longint'(pre_q * post_i - pre_i * post_q);
    end
    count = 0;
    foreach (d[tile]) begin
      count += int'(real_part[tile] == 0 && imaginary_part[tile] == 0);
    end
    return count;
  endfunction

  // Zero correlations, one pair at a time, with ZERO read after each pair.
  // The bench counts each pair's zero words itself and holds the count to
  // the all-zero pair's 16 and to the case's total.
  task automatic test_zero_corr(input bit first);
    int zero_words [MAX_PAIRS];
    int total;
    int running;
    string counts;
    longint words;
    load_case("zero_corr");
    require_fault_free();
    total = 0;
    counts = "";
    for (int pair = 0; pair < output_pairs; pair++) begin
      zero_words[pair] = zero_words_of(pair);
      total += zero_words[pair];
      counts = {counts, $sformatf(" %0d", zero_words[pair])};
    end
    $display("zero_corr: zero-correlation words of each pair:%s", counts);
    if (output_pairs < 2 || zero_words[0] != 16 || total != int'(case_zero)) begin
      fail($sformatf("zero_corr: the pairs give%s zero words, but the all-zero pair gives 16 and the case %0d",
                     counts, case_zero));
    end
    start_from_reset(first);
    configure(case_scale);

    running = 0;
    for (int pair = 0; pair < output_pairs; pair++) begin
      words = u_sink.received;
      send_pairs(pair, 1);
      expect_pairs(pair, 1);
      wait_received(words + PAIR_WORDS);
      running += zero_words[pair];
      expect_register(ZERO_ADDRESS, running, $sformatf("after pair %0d", pair));
    end
    wait_drained(300);
    check_counters(output_pairs, case_dropped, case_error, "after the zero_corr case");
  endtask

  // Run

  function automatic real test_limit_us(input string name);
    case (name)
      "random", "lanes", "framing", "apb_reset": return 80.0;
      "backpressure": return 100.0;
      "both_reset", "enable_mark": return 30.0;
      "scale_queue", "zero_corr", "enable_cut", "mark_last": return 30.0;
      "enable_window": return 60.0;
      default: return 60.0;
    endcase
  endfunction

  // Each test runs in a process of its own (fork and join), which the
  // simulator compiles as a function of its own. With all tests in one
  // function the C++ compiler took a quarter of an hour on it.
  task automatic run_test(input string name, input bit first);
    case (name)
      "workload": fork test_workload(); join
      "random": fork test_stream("random", 5 + int'(seed % 30), 4, 40 + int'(seed * 7 % 55), 2); join
      "extreme": fork begin
        u_sink.require_no_error = 1'b1;
        test_stream("extreme", 0, 0, 100, 0);
      end join
      "lanes": fork begin
        test_stream("lanes", 0, 0, 100, 0);
        check_pair_timing("lanes");
      end join
      "negscale": fork begin
        test_stream("negscale", 10, 0, 70, 0);
        if (!case_scale[15]) begin
          fail($sformatf("the negscale case has a positive SCALE %04h", case_scale));
        end
      end join
      "special": fork test_stream("special", 0, 0, 85, 0); join
      "framing": fork test_framing(); join
      "backpressure": fork test_backpressure(); join
      "core_reset": fork test_core_reset(); join
      "apb_reset": fork test_apb_reset(); join
      "both_reset": fork test_both_reset(); join
      "registers": fork test_registers(); join
      "status_busy": fork test_status_busy(first); join
      "enable_mark": fork test_enable_mark(first); join
      "enable_cut": fork test_enable_cut(first); join
      "enable_window": fork test_enable_window(first); join
      "mark_last": fork test_mark_last(first); join
      "scale_queue": fork test_scale_queue(first); join
      "zero_corr": fork test_zero_corr(first); join
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("then=%s", then_test)) begin
      then_test = "";
    end
    level_check_off = $test$plusargs("no_level_check");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state ^= seed * 32'h9E37_79B9;
    if (random_state == 0) begin
      random_state = 1;
    end
    u_source.seed(seed * 32'h85EB_CA6B + 1);
    u_sink.seed(seed * 32'hC2B2_AE35 + 3);
    $display("test %s%s, seed %0d, clk period %0.3f ns, ID %08h", test, (then_test == "") ? "" : {" then ", then_test},
             seed, period_ns, ID_VALUE);

    fork watchdog(test_limit_us(test) + ((then_test == "") ? 0.0 : test_limit_us(then_test))); join_none
    tests.push_back(test);
    if (then_test inside {"status_busy", "enable_mark", "enable_cut", "enable_window", "scale_queue", "zero_corr",
                          "mark_last"}) begin
      tests.push_back(then_test);
    end else if (then_test != "") begin
      fail($sformatf("test %s cannot follow another test", then_test));
    end

    // run_test is called in one place only, because the simulator copies a
    // task's body into every call
    foreach (tests[i]) begin
      run_test(tests[i], i == 0);
    end
    finish_run();
  end

endmodule
