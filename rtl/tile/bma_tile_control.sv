// Control of the tile. It takes a seed when it holds none and keeps it until
// the result is issued, counts the beats of the line and points each beat at
// its kernel and window slots, and applies the late-seed rule. From the eol
// beat a phase counter runs the search, the lane pipeline, the minimum levels
// and the issue, which loads the result register exactly TILE_LATENCY cycles
// after the eol beat was in the stream register.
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
  output logic                 kept,
  output logic [1:0]           kernel_lead,
  output logic [1:0]           window_lead,
  output logic signed [10:0]   kernel_origin,
  output logic signed [10:0]   kernel_pointer,
  output logic signed [10:0]   window_origin,
  output logic signed [10:0]   window_pointer,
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
  logic [12:0]        ks_wide;
  logic [12:0]        offset_wide;
  logic [12:0]        beats_wide;
  // The two low bits of these sums only carry into the slot index
  /* verilator lint_off UNUSEDSIGNAL */
  logic [12:0]        kernel_origin_sum;
  logic [12:0]        kernel_first_sum;
  logic [12:0]        kernel_hold_sum;
  logic [12:0]        kernel_step_sum;
  logic [12:0]        window_origin_sum;
  logic [12:0]        window_first_sum;
  logic [12:0]        window_hold_sum;
  logic [12:0]        window_step_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [10:0] kernel_next;
  logic signed [10:0] window_next;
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

  // The held seed follows the bus while the tile holds none, so that only a
  // multiplexer stands between the seed pins and these registers.
  always_ff @(posedge clk) begin
    if (!holding) begin
      held_ks <= seed_ks;
      held_offset <= seed_offset;
    end
  end

  // A taken seed sits in the held registers for a cycle and serves (live) from
  // the next; fresh marks that first cycle for the late-seed rule.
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
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 9'd0;
      in_line <= 1'b0;
    end else begin
      count <= sol_beat ? 9'd1 : count + {8'd0, beat_valid};
      in_line <= eol_beat ? 1'b0 : (sol_beat || in_line);
    end
  end

  // Slot pointers. A beat with index b goes to slot b - ceil(start / 4), which
  // is floor((4 b - start) / 4). The pointer for the next beat is formed every
  // cycle from the held seed, so that it is right from the first cycle in which
  // a seed serves. All three candidates come from registers and the beat only
  // selects among them, to keep the late stream flags off the adders.
  assign ks_wide = {{2{held_ks[10]}}, held_ks};
  assign offset_wide = {{5{held_offset[7]}}, held_offset};
  assign beats_wide = {2'b00, count, 2'b00};

  assign kernel_origin_sum = ~ks_wide + 13'd1;
  assign kernel_first_sum = ~ks_wide + 13'd5;
  assign kernel_hold_sum = beats_wide + ~ks_wide + 13'd1;
  assign kernel_step_sum = beats_wide + ~ks_wide + 13'd5;
  assign window_origin_sum = ~ks_wide + ~offset_wide + 13'd2;
  assign window_first_sum = ~ks_wide + ~offset_wide + 13'd6;
  assign window_hold_sum = beats_wide + ~ks_wide + ~offset_wide + 13'd2;
  assign window_step_sum = beats_wide + ~ks_wide + ~offset_wide + 13'd6;
  assign window_low = held_ks[1:0] + held_offset[1:0];

  always_comb begin
    if (sol_beat) begin
      kernel_next = kernel_first_sum[12:2];
      window_next = window_first_sum[12:2];
    end else if (beat_valid) begin
      kernel_next = kernel_step_sum[12:2];
      window_next = window_step_sum[12:2];
    end else begin
      kernel_next = kernel_hold_sum[12:2];
      window_next = window_hold_sum[12:2];
    end
  end

  always_ff @(posedge clk) begin
    kernel_origin <= kernel_origin_sum[12:2];
    window_origin <= window_origin_sum[12:2];
    kernel_pointer <= kernel_next;
    window_pointer <= window_next;
    kernel_lead <= 2'd0 - held_ks[1:0];
    window_lead <= 2'd0 - window_low;
  end

  // Late seed: beat floor(start / 4) has already passed when the pointer is at
  // least 1, or at least 0 for a start that is no multiple of 4.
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

  // Phase decodes come from registers, as they fan out across the lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 5'd0;
      search <= 1'b0;
      lane_enable <= 1'b0;
      lane_first <= 1'b0;
      minimum_load <= '0;
      issue <= 1'b0;
      error <= 1'b0;
    end else begin
      phase <= phase_next;
      search <= phase_next != 5'd0 && phase_next <= 5'(SEARCH);
      lane_enable <= phase_next != 5'd0 && phase_next < 5'(SEARCH + LANE_DEPTH);
      lane_first <= phase_next == 5'(LANE_DEPTH);
      for (int level = 0; level < MIN_DEPTH; level++) begin
        minimum_load[level] <= phase_next == 5'(SEARCH + LANE_DEPTH + level);
      end
      issue <= phase_next == 5'(ISSUE_PHASE);
      if (start) begin
        error <= !live || late || late_hit;
      end
    end
  end

  // A reset clears both stores, so that a tile comes out of it as after a sol
  assign capture = beat_valid && live && !search && !reset;
  assign clear = (sol_beat && !search) || reset;

  // Whether the last valid beat was captured, for the alignment of the next
  always_ff @(posedge clk) begin
    if (beat_valid || clear) begin
      kept <= capture;
    end
  end

endmodule
