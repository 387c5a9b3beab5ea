// Statistics chain of one node. Stat words from the west pass a credit
// buffer, then an add register where the node's own sum of the same index is
// added, then the east port register, three cycles in all when nothing waits.
// A word of the node's occasion in progress, or of a newer one, waits there,
// and a word whose index breaks the expected order drops the rest of its
// occasion. The head sends its own sums instead, and the tail hands its words
// to chain_relay for the threshold and mask. The node's own sums are fetched
// ahead into a two-word queue with a registered take, so no decision on a
// chain word reaches into power_sums in the same cycle.
module chain_stats (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  role,
  input  logic        enable,
  input  logic [3:0]  last_occ,
  input  logic        last_valid,
  input  logic [1:0]  occ_state,
  input  logic        w_up,
  input  logic        e_up,
  input  logic        w_stat_valid,
  input  logic [63:0] w_stat_data,
  output logic        w_stat_credit,
  output logic        e_stat_valid,
  output logic [63:0] e_stat_data,
  input  logic        e_stat_credit,
  input  logic        sum_ready,
  input  logic [47:0] sum_data,
  input  logic [6:0]  sum_index,
  output logic        sum_take,
  input  logic        discard,
  output logic        gap_event,
  output logic        tail_valid,
  output logic [63:0] tail_data,
  input  logic        tail_hold
);

  localparam logic [1:0] ROLE_HEAD = 2'd0;
  localparam logic [1:0] ROLE_TAIL = 2'd2;
  localparam logic [1:0] OCC_IN_PROGRESS = 2'd1;
  localparam logic [1:0] OCC_READY = 2'd2;

  // A 48-bit add in one cycle, written as 16-bit chunks with both carries of the upper ones
  // ready, so that synthesis cannot turn it into one long ripple.
  function automatic logic [47:0] carry_select_add(input logic [47:0] first, input logic [47:0] second);
    logic [16:0] low;
    logic [16:0] middle_0;
    logic [16:0] middle_1;
    logic [15:0] high_0;
    logic [15:0] high_1;
    logic        middle_carry;
    low = 17'(first[15:0]) + 17'(second[15:0]);
    middle_0 = 17'(first[31:16]) + 17'(second[31:16]);
    middle_1 = 17'(first[31:16]) + 17'(second[31:16]) + 17'd1;
    high_0 = first[47:32] + second[47:32];
    high_1 = first[47:32] + second[47:32] + 16'd1;
    middle_carry = low[16] ? middle_1[16] : middle_0[16];
    return {middle_carry ? high_1 : high_0, low[16] ? middle_1[15:0] : middle_0[15:0], low[15:0]};
  endfunction

  logic        is_head;
  logic        is_tail;
  logic        head_valid;
  logic [63:0] head_data;
  logic        head_take;
  logic [7:0]  word_index;
  logic [3:0]  word_occ;
  logic [3:0]  occ_distance;
  logic        mine;
  logic        newer;
  logic        hold;
  logic        same_stream;
  logic [7:0]  expected_index;
  logic        drop;
  logic        index_gap;
  logic        cut;
  logic        gap;
  logic        own_usable;
  logic        add;
  logic        forward;
  logic        own_send;
  logic        drain;
  logic        add_valid;
  logic [63:0] add_data;
  logic        add_move;
  logic        add_free;
  logic [3:0]  credit_count;
  logic        east_credit;
  logic        own_drop;
  logic        own_started;
  logic        exp_valid;
  logic [3:0]  exp_occ;
  logic [7:0]  exp_index;
  logic        gapped;
  logic [47:0] stat_sum;
  logic        own_flush;
  logic        own_capture;
  logic        own_take;
  logic [54:0] own_entry [2];
  logic        own_read_ptr;
  logic        own_write_ptr;
  logic [1:0]  own_count;
  logic [1:0]  own_count_next;
  logic        own_valid;
  logic [47:0] own_data;
  logic [6:0]  own_index;
  logic        own_waiting;
  logic        own_pending;

  assign is_head = (role == ROLE_HEAD);
  assign is_tail = (role == ROLE_TAIL);

  // west receiver
  // The head takes and drops every word, so that the credits it returns keep the west
  // neighbour's count right through any later change of role.
  link_rx_buffer #(.WIDTH(64), .DEPTH(8)) u_west_buffer (
    .clk         (clk),
    .rst         (rst),
    .up          (w_up),
    .port_valid  (w_stat_valid),
    .port_data   (w_stat_data),
    .port_credit (w_stat_credit),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .take        (head_take | is_head)
  );

  // own sum queue
  // A take is sent only when the queue will have room for the word it brings, one cycle
  // later. The queue is emptied while an occasion is in progress, so no word of an older
  // occasion survives a power_sums clear.
  assign own_flush = discard | (occ_state == OCC_IN_PROGRESS);
  assign own_capture = sum_take & sum_ready;
  assign own_count_next = own_count + 2'(own_capture) - 2'(own_take);
  assign own_valid = (own_count != 2'd0);
  assign {own_index, own_data} = own_entry[own_read_ptr];

  always_ff @(posedge clk) begin
    if (own_capture) begin
      own_entry[own_write_ptr] <= {sum_index, sum_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | own_flush) begin
      own_count <= 2'd0;
      own_read_ptr <= 1'b0;
      own_write_ptr <= 1'b0;
      sum_take <= 1'b0;
    end else begin
      own_count <= own_count_next;
      own_read_ptr <= own_read_ptr ^ own_take;
      own_write_ptr <= own_write_ptr ^ own_capture;
      sum_take <= (occ_state == OCC_READY) & (own_count_next != 2'd2);
    end
  end

  // decision on the buffer head
  assign word_index = head_data[63:56];
  assign word_occ = head_data[51:48];
  assign occ_distance = word_occ - last_occ;
  assign mine = last_valid & (word_occ == last_occ);
  assign newer = enable & last_valid & (occ_distance >= 4'd1) & (occ_distance <= 4'd7);
  assign hold = (mine & ((occ_state == OCC_IN_PROGRESS) | own_waiting)) | newer;

  assign same_stream = exp_valid & (exp_occ == word_occ);
  assign expected_index = same_stream ? exp_index : 8'd0;
  assign drop = same_stream & gapped;
  assign index_gap = ~drop & (word_index != expected_index);

  // A timeout that cuts the node's own sums part way drops the rest of that
  // occasion, the word at hand included, so the tail never sees an occasion
  // with the node's sums in some words only.
  assign own_pending = own_valid | sum_ready;
  assign cut = discard & own_started & own_pending;
  assign gap = index_gap | (~drop & cut & mine);

  assign own_usable = (occ_state == OCC_READY) & own_valid & ~own_drop & ~discard;
  assign own_waiting = (occ_state == OCC_READY) & ~own_valid & sum_ready & ~own_drop & ~discard;
  assign add = mine & own_usable & ({1'b0, own_index} == word_index);
  assign forward = ~drop & ~gap;

  assign add_move = add_valid & (is_tail ? ~tail_hold : e_up & (credit_count != 4'd0));
  assign add_free = ~add_valid | add_move;

  assign head_take = ~is_head & head_valid & ~hold & (~forward | add_free);

  // the head sends its own sums
  assign own_send = is_head & own_usable & add_free;

  // Sums that can no longer be sent (after a gap) are shifted out unused,
  // so that power_sums ends the occasion as if they had left.
  assign drain = own_drop & own_valid & (occ_state == OCC_READY);

  assign own_take = own_send | (head_take & forward & add) | drain;

  // add register
  // The sum is formed for every word and chosen after the add, so the index compare runs
  // beside the adder instead of in front of it.
  assign stat_sum = carry_select_add(head_data[47:0], own_data);

  always_ff @(posedge clk) begin
    if (rst) begin
      add_valid <= 1'b0;
    end else if (own_send) begin
      add_valid <= 1'b1;
    end else if (head_take & forward) begin
      add_valid <= 1'b1;
    end else if (add_move) begin
      add_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (own_send) begin
      add_data <= {1'b0, own_index, 4'd0, last_occ, own_data};
    end else if (head_take & forward) begin
      add_data <= {head_data[63:48], add ? stat_sum : head_data[47:0]};
    end
  end

  // expected index and gaps
  always_ff @(posedge clk) begin
    if (rst) begin
      exp_valid <= 1'b0;
      exp_occ <= 4'd0;
      exp_index <= 8'd0;
      gapped <= 1'b0;
    end else if (head_take & ~drop) begin
      exp_valid <= 1'b1;
      exp_occ <= word_occ;
      exp_index <= word_index + 8'd1;
      gapped <= gap;
    end else if (cut & exp_valid & (exp_occ == last_occ)) begin
      gapped <= 1'b1;
    end
  end

  // own sums of the current occasion
  always_ff @(posedge clk) begin
    if (rst | (occ_state == OCC_IN_PROGRESS)) begin
      own_drop <= 1'b0;
      own_started <= 1'b0;
    end else begin
      if (head_take & gap & mine & own_usable) begin
        own_drop <= 1'b1;
      end
      if (discard) begin
        own_drop <= 1'b1;
      end
      if (own_send | (head_take & forward & add)) begin
        own_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gap_event <= 1'b0;
    end else begin
      gap_event <= head_take & index_gap;
    end
  end

  // east credits
  always_ff @(posedge clk) begin
    if (rst) begin
      east_credit <= 1'b0;
    end else begin
      east_credit <= e_stat_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | ~e_up) begin
      credit_count <= 4'd0;
    end else begin
      credit_count <= credit_count + {3'd0, east_credit} - {3'd0, add_move & ~is_tail};
    end
  end

  // Check only after a reset has been seen, because before it the state comes from
  // random or unknown flops in simulation.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && e_up) begin
      assert (!(credit_count == 4'd8 && east_credit)) else $error("east stat credit count above 8");
    end
  end

  // port and tail registers
  always_ff @(posedge clk) begin
    if (rst) begin
      e_stat_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      e_stat_valid <= add_move & ~is_tail;
      tail_valid <= add_move & is_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (add_move) begin
      e_stat_data <= add_data;
    end
  end

  assign tail_data = e_stat_data;

endmodule
