// One bit of the metal-programmable version; the only file that names the tie cells
module bma_version_cell #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  // Both arms carry one label, so the cell keeps its name when a metal
  // change swaps it for the other tie.
  if (VALUE) begin : g_tie
    TIEHIx1_ASAP7_75t_R u_tie (
      .H(value)
    );
  end else begin : g_tie
    TIELOx1_ASAP7_75t_R u_tie (
      .L(value)
    );
  end

endmodule
