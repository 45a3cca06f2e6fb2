// APB master, one access at a time
module bma_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  // An access takes about seven pclk cycles, and the next one may wait a few
  // more for the previous acknowledge to fall, so anything past this is a hang.
  localparam int WAIT_LIMIT = 40;
  localparam real DRIVE_DELAY_NS = 1.0;

  int errors = 0;
  int longest_wait = 0;
  int accesses = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  task automatic report(input string text);
    errors++;
    $display("BENCH ERROR at %0t ps: %s", $realtime, text);
  endtask

  // One access from the next pclk edge. done is 0 if presetn cut it. Outputs
  // change a little after the pclk edge, because a task's non-blocking
  // assignments are not deferred in every simulator.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output bit done,
                        output int waited);
    read_data = '0;
    error = 1'b0;
    done = 1'b0;
    waited = 0;

    // Setup
    @(posedge pclk);
    if (!presetn) begin
      return;
    end
    #(DRIVE_DELAY_NS);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;

    // Access
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    if (!presetn) begin
      psel = 1'b0;
      return;
    end
    penable = 1'b1;
    accesses++;

    forever begin
      @(posedge pclk);
      if (!presetn) begin
        #(DRIVE_DELAY_NS);
        psel = 1'b0;
        penable = 1'b0;
        return;
      end
      if (pready === 1'b1) begin
        if ($isunknown(pslverr) || (!write && $isunknown(prdata))) begin
          report($sformatf("APB %s of %03h ends with PSLVERR %b and PRDATA %h", write ? "write" : "read",
                           address, pslverr, prdata));
        end
        read_data = write ? '0 : prdata;
        error = (pslverr === 1'b1);
        done = 1'b1;
        if (waited > longest_wait) begin
          longest_wait = waited;
        end
        #(DRIVE_DELAY_NS);
        psel = 1'b0;
        penable = 1'b0;
        return;
      end
      if (pready !== 1'b0) begin
        report($sformatf("APB PREADY is %b during an access to %03h", pready, address));
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        report($sformatf("APB %s of %03h got no PREADY within %0d pclk cycles", write ? "write" : "read",
                         address, WAIT_LIMIT));
        error = 1'b1;
        done = 1'b1;
        #(DRIVE_DELAY_NS);
        psel = 1'b0;
        penable = 1'b0;
        return;
      end
    end
  endtask

endmodule
