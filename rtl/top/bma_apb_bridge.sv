// APB slave in the pclk domain that hands every access to the register file
// through a four-phase request and acknowledge. We hold address, direction and
// write data in registers while the request is up, end the APB access when the
// synchronized acknowledge arrives, and take no new access until it has fallen.
// An access that finds the bridge or the core in reset ends at once with
// PSLVERR, and a request still waiting when the core reset is seen is dropped.
module bma_apb_bridge (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        test_mode,
  input  logic        apb_psel,
  // Accesses are taken from PSEL alone, so PENABLE is not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        apb_penable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        core_rst,
  output logic        req,
  output logic        req_write,
  output logic [11:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_err
);

  logic        bridge_rst;
  logic        core_rst_seen;
  logic        ack_seen;
  logic        pending;
  logic        start;
  logic        cancel;
  logic        finish;
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;

  // Reset and crossings
  bma_reset_sync u_reset_sync (
    .clk(pclk),
    .rst_n(presetn),
    .test_mode(test_mode),
    .rst(bridge_rst)
  );

  // Both synchronizers come out of an APB reset at 1, so that no request goes
  // out before the core reset and the acknowledge have been sampled for real.
  bma_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_rst_sync (
    .clk(pclk),
    .rst(bridge_rst),
    .async_in(core_rst),
    .sync_out(core_rst_seen)
  );

  bma_sync #(
    .RESET_VALUE(1'b1)
  ) u_ack_sync (
    .clk(pclk),
    .rst(bridge_rst),
    .async_in(ack),
    .sync_out(ack_seen)
  );

  // Access control
  assign pending = apb_psel & ~req & ~ready_q;
  assign start = pending & ~core_rst_seen & ~ack_seen & ~bridge_rst;
  assign cancel = core_rst_seen & (pending | req);
  assign finish = req & ack_seen & ~core_rst_seen;

  always_ff @(posedge pclk) begin
    if (bridge_rst) begin
      req <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      if (start) begin
        req <= 1'b1;
      end else if (cancel | finish) begin
        req <= 1'b0;
      end

      ready_q <= cancel | finish;
      error_q <= cancel | (finish & ack_err);

      if (finish) begin
        rdata_q <= ack_rdata;
      end else begin
        rdata_q <= '0;
      end
    end
  end

  // Request fields
  // These take no reset. An APB reset can cut a request that the register file
  // is still sampling, and clearing the fields then could tear the write.
  always_ff @(posedge pclk) begin
    if (start) begin
      req_write <= apb_pwrite;
      req_addr <= apb_paddr;
      req_wdata <= apb_pwdata;
    end
  end

  // APB response
  assign apb_pready = ready_q | bridge_rst;
  assign apb_pslverr = error_q | bridge_rst;
  assign apb_prdata = bridge_rst ? '0 : rdata_q;

endmodule
