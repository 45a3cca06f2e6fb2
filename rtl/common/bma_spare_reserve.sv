// ECO reserve: clusters of spare cells that the layout spreads over the core
module bma_spare_reserve #(
  parameter int CLUSTERS = 1
);

  for (genvar k = 0; k < CLUSTERS; k++) begin : g_cluster
    bma_spare_cluster u_cluster ();
  end

endmodule
