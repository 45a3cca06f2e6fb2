// Sericite-BMA top level. The input side stores each line pair and its coarse
// levels in one of two memory banks, the sequencer streams the levels through
// the chain of 16 tiles, and the collector turns their results into the next
// seeds and finally into the fine displacements, which the phase side refines
// and writes to m_axis. The register file sits behind the APB bridge.
module bma
  import bma_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // Input stream
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,

  // Output stream
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [31:0] m_axis_tdata,
  output logic        m_axis_tlast,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // Test. Chain 8 (pclk) and the top's own segments are stitched by the flow.
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // Core reset
  logic rst;

  bma_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst(rst)
  );

  // Register file and APB bridge
  logic        req;
  logic        req_write;
  logic [11:0] req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_err;
  logic        enable;
  logic [15:0] scale;
  logic        in_busy;
  logic        processing;
  logic        out_empty;
  logic [1:0]  banks_full;
  logic        in_drop;
  logic        in_drop_mark;
  logic        seed_error;
  logic        pair_done;
  logic        zero_word;
  logic [2:0][20:0] level_parity;
  logic [2:0][20:0] level_weighted;

  bma_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .presetn(presetn),
    .test_mode(test_mode),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .core_rst(rst),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_err(ack_err)
  );

  bma_regfile u_regfile (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .req(req),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .ack(ack),
    .ack_rdata(ack_rdata),
    .ack_err(ack_err),
    .enable(enable),
    .scale(scale),
    .in_busy(in_busy),
    .processing(processing),
    .out_pending(~out_empty),
    .banks_full(banks_full),
    .frame_drop(in_drop),
    .mark_drop(in_drop_mark),
    .seed_error(seed_error),
    .pair_done(pair_done),
    .zero_word(zero_word),
    .level_parity(level_parity),
    .level_weighted(level_weighted)
  );

  // Input side
  logic        bank_free;
  logic        in_first_beat;
  logic        in_start;
  logic        in_done;
  logic        wr_fine_pre;
  logic        wr_fine_post;
  logic [7:0]  wr_fine_addr;
  logic [63:0] wr_fine_data;
  logic        wr_coarse;
  logic [7:0]  wr_coarse_addr;
  logic [63:0] wr_coarse_data;

  bma_axis_in u_axis_in (
    .clk(clk),
    .rst(rst),
    .enable(enable),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .bank_free(bank_free),
    .in_first_beat(in_first_beat),
    .in_start(in_start),
    .in_drop(in_drop),
    .in_drop_mark(in_drop_mark),
    .in_done(in_done),
    .wr_fine_pre(wr_fine_pre),
    .wr_fine_post(wr_fine_post),
    .wr_fine_addr(wr_fine_addr),
    .wr_fine_data(wr_fine_data),
    .wr_coarse(wr_coarse),
    .wr_coarse_addr(wr_coarse_addr),
    .wr_coarse_data(wr_coarse_data),
    .in_busy(in_busy)
  );

  // Memory banks
  logic        pr_ready;
  logic        pr_start;
  logic        pr_done;
  logic [15:0] pair_scale;
  logic        rd_fine;
  logic [7:0]  rd_fine_pre_addr;
  logic [7:0]  rd_fine_post_addr;
  logic [63:0] rd_fine_pre_data;
  logic [63:0] rd_fine_post_data;
  logic        rd_coarse;
  logic [7:0]  rd_coarse_addr;
  logic [63:0] rd_coarse_data;

  bma_banks u_banks (
    .clk(clk),
    .test_mode(test_mode),
    .rst(rst),
    .in_first_beat(in_first_beat),
    .scale(scale),
    .in_start(in_start),
    .in_drop(in_drop),
    .in_done(in_done),
    .bank_free(bank_free),
    .wr_fine_pre(wr_fine_pre),
    .wr_fine_post(wr_fine_post),
    .wr_fine_addr(wr_fine_addr),
    .wr_fine_data(wr_fine_data),
    .wr_coarse(wr_coarse),
    .wr_coarse_addr(wr_coarse_addr),
    .wr_coarse_data(wr_coarse_data),
    .pr_ready(pr_ready),
    .pr_start(pr_start),
    .pr_done(pr_done),
    .pr_scale(pair_scale),
    .rd_fine(rd_fine),
    .rd_fine_pre_addr(rd_fine_pre_addr),
    .rd_fine_post_addr(rd_fine_post_addr),
    .rd_fine_pre_data(rd_fine_pre_data),
    .rd_fine_post_data(rd_fine_post_data),
    .rd_coarse(rd_coarse),
    .rd_coarse_addr(rd_coarse_addr),
    .rd_coarse_data(rd_coarse_data),
    .banks_full(banks_full)
  );

  // Chain buses, index 0 at the top and index i + 1 behind tile i
  logic                          chain_rst [TILES+1];
  logic                          strm_valid [TILES+1];
  logic                          strm_sol [TILES+1];
  logic                          strm_eol [TILES+1];
  logic [31:0]                   strm_pre [TILES+1];
  logic [31:0]                   strm_post [TILES+1];
  logic                          seed_valid [TILES+1];
  logic signed [KS_BITS-1:0]     seed_ks [TILES+1];
  logic signed [OFFSET_BITS-1:0] seed_offset [TILES+1];
  logic                          res_valid [TILES+1];
  logic [SAD_BITS-1:0]           res_sad [TILES+1];
  logic [LANE_BITS-1:0]          res_lane [TILES+1];
  logic                          res_err [TILES+1];
  logic [7:0]                    scan_chain [TILES+1];

  // Chain reset register. It takes no reset of its own, because its input is
  // the reset.
  logic chain_rst_q;

  always_ff @(posedge clk) begin
    chain_rst_q <= rst;
  end

  assign chain_rst[0] = chain_rst_q;

  // Sequencer
  logic                          pair_start;
  logic                          corr_done;
  logic                          seq_rd_fine;
  logic [7:0]                    seq_rd_fine_pre_addr;
  logic [7:0]                    seq_rd_fine_post_addr;
  logic                          next_seed_valid;
  logic signed [KS_BITS-1:0]     next_seed_ks;
  logic signed [OFFSET_BITS-1:0] next_seed_offset;

  bma_sequencer u_sequencer (
    .clk(clk),
    .rst(rst),
    .pr_ready(pr_ready),
    .pr_start(pr_start),
    .pr_done(pr_done),
    .rd_coarse(rd_coarse),
    .rd_coarse_addr(rd_coarse_addr),
    .rd_coarse_data(rd_coarse_data),
    .rd_fine(seq_rd_fine),
    .rd_fine_pre_addr(seq_rd_fine_pre_addr),
    .rd_fine_post_addr(seq_rd_fine_post_addr),
    .rd_fine_pre_data(rd_fine_pre_data),
    .rd_fine_post_data(rd_fine_post_data),
    .out_empty(out_empty),
    .corr_done(corr_done),
    .pair_done(pair_done),
    .pair_start(pair_start),
    .processing(processing),
    .next_seed_valid(next_seed_valid),
    .next_seed_ks(next_seed_ks),
    .next_seed_offset(next_seed_offset),
    .strm_valid(strm_valid[0]),
    .strm_sol(strm_sol[0]),
    .strm_eol(strm_eol[0]),
    .strm_pre(strm_pre[0]),
    .strm_post(strm_post[0]),
    .seed_valid(seed_valid[0]),
    .seed_ks(seed_ks[0]),
    .seed_offset(seed_offset[0])
  );

  // Collector
  logic                 fine_valid;
  logic signed [8:0]    fine_disp;
  logic [SAD_BITS-1:0]  fine_sad;
  logic                 pair_error;
  logic                 pair_error_final;
  logic                 result_taken;
  logic [1:0]           result_level;
  logic [3:0]           result_tile;
  logic [SAD_BITS-1:0]  result_sad;
  logic [LANE_BITS-1:0] result_lane;
  logic                 result_err;

  bma_collector u_collector (
    .clk(clk),
    .rst(rst),
    .pair_start(pair_start),
    .up_res_valid(res_valid[0]),
    .up_res_sad(res_sad[0]),
    .up_res_lane(res_lane[0]),
    .up_res_err(res_err[0]),
    .next_seed_valid(next_seed_valid),
    .next_seed_ks(next_seed_ks),
    .next_seed_offset(next_seed_offset),
    .fine_valid(fine_valid),
    .fine_disp(fine_disp),
    .fine_sad(fine_sad),
    .pair_error(pair_error),
    .pair_error_final(pair_error_final),
    .seed_error(seed_error),
    .result_taken(result_taken),
    .result_level(result_level),
    .result_tile(result_tile),
    .result_sad(result_sad),
    .result_lane(result_lane),
    .result_err(result_err)
  );

  bma_level_check u_level_check (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .taking(result_taken),
    .level(result_level),
    .tile(result_tile),
    .sad(result_sad),
    .lane(result_lane),
    .err(result_err),
    .level_parity(level_parity),
    .level_weighted(level_weighted)
  );

  // Fine read port. The correlator reads only after the first fine result,
  // which comes well after the last read of the level 0 stream.
  logic       corr_rd;
  logic [7:0] corr_rd_pre_addr;
  logic [7:0] corr_rd_post_addr;

  assign rd_fine = seq_rd_fine | corr_rd;
  assign rd_fine_pre_addr = seq_rd_fine ? seq_rd_fine_pre_addr : corr_rd_pre_addr;
  assign rd_fine_post_addr = seq_rd_fine ? seq_rd_fine_post_addr : corr_rd_post_addr;

  // Phase side
  logic               corr_valid;
  logic               corr_ready;
  logic signed [22:0] corr_re;
  logic signed [22:0] corr_im;
  logic signed [8:0]  corr_disp;
  logic [13:0]        corr_sad;
  logic               corr_zero;
  logic               phase_valid;
  logic               phase_ready;
  logic signed [15:0] phase;
  logic signed [8:0]  phase_disp;
  logic [13:0]        phase_sad;
  logic               phase_zero;

  bma_correlator u_correlator (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .pair_start(pair_start),
    .fine_valid(fine_valid),
    .fine_disp(fine_disp),
    .fine_sad(fine_sad),
    .corr_rd(corr_rd),
    .corr_rd_pre_addr(corr_rd_pre_addr),
    .corr_rd_post_addr(corr_rd_post_addr),
    .rd_fine_pre_data(rd_fine_pre_data),
    .rd_fine_post_data(rd_fine_post_data),
    .corr_done(corr_done),
    .corr_valid(corr_valid),
    .corr_ready(corr_ready),
    .corr_re(corr_re),
    .corr_im(corr_im),
    .corr_disp(corr_disp),
    .corr_sad(corr_sad),
    .corr_zero(corr_zero)
  );

  bma_cordic u_cordic (
    .clk(clk),
    .rst(rst),
    .test_mode(test_mode),
    .corr_valid(corr_valid),
    .corr_ready(corr_ready),
    .corr_re(corr_re),
    .corr_im(corr_im),
    .corr_disp(corr_disp),
    .corr_sad(corr_sad),
    .corr_zero(corr_zero),
    .phase_valid(phase_valid),
    .phase_ready(phase_ready),
    .phase(phase),
    .phase_disp(phase_disp),
    .phase_sad(phase_sad),
    .phase_zero(phase_zero)
  );

  bma_output u_output (
    .clk(clk),
    .rst(rst),
    .pair_start(pair_start),
    .pair_scale(pair_scale),
    .pair_error(pair_error),
    .pair_error_final(pair_error_final),
    .fine_valid(fine_valid),
    .phase_valid(phase_valid),
    .phase_ready(phase_ready),
    .phase(phase),
    .phase_disp(phase_disp),
    .phase_sad(phase_sad),
    .phase_zero(phase_zero),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .out_empty(out_empty),
    .pair_done(pair_done),
    .zero_word(zero_word)
  );

  // Tile chain. Tile 16 gets no results from behind, and its downstream
  // outputs are left open.
  assign res_valid[TILES] = 1'b0;
  assign res_sad[TILES] = '0;
  assign res_lane[TILES] = '0;
  assign res_err[TILES] = 1'b0;
  assign scan_chain[0] = scan_in[7:0];

  for (genvar i = 0; i < 16; i++) begin : g_tile
    bma_tile u_tile (
      .clk(clk),
      .up_rst(chain_rst[i]),
      .dn_rst(chain_rst[i+1]),
      .up_strm_valid(strm_valid[i]),
      .up_strm_sol(strm_sol[i]),
      .up_strm_eol(strm_eol[i]),
      .up_strm_pre(strm_pre[i]),
      .up_strm_post(strm_post[i]),
      .dn_strm_valid(strm_valid[i+1]),
      .dn_strm_sol(strm_sol[i+1]),
      .dn_strm_eol(strm_eol[i+1]),
      .dn_strm_pre(strm_pre[i+1]),
      .dn_strm_post(strm_post[i+1]),
      .up_seed_valid(seed_valid[i]),
      .up_seed_ks(seed_ks[i]),
      .up_seed_offset(seed_offset[i]),
      .dn_seed_valid(seed_valid[i+1]),
      .dn_seed_ks(seed_ks[i+1]),
      .dn_seed_offset(seed_offset[i+1]),
      .up_res_valid(res_valid[i]),
      .up_res_sad(res_sad[i]),
      .up_res_lane(res_lane[i]),
      .up_res_err(res_err[i]),
      .dn_res_valid(res_valid[i+1]),
      .dn_res_sad(res_sad[i+1]),
      .dn_res_lane(res_lane[i+1]),
      .dn_res_err(res_err[i+1]),
      .scan_en(scan_en),
      .test_mode(test_mode),
      .scan_in(scan_chain[i]),
      .scan_out(scan_chain[i+1])
    );
  end

  assign scan_out = {1'b0, scan_chain[TILES]};

  // ECO reserve
  // One cluster for each point of the floorplan's grid: 23 over the top
  // region and 29 along the two margins
  localparam int SPARE_CLUSTERS = 52;

  bma_spare_reserve #(
    .CLUSTERS(SPARE_CLUSTERS)
  ) u_spares ();

endmodule
