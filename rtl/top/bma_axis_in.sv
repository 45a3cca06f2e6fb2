// Input stream framing. Each beat is first caught in a plain input register,
// and the framing works on that copy: it hunts for a beat with TUSER, counts
// the 512 beats of the pair and checks TLAST on beats 256 and 512 only. A bad
// beat drops the pair and flushes the pyramid, and a TUSER beat inside a pair
// drops it and is the next pair's first beat. ENABLE counts for a mark in the
// cycle of its handshake: it is caught beside the beat, so that the framing
// applies to the mark the ENABLE under which s_axis_tready took it. A mark
// starts its pair only if that ENABLE was set and it carries no TLAST;
// otherwise its own pair is dropped at beat 1 and the input hunts. Kept beats
// are written raw to the fine memory and passed to the pyramid, which reports
// when the pair's last coarse word is written.
module bma_axis_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        enable,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        bank_free,
  output logic        in_first_beat,
  output logic        in_start,
  output logic        in_drop,
  output logic        in_drop_mark,
  output logic        in_done,
  output logic        wr_fine_pre,
  output logic        wr_fine_post,
  output logic [7:0]  wr_fine_addr,
  output logic [63:0] wr_fine_data,
  output logic        wr_coarse,
  output logic [7:0]  wr_coarse_addr,
  output logic [63:0] wr_coarse_data,
  output logic        in_busy
);

  logic        stream_taken;
  logic [63:0] stream_data;
  logic        stream_user;
  logic        stream_last;
  logic        stream_enable;

  logic [8:0]  beat_count;
  logic        last_expected;
  logic        in_pair;
  logic        storing;

  logic        beat_mark;
  logic        pair_start;
  logic        mark_drop;
  logic        beat_inside;
  logic        framing_fault;
  logic        beat_kept;
  logic        pair_end;
  logic        in_pair_next;
  logic        storing_next;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_line;
  logic [7:0]  beat_index;
  logic        beat_sol;
  logic        beat_eol;
  logic        flush;

  // Input register. The inputs arrive late in the cycle, so nothing but these
  // flops may load from them.
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_taken <= 1'b0;
    end else begin
      stream_taken <= s_axis_tvalid & s_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    stream_data <= s_axis_tdata;
    stream_user <= s_axis_tuser;
    stream_last <= s_axis_tlast;
    stream_enable <= enable;
  end

  // Beat classification
  // A beat with TUSER ends any pair in progress. At a pair boundary it is
  // taken only while ENABLE is set (s_axis_tready below), so there it always
  // found ENABLE set. Inside a pair it is taken whatever ENABLE is, and then
  // starts its pair only if ENABLE was set in its handshake cycle, so that a
  // cleared ENABLE stops the input at the next pair boundary. A mark that
  // carries TLAST breaks the rule for beat 1: its pair is dropped there. A
  // mark that does not start its pair is counted as a dropped pair, beside
  // the pair that it cuts; the framing counts and the stored beat's fields
  // follow every mark, and matter only once a pair has started.
  assign beat_mark = stream_taken & stream_user;
  assign pair_start = beat_mark & stream_enable & ~stream_last;
  assign mark_drop = beat_mark & ~(stream_enable & ~stream_last);
  assign beat_inside = stream_taken & in_pair & ~stream_user;
  assign framing_fault = beat_inside & (stream_last != last_expected);
  assign beat_kept = beat_inside & (stream_last == last_expected);
  assign pair_end = beat_kept & stream_last & beat_count[8];

  // Ready follows the framing state as it will be after the beat in the input
  // register, so that a beat is never taken at a boundary that is not free
  assign in_pair_next = pair_start | (in_pair & ~beat_mark & ~framing_fault & ~pair_end);
  assign storing_next = pair_end | (storing & ~in_done);
  assign s_axis_tready = ~rst & (in_pair_next | (enable & bank_free & ~storing_next));

  // Framing state
  always_ff @(posedge clk) begin
    if (rst) begin
      in_pair <= 1'b0;
      beat_count <= 9'd0;
      last_expected <= 1'b0;
      storing <= 1'b0;
    end else begin
      in_pair <= in_pair_next;
      storing <= storing_next;

      if (beat_mark) begin
        beat_count <= 9'd1;
      end else if (beat_kept) begin
        beat_count <= beat_count + 9'd1;
      end

      // Beats 256 and 512 carry TLAST, so the mark is due after counts 254 and 510
      if (beat_mark) begin
        last_expected <= 1'b0;
      end else if (beat_kept) begin
        last_expected <= (beat_count[7:0] == 8'd254);
      end
    end
  end

  // Pulses to the banks and the register file. in_drop drops the pair that
  // holds a bank; in_drop_mark counts a mark whose own pair never started.
  assign in_first_beat = pair_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_start <= 1'b0;
      in_drop <= 1'b0;
      in_drop_mark <= 1'b0;
      flush <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      in_start <= pair_start;
      in_drop <= framing_fault | (beat_mark & in_pair);
      in_drop_mark <= mark_drop;
      flush <= framing_fault | (beat_mark & in_pair);
      beat_valid <= pair_start | beat_kept;
    end
  end

  // Stored beat
  always_ff @(posedge clk) begin
    if (stream_taken) begin
      beat_data <= stream_data;
      beat_line <= ~beat_mark & beat_count[8];
      beat_index <= beat_mark ? 8'd0 : beat_count[7:0];
      beat_sol <= beat_mark | (beat_count == 9'd256);
      beat_eol <= ~beat_mark & stream_last;
    end
  end

  // Status: a pair is taken or stored from its first beat until its last
  // coarse word is written
  assign in_busy = in_pair | storing;

  assign wr_fine_pre = beat_valid & ~beat_line;
  assign wr_fine_post = beat_valid & beat_line;
  assign wr_fine_addr = beat_index;
  assign wr_fine_data = beat_data;

  bma_pyramid u_pyramid (
    .clk(clk),
    .rst(rst),
    .flush(flush),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_line(beat_line),
    .beat_index(beat_index),
    .beat_sol(beat_sol),
    .beat_eol(beat_eol),
    .wr_coarse(wr_coarse),
    .wr_coarse_addr(wr_coarse_addr),
    .wr_coarse_data(wr_coarse_data),
    .stored(in_done)
  );

endmodule
