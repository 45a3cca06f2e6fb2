// Hardened block-matching tile of the chain. The stream, seed, result and
// reset buses pass through one register each, and the tile takes the first
// seed that finds it empty. From the passing stream it captures its kernel and
// window, and at the eol beat it shifts both past LANES SAD lanes for 16
// cycles, takes the minimum over the lanes and issues the result on the return
// bus exactly TILE_LATENCY cycles later.
module bma_tile #(
  parameter int LANES = bma_pkg::LANES
) (
  input  logic                     clk,
  input  logic                     up_rst,
  output logic                     dn_rst,

  input  logic                     up_strm_valid,
  input  logic                     up_strm_sol,
  input  logic                     up_strm_eol,
  input  logic [31:0]              up_strm_pre,
  input  logic [31:0]              up_strm_post,
  output logic                     dn_strm_valid,
  output logic                     dn_strm_sol,
  output logic                     dn_strm_eol,
  output logic [31:0]              dn_strm_pre,
  output logic [31:0]              dn_strm_post,

  input  logic                     up_seed_valid,
  input  logic [10:0]              up_seed_ks,
  input  logic [7:0]               up_seed_offset,
  output logic                     dn_seed_valid,
  output logic [10:0]              dn_seed_ks,
  output logic [7:0]               dn_seed_offset,

  output logic                     up_res_valid,
  output logic [13:0]              up_res_sad,
  output logic [$clog2(LANES)-1:0] up_res_lane,
  output logic                     up_res_err,
  input  logic                     dn_res_valid,
  input  logic [13:0]              dn_res_sad,
  input  logic [$clog2(LANES)-1:0] dn_res_lane,
  input  logic                     dn_res_err,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                     scan_en,
  input  logic [7:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     test_mode,
  output logic [7:0]               scan_out
);

  localparam int KERNEL = bma_pkg::KERNEL;
  localparam int WINDOW = KERNEL + LANES - 1;
  localparam int SEARCH = KERNEL / bma_pkg::BEAT_SAMPLES;
  localparam int LANE_DEPTH = 3;
  localparam int LEVELS = 5;

  logic                     reset;
  logic                     stream_valid;
  logic                     stream_sol;
  logic                     stream_eol;
  logic [31:0]              stream_pre;
  logic [31:0]              stream_post;
  logic                     holding;
  logic                     capture;
  logic                     clear;
  logic                     kept;
  logic [1:0]               kernel_lead;
  logic [1:0]               window_lead;
  logic signed [10:0]       kernel_origin;
  logic signed [10:0]       kernel_pointer;
  logic signed [10:0]       window_origin;
  logic signed [10:0]       window_pointer;
  logic                     search;
  logic                     lane_enable;
  logic                     lane_first;
  logic [LEVELS-2:0]        minimum_load;
  logic                     issue;
  logic                     error;
  logic [31:0]              kernel;
  logic [8*(LANES+3)-1:0]   window;
  logic [14*LANES-1:0]      sums;
  logic [13:0]              best;
  logic [$clog2(LANES)-1:0] best_lane;

  // Reset hop; this register has no reset of its own
  always_ff @(posedge clk) begin
    reset <= up_rst;
  end

  assign dn_rst = reset;

  // Stream hop
  always_ff @(posedge clk) begin
    if (reset) begin
      stream_valid <= 1'b0;
      stream_sol <= 1'b0;
      stream_eol <= 1'b0;
    end else begin
      stream_valid <= up_strm_valid;
      stream_sol <= up_strm_sol;
      stream_eol <= up_strm_eol;
    end
  end

  always_ff @(posedge clk) begin
    stream_pre <= up_strm_pre;
    stream_post <= up_strm_post;
  end

  assign dn_strm_valid = stream_valid;
  assign dn_strm_sol = stream_sol;
  assign dn_strm_eol = stream_eol;
  assign dn_strm_pre = stream_pre;
  assign dn_strm_post = stream_post;

  // Seed hop; a seed that the tile takes leaves the bus here
  always_ff @(posedge clk) begin
    if (reset) begin
      dn_seed_valid <= 1'b0;
    end else begin
      dn_seed_valid <= up_seed_valid && holding;
    end
  end

  always_ff @(posedge clk) begin
    dn_seed_ks <= up_seed_ks;
    dn_seed_offset <= up_seed_offset;
  end

  bma_tile_control #(
    .SEARCH(SEARCH),
    .LANE_DEPTH(LANE_DEPTH),
    .MIN_DEPTH(LEVELS - 1)
  ) u_control (
    .clk(clk),
    .reset(reset),
    .beat_valid(stream_valid),
    .beat_sol(stream_sol),
    .beat_eol(stream_eol),
    .seed_valid(up_seed_valid),
    .seed_ks(up_seed_ks),
    .seed_offset(up_seed_offset),
    .holding(holding),
    .capture(capture),
    .clear(clear),
    .kept(kept),
    .kernel_lead(kernel_lead),
    .window_lead(window_lead),
    .kernel_origin(kernel_origin),
    .kernel_pointer(kernel_pointer),
    .window_origin(window_origin),
    .window_pointer(window_pointer),
    .search(search),
    .lane_enable(lane_enable),
    .lane_first(lane_first),
    .minimum_load(minimum_load),
    .issue(issue),
    .error(error)
  );

  // Kernel and window
  bma_tile_store #(
    .SAMPLES(KERNEL),
    .TAPS(4)
  ) u_kernel (
    .clk(clk),
    .test_mode(test_mode),
    .beat(stream_pre),
    .advance(stream_valid),
    .clear(clear),
    .kept(kept),
    .write(capture),
    .last(stream_eol),
    .shift(search),
    .first(stream_sol),
    .lead(kernel_lead),
    .origin(kernel_origin),
    .pointer(kernel_pointer),
    .taps(kernel)
  );

  bma_tile_store #(
    .SAMPLES(WINDOW),
    .TAPS(LANES + 3)
  ) u_window (
    .clk(clk),
    .test_mode(test_mode),
    .beat(stream_post),
    .advance(stream_valid),
    .clear(clear),
    .kept(kept),
    .write(capture),
    .last(stream_eol),
    .shift(search),
    .first(stream_sol),
    .lead(window_lead),
    .origin(window_origin),
    .pointer(window_pointer),
    .taps(window)
  );

  // SAD lanes; lane l reads window positions l to l + 3
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    bma_tile_lane u_lane (
      .clk(clk),
      .test_mode(test_mode),
      .enable(lane_enable),
      .first(lane_first),
      .kernel(kernel),
      .window(window[8*l +: 32]),
      .sad(sums[14*l +: 14])
    );
  end

  bma_tile_minimum #(
    .LANES(LANES),
    .LEVELS(LEVELS)
  ) u_minimum (
    .clk(clk),
    .test_mode(test_mode),
    .load(minimum_load),
    .sums(sums),
    .best(best),
    .lane(best_lane)
  );

  // Result hop: the own result in the issue cycle, else the bus from downstream
  always_ff @(posedge clk) begin
    if (reset) begin
      up_res_valid <= 1'b0;
      up_res_err <= 1'b0;
    end else if (issue) begin
      up_res_valid <= 1'b1;
      up_res_err <= error;
    end else begin
      up_res_valid <= dn_res_valid;
      up_res_err <= dn_res_err;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      up_res_sad <= best;
      up_res_lane <= best_lane;
    end else begin
      up_res_sad <= dn_res_sad;
      up_res_lane <= dn_res_lane;
    end
  end

  // Scan chains are stitched in after the floorplan
  assign scan_out = 8'h00;

  // ECO reserve
  localparam int SPARE_CLUSTERS = 17;

  bma_spare_reserve #(
    .CLUSTERS(SPARE_CLUSTERS)
  ) u_spares ();

  // The schedule keeps the own result clear of the return bus, and it brings
  // every seed in time. Both checks start with the first reset that reaches
  // the tile, so that a simulation from a random state does not trip them.
`ifndef SYNTHESIS
  logic checking;

  initial begin
    checking = 1'b0;
  end

  always @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) !(issue && dn_res_valid))
    else $error("bma_tile: own result met a valid result from downstream");

  assert property (@(posedge clk) disable iff (!checking || reset !== 1'b0) !(issue && error))
    else $error("bma_tile: result issued with the error bit (late or missing seed)");
`endif

endmodule
