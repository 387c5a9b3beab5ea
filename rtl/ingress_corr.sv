// Core side of pilot ingress: framing, correlation and LS word assembly.
// We pop FIFO words while allowed, start an occasion at a sop word (shadow load as it leaves
// the FIFO, then the enable check) and end it after 2048 beats, a cut, an abort word or an rx
// reset. Beats of an enabled occasion leave the head for a four-entry queue, where the first ones
// wait for pilot word 0, so a start takes the head for two cycles only. Each beat is multiplied by
// the conjugate pilot from the table and the two beats of a subcarrier are combined with the four
// Walsh covers, which needs only sign flips and adds.
// Rounded LS values of four subcarriers make one 128-bit word per bank, pushed to the bank
// arbiter with its address.
module ingress_corr (
  input  logic         clk,
  input  logic         rst,
  input  logic         rx_rst,

  input  logic         fifo_empty,
  input  logic [69:0]  fifo_rdata,
  output logic         fifo_pop,
  input  logic         stray_toggle,

  input  logic         allow,
  output logic         shadow_load,
  input  logic         enable,
  input  logic [3:0]   seq,
  input  logic [3:0]   live_seq,

  output logic         pil_rd_req,
  output logic [7:0]   pil_rd_addr,
  input  logic [63:0]  pil_rd_data,
  input  logic         pil_rd_valid,

  output logic         ls_push,
  output logic [7:0]   ls_addr,
  output logic [511:0] ls_data,
  input  logic         ls_ready,

  output logic         occ_start,
  output logic         occ_skip,
  output logic [3:0]   occ_number,
  output logic         occ_abort,
  output logic         cut_event,
  output logic         drop_event,
  output logic         stray_event,
  output logic         ingress_done
);

  localparam logic [10:0] LAST_BEAT = 11'd2047;
  localparam int QUEUE_DEPTH = 4;

  // Two of the four signed terms of a correlation, each negated on request, as an 18-bit sum
  function automatic logic [17:0] flip_pair(
    input logic [15:0] value0,
    input logic [15:0] value1,
    input logic [1:0]  negate
  );
    logic [17:0] total;
    total = 18'(negate[0]) + 18'(negate[1]);
    total = total + ({{2{value0[15]}}, value0} ^ {18{negate[0]}});
    total = total + ({{2{value1[15]}}, value1} ^ {18{negate[1]}});
    return total;
  endfunction

  function automatic logic [15:0] saturate(input logic [16:0] value);
    logic signed [16:0] shifted;
    shifted = signed'(value);
    if (shifted > 17'sd32767) begin
      return 16'h7fff;
    end else if (shifted < -17'sd32767) begin
      return 16'h8001;
    end else begin
      return shifted[15:0];
    end
  endfunction

  logic front_rst;

  assign front_rst = rst || rx_rst;

  // head word
  logic        head_valid;
  logic        head_abort;
  logic        head_sop;
  logic [3:0]  head_occ;
  logic [63:0] head_data;
  logic        head_consume;
  logic        head_free;

  // occasion state
  logic        occasion_open;
  logic        occasion_active;
  logic [10:0] beat_count;
  logic        start_wait;
  logic        start_now;
  logic        start_check;
  logic [1:0]  settle_count;
  logic        flush;
  logic        abort_now;
  logic        cut_now;
  logic        drop_now;
  logic        beat_now;
  logic        active_beat;
  logic        last_beat;
  logic        word_done;

  // beats waiting for their pilot word
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_take;
  logic        queue_room;
  logic [10:0] corr_count;

  // pilot table words
  logic [63:0] table_word [2];
  logic        table_head;
  logic [1:0]  table_count;
  logic [1:0]  table_pending;
  logic [2:0]  table_discard;
  logic [7:0]  fetch_index;
  logic        fetch_go;
  logic        table_fill;
  logic        table_drop;
  logic        table_used;
  logic [3:0]  pilot_signs;

  // correlation pipeline
  logic        stall;
  logic        s1_valid;
  logic [63:0] s1_data;
  logic [3:0]  s1_signs;
  logic [10:0] s1_beat;
  logic        pair_valid;
  logic [10:0] pair_beat;
  logic [17:0] pair_re;
  logic [17:0] pair_im;
  logic [17:0] pair_sum_re;
  logic [17:0] pair_diff_re;
  logic [17:0] pair_sum_im;
  logic [17:0] pair_diff_im;
  logic        s2_valid;
  logic [10:0] s2_beat;
  logic [18:0] s2_sum_re;
  logic [18:0] s2_diff_re;
  logic [18:0] s2_sum_im;
  logic [18:0] s2_diff_im;
  logic [18:0] first_sum_re;
  logic [18:0] first_diff_re;
  logic [18:0] first_sum_im;
  logic [18:0] first_diff_im;
  logic        s3_valid;
  logic [10:0] s3_beat;
  logic [19:0] s3_re [4];
  logic [19:0] s3_im [4];
  logic        out_valid;
  logic        out_last;
  logic [127:0] bank_word [4];

  // stray toggle crossing
  logic stray_sync;
  logic stray_prev;

  // head decode
  assign abort_now = head_valid && head_abort;
  assign start_now = head_valid && !head_abort && head_sop && !start_wait;
  assign cut_now = start_now && occasion_open && occasion_active;
  assign drop_now = abort_now && !(occasion_open && !occasion_active);
  assign flush = (abort_now && occasion_open && occasion_active) || cut_now;

  assign start_check = head_valid && !head_abort && head_sop && start_wait;
  assign beat_now = head_valid && !head_abort && !head_sop;
  assign active_beat = occasion_open && occasion_active;
  assign last_beat = occasion_open && beat_count == LAST_BEAT;

  // The sop word carries beat 0 and leaves the head in the enable check, queued or dropped.
  always_comb begin
    if (abort_now) begin
      head_consume = !head_sop;
    end else if (start_check) begin
      head_consume = 1'b1;
    end else if (beat_now && active_beat) begin
      head_consume = queue_room;
    end else begin
      head_consume = beat_now;
    end
  end

  assign queue_push = (start_check && enable) || (beat_now && active_beat && queue_room);

  assign head_free = !head_valid || head_consume;

  // Pops stop after the last beat of an active occasion until ingress_done has been out for
  // two cycles, so that occasion_ctrl has lowered allow before the next sop can be taken.
  assign fifo_pop = head_free && !fifo_empty && allow && !front_rst
                    && !(occasion_active && !occasion_open) && settle_count == 2'd0
                    && !(head_consume && last_beat);

  always_ff @(posedge clk) begin
    if (front_rst) begin
      head_valid <= 1'b0;
      head_abort <= 1'b0;
      head_sop <= 1'b0;
    end else if (fifo_pop) begin
      head_valid <= 1'b1;
      head_abort <= fifo_rdata[69];
      head_sop <= fifo_rdata[68];
    end else if (head_consume) begin
      head_valid <= 1'b0;
    end else if (abort_now) begin
      head_abort <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      head_occ <= fifo_rdata[67:64];
      head_data <= fifo_rdata[63:0];
    end
  end

  // occasion framing
  always_ff @(posedge clk) begin
    if (front_rst) begin
      occasion_open <= 1'b0;
      occasion_active <= 1'b0;
      beat_count <= '0;
      start_wait <= 1'b0;
      settle_count <= '0;
    end else begin
      if (settle_count != 2'd0) begin
        settle_count <= settle_count - 2'd1;
      end

      if (abort_now) begin
        occasion_open <= 1'b0;
        occasion_active <= 1'b0;
      end else if (start_now) begin
        occasion_open <= 1'b1;
        occasion_active <= 1'b0;
        beat_count <= '0;
        start_wait <= 1'b1;
      end else if (start_check) begin
        occasion_active <= enable;
        start_wait <= 1'b0;
        beat_count <= 11'd1;
      end else if (head_consume && occasion_open) begin
        beat_count <= beat_count + 11'd1;
        if (last_beat) begin
          occasion_open <= 1'b0;
        end
      end

      if (word_done && out_last) begin
        occasion_active <= 1'b0;
        settle_count <= 2'd2;
      end
    end
  end

  // beat queue
  assign queue_take = queue_count != 3'd0 && table_count != 2'd0 && !stall;
  assign queue_room = queue_count != 3'(QUEUE_DEPTH) || queue_take;

  always_ff @(posedge clk) begin
    if (front_rst || flush || start_now) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      corr_count <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_take) begin
        queue_read <= queue_read + 2'd1;
        corr_count <= corr_count + 11'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_take);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_write] <= head_data;
    end
  end

  // pilot table prefetch
  // Word 0 is requested in the first start cycle, before the enable check, with the sequence that
  // the shadow copy takes in that cycle (or took a cycle earlier, when an abort rode on the sop
  // word). A skipped occasion leaves the word unused until the next start.
  assign table_used = queue_take && corr_count[3:0] == 4'hf;
  assign table_drop = pil_rd_valid && table_discard != 3'd0;
  assign table_fill = pil_rd_valid && table_discard == 3'd0;
  assign fetch_go = occasion_active && !flush && !fetch_index[7]
                    && {1'b0, table_count} + {1'b0, table_pending} < 3'd2;
  assign pilot_signs = table_word[table_head][4 * corr_count[3:0] +: 4];

  always_ff @(posedge clk) begin
    if (front_rst) begin
      table_head <= 1'b0;
      table_count <= '0;
      table_pending <= '0;
      table_discard <= '0;
      fetch_index <= '0;
      pil_rd_req <= 1'b0;
    end else begin
      pil_rd_req <= fetch_go || start_now;

      if (start_now) begin
        table_count <= '0;
        table_pending <= 2'd1;
        table_discard <= table_discard + 3'(table_pending) - 3'(table_drop) - 3'(table_fill);
        fetch_index <= 8'd1;
      end else if (flush) begin
        table_count <= '0;
        table_pending <= '0;
        table_discard <= table_discard + 3'(table_pending) - 3'(table_drop) - 3'(table_fill);
        fetch_index <= '0;
      end else begin
        table_count <= table_count + 2'(table_fill) - 2'(table_used);
        table_pending <= table_pending + 2'(fetch_go) - 2'(table_fill);
        table_discard <= table_discard - 3'(table_drop);
        if (fetch_go) begin
          fetch_index <= fetch_index + 8'd1;
        end
        if (table_used) begin
          table_head <= ~table_head;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      pil_rd_addr <= {shadow_load ? live_seq : seq, 4'd0};
    end else if (fetch_go) begin
      pil_rd_addr <= {seq, fetch_index[3:0]};
    end
  end

  // A returned word becomes the head only when the buffer is empty, else it goes behind it.
  always_ff @(posedge clk) begin
    if (table_fill) begin
      table_word[table_count == 2'd0 ? table_head : ~table_head] <= pil_rd_data;
    end
  end

  // correlation
  assign stall = out_valid && !ls_ready;
  assign word_done = out_valid && ls_ready;

  always_ff @(posedge clk) begin
    if (front_rst || flush) begin
      s1_valid <= 1'b0;
      pair_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else if (!stall) begin
      s1_valid <= queue_take;
      pair_valid <= s1_valid;
      s2_valid <= pair_valid;
      s3_valid <= s2_valid && s2_beat[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      s1_data <= queue_data[queue_read];
      s1_signs <= pilot_signs;
      s1_beat <= corr_count;

      // The first RE of a beat counts the same in the sum and the difference, so its pair is
      // shared, and the pairs are joined in the next stage.
      pair_beat <= s1_beat;
      pair_re <= flip_pair(s1_data[15:0], s1_data[31:16], {s1_signs[1], s1_signs[0]});
      pair_im <= flip_pair(s1_data[31:16], s1_data[15:0], {~s1_signs[1], s1_signs[0]});
      pair_sum_re <= flip_pair(s1_data[47:32], s1_data[63:48], {s1_signs[3], s1_signs[2]});
      pair_diff_re <= flip_pair(s1_data[47:32], s1_data[63:48], {~s1_signs[3], ~s1_signs[2]});
      pair_sum_im <= flip_pair(s1_data[63:48], s1_data[47:32], {~s1_signs[3], s1_signs[2]});
      pair_diff_im <= flip_pair(s1_data[63:48], s1_data[47:32], {s1_signs[3], ~s1_signs[2]});

      s2_beat <= pair_beat;
      s2_sum_re <= {pair_re[17], pair_re} + {pair_sum_re[17], pair_sum_re};
      s2_diff_re <= {pair_re[17], pair_re} + {pair_diff_re[17], pair_diff_re};
      s2_sum_im <= {pair_im[17], pair_im} + {pair_sum_im[17], pair_sum_im};
      s2_diff_im <= {pair_im[17], pair_im} + {pair_diff_im[17], pair_diff_im};

      if (s2_valid && !s2_beat[0]) begin
        first_sum_re <= s2_sum_re;
        first_diff_re <= s2_diff_re;
        first_sum_im <= s2_sum_im;
        first_diff_im <= s2_diff_im;
      end

      // Walsh covers over the four REs of a subcarrier, with the rounding constant folded in
      s3_beat <= s2_beat;
      s3_re[0] <= {first_sum_re[18], first_sum_re} + {s2_sum_re[18], s2_sum_re} + 20'd4;
      s3_re[1] <= {first_diff_re[18], first_diff_re} + {s2_diff_re[18], s2_diff_re} + 20'd4;
      s3_re[2] <= {first_sum_re[18], first_sum_re} - {s2_sum_re[18], s2_sum_re} + 20'd4;
      s3_re[3] <= {first_diff_re[18], first_diff_re} - {s2_diff_re[18], s2_diff_re} + 20'd4;
      s3_im[0] <= {first_sum_im[18], first_sum_im} + {s2_sum_im[18], s2_sum_im} + 20'd4;
      s3_im[1] <= {first_diff_im[18], first_diff_im} + {s2_diff_im[18], s2_diff_im} + 20'd4;
      s3_im[2] <= {first_sum_im[18], first_sum_im} - {s2_sum_im[18], s2_sum_im} + 20'd4;
      s3_im[3] <= {first_diff_im[18], first_diff_im} - {s2_diff_im[18], s2_diff_im} + 20'd4;
    end
  end

  // LS word assembly
  always_ff @(posedge clk) begin
    if (s3_valid && !stall) begin
      for (int layer = 0; layer < 4; layer++) begin
        bank_word[layer] <= {saturate(s3_im[layer][19:3]), saturate(s3_re[layer][19:3]),
                             bank_word[layer][127:32]};
      end
      ls_addr <= s3_beat[10:3];
      out_last <= s3_beat[10:3] == 8'hff;
    end
  end

  always_ff @(posedge clk) begin
    if (front_rst || flush) begin
      out_valid <= 1'b0;
    end else if (s3_valid && !stall) begin
      out_valid <= s3_beat[2:0] == 3'd7;
    end else if (word_done) begin
      out_valid <= 1'b0;
    end
  end

  assign ls_push = out_valid;
  assign ls_data = {bank_word[3], bank_word[2], bank_word[1], bank_word[0]};

  // stray beats
  sync_2ff u_stray_sync (
    .clk (clk),
    .rst (front_rst),
    .d   (stray_toggle),
    .q   (stray_sync)
  );

  always_ff @(posedge clk) begin
    if (front_rst) begin
      stray_prev <= 1'b0;
    end else begin
      stray_prev <= stray_sync;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (rst) begin
      shadow_load <= 1'b0;
      occ_start <= 1'b0;
      occ_skip <= 1'b0;
      occ_number <= '0;
      occ_abort <= 1'b0;
      cut_event <= 1'b0;
      drop_event <= 1'b0;
      stray_event <= 1'b0;
      ingress_done <= 1'b0;
    end else if (rx_rst) begin
      shadow_load <= 1'b0;
      occ_start <= 1'b0;
      occ_skip <= 1'b0;
      occ_abort <= occasion_active;
      cut_event <= occasion_active;
      drop_event <= 1'b0;
      stray_event <= 1'b0;
      ingress_done <= 1'b0;
    end else begin
      shadow_load <= fifo_pop && fifo_rdata[68];
      occ_start <= head_valid && !head_abort && head_sop && start_wait && enable;
      occ_skip <= head_valid && !head_abort && head_sop && start_wait && !enable;
      occ_abort <= flush;
      cut_event <= cut_now;
      drop_event <= drop_now;
      stray_event <= stray_sync != stray_prev;
      ingress_done <= word_done && out_last;
      if (start_now) begin
        occ_number <= head_occ;
      end
    end
  end

endmodule
