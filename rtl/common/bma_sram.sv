// 256x64 single-port memory with registered inputs and read data. Read data
// appears SRAM_LATENCY cycles after the request; writes replace the whole word.
module bma_sram (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic        read_q;
  logic        read_qq;
  logic [63:0] macro_data;
  logic        macro_clk;

  // Input registers beside the macro
  always_ff @(posedge clk) begin
    enable_q <= read | write;
    write_q <= write;
    address_q <= address;
    write_data_q <= write_data;
    read_q <= read & ~write;
    read_qq <= read_q;
  end

  // Macro clock
  // The macro draws its clock energy on every edge, with or without ce_in, so
  // its clock runs only in cycles that carry a request. With the clock
  // stopped the read data stay as they were, where the model leaves them
  // undefined; the read data register takes them only after a read.
  bma_clock_gate u_gate (
    .clk(clk),
    .enable(enable_q),
    .test_mode(test_mode),
    .gated_clk(macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk(macro_clk),
    .ce_in(enable_q),
    .we_in(write_q),
    .addr_in(address_q),
    .wd_in(write_data_q),
    .rd_out(macro_data)
  );

  // Read data register, loaded only after a read so that an idle macro's
  // undefined output never enters the logic
  always_ff @(posedge clk) begin
    if (read_qq) begin
      read_data <= macro_data;
    end
  end

endmodule
