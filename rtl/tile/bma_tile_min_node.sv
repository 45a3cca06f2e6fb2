// Minimum of up to four sums in one step. Every pair is compared at once, and a
// candidate wins if no earlier one is as small and no later one is smaller, so
// the lower lane wins a tie. The winner comes out one-hot beside its sum.
module bma_tile_min_node #(
  parameter int WAYS = 2
) (
  input  logic [14*WAYS-1:0] sad,
  output logic [13:0]        best,
  output logic [WAYS-1:0]    winner
);

  logic [13:0]     value [WAYS];
  logic [WAYS-1:0] smaller [WAYS];

  // smaller[i][j]: the later candidate j is strictly below candidate i
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      value[i] = sad[14*i +: 14];
    end
    for (int i = 0; i < WAYS; i++) begin
      for (int j = 0; j < WAYS; j++) begin
        smaller[i][j] = (j > i) && (value[j] < value[i]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      winner[i] = 1'b1;
      for (int j = 0; j < WAYS; j++) begin
        if (j > i) begin
          winner[i] = winner[i] && !smaller[i][j];
        end
        if (j < i) begin
          winner[i] = winner[i] && smaller[j][i];
        end
      end
    end
  end

  always_comb begin
    best = 14'd0;
    for (int i = 0; i < WAYS; i++) begin
      best = best | ({14{winner[i]}} & value[i]);
    end
  end

endmodule
