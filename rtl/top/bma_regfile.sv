// Control and status registers in the clk domain. A request from the APB
// bridge is seen through a two-flop synchronizer, performed in a single cycle,
// and answered with an acknowledge that stays up, with read data and error
// flag held, until the request falls. Unlisted addresses, unaligned addresses
// and writes to read-only registers are answered with an error and change
// nothing.
module bma_regfile (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        req,
  input  logic        req_write,
  input  logic [11:0] req_addr,
  // Only CTRL and SCALE bits are stored, the rest are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_err,
  output logic        enable,
  output logic [15:0] scale,
  input  logic        in_busy,
  input  logic        processing,
  input  logic        out_pending,
  input  logic [1:0]  banks_full,
  input  logic        frame_drop,
  input  logic        mark_drop,
  input  logic        seed_error,
  input  logic        pair_done,
  input  logic        zero_word,
  input  logic [2:0][20:0] level_parity,
  input  logic [2:0][20:0] level_weighted
);

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_SCALE = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_ERROR = 12'h010;
  localparam logic [11:0] ADDR_PAIRS = 12'h014;
  localparam logic [11:0] ADDR_DROPPED = 12'h018;
  localparam logic [11:0] ADDR_ZERO = 12'h01C;
  localparam logic [11:0] ADDR_L2P = 12'h020;
  localparam logic [11:0] ADDR_L2W = 12'h024;
  localparam logic [11:0] ADDR_L1P = 12'h028;
  localparam logic [11:0] ADDR_L1W = 12'h02C;
  localparam logic [11:0] ADDR_L0P = 12'h030;
  localparam logic [11:0] ADDR_L0W = 12'h034;

  // ID. The version byte comes from tie cells, so a metal change can set it.
  localparam logic [15:0] ID_NAME = 16'h424D;
  localparam logic [7:0] VERSION = 8'h06;

  logic        req_seen;
  logic        perform;
  logic        listed;
  logic        writable;
  logic        fault;
  logic        write_ok;
  logic        clear_framing;
  logic        clear_seed;
  logic        error_framing;
  logic        error_seed;
  logic [31:0] pairs;
  logic [31:0] dropped;
  logic [31:0] zero_words;
  logic        zero_clk;
  logic [31:0] read_value;
  logic [7:0]  version_bits;

  // Version cells
  for (genvar i = 0; i < 8; i++) begin : g_version
    bma_version_cell #(
      .VALUE(VERSION[i])
    ) u_cell (
      .value(version_bits[i])
    );
  end

  // Request crossing
  bma_sync u_req_sync (
    .clk(clk),
    .rst(rst),
    .async_in(req),
    .sync_out(req_seen)
  );

  assign perform = req_seen & ~ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (perform) begin
      ack <= 1'b1;
    end else if (~req_seen) begin
      ack <= 1'b0;
    end
  end

  // Decode
  // The full address is compared, so an unaligned address matches nothing.
  always_comb begin
    listed = 1'b1;
    writable = 1'b0;
    read_value = '0;
    case (req_addr)
      ADDR_ID: begin
        read_value = {ID_NAME, version_bits, 8'(bma_pkg::LANES)};
      end
      ADDR_CTRL: begin
        writable = 1'b1;
        read_value = {31'b0, enable};
      end
      ADDR_SCALE: begin
        writable = 1'b1;
        read_value = {16'b0, scale};
      end
      ADDR_STATUS: begin
        read_value = {27'b0, banks_full, out_pending, processing, in_busy};
      end
      ADDR_ERROR: begin
        writable = 1'b1;
        read_value = {30'b0, error_seed, error_framing};
      end
      ADDR_PAIRS: begin
        read_value = pairs;
      end
      ADDR_DROPPED: begin
        read_value = dropped;
      end
      ADDR_ZERO: begin
        read_value = zero_words;
      end
      ADDR_L2P: begin
        read_value = 32'(level_parity[2]);
      end
      ADDR_L2W: begin
        read_value = 32'(level_weighted[2]);
      end
      ADDR_L1P: begin
        read_value = 32'(level_parity[1]);
      end
      ADDR_L1W: begin
        read_value = 32'(level_weighted[1]);
      end
      ADDR_L0P: begin
        read_value = 32'(level_parity[0]);
      end
      ADDR_L0W: begin
        read_value = 32'(level_weighted[0]);
      end
      default: begin
        listed = 1'b0;
      end
    endcase
  end

  assign fault = ~listed | (req_write & ~writable);
  assign write_ok = perform & req_write & ~fault;

  // Response
  // Read data and error flag take no reset. A core reset can drop the
  // acknowledge while the bridge still sees it high and samples them.
  always_ff @(posedge clk) begin
    if (perform) begin
      ack_err <= fault;
      if (req_write | fault) begin
        ack_rdata <= '0;
      end else begin
        ack_rdata <= read_value;
      end
    end
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      scale <= '0;
    end else if (write_ok) begin
      if (req_addr == ADDR_CTRL) begin
        enable <= req_wdata[0];
      end
      if (req_addr == ADDR_SCALE) begin
        scale <= req_wdata[15:0];
      end
    end
  end

  // Error flags and counters
  // A hardware set wins over a write of 1 in the same cycle.
  assign clear_framing = write_ok & (req_addr == ADDR_ERROR) & req_wdata[0];
  assign clear_seed = write_ok & (req_addr == ADDR_ERROR) & req_wdata[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      error_framing <= 1'b0;
      error_seed <= 1'b0;
      pairs <= '0;
      dropped <= '0;
    end else begin
      error_framing <= frame_drop | mark_drop | (error_framing & ~clear_framing);
      error_seed <= seed_error | (error_seed & ~clear_seed);
      pairs <= pairs + 32'(pair_done);
      dropped <= dropped + 32'(frame_drop) + 32'(mark_drop);
    end
  end

  // Zero correlation count
  bma_clock_gate u_zero_gate (
    .clk(clk),
    .enable(rst | zero_word),
    .test_mode(test_mode),
    .gated_clk(zero_clk)
  );

  always_ff @(posedge zero_clk) begin
    if (rst) begin
      zero_words <= '0;
    end else begin
      zero_words <= zero_words + 32'd1;
    end
  end

endmodule
