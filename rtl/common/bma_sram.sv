// 256x64 single-port memory with registered inputs and read data. Read data
// appears SRAM_LATENCY cycles after the request; writes replace the whole word.
module bma_sram (
  input  logic        clk,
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

  // Input registers beside the macro
  always_ff @(posedge clk) begin
    enable_q <= read | write;
    write_q <= write;
    address_q <= address;
    write_data_q <= write_data;
    read_q <= read & ~write;
    read_qq <= read_q;
  end

  fakeram_256x64 u_macro (
    .clk(clk),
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
