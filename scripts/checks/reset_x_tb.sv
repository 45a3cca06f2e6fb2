// Four-state reset check of bma from an unknown start
`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 80;
  localparam int IDLE_CYCLES = 200;
  localparam logic [31:0] ID = 32'h424D_0624;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.4705 clk = ~clk;
  always #2.5 pclk = ~pclk;

  logic        s_axis_tready;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [31:0] m_axis_tdata;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [8:0]  scan_out;

  bma dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(64'd0),
    .s_axis_tuser(1'b0),
    .s_axis_tlast(1'b0),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(1'b0),
    .apb_paddr(apb_paddr),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(9'd0),
    .scan_out(scan_out)
  );

  // Tile outputs that say a bus holds something
  logic [15:0] tile_strm_valid;
  logic [15:0] tile_seed_valid;
  logic [15:0] tile_res_valid;
  for (genvar i = 0; i < 16; i++) begin : g_tile
    assign tile_strm_valid[i] = dut.g_tile[i].u_tile.dn_strm_valid;
    assign tile_seed_valid[i] = dut.g_tile[i].u_tile.dn_seed_valid;
    assign tile_res_valid[i] = dut.g_tile[i].u_tile.up_res_valid;
  end

  int clk_edges = 0;
  int pclk_edges = 0;
  int samples = 0;
  int unknown = 0;

  always @(posedge clk) clk_edges++;
  always @(posedge pclk) pclk_edges++;

  task automatic sample(input string name, input logic [15:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) $error("FAIL reset_x: %s is %b at %0t ps, %0d clk edges in", name, value, $realtime, clk_edges);
    end
  endtask

  // The synchronized reset gates the stream handshakes from the second edge
  // of each clock and reaches the registers at the third. The tiles have all
  // been reached once the minimum reset length has passed.
  always @(negedge clk) begin
    if (clk_edges >= 2) begin
      sample("s_axis_tready", 16'(s_axis_tready));
      sample("m_axis_tvalid", 16'(m_axis_tvalid));
    end
    if (clk_edges >= 3) begin
      sample("m_axis_tlast", 16'(m_axis_tlast));
    end
    if (clk_edges >= 64) begin
      sample("dn_strm_valid of the tiles", tile_strm_valid);
      sample("dn_seed_valid of the tiles", tile_seed_valid);
      sample("up_res_valid of the tiles", tile_res_valid);
    end
  end

  always @(negedge pclk) begin
    if (pclk_edges >= 3) begin
      sample("apb_pready", 16'(apb_pready));
      sample("apb_pslverr", 16'(apb_pslverr));
    end
  end

  // Both resets together, then idle, then a read of ID
  int wait_cycles = 0;
  bit read_ok = 1'b0;
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge pclk);
    presetn <= 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= 12'h000;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      wait_cycles++;
    end while (apb_pready !== 1'b1 && wait_cycles < 40);
    read_ok = apb_pready === 1'b1 && apb_pslverr === 1'b0 && apb_prdata === ID;
    if (!read_ok) $error("FAIL reset_x: the ID read gave %h, PREADY %b, PSLVERR %b after %0d pclk cycles",
                         apb_prdata, apb_pready, apb_pslverr, wait_cycles);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    repeat (20) @(posedge pclk);

    $display("FIGURE reset_x_samples %0d", samples);
    $display("FIGURE reset_x_unknown %0d", unknown);
    $display("FIGURE reset_x_read_cycles %0d", wait_cycles);
    if (unknown == 0 && read_ok) $display("reset_x: pass");
    $finish;
  end

endmodule
