// Cycles in which the core is held in reset as seen through its two-flop synchronizer
module bma_tb_reset_window (
  input  logic clk,
  input  logic rst_n,
  output logic window,
  output logic acted
);

  int low_edges = 0;
  int high_edges = 0;

  initial begin
    window = 1'b0;
    acted = 1'b0;
  end

  // The window opens after the second clk edge that finds rst_n low and closes
  // at the second edge that finds it high again. Each value is set one edge
  // ahead, so a reader at a clk edge sees whether the cycle just ending was in
  // reset.
  always @(posedge clk) begin
    if (!rst_n) begin
      low_edges <= low_edges + 1;
      high_edges <= 0;
      window <= (low_edges + 1 >= 2);
      if (low_edges + 1 >= 2) begin
        acted <= 1'b1;
      end
    end else begin
      if (high_edges < 2) begin
        high_edges <= high_edges + 1;
      end
      window <= (low_edges >= 2) && (high_edges + 1 <= 1);
      if (high_edges + 1 >= 2) begin
        low_edges <= 0;
      end
    end
  end

endmodule
