// Kernel or window store of the tile, in slots of four samples. Each captured
// beat is aligned to the store's start against the previous beat (lead is
// -start mod 4) and written into the slot that the control points at, origin
// for the sol beat and pointer for the others; with the eol beat the part
// group that trails it also goes into the next slot. A clear zeroes every slot
// that is not written, and a shift moves the whole store one slot towards
// position 0 with zeros coming in at the top. The lanes read the lowest TAPS
// positions.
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
  input  logic                        kept,
  input  logic                        write,
  input  logic                        last,
  input  logic                        shift,
  input  logic                        first,
  input  logic [1:0]                  lead,
  input  logic signed [SLOT_BITS-1:0] origin,
  input  logic signed [SLOT_BITS-1:0] pointer,
  output logic [8*TAPS-1:0]           taps
);

  localparam int SLOTS = (SAMPLES + 3) / 4;
  localparam int TOP_BITS = 8 * (SAMPLES - 4 * (SLOTS - 1));

  logic [23:0]          previous;
  logic [23:0]          behind;
  logic [31:0]          aligned;
  logic [31:0]          remainder;
  logic [8*SAMPLES-1:0] samples;
  logic [8*SAMPLES-1:0] above;

  // Samples 1 to 3 of the last valid beat
  always_ff @(posedge clk) begin
    if (advance) begin
      previous <= beat[31:8];
    end
  end

  // Alignment. Samples of a beat that was not captured (kept low), and anything
  // ahead of the sol beat, count as zero.
  assign behind = (clear || !kept) ? 24'h0 : previous;

  // Aligned group, and the part group that trails an eol beat
  always_comb begin
    case (lead)
      2'd0: begin
        aligned = beat;
        remainder = 32'h0;
      end
      2'd1: begin
        aligned = {beat[23:0], behind[23:16]};
        remainder = {24'h0, beat[31:24]};
      end
      2'd2: begin
        aligned = {beat[15:0], behind[23:8]};
        remainder = {16'h0, beat[31:16]};
      end
      default: begin
        aligned = {beat[7:0], behind};
        remainder = {8'h0, beat[31:8]};
      end
    endcase
  end

  assign above = {32'h0, samples[8*SAMPLES-1:32]};

  for (genvar j = 0; j < SLOTS; j++) begin : g_slot
    localparam int WIDTH = (j == SLOTS - 1) ? TOP_BITS : 32;

    logic             target;
    logic             follows;
    logic             hit;
    logic             spill;
    logic             enable;
    logic             gated_clk;
    logic [WIDTH-1:0] value;

    // Slot of this beat: origin for the sol beat, else pointer
    assign target = first ? (origin == j) : (pointer == j);
    assign follows = first ? (origin == j - 1) : (pointer == j - 1);
    assign hit = write && target;
    assign spill = write && last && follows;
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
