// One cluster of ECO spare cells, every input held low and every output open
module bma_spare_cluster;

  logic low;

  /* verilator lint_off PINCONNECTEMPTY */

  // Ties
  TIEHIx1_ASAP7_75t_R u_tie_hi (
    .H()
  );

  TIELOx1_ASAP7_75t_R u_tie_lo (
    .L(low)
  );

  // Regular threshold
  INVx1_ASAP7_75t_R u_inv_small_r (
    .A(low),
    .Y()
  );

  INVx4_ASAP7_75t_R u_inv_large_r (
    .A(low),
    .Y()
  );

  BUFx2_ASAP7_75t_R u_buf_small_r (
    .A(low),
    .Y()
  );

  BUFx4_ASAP7_75t_R u_buf_large_r (
    .A(low),
    .Y()
  );

  NAND2x1_ASAP7_75t_R u_nand2_r (
    .A(low),
    .B(low),
    .Y()
  );

  NOR2x1_ASAP7_75t_R u_nor2_r (
    .A(low),
    .B(low),
    .Y()
  );

  AOI21x1_ASAP7_75t_R u_aoi21_r (
    .A1(low),
    .A2(low),
    .B(low),
    .Y()
  );

  OAI21x1_ASAP7_75t_R u_oai21_r (
    .A1(low),
    .A2(low),
    .B(low),
    .Y()
  );

  XOR2x2_ASAP7_75t_R u_xor2_r (
    .A(low),
    .B(low),
    .Y()
  );

  DFFHQNx1_ASAP7_75t_R u_dff_r (
    .CLK(low),
    .D(low),
    .QN()
  );

  // Low threshold
  INVx1_ASAP7_75t_L u_inv_small_l (
    .A(low),
    .Y()
  );

  INVx4_ASAP7_75t_L u_inv_large_l (
    .A(low),
    .Y()
  );

  BUFx2_ASAP7_75t_L u_buf_small_l (
    .A(low),
    .Y()
  );

  BUFx4_ASAP7_75t_L u_buf_large_l (
    .A(low),
    .Y()
  );

  NAND2x1_ASAP7_75t_L u_nand2_l (
    .A(low),
    .B(low),
    .Y()
  );

  NOR2x1_ASAP7_75t_L u_nor2_l (
    .A(low),
    .B(low),
    .Y()
  );

  AOI21x1_ASAP7_75t_L u_aoi21_l (
    .A1(low),
    .A2(low),
    .B(low),
    .Y()
  );

  OAI21x1_ASAP7_75t_L u_oai21_l (
    .A1(low),
    .A2(low),
    .B(low),
    .Y()
  );

  XOR2x2_ASAP7_75t_L u_xor2_l (
    .A(low),
    .B(low),
    .Y()
  );

  DFFHQNx1_ASAP7_75t_L u_dff_l (
    .CLK(low),
    .D(low),
    .QN()
  );

  /* verilator lint_on PINCONNECTEMPTY */

endmodule
