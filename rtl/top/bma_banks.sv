// Two memory banks that take whole line pairs in turn. A bank is free, held by
// the input, queued as a stored pair or held by the process side; the queue
// keeps the stored pairs in the order they were stored. The input writes the
// bank it claims from the cycle of in_start on, and read data come back through
// a select that is delayed by the memory's read latency. Each bank also keeps
// the SCALE of its pair, taken with the pair's first beat.
module bma_banks (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        rst,
  input  logic        in_first_beat,
  input  logic [15:0] scale,
  input  logic        in_start,
  input  logic        in_drop,
  input  logic        in_done,
  output logic        bank_free,
  input  logic        wr_fine_pre,
  input  logic        wr_fine_post,
  input  logic [7:0]  wr_fine_addr,
  input  logic [63:0] wr_fine_data,
  input  logic        wr_coarse,
  input  logic [7:0]  wr_coarse_addr,
  input  logic [63:0] wr_coarse_data,
  output logic        pr_ready,
  input  logic        pr_start,
  input  logic        pr_done,
  output logic [15:0] pr_scale,
  input  logic        rd_fine,
  input  logic [7:0]  rd_fine_pre_addr,
  input  logic [7:0]  rd_fine_post_addr,
  output logic [63:0] rd_fine_pre_data,
  output logic [63:0] rd_fine_post_data,
  input  logic        rd_coarse,
  input  logic [7:0]  rd_coarse_addr,
  output logic [63:0] rd_coarse_data,
  output logic [1:0]  banks_full
);

  localparam int LATENCY = bma_pkg::SRAM_LATENCY;

  logic       input_held;
  logic       input_bank;
  logic       process_held;
  logic       process_bank;
  logic [1:0] stored_count;
  logic       stored_head;
  logic       claim_bank;

  logic       input_held_next;
  logic       input_bank_next;
  logic       process_held_next;
  logic       process_bank_next;
  logic [1:0] stored_count_next;
  logic       stored_head_next;
  logic [1:0] free_next;

  logic       write_bank;
  logic       write_allowed;
  logic       read_bank_now;
  logic       read_allowed;
  logic [1:0] write_fine_pre;
  logic [1:0] write_fine_post;
  logic [1:0] write_coarse;
  logic [1:0] read_fine;
  logic [1:0] read_coarse;
  logic [7:0] fine_pre_address [2];
  logic [7:0] fine_post_address [2];
  logic [7:0] coarse_address [2];

  logic [63:0] fine_pre_data [2];
  logic [63:0] fine_post_data [2];
  logic [63:0] coarse_data [2];
  logic [LATENCY-1:0] read_bank;

  // Ownership, next state
  always_comb begin
    input_held_next = input_held;
    input_bank_next = input_bank;
    if (in_start & ~in_drop) begin
      input_held_next = 1'b1;
      input_bank_next = claim_bank;
    end else if (in_drop & ~in_start) begin
      input_held_next = 1'b0;
    end else if (in_done) begin
      input_held_next = 1'b0;
    end

    stored_count_next = stored_count;
    stored_head_next = stored_head;
    if (pr_start & ~in_done) begin
      stored_count_next = stored_count - 2'd1;
      stored_head_next = ~stored_head;
    end else if (in_done & ~pr_start) begin
      stored_count_next = stored_count + 2'd1;
      if (stored_count == 2'd0) begin
        stored_head_next = input_bank;
      end
    end else if (in_done & pr_start) begin
      if (stored_count == 2'd1) begin
        stored_head_next = input_bank;
      end
    end

    process_held_next = process_held;
    process_bank_next = process_bank;
    if (pr_start) begin
      process_held_next = 1'b1;
      process_bank_next = stored_head;
    end else if (pr_done) begin
      process_held_next = 1'b0;
    end

    // A bank is free when nobody holds it and it waits in no queue
    for (int b = 0; b < 2; b++) begin
      free_next[b] = 1'b1;
      if (input_held_next & (input_bank_next == b[0])) begin
        free_next[b] = 1'b0;
      end
      if (process_held_next & (process_bank_next == b[0])) begin
        free_next[b] = 1'b0;
      end
      if ((stored_count_next == 2'd2) | ((stored_count_next == 2'd1) & (stored_head_next == b[0]))) begin
        free_next[b] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      input_held <= 1'b0;
      input_bank <= 1'b0;
      process_held <= 1'b0;
      process_bank <= 1'b0;
      stored_count <= 2'd0;
      stored_head <= 1'b0;
      bank_free <= 1'b1;
      claim_bank <= 1'b0;
    end else begin
      input_held <= input_held_next;
      input_bank <= input_bank_next;
      process_held <= process_held_next;
      process_bank <= process_bank_next;
      stored_count <= stored_count_next;
      stored_head <= stored_head_next;
      bank_free <= |free_next;
      claim_bank <= ~free_next[0];
    end
  end

  assign pr_ready = stored_count != 2'd0;
  assign banks_full = stored_count;

  // SCALE of each bank
  // The first beat stands in the input register one cycle before in_start,
  // so its bank is the one that the write select will hold in the next cycle.
  logic        scale_bank;
  logic [1:0]  scale_clk;
  logic [15:0] bank_scale [2];

  assign scale_bank = input_held_next ? input_bank_next : ~free_next[0];

  for (genvar b = 0; b < 2; b++) begin : g_scale
    bma_clock_gate u_scale_gate (
      .clk(clk),
      .enable(in_first_beat & (scale_bank == b[0])),
      .test_mode(test_mode),
      .gated_clk(scale_clk[b])
    );

    logic [15:0] value;

    always_ff @(posedge scale_clk[b]) begin
      value <= scale;
    end

    assign bank_scale[b] = value;
  end

  assign pr_scale = bank_scale[stored_head];

  // Write and read selects, one bank each way. Both already serve the bank
  // that is taken in the cycle of in_start or pr_start.
  assign write_bank = input_held ? input_bank : claim_bank;
  assign write_allowed = input_held | in_start;
  assign read_bank_now = pr_start ? stored_head : process_bank;
  assign read_allowed = process_held | pr_start;

  for (genvar b = 0; b < 2; b++) begin : g_select
    assign write_fine_pre[b] = wr_fine_pre & write_allowed & (write_bank == b[0]);
    assign write_fine_post[b] = wr_fine_post & write_allowed & (write_bank == b[0]);
    assign write_coarse[b] = wr_coarse & write_allowed & (write_bank == b[0]);
    assign read_fine[b] = rd_fine & read_allowed & (read_bank_now == b[0]);
    assign read_coarse[b] = rd_coarse & read_allowed & (read_bank_now == b[0]);
    assign fine_pre_address[b] = write_fine_pre[b] ? wr_fine_addr : rd_fine_pre_addr;
    assign fine_post_address[b] = write_fine_post[b] ? wr_fine_addr : rd_fine_post_addr;
    assign coarse_address[b] = write_coarse[b] ? wr_coarse_addr : rd_coarse_addr;
  end

  // Memories
  bma_sram u_fine_pre0 (
    .clk(clk),
    .test_mode(test_mode),
    .read(read_fine[0]),
    .write(write_fine_pre[0]),
    .address(fine_pre_address[0]),
    .write_data(wr_fine_data),
    .read_data(fine_pre_data[0])
  );

  bma_sram u_fine_post0 (
    .clk(clk),
    .test_mode(test_mode),
    .read(read_fine[0]),
    .write(write_fine_post[0]),
    .address(fine_post_address[0]),
    .write_data(wr_fine_data),
    .read_data(fine_post_data[0])
  );

  bma_sram u_coarse0 (
    .clk(clk),
    .test_mode(test_mode),
    .read(read_coarse[0]),
    .write(write_coarse[0]),
    .address(coarse_address[0]),
    .write_data(wr_coarse_data),
    .read_data(coarse_data[0])
  );

  bma_sram u_fine_pre1 (
    .clk(clk),
    .test_mode(test_mode),
    .read(read_fine[1]),
    .write(write_fine_pre[1]),
    .address(fine_pre_address[1]),
    .write_data(wr_fine_data),
    .read_data(fine_pre_data[1])
  );

  bma_sram u_fine_post1 (
    .clk(clk),
    .test_mode(test_mode),
    .read(read_fine[1]),
    .write(write_fine_post[1]),
    .address(fine_post_address[1]),
    .write_data(wr_fine_data),
    .read_data(fine_post_data[1])
  );

  bma_sram u_coarse1 (
    .clk(clk),
    .test_mode(test_mode),
    .read(read_coarse[1]),
    .write(write_coarse[1]),
    .address(coarse_address[1]),
    .write_data(wr_coarse_data),
    .read_data(coarse_data[1])
  );

  // Read data of the bank that was read LATENCY cycles ago
  always_ff @(posedge clk) begin
    read_bank <= {read_bank[LATENCY-2:0], read_bank_now};
  end

  assign rd_fine_pre_data = fine_pre_data[read_bank[LATENCY-1]];
  assign rd_fine_post_data = fine_post_data[read_bank[LATENCY-1]];
  assign rd_coarse_data = coarse_data[read_bank[LATENCY-1]];

`ifndef SYNTHESIS
  // Checks start with the first reset, so that a simulation from a random
  // state does not trip them before the reset has acted
  logic checking;

  initial begin
    checking = 1'b0;
  end

  always @(posedge clk) begin
    if (rst) begin
      checking <= 1'b1;
    end
  end

  // Ownership rules that the units around the banks must keep
  always_ff @(posedge clk) begin
    if (checking && !rst) begin
      assert (!(in_start && !in_drop && input_held))
        else $error("in_start while the input holds a bank");
      assert (!(in_start && !in_drop && !bank_free))
        else $error("in_start with no free bank");
      assert (!(in_done && !input_held))
        else $error("in_done while the input holds no bank");
      assert (!(pr_start && !pr_ready))
        else $error("pr_start with no stored pair");
      assert (!((wr_fine_pre || wr_fine_post || wr_coarse) && !write_allowed))
        else $error("memory write while the input holds no bank");
      assert (!(input_held && process_held && (input_bank == process_bank)))
        else $error("input and process side hold the same bank");
    end
  end
`endif

endmodule
