// Reset synchronizer built from plain flops, so that both edges of the reset
// reach the logic on a clock edge. Assertion is then two cycles late, which the
// minimum reset length covers; test_mode bypasses it for scan.
module bma_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic meta;
  logic held;

  always_ff @(posedge clk) begin
    meta <= ~rst_n;
    held <= meta;
  end

  assign rst = test_mode ? ~rst_n : held;

endmodule
