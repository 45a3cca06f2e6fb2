// Control of the tile. It takes a seed when it holds none and keeps it until
// the result is issued, counts the beats of the line and points each beat at
// its kernel and window slots, and applies the late-seed rule. From the eol
// beat a phase counter runs the search, the lane pipeline, the minimum levels
// and the issue, which falls exactly TILE_LATENCY cycles after the eol beat.
module bma_tile_control #(
  parameter int SEARCH = 16,
  parameter int LANE_DEPTH = 3,
  parameter int MIN_DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 beat_valid,
  input  logic                 beat_sol,
  input  logic                 beat_eol,
  input  logic                 seed_valid,
  input  logic [10:0]          seed_ks,
  input  logic [7:0]           seed_offset,
  output logic                 holding,
  output logic                 capture,
  output logic                 clear,
  output logic [1:0]           kernel_lead,
  output logic [1:0]           window_lead,
  output logic signed [10:0]   kernel_slot,
  output logic signed [10:0]   window_slot,
  output logic                 search,
  output logic                 lane_enable,
  output logic                 lane_first,
  output logic [MIN_DEPTH-1:0] minimum_load,
  output logic                 issue,
  output logic                 error
);

  localparam int ISSUE_PHASE = SEARCH + LANE_DEPTH + MIN_DEPTH;

  if (ISSUE_PHASE + 1 != bma_pkg::TILE_LATENCY) begin : g_latency_check
    $error("bma_tile_control: the pipeline gives %0d cycles, not TILE_LATENCY", ISSUE_PHASE + 1);
  end

  logic               take;
  logic [10:0]        held_ks;
  logic [7:0]         held_offset;
  logic               live;
  logic               fresh;
  logic               late;
  logic               in_line;
  logic               sol_beat;
  logic               eol_beat;
  logic [8:0]         count;
  logic [8:0]         passed;
  logic [12:0]        ks_wide;
  logic [12:0]        offset_wide;
  logic [12:0]        beats_wide;
  // The two low bits of these sums only carry into the slot index
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0]        kernel_origin_sum;
  logic [12:0]        window_origin_sum;
  logic [12:0]        kernel_pointer_sum;
  logic [12:0]        window_pointer_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [10:0] kernel_origin;
  logic signed [10:0] window_origin;
  logic signed [10:0] kernel_pointer;
  logic signed [10:0] window_pointer;
  logic [1:0]         window_low;
  logic               kernel_passed;
  logic               window_passed;
  logic               late_hit;
  logic               start;
  logic [4:0]         phase;
  logic [4:0]         phase_next;

  assign sol_beat = beat_valid && beat_sol;
  assign eol_beat = beat_valid && beat_eol;

  // Seed take and hold
  assign take = seed_valid && !holding;

  always_ff @(posedge clk) begin
    if (take) begin
      held_ks <= seed_ks;
      held_offset <= seed_offset;
    end
  end

  // A seed serves from the cycle after it is taken (live), and fresh marks that
  // first cycle for the late-seed rule.
  always_ff @(posedge clk) begin
    if (reset) begin
      holding <= 1'b0;
      live <= 1'b0;
      fresh <= 1'b0;
    end else begin
      holding <= take || (holding && !issue);
      live <= holding && !issue;
      fresh <= holding && !live && !issue;
    end
  end

  // Beat count of the current line
  assign passed = sol_beat ? 9'd0 : count;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 9'd0;
      in_line <= 1'b0;
    end else begin
      count <= passed + {8'd0, beat_valid};
      in_line <= eol_beat ? 1'b0 : (sol_beat || in_line);
    end
  end

  // Slot pointers. A beat with index b goes to slot b - ceil(start / 4), which
  // is floor((4 b - start) / 4); the sums below form 4 b - start without a
  // carry chain ahead of the adder. They are formed every cycle from the held
  // seed, so they are right from the first cycle in which the seed serves.
  assign ks_wide = {{2{held_ks[10]}}, held_ks};
  assign offset_wide = {{5{held_offset[7]}}, held_offset};
  assign beats_wide = {2'b00, passed, 2'b00};

  assign kernel_origin_sum = ~ks_wide + 13'd1;
  assign window_origin_sum = ~ks_wide + ~offset_wide + 13'd2;
  assign kernel_pointer_sum = beats_wide + {10'd0, beat_valid, 2'b00} + ~ks_wide + 13'd1;
  assign window_pointer_sum = beats_wide + {10'd0, beat_valid, 2'b00} + ~ks_wide + ~offset_wide + 13'd2;
  assign window_low = held_ks[1:0] + held_offset[1:0];

  always_ff @(posedge clk) begin
    kernel_origin <= kernel_origin_sum[12:2];
    window_origin <= window_origin_sum[12:2];
    kernel_pointer <= kernel_pointer_sum[12:2];
    window_pointer <= window_pointer_sum[12:2];
    kernel_lead <= 2'd0 - held_ks[1:0];
    window_lead <= 2'd0 - window_low;
  end

  assign kernel_slot = beat_sol ? kernel_origin : kernel_pointer;
  assign window_slot = beat_sol ? window_origin : window_pointer;

  // Late seed: the first needed beat, floor(start / 4), has passed when the
  // pointer of the next beat is at least 1, or at least 0 for a start that is
  // no multiple of 4.
  assign kernel_passed = !kernel_pointer[10] && (kernel_pointer != 11'sd0 || held_ks[1:0] != 2'd0);
  assign window_passed = !window_pointer[10] && (window_pointer != 11'sd0 || window_low != 2'd0);
  assign late_hit = fresh && in_line && !sol_beat && (kernel_passed || window_passed);

  always_ff @(posedge clk) begin
    if (reset) begin
      late <= 1'b0;
    end else begin
      late <= !issue && (late || late_hit);
    end
  end

  // Phases from the eol beat: search 1 to SEARCH, lane pipeline to
  // SEARCH + LANE_DEPTH - 1, one minimum level a phase, then the issue.
  assign start = eol_beat && phase == 5'd0;

  always_comb begin
    if (start) begin
      phase_next = 5'd1;
    end else if (phase == 5'd0 || phase == 5'(ISSUE_PHASE)) begin
      phase_next = 5'd0;
    end else begin
      phase_next = phase + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 5'd0;
      search <= 1'b0;
      error <= 1'b0;
    end else begin
      phase <= phase_next;
      search <= phase_next != 5'd0 && phase_next <= 5'(SEARCH);
      if (start) begin
        error <= !live || late || late_hit;
      end
    end
  end

  // A reset clears both stores, so that a tile comes out of it as after a sol
  assign capture = beat_valid && live && !search && !reset;
  assign clear = (sol_beat && !search) || reset;
  assign lane_enable = phase != 5'd0 && phase < 5'(SEARCH + LANE_DEPTH);
  assign lane_first = phase == 5'(LANE_DEPTH);
  assign issue = phase == 5'(ISSUE_PHASE);

  for (genvar level = 0; level < MIN_DEPTH; level++) begin : g_load
    assign minimum_load[level] = phase == 5'(SEARCH + LANE_DEPTH + level);
  end

endmodule
