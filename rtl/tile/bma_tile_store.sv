// Kernel or window store of the tile, in slots of four samples. Each captured
// beat is aligned to the store's start against the previous beat (lead is
// -start mod 4) and written into the slot that the control points at; with the
// eol beat the part group that trails it also goes into the next slot. A clear
// zeroes every slot that is not written, and a shift moves the whole store one
// slot towards position 0 with zeros coming in at the top. The lanes read the
// lowest TAPS positions.
module bma_tile_store #(
  parameter int SAMPLES = 64,
  parameter int TAPS = 4,
  parameter int SLOT_BITS = 11
) (
  input  logic                        clk,
  input  logic                        test_mode,
  input  logic [31:0]                 beat,
  input  logic                        advance,
  input  logic                        clear,
  input  logic                        write,
  input  logic                        last,
  input  logic                        shift,
  input  logic [1:0]                  lead,
  input  logic signed [SLOT_BITS-1:0] slot,
  output logic [8*TAPS-1:0]           taps
);

  localparam int SLOTS = (SAMPLES + 3) / 4;
  localparam int TOP_BITS = 8 * (SAMPLES - 4 * (SLOTS - 1));

  logic [23:0]          previous;
  logic                 kept;
  logic [23:0]          behind;
  logic [63:0]          joined;
  logic [63:0]          trailing;
  logic [2:0]           start;
  logic [31:0]          aligned;
  logic [31:0]          remainder;
  logic [8*SAMPLES-1:0] samples;
  logic [8*SAMPLES-1:0] above;

  // Samples 1 to 3 of the last valid beat, and whether it was captured
  always_ff @(posedge clk) begin
    if (advance) begin
      previous <= beat[31:8];
    end
  end

  always_ff @(posedge clk) begin
    if (advance || clear) begin
      kept <= write;
    end
  end

  // Alignment. Samples of a beat that was not captured, and anything ahead of
  // the sol beat, count as zero.
  assign behind = (clear || !kept) ? 24'h0 : previous;
  assign joined = {beat, behind, 8'h00};
  assign trailing = {32'h0, beat};
  assign start = 3'd4 - {1'b0, lead};
  assign aligned = joined[8*start +: 32];
  assign remainder = trailing[8*start +: 32];

  assign above = {32'h0, samples[8*SAMPLES-1:32]};

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    localparam int WIDTH = (j == SLOTS - 1) ? TOP_BITS : 32;

    logic             hit;
    logic             spill;
    logic             enable;
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    assign hit = write && (slot == j);
    assign spill = write && last && (slot == j - 1);
    assign enable = shift || clear || hit || spill;

    bma_clock_gate u_gate (
      .clk(clk),
      .enable(enable),
      .test_mode(test_mode),
      .gated_clk(gated_clk)
    );

    // The control never asks for a shift together with a write or a clear
    always_ff @(posedge gated_clk) begin
      value <= ({WIDTH{shift}} & above[32*j +: WIDTH]) | ({WIDTH{hit}} & aligned[WIDTH-1:0]) | ({WIDTH{spill}} & remainder[WIDTH-1:0]);
    end

    assign samples[32*j +: WIDTH] = value;
  end

  // Read port of the search
  assign taps = samples[8*TAPS-1:0];

endmodule
